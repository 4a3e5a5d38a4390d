Matane-T1 interface
===================

Matane-T1 is one Tier-1 encoder lane. It takes quantized wavelet coefficients
as 32x32 code-blocks on its west edge, codes each block with the bit-plane coder
and MQ coder of "Parallel Heterogeneous Computing: A Case Study On Accelerating
JPEG2000 Coder" (section 2.4.3 and section 2.5.2), truncates it at a point
chosen by rate control, and sends one packet per block on an AXI4-Stream port at
its east edge. A register port on its own clock sets the rate and geometry
settings and reads status.

Coding rules and rate control are specified in Tier-1 coder and Rate control.
Everything that a testbench needs at the lane's ports and registers is given
here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 900 MHz (1.111 ns); every ``coef_`` and ``cs_`` port is
       sampled and driven on its rising edge
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin and synchronised inside
       (three ``clk`` edges)
   * - ``reg_clk``
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - register port reset, active low, asynchronous at the pin and
       synchronised inside (three ``reg_clk`` edges)

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``reg_rst_n`` for
at least 4 ``reg_clk`` cycles. Both clocks run during reset. ``coef_ready`` and
``cs_tvalid`` are low as sampled at the ninth ``clk`` edge after ``rst_n`` falls
and at every later edge while ``rst_n`` is low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - description
   * - ``coef_data``
     - in
     - 64
     - clk
     - one stripe column, four samples, row 0 of the stripe in bits 15:0, row 1
       in 31:16, row 2 in 47:32, row 3 in 63:48
   * - ``coef_tag``
     - in
     - 24
     - clk
     - block tag, read on the column with ``coef_first``
   * - ``coef_first``
     - in
     - 1
     - clk
     - marks the block's first column (column 0)
   * - ``coef_valid``
     - in
     - 1
     - clk
     - column valid
   * - ``coef_ready``
     - out
     - 1
     - clk
     - the lane accepts a column in every cycle with ``coef_valid`` and
       ``coef_ready`` high
   * - ``cs_tdata``
     - out
     - 64
     - clk
     - packet data, byte 0 in bits 7:0
   * - ``cs_tkeep``
     - out
     - 8
     - clk
     - byte enables, all ones except on a packet's last beat
   * - ``cs_tlast``
     - out
     - 1
     - clk
     - last beat of a packet
   * - ``cs_tvalid``
     - out
     - 1
     - clk
     - beat valid
   * - ``cs_tready``
     - in
     - 1
     - clk
     - a beat moves in every cycle with ``cs_tvalid`` and ``cs_tready`` high
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, high for one cycle per request
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - 
     - 1 in scan test, 0 in functional operation
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - clk or reg_clk
     - scan chain inputs, 0 in functional operation
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - clk or reg_clk
     - scan chain outputs

``SCAN_CHAINS`` is set in the RTL package (``matane_pkg``). The chains and their
clocks are listed in the integration notes.

Input port
----------

A block is exactly 256 stripe columns. Column ``c`` holds rows ``4*(c/32)`` to
``4*(c/32)+3`` of block column ``c mod 32``, so the columns run stripe by stripe
from the top, left to right in each stripe. The first column carries
``coef_first`` high and the tag. ``coef_first`` is low on the other 255 columns.

Each sample is 16-bit sign-magnitude: bit 15 is the sign (1 negative), bits 14:0
the magnitude, so a block has at most 15 magnitude bit-planes.

Tag fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 23
     - ``frame_start``
     - first block of a frame
   * - 22:21
     - ``band``
     - subband orientation: 0 LL, 1 HL, 2 LH, 3 HH
   * - 20:18
     - ``level``
     - resolution level, selects the band weight and the edge sizes
   * - 17:16
     - ``component``
     - selects the component weight
   * - 15
     - ``last_col``
     - the block is the rightmost in its subband
   * - 14
     - ``last_row``
     - the block is the bottom one in its subband
   * - 13:7
     - ``block_x``
     - block column within the subband
   * - 6:0
     - ``block_y``
     - block row within the subband

A block is 32 samples wide unless ``last_col`` is set, and 32 rows high unless
``last_row`` is set. An edge block takes its width and height from register
``EDGE`` of its level: HL and HH use the high-pass width, LL and LH the low-pass
width; LH and HH use the high-pass height, LL and HL the low-pass height. A
field of 0 means 32. Samples beyond the width or height are padding. The sender
must set them to zero. The lane never codes them and they never change the
output.

