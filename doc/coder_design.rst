Coder partition design
======================

A coder partition holds ``CODERS_PER_PARTITION`` coders and one estimator
behind flops at every port. Each coder takes a block from the load bus into one
half of its ping-pong buffer, codes it with the bit-plane coder and the MQ coder
into its byte ring, and keeps the segment, the pass lengths and the information
word readable until the packer frees them. The estimator counts every block as
it loads, whichever coder it is for. The coding rules are those of Tier-1 coder, and the
RTL below carries them out.

.. list-table:: Units of one coder
   :header-rows: 1

   * - unit
     - file
     - job
   * - load
     - ``coder_load.sv``
     - buffer writes, block records, top plane, truncation points
   * - control
     - ``coder_control.sv``
     - block and pass sequencing, segment limit, pass-length entries
   * - bit-plane coder
     - ``bpc_coder.sv`` with ``bpc_flags``, ``bpc_fetch``, ``bpc_engine``,
       ``bpc_write``
     - word selection, state and magnitude reads, one decision a cycle,
       state write-back
   * - MQ coder
     - ``mq_coder.sv``, ``mq_table.sv``, ``mq_term.sv``
     - arithmetic coding, pass-end state and its termination
   * - byte ring
     - ``coder_ring.sv``
     - byte queue, 1,024-byte ring, termination rewrite, segment reads
   * - table
     - ``coder_lengths.sv``
     - pass-length table and information word

No register or variable is written through a part-select whose position is a
signal (a state column chosen by index, a byte lane chosen by the fill count).
Such writes are spelled as a compare against each fixed position instead. Yosys
writes the variable form as a select with a negative base, which Verilator reads
as zero, so the netlist that sign-off simulates would lose every position but
the first.

The coding core (bit-plane coder, MQ coder and termination) runs on a gated
clock that the control opens one cycle before a block starts and closes once the
block is terminated. The gate's test enable is ``scan_en``.

A bank of registers whose flops all load one shared value on a condition is
clocked through a gate of its own instead of having an enable, which saves a
multiplexer per flop. Each such gate is open during reset, so the registers
still load their reset value, and its test enable is ``scan_en`` too. The gates
of ``mq_coder``, ``mq_term`` and ``bpc_fetch`` take the free-running clock and
AND their own enable with the coding core's, so no flop has two gates on its
clock path. With the gates nested, the partition's tree came out at 480 to 570 ps
of insertion at the slow corner, because the tree builder balanced each gated
net behind two gates and their trees (run coder_part: first clock trees).

.. list-table:: Clock gates of one coder
   :header-rows: 1

   * - unit
     - gates
     - registers
   * - ``coder_lengths``
     - 44
     - each pass-length entry, the information word
   * - ``mq_coder``
     - 22
     - each context's state, the interval, the stage registers, the code
       registers
   * - ``bpc_fetch``
     - 16
     - each column queue entry's word, order and plane, each magnitude column
       of the two word slots
   * - ``coder_ring``
     - 4
     - each waiting word
   * - ``coder_load``
     - 4
     - each half's block record and truncation point
   * - ``mq_term``
     - 2
     - the saved state, the result
   * - ``coder_control``
     - 1
     - the kept pass-end state
   * - ``coder_unit``
     - 1
     - the coding core

Ports and flops
---------------

Every input lands in a flop beside its pin and every output leaves from one, so
the partition adds one cycle on the way in and one on the way out. A coder sees
the load bus, truncation points, reads and frees already addressed to it.
Release and done events of the coders can coincide, so each waits in a pending
bit and leaves one a cycle, lowest coder first. ``scan_out`` is tied low until
the chains are stitched.

``rst_n`` is registered at its pin like every other input, and that flop feeds
a second rank of copies, two at the partition level and nine in each coder, as
listed below. Every flop therefore sees the reset two cycles after the pin. The
copies are marked to be kept, since synthesis would otherwise merge them. The
coding core's copies are clocked by the free-running clock, and the core's clock
gate is open while its unit copy is low, so the core is reset together with the
rest.

