Lane mutants and the RTL as Yosys reads it
==========================================

The mutant check of ``signoff`` builds the lane's bench on the RTL as Yosys
reads it, flattened, before it plants any mutant. Three runs on
``signoff/matane_lane.toml`` decided the work below.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - all modules
     - control logic
   * - before 318e6db
     - pass
     - 28 of 30
     - 14 of 20
   * - 7aa25c4 to f0305a1
     - every run fails with no mutant planted
     - not judged
     - not judged
   * - 9aec185
     - fail on all modules
     - 25 of 30 (85% needed)
     - passes

With no mutant planted, every run failed on the coder's segments, first with
only byte lane 0 of each byte-buffer word kept, later with short segments::

    workload: packet frame 1 tag e40000 (entry 0): 17 beats, expected 48
    workload: packet frame 1 tag e40000 (entry 0): segment length (beat 1 byte 5) is 57, expected 50

The same RTL passed every run in Verilator. Bisecting with one partition at a
time in its Yosys form put the fault in the coder partition, and there in two
writes through a part-select at a signal position: a state column chosen by
index in ``coder_pkg.sv`` and a byte lane chosen by the fill count in
``coder_ring.sv``. Yosys writes each as a select with a negative base, which is
legal and which Icarus reads correctly, but which Verilator 5.046 reads as
zero, so every position but the first was lost. Lowering those cells to gates
in a scratch netlist made the unit test pass, which confirmed the cause.

The fix spells both writes as a compare against each fixed position. The
coder's unit tests and the lane bench passed on the RTL, and all twelve bench
runs then passed in the Yosys form. The coder design notes now forbid the
construct.

The mutant score at 9aec185 is below the bar over all modules. The survivors
are an estimator neighbour-count bit, the ring's free-space constant, the
dispatcher's first load of the rate settings, a pass-length entry's clock gate
on the other edge, and one bit of a bit-plane engine slot. They stand in
``signoff/pending`` until the bench has sharper cases. Not run here: mutants
at the partitions' own configurations, and gate-level simulation.

Sharper cases for the survivors
-------------------------------

The mutant check ran once more at both levels to list the survivors of the
current RTL, and cases were added for those that change a packet. The lane figure
is from ``signoff/matane_lane.toml`` and the rate partition's from
``signoff/rate_part.toml``, whose bench is the same lane bench.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - all modules
     - control logic
     - time
   * - lane
     - before, at a770233
     - 25 of 30
     - 15 of 20
     - 758 s
   * - lane
     - after, at e6b70bf
     - 27 of 30
     - 15 of 20
     - 722 s
   * - rate partition
     - before, at a770233
     - 25 of 30
     - 14 of 20
     - 364 s
   * - rate partition
     - after, at e6b70bf
     - 26 of 30
     - 14 of 20
     - 446 s

The RTL moved between the runs (17b20a8 and a9e29de), but the draw stayed the
same apart from line numbers (``lane_dispatch.sv:280`` became line 282). Our
first rate run overlapped the first regeneration of the cases, so its control
verdicts are not used, and the control figure before is that of the earlier
run on the same draw.

Three survivors now fail a run:

- ``estimator_count.sv:62``, a sample's input to the first sum of a
  neighbour count. Signoff names it ``hit_nbr[10]``, but in the netlist it is
  row 3 of the stripe above in the count of plane 11, which is then off by
  one in every column where that sample is neighbour-coded. No case had
  samples above plane 11 beside lower ones in those rows. ``steep_pass`` now ends with a frame of
  four striped blocks (row 2 of every stripe in plane 12 over a field below
  plane 11) whose point lies within 64 estimated bits of the segment limit,
  so an error of one in each of 224 columns moves it::

      steep_pass: packet frame 2 tag 000180 (entry 11): 99 beats, expected 112

- ``lane_dispatch.sv:282``, the dispatcher loading the rate settings in every
  cycle. The input stage latches them when a frame-start column is accepted,
  and the dispatcher must take them over only when that column leaves the
  FIFO. The two differ only when the next frame start enters before the last
  column of a one-block frame has left a full FIFO, so the mid-frame write in
  ``first_frame`` never showed it. ``back_to_back`` now has one-block frames,
  each held at the FIFO's head by the frame hold, and writes ``FRAME_CAP`` and
  a weight after the first column of the first of them. The bench fails if the
  write lands after the next block has started::

      back_to_back: packet frame 7 tag a00000 (entry 12): 53 beats, expected 59

