Matane-T1 integration notes
===========================

Matane-T1 is a hard block with 36 SRAMs, four coder partitions and one rate
partition inside. Coefficients enter at its west edge, the codestream leaves at
its east edge, the register port is on the north edge above the east column, and
the clock, resets and scan ports are on the south edge. Signals use M1 to M7,
and M8 and M9 carry the lane's supply mesh and its supply pins.

The figures below come from the eighth pass (Eighth pass: the top's closure
round, partition output buffers and a threshold swap), the last full build. Its
partitions still have the outlines of the first floorplan, with the rate
partition across the middle. The revised floorplan (Matane-T1 plan, section
Floorplan) turns the rate partition into a vertical strip between the coder
columns, for a lane of about 389 x 341 um, and every size, pin position and
clock figure here will be updated from the closing run. The lane is not signed
off yet, and what is still open is listed in ``signoff/pending``.

Ports, packet format, registers and the behaviour of each reset are specified in
Matane-T1 interface. These notes give what the chip needs besides.

Hand-off views
--------------

The views are built from the final layout of every level::

    make handoff

It reads ``build/LEVEL/6_final.odb``, ``6_final.gds``, ``6_final.v`` and
``6_final.spef`` of ``coder_part``, ``rate_part`` and ``matane_lane`` and
writes one folder for each level, ``build/handoff/LEVEL/``. It never builds a
layout. If a final file is missing it stops with a line naming the file, so the
layouts must be built first with ``make layouts``, or with ``make signoff``,
which builds them and judges them. A level's views are written again only when
its final files, its functional SDC, its flow settings or the view scripts have
changed, and the lane's also when a partition's timing models have. Nothing in
``build/handoff/`` is committed.

.. list-table:: Views of each level
   :header-rows: 1

   * - view
     - file in ``build/handoff/LEVEL/``
     - corners and modes
     - use
   * - layout
     - ``LEVEL.gds``
     - 
     - the lane's GDS holds its partitions' layouts
   * - abstract
     - ``LEVEL.lef``
     - 
     - placement and routing of the level above
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT, FF, functional mode
     - timing the chip with the lane as one cell
   * - netlist
     - ``LEVEL.v``
     - 
     - final netlist, without fill, taps and supply ports
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - SS, TT, FF
     - flat timing of the chip with the lane's netlists
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - functional, scan shift
     - the level's own timing, and the budgets that the chip's constraints
       must match

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - files
     - conditions
     - judged there
   * - SS
     - ``_slow``
     - 0.63 V, 100 C
     - setup, hold and port budgets, insertion delay and skew
   * - TT
     - ``_typical``
     - 0.70 V, 25 C
     - power
   * - FF
     - ``_fast``
     - 0.77 V, 0 C
     - hold

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``reg_clk``
     - held by the SDC
   * - functional (``func``)
     - 1.111 ns
     - 10 ns
     - ``scan_en``, ``test_mode`` and every ``scan_in`` at 0
   * - scan shift (``shift``)
     - 10 ns
     - 10 ns
     - ``scan_en`` and ``test_mode`` at 1

How the views are made:

- The timing models are written by ``flow/views.tcl``, the script that writes
  the partitions' routed views for the top, with one corner loaded in each
  session. With several corners loaded, the fast model took the slow
  clock-to-output and hid hold misses at the top. Each is written from a copy
  of the functional SDC without ``set_driving_cell``, since
  ``write_timing_model`` counts the clock port's driving cell into every arc.
- The lane's models are written with its partitions' models of the same corner,
  from their own hand-off folders.
- The SRAM views are typical only, and the models carry the SDC's derates (45%
  late at SS, 30% early at FF). Every figure that rests on them is an estimate.
- A partition's abstract obstructs M1 to M5 over its area. The lane's abstract
  obstructs M1 to M7 over its outline, gives its M8 straps as obstructions at
  their own shapes and its M9 straps as the supply pins (``flow/handoff_lef.tcl``),
  where the bloated abstract of ``write_abstract_lef`` covered M8 and M9 whole.
- The kit's extraction rules hold one process corner, so the flow extracts once
  (``flow/final.tcl``) and reads that file at both corners. The three SPEF files
  of a level are links to that one extraction, and the corners differ only in
  the cells' Liberty. The lane's SPEF holds the top's own nets. A flat run reads
  every level's netlist, links ``matane_lane`` and reads each partition's SPEF
  with ``-path`` of its instance, as ``scripts/flat_timing.py`` does.
