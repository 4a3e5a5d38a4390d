Tenth pass: the partitions routed on the revised floorplan, and the closing run started
======================================================================================

The RTL is unchanged since the freeze at a9e29de. This pass took both partitions through detailed
routing, ECO and sign-off on the revised floorplan with the third tree attempt, found two faults in the
flow on the coder partition, and took the top to detailed routing on the routed partitions' views. The
closing run (``make signoff`` in a clean clone with an empty build folder) was started at 305c6c4 once
both faults were fixed.

Rate partition
--------------

The rate partition was rebuilt from its tree stage with the third attempt (``flow/cts.tcl`` at aaa8015)
and judged whole with ``--record`` at 0a7855f, whose change touches only ``mk/checks.mk``.

.. list-table::
   :header-rows: 1

   * - figure
     - ninth pass (second attempt)
     - tenth pass (third attempt)
   * - verdict
     - SIGNOFF PASS, 28 items
     - SIGNOFF PASS, 28 items
   * - setup at SS
     - +18.8 ps
     - +5.6 ps
   * - hold at FF
     - +10.3 ps
     - +10.6 ps
   * - power
     - 17.10 mW
     - 17.21 mW
   * - cell area
     - 3,601.2 um2
     - 3,618.7 um2
   * - utilization (``scripts/cell_targets.py``)
     - 52.54%
     - 52.72%
   * - register and SRAM clock pins, routed, SS
     - not measured
     - 273.3 to 305.7 ps (32.4 ps)

The routed window is read from the partition's own view session (``flow/views.tcl``, late rising
arrivals from the clock pin at SS on the final SPEF).

Coder partition, first routed build
-----------------------------------

The coder partition went from its global route (setup -7.1 ps, hold +6.7 ps at FF, no overflow) through
detailed routing (24 min on 12 threads, 0 violations), the ECO round (setup -7.9 ps on the routed
extraction, every hold group met) and the closure round (21 cells changed) to its final stage, which
read setup +0.2 ps and hold +9.6 ps at FF. Sign-off failed it on three counts.

Function. ``equiv`` found ten registers of ``g_coder[1].u_coder.u_ring`` (``held`` and ``held_words``)
whose next states differ from the synthesised netlist, ``gatesim`` hung in every test (no column
accepted for 30,000 cycles), and ``power`` and ``ir`` could not run their workload. The equivalence
check on each stage's database put the fault in the scan tail stage::

    5_2_global_place   PASS  equiv  6 of 6 items passed
    5_3_scan_tail      FAIL  equiv  5 of 6 items passed
    5_place            FAIL  equiv  5 of 6 items passed

The stage cuts each chain at the pin that leads to the scan-out port and moves that pin to the flop
nearest the port. It walked back from the port through every buffer, and on one chain the last of them
(``place5966``, a repair buffer on the old last flop's output) also fed three gates of the ring. Moving
its input moved that logic to another register. The stage now cuts a chain only where the path to the
port drives nothing else, and stops if any logic input sees another flop behind its buffers. The old cut
fails that test::

    tail: 3 logic inputs changed driver: [('place5966', 'A'), ('_88727_', 'B'), ('_80350_', 'A2')]

and the fixed stage's database passes ``equiv``. The rate partition's tail had cut no shared buffer,
and its equivalence passed.

Layout. ``drc`` and ``lvs`` compared the database with a GDS from the sixth pass, since the build was
made with ``make routed-views`` alone, which writes the views but not the GDS. ``make layouts`` and
``make signoff`` build ``final`` as well.

Clock window. On the routed extraction the registers span 267.8 to 315.7 ps at SS (47.9 ps), but two
SRAM clock pins came early, at 240.4 ps (``g_coder[1]`` load buffer 1, the macro in the west band) and
261.1 ps (``g_coder[0]`` load buffer 1), so the window was 75.3 ps. The tree stage had hung the first
on its own tap. The global-route stage moved its driver's input up to the tree's first level, since on
the platform's default clock-wire RC (51 ohm/um against 19 on M5) that net looked 45 ps slower than it
is. The stage now estimates clock wires on M5 at a partition and on M6 and M7 at the top, as the tree
stages do.

Other figures of that build, for comparison with the closing run: 8,162 register and SRAM clock pins,
utilization 53.45%, SLVT 12.62% of cells, hold buffers 6.26% of cell area, setup +0.2 ps and hold
+9.6 ps at FF in sign-off's slack check (the ``slack``, ``clocks``, ``routing`` and ``electrical``
groups passed).

Top on the routed partitions' views
-----------------------------------