- ``rate_histogram.sv:401``, the scan reading bin 176 whenever it loads
  group 11, valid or not. A bin left over from two frames back then counts.
  ``back_to_back`` continues with a block whose longest pass lands in bin 176
  in one frame and in bin 177 two frames later, and a last frame whose budget
  lies between the sum above bin 176 and that sum with the stale words. Its
  first two blocks are empty, so the next two show the scan's threshold::

      back_to_back: packet frame 11 tag 400100 (entry 18): 2 beats, expected 48

The generator checks that each case still does this: the striped points sit
within 64 bits of the limit, the write would change the held frame's packet
had it landed one block earlier, and the last budget falls inside the stale
window. Each check was seen to fail on other seeds or caps.

These survivors remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``coder_ring.sv:283``, ring room 8 bytes too large (lane)
     - The coder then stops three bytes into the held block's first word, and a
       word is written only once it is whole. In a scratch copy with every ring
       mutated, seven of the nine stalls at a full ring in ``backpressure``
       reached the held block's first word, and all stopped exactly three bytes
       in, because bytes arrive one at a time. Only a
       renormalisation that emits two bytes at that byte count would overwrite
       the held block. No case places one there for the mutated coder.
   * - ``clock_gate.sv:9``, a pass-length entry's gate on the falling edge
       (lane)
     - The entry loads the same value half a cycle early. The table is read
       only while the block is held, and a block's first pass end waits until
       the previous block is freed, so no read follows a write in the next
       cycle. No port can see it in a simulation without delays.
   * - ``coder_pkg.sv:72``, bit 36 of the next word's slot (lane)
     - The bit is lost only when a column below 3 reaches the next word after
       its column 3. The fetch asks a word's columns in ascending order, and
       the engine's own requests go to the current word. A monitor in a
       scratch copy saw no such arrival in any of the twelve runs, in either
       slot.
   * - ``sram_256x64.sv:11``, bit 62 of histogram write data (rate)
     - Bits 63:62 are zero by format. The scan and the curve read bits 61:0,
       and the read-modify-write only passes them back. No output depends on
       them.
   * - ``rate_search.sv:189``, bit 14 of the predicted sum (rate)
     - It needs a block whose passes above the curve reference add up to
       16,384 to 24,063 estimated bits (a 15-plane noise block reaches 17,620)
       in a frame whose curve the next frame uses, with blocks left to show
       the step. Not reached.
   * - ``rate_pkg.sv:13``, the length 3 read as 2 in an even pass's penalty
       (rate)
     - It moves a point only when that pass's bin lies within four of the
       threshold and decides the search. Not reached.
   * - ``rate_histogram.sv:86``, single additions in the odd bin above
       (rate)
     - It moves the predicted threshold by one bin, and only when the scan
       hits on the even bin that holds a pass 0. A block of that frame must
       then have a pass on the boundary. Not reached.

The control draws did not change at either level. The rate partition's 14 of
20 is exactly at the bar, with survivors in the divider's busy flag, the
curve's multiply start, the spend-step reset and the queue resets.

With the new cases the twelve runs took 42 s in ``signoff run --only bench``
on a machine at load 12 (coverage 99.1% of lines and 97.9% of branches). Run
one after the other at the same load, the old cases took 33.9 s and the new
ones 36.3 s. ``steep_pass`` grew from 1.3 to 2.6 s and ``back_to_back`` from
1.4 to 2.4 s. Gate-level simulation was not run.

Rate partition survivors, second round
--------------------------------------

We ran ``signoff run signoff/rate_part.toml --only bench,mutants -j 4`` at
e76ede4 (folder ``build/so_rate_mut_before``) and again with the new cases at
4bcd016 (``build/so_rate_mut_after``), both with signoff 1.6d on four cores.
The draw is the same in both runs.

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
     - bench
     - mutants
   * - e76ede4
     - 26 of 30 (3 equivalent, 1 set aside)
     - 14 of 20 (6 equivalent)
     - 95 s
     - 528 s
   * - 4bcd016
     - 29 of 30 (3 equivalent, 1 set aside)
     - 14 of 20 (6 equivalent)
     - 80 s
     - 521 s

