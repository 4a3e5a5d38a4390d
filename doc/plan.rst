Matane-T1 plan
==============

Matane-T1 is one of the two Tier-1 encoder lanes of a cinema camera chip. It
codes quantized wavelet coefficients in 32x32 code-blocks with the bit-plane
coder and MQ coder of "Parallel Heterogeneous Computing: A Case Study On
Accelerating JPEG2000 Coder" (sections 2.4.3 and 2.5.2), truncates each block at
a point chosen by post-compression rate control, and sends one packet per block
to the frame DMA. It runs at 900 MHz in ASAP7, sustains 2 samples per cycle, and
holds 36 SRAMs. It was planned at about 116,000 cells, and its first synthesis
gives about 340,000 (see Levels and sizes).

We build it in two levels: four identical coder partitions, one rate partition
in the middle, and the top around them. The lane is signed off flat. This page
is the specification of the lane as a whole, with its floorplan and clocking.
What is seen at the ports and registers is in Matane-T1 interface, and the
partition ports are in Partition interfaces.

Rates and budgets
-----------------

Each lane takes half of DCI 4K at 120 frames per second in 4:4:4, that is
4096 x 2160 x 3 x 120 / 2 = 1.59 Gsample/s. At 2 samples per cycle this needs
796 MHz. We run at 900 MHz, which leaves 13% for scheduling gaps.

A block is 1,024 samples, so the lane accepts one block every 512 cycles. With
``C`` coders in each of the four coder partitions, every coder has
``512 x 4C`` cycles per block, 4,096 at two coders. At 3.5 MQ decisions per
sample a block holds 3,584 decisions, so 512 cycles (12.5%) remain for pass and
block overheads. Words without work cost nothing, because the coder jumps over
them.

The cycle model (``model/cycles.py``, results in Tier-1 coder, section Cycle
model) gives two coders a margin of 10% on its mixed workload, with first
estimates of 4 cycles per pass and 24 per block. One coder never reaches 2
samples per cycle. The coder RTL runs 5.0% over the model on the 21 blocks of
its unit test, and 5% to 9% over on sparse blocks (Coder partition design,
section Cycles), so about half of that margin remains.

The lane testbench's ``workload`` run on the first full RTL gives 2.142 samples
per cycle at 3.529 MQ decisions per sample (Verification, section Results).

The truncation point must reach the coder within 60 cycles of the block's last
column. Blocks arrive at least 256 cycles apart, so requests to the rate
partition never queue.

.. list-table:: Truncation latency budget
   :header-rows: 1

   * - step
     - cycles
   * - input flops and FIFO
     - 3
   * - load bus to the coder
     - 3
   * - estimator, last column to first estimate
     - 6
   * - 43 passes, two per cycle
     - 22
   * - slope and running comparison
     - 6
   * - return to the coder
     - 3
   * - total, against 60
     - 43

The largest latency that any testbench run measures is 39 cycles (run
``steep_pass``), and 35 in ``workload``. The coder does not wait for the point.
It starts from the top plane as soon as the load ends, and a full block's first
pass has at least 256 decisions, so the latency is hidden. Only a small edge
block can finish its first pass sooner and wait.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
     - cells planned
     - cells synthesised
   * - top
     - ``matane_lane``
     - 1
     - 2 x ``fakeram7_2048x39``
     - 9,000 of its own
     - 17,067 (Top design, section Synthesis check)
   * - coder partition
     - ``coder_part``
     - ``u_coder_nw``, ``u_coder_ne``, ``u_coder_sw``, ``u_coder_se``
     - per coder 2 x ``fakeram_256x64``, 1 x ``fakeregfile_64x64``,
       1 x ``fakeram7_256x32``
     - 22,000 each
     - 72,443 each in run ``coder_part_place_1``, 68,194 after the area changes
       in Coder partition design, section Synthesis check
   * - rate partition
     - ``rate_part``
     - ``u_rate``
     - 2 x ``fakeram_256x64``
     - 19,000
     - 33,035 in run ``rate_part_place_1``, 24,626 after the area changes in
       Rate control design, section Synthesis

The coder count per partition (``CODERS_PER_PARTITION`` in ``matane_pkg``) is
planned at 2. After the first synthesis it is set, among the counts that the
cycle model shows to sustain 2 samples per cycle, to the one that brings
``coder_part`` nearest 22,000 cells. One coder is never a candidate. The first
synthesis at one, two and three coders (the run record First synthesis and the
coder count) gives:

.. list-table:: Coder count
   :header-rows: 1

   * - coders per partition
     - cells
     - flops and clock gates
     - cycle-model margin
     - samples per cycle
   * - 1
     - 36,734
     - 5,073
     - -79%
     - 1.08 (model)
   * - 2
     - 72,255
     - 9,889
     - +10.3%
     - 2.16 (model), 2.142 (testbench ``workload``)
   * - 3
     - 107,783
     - 14,708
     - +40%
     - 3.18 (model)

Two coders is the candidate nearest 22,000 cells, so ``CODERS_PER_PARTITION``
stays at 2, and the planned sizes are corrected to what synthesis gives. A
coder costs about 35,800 cells against the 13,400 of the first sizing estimate,
and the two estimators take about 18,600 of the partition's 72,255. The locked
limits plan 44,000 cells for the partition and allow 1.5 times that, so the
partition is about 9% over its size bar. An estimator shared by the
partition's two coders (about 6,600 cells less) and narrower estimator
arithmetic are the changes under way.

Every level is well over its plan, and the lane comes to about 340,000 cells
(4 x 72,443 in run ``coder_part_place_1``, 33,035 and 17,067). Most of the
top's and the rate partition's excess is storage that the interface and the
rate specification ask for (the top's configuration copies, column FIFO and tag
table, the rate partition's valid vectors, addition queue and port flops), as
their design pages show.

Data flow and units
-------------------

Coefficients enter at the west edge, are dispatched to a coder in one of the
four quadrants, are estimated and rate-controlled at the centre, and leave
coded at the east edge.

- Top. The input stage registers every ``coef_`` input beside its pin. The
  dispatcher keeps an 8-entry column FIFO and hands each block to a coder with a
  free load buffer, round robin, over one load bus that reaches the four
  partitions through two register stages. The packer reads finished blocks out
  of the coders' byte buffers, writes header, pass lengths and segment into the
  output buffer with SEC-DED, and drives ``cs_`` from a skid buffer beside the
  east pins. The register block runs on ``reg_clk``. See Top design.
- Coder partition. Each coder loads its block into one half of a ping-pong
  buffer while its estimator counts the block's bit-plane statistics and sends
  pass estimates to the rate partition. The bit-plane coder then scans the
  retained passes, keeping pass state in the 64x64 two-port, and its MQ coder
  takes one decision per cycle into the byte buffer. Coding rules are in Tier-1
  coder and the design in Coder partition design.
- Rate partition. One slope pipeline takes the estimates of all eight coders,
  two passes per cycle, and returns the truncation point. The threshold comes
  from the previous frame's slope histogram and is corrected block by block.
  Rules are in Rate control and the design in Rate control design.

Every rate decision depends only on the estimates, the actual lengths and the
order of blocks, never on cycle timing. The reference model therefore
reproduces every output byte from the input alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - level
     - count
     - use
     - word
     - power for IR (estimate)
   * - ``fakeram_256x64``
     - 16.72 x 42
     - coder
     - 2 per coder
     - ping-pong load buffer
     - one stripe column, 4 x 16 bits
     - 2.5 mW
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - coder
     - 1 per coder
     - pass state, read and written every cycle
     - 4 columns x 4 samples x 4 bits
     - 2 mW
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - coder
     - 1 per coder
     - byte buffer, a 1,024-byte ring
     - 4 bytes
     - 1.5 mW
   * - ``fakeram_256x64``
     - 16.72 x 42
     - rate
     - 2
     - slope histogram, this frame and the last
     - one bin
     - 2.5 mW
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - top
     - 2
     - output buffer, low and high halves of a 64-bit word
     - 32 data and 7 check bits
     - 5 mW

That is 32 SRAMs in the coder partitions, 2 in the rate partition and 2 at the
top. Each macro type sits behind a wrapper of its own, as do clock gates and
synchronisers. The two-port has a model of our own with the pins of its LEF, and
both its clocks are ``clk``.

The SRAM Liberty files are typical only. The constraints derate their delays
45% late at the slow corner (the kit's SS to TT ratio for its cells is 1.40 to
1.51) and 30% early at the fast corner. Every timing figure that rests on them
is an estimate, and so is every IR figure, because the SRAM powers above are
estimates too.

Clocking
--------

``clk`` enters at the centre of the south edge on M7. The top's H-tree runs on
M7 (vertical) and M6 (horizontal) to one clock pin at the centre of each
partition, an M5 pin midway between two M5 strap pairs. These five pins are the
taps, and they must arrive within 15 ps of each other at both corners.

Tree buffers stand only in channels and top-level areas. With the floorplan
below, a coder branch runs from the array's centre point (the rate tap) along
the vertical channel to a horizontal channel (about 29 um), along it to above
the coder's centre (about 89 um), and on M7 across the partition to its pin
(about 89 um), which is 206 um of wire with its last buffer in the channel.
The rate tap is fed by a branch matched to the coder branches in stages and
wire, folded in the channels. The lane's pin lies on the die's centre line,
about 27 um east of the array's, so the trunk first runs west along the south
edge to the vertical channel, where its first buffer stands. The top's own
registers hang on local trees from H-tree buffers in the channels
and the east column, with their insertion matched to the partitions' leaves.

.. list-table:: Insertion and skew budget at the slow corner
   :header-rows: 1

   * - part
     - budget
   * - pin to tap
     - 220 ps
   * - tap to flop
     - 300 ps
   * - total insertion
     - 520 ps, against 595 ps
   * - spread between taps
     - 15 ps
   * - skew inside a partition
     - 50 ps
   * - skew of the top's registers
     - 30 ps
   * - total skew
     - 95 ps, against 100 ps

Tap-to-leaf window. Each partition's clock tree must meet its own 50 ps of
skew, but two partitions whose insertion delays differ still add their offset to
the lane's skew. Both partition types therefore land their leaves in one shared
window, at most 50 ps wide at each corner. At the slow corner it is 275 to 325
ps from the tap, centred on the 300 ps budget. The fast-corner window is set to
the same width once the first clock tree of the coder partition gives its
position, and the rate partition is built to it. Each partition is checked
against the window before the top is built on it.

SRAM clock pins are balanced with the registers and count in every skew figure.
SRAM inputs need about 50 ps of hold. A coder partition has 664 such inputs
(74 on each load buffer, 142 on the two-port and 42 on the byte buffer, so 332
per coder), and they are fixed with delay cells. The platform bars the ``*xp*``
cells, among them the HB delay cells, so the flow frees them for hold repair
alone. Their budget is 4% of the partition's cell area. Only if that budget is
exceeded may the SRAMs be clocked early, by at most 30 ps, and the skew figures
then show it.

No clock tree has been built yet. The H-tree script, the tap spread, the
insertion windows and every skew figure are still to come.

Floorplan
---------

The outlines below are recomputed from the first synthesis of each level, as
the floorplan script takes the netlist's own area. They are not final. They are
fixed at RTL freeze from the first full pass's routed cell area and the
utilization targets. Utilization is standard cells (with buffers, clock cells
and taps) plus macros over the core area, as OpenROAD's ``report_design_area``
gives it. The signed-off coder partition must land at 54%
and the rate partition at 52%, each within one point, and a miss is listed. At
most 35% of the lane's cells are SLVT, counted with the coder partition four
times, and hold buffers stay under 10% of the cell area.

Every partition outline is 0.024 um plus a multiple of 0.048 um in both
directions. The M4 and M5 tracks start 0.012 um from the origin at a 0.048 um
pitch, so they also end 0.012 um from the far edge, and the mirrored and rotated
copies keep every partition pin on the top's tracks. The core sits two rows
(0.54 um) inside the die, on the 0.054 um site grid.

Coder partition
~~~~~~~~~~~~~~~

The core area is the cell area with its growth, plus the macros, over the 54%
target. The scan swap's extra area is counted exactly from the netlist's flops
(``DFFHQNx1`` at 0.2916 um2 becomes ``SDFHx1`` at 0.3645 um2), and the 10%
growth covers taps, repair and the clock tree.

.. list-table:: Coder partition core, from run ``coder_part_place_1``
   :header-rows: 1

   * - term
     - um2
   * - cells, 72,443 as synthesised
     - 8,875
   * - scan swap, 0.073 um2 for each of 9,888 flops
     - 721
   * - growth, 10%
     - 960
   * - macros, eight
     - 3,979
   * - total
     - 14,535
   * - core at 54%
     - 26,916, so 164.06 um square

The die comes to 165.19 x 165.24 um. The placed partition is at 50.2%, before
the clock tree, hold repair and routing add their part. The macros set a floor
under the outline that no longer binds. Their arrangement needs 115.6 um of
width (the west columns' 41.44 um, the north row's 66.16 um and 8 um of logic)
and 104 um of height (two 42 um rows and 20 um of logic). The planned 22,000
cells would have given a 123 um die.

Macros line the two outer edges, north and west, of the R0 copy
(``u_coder_nw``). All eight are MY, so their pins (the master's left edge, M4)
face east toward the pin corner, each with its own 4 um pin channel holding no
row and a placement blockage, and 0.54 um halos on the other sides. No macro is
turned R90, because that would put its gates across the legal direction.

- West edge, coder 1. The two load buffers stand side by side at the north-west
  corner, 2 x (16.72 + 4) = 41.44 um wide with their channels. The byte buffer
  and the state two-port stand below them, flush left, so that their channels
  open into the logic.
- North edge, coder 0. From x = 41.44 um east stand the ping and pong buffers,
  the state two-port and the byte buffer, each followed by its channel,
  2 x 20.72 + 2 x 12.36 = 66.16 um. The byte buffer is at the east end, nearest
  the packer's pins.
- Logic fills the region toward the south-east corner.

Signal pins lie within 50 um of the south-east corner. The south edge (M5)
carries ``tp_``, ``est_`` and ``ld_`` (159 pins), nearest the corner first. The
east edge (M4) carries ``rel_``, ``dn_``, ``fr_``, ``rd_``, ``rr_``, ``rst_n``
and the test ports (73 pins with ten chains). Every pin is on a track, and the pins are spread
evenly. ``clk`` is the M5 pin at the centre.

Rate partition
~~~~~~~~~~~~~~

The rate partition spans the coder array, so that every gap between partitions
stays one channel. Its die is two coder dies and the 12 um vertical channel
wide, 342.36 um with the coder partition of run ``coder_part_place_1``. The core
is 44.28 um (164 rows) high, which holds the unrotated 42 um histogram SRAM with
its margins, and the die is 45.38 um high. The two histogram SRAMs stand at the
two ends, the west one MY and the east one R0, so that both face the logic
between them. Pins lie at the middle of the north edge (partitions 0 and 1) and
of the south edge (partitions 2 and 3, with ``act_``, ``cfg_`` and scan).

The outline is thus fixed by the coder array and the SRAM, not by the
utilization target. For a coder die ``W`` um wide the rate core is about
``(2W + 10.9) x 44.28`` um2, so the rate partition's utilization follows the
coder partition's width. Run ``rate_part_place_1`` placed the first rate RTL
(4,314 um2 of cells and 1,404 um2 of macros) in the 245.4 x 45.4 um outline that
the coder partition's macro floor gave before its RTL existed, at 52.9%. The
same area lands at 52% only while the coder die is at most about 119 um wide.
With the synthesised coder partition (165.2 um) the rate core is
341.28 x 44.28 um, and the same area fills 37.8% of it. No logic is added to
reach a size, and a lower rate partition would leave it even emptier, so the
52% target cannot be met while the rate partition spans the coder array and
the channels stay at 12 um. A coder partition taller than wide narrows the array
but does not close the gap. At 150 x 180 um the rate partition is 312 um wide
and reaches only about 44%, while the die grows to about 367 x 429 um (aspect
1.17), and any narrower coder partition takes the die past the aspect limit of
1.2. This is open. Until it is decided, the rate
partition is built to span the array, and its utilization miss is listed.

Top
~~~

.. code-block:: text

                      north: reg_ pins over the east column
   +-------------+--+-------------+---+--------------+
   | u_coder_nw  |  | u_coder_ne  |   |              |
   | R0          |  | MY          |   |   output     |
   +-------------+  +-------------+   |   buffer     |
  w|     u_rate R0, spans the array   |   2048x39    |
  w+-------------+  +-------------+   |   x 2,       |
   | u_coder_sw  |  | u_coder_se  |   |   packer,    |
   | MX          |  | R180        |   |   registers  |
   +-------------+--+-------------+---+--------------+
           south: clk at the centre, rst_n, scan

The coder partitions sit in the quadrants with the rate partition between the
two rows. Every gap between partitions is one channel of 12 um. The east column
holds the two output buffer macros side by side at mid height, pins west, each
with its 4 um channel, 2 x (4 + 20.33) + 6 = 54.66 um wide.

.. list-table:: Top outline, from the synthesised partitions
   :header-rows: 1

   * - dimension
     - derivation
     - um
   * - width
     - 2 x 165.19 (coders) + 12 (channel) + 54.66 (east column)
     - 397.0
   * - height
     - 2 x 165.24 (coders) + 45.38 (rate) + 2 x 12 (channels)
     - 399.9
   * - aspect
     - height over width, against 1 to 1.2
     - 1.007

The mirrored copies bring every coder partition's pin corner to the centre of
the array, beside the rate partition's pins, the dispatcher's load bus and the
packer's read ports. Top-level logic lives in the channels and the east column.
The input flops and the flop behind ``coef_ready`` stand in an inclusive region
16 um deep at the west ends of the two horizontal channels (marked ``w``), so
they lie within 20 um of the ``coef_`` pins. The dispatcher FIFO and load-bus
registers take the west halves of the horizontal channels, and the packer,
register block and output buffer the east column. The top's own logic
(3,839 um2 of cells placed in run ``matane_lane_place_1``) needs a small part of
the channels and the east column, which leaves them room for the H-tree buffers
and repeaters.

.. list-table:: Lane pins
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - west
     - ``coef_``
     - M4
     - west ends of the two horizontal channels
   * - east
     - ``cs_``
     - M4
     - beside the output buffer
   * - north
     - ``reg_``, ``reg_clk``, ``reg_rst_n``
     - M5
     - over the east column
   * - south
     - ``clk``
     - M7
     - centre of the edge
   * - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5
     - the vertical channel and the east column

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signals
     - clock
     - power
   * - partitions
     - M1 to M5
     - M1 to M5, pin on M5
     - M1 and M2 rails, M5 straps
   * - top
     - M1 to M7
     - H-tree on M6 and M7
     - M1 rails, M6 and M7 straps, M8 and M9 mesh

The floorplan has been built for both partitions on their RTL (runs
``coder_part_place_1`` and ``rate_part_place_1``), and for the lane on the top's
RTL with stand-ins of the partitions that hold only their ports, port flops and
SRAMs (run ``matane_lane_place_1``, recorded in Flow bring-up). With the
stand-ins the lane came to 300.1 x 280.3 um (aspect 1.07). The lane has not yet
been built on the synthesised partitions, so its outline above is derived, not
measured.

Power
-----

The chip allows 3% of static drop per rail. The levels' drops add, because a
partition is fed through the top, so we give the top 2.5% and each partition
0.5%. A partition is fed over its whole area from the straps above it, which is
why its share can be small.

.. list-table:: Power grid
   :header-rows: 1

   * - level
     - grid
     - drop
   * - partitions
     - M1 and M2 followpin rails (0.018 um, 0.54 um pitch), M5 straps 0.12 um
       wide with VDD and VSS 0.072 um apart at a 5.4 um pitch. The M5 straps
       are the supply pins and drop onto the SRAMs' M4 rails.
     - 0.5%
   * - top
     - M1 and M2 rails and M5 straps (as in the partitions) in its own areas,
       M6 straps 0.288 um wide at a 5.4 um pitch and M7 straps 0.544 um wide at
       a 10.8 um pitch over everything, joining the partitions' M5 pins, and an
       M8 and M9 mesh of 1.6 um straps at a 25 um pitch, which holds the supply
       pins. Each rail has a 16 um bump pad every 50 um, modelled as source
       points spread over the pad.
     - 2.5%

The top's IR analysis draws each partition's full power at its M5 supply pins,
not only its own cells and SRAMs. The partitions hold 73 mW of estimated SRAM
power and about 323,000 cells as synthesised, and the top grid is sized for the
total.

SRAMs are spread so that no strip of a level carries more than about 2 W/mm2 of
SRAM power, a strip being a band of the level's full width, one macro high.
With the outlines above and the estimated SRAM powers we get:

.. list-table:: SRAM power density per strip (estimate)
   :header-rows: 1

   * - level
     - strip
     - SRAM power
     - density
   * - coder partition
     - north band, 164 x 42 um (coder 0's four macros, coder 1's load buffers)
     - 13.5 mW
     - 1.96 W/mm2
   * - coder partition
     - band below it (coder 1's byte buffer and two-port)
     - 3.5 mW
     - 0.51 W/mm2
   * - coder partition
     - whole partition, for comparison
     - 17 mW
     - 0.62 W/mm2
   * - rate partition
     - whole partition, 341 x 44 um
     - 5 mW
     - 0.33 W/mm2
   * - top
     - east column, 55 x 400 um
     - 10 mW
     - 0.46 W/mm2

The coder partition's north band carries 13.5 mW, as much as the row that failed
in the design review (R11), and it meets the guideline only because the
synthesised partition is 164 um wide. At the planned 22,000 cells (a 123 um die)
the same band would reach 2.6 W/mm2. Should the outline shrink at RTL freeze,
the macros must be spread over more bands. The drop is checked on the trial
floorplan with the SRAM powers before that. The top's grid has been built with
VDD and VSS connected (run ``matane_lane_place_1``), but no drop has been
analysed at any level yet.

Port timing
-----------

Port budgets count from the mean clock arrival at the lane's registers, because
the neighbours' flops see this lane's insertion delay. Minimum input and output
delays are 0, every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF. In scan shift every port is timed at 4 ns of the 10 ns clock.

.. list-table:: Lane ports in functional mode
   :header-rows: 1

   * - port
     - delay outside
     - left inside, after 33 ps of uncertainty
   * - ``coef_`` inputs and ``coef_ready``
     - 720 ps
     - 358 ps
   * - ``cs_`` outputs and ``cs_tready``
     - 500 ps
     - 578 ps
   * - ``reg_`` (``reg_clk``, 10 ns)
     - 4 ns
     - 5,967 ps

With 358 ps from pin to flop, every ``coef_`` input lands in a flop beside its
pin, and ``coef_ready`` leaves from one whose input depends only on the local
FIFO's occupancy, so that no quadrant state reaches it in the same cycle.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is a flop at the pin, with no logic before an input flop or
after an output flop, so a path between partitions is flop, wire, flop. Each
partition times its own part from its own mean clock arrival, with its own leaf
skew and 5% OCV inside that check. The two partitions' budgets must leave
between them the top's wire and the clock offset between their mean arrivals.

.. list-table:: Clock offset between two partitions, either sign, both corners
   :header-rows: 1

   * - term
     - ps
   * - spread between taps
     - 15
   * - 5% OCV on the H-tree, early against late, on 220 ps from pin to tap
     - 22
   * - mean leaf arrival of one partition against another (the tap-to-leaf
       window)
     - 50
   * - total, rounded
     - 90

Setup at SS closes when the output delay ``O`` of the launching partition and
the input delay ``I`` of the capturing one satisfy
``O + I >= 1111 - 33 + wire + 90``.

.. list-table:: Setup split of the 1,111 ps period
   :header-rows: 1

   * - part
     - ps
   * - setup uncertainty
     - 33
   * - launching partition: clock to output (about 67 ps for ``SDFHx1`` at SS),
       leaf deviation, hold delay cells, wire to the pin
     - 350
   * - capturing partition: pin to flop, a few hold delay cells, setup (about
       40 ps)
     - 300
   * - clock offset between partitions
     - 90
   * - top wire and repeaters
     - 250
   * - margin for the flat run
     - 88

So ``O = 1111 - 33 - 350 = 728`` ps and ``I = 1111 - 33 - 300 = 778`` ps. Their
sum of 1,506 ps closes any top wire up to 338 ps.

Hold at FF closes when ``-O_min - I_min >= 90 - 10 = 80`` ps, taking the top
wire's minimum as zero. Either side pays its share with delay cells between a
port flop and its pin, which delay nothing else, so the share goes to the side
with fewer ports. The partitions have 420 outputs (97 on each coder partition,
32 on the rate partition) against 753 inputs (113 on each coder partition, 301
on the rate partition). The launching side therefore takes 60 ps and the
capturing side 20 ps. An output flop's clock to output (about 31 ps at FF) gives
part of its 70 ps (60 ps and the 10 ps hold uncertainty), and delay cells on the
420 outputs give the rest.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - mode
     - inputs max
     - inputs min
     - outputs max
     - outputs min
   * - ``func`` (``clk`` 1,111 ps)
     - 778 ps
     - -20 ps
     - 728 ps
     - -60 ps
   * - ``shift`` (``clk`` 10 ns)
     - 4,000 ps
     - -20 ps
     - 4,000 ps
     - -60 ps

In shift the maximum follows the lane's 4 ns rule and the minimum stays as in
``func``, because the tap spread and leaf offsets do not depend on the period.
The SRAM inputs' delay cells stay under 4% of the cell area, within the 10% for
all hold buffers.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and
asynchronous at the pins. Each is synchronised in its own domain by two flops,
and every flop in the lane uses a synchronous reset, since ASAP7 scan flops have
no asynchronous one. The core reset reaches the partitions through a pipelined
distribution of top-level flops, so a partition's ``rst_n`` is an ordinary
synchronous input at a port flop.

A reset of one domain alone is specified in Matane-T1 interface, section
Resets. In short, a core reset empties the lane, holds ``coef_ready`` and
``cs_tvalid`` low and abandons an open ``cs_`` packet, while the register domain
keeps the configuration and sends it again when the core leaves reset. A
register-domain reset restores the configuration's reset values and sends them.
Either reset alone leaves the crossing handshake without a false or lost
transfer, and no port accepts a transfer while the logic behind it is in reset.

Scan
----

Scan uses ``SDFH`` flops, which have only ``QN``, so every stage inverts and a
chain inverts once per flop. The flow swaps every ``DFFHQN`` for the ``SDFH`` of
the same drive and threshold and stitches the chains with an OpenDB script after
the initial placement, cut by location within each clock domain. Chains stay
within one clock domain and hold about 1,000 flops at most, and every
partition's chains reach the lane's own scan ports. Clock gates are ICG cells
with their test enable on ``scan_en``. In shift, ``scan_en`` and ``test_mode``
are 1 and both clocks run at 10 ns.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chains
     - domain
     - flops
     - flops a chain
   * - coder partition
     - 10 each (``CODER_SCAN_CHAINS``)
     - ``clk``
     - 9,888
     - 989
   * - rate partition
     - 5 (``RATE_SCAN_CHAINS``)
     - ``clk``
     - 4,096
     - 819
   * - top
     - 7 (``TOP_CLK_CHAINS``)
     - ``clk``
     - 6,766
     - 967
   * - top
     - 1 (``TOP_REG_CHAINS``)
     - ``reg_clk``
     - 1,341
     - 1,341

That makes 53 chains (``SCAN_CHAINS``), and their order on the lane's ports is
listed in Matane-T1 integration notes. The counts were raised from 6, 4, 4 and 1
after the first synthesis (First synthesis and the coder count). The flop counts
are those of runs ``coder_part_place_1`` and ``rate_part_place_1`` and, for the
top, of the first-synthesis record on ``clk`` and of run ``matane_lane_place_1``
on ``reg_clk``. The register block's single chain is still a third over the
limit, so it needs a second chain unless its flops fall. No level has yet been
stitched with the new counts.

Crossings
---------

The only crossings are the configuration and status handshakes between
``reg_clk`` and ``clk`` and the two reset synchronisers. Requests and
acknowledges cross through two-flop synchronisers while the words they carry are
held still. Their paths are bounded by ``set_max_delay`` of one ``clk`` period
(1,111 ps), and their hold checks are dropped because the clocks have no fixed
phase. Status is mirrored into the register domain, so no register access ever
waits for the core.

What has been run
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - state
   * - coder margin at two coders, 10% in the model, RTL 5% over the model
     - cycle model, ``tests/model/test_cycles.py``, and the coder unit test
       (Coder partition design)
     - run
   * - 2.142 samples per cycle, 3.529 decisions per sample, latency at most 39
       cycles
     - lane testbench on the first full RTL, eleven runs (Verification)
     - run, RTL only
   * - top cells and pin paths
     - Top design, section Synthesis check (not a flow run)
     - estimate, no scan or clock tree
   * - rate partition cells, utilization, chains
     - ``rate_part_place_1``
     - placed, setup failing by 268 ps (``rst_n`` fan-out)
   * - lane floorplan, top grid, top chains
     - ``matane_lane_place_1``, partitions as stand-ins
     - placed
   * - coder count, cells at one to three coders
     - First synthesis and the coder count
     - synthesised only
   * - coder partition cells, outline, utilization, chains
     - ``coder_part_place_1``
     - placed, setup failing by 477 ps (``rst_n`` fan-out), +8.4 ps between
       registers
   * - insertion, tap spread, skew, windows
     - clock tree
     - not built
   * - setup and hold after routing, flat timing
     - routed levels with extracted parasitics
     - not run
   * - static IR drop per level
     - ``signoff`` ir
     - not run
