Verification
============

The lane is checked at its ports by one self-checking testbench,
``tb/matane_lane_tb.sv``, written from the interface specification alone. It
drives columns into ``coef_``, takes packets from ``cs_``, and reads and writes
registers on the register port. Every packet is compared byte for byte with the
lane model, ``model/lane.py``, which runs the coder, estimator and rate models
over the same input in block order. Because every rate decision depends only on
estimates, actual lengths and block order, the model gives every packet from the
input alone, whatever the lane's timing.

Lane model
----------

The lane model takes the columns as the lane accepts them, with register writes
and resets between them, and returns one packet per block that is accepted
whole. It follows these rules from the interface specification:

- After a core reset, columns are dropped until one with ``coef_first``. A
  ``coef_first`` before the open block has 256 columns drops that block and
  counts it in ``BLOCKS_DROPPED``. A dropped block never counts as a frame start.
- A block's frame count is the number of frame starts accepted since the last
  core reset, itself included, so blocks ahead of the first frame start carry 0.
- ``EDGE`` is read when a block's first column is accepted. Band and component
  weights are latched at each frame-start block and serve the blocks that follow.
  After a core reset, blocks ahead of the first frame start use the weights of
  the configuration transfer that follows the reset.
- The rate model receives each block's estimate beats and, once the block is
  coded, its actual segment length with the low two bits of its frame count.
  Register writes reach it as the ``cfg_`` values, which it latches at frame
  starts. A core reset gives a fresh rate state.
- Packets follow the format of the interface specification: two header words,
  the pass-length words and the segment. ``INJECT`` applies to every packet
  written while ``CTRL.INJECT_ENABLE`` is set. A single flip leaves the data
  unchanged and counts once in ``SEC_CORRECTED``; two flips leave their data bits
  flipped and count once in ``DED_DETECTED``.

Cases
-----

