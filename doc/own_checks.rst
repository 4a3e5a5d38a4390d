Own sign-off checks
===================

The lane is built in two levels and signed off flat. ``signoff`` judges each
level on its own, so a few targets of the specification are left to short
scripts of ours: timing across the levels, the clock tree targets, the cell
targets, the drop summed over the levels, unknown outputs after reset, and the
scan chains. Each script prints its figures as ``FIGURE name value`` and a
one-line verdict, and exits non-zero on a miss. A missing input, tool or report,
or a line that cannot be read, is a failure too, never a pass or a skip.

``make own-checks`` runs them all after the levels' sign-off runs, each whatever
the others gave, and fails if any failed. Each also has its own target.

.. list-table::
   :header-rows: 1

   * - script (target)
     - judges
     - limit
     - source
   * - ``flat_timing.py`` with ``flat_timing.tcl`` (``check-flat-timing``)
     - setup and hold slack of the whole lane, and hold between every pair of
       partitions and the top
     - no negative slack at SS or FF
     - Matane-T1 plan, section Port timing
   * - ``clock_targets.py`` (``check-clocks``)
     - insertion from the ``clk`` pin, skew over registers and SRAM clock
       pins, spread of the five taps, tap-to-leaf window
     - 595 ps, 100 ps, 15 ps, 50 ps, at SS and FF
     - Matane-T1 plan, section Clocking
   * - ``cell_targets.py`` (``check-cells``)
     - SLVT share of cells, hold-buffer share of cell area, utilization of
       each partition
     - at most 35%, under 10%, 54% (coder) and 52% (rate) within one point
     - Matane-T1 plan, section Floorplan
   * - ``ir_sum.py`` with ``early_ir.tcl`` (``check-ir``)
     - static drop of the top's grid, the partitions' current drawn at their
       M5 pins, and per rail the top plus the worse partition
     - at most 3%, the top at most 2.5%
     - Matane-T1 plan, section Power
   * - ``xprop_sim.py`` with ``tb/xprop_tb.sv`` (``check-xprop``)
     - unknown values on ``coef_ready``, ``cs_tvalid``, ``cs_tlast``,
       ``cs_tkeep`` and ``reg_ack`` after reset, and in the data of status
       reads from the first cycle after reset, with one block in and its
       packet out
     - none
     - Matane-T1 interface, section Resets
   * - ``scan_shift_sim.py`` (``check-scan``)
     - a pattern shifted through every chain of every level
     - every chain returns it after its own length
     - Matane-T1 plan, section Scan

CI's ``ci-unit-checks`` step runs ``tests/unit/checks/run.sh``, which gives
every script small made-up inputs from ``tests/cases/checks`` and requires a
pass on the good ones and the expected FAIL line on the bad ones. Flat timing is
given a lane of one flop per level whose rate partition clock arrives late, a
top SPEF that lacks one net, and a missing SPEF. The clock check gets arrivals
with 600 ps of insertion, 120 ps of skew, 20 ps of tap spread or a 55 ps
tap-to-leaf window. The cell check reads databases built from the kit's LEF
with 40% SLVT cells, 11.7% hold-buffer area or a rate partition at 59.6%
utilization, and a missing database. The IR sum runs the top's analysis on a
small lane of two partitions and one block made from a DEF with the kit's LEF,
once as it is and once with its VSS strap cut off from M9 (a PSM connectivity
error), and with a missing database. It also judges made-up results that put
the top at 2.557% or the VSS sum at 3.05%, a result with a short line, and a
partition report without its ``ir`` check. The unknown-output check gets a
stand-in lane that leaves ``cs_tlast`` out of reset and one that takes the
block and sends no packet, and the scan check a rate partition netlist with
one chain link cut. The flat timing, IR, unknown-output
and scan scripts take their output folder from ``--out``, which the test
points at a temporary one.

Flat timing
-----------

