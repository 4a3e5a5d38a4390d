Third pass: the coder partition's ECO, and the top on the routed partitions
=========================================================================

Every level of this pass was built again from an empty build folder. The RTL is unchanged since the
freeze at a9e29de. The flow's changes answer the second pass's sign-off (second_pass.rst):

- The ECO stage's detailed route runs in sessions of its own (``flow/eco_route.tcl``). On the coder
  partition it stops on DRT-1231, a pin without access point, on the scan enable of one bit-plane
  register (``u_bpc.u_flags.refine_left[25]``, net ``net6300``), a net that the repair does not change.
  The session then lists the pin and ends; the next session takes that pin's net off its wires, routes it
  globally again, and routes.
- Clock nets whose far pins exceed 50 ps of slew at SS on the extracted wires get a buffer of their
  driver's cell at the centre of those pins, which then drives them (``flow/clock_slew.tcl``). On the coder partition these are seven
  leaf nets of 8 to 13 registers and seven SRAM clock nets. A probe on the routed partition showed that a
  stronger driver does not help: the slew at the far pin of one leaf went from 111.1 ps to 105.5 ps with
  a BUFx16f in SLVT in place of the BUFx12, since the wire's resistance sets it.
- The ECO repairs slew (``repair_design``, 20% margin) before setup and hold.
- Nets named in a violation that the detailed route left behind are routed again in the ECO (the top's
  M6 short between VDD and ``clk_tap_rate``).
- The top is built, from its floorplan on, on the partitions' routed views: abstract, timing models and
  the partitions' clock insertion, which ``flow/views.tcl`` measures after writing the models and the
  H-tree stage reads to match the top's own leaves.
- The top's tree stage buffers its ports (``buffer_ports``), and repairs slew with the test controls
  and the scan inputs free of case analysis, before and after hold repair.
- ``signoff/matane_lane.toml``: an ``[[allow]]`` entry for ``reg_addr[1:0]``, which the register block
  does not read (it decodes word addresses from ``reg_addr[7:2]``), and no shift-mode crossing entry for
  the resets, which the shift SDC times as inputs on their clocks.

A weakness seen on the way: on the rate partition, ``write_timing_model`` wrote clock-to-output arcs
18.5 ps later (``scan_out[4]``, 494.5 against 476.0 ps) when the session had queried register arrivals
before it. The views now measure the insertion after the models are written, and the models match the
second pass's byte for byte apart from their date.

Rate partition
--------------

Rebuilt from an empty folder, the partition came out as before. Its ECO repaired slew with 2 buffers,
setup by sizing (249 cells, 62 of them by flavour), and hold with 115 and 1 buffers; no clock gate was
balanced and no clock net split. It routed 1,334 nets again, in one route session of 4 minutes with no
violation left, and then the ``clk`` port net, whose wire the router had dropped. The final report
reads +7.5 ps setup at SS and +14.6 ps hold at FF; the clock insertion that its views give the top is
304.2 ps over 3,547 registers and SRAM clock pins (263.6 to 329.1 ps).

``signoff run signoff/rate_part.toml -j 4 --record`` on this build: SIGNOFF PASS, 27 items passed, with
setup +13.3 ps, hold +15.0 ps and 17.34 mW, the figures already in ``runs/signoff.csv``. Its mutants item
passed with ten survivors listed in its notes; they have no new test in this pass.

Coder partition
---------------

The partition routes on 12 threads in this pass. Up to detailed routing it came out as in the second
pass: the tree stage ended at -23.4 ps setup and +4.0 ps hold at FF after 7,827 functional and 219
shift-mode hold buffers (its setup repair cycled between -17.7 and -27.4 ps for several hundred
iterations, and its hold repair could not mend ``reset_pin_n`` at -86.1 ps, behind the port); global
route ended at -54.3 ps setup and -2.2 ps hold at FF with 7 overflows at the SRAM pins; detailed routing
took 44 minutes and left no violation (20,577 after its first iteration, as in the second pass).

