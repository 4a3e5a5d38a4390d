Rate control design
===================

The estimator (``estimator``, one in each coder partition, shared by its
coders) and the rate partition (``rate_part``) follow the rules of Rate control.
We give their pipelines, memories and cycle counts here. Both units are checked
against the reference model by the unit tests in ``tests/unit/rate``.

Estimator
---------

The estimator sits on the coder's load bus and sees one stripe column per
cycle. It has two parts: ``estimator_count`` forms the per-plane counts while
the block loads, and ``estimator_beats`` turns them into pass values after the
last column and sends two passes a beat.

Counting
~~~~~~~~

Each sample is reduced at the input to a 4-bit code, its top plane plus one,
and samples outside the block (from ``in_width`` and ``in_height``) are forced
to 0. A code is expanded to a thermometer only where it is compared, so the
neighbour maximum is an OR of thermometers and the per-plane classes are one
gate each.

- A window of three columns (left, centre, right) is shifted on every column.
  The centre column is counted one column late, when its right neighbour has
  arrived. Gaps in ``in_valid`` simply hold the window.
- Row 3 of a stripe needs row 0 of the next stripe, 32 columns later. Its code
  and its partial neighbour maximum (rows 2 and 3 of the window) go into a
  32-entry line, and the sample is counted when the column below it is the
  centre. The line's last two entries and the entry that left it last give the
  row above for row 0 of the centre column.
- In stripe 7 row 3 has no stripe below and is counted at once, so that cycle
  counts five samples. Stripe 0 ignores the line.
- A block's last column is pushed through the window by one extra shift that
  needs no input.
- Each cycle's class bits are summed per plane into 3-bit steps (a register
  stage), and the steps are added to the counters. Samples are masked while no
  column is at the centre, so idle cycles add zero and the counters need no
  enable. We keep 15 ``SIG``, 14 ``NBR`` and 14 ``SIGN`` counters of 10 bits.
  ``REF`` is not counted, since it is the running sum of ``SIG`` from the top.
- A count reaches 1,024 only when every sample of a full block is in it.
  ``NBR`` and ``SIGN`` never can, because they need a neighbour above the
  plane, and ``SIG`` can only on the top plane. That count is read before its
  last step is added (see Beats), so 10 bits hold every count that is read.
- The top plane comes from an OR of the column thermometers at the input, so
  it is known long before the counts are.

The counts clear with the first step of the next block, and a new ``in_first``
restarts the column index, so a load that is abandoned before ``in_last``
leaves nothing behind and emits no stream.

Beats
~~~~~

When the block's last step is in flight, beat 0 is formed: the block
information and the cleanup pass of the top plane, whose ``SIG`` count is taken
as the counter plus that last step. The other beats follow in consecutive
cycles. A walk register holds the plane and kind of the beat's first pass and
``REF`` of that plane. A step of two passes moves significance propagation to
cleanup in the same plane, and refinement or cleanup one plane down, adding
``SIG`` of the plane left to ``REF``.

The walk meets every plane in two consecutive beats: its significance pass in
the first and its cleanup pass in the second. ``NBR`` and ``SIGN`` are read once
a beat, for the significance pass, and held for the cleanup pass one beat
later, so a single read of each count serves the walk. The ``SIG`` read serves
both the walk and beat 0.

Each beat takes two stages: the operands of both passes are selected and
subtracted, then the lengths, counts, ``LOG8`` and ``logD`` are formed and
registered as the output. Only the first pass's kind and plane are registered
between the stages, since the second pass's follow from them. The three kinds
share one adder for the length and one for ``9v``, because a refinement pass
has ``v = 0``. Beat 0's block information is formed at the output from the top
plane, weight and frame flag, which hold until the next block loads.

.. list-table:: Estimator timing (cycle 0 holds ``in_last``)
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - last column decoded into the window
   * - 1
     - extra shift, last column to the centre
   * - 2
     - last column classified, steps registered
   * - 3
     - last step added, beat 0 operands selected with the step bypassed
   * - 4
     - beat 0 values formed
   * - 5
     - ``est_valid`` and ``est_first`` high, beat 0 on ``est_data``
   * - 5 + beats - 1
     - ``est_last``, at most cycle 26