``coef_ready`` is a register. It is high while the lane's input FIFO has at
least three free entries, the core is out of reset, the configuration has landed
after the last reset of either domain (see Configuration transfer), and
``CTRL.ENABLE`` is 1. The sender may hold ``coef_valid`` high in any cycle and
may stop between any two columns.

Block alignment. After a core reset the lane drops columns until the first one
with ``coef_first``. A ``coef_first`` that arrives before the current block has
had 256 columns ends that block early: the short block is dropped, counted in
``BLOCKS_DROPPED``, and the new block starts. A block is coded only once all its
256 columns are in.

Output port
-----------

Each coded block leaves as one packet: a header of two words, the pass-length
words, and the segment. Beats are 64-bit words. ``cs_tkeep`` is ``0xFF`` on
every beat but the last. On the last beat it marks the valid bytes of the
segment from byte 0 up, and it is ``0xFF`` when the packet ends on a header or
pass-length word. ``cs_tlast`` is high on the last beat. A packet is never
interrupted by another, but ``cs_tvalid`` can be low between two of its beats.

.. list-table:: Header
   :header-rows: 1

   * - word
     - bytes
     - field
   * - 0
     - 3:0
     - sync pattern, bytes ``FF 90 4D 31`` in that order
   * - 0
     - 5:4
     - frame count, 16 bits, little-endian
   * - 0
     - 7:6
     - zero
   * - 1
     - 2:0
     - block tag as received, little-endian
   * - 1
     - 3
     - zero bit-planes, 0 to 15 (15 for a block whose samples are all zero)
   * - 1
     - 4
     - retained passes, 0 to 43
   * - 1
     - 6:5
     - segment length in bytes, little-endian
   * - 1
     - 7
     - flags: bit 0 set when the segment limit ended coding before the
       truncation point (see the coder specification)

The pass-length words follow: one 16-bit little-endian entry for each retained
pass, four to a word, entry 0 in bytes 1:0 of the first word. Entry ``k`` is the
cumulative segment length at the end of pass ``k``, as defined in the coder
specification. The last entry equals the segment length. Unused entries in the
last pass-length word are zero. A block with no retained passes has no
pass-length words and an empty segment.

The segment follows, 8 bytes to a word, byte 0 of the segment in bits 7:0 of the
first segment word. The sync pattern cannot occur inside a segment, since an MQ
codeword never holds 0xFF followed by a byte above 0x8F.

Packet order is free. Blocks leave in the order their coders finish, which is
not the input order. The header's frame count and tag identify every packet.

Frame count. The lane counts blocks with ``frame_start`` set since the last core
reset. A block that is dropped because it was cut short does not count. A block's frame count is that count including the block itself, so the
first frame after reset is frame 1, and blocks that arrive before the first
frame start after a reset carry frame count 0. The count wraps at 65,535.

Frame hold. A block with ``frame_start`` is dispatched only once every block of
the frame two back has been packed into the output buffer, since rate control
scales the new frame's budget by that frame's actual bytes. With frames of a
few blocks, or with ``cs_tready`` held low, the input FIFO then fills and
``coef_ready`` falls.

Backpressure. ``cs_tvalid`` stays high until the beat is taken. When
``cs_tready`` is held low the output buffer fills, then the coders stop at their
byte-buffer limits, then the input stops (``coef_ready`` low). No data is lost
and no output byte depends on backpressure.

Output buffer errors. The output buffer keeps each 32-bit half of a word with 7
SEC-DED check bits, data in bits 31:0 and check bits in 38:32 of the stored
half-word. Bytes 3:0 of a beat are the low half and bytes 7:4 the high half. A single-bit error is corrected on the way out and counted
in ``SEC_CORRECTED``. A double-bit error is counted in ``DED_DETECTED`` and the
word leaves uncorrected. Both counters count stored half-words, so one beat can
add two. Three or more flips whose syndrome matches no single bit are counted as
a double error. Packet boundaries and ``cs_tkeep`` never come from the
buffer, so an error never changes framing.

Register port
-------------

A transfer starts when the master drives ``reg_req`` high with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable. The lane raises ``reg_ack`` for exactly
one cycle, one or two cycles after it samples ``reg_req`` high, and drives
``reg_rdata`` in that cycle for a read. The master holds its outputs until it
samples ``reg_ack`` high and then drops ``reg_req`` for at least one cycle before
the next request. Every access completes in the register domain, whatever the
state of the core. Writes to read-only or unmapped addresses are acknowledged and
ignored. Reads of unmapped addresses return 0.