``model/gen_cases.py`` writes every input and every expected output of the
testbench into ``tests/cases/``. Each file starts with a line that says it is
generated and by which command. The files are read with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``blocks.hex``
     - block contents, 256 stripe columns each, shared by all runs; runs of
       zero columns are skipped with address lines
   * - ``NAME.hex``
     - one run: a few numbers for the bench (counts, the event column, the
       workload's decisions per sample), the register writes of each phase, the
       sequence of blocks with their tags, and each expected packet with its
       frame count, tag, epoch, last ``cs_tkeep`` and error counts

Blocks are grouped in phases. Before a phase the bench writes its registers,
waits until ``STATUS.1`` clears, then sends its blocks. Where a phase ends, the
bench waits for all its packets, checks that ``cs_tvalid`` stays low, and reads
every status register. An epoch is the time between two core resets; expected
packets carry their epoch, and the bench matches each packet by epoch, frame
count and tag, since packet order is free.

The generator also checks that each run still shows what it was built for
(enough decisions per sample, blocks at the segment limit, a frame over the cap
before the byte ratio acts, the threshold frames of ``first_frame`` at their
edges, and so on) and stops when one does not. After a
change to a model, the cases are regenerated with::

    python3 model/gen_cases.py

and ``python3 model/gen_cases.py --tune`` prints the workload's decisions per
sample around its frame cap.

Testbench
---------

The bench runs in Verilator (``--binary --timing``). ``+test=NAME`` selects the
run, and ``+period_ns`` sets ``clk``. ``reg_clk`` runs at 10 ns and starts
3.3 ns off the ``clk`` grid, so the two phases drift. Scan inputs are held at 0.
The DUT inputs on ``clk`` change on the rising edge from the bench's own
processes. Register requests change on the falling edge of ``reg_clk``, so the
port never sees a request in the same delta as its clock.

What every run checks:

- Every packet against the model: beat count, every header and pass-length
  byte, every segment byte that ``cs_tkeep`` marks, and ``cs_tkeep`` on every
  beat. A mismatch names the run, the block (frame count, tag and sequence
  entry) and the field (sync pattern, frame count, tag, zero bit-planes,
  retained passes, segment length, flags, pass-length entry ``k`` or segment
  byte ``i``).
- No packet that the model does not expect, none missing, and no ``cs_tvalid``
  once every expected packet has left.
- ``cs_`` holds a beat until it is taken, and ``coef_ready`` and ``cs_tvalid``
  stay low in a core reset.
- Each register access is acknowledged one or two cycles after the request is
  sampled, for exactly one cycle, never without a request and never in a
  register reset or the cycle it ends. ``reg_rdata`` is zero without
  ``reg_ack``.
- Every configuration write reads back.
- At the end of each phase: ``ID``, ``STATUS``, ``BLOCKS_IN``,
  ``BLOCKS_DROPPED``, ``PACKETS_OUT``, ``BYTES_OUT``, ``SEC_CORRECTED``,
  ``DED_DETECTED`` and ``FRAME_COUNT`` against the bench's own count of what it
  sent and received in this epoch, and ``TRUNC_LATENCY_MAX`` nonzero and at
  most 60.

Each run prints ``FIGURE truncation_latency_cycles`` from
``TRUNC_LATENCY_MAX``. It ends with ``BENCH PASS``, or ``BENCH FAIL`` and the
first reason; a run stops at the eighth error. A watchdog fails the run after
30,000 cycles without an accepted column or a sent beat while work is due, and
a second one bounds the run's length.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 50 26

   * - run
     - blocks
     - what it does and checks
     - covers
   * - ``workload``
     - 128
     - Eight frames of 16 blocks sent at full rate (``coef_valid`` high
       whenever a column is due, ``cs_tready`` high). Laplacian blocks with a
       few bright rows and columns, band and component weights, and four sparse
       blocks (two 4x4 patches, two lone samples, top plane 10). The frame cap
       is set so that the retained passes average 3.53 MQ decisions per sample.
       Prints ``samples_per_cycle``, measured from the last column of block 18
       to that of the last block, when every coder has both load halves in
       use, and ``mq_decisions_per_sample`` from the model. It is the longest
       run and gives the activity for power.
     - R1
   * - ``reset_core``
     - 26
     - ``rst_n`` alone, asserted once column 100 of a block in the second frame
       is accepted, while the sender runs on. A read during the reset must
       complete and show ``STATUS.0``. ``EDGE`` and a band weight are written
       during the reset and must reach the core when it leaves. A read in the
       first ``reg_clk`` cycle after the reset returns the programmed
       ``FRAME_CAP``. After it: the rest of the cut block is dropped, three
       blocks arrive ahead of a frame start (frame count 0), and among them a
       frame-start block cut short by the next ``coef_first``
       (``BLOCKS_DROPPED`` 1, and the block after it still in frame 0), then
       two full frames. Packets of the first epoch are checked when they appear and may
       be lost; every later packet must be exact.
     - R5, R8, S6
   * - ``reset_reg``
     - 20
     - The first frame runs with single-bit injection into the first segment
       word and drains. In the second frame, ``reg_rst_n`` alone is asserted at
       column 100 of a block. A read of ``CTRL`` raised during the reset and
       held across its end must be answered after it, with the default. Every
       configuration register then reads its default. ``EDGE`` returns to 32
       for the next blocks, the rate settings and weights to their defaults at
       the next frame start, and ``SEC_CORRECTED`` stops counting once the
       defaults have landed. Then the register map (unmapped reads, writes to
       read-only and unmapped addresses, the ignored address bits) and
       ``CTRL.ENABLE`` low, which must hold ``coef_ready`` low until it returns.
     - R8
   * - ``backpressure``
     - 46
     - ``cs_tready`` held low until ``coef_ready`` has stayed low for longer
       than any block of the run takes to code, so every coder is stopped at its
       byte-buffer limit. 28 dense blocks of 904 to 1,015 bytes, seven of them
       ended by the 1,016-byte segment limit (flag set) and others just under
       it, fill the output buffer and the rings. 18 lighter blocks of 259 to
       about 300 bytes behind them hold more than the room a dense block leaves
       in a ring, so every coder stalls at a full ring, and they code quickly
       once released. ``cs_tready`` is
       then random for 4,000 cycles and high after. Every packet must be exact.
     - R6, S1
   * - ``frame_boundary``
     - 18
     - Three frames of six. The last blocks of the first two are at the
       segment limit and the first blocks of the last two are a lone sample and
       a small patch, so a frame's first packet normally leaves before the last
       packet of the frame before. The bench reports when it does.
     - R7
   * - ``ecc``
     - 21
     - Six phases of three blocks, each drained before the next, with an
       all-zero block added where ``TARGET`` is 1, since an empty segment has
       no word to hit. The phases: no injection,
       a single flip in header word 1 (tag bits), a single flip of a check bit
       in the first segment word, two flips in header word 1 (segment length
       bits 0 and 9), a data and a check bit in the first segment word, and
       injection off. Singles must leave corrected, doubles uncorrected, with
       framing from ``cs_tlast`` and ``cs_tkeep`` intact and ``BYTES_OUT``
       counting true lengths. ``SEC_CORRECTED``, ``DED_DETECTED`` and
       ``STATUS.2`` are checked after every phase. ``coef_valid`` has gaps and
       ``cs_tready`` is random.
     - R9
   * - ``partial``
     - 16
     - Edge blocks through ``EDGE`` and the tag's ``last_col`` and
       ``last_row``: 32x24, 32x14, 32x3, 7x32, 7x3, 5x3, 1x1, 13x32, 2x6 and
       13x14, over all four bands, so every field of ``EDGE`` is used.
       Two phases at level 7 follow. A 4x5 HH block keeps all 7 passes, and
       in its plane-1 cleanup pass (3,3) becomes significant by a run, so
       (2,4) and (3,4) in the next stripe must see it (Tier-1 coder,
       Contexts). Then three one-block frames of a 2x2 LL block under a
       ``FRAME_CAP`` of 0, whose coders finish pass 0 before the point of 0
       arrives. Each must leave as a packet with no pass and an empty segment
       (Matane-T1 interface, Output port), and the third frame start must
       pass the frame hold.
       ``coef_valid`` has gaps and ``cs_tready`` is random.
     - R3
   * - ``first_frame``
     - 28
     - The first frame after reset (start threshold, straight line), an
       all-zero frame (empty packets, 15 zero bit-planes), the frame after it,
       whose scan misses, and one more. In the middle of the third frame the
       input drains and ``FRAME_CAP`` and the level-0 band weights are
       rewritten; the rest of that frame must keep the old settings and the
       fourth frame must use the new ones. Four frames at the edges of the
       threshold follow. A block's 3-bit refinement pass lies one or two bins
       under its threshold, with the two passes before it kept. The next
       frame's budget lies inside that block's first pass, so the scan hits
       at its bin, and a one-pass block one bin over the threshold keeps its
       pass. A 15-plane noise block's passes above its reference add up to
       17,620 bits, over the clamp of 7,680, and the frame after it follows
       its curve at 64 blocks per frame, so the corrections show the curve.
     - R15, S2
   * - ``biased``
     - 30
     - Five frames of six speckled blocks that the estimator puts about 9% under
       their coded length. The first two frames overrun ``FRAME_CAP`` in real
       bytes. From the third, when the byte ratio of the frame two back applies,
       the bench sums the segment bytes of each frame from the packets and
       fails any frame over the cap.
     - R4
   * - ``steep_pass``
     - 33
     - Blocks with a sample in plane 14 (43 passes) and several hundred samples
       that become significant only in plane 0. Without the last pass the
       search would keep 33 passes or fewer; with it, all 43. The latency figure
       of this run covers the longest estimate stream. A second frame of four
       striped blocks is truncated within 64 bits of the segment limit, which
       checks the estimator's neighbour counts of plane 11. A second phase holds
       a block whose plane-12 samples start stripes 1 to 7 under plane-5
       samples, kept up to its plane-12 cleanup pass, a block of 9 rows, and a
       block whose plane-0 cleanup pass has a distortion count of 9,180.
       In a third phase, on the first coder, a block with its point at pass
       35 meets the segment limit in that pass through its termination alone
       (1,016 bytes before it, 1,017 with it), so it keeps 34 passes and sets
       the limit flag. After it, a row of samples that become significant in
       turn across a state word brings the next word into the significance
       pass, while a later word of the stripe has work of its own.
     - R13
   * - ``back_to_back``
     - 20
     - Six frames of two blocks at full input rate, so each frame's scan of
       the previous histogram overlaps the accumulation of the next. Then
       one-block frames that the frame hold backs up in the dispatcher FIFO,
       with ``FRAME_CAP`` and a weight written during the first of them (they
       must serve from the next frame start), and a stale histogram bin below
       the last frame's budget, which must read as zero.
     - R16
   * - ``sparse``
     - 48
     - Sparse blocks, three for each coder: chains of two to four samples,
       each a plane below the one before, that start at a corner of a state
       word and cross into the next word or stripe in all eight directions (a
       member is then coded in a significance pass only because of a
       neighbour in another word, or left to the cleanup pass when the chain
       runs against the scan order), lone samples and 3x3 patches at word
       corners, and the same chains in edge blocks whose real edge cuts them.
       The input then drains, and a second phase sends blocks in groups of
       eight, as many as the lane has coders: 12x16 edge blocks whose only content is a
       sample ringed by samples one plane lower, inside or around the block's
       last state word, so that the ring's significance pass follows right
       on the cleanup pass that ends in that word, then realistic blocks,
       each followed by an all-zero block that loads into the other half of
       its coder's ping-pong buffer while the first is coded.
       ``coef_valid`` has gaps and ``cs_tready`` is random.
     - R1, R3

With the estimator's lengths and slopes, no pass can be steeper than every
pass before it in a block of 43 passes, because a refinement pass of plane
``p`` always sits at slope ``16p``. The run therefore takes the case the
estimator allows, in which the last pass alone carries ten passes of net loss.
The synthetic case of 42 flat passes and a steep 43rd is covered by
``tests/model/test_rate.py::test_steep_last_pass``.

Model tests
-----------

``tests/model/test_lane.py`` runs under pytest with the other model tests:

- The generator run over the case inputs reproduces every committed file in
  ``tests/cases/``, so a change in any model shows as a failure until the
  cases are regenerated.
- Every expected packet of every case parses back into header, pass lengths and
  segment, and agrees with its descriptor, its sequence entry and its input
  block (tag, frame count, segment length equal to the last pass-length entry,
  zero bit-planes and pass count within the block's top plane).
- The packet layout against a hand-built example, empty packets and segments
  that end on a word boundary.
- ``EDGE`` fields by band, tag fields, stripe-column packing both ways.
- Single and double errors from ``INJECT``.
- Block alignment after a core reset, a block cut short (dropped, counted and
  not a frame start), frame count 0 ahead of the first frame start, register
  defaults after a register reset, and padding that never changes a packet.

Both kinds of test were seen to fail once on a bad input, by hand: a flipped
segment bit in a committed case and a flipped length bit in an expected header.
Each of the five generator checks of the threshold frames in ``first_frame``
stopped the generator once on a changed setting: a frame cap of 30, a cluster
block of two samples, a 13-plane noise block, 4 blocks per frame, and the
one-pass block's weight one higher.

Not covered
-----------

- The frame count's wrap at 65,535 needs 65,535 frame starts, far beyond the
  bench's time budget. The model wraps it.
- Scan shift is checked by the scan script, not here.
- The status snapshot's age is only bounded by waiting (100 ``clk`` and 6
  ``reg_clk`` cycles) before each read, not measured.
- The cases give blocks ahead of the first frame start after a core reset zero
  weight, so a nonzero weight there is not tried.

Physical checks
---------------

Some review findings are about the layout, not the function. They are covered
by runs of the flow and by the project's own scripts, not by this bench:

.. list-table::
   :header-rows: 1

   * - finding
     - check
     - state
   * - R10, S4
     - ``scripts/clock_targets.py``: lane skew over registers and SRAM clock
       pins, and each partition's tap-to-leaf window (at most 50 ps wide, the
       same for both partition types)
     - written, not yet run on a clock tree
   * - R11, S3
     - ``signoff`` ir on each level, with the top drawing each partition's
       power at its M5 pins, and ``scripts/ir_sum.py`` for the summed drop
     - written, not yet run
   * - R12, S5
     - ``scripts/check_floorplan.py`` in CI: channels of at most 12 um, die
       aspect 1 to 1.2, macro orientations R0, MX, MY or R180 only
     - runs on every placement
   * - R17
     - ``scripts/cell_targets.py``: utilization of each partition
     - runs on placed databases; the routed figure is still to come

