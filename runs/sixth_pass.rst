Sixth pass: the coder partition's closure round, and the top judged whole
=========================================================================

The build folder of the fifth pass was still there: the rate partition as it signed off, the coder
partition's second run (ECO with every wire routed again) and the top's synthesis. The RTL is unchanged
since the freeze at a9e29de. The top was built from its floorplan to GDS on the routed views of those two
partition builds and run through ``signoff`` whole, drc included; the coder partition got a closure round
after its ECO, tried in a build folder of its own, and was judged on it.

Changes
-------

- Closure round for the coder partition (``flow/eco_close.tcl``, ``make LEVEL=coder_part closure``). On
  the ECO's routed database and that database's own extraction it splits clock nets whose far registers
  exceed 50 ps of slew, repairs slew (with a repeater on the far side of a route's detour round an SRAM,
  where ``repair_design`` leaves a miss), setup by sizing to 15 ps and hold in both modes to 8 ps, holds
  every other cell in legalisation, and takes off only the wires of the nets on new, resized or moved
  cells. The ECO's extraction and route scripts serve it unchanged in the folder ``closure/``; fill and
  stream then start from ``closure/6_4_eco.odb``.
- The top's shift SDC finds the package from the working directory when it is read as the flow's copy in
  the build folder: the top's first ECO of this pass stopped there.
- The top's tree stage checks every pin of a local tree's net after the tree builder, and joins one that
  the builder left on no net to its area's nearest leaf (``flow/clock_pins.tcl``); it stops if one stays
  open. Run on this pass's placed top it found and joined the one dropped pin below, and the stage
  completed; a listed pin of an area with no head stops it.
- The top's M6 strap pairs moved 1 um down (offset 0.35 um): at 1.35 the VDD strap lay over the rate
  partition's clk pin. The grid stage now stops when a strap comes within 0.2 um of a partition's clk
  pin; it stops on the old grid and passes on the new one. Neither top change has been routed yet.

Coder partition
---------------

The ECO's build read -7.2 ps setup (input ``ld_frame_start``), -11.4 ps hold at FF (four endpoints in
``g_coder[0]``'s fetch columns, 67 ps of local skew) and 11 slew misses on two nets in its final report.
One of them, ``net5620``, ran below ``g_coder[0]``'s ring SRAM (1.2 mm of M2 and M3 in its wire, 7 kOhm)
from a driver on the SRAM's right to three loads on its left; its far pins read 0.408 ns, and
``repair_design`` left it, since its placement tree crosses the SRAM.

==========================================  =============  =============  ===============  =========
closure round                               setup, final   hold FF        slew misses      sign-off
==========================================  =============  =============  ===============  =========
first, 5 ps setup margin, no repeater       +1.0 ps        +8.4 ps        3 (0.408 ns)     not run
5 ps margin, detour repeater                -0.5 ps        +8.4 ps        0                see below
15 ps margin                                +5.6 ps        +8.4 ps        0                see below
15 ps margin, clock nets split              +4.8 ps        +8.3 ps        0                PASS
==========================================  =============  =============  ===============  =========

Each round changed 36 to 51 cells and the wires of 71 to 101 nets. Its detailed route started from about
1,100 violations, where the new cells land on wires of nets that the round had not touched, and took
two sessions, the first ending on DRT-1231 at
``g_coder[0].u_coder.u_ring.g_waiting[3].word[18]/SE`` (an untouched scan-enable net, routed again by
the second): about 40 minutes beside the top's routes.