- The SDC files are copies of ``constraints/LEVEL.func.sdc`` and
  ``LEVEL.shift.sdc``.

After writing, ``make handoff`` runs ``scripts/check_handoff.py`` on every
level and fails with a line naming each miss:

- every file above is present and not empty, and the GDS starts with a GDSII
  header
- the abstract's ``SIZE`` equals the final database's die, its pins are exactly
  the database's block terminals, each with a shape on the terminal's layers
  and its direction, and it obstructs every layer up to the level's top signal
  layer and none above but the lane's M8
- each Liberty file's pins are the netlist's ports, bit by bit, with the same
  directions
- each SPEF names the level in ``*DESIGN`` and holds nets
- each SDC defines a clock

The check is run on bad inputs by the checks' unit test (``tests/unit/checks``)
with the cases in ``tests/cases/handoff``: a missing Liberty file, an abstract
pin that is no terminal, a wrong size, a pin of the wrong direction, a SPEF of
another design, an empty netlist and a missing database. It covers the hand-off
files alone. What ``signoff`` judges is not judged again.

On the eighth pass's final databases, ``make handoff THREADS=3`` wrote the
three folders from empty and passed its check in 4 min 24 s. Run again with
every view current, it wrote nothing and checked in 4 s.

Placing the lane
----------------

The eighth pass's lane is 369.036 x 372.060 um, with its origin at the lower
left corner of the die. It must be placed in R0 with its origin on the 0.048 um
track grid. Its M4 and M5 tracks start 0.012 um from the origin and end on the
far edges, so any mirrored copy would put its pins off the chip's tracks.

.. list-table:: Pins by edge (eighth pass)
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position
   * - west
     - ``coef_data[63:0]``, ``coef_first``, ``coef_ready``, ``coef_tag[23:0]``,
       ``coef_valid``
     - M4
     - y 151.8 to 220.0 um
   * - east
     - ``cs_tdata[63:0]``, ``cs_tkeep[7:0]``, ``cs_tlast``, ``cs_tready``,
       ``cs_tvalid``
     - M4
     - y 143.3 to 228.7 um
   * - north
     - ``reg_ack``, ``reg_addr[7:0]``, ``reg_clk``, ``reg_rdata[31:0]``,
       ``reg_req``, ``reg_rst_n``, ``reg_wdata[31:0]``, ``reg_write``
     - M5
     - x 316.7 to 366.7 um
   * - south
     - ``clk``
     - M7
     - x 182.03 um
   * - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[53:0]``,
       ``scan_out[53:0]``
     - M5
     - x 151.9 to 366.7 um
   * - over the lane
     - ``VDD``, ``VSS``
     - M9
     - straps across the whole height, see Power

Pin positions are the pins' centres, and the abstract gives each shape.

Clock
-----

``clk`` is an M7 pin on the south edge, 2.5 um west of the edge's centre.
Inside, an H-tree on M6 and M7 takes it to a pin at the centre of each
partition, and every register of the lane hangs below one of these five taps or
a branch of the same tree.

.. list-table:: Insertion from the ``clk`` pin, eighth pass
   :header-rows: 1

   * - corner
     - mean, registers and SRAM clock pins
     - earliest
     - latest
   * - SS
     - 564.1 ps
     - 424.2 ps
     - 646.5 ps
   * - FF
     - 349.2 ps
     - 278.9 ps
     - 409.7 ps