Results
-------

The bench was run through ``signoff`` (Verilator) at commit c6b9655, with the
kit's SRAM models corrected to overwrite on a write, and every run passed. The
``first_frame`` row is from the run at 4bcd016 (``signoff run
signoff/rate_part.toml --only bench``), and the ``sparse`` row from the run
at 186e09f (``signoff run signoff/matane_lane.toml --only bench,coverage``,
folder ``build/signoff/bench_2``), in which the other runs gave the same
figures:

.. list-table::
   :header-rows: 1

   * - run
     - packets
     - cycles
     - ``TRUNC_LATENCY_MAX``
   * - ``workload``
     - 128
     - 68,582
     - 35
   * - ``reset_core``
     - 15
     - 12,944
     - 29
   * - ``reset_reg``
     - 20
     - 13,447
     - 27
   * - ``backpressure``
     - 44
     - 56,685
     - 35
   * - ``frame_boundary``
     - 18
     - 20,561
     - 32
   * - ``ecc``
     - 21
     - 16,927
     - 27
   * - ``partial``
     - 12
     - 7,053
     - 29
   * - ``sparse``
     - 48
     - 24,275
     - 36
   * - ``first_frame``
     - 28
     - 33,348
     - 39
   * - ``steep_pass``
     - 33
     - 41,541
     - 39
   * - ``back_to_back``
     - 20
     - 24,320
     - 29
   * - ``biased``
     - 25
     - 18,267
     - 26