OpenSTA reads each level's final netlist from its sign-off output
(``build/signoff/NAME/layout/final.v``), links ``matane_lane``, and reads the
SPEF of the corner from the same place, the top's first and then one copy for
each partition instance with ``-path``. Read the other way round, the top's SPEF
replaces the partition side of every net that crosses a boundary, and those
loads lose their parasitics. Any loaded driver left without parasitics fails
the run. The lane's functional SDC is then read with ``clock_tree_built`` set,
so that clocks are propagated and port delays count from the mean arrival.

Each corner gets a session of its own, with ``SIGNOFF_ROLE`` set to slow or fast
so that the SDC picks its SRAM derates, because a second corner in the same
session changes the generated latencies. Registers and SRAMs are grouped by the
partition copy that holds them, and the rest belong to the top. For every
ordered pair of groups the worst hold path from the one to the other is
reported. Other netlists and SPEF files can be named with ``--netlist`` and
``--spef`` (``{corner}`` in the path stands for SS or FF).

Clock targets
-------------

The flat session also writes the late clock arrival of every register and SRAM
clock pin, of each partition's tap and of the ``clk`` port to
``build/checks/flat/CORNER_clock.txt``. A tap's arrival is taken at the first
cells that the partition's ``clk`` pin drives, the earliest where there are
several. From these files ``clock_targets.py`` takes:

- insertion, the latest clock pin on ``clk`` against the port,
- skew, the latest against the earliest clock pin on ``clk`` anywhere in the
  lane, SRAMs included (the register block on ``reg_clk`` is left out),
- tap spread, the latest tap against the earliest,
- the tap-to-leaf window, each leaf's arrival less its own partition's tap,
  taken over all five partitions together, so that the coder and rate
  partitions share one window.

Every figure is judged at both corners. The arrivals include the SDC's late
derate. ``check-clocks`` runs the flat session first. ``own-checks`` reads the
files that its flat timing step has just written, and that step removes the old
ones before it starts, so a session that stops leaves nothing to misjudge.

Cell targets
------------

``cell_targets.py`` runs in ``openroad -python`` on each level's final database
(``build/NAME/6_final.odb``, or ``LEVEL=PATH`` arguments). Taps, fill and decap
are left out of the cell counts. A cell is SLVT when its master's name ends in
``_SL``. A hold buffer is an instance that ``repair_timing -hold`` named
``hold<N>``, or any HB delay cell, since the flow frees those for hold repair
alone. The lane's shares weigh the coder partition four times. Utilization is
every instance's area, macros and taps included, over the core area, which is
what ``report_design_area`` gives, but to two decimals.

IR drop
-------

A partition is fed through the top's grid, so their drops add. ``ir_sum.py``
takes each partition's drop per rail from the ``ir`` check of its own sign-off
run (``build/signoff/NAME/report.json``), runs the top's own static analysis,
and adds, for VDD and for VSS, the top's drop to the larger of the two
partitions' drops. The top must be within its 2.5% (``ir_drop_pct`` of its
limits file), and each sum within 3%.

Sign-off's own figure for the top cannot stand. Its solver joins every pin of a
partition at one M1 node at the partition's centre, where the top has no wire,
and draws the partition's whole current there, so its worst node is always such
a node (``signoff/pending``, row ``matane_lane:ir``).

The top's analysis is ``early_ir.tcl``, which ``ir_sum.py`` runs in OpenROAD
on the routed top (``build/matane_lane/6_final.odb``) and whose result it reads
from ``build/checks/ir/top.ir``. It takes sign-off's model and changes only
where the partitions' current enters:

- Each instance draws the power of sign-off's power table
  (``build/signoff/matane_lane/power/instances.tsv``, the workload at the
  typical corner), at 0.7 V. Every SRAM adds its ``macro_mw`` from the limits
  file, as sign-off adds it.
- Each partition draws the total of its own sign-off power check (59.94 mW
  for a coder partition in the eighth pass), which is also what sign-off draws
  for it at the top. That figure rests on the partition's routed netlist, its
  extraction and the workload, where the analysis of the trial floorplan
  rested on an assumed activity.
