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
   * - ``ir_sum.py`` (``check-ir``)
     - static drop per rail, top plus the worst partition
     - at most 3%, the top at most 2.5%
     - Matane-T1 plan, section Power
   * - ``xprop_sim.py`` with ``tb/xprop_tb.sv`` (``check-xprop``)
     - unknown values on ``coef_ready``, ``cs_tvalid``, ``cs_tlast``,
       ``cs_tkeep`` and ``reg_ack`` after reset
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
utilization, and a missing database. The IR sum gets a top drop that brings VSS
to 3.05% and a top report without its ``ir`` check, the unknown-output check a
stand-in lane that leaves ``cs_tlast`` out of reset, and the scan check a rate
partition netlist with one chain link cut. The flat timing, unknown-output and
scan scripts take their output folder from ``--out``, which the test points at
a temporary one.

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
reads the ``ir`` check of each partition's ``report.json`` and adds, for VDD and
for VSS, the top's drop to the larger of the two partitions' drops. Where a
report gives only its worst net, that value stands for both rails, which can only
overstate the sum. A report whose ``ir`` check was not judged fails.

The top's drop is not sign-off's figure. The solver puts each partition's whole
current on one M1 node at the partition's centre, where the top has no wire, and
its worst node is always such a node (``signoff/pending``, row
``matane_lane:ir``). The script prints that figure and stands in with the worst
node of the top's own cells in the same run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, every row but those of ``u_coder_nw``, ``u_coder_ne``,
``u_coder_sw``, ``u_coder_se`` and ``u_rate``, against 0.7 V. That figure must
be within the top's 2.5%, and the sum within 3%. Note that the partitions'
current still reaches the top's grid at the lumped nodes, so the top's grid
under a partition's M5 pins is not read. A missing file or a line that does not
parse fails.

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
sampled mid-cycle in its own clock domain. The check fails when any sample is
unknown, when the lane does not take all 256 columns, or when Icarus cannot
compile the sources, in which case the errors are listed.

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