The top was built again in a folder of its own from its floorplan, on the coder partition's views from
its first routed build (timing and abstract are sound, its function fault lies inside the partition) and
the rate partition's routed views. The partitions' make was held off with ``-o`` on the eight view files,
and detailed routing was given 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - stand-in views (``matane_lane_htree_4.rst``)
     - routed views
   * - placement, ideal clocks
     - setup
     - -129.1 ps
     - -50.2 ps
   * - H-tree stage
     - tap spread at SS and FF
     - 4.2 and 4.2 ps
     - 4.2 and 4.2 ps
   * - H-tree stage
     - top leaves at SS, against the window given to the top
     - 448.7 to 492.9 ps, against 446.9 to 496.9
     - 433.9 to 492.6 ps, against 439.3 to 469.3 (taps' mean + 282.3 +/- 15)
   * - clock-tree stage
     - setup, hold at FF
     - not kept
     - -7.4 ps, +4.2 ps
   * - global route, after repair
     - hold buffers, overflow of the last route
     - 783, not judged
     - 711, 85 gcells

On the routed views the H-tree stage takes the partitions' routed insertion (282.3 ps after the taps)
as its target and gives the top's own leaves a 30 ps window around it. They miss it by 5.4 ps early
(``column_north``) and 23.3 ps late (``column_middle``, ``column_north``, ``east``). With the coder
partition's registers at 267.8 to 315.7 ps behind taps of 169 to 174 ps, the lane's clock pins would
span about 434 to 493 ps at SS, within the 100 ps skew and 595 ps insertion targets; this is an estimate
from the tree stage, not the routed lane's measurement.

Two faults of the global-route stage showed at the top, where overflow stays after repair. An incremental
route given a congestion report file writes it under a garbled name in the working folder, or stops when
that name cannot be opened::

    [ERROR ODB-0269] Unable to open -slack_margin is deprecated. Use -setup_margin/-hold_margin to write markers

Incremental routes now take no report file, and the H-tree's congestion check judges one full route
after repair, whose report is written where asked. That route left 85 gcells over capacity (5, 2 and 85
in the router's three columns), most of them in the west edge's input pin field (x 19.4 to 20.5 um), and
four within 2 um of the H-tree, where nets of the load bus (``ld_data[52]``, ``ld_data[60]``,
``ld_data[62]``) cross the rate partition on M6 beside the tree's arms, with an overflow of 1 or 2 each.
The check stops the stage there.

With overflow beside the tree listed rather than stopping the stage, the top's global route came out
at 70 overflow gcells in its last route, 12 of them within 2 um of the H-tree, all on M6 where the load
bus crosses the rate partition (y 157.89 um). Every FIXED wire was kept op for op. Setup reads -80.7 ps
on three paths, from the coder partitions' scan outputs to the lane's ``scan_out`` ports in the
functional mode, the paths that the closure round's partition output buffers and the swap stage's 50 ps
margin are there for; hold reads +13.8 ps at SS and -2.1 ps at FF. Detailed routing of the top started at
09:13 and had not ended when this record was written, so the top has no routed, ECO or sign-off figures
in this pass.

Closing run
-----------

``make signoff`` was started in a clean clone with an empty build folder at 305c6c4. The partitions went
from synthesis through their tree stages in about 25 minutes. Two flow faults then showed at the top in
the trial above, both in ``flow/global_route.tcl``, which the partitions share, so the run was stopped,
brought to the fixing commit and started again in the same folder, once at cd3aaca and once at d3e45e5.
Every stage whose inputs were unchanged was kept, which make decides by content; the rest ran again. At
d3e45e5 both partitions' global-route databases came out byte for byte as before, since the changed
lines run only at the top, so their detailed routes were kept.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - result
   * - rate_part
     - sign-off
     - SIGNOFF PASS, 28 items, with every figure of the record equal (setup +5.6 ps, hold +10.6 ps,
       17.21 mW, 3,618.7 um2); lock not applicable in the clone's folder
   * - coder_part
     - final, sign-off under way
     - every SRAM driver on its own tap; ECO round +13.1 ps on the routed extraction; final setup
       +15.7 ps and hold +10.9 ps at FF; register and SRAM clock pins 266.2 to 299.2 ps at SS (33.0 ps,
       against 82.3 on the second attempt's estimates and 75.3 on the first routed build); utilization
       53.41%, SLVT 12.41% of cells, hold buffers 6.16% of cell area (6,286 inserted at the tree stage);
       at 11:10 every item judged so far passed (equiv, gatesim, rtl, lvs, drc, power, ir, slack,
       clocks and the rest), with mutants and record still running
   * - matane_lane
     - global route, started about 10:40
     - built on the closing run's own partition views

The record item compares with ``runs/signoff.csv``, whose coder figures are still the eighth pass's
(cell area 8,249.1 um2, wire 408,982 um, 59.94 mW), so it is expected to fail on the revised floorplan
until the closing run's figures are recorded.

Not run in this pass: the top's detailed route, ECO,
closure, swap and sign-off, flat timing, the clock targets on the routed lane, the IR stand-in, the
hand-off views, and the ten worst boundary paths of the top against flat timing.