``signoff run signoff/coder_part.toml -j 3`` on the round at 5 ps (a copy of its build, not recorded):
everything passed but slack (setup -0.48 ps on two ``width_last`` to ``u_fetch`` endpoints, whose
capture clock comes 107 ps early) and clocks (137 ps of clock slew at TT on 32 register pins of
``g_coder[0]``, limit 60: leaf nets that the ECO's full reroute sent round the ring SRAM); electrical
and hold passed. The run at 15 ps (``--record``, then replaced by the next) gave the same clocks miss
and passed slack. The clock-net split was added for it.

The last round split six leaf nets of ``g_coder[0]``'s core clock (52 register pins over 50 ps at SS)
and changed 46 cells. ``signoff run signoff/coder_part.toml -j 14 --record``, with the coder partition's
pending rows removed: SIGNOFF PASS, 27 items, setup +4.8 ps, hold +8.3 ps, 59.94 mW, IR drop 0.47% at
the worst rail (limit 0.5%), drc, lvs, routing, clocks, electrical, gatesim, rtl and mutants among them.
This build is now the coder partition's in the build folder; the top is not yet built on its views.

Top
---

Built on the routed views of the coder partition's fifth-pass build (the ECO's, before any closure
round) and of the rate partition. Floorplan to global route took 12 minutes. Detailed routing (12
threads, beside the coder partition's) ended after 64 iterations on one M6 spacing violation between
VDD and ``clk_tap_rate``; the ECO's route ended on the same one. The flow's final report: setup
+25.7 ps, hold +3.4 ps at FF on ``clk`` and +7.9 ps on ``reg_clk``, shift hold the same, 6 slew misses.

``signoff run signoff/matane_lane.toml -j 8 --record``: SIGNOFF FAIL, 15 items passed, among them drc
(282 of 1,406 windows, 3,337 s), clocks, sdc, exceptions, corners, parasitics, grid, placement, bench,
coverage and mutants. Lvs and macros failed only on their stale pending rows, which are removed. Open or
failed:

- One cause behind structure, crossings, constrained, equiv, rtl, gatesim, power and ir: the tree
  builder left ``u_dispatch.u_fifo.g_entry[6].u_gate.u_icg_sw/CLK`` on no net while building the local
  tree ``clk_local_sw`` (which it took as a tree of eight clock-gate sinks, the FIFO entries' clones in
  that area). Its 25 registers take no clock; the final netlist fails every gate-level test, so power and
  ir had no workload. The tree stage now joins such a pin again (above).
- routing: the M6 short. The VDD strap from 185.73 to 186.02 um lay over the rate partition's clk pin
  (an M5 shape from 185.63 to 186.11 um), leaving the router no clean access. The grid now avoids it.
- slack: hold in shift mode, -16.3 ps at SS on ``rst_n`` to ``u_reset.u_sync_core.meta/D`` and
  -15.2 ps at FF on ``reg_rst_n`` to ``u_reset.u_sync_reg.meta/D``; the functional mode meets setup
  (+25.4 ps) and hold at every corner. The flow's final report read +13.0 ps for shift hold at SS on the
  same layout, a gap not yet explained.
- electrical: 6 pins over 0.32 ns at SS, worst ``_26594_/A`` at 0.406 ns; every port now has its buffer.
- levels: the coder partition's GDS in the top has no passing run of its own.

Own checks
----------

Run on this pass's top, the coder partition's fifth-pass build (the one in the top; its netlist and the
flow's extraction, ``6_final.v`` and ``6_final.spef``, since that build has no sign-off extraction) and
the rate partition's signed-off run:

- ``scripts/flat_timing.py``: FAIL, setup WNS -36.1 ps at SS (TNS -113.3 ps), hold WNS -11.4 ps at FF
  (TNS -131.8 ps, the coder partition's own hold miss); hold +13.4 ps at SS, setup +104.2 ps at FF;
  inter-partition hold at least 85.8 ps at SS and 55.6 ps at FF over 18 pairs.
- ``scripts/clock_targets.py``: FAIL, 25 clock pins see no clock at SS (the dropped gate); insertion,
  skew and tap spread not judged.
- ``scripts/cell_targets.py``: FAIL on the rate partition's utilization, 36.31% against 52%; coder
  partition 54.58%, SLVT 12.39% of the lane's cells, hold buffers 8.03% of its cell area.
- ``scripts/scan_shift_sim.py``: FAIL, the top's chain 45 (785 flops) gives x at cycle 784, through the
  unclocked FIFO entry; the partitions' 15 chains shift clean.
- ``scripts/xprop_sim.py``: PASS, no control output unknown in 20,741 cycles.
- ``scripts/ir_sum.py``: FAIL, the top's ir check was not judged (no workload); no sum.

Weaknesses
----------

- The closure round's detailed route moves untouched neighbours: setup on its estimates ran 6 ps above
  the routed result at a 5 ps margin.
- The closure round's repeater and clock splits copy the ECO stage's measures; its clock split repeats
  ``clock_slew_split`` under other cell names, and its opening (database, corners and extraction) repeats
  ``flow/eco.tcl``'s, since changing either would rerun every level's ECO.
- Shift hold of the top's reset inputs reads 29 ps better in the flow than in sign-off.
- The top's changes of this pass (tree stage, grid) are not yet built through to a judged layout.