The counts, the top plane and the block settings are held until the stream is
out, 26 cycles after ``in_last``. The next block of the same estimator must
therefore start at least 26 cycles after the last column. The dispatcher
keeps a whole block's partition from a first column until 33 cycles after its
last column, also when blocks cut short come between.

Rate partition
--------------

Every port is a flop at the pin. The four estimate ports are merged by an
AND-OR, because their streams never overlap, and the merged beat is
registered. From there one slope pipeline serves all coders (``rate_search``),
the histogram unit owns the two SRAMs (``rate_histogram``), and the control
unit keeps the frame state (``rate_control``) with one serial divider and one
serial multiplier.

``rst_n`` is registered at the pin like every other input. That flop drives a
second rank of eleven copies, placed in the units they serve, and each copy is
the reset of at most about 670 flops. Every flop is therefore reset two cycles
after the pin falls and released two cycles after it rises. The copies are
alike, so each has a ``keep`` attribute, without which synthesis merges them
into one flop.

.. list-table:: Units
   :header-rows: 1

   * - module
     - contents
   * - ``rate_part``
     - port flops, stream merge, truncation point flops
   * - ``rate_search``
     - ``LOG8``, bins and gain terms, ``EXP8``, running sums, running
       comparison
   * - ``rate_histogram``
     - two ``sram_256x64``, two valid vectors, addition queue,
       read-modify-write, scan, curve reads
   * - ``rate_control``
     - settings, thresholds, ``B``, ``K``, frame accounting, spend curve, target
       and correction
   * - ``rate_divider``, ``rate_multiplier``
     - one quotient bit or one multiplier bit a cycle

Slope pipeline
~~~~~~~~~~~~~~

A beat moves through four stages after the merge register:

#. ``LOG8`` of both lengths, the bin, the ``EXP8`` arguments of the distortion
   and length terms, the comparison of the bin with the curve reference, and
   the histogram additions. The weight comes from beat 0 and is held for the
   block.
#. Both ``EXP8`` (a mantissa and a shift) and the gains ``Dt - Pt`` (36 bits).
#. Running sums ``J`` (41 bits) and ``C`` (18 bits) after each slot, the pass
   counts, and the block's length above the reference for ``Pc``. Whether slot
   1's gain is positive is registered here as well.
#. The running comparison. Slot 1 is compared with the best so far or, when
   slot 0 was taken, with slot 0. The second case is the sign of slot 1's gain,
   so only two 41-bit comparisons are made. Since ``C`` never falls, "stop once
   ``C`` passes ``LIM``" is the same as "take only sums within ``LIM``". Zero
   slots after the last pass add nothing and can never win the strict
   comparison.

The running sums and the best so far clear in the cycle after a block's last
comparison, so the adders and comparators take their registers without a
select for the first beat. Streams are always more than a cycle apart, which an
assertion checks.

The final comparison loads the truncation point flops directly. The threshold
and the reference are constant during a block, because the control unit
updates them only after the block's result.

.. list-table:: Truncation latency (cycle 0: ``est_last`` in the input flops)
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - merge, merge register
   * - 1 to 3
     - stages 1 to 3
   * - 4
     - comparison of the last beat, loads ``tp_`` flops
   * - 5
     - ``tp_valid`` high
   * - total
     - 5, against 6 in the rate specification

Counted through the lane, the architecture's budget becomes 3 (input) + 3
(load bus) + 6 (estimator 5 plus the coder partition's output flop) + 21 (the
other beats) + 1 (the wire to the rate partition) + 5 + 3 (return) = 42 cycles
against 60. The lane testbench measures 26 to 39 cycles over its runs.

Budget at a frame start
~~~~~~~~~~~~~~~~~~~~~~~

Block 0 of a frame needs ``B`` for its ``LIM`` at its first comparison, in
cycle 4 of the block. The settings are latched from the ``cfg_`` flops with
beat 0, and ``B`` is a two-stage product (``FRAME_CAP - FRAME_CAP >> 5`` times
the two 6-bit halves of ``K``, then one addition), ready three cycles after the
frame start. ``B - S`` is kept in a register of its own, loaded with ``B`` and
lowered by each block's retained length, and ``LIM`` is a register,
``min(7680, B - S)`` for a framed block, which holds the new value one cycle
later. No frame-start block waits.