The ``steep_pass`` row is from a bench run with its second and third phases
on the RTL of cad0645. With the level-7 phases added, ``partial`` gives 16
packets in 10,776 cycles and a ``TRUNC_LATENCY_MAX`` of 29 (``signoff run
signoff/matane_lane.toml --only design,bench`` on the RTL of e9243d7), and the
other runs give the figures above.

The twelve runs took 42 s together under ``signoff run --only bench`` on a
machine at a load of about 12, over the 40 s allowed; the same binaries took
36.3 s one after the other at that load. The workload gives 2.147 samples per
cycle at 3.529 MQ decisions per sample, and
the largest truncation latency of any run is 39 cycles (``steep_pass``). In
``backpressure`` the input stopped at block 39 of 44 with ``cs_tready`` low. In
``frame_boundary`` the first packet of frames 2 and 3 left before the last
packet of the frame before.

Deliberate faults in a copy of the RTL were caught: a segment limit of 1,020
bytes fails ``backpressure`` (block 7: 136 beats against 121, retained passes
18 against 17) and hangs ``frame_boundary`` on a full ring, and single errors
counted as double fail ``ecc`` and ``reset_reg`` on ``SEC_CORRECTED``,
``DED_DETECTED`` and ``STATUS.2``.

The first ``signoff run --only mutants`` caught 28 of the 30 mutants drawn
over all modules and 14 of the 20 in control logic. Three of the survivors
showed gaps in the cases, each now closed by a case:

