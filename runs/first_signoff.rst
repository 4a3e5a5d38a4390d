First sign-off of every level
=============================

Each level was taken to GDS and ``signoff`` was run whole on it. The partitions
were built at commit 209830d, with the coder partition going to fill from
detailed routing (its ECO stage stops on RSZ-0074, see below). The top was built
on the partitions' post-tree views and judged on their routed views.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failed classes
   * - ``rate_part``
     - SIGNOFF PASS (earlier run, unchanged layout)
     - none; setup +12.7 ps, hold +12.7 ps
   * - ``coder_part``
     - SIGNOFF FAIL
     - structure, electrical, slack, clocks, gatesim, record
   * - ``matane_lane``
     - SIGNOFF FAIL
     - rtl, structure, crossings, equiv, power, ir, gatesim (netlist unreadable),
       parasitics, electrical, slack, macros, lvs, drc, levels, record

coder_part
----------

::

    fail setup/func/SS: -0.034746 ns, g_coder[1].u_coder.u_control.width_last[3] to
         g_coder[1].u_coder.u_bpc.u_fetch.current[39]; 240 of 17150 endpoints miss, by 3.011 ns in all
    fail hold/shift/SS: -0.045538 ns, scan_in[6] to g_coder[0].u_coder.u_lengths.held_info[17]/SI
    fail slew/func/SS: 22 pins over; worst _60285_/A1 0.3512 ns (at most 0.32)
    fail clocks slew/func/TT: 196.01 ps (at most 60), g_coder[0].u_coder.u_bpc.u_fetch.s3_data[4]/CLK;
         125 of 8154 pins over
    fail gatesim synth/test=workload: rate_control.sv:722: return for a frame with no block out
    fail structure: est_data zero fields as constant outputs, test_mode unread

The setup misses are the clock skew of the partition's tree (launch near 443 ps,
capture near 322 ps) on paths that are SLVT already. The structure class was
answered by two ``[[allow]]`` entries with reasons, and passes in a run of that
class alone. The gate-level miss comes from the synthesised coder netlist in the
lane's bench, where the rate partition sees a block result right after reset. It
is not explained yet. Passing classes include drc, lvs, routing, equiv, rtl,
mutants, coverage, power and ir.

The ECO stage stopped on ``[ERROR RSZ-0074] Failed to build tree from global
routes for pin 'place5524/Y' and net 'net5513'`` with the estimate source set to
placement, and again with rebuffering off. The net is a four-pin local net whose
guides cover its pins.

matane_lane
-----------

::

    error rtl: final.v:87215: Cannot add cell `\htree_centre' because a signal with the same name
          was already created
    fail parasitics SS: 13 of 29548 loaded nets have no or partial parasitics: htree_centre,
         htree_east, htree_east_column, htree_tap_se, htree_tap_nw and 8 more
    fail slew/func/SS: 7023 pins over; worst u_registers.g_level[4].weight[29]/SE 422.4 ns
    fail setup/func/SS: -0.059052 ns, u_latency.pair_max[1][14] to u_latency.latency_max[10]
    fail hold/func/SS: -0.023203 ns, u_tag_table.g_coder[2].g_entry[1].stored[17] to ...stored[21]/SI
    fail hold/shift/SS: -0.03969 ns, rst_n to u_reset.u_sync_core.meta/D
    fail lef/coder_part: 11 differences from the LEF that the layout was made with (implant obstructions)
    fail lvs gds/cells: u_coder_ne, u_coder_se, u_coder_sw not at their places in the GDS
    fail drc: rules on ACTIVE and FIN where the misplaced copies overlap (67,006 ACTIVE.S.2A and others)

Three causes account for most of this:

- The H-tree names its buffers as their output nets, so Yosys and Icarus
  cannot read the top's netlist, and the extraction leaves those 13 nets
  without parasitics. Every class that reads the netlist errors.
- ``scan_en`` at the top has no buffer tree, so 7,000 SE pins see a slew of
  hundreds of ns.
- The stream step read the partition LEFs by relative path, which KLayout took
  from the DEF's folder. The partitions became empty macros, and the three
  mirrored coder copies were placed beside their sites. LVS and the overlapping
  DRC markers follow from this. The path is fixed in ``flow/gds.py`` and the
  result was checked on the top's DEF (all five partition boxes match), but the
  top has not been streamed and judged again.

Own checks
----------

``make own-checks`` on the same layouts gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL: 13 drivers have loads without parasitics (the H-tree nets), so no
       slack was computed
   * - clock targets
     - FAIL: no arrivals, since flat timing stopped
   * - cell targets
     - FAIL on utilization: coder 55.56%, rate 36.68%. SLVT 10.72% of the lane's
       cells (coder 11.89%, rate 8.32%, top 3.06%), hold buffers 7.45% of cell
       area (coder 7.59%, rate 5.15%, top 8.30%)
   * - IR sum
     - FAIL: the top's report has no ir result
   * - xprop
     - PASS: nothing unknown in 20,741 cycles
   * - scan shift
     - coder 10 chains, 8,154 flops, none broken; rate 5 chains, 3,545 flops,
       none broken; the lane's netlist does not compile (H-tree names)
