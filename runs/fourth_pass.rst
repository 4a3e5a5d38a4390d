Fourth pass: the ECO routes the partition again
===============================================

The RTL is unchanged since the freeze at a9e29de. The partitions' stages up to detailed routing were
kept from the third pass (same inputs, same stamps); the ECO stage and everything after it ran again.

Cause
-----

The third pass's coder ECO routed only the nets that it changed, by incremental global routing, and
left 31 violations. Reading its DRC report and the nets in it showed the cause. Repair had put buffers
on straight lines over ``g_coder[0].u_ring_ram`` (``wire15340`` and three more), legalisation put them
in the channel beside the SRAM, and the incremental route gave their nets guides straight across it.
The SRAM's M2 and M4 blockage leaves no horizontal track on the partition's layers, so the detailed
router could only short there::

    violation type: Short
        srcs: net:_02730_ net:VDD
        bbox = (115.8780, 130.5600) - (118.5470, 130.5840) on Layer M4

The slew misses of that pass (up to 0.457 ns) are on nets between the two sides of the same SRAM whose
cells repair had resized: repair saw them on placement estimates, without the detour. The setup miss
at ``tp_passes[0]`` read -38.0 ps in the flow's final report and -60.1 ps in sign-off, because the flow
read the SDC before the extracted wires, so its port budgets counted from another reference register.

Also seen: an incremental route's ``-congestion_report_file`` writes to a file with a garbled name in
the working folder, and one such file had been committed. It is removed, and incremental routes ask
for no report.

Changes
-------

- ``flow/eco.tcl`` reads the SDC again once the extracted wires are in, and again after its clock
  changes. ``flow/final.tcl`` does the same, so its report picks the same reference register as
  sign-off.
- After repair, the ECO takes every signal wire off and routes the level from a full global route
  (no overflow on either partition). Clock nets whose cells and pins did not change keep their wires.
  Slew is then repaired on the global routes, and the level is routed globally again from scratch.
- ``flow/clock_balance.tcl`` balances only the gates in the ``clk`` cone. A probe of the ECO's first
  steps on the top's global-route database showed every register-block gate (on ``reg_clk``) taking six
  delay cells towards the ``clk`` mean (173 cells); with the change it takes 29.

Two intermediate runs decided the last two points. With every wire taken off, clock nets included, the
coder partition routed clean apart from one net (6 shorts, the net of a buffer that the slew repair had
added, routed incrementally across the ring SRAM), but the final report read -38.9 ps setup and
-28.9 ps hold at FF: a leaf net of ``g_coder[0]``'s core clock now ran round the ring SRAM and reached
its 13 registers 65 ps late at FF with 195 ps of slew. The rate partition from that run signed off
(below).

Results
-------

=============================  ==============  ==============  ==============
figure                         third pass      full reroute    this pass
=============================  ==============  ==============  ==============
coder setup, flow's final       -38.0 ps        -38.9 ps        -16.7 ps
coder hold at FF, final         -101.0 ps       -28.9 ps        +2.7 ps
coder route violations          31              6               0
coder slew misses (SS)          10, 0.457 ns    5, 0.324 ns     9, 0.402 ns
=============================  ==============  ==============  ==============

Coder partition. The ECO balanced 25 gates, split 8 clock nets for slew (SRAM clock pins now left to
their drivers), sized 1,223 cells for setup (+1.7 ps on its estimates) and put in 421 and 7 hold
buffers; it kept the wires of 1,510 clock nets and took those of 58,622 nets off. The slew repair on
global routes added 43 buffers on 20 nets. Detailed routing ran in one session (65 minutes beside the
top's route) to no violation.

``signoff run signoff/coder_part.toml -j 4 --record``: SIGNOFF FAIL, 22 items passed. Failed: routing,
lvs and parasitics, all on one net, ``clknet_leaf_19_clk_regs``, a kept clock net whose wire no longer
reaches the dummy load ``clkload75/A``. Open: slack (setup -16.7 ps at SS on 31 endpoints, the
``width_last`` to ``u_fetch.current`` paths of ``g_coder[1]``, whose capture clock comes 92 ps early;
shift hold -42.6 ps on ``scan_in[6]``) and electrical (9 pins, worst 0.402 ns). IR drop 0.469% on VDD
and 0.433% on VSS, 59.75 mW, DRC, clocks, mutants, coverage, bench and gatesim passed.

A sizing stage on the routed database was tried for the last misses: drivers of the slew misses to a
stronger cell of their family or a buffer beside them, setup by sizing only, and the open net routed
again. Sizing reached -7.4 ps on its estimates, but its incremental detailed route stopped on DRT-1231
(``u_estimator.u_count.seen_level[8]/SE``, an untouched net), as the third pass's did. It is not part
of the flow.

Rate partition. Built with the full reroute that still took the clock nets' wires off (commit
2873465): no overflow, one route session of 15 minutes, no violation; final report +10.4 ps setup and
+11.4 ps hold at FF. ``signoff run signoff/rate_part.toml -j 4 --record``: SIGNOFF PASS, 27 items, with
+10.3 ps setup, +11.4 ps hold and 17.34 mW. It has not been rebuilt with this pass's clock-net change.

Top. Built on the routed views of the full-reroute coder run and of the rate partition. Global route:
no overflow, +8.3 ps setup, +1.0 ps hold at FF on ``clk`` and +10.0 ps on ``reg_clk``. Detailed
routing on 12 threads, beside the coder partition's, left one M6 spacing violation between
``clk_tap_rate`` and VDD (``runs/matane_lane_route.png``). Its ECO was still routing when the pass was
recorded, so the top has no final database and no sign-off run in this pass, and the own checks
(flat timing, clock targets, cell targets, IR sum) were not run.