``K`` is prepared a whole frame ahead. At each frame start the running frame's
record (blocks out, ``E`` and ``A``) becomes the closed record. Once its last
block has returned, the clamps are decided by comparison (``E >= 32A`` gives
4,095, ``E < 2A`` gives 256) and the middle range takes a 12-step division. The
result is taken into ``K`` at the next frame start. Only two records exist,
because a frame start always finds the frame two back complete (see below).

Histogram
~~~~~~~~~

Each macro word holds one bin, as in the rate specification. The unit keeps
the role bit (which macro accumulates) and one 256-bit valid vector per macro.
A frame start flips the role and clears the vector of the macro that starts to
accumulate. Every macro input is driven from a flop and every output word is
registered before use, already chosen by role. Only the accumulating macro
writes, so both macros share one set of write-data flops.

Additions arrive two per cycle during a stream and enter a 32-entry queue. The
read-modify-write engine alternates reads and writes:

- A read is issued in cycle ``i`` and its word is in the output register in
  cycle ``i+3``, where the sum is formed and the write is issued. The write
  takes the port in cycle ``i+4``.
- A read and the write three cycles later fill two of every two port cycles,
  so the engine applies one addition every two cycles. A 43-pass block drains
  in 86 cycles, and the queue peaks at 32 entries.
- A read issued two cycles after another reaches the SRAM before that one's
  write. When both are for the same bin, its sum takes the word just written
  instead. Reads further apart see the write.
- The choice between the written word, the SRAM word and zero (valid bit
  clear) is made in cycle ``i+2`` and registered. No valid bit can change in
  that cycle, since reads are never issued back to back.
- The sum adds the length to bits 12:0 only. Its carry selects bits 31:13 of
  the old word or those plus one, and the forwarded word has its plus-one
  value registered a cycle ahead.
- A checkpoint entry takes the same path and keeps the low half.

The scan reads the other macro from bin 255 down. A bin with a clear valid bit
reads as 0 and adds nothing, so the scan skips it. The highest group of 16 bins
with a valid bit is moved out of the vector into a group register, and one
valid bin of that group is read each cycle. The next group is moved in the
cycle that reads the last bin of the current one, so only the first group costs
an idle cycle. The scan counts ``B`` down by each bin it reads and hits at the
first bin that makes the count negative, which is the first bin whose sum
exceeds ``B``. The reads still in flight at a hit are dropped. A frame of ``n``
blocks marks at most ``43n + 64`` bins, so a scan never runs past the next
frame start, even for frames of one block at the minimum spacing. A full scan
of 256 bins would not fit that case.

Frame line and correction
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``B`` the control unit starts the scan and the straight step
``B / BLOCKS_PER_FRAME`` (30 quotient bits). When the scan hits and the last
frame's curve qualifies, it multiplies ``P64`` by ``Q`` and divides ``R``
(31 quotient bits). Each ``d_k`` is then formed when a block first needs it:
two curve reads (entries past ``m`` read as ``P64``, entry 0 is 0) and a
30-step product, of which bits 61 to 24 are ``d_k``.

The curve entries ``m`` and ``P64`` are kept by role, like the valid vectors:
one pair for the frame that is accumulating and one for the previous frame,
which a frame start copies across.

A block's result updates ``S``, ``E``, ``Pc``, the checkpoint and the block
count at once. Its step of ``X`` waits until the line is ready, in a two-entry
queue, because blocks 0 and 1 can finish before the scan and ``R`` have. The
correction of block ``n >= 1`` follows its step over three cycles: ``|S - X|``,
then that shifted by ``sh`` and saturated at 70 units, then the step and the
clamped threshold. ``sh`` itself is registered, since ``B`` and
``BLOCKS_PER_FRAME`` are settled long before. In the worst case (a full scan of
256 bins, then ``P64 * Q``, ``R``, ``d_0`` and ``d_1`` for ``Q = 1``) the
threshold for block 2 is ready about 420 cycles after block 0's start, against
the 512 cycles that two block spacings take.

The divider takes its divisor into a register at the start, and both serial
units read their next operand bit a cycle ahead, so each step is one addition
or subtraction between registers.

Frame two back
~~~~~~~~~~~~~~

The rate specification holds the frame-start block of frame ``F+2`` until every
block of ``F`` has returned. The rate partition cannot do that: the estimate
ports have no backpressure, and more blocks arrive every 256 cycles while the
hold lasts, which can be as long as the output stalls. We rely on the
dispatcher to hold the frame-start block before it loads, which it can do from
the frame counts it already keeps and the returns it sends. The rate partition
then finds ``F`` complete and ``K`` ready at every frame start, and an
assertion reports a frame start that does not.