On the routed wires' extraction the partition read -43.5 ps setup and -1.8 ps hold. The ECO stage
balanced 25 clock gates (registers now 332.3 to 414.6 ps behind the pin, mean 365.5 ps), split 14 clock
nets for slew (7 leaf nets and 7 SRAM clock nets), repaired slew with 14 buffers and 3 resized cells,
sized 1,056 cells for setup, and put in 379 functional and 7 shift-mode hold buffers; 3,743 nets were
routed again. The route stopped twice on DRT-1231: in its first session on
``u_bpc.u_flags.refine_left[25]/SE`` (as in the second pass) and in its second, during its third iteration, on
``u_lengths.g_entry[20].entry[0]/SE`` of the same coder. Its third session, with both nets routed
again, ran to its last iteration and left 31 violations: 29 shorts and two spacing errors on M4 over and
beside ``g_coder[0].u_ring_ram`` and ``g_coder[0].u_state``, on the supply rails and on signal
nets.

The final report is worse than the routed database's: -38.0 ps setup at SS (``tp_passes[0]`` to its pin
register), hold -20.0 ps at SS and -101.0 ps at FF, and slew up to 457 ps on data pins. The hold misses
end on ``g_coder[0].g_buffer[1]``'s data inputs. A timing probe on the final database showed why: the
split of that SRAM's clock net asked for a buffer at its clock pin, which lies at the macro's top corner
on the die's edge, and legalisation put the buffer 41 um away along the top row. The pin then read
243 ps of slew at FF, and its clock came 155 ps after the registers that feed it. ``flow/clock_slew.tcl``
now leaves SRAM clock pins to their own driver: a probe of its search on the routed database lists six
SRAM clock pins (59.1 to 87.8 ps at SS) as left out and eight leaf nets to split. The partition has not
been built through the changed stage yet. The remaining shorts and the data slew have not been traced.

``signoff run signoff/coder_part.toml -j 6 --record`` on this build: SIGNOFF FAIL, 21 items passed;
failed: routing (30 shorts and 2 spacing errors on M4), lvs (one short joining VDD, VSS, ``_02730_``
and ``_05578_``), ir (0.541% on VDD against 0.5%, at the misplaced clock buffer) and clocks (only because
the pending row for clock slew no longer matches a miss: clock slew now passes); open: slack (setup
-60.1 ps at SS on ``tp_passes[0]``, hold -101.1 ps at FF) and electrical (10 pins, worst 0.457 ns).
Mutants, coverage, bench, gatesim, equiv, drc and power passed.

Top
---

The top needs the coder partition's final views, and the coder partition's ECO did not come out clean
in this pass, so the top was not built for sign-off. A trial of the top's flow ran to global route on
the coder partition's post-tree views (``make LEVEL=coder_part views``, copied where the routed views
go) and the rate partition's routed views, and then into detailed routing on 3 threads beside the
coder partition's runs, to see how the router fares on the top. It is no result of the top.

- Partition insertion 339.7 ps over 36,195 registers and SRAM clock pins behind the taps (coder 343.6 ps
  on its post-tree view, rate 304.2 ps on its routed one).
- Tap spread 3.1 ps at SS (mean 230.5 ps) and 3.1 ps at FF (mean 154.5 ps).
- ``buffer_ports`` put in 132 input and 162 output buffers; the tree stage put in 4,222 functional and
  15 shift-mode hold buffers and ended at +2.0 ps hold at FF.
- Global route: no overflow (M2 18.8%, M3 16.3%, M4 17.9% of resources), +7.7 ps setup, +4.3 ps hold
  at FF on ``clk`` and +10.1 ps on ``reg_clk``.
- Detailed routing on 3 threads: the first iteration took 66 minutes and left 10,824 violations, the
  second left 1,575 after 87 minutes in all. The first iteration took 3 h 14 min of processor time;
  the second pass's took 70 minutes on 8 threads, beside the coder partition's route. The top's route
  has not been timed on 12 threads. The trial was stopped when this pass was recorded.
