Top design
==========

The top (``matane_lane``) holds everything between the lane's pins and the
five partitions: the input stage and dispatcher on the west side, the packer,
output buffer and codestream skid buffer on the east side, the register block
on ``reg_clk``, and the reset synchronisers and distribution. The behaviour at
the pins is the one in Matane-T1 interface, and the partition ports are those
of Partition interfaces. We give the pipelines, the choices those pages leave
to the top, and what we ran.

.. list-table:: Units
   :header-rows: 1

   * - module
     - instance
     - clock
     - what it does
   * - ``lane_input``
     - ``u_input``
     - clk
     - pin flops, ``coef_ready``, block alignment, frame count, block size,
       rate settings latched at frame starts
   * - ``lane_dispatch`` with ``lane_column_fifo``
     - ``u_dispatch``
     - clk
     - 8-entry column FIFO, coder choice, credits, frame hold, load bus
   * - ``lane_tag_table``
     - ``u_tag_table``
     - clk
     - tag and frame count of every whole block a coder holds
   * - ``lane_latency``
     - ``u_latency``
     - clk
     - truncation latency and its largest value
   * - ``lane_packer``
     - ``u_packer``
     - clk
     - finished-coder queue, partition reads, packet words
   * - ``lane_output_buffer``
     - ``u_output_buffer``
     - clk
     - two ``sram_2048x39``, SEC-DED, error injection, descriptors, reads
   * - ``lane_stream_out``
     - ``u_stream_out``
     - clk
     - two-entry skid buffer on the ``cs_`` pins, packet counters
   * - ``lane_registers``
     - ``u_registers``
     - reg_clk
     - register port, configuration registers, status mirror
   * - ``lane_core_config``
     - ``u_core_config``
     - clk
     - core side of both crossings, configuration as landed, status snapshot
   * - ``lane_reset``
     - ``u_reset``
     - both
     - ``sync_reset`` per domain and the registered reset distribution

Input stage
-----------

Every ``coef_`` input goes straight into a flop with no gate in front of it,
and these pin flops are fenced beside their pins. ``coef_valid`` is no
exception: its flop is qualified afterwards by a copy of the ``coef_ready``
that stood on the pin at that edge. ``coef_ready`` is a flop whose input is the
FIFO occupancy compared with 5, ``CTRL.ENABLE``, the landed flag and the reset.
No partition state reaches it. Three free entries are needed because three
columns can still arrive that the occupancy does not yet show: the one in the
pin flops, the one accepted in the current cycle, and the one accepted while
the new ``coef_ready`` is on the pin.

Behind the pin flops sits the column register, one cycle later, which writes
the dispatcher FIFO and counts as one of its entries. It is placed freely, so
the wire from the fence to the FIFO in the channel gets a cycle of its own.
Between the pin flops and anything else there are only fanout buffers and one
or two gates, except for the pick of the ``EDGE`` fields (see below), which is
five gates deep.

The stage keeps its own block state, so that everything the interface says
about alignment is decided before the FIFO. It works on the column register:

- a column with ``coef_first`` opens a block; columns without it are kept only
  while a block is open, so after a core reset, or after a whole block, columns
  are dropped until the next ``coef_first``
- the 256th column closes the block as whole; it counts in ``BLOCKS_IN``, and
  its frame count is the running count plus one when the block's tag had
  ``frame_start``
- a ``coef_first`` while a block is open counts the open block in
  ``BLOCKS_DROPPED``; the dispatcher sees the same thing at the FIFO head and
  drops it there

The compare with column 255 is kept in a flop beside the column count, so the
last-column flag that the dispatcher reads is two gates deep.

The block size comes from ``EDGE`` of the tag's level. The width and height
fields of the tag's level and band are picked from the pin flops as the first
column is accepted, and decremented behind the column register to width and
height less one (a field of 0 gives 31 through the 5-bit decrement). The rate
settings (``FRAME_CAP``, ``BLOCKS_PER_FRAME``, ``START_THRESHOLD``,
``BAND_WEIGHT``, ``COMP_WEIGHT``) are latched in the same cycle as the pick
when the tag has ``frame_start``, and once after a core reset when the
first configuration lands. The dispatcher takes them over only when the
frame-start block's last column is pushed into the FIFO (``rate_confirm``), so
a frame-start block that is cut short latches nothing and the blocks behind it
keep the settings of the last frame start accepted whole. A later frame start
can be accepted in that cycle at the earliest, so the input stage still holds
the right settings then.