The three survivors of the first table above that change a packet now fail
``first_frame``, which goes on after its fourth frame with frames built from
the gain, scan and spend curve rules of the rate control specification. The generator places each of them at the edge where one bit decides:

- ``rate_pkg.sv:13``, the penalty of a 3-bit even pass read as that of a
  2-bit one. A one-block frame holds three samples in plane 8, each ringed by
  eight in plane 7, so the refinement pass of plane 7 is 3 bits long. Its weight
  is chosen from the threshold it meets, so that the pass lies one or two bins
  under it while the two passes before it are kept::

      first_frame: packet frame 5 tag bc0000 (entry 16): retained passes (beat 1 byte 4) is 03, expected 02

- ``rate_histogram.sv:86``, a single addition with an even bin written to the
  odd bin above. ``FRAME_CAP`` of the next frame puts its budget inside the
  79-bit first pass of that block, so the scan hits at that pass's bin (78).
  Two empty blocks follow, then a one-pass block whose bin lies one above the
  threshold of its turn::

      first_frame: packet frame 6 tag 380100 (entry 19): retained passes (beat 1 byte 4) is 00, expected 01

- ``rate_search.sv:189``, bit 14 of the predicted sum. A frame of four starts
  with a 15-plane noise block whose passes above its reference add up to
  17,620 bits, so the clamp at 7,680 acts, and the next frame follows that
  curve with ``BLOCKS_PER_FRAME`` at 64, which makes a unit of spend error 256
  bits::

      first_frame: packet frame 8 tag 500100 (entry 26): retained passes (beat 1 byte 4) is 00, expected 07

Before the cases were committed, each mutant was written into a scratch copy
of the rate model, and each changed the packets that the bench then failed
on. ``first_frame`` grew from 16 to 28 blocks and from 21,873 to 33,348
cycles (3.3 s in Verilator).

Of the seven survivors left, four change no output, by the arguments in the
test plan: bit 62 of the histogram write data, the two addition queues'
length entries without a reset, and the running length sum cleared in idle
cycles. The other three stay as survivors:

- ``rate_control.sv:407``. Only entry 1 of the two-entry step queue is
  cleared in every cycle, so a step that waits behind another takes interval
  0. A step waits only when a block ends before the frame's line is ready,
  which needs a scan of about 150 valid bins or more ahead of a shaped frame.
  No case has one.
- ``rate_divider.sv:35``, the divider's busy flag inverted. Every division
  then takes two cycles a step and the divider runs on in idle cycles, with a
  stray done pulse while no request owns it. The quotient is still right, so
  only a result that arrives too late for its block would show, and by our
  count of the frame's setup the latest one (block 1's correction) keeps about
  50 cycles of its 512-cycle margin even behind a full 256-bin scan.
- ``rate_control.sv:661``, the curve product flag set at a frame start. It
  matters only while a product started before the frame start is still
  running. Reading that case, we found that ``SETUP_PRODUCT`` can take the done
  pulse of such a product in the cycle after it starts its own, if the two
  coincide; no case reaches it, and it would need a product in flight at a
  frame start, which the frame spacing of 256 cycles leaves only after a scan
  of nearly every bin.

The lane's own draw (``signoff/matane_lane.toml``, in CI on a clean clone on
four cores) reads 27 of 30 and 15 of 20 both at e76ede4 and at 4e2dbaf, with
the same eight survivors, all in the coder partition: the ring room constant,
the pass-length gate on the other edge and the slot bit listed above, and in
control logic four fetch and flag conditions of the bit-plane coder
(``bpc_fetch.sv:100`` and ``:109``, ``bpc_flags.sv:34`` and ``:55``) and the
empty-record flag of the load (``coder_load.sv:166``). None of them was
looked at in this round. Its mutant step took 1,158 s at e76ede4 and 1,457 s
at 4e2dbaf, the latter beside the other CI steps in a lane of their own.

Not run: the coder partition's own mutant configuration, and gate-level
simulation.

Coder survivors of the lane's draw
----------------------------------

We ran ``signoff run signoff/matane_lane.toml --only mutants -j 2`` at
aaa8015 (folder ``build/signoff/mutants_1``) and again with the new cases at
186e09f (``build/signoff/mutants_2``), with signoff 1.6d on two cores at a
machine load of about 15. The draw is the same in both runs, and every
survivor lies in one coder instance of the eight, so a case must reach that
instance whatever the dispatcher's choice.

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
     - survivors
     - mutants step
   * - aaa8015
     - 27 of 30
     - 15 of 20 (1 equivalent)
     - 8
     - 1,863 s
   * - 186e09f
     - 27 of 30
     - 17 of 20 (1 equivalent)
     - 6
     - 1,619 s