Special cases
~~~~~~~~~~~~~

- After a core reset every register is cleared, both valid vectors are empty
  and ``K`` is 1,024. The first block latches ``START_THRESHOLD``. Blocks ahead
  of the first frame start are searched with it and the segment limit, count
  as frame 0 for returns, and do not touch the histogram.
- A scan that misses (first frame, black frame) keeps ``T_hit`` or
  ``START_THRESHOLD`` and the frame follows the straight line.
- A stream cut by a reset leaves no result, because the reset clears the
  pipeline.

Verification
------------

``python3 tests/unit/rate/run.py`` builds three testbenches under Verilator
and Icarus and exits non-zero on any mismatch:

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - ``counts``
     - the estimator's counts on 160 blocks (full, partial with nonzero
       padding, sparse, all zero, extreme), with and without column gaps
   * - ``stream``
     - every beat of the estimator against ``model/estimator.py``, beat 0 exactly
       five cycles after ``in_last`` and no gaps; blocks cut by a reset or by
       the next ``in_first``
   * - ``rate``
     - every truncation point of ``rate_part`` against ``model/rate.py`` and its
       latency, over eight scenarios: several frames, first frame and a black
       frame, core reset in mid-frame and in mid-stream, estimates biased high
       and low (``K`` at both clamps), a tight budget where ``LIM`` binds, a
       frame of 70 blocks (64 checkpoints), steep last passes with setting
       changes, and back-to-back frames of one or two blocks at the minimum
       spacing
   * - ``icarus``
     - all three testbenches compile under Icarus (``iverilog -g2012``), as the
       lane's four-state check needs, and the eight ``rate`` scenarios pass
       there too

The rate test uses the SRAM wrapper with a model of the kit macro that starts
with stale words and returns junk when idle, so a valid vector that is not
honoured shows as a wrong point.

The estimator benches take about six minutes each under Icarus, so the test
only compiles them there. Both pass in Icarus when run by hand. Icarus needs a
few habits in this RTL: unpacked arrays are reset by a loop rather than an
assignment pattern, and a loop variable never indexes a packed array of more
than one dimension.

Synthesis
---------

We synthesise each unit with the flow's own synthesis script and settings (LVT,
RVT and SLVT at SS, the speed script with the flow's load and driver, Kogge-Stone
adders, DFFHQN flops) and time it with OpenSTA after a quick placement at 50%
utilization with ``repair_design``, at 1.111 ns with 33 ps uncertainty, 5% OCV
and ideal clocks. The rate partition's ports carry the budgets of its SDC (778
ps input, 728 ps output). SRAM arcs are derated 45% late and rest on the
macro's typical view, so those figures are estimates. The slack is the worst
over every path before ``repair_timing``, which then has nothing to do.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - worst slack
   * - ``estimator`` (one coder partition)
     - 8,642 (1,051 um2, 1,077 flops)
     - 17%
     - +270 ps
   * - ``rate_part`` with its 2 SRAMs
     - 24,499
     - 13%
     - +130 ps (+113 ps and +120 ps at 45% and 55% utilization)

The estimator came down from 10,211 cells (1,221 um2, 1,136 flops) with the
same output in every cycle: 10-bit counters, samples masked before the class
sums, one read of each count in the walk, shared length and ``9v`` adders,
and the block information formed at the output. Its outputs were compared
cycle by cycle with the earlier RTL over 12,000 random loads, some cut short
by a reset or a new first column.

The rate partition is above the plan's 19,000 cells. Most of the excess is
state the specification asks for: two 256-bit valid vectors, the 32-entry
addition queue, about 330 port flops for four 56-bit estimate ports, and about
850 flops of frame state and serial-unit registers.

Synthesis stops improving a path once it meets the clock in its own estimate,
which leaves out wires and the buffers that placement adds to large loads. The
margin above therefore comes from structure rather than from the mapping: no
control with a load of hundreds of pins sits in the middle of a path, no SRAM
output feeds arithmetic in its own cycle, the histogram's 32-bit sum is a
13-bit sum with a carry select, and the scan's comparison is the sign of a
count.

Not yet run: the partition flow, scan insertion, hold, and power.