The weights go out on the load bus from the dispatcher's copy. The frame-start
block's own first column, which leaves before the copy is taken over, selects
its weight from the input stage's settings instead. Only the first column's
weight is used, since the estimator latches it there. The cap, block count and
start threshold reach the rate partition's ``cfg_`` ports in the same cycle as
the weights. The rate partition latches them at the frame-start block's first
estimate beat, which comes after that block's last column, while the previous
frame start's beat went out at least 256 cycles before, so even one-block
frames see their own values.

Dispatcher
----------

A FIFO entry is 100 bits: the column, ``first``, ``last`` and a 34-bit side
field. The side field carries the tag and block size on a first column, and the
frame count and acceptance time on a last column. The frame count lies under
the tag's low bits, so the frame-start bit that the dispatch decision reads
never passes through the frame count's increment. Only whole blocks are 256
columns long, so a last column never shares the FIFO with another.

The FIFO is the column register and eight stored entries, and holds at most
eight columns in all:

- the head is the oldest stored entry, or the column register while nothing is
  stored, so an empty FIFO adds no cycle and the dispatch decision starts from
  flops through the read multiplexer
- every pushed column is written at the write index, which is always free when
  a column is pushed; the index moves only when the column stays, so the entry
  clock gates never wait for the dispatch decision

A first column at the head needs a coder. Each coder has a credit count (2 at
reset, one per load-buffer half, returned by ``rel_``) and a count of blocks it
holds for the packer (at most 3, returned by the packer's free). The choice is
round robin over slots that take the partitions in turn (slot ``s`` is coder
``s/4`` of partition ``s mod 4``), from the slot after the last one chosen. No
coder of the last block's partition is a candidate, because the partition's one
estimator is counting or emitting that block. A block cut short leaves no
stream, so the partition of the last whole block is also kept out for 31 cycles
after that block's last column leaves the FIFO (``stream_wait``). The
estimator's stream ends at most 27 cycles after the partition samples the last
column, two cycles after it leaves here, so a first column that follows a
whole block into the same partition leaves at least 33 cycles after it and
reaches the estimator after the stream has gone. The estimator's coder number
and block settings, and so every truncation point, therefore stay with the
block they belong to. Without blocks cut short, blocks are 256 columns apart and
the wait never binds. The choice is computed every cycle
from registered state and registered itself; the cycle after a block starts it
is stale and the next first column waits one cycle. Columns other than the
first never wait.

A block cut short by an early ``coef_first`` has already sent some columns to
its coder. We send and abandon: the dispatcher gives back that coder's credit
and held count, and the coder discards the open load at its next ``ld_first``
("Partition interfaces", load commit and abandon rule). Nothing of the block
reaches the tag table, the rate partition or the output.

Frame hold. The dispatcher counts, for each frame count modulo 4, the blocks it
has dispatched whole whose ``act_`` return the packer has not yet sent. A
first column with ``frame_start`` waits at the head while the frame two back
(the frame of the last whole block, less one) still has blocks out.

The load bus has two register stages after the FIFO head:

- stage A holds the column, target partition and coder, flags, size, band and
  the weight indices (level and band, component)
- stage B drives the ``ld_`` ports, with one ``ld_valid`` per partition and the
  rest shared; it selects the band and component weights from the active rate
  settings and adds them, sign-extended, into the 10-bit ``ld_weight``

A block's last column reaches ``ld_last`` four cycles after it was accepted on
``coef_`` and the coder's input flop one cycle later.

On the dispatch of a last column the block's tag (kept from its first column),
frame count and acceptance time are committed to the tag table and the latency
unit. The tag table keeps three entries per coder, in block order, because a
coder can hold one block waiting for the packer, one being coded and one
loaded. Its entries are written through clock gates.

Truncation latency
------------------

The acceptance time is the cycle in which the last column sits in the pin
flops, one after its acceptance. The top samples ``tp_valid`` and ``tp_coder``
of the rate partition in flops of its own, in the same cycle as the coder
partition's input flops, and takes the latency as the current cycle less the
acceptance time plus one. Up to four points a cycle are handled: four
subtractions, two pairwise maxima and one compare with the held maximum, each a
register stage. Times are 16 bits wide.

Packer
------

Finished coders queue in order of their ``dn_`` pulses, several in one cycle
in partition order. For each one the packer:

#. reads the information word (0x100) and waits for its response; responses
   are taken by ``rr_valid``, so any fixed read latency works
#. waits until the output buffer has room for the whole packet (2 header
   words, one word per four passes, one per eight segment bytes, at most 140)
   and a descriptor entry is free