Two survivors changed a packet, and both now fail ``sparse``. Its second
phase starts once every coder is idle and sends blocks eight at a time, as
many as the lane has coders, so each coder gets one block of every group from
the plan's round-robin dispatch:

- ``bpc_fetch.sv:100``, the in-flight term of word 26 losing the words of the
  previous pass at 17 to 19, 25 and 26. Word 26 (stripe 3, columns 8 to 11) is
  the last word of a 12x16 block, so the cleanup pass ends there and the next
  significance pass starts while it is still in flight. Eight such blocks
  (``EDGE[7]`` at 12x16) each hold one sample ringed by eight whose top bit is
  one plane lower, at different places in and around that word. By the coding
  rules the ring is coded in the significance pass of the next plane. With the
  mutant the word is skipped there and the ring is left to the cleanup pass::

      sparse: packet frame 2 tag 9cc800 (entry 24): segment length (beat 1 byte 5) is 14, expected 13

- ``coder_load.sv:166``, the empty flag of load half 1 never set. An all-zero
  block then leaves with 14 zero bit-planes and not 15. Eight realistic
  blocks, one a coder, are each followed by an all-zero block, which loads
  into the other half of the ping-pong buffer while the realistic block is
  coded::

      sparse: packet frame 2 tag 200381 (entry 47): zero bit-planes (beat 1 byte 3) is 0e, expected 0f

Each mutant was also written by hand into a scratch copy of the RTL (in every
coder, word 26's sum cleared after ``previous[26]``, half 1's flag held at 0),
and the bench built from it failed ``sparse`` on the same first lines (for the
empty flag, on entries 40 to 42 first, since every coder was mutated). Both
runs passed with the mutants off, and signoff's own mutated bench for
mutants 96 and 108 failed the new ``sparse`` with the lines above before the
second run.

Three survivors change no output:

- ``bpc_flags.sv:55``, ``refine_left`` written at every retire and not only
  at a significance retire. The flag is read only in a refinement pass and
  only for a word whose ``live`` bit is set, which only that word's
  significance retire in the same plane does, and that retire writes the flag
  again. Words retire in order and once a pass, so the extra writes are
  always overwritten before they are read.
- ``bpc_flags.sv:34``, word 26 taken as inside a block of at most 12 rows
  that is at least 9 columns wide. The word holds no existing sample, and the
  engine takes sample existence from the block's width and height on its own,
  so the word is visited once with no decision and is then marked all
  significant. It costs a cycle and changes no byte.
- ``bpc_fetch.sv:109``, word 9 always taken as in flight, which makes words
  10, 16, 17 and 18 candidates in every significance pass while they hold an
  insignificant sample. A visit codes only the samples that the coding rules
  select, and any such sample already makes its word a candidate through the
  flags, so the extra visits cost cycles and code nothing.

The last two change when a packet leaves, by a few cycles, which the
interface specification leaves free, so no bench can fail on them without
timing its own model of the coder.

Three survivors remain, with the reasons already given above: the ring room
constant (``coder_ring.sv:283``), the pass-length entry's gate on the other
edge (``clock_gate.sv:9``, which changes no port in a simulation without
delays) and bit 36 of the next word's slot (``coder_pkg.sv:72``). None of them
was reached in this round.

``sparse`` grew from 24 to 48 blocks and from 13,177 to 24,275 cycles, and
its largest truncation latency from 33 to 36 cycles. In the mutant bench it
took 3.7 s against 1.9 s. ``signoff run signoff/matane_lane.toml --only
bench,coverage -j 2`` (``build/signoff/bench_2``) passed every run in 125 s
for the bench, build included, with 26.7 s in the twelve runs, and 147 s for
coverage (99.24% of lines and 98.20% of branches). The mutants step was
shorter after the change, because two mutants that ran all twelve runs now
stop at ``sparse``. The whole CI step of the lane was not timed as one, and
on a clean clone with four cores it was not run. Not run either: the coder
partition's own mutant configuration, the bench on netlists, and the other
levels' bench steps, which take the same bench.
