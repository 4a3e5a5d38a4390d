Thirteenth pass: the top's own clock leaves on the routed wires, and one clean sign-off run
=========================================================================================

The twelfth pass left every level laid out at the RTL of cad0645 in one closing folder, both partitions
signed off, the top SIGNOFF OPEN on its ir 'tool:' row and the lane's clock skew at SS over its limit
(120.1 ps against 100). In this pass we found the cause of the skew on the routed top, added a step to
the top's spacing stage for it, tried it three times on the closing folder's top, and then ran
``make signoff`` once from an empty build folder. The RTL is unchanged (cad0645).

The skew at SS
--------------

On the closing folder's routed top (flat timing of the twelfth pass) the lane's clock pins at SS were:

.. list-table::
   :header-rows: 1

   * - pins
     - arrival at SS
   * - output buffer SRAMs ``u_sram_high``, ``u_sram_low``
     - 403.8, 406.0 ps
   * - the top's other registers
     - 432.1 to 523.9 ps (125 above 500 ps, all tag-table registers behind clock gates)
   * - the partitions' registers and SRAMs
     - 438.2 to 471.2 ps

Each SRAM has a clock driver of its own, which the global-route stage hangs on the tree net that brings
the pin nearest the registers' mean on placement estimates: there it read 445.6 and 446.5 ps against a
mean of 434.9 ps. Routed, the net it hangs on (the output of the H-tree stage's last delay buffer in the
east column's north part) has an 82 ps slew, the driver's input sees it, and the pins came 42 ps earlier
than estimated. The late tag-table groups sit behind three or four of the H-tree stage's delay buffers,
also chosen on estimates.

``flow/leaf_trim.tcl`` now runs in the spacing stage (``flow/htree_spacing.tcl``), on the swap stage's
extraction with both corners loaded. The target is the partitions' mean register insertion behind their
taps, 448.0 ps at SS on this top.

- Late gated groups: 43 groups lie 20.6 to 70.1 ps after the target. A group may lose delay buffers
  only within its setup slack and its hold out of the group at FF (paths within the group left out).
  Hold out of each group at FF is 2.3 to 18.0 ps, less than one buffer takes away, so none was trimmed.
- Early SRAM clock pins: the three tries below, each through the spacing stage and final stage, then
  sign-off's extraction (``signoff run ... --only parasitics``) and ``scripts/flat_timing.py`` and
  ``scripts/clock_targets.py`` on it.

.. list-table::
   :header-rows: 1

   * - try
     - SRAM pins at SS, FF
     - skew at SS, FF
     - flat hold at FF
   * - driver fed one tree level lower (``clknet_0_clk_local_column_north_regs``)
     - 422.1 and 425.1 ps, 274.1 and 277.1 ps
     - 101.6 ps, 65.7 ps (the SRAM earliest)
     - 1.5 ps (``sec_corrected[17]`` behind the loaded net, 2 ps later)
   * - delay cells by trial, 8 ps of hold margin: 3 cells each
     - 463.6 and 461.6 ps, 288.2 and 288.6 ps
     - 94.8 ps, 68.2 ps
     - 1.9 ps (tag-table scan hop); hold into ``u_sram_high`` 4.0 ps, where the trial read 13.7 ps
   * - delay cells by trial, 15 ps of hold margin: 2 and 3 cells
     - 442.7 and 461.6 ps, 276.8 and 288.6 ps
     - 93.1 ps, 66.1 ps
     - 0.8 ps (``u_tag_table.g_coder[2].g_entry[0].stored[28]/SI``)

The third is the flow as committed (89c3854). The earliest pin is now a top register
(``u_dispatch.ld_data[8]``, 432.1 ps) and the latest a tag-table register (525.2 ps). The trial times
each new cell on nets without extraction, which read the pins about 12 ps early and hold into the SRAM
about 10 ps kind; the 15 ps margin covers that.

The worst hold at FF, a scan hop into ``u_tag_table.g_coder[2].g_entry[0]``, read 3.4, 3.8, 1.9 and
0.8 ps over the twelfth pass and these three tries. The spacing stage routes ``clk_local_east`` again
(it runs beside the H-tree), after the closure round's hold repair, and that group's clock moves by a
few ps with it.

IR drop
-------

The ir row was tried again alone with signoff 1.6d on the closing folder's top: 6.231% on VDD and
6.418% on VSS, at the node that the solver gives ``u_rate`` at its centre. Its voltage files still hold
one M1 node for each partition::

    u_rate,VDD,M1,170.6280,167.1660,0.656382
    u_rate,VSS,M1,170.4360,167.1660,0.044924

The row stays a 'tool:' row, and ``scripts/ir_sum.py`` stands in.

The clean run
-------------

``make signoff`` was started at 19f2f42 in a fresh clone with an empty build folder (10:18). The top's
flow changes (2ba26aa to 89c3854, ``flow/leaf_trim.tcl``, ``flow/htree_spacing.tcl`` and the spacing
stage's inputs in the Makefile) were pulled into the clone while the coder partition was still being
laid out, before the top's make started, so every stage of every level was built from the files of
89c3854. The commits after it change the Makefile's handling of a stray router report and documents
only. The clock targets of the third try above were met in the clone as in the closing folder: the
spacing stage chose the same cells, and flat timing gave the same figures to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - rate partition, layout to views
     - 67 min (10:18 to 11:25), then sign-off 35 min
   * - coder partition, layout to views
     - 3 h 1 min (10:18 to 13:19), then sign-off 71 min beside the top's layout
   * - top, synthesis to GDS
     - 73 min (13:19 to 14:32), spacing stage 20 min of it
   * - top sign-off
     - about 40 min (drc 2,536 s)

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - coder partition
     - SIGNOFF PASS, 28 items
     - setup +17.6 ps, hold +8.2 ps, die 22,872 um2, cell area 8,128.7 um2, 59.5 mW; ir 0.464% and 0.448%;
       mutants 29 of 30 and 15 of 20
   * - rate partition
     - SIGNOFF PASS, 28 items
     - setup +5.2 ps, hold +5.2 ps, die 10,104 um2, cell area 3,604.3 um2, 17.2 mW; ir 0.182% and 0.178%;
       mutants 29 of 30 and 14 of 20
   * - top
     - SIGNOFF OPEN, 28 items passed, ir open on its 'tool:' row
     - setup +25.0 ps (``cs_tdata[62]`` at SS), hold +0.8 ps (the tag-table scan hop at FF), 276.0 mW,
       die 132,052 um2, cell area 4,722.1 um2, wire 332,420 um; drc 0 violations; mutants 27 of 30 and
       17 of 20; ir 6.231% and 6.418% at u_rate's lumped node

The lock item reads N/A in the clone, which lies outside the project's workspace; ``signoff lock`` in the
project passed (0 of 3 locked files missing or changed). The record item passed at every level against
``runs/signoff.csv`` (within 2%, a slack within 2% of the period), so the file was not recorded again.

Flat timing (``scripts/flat_timing.py`` on the clone's sign-off netlists and extraction): setup +5.2 ps
at SS and +200.5 ps at FF, hold +14.3 ps at SS and +0.8 ps at FF, inter-partition hold at least 127.6 ps
at SS and 50.4 ps at FF. Clock targets (``scripts/clock_targets.py``): PASS, insertion 525.2 ps at SS,
skew 93.1 ps at SS and 66.1 ps at FF, tap spread 8.9 and 8.1 ps, tap-to-leaf window 38.6 and 28.7 ps.

The own checks that ``make signoff`` runs after the sign-offs all passed, and the run ended with status 0
at 15:41, 5 h 23 min after it started (10:18):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/flat_timing.py``
     - PASS, figures as above
   * - ``scripts/clock_targets.py``
     - PASS, figures as above
   * - ``scripts/cell_targets.py``
     - PASS: SLVT 9.84% of the lane's cells, hold buffers 6.35% of its cell area; coder partition 54.02%,
       rate partition 52.50%
   * - ``scripts/ir_sum.py``
     - PASS: the top 1.710% on VDD and 2.156% on VSS (at most 2.5%), summed with the coder partition
       2.174% and 2.605% (at most 3%)
   * - ``scripts/xprop_sim.py``
     - PASS: no control output unknown in 4,861 cycles
   * - ``scripts/scan_shift_sim.py``
     - PASS: 69 chains of 54,718 flops shift through

Not done, and weaknesses
------------------------

- The top is not signed off: ir stays open on its 'tool:' row, with ``scripts/ir_sum.py`` standing in.
- Hold at FF is +0.8 ps at the top and in flat timing, on a scan hop from ``u_tag_table.g_coder[7]``
  to ``g_coder[2].g_entry[0]``, whose registers are the lane's latest at FF. The spacing stage reroutes
  ``clk_local_east`` after the closure round's hold repair, and no stage repairs hold after it.
- The tag-table groups behind clock gates stay up to 77 ps after the partitions' mean insertion at SS;
  trimming their delay buffers would need hold repair on the paths out of each group first.
- The SRAM clock trial times new nets without extraction, about 10 ps kind on hold; its 15 ps margin
  rests on one measured case.
- The ten worst boundary paths (the top's slack on the partitions' views against flat slack) were not
  compared in this pass.
- ``duplicates --change`` found three pieces of ``flow/leaf_trim.tcl`` and ``flow/htree_spacing.tcl`` of
  the same shape as older code: the insertion files' parsing (``flow/htree.tcl``), a clock cone walk
  (``flow/clock_balance.tcl``) and the lock, legalise and unlock of new cells (``flow/eco_close.tcl``).
  They stay as they are, since a shared procedure would change the inputs of stages whose layouts are
  signed off.