#. writes the two header words, with the tag and frame count from the tag
   table
#. reads the pass lengths (0x101 up, one word per two passes) and then the
   segment (0x000 up, one word per four bytes), one read a cycle
#. pairs the 32-bit responses into 64-bit words and writes them; each section
   closes an odd count with a zero high half, pass entries past the pass count
   and segment bytes past the length are written as zero
#. once every response is in, pushes the packet's descriptor and sends ``fr_``
   to the coder and ``act_`` (segment length, frame count modulo 4) to the
   rate partition

Read requests and frees drive one ``rd_valid`` and ``fr_valid`` per partition
from flops, with the coder and address shared.

Output buffer
-------------

The two 2048x39 macros sit side by side, the low half of each 64-bit word in
one and the high half in the other. Each half is stored with 7 check bits of a
Hsiao (39,32) code: the columns are the weight-3 patterns of 7 bits in
ascending order less 0x23, 0x4C and 0x70, which leaves rows of 13 and 14 ones.

- The macro has one port. A write always takes it, and reads take the other
  cycles. Its inputs come from flops, and its outputs go into flops before the
  decoder, because its typical-only timing is derated 45% at the slow corner.
- Error injection flips the named bits (0 to 38, a bit named twice flips once,
  a number above 38 flips nothing) of header word 1 or of the first segment
  word of every packet, after the check bits are formed.
- Packet length and the last beat's byte count come from a 16-entry
  descriptor FIFO in flops, never from the SRAM. Sixteen of the longest packets
  fill the 2048 words, so either limit can be the one that holds the packer.
- The decoder corrects a single error (a check-bit error leaves the data as it
  is) and counts it; a nonzero even syndrome, or an odd one that matches no
  column, counts as a double error and the word leaves as stored. Counts are per
  half-word and are added a cycle after the decode.
- A read is issued only while the words in flight and in the skid buffer are
  fewer than two. That gives up to 0.4 words a cycle, about 26 bits, while the
  default ``FRAME_CAP`` at 120 frames a second is 1.4 bits a cycle.

Codestream pins
~~~~~~~~~~~~~~~

The skid buffer is two entries written in turn and read in turn. ``cs_tready``
moves only the valid bits and the read pointer, and the pins see one 2:1 mux
after the entries. ``PACKETS_OUT`` and ``BYTES_OUT`` count at the beat with
``cs_tlast``.

Register block and crossings
----------------------------

The register port samples the request in flops, and the acknowledge and read
data leave from flops one cycle later. A request stays served until the master
drops it. The configuration registers and the status mirror sit on
``reg_clk``; reads never wait for the core.

Both crossings are toggle handshakes with the data held still.

- Configuration. A write sets ``pending``. When ``pending`` is set, or the
  core reports that it needs a configuration, and the previous acknowledge has
  returned, the register side loads a 512-bit snapshot of all configuration
  registers through a clock gate and toggles the request one cycle later. The
  core captures the snapshot when its synchronised request differs from its
  acknowledge, and toggles the acknowledge. A write during a transfer leaves
  ``pending`` set, so one more transfer follows. ``STATUS.1`` is ``pending``,
  the core's need, or a transfer not yet acknowledged.
- Status. The core loads a snapshot of its counters whenever the previous one
  has been acknowledged and toggles its request a cycle later; the register
  side copies it. A read returns a snapshot at most about 6 ``clk`` and 6
  ``reg_clk`` cycles old (67 ns), inside the interface's bound. While the
  register side is in reset the handshake stops. After it, the register domain
  runs from the third ``reg_clk`` edge, the core sees it two ``clk`` edges later
  and sends a snapshot within two more, and the copy loads it three ``reg_clk``
  edges after the register domain left reset: on the sixth edge after
  ``reg_rst_n`` rises, the seventh if the reset synchroniser misses the first
  edge.

Resets. The core side of both handshakes is cleared only by the register
domain's reset (its synchronised reset state), never by ``rst_n``, so a core
reset alone cannot drop or fake a transfer. The core keeps a ``needs_config``
flag, set by a core reset or a register-domain reset and cleared by a capture
outside the core reset; the register side sends whenever it sees the flag, so a
core reset shorter than a ``reg_clk`` period still gets its configuration.
``coef_ready`` needs the landed flag, which is the same flag inverted. A
register reset alone clears the register side and, through the synchronised
reset state, the core's handshake; the core keeps its configuration until the
defaults land. A capture during a reset carries a snapshot the registers held,
so it is never false; the unit test checks every capture against the values
written.

