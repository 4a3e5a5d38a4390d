Twelfth pass: the top laid out at the new RTL, and the partitions' mutant scores
================================================================================

The closing run of the eleventh pass had both partitions at their final stage on the RTL of cad0645,
the rate partition signed off, the coder partition failing only its mutant score, and the top at global
route. In this pass we wrote tests for the coder partition's surviving mutants, took the top from its
tree stage to GDS in the same folder, and judged every level. The RTL is unchanged (cad0645).

Coder partition mutants
-----------------------

Sign-off draws 30 mutants over all modules (26 must be caught) and 20 in control logic (14 must be).
At cad0645 the lane bench caught 25 and 14. ``steep_pass`` now has two more phases, written by
``model/gen_cases.py`` with the properties that each block is there for checked by the generator:

- a block whose plane-12 samples start stripes 1 to 7 under plane-5 samples, kept up to its plane-12
  cleanup pass, a block of 9 rows, and a block whose plane-0 cleanup pass has a distortion count of
  9,180 (mutants 0, 19 and 26: a load-slot constant, bit 13 of the beat slot, a level code);
- on the first coder, a block whose point is pass 35 and which meets the segment limit in that pass by
  its termination alone, so it keeps 34 passes and sets the limit flag (mutant 27, bit 5 of the finish
  target), and a row of samples that become significant in turn across a state word (mutant 103,
  ``current[9]`` in the fetch's candidate test).

Each new block was shown failing on its mutant with the sign-off's mutant bench and every run passing
without one. ``signoff run signoff/coder_part.toml -j 4 --record`` at 24ce53a: SIGNOFF PASS, 27 items,
29 of 30 and 15 of 20 caught. The survivors, with the reasons in *Matane-T1 verification notes*, are a
level code bit that changes no output, two control mutants that are equivalent (the ``START`` match of
``too_long``, ``ABORT`` in ``length_write``), two reset mutants hidden by the block start, and one that
the lane cannot reach (``older`` stuck at 1). ``steep_pass`` grew from 26,775 to 41,541 cycles, and the
twelve runs took 41 s together in that sign-off, at a machine load of about 20, over the 40 s that the
command asks for; it noted this and passed. The rate partition was judged again on the same tests
(``signoff run signoff/rate_part.toml -j 3 --record``): SIGNOFF PASS, 27 items, figures unchanged.

The top's flow
--------------

Three faults of the top's own flow showed between its tree stage and its first sign-off.

.. list-table::
   :header-rows: 1

   * - fault
     - cause and change
     - before, after
   * - every global route of the top took over 50 minutes
     - The tree builder gave the upper nets of the top's local trees double-spacing rules (156 rules).
       Where overflow remained after ten congestion iterations, the global router dropped one rule at a
       time and iterated again (GRT-0273), about 90 s a rule. The local trees are now built with
       ``-apply_ndr none``; the H-tree keeps its own rule (c9d8f71).
     - first global route unfinished after 55 min (23 rules dropped); H-tree, tree and global-route
       stages together 15 min
   * - a scan output 143 ps short at global route
     - ``scan_out[0]`` ran 300 um unbuffered from ``u_coder_nw``'s corner to the south-east ports and
       detoured round the channels on its global route. The tree stage now repairs with a maximum wire
       length of 120 um (323 long nets, 528 buffers; f8efd59).
     - global route -143.0 ps; tree stage +1.8 ps, global route +3.7 ps
   * - an ECO stage that outlasts a session
     - The ECO routes the whole level again, which took 3 h 47 min at the top in the eighth pass. The
       top now takes the closure round straight on detailed routing's database (9467cb7).
     - closure round and its route 14 min

With the rules gone detailed routing of the top took 18 min on 12 threads and ended with no
violation; the eighth pass's top, on the old floorplan, had taken 3 h 47 min on 8. The global route
left 99 gcells one to three tracks over, 19 of them beside the H-tree, at the west end of the
horizontal channel where the ``coef_`` inputs enter and in the channel east of the rate partition.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - notes
   * - tree
     - +1.8 ps
     - -0.4 ps
     - taps within 4.0 ps at SS
   * - global route
     - +3.7 ps
     - -2.4 ps
     - 99 overflow gcells
   * - detailed route, extracted
     - -20.5 ps
     - -11.0 ps (10 endpoints)
     - 20 slew misses
   * - closure round
     - -7.7 ps routed
     - met
     - 7 partition output buffers, 2 clock nets split, 132 cells changed, 258 nets routed again
   * - swap
     - +26.4 ps
     - met
     - 34 cells to a faster flavour, one of them a slew driver; 36 supply pins joined
   * - spacing, final
     - +26.3 ps
     - +3.4 ps
     - 73 nets routed again beside the H-tree, two clock slew buffers moved; flow's final report

Sign-off of the top
-------------------

``signoff run signoff/matane_lane.toml --record`` was run four times on the top, each time on a new
final stage.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
   * - 1
     - swap stage as it was
     - SIGNOFF FAIL, 24 items passed, drc among them (272 of 1,360 windows, 2,989 s); grid, electrical
       and routing failed, ir open
   * - 2
     - swap stage with slew and supply-pin repair, spacing stage's first round
     - grid and electrical passed, routing failed on 15 M6 violations; stopped after routing and ir
   * - 3
     - spacing stage with obstructions
     - routing failed on 261 violations, each between a tree wire and an obstruction; stopped
   * - 4
     - obstructions taken off
     - SIGNOFF OPEN, 27 items passed (drc 2,545 s, lvs, routing, slack, clocks, gatesim, power,
       levels and mutants among them), ir open on its 'tool:' row; recorded: setup +26.1 ps, hold
       +3.4 ps, 276.0 mW, cell area 4,721.7 um2, wire 332,416 um, die 132,052 um2

The first run failed three items and left one open:

- grid: 36 supply pins of the H-tree's buffers on no net, since ``global_connect`` passes dont-touch
  cells by. The swap stage now joins every supply pin left on no net, and stops if one remains (37db817).
- electrical: ``_18972_/Y``, an SRAM address inverter (INVx2_R), at 0.3209 ns against 0.32 at SS. The
  swap stage now gives a slew driver the next faster flavour (INVx2_L).
- routing: 59 M6 spacing violations between the H-tree's 0.16 um FIXED wires and signal or local clock
  nets 0.032 um from them, where the layer's table asks 0.072 um beside any wire wider than 0.032 um.
  The detailed router had reported none.
- ir: open on its 'tool:' row, and the solver could not count the current of the unjoined buffers.

A new stage after the swap (``flow/htree_spacing.tcl``, 94c3ce8) decodes every wire and routes again
the 73 nets with an M6 or M7 wire within reach of an H-tree wire on that layer. A rule of 0.072 um
spacing on those nets was not enough: the router kept 15 of them at 0.032 um from the tree, on the
second track from its centre. The stage therefore also puts a routing obstruction over the band from
0.032 to 0.072 um beside every tree segment on M6 and M7 (244, fa03f02), which sign-off reads as
shapes, so a step of its own takes them off after the route (``flow/htree_unblock.tcl``, 1446575). The
routing check of the fourth run then passed::

    PASS  routing      6 of 6 items passed, 346 s
    OPEN  ir           0 of 2 items passed, 452 s
            fail drop/VDD: 6.2311 % (at most 2.5), 43.6 mV at u_rate (170.628, 167.166) [open: tool: ...]

The ir item's worst node is the solver's single node for the rate partition, at its centre, which is
what the 'tool:' row describes; ``scripts/ir_sum.py`` stands in (below).

Own checks on the final top
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``scripts/flat_timing.py``)
     - PASS: setup +5.2 ps at SS and +200.2 ps at FF, hold +14.3 ps at SS and +3.4 ps at FF,
       inter-partition hold at least 127.6 ps at SS and 50.4 ps at FF
   * - clock targets (``scripts/clock_targets.py``)
     - FAIL: skew 120.1 ps at SS (at most 100), 68.0 ps at FF; insertion 523.9 ps at SS, tap spread
       8.9 ps at SS and 8.1 ps at FF, tap-to-leaf window 38.6 and 28.7 ps, all met
   * - cell targets (``scripts/cell_targets.py``)
     - PASS: SLVT 9.84% of the lane's cells, hold buffers 6.35% of its cell area; coder partition
       54.02%, rate partition 52.50%
   * - IR sum (``scripts/ir_sum.py``)
     - PASS: the top's grid 1.710% on VDD and 2.079% on VSS, summed with the coder partition's 0.464%
       and 0.448% to 2.174% and 2.528%
   * - four-state simulation (``scripts/xprop_sim.py``)
     - PASS: one packet at 4,861 cycles, no control output unknown
   * - scan shift (``scripts/scan_shift_sim.py``)
     - PASS: 69 chains of 54,718 flops over the three levels, on the netlist of the spacing stage
       (the step that takes the obstructions off changes no cell or net)

Before the spacing stage moved the closure round's two clock slew buffers, flat timing read the same
setup and hold within 2.4 ps, and the clock targets read 154.6 ps of skew at SS: ten registers of two
tag-table entries came at up to 558.6 ps behind those buffers, which ``insert_buffer`` puts one stage
behind their net's driver (f1b8914). The skew that is left comes from the top's own leaves: the output
buffer's two SRAMs at 403.8 and 406.0 ps and tag-table registers behind clock gates at up to 523.9 ps,
while the partitions' clock pins lie within 438.2 to 471.2 ps.

Not run or not met
------------------

- The clock skew target at SS (above, listed in ``signoff/pending``).
- The ten worst boundary paths of the top against flat timing were not compared.
- The whole flow was not run from an empty folder at the last commit: the top's stages from the H-tree
  stage on were run in the closing folder as the commits of this pass came in (c9d8f71 to 1446575),
  each stage redone when its inputs changed, and the partitions' layouts are the eleventh pass's.
- The coder partition's bench time (41 s under load) is over the 40 s that the command asks for.