.. list-table:: Reset copies and the flops they drive
   :header-rows: 1

   * - copy
     - units
     - flops
   * - port
     - partition input and output flops, event and read pipelines
     - about 220
   * - estimator
     - ``estimator``
     - 1,077
   * - unit
     - ``coder_load``, buffer and read flops of ``coder_unit``, clock gate
     - 260
   * - control
     - ``coder_control``, ``coder_ring``
     - 394
   * - lengths
     - ``coder_lengths``
     - 495
   * - mq
     - ``mq_coder``, ``mq_term``
     - 469
   * - flags, engine, write
     - three units of ``bpc_coder``
     - 320, 404, 205
   * - fetch, slots
     - ``bpc_fetch``: word slots, their columns, the left column and the column
       queue on slots, the rest on fetch
     - about 350, about 490

The estimator's copy drives the most flops. It has a single reset input, so a
further split would be made inside it.

Estimator
---------

The partition has one estimator (``estimator.sv``, of the rate partition's
design), shared by its coders. It takes the load bus from the input flops for
whichever coder is loading, and its stream leaves through the ``est_`` output
flops with ``est_coder`` added. The coder number is latched at every first
column, so it always belongs to the block being counted.

No double buffering is needed because the dispatcher never sends two blocks in
a row to one partition, and sends no first column to a partition until its
estimator's stream has ended, at most 27 cycles after a whole block's last
column. A load cut short has no last column, so it gives no stream, and the
next first column restarts the counts, for the same coder or another one.

Load
----

A column is written at address ``32s + x`` of the free half. The write address,
enable and data reach the SRAM from flops; the coding side's magnitude reads
share the same per-half flops, since a half is either loading or being coded.
The top plane is the highest set bit of the OR of all existing magnitudes, with
columns and rows past the block's size masked, so padding never counts.
``ld_first`` while a load is open restarts it in the same half, and only
``ld_last`` commits a block. A truncation point belongs to the block committed
last, because the next load into the same coder starts at least one block time
later.

Bit-plane coder
---------------

State word
~~~~~~~~~~

The two-port holds one word per four columns of a stripe, word ``8s + x/4``,
sample ``i = 4 * column + row``:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - significance of the sixteen samples
   * - 31:16
     - sign
   * - 47:32
     - coded in the significance pass of this plane
   * - 51:48, 55:52
     - significance and sign of row 3 of the stripe above, columns 0 to 3
   * - 59:56, 63:60
     - significance and sign of row 0 of the stripe below

We do not store the refined bit. A sample has been refined before exactly when
its magnitude reaches two planes above the current one, which the magnitude
column read for the decision already shows. Its 16 bits instead hold copies of
the two boundary rows, so one read gives a word's whole vertical neighbourhood
and no flops hold boundary rows. When a word leaves the engine with a new
significant sample in row 0 or row 3, a masked write updates the copy in the
word above or below; the write mask confines it to that field. The first write
to a word after a block starts writes the whole word, and reads of words not yet
written return zero, so the previous block never shows through. Coded bits are
valid only in words written by this plane's significance pass, which a flag per
word and plane parity records.

Word selection
~~~~~~~~~~~~~~

Flags in flops give, for each word and the pass being selected, whether it can
hold work:

- significance: an insignificant existing sample, and a significant sample in
  one of the nine words around it
- refinement: a sample significant before this plane (exact)
- cleanup: an insignificant sample not coded in this plane (exact)

A priority encoder picks the next flagged word. Flags change only as words leave
the engine, so a word whose flag or neighbourhood can still change waits while
a word it depends on is in flight: in a significance pass the word before it in
the stripe (when its own flag is clear) and the words above it, and the words
of the previous pass in the nine words around it. Such a word is considered at
all only while it has an insignificant existing sample. Refinement passes change
no state, so nothing waits on them.

Fetch and engine
~~~~~~~~~~~~~~~~