- a ring whose room is overstated by 8 bytes survived because the blocks
  behind the dense ones in ``backpressure`` were smaller than the room a
  dense block leaves, so no coder ever stalled at a full ring; the blocks
  behind them now hold about 200 bytes;
- rate settings applied on landing instead of at the next frame start
  survived because no rate setting was ever written in the middle of a frame;
  ``first_frame`` now does so;
- significance work that reaches a state word only from a neighbour in
  another word survived because every sparse block had its samples inside
  one word, and each coder saw few of them; the ``sparse`` run adds chains
  across word and stripe boundaries, three blocks to a coder.

The second run stopped on the RTL as Yosys reads it, which every run failed
with no mutant on. The cause lay in two part-select writes of the coder, and
its record is in ``runs/lane_mutants.rst``, with the rounds of cases that
followed.

Mutants
-------

The latest counts, with signoff 1.6d:

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - all modules
     - control logic
     - run
   * - rate partition
     - e76ede4
     - 26 of 30
     - 14 of 20
     - ``build/so_rate_mut_before``
   * - rate partition
     - 4bcd016
     - 29 of 30
     - 14 of 20
     - ``build/so_rate_mut_after``
   * - lane
     - e76ede4
     - 27 of 30
     - 15 of 20
     - CI on a clean clone
   * - lane
     - 4e2dbaf
     - 27 of 30
     - 15 of 20
     - CI on a clean clone
   * - lane
     - aaa8015
     - 27 of 30
     - 15 of 20
     - ``build/signoff/mutants_1``
   * - lane
     - 186e09f
     - 27 of 30
     - 17 of 20
     - ``build/signoff/mutants_2``
   * - coder partition
     - 67d7222
     - 29 of 30
     - 15 of 20
     - ``signoff run signoff/coder_part.toml --only design,bench,mutants``

