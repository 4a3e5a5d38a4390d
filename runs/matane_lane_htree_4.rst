matane_lane: H-tree and local trees on the revised partition views
===================================================================

This run takes the top again from its floorplan to global route, now on the revised partitions' own
views, and follows up the last trial (``matane_lane_htree_3.rst``): the tap match on the new pin loads,
the top's leaves outside the partitions' window in the east column, and the hold misses that global
route left between the top's local trees. It ran in the worktree's own build folder on 4 threads. The
ECO, closure, swap and detailed-route stages were not run.

Partition views
---------------

- Rate partition: its routed views (``routed/``, written from its final database at main aaa8015). Its
  clk pin loads 1.21 fF at SS, and its registers and SRAM pins sit 273.3 to 305.7 ps behind it (mean
  285.8 ps over 3,547 pins).
- Coder partition: not routed yet. Its views were written here from its global-route database
  (``6_2_grt.odb``, tree stage's third attempt) by ``flow/views.tcl`` with ``VIEW_SOURCE=6_2_grt``, one
  corner a session, so they rest on placement parasitics and are stand-ins. Its clk pin loads 1.19 fF
  (5.0 fF in the last trial's views), and its pins sit 260.5 to 328.6 ps behind it (mean 294.8 ps over
  8,162 pins).
- The outlines changed with them: coder partition 141.144 x 162.024 um, rate partition 30.024 x
  336.024 um.

The top's make was kept from remaking the partitions with ``-o`` on the eight view files::

    O="-o build/coder_part/routed/coder_part.lef -o build/coder_part/routed/coder_part_slow.lib \
       -o build/coder_part/routed/coder_part_fast.lib -o build/coder_part/routed/coder_part_insertion.txt \
       -o build/rate_part/routed/rate_part.lef -o build/rate_part/routed/rate_part_slow.lib \
       -o build/rate_part/routed/rate_part_fast.lib -o build/rate_part/routed/rate_part_insertion.txt"
    make LEVEL=matane_lane $O place
    make LEVEL=matane_lane $O grt

Grid
----

On the new outlines the grid stage stopped::

    Error: pdn_top.tcl, 179 pdn: 62 M5 grid shapes within 0.5 um of a partition's edge, first
      {VDD M5 at (336.972 3.790) near u_coder_ne} {VDD M5 at (336.972 3.790) near u_coder_se} ...

The fixed M5 offset of 1.5 um put a VDD strap 0.13 um east of the east coder partitions over their
full height. The M5 pairs now take the offset that leaves the partitions' vertical edges the most room,
as the M6 and M7 pairs do for the clock pins (``pdn: M5 pairs at offset 3.31 um, 1.35 um from the
nearest partition edge``), and the floorplan and scan check passes on the placed top. Placement with
ideal clocks reads -129.1 ps, on the coder partitions' scan outputs to the lane's scan_out ports.

H-tree taps
-----------

The first route matched the taps, and the rate tap no longer needs its leg lengthened, since both pins
now load their taps alike::

    htree: pass 1, rate tap -3.5 ps from the coder taps' mean
    htree: pass 1, tap spread 4.2 ps

.. list-table:: Tap arrivals on extracted wires, clk pin to partition pin
   :header-rows: 1

   * - tap
     - SS, ps
     - FF, ps
   * - u_coder_sw, u_coder_nw
     - 173.3
     - 126.4
   * - u_coder_se, u_coder_ne
     - 171.9
     - 125.4
   * - u_rate
     - 169.1
     - 122.3
   * - spread, against 15 (last trial)
     - 4.2 (9.3)
     - 4.2 (9.0)

The correction of the rate leg, which routes three nets a second time in the same session, failed
twice on these views: once in pin access (``[ERROR DRT-0300] Preferred access point is not found``,
after the rate tap buffer moved 5.7 um) and once in the extraction after it
(``malloc_consolidate(): unaligned fastbin chunk detected`` in ``odb::orderWires``). In the last trial
the second route also took the east coder taps from 0.3 to 9.3 ps after the west ones. The leg is now
corrected only when the five taps spread over 5 ps.

Top leaves
----------

We read the last trial's tree database group by group (each clock gate's registers and each area's
plain registers). Two faults of the tree's structure set its window:

- The east column's north head got its clock at 231.9 ps, 55 ps after the taps, through the column's
  two repeaters. The tree builder hung its large gates several buffers below it: the gates of 500, 292
  and 288 registers got their clock at 358 ps and reached their registers at 497 to 527 ps, against a
  target of 476 ps. The leaf matching only adds delay, so nothing could bring them back.
- Each group's delay chain was sized with one step, measured on the first group (about 21 ps here). A
  gate's first buffer relieves the gate of its wire, and moved its registers only 5 to 11 ps. 40-register
  groups of the east channel kept one buffer and stayed 13 to 23 ps early (441.5 ps in this run's first
  attempt, against a window from 446.9 ps).

Fixes in ``flow/htree.tcl``:

- A gate whose registers come after the target takes its clock straight from its area's head, and its
  group is then padded like the others. On this floorplan the north head gets its clock at 199.2 ps and
  the builder hung the large gates one level higher (clock at 289 to 291 ps), so no gate was moved.
- The chains are completed one buffer a round: each round gives a buffer to every group still more than
  half a step early, the step being the median that the last round's buffers moved their groups
  (``completion round 1, 45 roots one buffer more, median step 18.6 ps``, then 3 roots). Completing with
  each group's own first step instead gave one group eight buffers and its latest register 544.1 ps.