A word's reads start in the cycle it is picked: the column to its left when that
word is not the one before it in the engine, its own state, then the column to
its right when the next word is not certain to follow. A word is handed to
the engine once its state is in; its magnitude columns and right column follow
and are routed by a four-bit sequence number to whichever slot holds the word.
Only columns that can hold a decision are read, and in a significance pass the
open columns to their right, into which significance can spread during the pass.
Significance that spreads into a column not read (from the word before) makes
the engine ask for it, ahead of the queue. A magnitude
column is reduced to the current plane's bits, signs and refined flags before
its capture register (12 of its 64 bits), since the SRAM read path has the
slack for it. In the fetch's word slots the columns sit in registers of their
own, and a column counts only once its arrival bit is set, so a new word needs
no clearing.

The engine holds the current and the next word, each with its neighbourhood. In
every cycle it finds the first event at or after its position, or the next
word's first event when the current word has none left, forms the context from
the 3x3 window and emits one (context, decision) pair. A sign follows its
significance decision in the next cycle, and a run-length decision of 1 is
followed by two uniform decisions and the sign. A word leaves the engine without
a cycle of its own when the next word codes in the same cycle.

The selection of a pass overlaps the end of the one before. Its pass-end mark
carries the sequence number of the last word selected before it, and the engine
emits the mark when that word has left, before the first word of the next pass.
At most two passes are in flight.

MQ coder
--------

The coder has three stages. The lookup stage reads the context's state from 19
registers and its table entry, or takes the state that the interval stage is
producing when the previous decision had the same context. The interval stage
subtracts, compares, selects and normalises ``A``; the table entries of both
successor states are looked up from registered indices in the same cycle, so the
context loop closes through a select only. The code stage keeps ``C`` shifted up
to its next byte-out position, which turns every shift into wiring: a decision
adds ``Qe`` shifted by ``CT`` and crosses at most three byte-outs (the third
needs ``CT = 1``, a shift of 15 and two stuffed bytes in a row).

At a pass end the code stage's state goes to the termination unit. Setting the
bits needs no adder, because ``C | 0xFFFF`` stays at or above ``C + A`` exactly
when the low 16 bits of ``C``, inverted, are at least ``A``. Two cycles later
the unit gives the terminated length and the closing bytes.

Byte ring
---------

Bytes enter a 12-byte queue and leave as 32-bit words into the ring. The
packer's reads of the held block take the ring port in the cycle they arrive;
writes wait. The coding core stops (``go`` low) while the queue or the ring could
not take the bytes still on their way, three a cycle from the MQ output register
and three from its last decision: the queue must hold at most 6 bytes and the
block's bytes plus 6 must fit the ring less the held block. A block starts at
the word after the previous block's last.

When a block ends, the full words below its kept state's held byte still go out;
then the queue restarts at that word with the bytes below the held byte, kept
from the pass end, and the closing bytes, and writes them. Bytes coded after
the kept pass end are overwritten or lie past the segment.

Segment limit
-------------

The control keeps a pass end when its terminated length is at most ``SEG_MAX``
(1,016) and every pass end before it was kept. A pass end that is too long, or
a byte count over ``SEG_MAX`` within a pass, ends coding; pass ends already in
the MQ pipeline are still evaluated for three cycles.

The limit always acts before the ring's stall can hold a block for ever. Alone
in the ring a block has 1,024 bytes. While its byte count ``L`` is at most 1,016
it has output at most 1,015 bytes, so bytes plus 6 stay within 1,021 and the
coder runs. One more decision adds at most 3 bytes, which makes ``L`` pass
1,016 and ends coding at 1,018 bytes output, in 255 ring words. The termination
rewrites bytes from ``L - 1`` of the kept state on, at most 1,016 bytes in all.
The stall can therefore only come from a held previous block, which the packer
frees on its own. The unit test codes blocks whose lengths cross the limit by a
few bytes and blocks of full-range noise, and checks every byte.

Table, information word and reads
---------------------------------

The table holds 43 entries of 11 bits. Entry ``k`` is written when pass ``k``'s
termination comes back and is kept. A block's first pass end waits while the
previous block is held, so the table is never written while the packer may read
it; we chose this stall over a second table because a block's first pass takes
at least 256 decisions for a full block, longer than the packer normally keeps a
block. A block with no pass (all zero, or a point of 0) waits for the previous
block to be freed before it is done. Entries past the retained passes read as
zero.