- A partition's supply pins are taken off the grid, and its power is drawn
  evenly from small taps, one at each via from the top's M6 straps down to its
  M5 pins (on the eighth pass's top, 1,540 on VDD and 1,568 on VSS for a
  coder partition, 464 each for the rate partition). The top's share ends at
  those vias, and the partition's own run, fed over its M5 pins, covers the
  rest.
- Each rail is fed over its block pins on M9, as sign-off feeds it, since the
  ``[power]`` settings give no source points.
- Sheet and via resistances are the kit's (the platform's ``setRC.tcl``,
  each wire figure times the layer's width), and M8 and M9 take M7's, as in
  sign-off.

The script reports the worst pin of the top's own cells and SRAMs and the
worst tap, and the larger of the two is the top's drop. On the eighth pass's
top, with the partitions' pins left connected, the same setup gave sign-off's
figures to within 4 uV (25.54 mV at ``u_coder_nw`` on VDD, and 9.76 mV at the
top's worst own cell), so the taps are the only change.

The check fails on a rail over its share, on a missing database, power table,
report or limits file, on a line of the power table or the result that does
not parse, on a power table that names an instance the database lacks, and
when the analysis stops, for example on a PSM error. ``--top-result`` judges a
result file without running the analysis.

What the model leaves out:

- A partition's power is spread evenly over its taps, so the extra current
  near its SRAM bands is not seen. The top's drop there is understated.
- The rails are fed over the whole length of their M9 pins. The plan's 16 um
  bump pads every 50 um are not modelled, nor is any bump or package
  resistance, so the top's figure is optimistic on that count.
- The partitions' M5 pins are taken as ideal in both levels' runs, so the
  resistance along a partition pin between two of the top's vias is counted in
  neither.
- The powers rest on the SRAMs' typical-only views and the ``macro_mw``
  estimates, so every figure is an estimate. Dynamic drop and current density
  are not checked.

Unknown outputs after reset
---------------------------

``xprop_sim.py`` compiles the lane's sources from ``designs/matane_lane.json``
with ``tb/xprop_tb.sv`` in Icarus (``-g2012``). SRAMs take the project's model
where there is one, else the kit's with its write corrected (the kit's ORs new
data into the old word) and its specify block removed. The ICG cell gets a
latch model of its own.

The bench holds each reset for four cycles of its clock, the specification's
minimum, and starts checking ten cycles after both have ended. It runs 400
idle cycles, sends one 32x32 block (tag with ``frame_start`` set) and runs on
until a packet ends or 20,000 cycles have passed. Every control output is
sampled mid-cycle in its own clock domain. Meanwhile it reads ``STATUS`` and
every counter once, the first read raised during the resets and held across
their end, and checks ``reg_rdata`` with each acknowledge. The check fails when
any sample or read is unknown, when a read goes unanswered, when the lane does
not take all 256 columns, when no packet leaves, or when Icarus cannot compile
the sources, in which case the errors are listed. A run in which the block
never comes out has not taken the coding, the packer or the output buffer
through any work, so it is not a pass.

Scan shift
----------

``scan_shift_sim.py`` simulates each level's final netlist in Icarus, and the
lane with both partitions' netlists under it, with ``scan_en`` and
``test_mode`` at 1 and both clocks at 10 ns. Cell models are written by Yosys
from the kit's Liberty, with a latch model for the ICG cells, which Yosys leaves
out. The chain lengths come from the flow's chain list
(``build/NAME/reports/scan_chains.txt``). At the lane, the partitions' chains
sit on the lane's ports in the order nw, ne, sw, se, rate, followed by the top's
own.

Every scan input gets its own random pattern. A chain of ``L`` flops must return
bit ``c + 1 - L`` after cycle ``c``, inverted when ``L`` is odd, since every
``SDFH`` stage inverts. A chain that is shorter, longer or broken gives the
wrong bit or an unknown one. The scan flops in the netlist must also add up to
the chains' total, so that no flop is left off a chain. A level's netlist can
also be taken from a database (``--netlist LEVEL=PATH.odb``), which is written
out by OpenROAD first.