The register domain enters and leaves reset on the third ``reg_clk`` edge after
``reg_rst_n`` falls and rises. A request sampled before it enters reset is
served, and a write so served is undone by the reset. Requests sampled from then
until it leaves reset are ignored, and a request held across the end of the
reset is acknowledged at most seven ``reg_clk`` cycles after the rise.

Registers
---------

Configuration registers are read-write. Every write to one starts a transfer of
the whole configuration to the core (see Configuration transfer). Bits outside
the fields read 0 and ignore writes.

.. list-table:: Configuration
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0x00
     - ``CTRL``
     - 0: ``ENABLE``; 1: ``INJECT_ENABLE``
     - 0x1
     - ``ENABLE`` 0 holds ``coef_ready`` low; ``INJECT_ENABLE`` 1 applies
       ``INJECT`` to every packet written to the output buffer
   * - 0x04
     - ``FRAME_CAP``
     - 23:0
     - 1,300,000
     - frame byte cap, in segment bytes
   * - 0x08
     - ``BLOCKS_PER_FRAME``
     - 13:0
     - 12,960
     - blocks in a frame, for the spend curve checkpoints
   * - 0x0C
     - ``START_THRESHOLD``
     - 7:0
     - 128
     - threshold used until a histogram scan reaches the cap
   * - 0x10
     - ``INJECT``
     - 5:0 ``BIT_A``, 6 ``EN_A``, 13:8 ``BIT_B``, 14 ``EN_B``, 16 ``HALF``,
       17 ``TARGET``
     - 0
     - bits to flip (0 to 38) in the stored half-word (``HALF`` 0 low, 1
       high). With ``EN_A`` and ``EN_B`` set and ``BIT_A`` equal to ``BIT_B``,
       that bit is flipped once. ``TARGET`` 0 hits header word 1, 1 hits the
       first segment word. The first segment word is stored whole, so ``HALF``
       1 is hit even when the segment has 4 bytes or fewer. A packet with an
       empty segment has no word for ``TARGET`` 1 and is not hit.
   * - 0x20 + 4n
     - ``BAND_WEIGHT[n]``
     - 7:0 LL, 15:8 HL, 23:16 LH, 31:24 HH
     - 0
     - weights of level ``n`` (0 to 7), signed, log2 in units of 1/8
   * - 0x40
     - ``COMP_WEIGHT``
     - 7:0 component 0 to 31:24 component 3
     - 0
     - component weights, signed, log2 in units of 1/8
   * - 0x60 + 4n
     - ``EDGE[n]``
     - 4:0 low-pass width, 12:8 high-pass width, 20:16 low-pass height, 28:24
       high-pass height
     - 0
     - edge block sizes of level ``n``, 0 meaning 32

``FRAME_CAP``, ``BLOCKS_PER_FRAME``, ``START_THRESHOLD``, ``BAND_WEIGHT`` and
``COMP_WEIGHT`` are rate settings. They take effect at the first block with
``frame_start`` whose ``coef_first`` column is accepted after the transfer has
landed. The top latches them when it accepts that column, and the block and all
that follow use them. A frame-start block that is cut short latches nothing.
After a core reset, blocks ahead of the first frame start use the settings of
the configuration transfer that follows the reset. ``EDGE`` takes effect at the
first block whose ``coef_first`` column is accepted after the transfer has
landed. ``CTRL`` and ``INJECT`` take effect when the transfer lands.

.. list-table:: Status
   :header-rows: 1

   * - address
     - name
     - description
   * - 0x80
     - ``STATUS``
     - 0: core in reset; 1: configuration transfer pending; 2: a double error
       has been seen since the core reset
   * - 0x84
     - ``BLOCKS_IN``
     - blocks accepted whole
   * - 0x88
     - ``BLOCKS_DROPPED``
     - blocks dropped because they were cut short
   * - 0x8C
     - ``PACKETS_OUT``
     - packets completed on ``cs_``
   * - 0x90
     - ``BYTES_OUT``
     - segment bytes in completed packets
   * - 0x94
     - ``SEC_CORRECTED``
     - single errors corrected
   * - 0x98
     - ``DED_DETECTED``
     - double errors detected
   * - 0x9C
     - ``TRUNC_LATENCY_MAX``
     - largest truncation latency since the core reset, in ``clk`` cycles
   * - 0xA0
     - ``FRAME_COUNT``
     - the frame count of the last block accepted whole
   * - 0xFC
     - ``ID``
     - 0x4D543101