.. list-table:: Read port
   :header-rows: 1

   * - address
     - content
   * - 0x000 to 0x0FF
     - segment word ``i`` of the held block, ring word ``base + i``
   * - 0x100
     - information word: zero bit-planes, retained passes, segment length,
       segment-limit flag
   * - 0x101 to 0x116
     - pass lengths, two to a word

``rr_valid`` and ``rr_data`` follow ``rd_valid`` by exactly 5 cycles: the input
flop, the ring's input flops, the SRAM access, the capture flop and the output
flop. Table and information reads delay the address instead, and read the table
in step with the SRAM access. The table cannot change in between, because it
stays held until the packer frees it after its last read.

Two-port model
--------------

The kit's model of ``fakeregfile_64x64`` has the ports of a single-port RAM,
not those of its LEF. ``macros/fakeregfile_64x64.v`` has the LEF's pins
(``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``, ``wclk``, ``wen_in``,
``waddr_in``, ``wdata_in``, ``wmask_in``). Neither the LEF nor the Liberty states
a polarity. The pin names carry no inversion mark, the Liberty's power groups
condition on ``wen_in`` and ``!wen_in`` as the kit's active-high single-port
enables do, and the kit's ``fakeregfile_32x46`` model treats ``ren_in`` and
``wen_in`` as active high, so the model does too. A mask bit of 1 writes its data
bit. A read of the word written at the same edge returns the old word; the
coder never relies on that, because a word with a write pending is not read.

Cycles
------

The cycle model counts one cycle per decision in every word with decisions and
adds fixed costs per pass and per block (``PASS_OVERHEAD`` 4 and
``BLOCK_OVERHEAD`` 24). The unit test measures the bit-plane coder from a
block's start to its last pass-end mark on its 21 blocks, all passes coded:

.. list-table:: Cycles over the decision count
   :header-rows: 1

   * - pass kind
     - passes
     - cycles a pass
   * - significance
     - 151
     - 24.7
   * - refinement
     - 151
     - 9.8
   * - cleanup
     - 172
     - 5.5
   * - all
     - 474
     - 13.0

.. list-table:: Cycles a block against the cycle model
   :header-rows: 1

   * - blocks
     - model
     - RTL
     - over the model
   * - 12 dense
     - 2,870 to 13,792
     - 3,005 to 14,100
     - 1.5% to 4.7%
   * - patch and lone sample, 31 and 43 passes
     - 3,062 to 4,123
     - 3,342 to 4,383
     - 5.1% to 9.1%
   * - 32x24, 32x14, 32x3
     - 1,300 to 8,442
     - 1,271 to 8,583
     - -2.2% to 1.7%
   * - 7x32 and 5x7
     - 2,489 and 420
     - 2,974 and 495
     - 19.5% and 17.9%
   * - all 21
     - 108,772
     - 112,514
     - 3.4%

The cost comes from words that the significance flags visit without a decision,
from waits on words in flight at the ends of sparse regions, and from the fetch
latency (about six cycles from a pick to its first decision) where passes or
sparse regions start. Narrow blocks suffer most, since every stripe is one or
two words and each waits for the stripe above. A block adds about 10 cycles
after its last pass end for the termination rewrite and the done event.

Two rules keep the significance pass's overhead down. A word whose samples are
all significant is never picked for the significance pass, even next to a word
in flight, since it can hold no decision there. And a column that can gain
significance in the pass has the open column to its right read as well, so that
significance spreading to the right finds its magnitudes already read. On the
21 blocks they take the significance pass from 36 to 24.7 cycles over its
decisions, and 114,159 cycles to 112,514. In the lane testbench's workload
run, whose blocks stop near 3.5 decisions a sample, the second rule removes
every wait for a column the engine had to ask for, and the lane takes 2.147
samples a cycle against 2.103 before.

Synthesis check
---------------