The figures are the arrivals that the flat timing session of the eighth pass
(``scripts/flat_timing.py`` on every level's final netlist and extraction)
wrote for the 41,688 clock pins on ``clk``. The latest pin misses the
specification's 595 ps, and the spread misses its 100 ps of skew, both inside
the coder partitions' trees (``signoff/pending``). The closing run will
replace these figures.

Every port budget counts from the mean arrival at the lane's registers, not from
the pin. The chip's clock tree must therefore reach the lane's ``clk`` pin that
much earlier than the flops of the wavelet block's quantizer and of the frame
DMA's stream port, and the chip's tree builder should take the pin as a sink
with a latency equal to the mean above. The timing models include the
insertion in their arcs, so a chip timed with them sees it directly.

``reg_clk`` runs at 100 MHz, asynchronous to ``clk``. It clocks only the
register block in the east column, on a tree of its own, and the register
port's budgets count from the mean arrival at that block's flops in the same
way.

Port budgets
------------

The lane's SDC holds each port to these delays outside the lane, from the mean
clock arrival at its registers, and the neighbours must meet them. An input
must be stable at the lane's pin by the maximum after the clock edge and must
not change before the minimum. An output leaves the neighbour at most the
maximum for its wire, logic and setup.

.. list-table:: Delays outside the lane
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
   * - ``coef_data``, ``coef_tag``, ``coef_first``, ``coef_valid`` in,
       ``coef_ready`` out
     - ``clk``
     - 720 ps
     - 0
   * - ``cs_tdata``, ``cs_tkeep``, ``cs_tlast``, ``cs_tvalid`` out,
       ``cs_tready`` in
     - ``clk``
     - 500 ps
     - 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 4 ns
     - 0
   * - ``scan_out[51:0]``, functional mode
     - ``clk``
     - 500 ps
     - 0
   * - ``scan_out[53:52]``, functional mode
     - ``reg_clk``
     - 4 ns
     - 0
   * - every port, scan shift (both clocks at 10 ns)
     - its chain's clock
     - 4 ns
     - 0

Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the lane's
constraints. The chip's drivers must be at least as strong and its loads no
larger, or the models' arcs must be read at the chip's own values. ``rst_n``
and ``reg_rst_n`` are bounded to one ``clk`` period from the pin to their
synchronisers, with no hold check.

Power
-----

The lane has one supply, ``VDD`` and ``VSS``. Its supply pins are its M9
straps, and the chip's power must land on them.

.. list-table:: The lane's mesh (``flow/pdn_top.tcl``)
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - position
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 25 um
     - ``VSS`` from x 4.74 um, ``VDD`` from x 7.94 um, 15 of each
   * - M8
     - horizontal
     - 1.6 um
     - 25 um
     - ``VSS`` from y 4.74 um, ``VDD`` from y 7.94 um, 15 of each
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - over the whole lane
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - over the whole lane, joining the partitions' M5 supply pins

The chip must bring a 16 um bump pad on each rail every 50 um over the whole
lane, each centred on a crossing of that rail's M8 and M9 straps, with the
``VSS`` array half a pitch off the ``VDD`` array in both directions. This is
the feed that the lane's grid was sized for in the early drop analysis (Early
static IR drop on the placed trial floorplan). A sparser array or a chip grid
on M9 in place of bumps must be analysed with the lane's layout.

Of the 3% static drop that the chip allows, the lane takes 2.5% at the top and
0.5% in each partition. In the eighth pass the top read 1.394% on ``VDD`` and
1.519% on ``VSS`` at its own cells, 1.864% and 1.952% with the worse
partition's own drop added (``scripts/ir_sum.py``), and sign-off gave 277.93 mW
for the workload. Sign-off feeds the lane over the whole of its M9 pins, since
its configuration names no bump sources, so these figures leave out the
spreading between the bumps.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and
asynchronous at the pins. Each is synchronised in its own domain by two flops.
The chip must hold each low for at least four cycles of its own clock with both
clocks running, and may assert either alone at any time.

- When either reset ends, the register domain sends the whole configuration to
  the core in one transfer, and ``coef_ready`` stays low until it has landed.
  The wavelet block must therefore wait for ``coef_ready`` after every reset of
  either domain.
- A core reset empties the lane. ``coef_ready`` and ``cs_tvalid`` are low as
  sampled at the ninth ``clk`` edge after ``rst_n`` falls and at every later
  edge while ``rst_n`` is low. Transfers in the cycles before are lost with the
  rest of the lane's contents. The register domain keeps its values.
- A register-domain reset alone restores the configuration's reset values and
  sends them to the core, which goes on coding. Rate settings then take effect
  at the next frame start.
- The sender on ``coef_`` need not stop for a core reset. After it, the lane
  drops columns until one with ``coef_first`` and counts nothing for them. A
  block cut short later by an early ``coef_first`` counts in
  ``BLOCKS_DROPPED``.

The frame DMA's stream port must be reset with ``rst_n``. A core reset abandons
an open ``cs_`` packet without ``cs_tlast``, and a DMA that kept its state
would join those beats to the next packet.

Register access after reset
---------------------------