The status copy has no reset of its own, so a read after a register reset
alone returns the last snapshot that crossed before it. During a register reset
the copy is cleared only while the core reports every status source zero
(``status_clear``, a level through a synchroniser), as after a core reset. That
is what gives the copy a value at power-up, before the first snapshot crosses.
The synchroniser of the core's running level has no reset either, so
``STATUS.0`` never shows a core reset that is not there.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``cfg_req``
     - reg_clk
     - clk
     - ``sync_bit`` (``u_core_config.u_sync_cfg_req``)
   * - ``reg_domain_rst_n``
     - reg_clk
     - clk
     - ``sync_bit`` (``u_core_config.u_sync_reg_running``)
   * - ``sts_ack``
     - reg_clk
     - clk
     - ``sync_bit`` (``u_core_config.u_sync_sts_ack``)
   * - ``snap_*``
     - reg_clk
     - clk
     - held data, captured by a clock gate enabled from ``cfg_req``
   * - ``cfg_ack``, ``needs_config``, ``status_clear``, ``east_rst_n``,
       ``sts_req``
     - clk
     - reg_clk
     - ``sync_bit`` (``u_registers.u_sync_*``)
   * - ``sts_*``
     - clk
     - reg_clk
     - held data, captured when ``sts_req`` has toggled
   * - ``rst_n``, ``reg_rst_n``
     - pins
     - clk, reg_clk
     - ``sync_reset`` (``u_reset.u_sync_core``, ``u_reset.u_sync_reg``)

Resets
------

``sync_reset`` is two flops on the pin with no reset of their own, so reset
asserts and releases on a clock edge. One more flop per partition, and one each
for the west and east halves of the top, follows it. The top's halves leave
reset in the same cycle, and the partitions two cycles later, since each
registers its reset at the pin and spreads it through one more rank of copies.
Nothing reaches a partition in those two cycles, because ``coef_ready`` stays
low until the configuration has landed. The register domain has one such flop
too.
Flops that need a reset have a synchronous one; data flops behind valid bits
have none.

Clock gates and simulation
--------------------------

Registers that load rarely are written through ``clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``: the configuration
registers (one gate each, open during reset to load the reset value), both
snapshots, the configuration as landed, the latched and active rate settings,
the status mirror, the FIFO entries, the tag table entries, the latency
stamps, the descriptors and the skid buffer's data, 87 gates in all.
A gate replaces the hold multiplexer of every flop behind it.

- Verilator 5.046 (``--binary --timing``) simulates the kit's ICG from
  ``asap7sc7p5t_SEQ_RVT_TT_220101.v``. Its specify blocks are ignored (warning
  ``SPECIFYIGN``) and its latch primitive works. The unit tests use it.
- signoff's bench does not read the kit's Verilog. It writes its own cell
  models from the Liberty (an ``always_latch`` ICG) into its build folder and
  compiles them with the design, so RTL with the ICG needs no model listed.
- With either model, a flop on ``clk`` that feeds a gated flop is captured
  with its old value, as in silicon. A value that a testbench's initial block
  changes on the same clock edge is seen new by the gated flop. Every lane port
  therefore lands in a plain flop before anything gated, and unit tests pass
  their stimulus through a flop where it meets a gated register.
- The kit's ``fakeram7_2048x39.v`` ORs a write into the old word, so the unit
  tests use a plain model of their own.

Scan
----

The partitions' chains sit on the lane's ``scan_in`` and ``scan_out`` in the
order nw, ne, sw, se (``CODER_SCAN_CHAINS`` each), then the rate partition
(``RATE_SCAN_CHAINS``), then the top's own: ``TOP_CLK_CHAINS`` on ``clk`` and
the last bit on ``reg_clk``. The top's own chains are stitched after synthesis,
so the RTL ties their outputs low and leaves their inputs unread.

Synthesis check
---------------

We synthesised the top alone with the partitions as black boxes (Yosys
``read_slang``, RVT SS Liberty, Han-Carlson adders, ABC at 1.111 ns). With
Yosys's default ripple adders the 32-bit status counters missed by about 20 ps,
so the flow needs a parallel-prefix adder map. We then placed it
roughly in a 200 um square with OpenROAD (global placement, ``repair_design``,
``repair_timing`` with 150 ps of margin), and timed it at SS with ideal clocks,
5% OCV, 33 ps uncertainty, the SRAM derated 45% and the pin delays of the
interface. Scan flops, clock trees and the real floorplan were not in it, so
the figures are estimates.