The flow's synthesis (``flow/synth.tcl``: Yosys with the speed script, LVT, RVT
and SLVT cells at SS) and OpenSTA at 1.111 ns with 33 ps of uncertainty and 5%
OCV, ideal clocks and no wires, SRAM delays derated 45% late. These figures rest
on typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cells, partition at two coders
     - 52,141, of them 8,154 flops and 188 clock gates
   * - cells without buffers and ties (the size check's count)
     - 46,226
   * - worst slack into a flop
     - +238 ps
   * - worst slack into a clock gate's enable
     - +266 ps
   * - worst path from an SRAM output
     - +429 ps
   * - ``rst_n`` to its pin flop
     - +283 ps

Paths into SRAM inputs fail in this check only through fanout (one mask flop
drives 48 two-port pins unbuffered), which placement repairs.

.. list-table:: Cells of one coder's units, synthesised with the hierarchy kept
   :header-rows: 1

   * - unit
     - cells
   * - ``bpc_fetch``
     - 6,388
   * - ``bpc_engine``
     - 3,826
   * - ``mq_coder`` with its three tables
     - 3,291
   * - ``bpc_flags``
     - 2,342
   * - ``coder_ring``
     - 2,116
   * - ``coder_lengths``
     - 1,491
   * - ``bpc_write``
     - 1,410
   * - ``mq_term``
     - 847
   * - ``coder_unit`` itself
     - 729
   * - ``coder_control``
     - 661
   * - ``coder_load``
     - 507

The shared estimator takes 9,926 cells with the hierarchy kept. From 68,202
cells with an estimator per coder, sharing it saved about 9,400, and the clock
gates, the table's delayed address and the magnitude column reduced before its
capture register about 5,400 more. The rest of the drop came with the
estimator's own area work. The unit table above is from a synthesis before the
significance pass changes of the Cycles section and the engine's decoded state
update, which together add about 300 cells.

The engine's loop from its position through the event search to the state
update of the word it codes is its longest. The sample being coded is decoded
into a one-hot word that sets significance, sign and the coded bit, which keeps
that update to a gate or two after the decode (worst slack into the engine's
word +256 ps in this check, against +214 ps with the update written as shifts).

Tests
-----

``python3 tests/unit/coder/run.py`` builds the tests with Verilator, writes the
model's stimulus and expected data into ``build/unit/coder`` (or the folder
given with ``--work``) and exits non-zero on any mismatch:

- ``mq``: the MQ coder and termination against ``model/mq.py`` on the decision
  streams of 22 blocks, every output byte and every pass end's length and
  closing bytes, with random stalls
- ``bpc``: the bit-plane coder's (context, decision) pairs and pass-end marks
  against ``model/bpc.py``, all passes of 21 blocks, with random stalls. A
  second set of 47 edge blocks of 1 to 32 samples a side, most of them a few
  words a stripe, keeps words in flight in two passes at once. It checks the
  rule of Tier-1 coder, Contexts, that a neighbour made significant earlier in
  the same pass counts, also across stripes. Its first block is 4x5 HH, where
  (3,3) becomes significant by a run in the plane-1 cleanup pass, so (2,4) and
  (3,4) must be coded in contexts 3 and 1.
- ``coder``: the partition through its ports, 49 blocks (dense, a 4x4 patch, a
  lone sample, 32x24, 32x14, 32x3, 7x32 and 5x7 edge blocks with noise in the
  padding, all-zero blocks, every truncation point of one block, segments
  crossing the limit, full-range noise), each segment, pass length and
  information word against ``model/coder.py``, every estimate beat and its
  coder number against ``model/estimator.py``, the read latency, with gaps on
  the load bus, reads held back and loads cut short, and with a whole block of
  idle load bus between blocks as the dispatcher guarantees. Two more sets
  follow. In the first, 31 small blocks (three 2x2 LL blocks and edge blocks up
  to 27x25), most at truncation point 0, finish pass 0 before their point
  arrives. Each must still leave, with no pass and an empty segment when its
  point is 0 (Matane-T1 interface, Output port). In the second, 24 dense blocks
  come in pairs and every finished block is read 2,500 cycles late, so a coder
  finishes a block at point 0 while its previous block is still held, and the
  next block in the same half receives its own point first. Header flag bit 0
  must then stay clear (Tier-1 coder, Pass lengths and the segment limit).
- ``icarus``: the partition's RTL compiles in Icarus (``iverilog -g2012``),
  which the lane's four-state check uses