The register domain enters and leaves reset on the third ``reg_clk`` edge after
``reg_rst_n`` falls and rises. A request sampled before it enters reset is
served, and a write so served is undone by the reset. Requests sampled from then
until it leaves reset are ignored, and a request held across the end of the
reset is acknowledged at most seven ``reg_clk`` cycles after the rise, so the
chip may raise ``reg_req`` at any time. Every access completes in the register
domain, also while the core is in reset, and a read of ``STATUS`` shows whether
the core is in reset and whether a configuration transfer is pending. Writes
made before ``coef_ready`` rises are carried by a transfer that follows. The
registers, their reset values and the access protocol are in Matane-T1
interface, sections Register port and Registers.

Scan
----

The lane has 54 chains (``SCAN_CHAINS`` in ``matane_pkg``), each from
``scan_in[i]`` to ``scan_out[i]``. Shift runs with ``scan_en`` and ``test_mode``
at 1 and both clocks at 10 ns, and each chain shifts on its own clock. Clock
gates take their test enable from ``scan_en``. The flops are ``SDFH``, which
have only an inverting output, so a chain of ``L`` flops returns the bit shifted
in ``L`` cycles earlier, inverted when ``L`` is odd. In functional operation
``scan_en``, ``test_mode`` and every ``scan_in`` must be tied low.

.. list-table:: Scan chains, eighth pass
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - instance
     - clock
     - flops a chain
   * - 0 to 9
     - ``u_coder_nw``
     - ``clk``
     - 816, bit 9 810
   * - 10 to 19
     - ``u_coder_ne``
     - ``clk``
     - 816, bit 19 810
   * - 20 to 29
     - ``u_coder_sw``
     - ``clk``
     - 816, bit 29 810
   * - 30 to 39
     - ``u_coder_se``
     - ``clk``
     - 816, bit 39 810
   * - 40 to 44
     - ``u_rate``
     - ``clk``
     - 709
   * - 45 to 51
     - top, core domain
     - ``clk``
     - 785, bit 51 781
   * - 52 and 53
     - top, register block
     - ``reg_clk``
     - 671 and 670

The counts per level are ``CODER_SCAN_CHAINS`` (10), ``RATE_SCAN_CHAINS`` (5),
``TOP_CLK_CHAINS`` (7) and ``TOP_REG_CHAINS`` (2). The chains are stitched by
location after placement, so their lengths come from each build's stitching
report (``build/LEVEL/reports/scan_chains.txt``), and the figures above are the
eighth pass's, 42,993 flops in all. On that pass the project's scan shift
simulation (``scripts/scan_shift_sim.py``) shifted a random pattern through
every chain of the three levels' final netlists and found none broken. A test
program must shift at least 816 cycles to load the longest chain.

Two lanes side by side
----------------------

The chip holds two identical lanes, each taking half of the frame. They share
nothing inside. Each has its own clock pin, resets, register port, scan ports
and frame count, and the DMA keeps their streams apart.

- Placed side by side in R0, the first lane's ``cs_`` edge faces the second
  lane's ``coef_`` edge, so the gap between them carries the second lane's
  coefficient bus (91 signals) and the first lane's codestream (75 signals).
- Each lane needs its own branch of the chip's clock tree to its ``clk`` pin,
  with the latency given under Clock.
- The first lane's east column (output buffer SRAMs, 10 mW) sits beside the
  second lane's west edge, where coder partitions keep SRAM columns. The chip's
  drop analysis should take both lanes together.

Known limits
------------

- The lane is not signed off: the top's IR-drop check rests on the project's
  own script (``signoff/pending``).
- The SDC files are read from a checkout of the repository. They take the
  sign-off command's port-budget helper (``/opt/signoff/sdc.tcl``), and the
  lane's read the RTL package to split the scan outputs by clock. The lane's
  functional SDC looks for the package beside its own folder, so its copy in
  ``build/handoff/`` cannot be read where it stands, and
  ``constraints/matane_lane.func.sdc`` must be read instead.
- ``write_timing_model`` lists ``VDD`` and ``VSS`` in every model as plain
  input pins with no arc. The netlists have no supply ports, so the check leaves
  these two pins out.
- The timing models are of the functional mode only. Scan shift is timed with
  the netlists, the SPEF files and the shift SDC.
- Packets leave in the order their coders finish. The DMA must place each packet
  by the frame count and tag in its header.
- With ``cs_tready`` held low the lane fills its output buffer and byte buffers
  and then holds ``coef_ready`` low. No data is lost, but the wavelet block must
  tolerate the stall, and a frame-start block also waits until every block of
  the frame two back has been packed (Matane-T1 interface, section Output
  port).