.. list-table:: Top leaves at SS, ps from the clk pin (window 275 to 325 ps after the taps' mean)
   :header-rows: 1

   * - area
     - last trial
     - this run, one step
     - this run
   * - west
     - 460.7 to 490.0
     - 470.2 to 480.4
     - 470.2 to 480.4
   * - east
     - 446.6 to 497.3
     - 441.5 to 487.4
     - 455.7 to 487.4
   * - vertical_west
     - 478.0 to 492.1
     - 459.6 to 484.8
     - 464.6 to 485.4
   * - vertical_east
     - 473.4 to 499.3
     - 456.8 to 476.2
     - 459.9 to 481.3
   * - column_south
     - 486.1 to 492.0
     - 477.9 to 483.6
     - 477.9 to 483.6
   * - column_middle
     - 465.1 to 516.8
     - 453.6 to 492.9
     - 459.1 to 492.9
   * - column_north
     - 464.2 to 526.9
     - 448.7 to 491.8
     - 448.7 to 491.8
   * - window
     - 451.3 to 501.3
     - 446.9 to 496.9
     - 446.9 to 496.9

At FF the top's leaves come 279.2 to 311.0 ps from the pin, 154.0 to 185.8 ps after the taps' mean of
125.2 ps; the coder partition's tree stage gave 162.4 to 189.4 ps there, so the two span 35.4 ps. The
top's own leaves still span 44.2 ps at SS against the top's 30 ps share of the skew budget.

Hold at global route
--------------------

The last trial's clock-tree and global-route stages timed every net but the H-tree's without wire. Both
run with the slow and fast corners loaded, and a SPEF read for a corner replaces that corner's
parasitics on every net, so reading the tree's extraction after the estimate left the rest at pin
capacitance (on the last trial's database)::

    estimates only:             Net clk_local_vertical_east  Wire capacitance: 8.54
    estimates, then tree SPEF:  Net clk_local_vertical_east  Wire capacitance: 0.00

The tree stage had matched the local trees on their estimates, one corner in its session, where the
read keeps them. Without wire the trees came 40 to 90 ps apart (vertical_east's registers 399 to 416 ps,
vertical_west's 440 to 452 ps), and the worst hold path, a scan hop from u_packer.dn_valid_q[2] to
u_dispatch.commit_stamp[11], read -47.8 ps. Hold repair on the global routes then found 1,500 endpoints
and inserted no buffer.

Both stages now write the estimate for each corner, replace the tree's nets in it by their extraction
and read the merged file (``flow/htree_parasitics.tcl``). On the last trial's clock-tree database that
path reads +57.3 ps. An estimate from global routes holds none of the tree's nets, since the router passes
them by; the first version of the merge stopped on that.

.. list-table:: Worst slack by stage, ps (last trial on the old views, this run on the revised ones)
   :header-rows: 1

   * - stage
     - figure
     - last trial
     - this run
   * - clock tree
     - setup
     - +40.6
     - -99.5
   * - clock tree
     - hold at SS, FF
     - -53.6, -73.2
     - +21.4, +4.5
   * - global route, before repair
     - setup, hold
     - not kept
     - -126.6, -18.9
   * - global route, after repair
     - setup
     - +8.4
     - -94.8 (repair's own figure)
   * - global route, after repair
     - hold
     - -47.8 at SS, -34.1 at FF
     - +10.0 (repair's own figure, its margin)

The clock-tree stage inserted 4,490 hold buffers. Its setup miss lies on the paths from the coder
partitions' scan outputs to the lane's scan_out ports in the functional mode: the stand-in coder view
gives 614.9 ps from clk to scan_out[9], and the top adds about 360 ps of buffers and wire to the south
edge against the 500 ps output budget.

On the global routes hold repair now works: it found 838 endpoints under its 10 ps margin and inserted
783 buffers (``[INFO RSZ-0032] Inserted 783 hold buffers``), where the last trial's found 1,500 and
inserted none. Setup repair stopped at -94.8 ps on scan_out[5] (``[WARNING RSZ-0062] Unable to repair
all setup violations``).

The stage then stopped on its own check near the tree::

    congestion reports written: 1 of 3; overflow gcells in them: 464, within 2 um of the H-tree: 60
    Error: global_route.tcl, 283 grt: overflow within 2 um of the H-tree: {6_2_congestion.rpt (167.01 167.01)}
      {6_2_congestion.rpt (153.33 157.89)} {6_2_congestion.rpt (169.29 153.33)} ...

All 12 FIXED nets were kept op for op. The listed overflow is the first route's, before repair (485 in
all, M4 275, M6 180, M2 29), much of it around the first split on the rate partition's centre line. The
two incremental routes after repair did write reports, but not under the names given to
``-congestion_report_file``: two files of the same 107,112 bytes, byte for byte the first route's
report, appeared in the worktree's root under garbled names (one of them ``global_route
-start_incremental``). The stage's rule that a route without a report left no overflow therefore does
not hold for the incremental routes, and whether those routes left overflow is not known. The check
counted only the first report. The stage wrote no database and no final timing report, so the figures
above for the repaired route are the repair's own. Open: the incremental routes' reports, and the
congestion at the junction; the last trial's first route had no overflow, and this run's cells include
the clock-tree stage's 4,490 hold buffers.

Partition output buffers
------------------------

The closure round buffered every partition output whose top net carries more than 15 fF
(``flow/partition_loads.tcl``), three times the old budget of 5 fF, for the wire of the partition's own
that the view lumped behind its pin. Every output is now driven by a buffer beside its pin and the
outputs are budgeted by group (coder rel_, dn_ and rr_ 15 fF, est_ 20, scan_out 60; rate tp_ 30,
scan_out 60). We timed the boundary on this run's clock-tree database, on placement estimates, first as
it stands and then with the buffers of the old rule, each put beside its pin and the round's repair left
out:

.. list-table:: Ten worst setup paths from partition outputs at SS, clock-tree database, placement estimates, ps
   :header-rows: 1

   * - path
     - no buffers
     - 30 buffers, outputs over 15 fF
     - 14 buffers, outputs over their budget
   * - u_coder_sw/scan_out[9] to scan_out[29]
     - -101.2
     - -116.7
     - -99.5
   * - u_coder_nw/scan_out[2] to scan_out[2]
     - -87.8
     - -100.5
     - -86.1
   * - u_coder_sw/scan_out[7] to scan_out[27]
     - -82.4
     - -80.8
     - -80.8
   * - u_coder_nw/scan_out[5] to scan_out[5]
     - -81.5
     - -94.8
     - -79.8
   * - u_coder_sw/scan_out[5] to scan_out[25]
     - -76.7
     - -75.0
     - -75.0
   * - u_coder_sw/scan_out[6] to scan_out[26]
     - -75.1
     - -99.2
     - -73.4
   * - u_coder_nw/scan_out[9] to scan_out[9]
     - -72.7
     - -85.9
     - -71.1
   * - u_coder_nw/scan_out[4] to scan_out[4]
     - -71.6
     - -93.1
     - -69.9
   * - u_coder_sw/scan_out[8] to scan_out[28]
     - -67.4
     - -65.7
     - -65.7
   * - u_coder_sw/scan_out[1] to scan_out[21]
     - -66.5
     - not among the ten
     - -64.8
   * - u_coder_sw/scan_out[3] to scan_out[23]
     - not among the ten
     - -77.1
     - not among the ten

Of the 465 partition outputs, 30 carry more than 15 fF and 14 more than their budget, by 0.1 to
5.8 fF (u_coder_nw/dn_valid, 20.8 fF against 15). The old rule's 16 other buffers stand on scan outputs
within their 60 fF and add a stage to the worst boundary paths, up to 24.1 ps on scan_out[26]. The
14 buffers over the budget stand on none of the ten paths. They read 1.6 to 1.7 ps better, as do the
old rule's unbuffered ones, from the session's second timing after legalisation. The buffers at the partitions' pins made the old
rule's reason void, so the top now buffers only outputs over their budget, which keeps the load each
partition was signed off with.

The rule now buffers an output only where its top net carries more than its group's budget, read from
the partition's SDC. The swap stage's 50 ps margin on paths from partition outputs stays: it covers the
difference between flat timing and the top's timing on the partition's view, which only flat timing on
the routed views can show, and the coder partition is not routed yet.

FIXED wires in the ECO stages
-----------------------------

We read ``flow/eco.tcl``, ``flow/eco_close.tcl`` and ``flow/eco_route.tcl``:

- The ECO takes off the wires of nets that are neither special nor dont-touch. The H-tree's nets are
  dont-touch, so they keep theirs, and the ECO's global routes pass nets with wires by.
- The closure round takes off only the wires of nets on new, resized or moved cells, again skipping
  dont-touch nets. Its clock-slew split looks only at register clock pins, which the H-tree's nets do not
  reach, and its partition output buffers stand on partition nets.
- The ECO route, after a stop on a pin without access point (DRT-1231), took that pin's net off its wire
  with no look at its type, so a stop on a tap pin would have taken an H-tree wire off.
- Neither stage compared the FIXED wires after its routes, and the detailed router is known to move clock
  trunks with FIXED wires (``signoff help closing``, ECOs).

The ECO, its route and the closure round now compare every FIXED wire op for op with their input and
stop if one changed, and the ECO route stops rather than take a FIXED net's wire off. The check is seen
to pass on ``tests/cases/checks/fixed_wires/tree.def`` and to fail on ``moved.def`` (one M6 segment moved
64 nm) and ``routed.def`` (the same wire as ROUTED), in three sessions run by hand; the whole of
``tests/unit/checks/run.sh`` was not run. None of the ECO stages was run, so the checks have not met a
routed top, and the top's detailed route was not run either.

Run times
---------

On 4 threads, with another job on 12 threads for part of the time: floorplan to placement 2 min 38 s,
H-tree stage about 3 min 30 s with both corners, clock-tree stage about 5 min, global route 21 min 21 s (its first route 10 min 56 s).

Not done
--------

- The global-route stage stopped on overflow of its first route near the H-tree, so there is no
  global-route database and the top's detailed route could not be run.
- The coder views are placement-parasitic stand-ins; the taps and leaves must be taken again on its
  routed views, and the tap spread judged on the routed, extracted top.
- The top's own leaves span 44.2 ps at SS against its 30 ps share.
- The ECO, closure and swap stages were not run, so the FIXED-wire checks in them and the partition
  output rule were not exercised on a routed top.
- Setup at the top misses by -94.8 ps after repair on global routes, on the coder partitions' scan
  outputs to the lane's scan_out ports, on the stand-in coder view.
- Flat timing was not run, so the swap stage's boundary margin was not judged.