Counters are 32 bits wide, wrap, and clear on a core reset. Status is mirrored
into the register domain. A read returns the last snapshot that has crossed,
which is at most 64 ``clk`` cycles plus 4 ``reg_clk`` cycles old. After a
register reset, reads return the last snapshot that crossed before it until the
first one after it has crossed, at most 7 ``reg_clk`` cycles after ``reg_rst_n``
rises. Such a read can be older than the bound above by the length of the
reset. Every counter and ``STATUS.2`` come from the snapshot whole, never half
old and half new. ``STATUS.0`` and ``STATUS.1`` are the register domain's own
and are read as they stand. Two reads can return two snapshots, so counters read
one after the other (``PACKETS_OUT`` and ``BYTES_OUT``, for example) agree only
once traffic has stopped for longer than the snapshot's age.

Truncation latency is counted from the cycle in which a block's last column is
accepted on ``coef_`` to the cycle in which its truncation point reaches the
coder. It must be at most 60 cycles.

Configuration transfer
----------------------

The register domain holds the configuration. A transfer copies all of it to the
core with a request that crosses through a synchroniser while the data is held
still. A write during a transfer is kept, and one more transfer follows when the
current one ends, so the core always ends with the last values written. When
either reset ends, the register domain sends the whole configuration once, and
``coef_ready`` stays low until that transfer has landed in the core.
``STATUS.1`` is high from a write (or the end of a reset) until the transfer that
carries it has landed.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Empties the lane: the input FIFO, the coders, the rate partition's
       histograms and thresholds, the output buffer and the counters. Holds
       ``coef_ready`` and ``cs_tvalid`` low. An open ``cs_`` packet is abandoned
       without ``cs_tlast``, so the frame DMA's stream port must be reset with
       ``rst_n``. The register domain keeps its values, answers every access,
       and sends the configuration again when the core leaves reset.
   * - ``reg_rst_n`` alone
     - Restores the configuration registers to their reset values and sends
       them to the core. The core goes on coding. ``coef_ready`` is low from
       the end of the reset until the transfer has landed. Rate settings then
       take effect at the next frame start.
   * - both
     - as both rows above

Neither reset alone causes a false configuration transfer or a lost one.

Requests that meet
------------------

Where two requests can meet on one register, field or resource, the table gives
the outcome, or says that the order is free. The last column names the lane
testbench's run that checks it (``+test=NAME``), or says that none does. Every
run also checks every packet byte for byte, matched by epoch, frame count and
tag, so an order that is free never fails a run.