.. list-table:: Results
   :header-rows: 1

   * - figure
     - value
   * - cells (without the partitions and SRAMs)
     - 15,250
   * - flops
     - 6,766
   * - clock gates
     - 87
   * - worst setup slack after repair
     - +85 ps (``BYTES_OUT`` adder)
   * - worst setup slack before timing repair
     - -209 ps (unbuffered fanout)
   * - ``coef_ready`` pin path
     - +163 ps (195 ps used of 358)
   * - ``cs_tdata`` pin path
     - +153 ps (425 ps used of 578)

The top is 1.7 times the plan's 9,000 cells. Most of it is storage that the
interface asks for: 2,204 flops of configuration (registers, held snapshot and
core copy of 512 bits each, latched and active rate settings of 334 each), 800
in the column FIFO, 960 in the tag table, and 450 of status on the two sides of
the crossing.

Input stage timing
~~~~~~~~~~~~~~~~~~

With the ``coef_`` flops fenced beside their pins, placement missed on two paths
of the top's own: the tag's level bits into the FIFO head through the block-size
pick, decrement, side field and bypass (-234.4 ps, 18 levels), and
``coef_valid`` into its flop through the valid and reset gate (-44.6 ps). The
column register and the pin flop of ``coef_valid`` above are the fix. We timed
the synthesized netlist (Yosys, ABC at 1.111 ns) in OpenSTA at SS with the
functional SDC, ideal clocks and no wires, the partitions as black boxes.
Placement has not been run on it.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - worst from the pin flops
     - +526.3 ps, 13 levels (``in_tag[19]`` to the FIFO head)
     - +752.6 ps, 8 levels with 3 buffers (``in_tag[18]`` to the picked
       ``EDGE`` field)
   * - pin flops to the column register, other bits
     - no such stage
     - +883 ps or more, at most 4 levels
   * - ``coef_valid`` to its flop
     - +303.8 ps, 1 gate
     - +340.8 ps, no gate
   * - column register into the dispatcher
     - no such stage
     - +495.2 ps, 16 levels (``col_first`` to a credit count)
   * - dispatch decision (credit, held and frame counts)
     - +481.7 ps, 15 levels (from the frame counts)
     - +436.6 ps, 16 levels (read index through the read multiplexer)
   * - worst register to register of the top
     - +439.7 ps, 14 levels (``PACKETS_OUT``)
     - +433.4 ps, 16 levels (``TRUNC_LATENCY_MAX``)

The dispatch decision lost 45 ps because it now reads the stored head through
the read multiplexer, but it stays inside the channel. The load bus and the
truncation latency keep their cycles: a last column still reaches ``ld_last``
four cycles after its acceptance, and the lane bench gives the same figures as
before (2.147 samples per cycle, 35 cycles of truncation latency). The top has
14 flops more and one clock gate less.

Unit tests
----------

``tests/unit/top/run.sh`` builds and runs them with Verilator and exits
non-zero when one fails.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
   * - ``secded_tb``
     - column weights and row balance; 40 words, each with every single and
       double error of 39 bits
   * - ``registers_tb``
     - defaults, read back, writes during a transfer, status age; core reset
       alone (short, during a write, and long with an access in the first
       ``reg_clk`` cycle after it), register reset alone during a transfer and
       idle with a request held across its end, both together; every capture
       against the values written, no transfer while idle; a read of each
       status register held across a register reset's end returns a value that
       a snapshot held
   * - ``dispatch_tb``
     - core reset at column 100 with the sender running on, a block cut at
       column 50, one of a single column, two frame-start blocks cut after 12
       columns (ahead of the first frame start after the reset and inside a
       frame), and two runs of four single-column blocks after a whole block;
       every coder load whole and in order, no partition twice in a row, none
       given a first column within 27 cycles of a whole block's last column,
       halves and held blocks within bounds,
       credits all returned, tags and frame counts, sizes and weights, rate
       settings latched at a frame start's acceptance and served from a whole
       frame start only, frame hold, load latency,
       ``TRUNC_LATENCY_MAX`` against points returned 30 to 36 cycles after
       ``ld_last``
   * - ``packer_tb``
     - 60 packets through a stopped then random ``cs_tready``, the buffer
       filled, empty and one-byte segments, 43 passes and 1,016 bytes; double
       errors in header word 1 (both halves) and in the first segment word,
       single errors corrected; framing, keep, counters, ``fr_`` and ``act_``