The mutants of the rate partition's own draw that survive are these. Four of
them change no output, by the argument given, although the command cannot
prove it because the SRAMs and the coder partitions are cut out of its proof:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``sram_256x64.sv:11``, bit 62 of the histogram write data stuck at 1
     - Equivalent. Bit 62 of a macro word reaches only ``accumulating_word``,
       and from there ``old_word`` and ``new_word``, which write it back to
       the macro. ``last_word`` keeps bits 61:0, the sum takes bits 31:0 and a
       checkpoint write puts 0 in bits 63:62, so no output reads it.
   * - ``rate_histogram.sv:100``, the length entries of addition queue 0, and
       of queue 1, without a reset (two mutants)
     - Equivalent. An entry is read only through ``stage_length``, which
       reaches the macro only for a read issued by a queue pop. A pop needs a
       nonzero count, and the count, head and tail are still reset, so every
       entry that is popped after a reset was written by its push.
   * - ``rate_search.sv:182``, the running length sums cleared in every cycle
       without a beat
     - Equivalent under the estimate port's rules. The sums are cleared after
       a block's last beat in any case, so the mutant differs only in a cycle
       without a beat inside a block, which the estimate stream never has (its
       beats go out in consecutive cycles) and the lane's ports cannot cause.
       A core reset that cuts a stream resets the rate partition too, and no
       comparison reads the sums in the cycles between.
   * - ``rate_control.sv:407``, entry 1 of the step queue cleared in every
       cycle
     - Survives. It shows only when a block ends before the frame's line is
       ready, which needs a scan of about 150 valid bins ahead of a shaped
       frame.
   * - ``rate_divider.sv:35``, the divider's busy flag inverted
     - Survives. Divisions take twice as long and stay correct, and by our
       count of the frame setup no result then arrives too late.
   * - ``rate_control.sv:661``, the curve product flag set at a frame start
     - Survives. It matters only while a product started before the frame
       start is still running.

The lane's survivors after this round are listed in ``runs/lane_mutants.rst``.

The coder partition's draw at cad0645 left eleven survivors. The second phase
of ``steep_pass`` answers a load-slot constant, a beat-slot bit and a level
code of the estimator, and its third phase answers two more: bit 5 of the
finish target (the limit flag) and ``current[9]`` in the fetch's candidate
test. A level code changes no output, and five others cannot be caught from
the lane's ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``coder_control.sv:158``, the START case match of ``too_long``
       inverted
     - Equivalent. In the logic as Yosys reads it, CODE and ABORT come first,
       so the mutant only clears ``too_long`` in IDLE, FLUSH and CLOSE and
       holds it in START. Every block passes through IDLE before START, and
       ``too_long`` is read only in CODE and ABORT.
   * - ``coder_control.sv:245``, ``state == ABORT`` inverted in
       ``length_write``
     - Equivalent. No pass end is accepted in ABORT. A block that finishes on
       its target has ``kept`` equal to ``finish_target``, and one that
       finishes on ``too_long`` refuses every later pass. On an overflow the
       state turns to ABORT three cycles after the byte count passes 1,016,
       and a pass end that left the MQ coder before that is back within two
       cycles, still in CODE. A later one is over the limit, because the
       termination adds at least one byte to the count. After ABORT there are
       no pass ends to accept.
   * - ``bpc_fetch.sv:192``, ``current`` not cleared by ``rst_n``
     - Hidden by the block start. The fetch selects only while the controller
       is in CODE (``pass_limit`` is 0 otherwise), and CODE is entered only
       through START, whose ``clear`` empties ``current``. Before that,
       ``current`` reaches only the state read address, with the read enable
       low.
   * - ``coder_ring.sv:142``, ``waiting_count`` reset to 2
     - Hidden by the block start. After a reset the ring is CLOSED, where the
       count is read only by the room test (2 and 0 both leave room) and
       nothing is written. Only ``block_start`` leaves CLOSED, and it sets the
       count to 0.
   * - ``coder_load.sv:210``, ``!older`` stuck at 1
     - Not reachable from the lane. It differs only when half 1 is taken with
       half 0 also queued, which needs a second block to load, 256 columns at
       least, after the coded block has freed its half and before the coder
       is idle again. The coder waits that long only while the packer holds
       its previous block, and then the dispatcher already counts three
       blocks for it (``HELD_MAX``), so it sends none.

Four-state simulation
---------------------

The four-state check (``scripts/xprop_sim.py`` with ``tb/xprop_tb.sv``)
requires the block's packet to leave. It passes with one packet after 4,861
cycles and no unknown sample (cad0645).

``bpc_write.sv`` computes ``pending_pick`` and ``pending_side`` in
``always_comb`` from the function ``pending_at``, which reads the write
register and copy queue besides its argument. As continuous assignments, they
were evaluated in Icarus only when the argument changed (Icarus Verilog's
report "Continuous assignment from functions"), so ``pending_pick`` kept the
unknown value of time 0 and the fetch never picked a word. Verilator and Yosys
read both forms as the same combinational logic. The other functions of the
RTL read only their arguments.