.. list-table:: Register port and configuration
   :header-rows: 1
   :widths: 24 50 26

   * - requests
     - outcome
     - bench run
   * - a configuration write while a transfer is in flight
     - The write is kept and one more transfer follows, so the core ends with
       the last values written. ``STATUS.1`` stays 1 until that transfer has
       landed.
     - every run: each phase writes its words back to back, each within the
       transfer of the one before, and waits for ``STATUS.1``
   * - a read of ``STATUS`` as a transfer lands
     - ``STATUS.1`` reads 1 from a write's acknowledge until the transfer that
       carries it has landed. A read that returns 0 means that every write
       acknowledged before it has landed in the core.
     - every run (polls ``STATUS.1`` after each phase's writes);
       ``back_to_back`` polls it in mid-traffic
   * - a rate setting written while a frame is coded
     - The frame's remaining blocks keep the old settings. The new ones serve
       from the first block with ``frame_start`` accepted after the transfer
       has landed.
     - ``first_frame`` (``FRAME_CAP`` and weights rewritten in the middle of a
       frame), ``back_to_back`` (written during a one-block frame held in the
       input FIFO)
   * - a rate setting landing as a ``frame_start`` column is accepted
     - If ``STATUS.1`` reads 0 before the column is offered, the new settings
       serve that frame. If the write is made after the column has been
       accepted, they serve the next frame. In between the order is free, and
       the frame uses one whole set, old or new, never a mix, because every
       setting is latched in one cycle from one transfer.
     - none inside the free window; ``back_to_back`` checks that its write
       landed before the next block and that landing one block earlier would
       change a packet
   * - ``EDGE`` written while blocks are in flight
     - A block keeps the size it took at its ``coef_first`` column. The new
       sizes serve from the first ``coef_first`` column accepted after the
       transfer has landed.
     - ``reset_reg`` (``EDGE`` returns to its default by a register reset in
       mid-traffic); no run writes ``EDGE`` in mid-traffic otherwise, and none
       has an edge block in flight as it lands
   * - ``CTRL.ENABLE`` cleared in the middle of a block
     - ``coef_ready`` falls once the transfer has landed. The open block stays
       open and goes on when ``ENABLE`` returns, and no column is dropped.
     - none; ``reset_reg`` clears ``ENABLE`` with the input drained
   * - ``INJECT`` or ``CTRL.INJECT_ENABLE`` landing while a packet is written
     - A packet is hit when its target word (header word 1, or the first
       segment word) is written while injection is on. For the packet being
       written as the transfer lands, the order is free, and the counters count
       what was hit.
     - ``reset_reg`` (injection turned off by a register reset in mid-traffic;
       the bench reads ``SEC_CORRECTED`` for that phase); ``ecc`` drains before
       each change
   * - a read of a counter as it changes
     - The read returns one snapshot's value of the counter, whole.
     - none; the bench reads counters only after traffic has settled
   * - a write to a read-only or unmapped address
     - Acknowledged and ignored. A read of an unmapped address returns 0.
     - ``reset_reg``

.. list-table:: Resets
   :header-rows: 1
   :widths: 24 50 26

   * - requests
     - outcome
     - bench run
   * - ``rst_n`` alone while columns arrive and blocks are coded
     - As in Resets. The lane drops columns until one with ``coef_first``,
       and ``coef_ready`` stays low until the configuration has landed.
     - ``reset_core`` (reset at column 100 of a block while the sender runs
       on)
   * - register accesses during ``rst_n`` and in the first ``reg_clk`` cycle
       after it
     - Every access completes in the register domain. ``STATUS.0`` reads 1.
       Writes are kept and reach the core when it leaves reset. A read right
       after the reset returns the programmed value.
     - ``reset_core``
   * - ``rst_n`` while a ``cs_`` packet is open
     - The packet ends without ``cs_tlast`` and is not resent.
     - none is built to place the reset inside a packet; ``reset_core`` lets
       packets of the first epoch be lost
   * - ``reg_rst_n`` alone while columns arrive and blocks are coded
     - As in Resets. The core goes on coding, and ``coef_ready`` is low until
       the defaults have landed.
     - ``reset_reg`` (reset at column 100 of a block)
   * - a request held across the end of ``reg_rst_n``
     - As in Register port: ignored until the register domain leaves reset,
       then served once.
     - ``reset_reg`` (a read of ``CTRL``, which returns its default); a write
       held across it is not tried
   * - both resets together
     - As both rows of Resets.
     - every run starts so, with no traffic; none in mid-traffic

.. list-table:: Data ports and shared resources
   :header-rows: 1
   :widths: 24 50 26

   * - requests
     - outcome
     - bench run
   * - ``cs_tready`` held low across a frame boundary
     - Packets of both frames leave in the order their coders finish. The
       output buffer fills, then the coders stop at their byte-buffer limits,
       then ``coef_ready`` falls. No data is lost, and no byte depends on
       backpressure.
     - ``backpressure`` (its second frame starts while ``cs_tready`` is held
       low)
   * - ``cs_tready`` held low while a frame start waits for the frame two
       back (frame hold)
     - The frame-start block waits at the head of the input FIFO until every
       block of that frame has been packed into the output buffer, which with
       ``cs_tready`` low waits for room. The input FIFO then fills and
       ``coef_ready`` falls.
     - none with ``cs_tready`` low; ``back_to_back`` backs the frame hold up
       with ``cs_tready`` high
   * - ``cs_tready`` falling on the last beat of a packet
     - The beat, with ``cs_tlast`` and ``cs_tkeep``, holds until it is taken.
     - every run checks that a beat holds; ``ecc``, ``partial``, ``sparse``
       and ``backpressure`` drive ``cs_tready`` at random
   * - two coders finishing in one cycle
     - Their packets leave one after the other, each whole. The order between
       them is free. Two coders of one partition report one a cycle, the lower
       coder first.
     - none is built for it; the packer's unit test finishes four coders, one
       in each partition, in one cycle
   * - a coder's release and a new block for it in one cycle
     - Both are counted. The coder can take the next block a cycle later, so
       a block's first column waits at most one cycle for it. Which coder takes
       a block is free and not seen at the ports.
     - none is built for it
   * - a frame's histogram scan and the next frame's accumulation
     - Each uses its own macro and valid vector, and truncation points are
       exact.
     - ``back_to_back`` (frames of two blocks at full input rate)
   * - a ``coef_first`` before the open block has 256 columns
     - As in Input port: the short block is dropped and counted, and the new
       block starts.
     - ``reset_core``
   * - an error in both halves of one beat
     - Each half counts, so the beat adds two.
     - none; ``ecc`` injects into one half at a time
