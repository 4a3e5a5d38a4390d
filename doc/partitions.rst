Partition interfaces
====================

The lane is built as four coder partitions (``coder_part``: ``u_coder_nw``,
``u_coder_ne``, ``u_coder_sw``, ``u_coder_se``), one rate partition
(``rate_part``: ``u_rate``) and the top (``matane_lane``). Partition numbers are
0 for nw, 1 for ne, 2 for sw and 3 for se. A coder partition holds
``CODERS_PER_PARTITION`` coders (``C``, set in ``matane_pkg``). Coder ``k`` of
partition ``p`` is lane coder ``p*C + k``.

Every partition input is a flop at the pin with no logic before it. Every output
leaves a flop and is driven by one buffer placed at the pin inside the
partition, so a path between partitions is flop, buffer, wire, flop. The port
buffers come in with the closing run, and the partitions signed off so far drive
their outputs straight from the flops. The scan ports and the test controls are
the exceptions to the flop at the pin. All partition signals are on
``clk``. ``rst_n`` of a partition is a synchronous active-low reset driven by a
flop of the top's reset distribution.

Widths below use ``CW`` for the coder index (``$clog2(C)``, at least 1) and
``EST_BITS`` for the estimate word, both in ``matane_pkg``.

Coder partition
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronous reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable (also the clock gates' test enable), test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``CODER_SCAN_CHAINS`` each
     - scan chains, stitched after placement
   * - ``ld_valid``
     - in
     - 1
     - a load-bus column for this partition
   * - ``ld_coder``
     - in
     - CW
     - target coder within the partition
   * - ``ld_first``, ``ld_last``
     - in
     - 1 each
     - column 0 and column 255 of the block
   * - ``ld_data``
     - in
     - 64
     - the stripe column, as on ``coef_data``
   * - ``ld_width``, ``ld_height``
     - in
     - 5 each
     - block width and height less one, valid with ``ld_first``
   * - ``ld_band``
     - in
     - 2
     - subband orientation, valid with ``ld_first``
   * - ``ld_weight``
     - in
     - 10
     - signed log2 weight in units of 1/8 (band plus component), valid with
       ``ld_first``
   * - ``ld_frame_start``
     - in
     - 1
     - the tag's frame-start flag, valid with ``ld_first``
   * - ``rel_valid``, ``rel_coder``
     - out
     - 1, CW
     - a coder has freed one half of its load buffer
   * - ``est_valid``, ``est_first``, ``est_last``, ``est_coder``, ``est_data``
     - out
     - 1, 1, 1, CW, EST_BITS
     - estimate stream to the rate partition (format in the rate
       specification)
   * - ``tp_valid``, ``tp_coder``, ``tp_passes``
     - in
     - 1, CW, 6
     - truncation point from the rate partition: passes to retain
   * - ``dn_valid``, ``dn_coder``
     - out
     - 1, CW
     - a coder has finished a block, whose segment and information words are
       now readable
   * - ``rd_valid``, ``rd_coder``, ``rd_addr``
     - in
     - 1, CW, 9
     - packer read request
   * - ``rr_valid``, ``rr_data``
     - out
     - 1, 32
     - read response, a fixed number of cycles after the request
   * - ``fr_valid``, ``fr_coder``
     - in
     - 1, CW
     - the packer has finished with the coder's last finished block

Read address map, per coder:

.. list-table::
   :header-rows: 1

   * - address
     - content
   * - 0x000 to 0x0FF
     - segment word ``i``: segment bytes ``4i`` to ``4i+3``, byte ``4i`` in
       bits 7:0
   * - 0x100
     - information: 3:0 zero bit-planes, 9:4 retained passes, 20:10 segment
       length, 21 segment-limit flag
   * - 0x101 to 0x116
     - pass lengths, entry ``2i`` in bits 15:0 and ``2i+1`` in bits 31:16 of
       word ``0x101+i``

A load is open from ``ld_first`` to ``ld_last``, and only ``ld_last`` commits it.
An ``ld_first`` for a coder whose load is open abandons that load and starts the
new block in the same half, with the estimator's counts cleared. An abandoned
load gives no ``rel_``, ``est_`` or ``dn_`` event, and the top returns its credit
itself.

A coder raises ``dn_valid`` once per block. The top keeps the finished coders
in a FIFO and packs them in that order. The block stays readable until
``fr_valid`` names its coder, which frees its byte-buffer space and pass-length
table.

Rate partition
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronous reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, ``RATE_SCAN_CHAINS`` each
     - scan
   * - ``est_valid``, ``est_first``, ``est_last``
     - in
     - 4 each
     - estimate streams, bit ``p`` from coder partition ``p``
   * - ``est_coder``
     - in
     - 4*CW
     - coder index, partition ``p`` in bits ``p*CW`` up
   * - ``est_data``
     - in
     - 4*EST_BITS
     - estimate words, partition ``p`` in bits ``p*EST_BITS`` up
   * - ``tp_valid``
     - out
     - 4
     - truncation point for partition ``p``
   * - ``tp_coder``, ``tp_passes``
     - out
     - 4*CW, 4*6
     - target coder and passes to retain, by partition
   * - ``act_valid``, ``act_frame``, ``act_bytes``
     - in
     - 1, 2, 11
     - a block's actual segment length and the low bits of its frame count,
       from the packer
   * - ``cfg_frame_cap``, ``cfg_blocks_per_frame``, ``cfg_start_threshold``
     - in
     - 24, 14, 8
     - rate settings as landed in the core; the rate partition latches them
       at each frame start

``tp_valid`` and ``tp_coder`` also go to the top, which measures truncation
latency.

Top
---

The top holds the input stage, the dispatcher with its credit counters and the
per-coder tag table, the packer with the output buffer, the register block, the
reset synchronisers and the reset distribution. The dispatcher never gives two
consecutive blocks to the same coder partition, and gives none a first column
within 33 cycles of the last column of a whole block that went there, so the
partition's one estimator, shared by its coders, has emitted its previous block
before a new one loads, even when blocks cut short come between. Its round
robin takes the partitions in turn (nw, ne, sw, se, then the second coder of
each), so the rule costs nothing while coders are free.

Port budgets
------------

Each partition is timed and signed off alone, from its own mean clock arrival,
with 5% OCV, 33 ps of setup and 10 ps of hold uncertainty. Its port budgets are
what the top and the other partitions leave it, and the same budgets serve both
partition types, because every path between them is flop, buffer, wire, flop
across the top. The budgets stand in the partitions' SDCs
(``constraints/NAME.MODE.sdc``) and their sign-off configurations
(``[[timing.port]]``), which must agree.

Port groups
~~~~~~~~~~~

.. list-table:: Coder partition (``CODERS_PER_PARTITION`` = 2, ``CW`` = 1)
   :header-rows: 1

   * - group
     - dir
     - ports
     - bits
     - peer
   * - ``ld_``
     - in
     - ``ld_valid``, ``ld_coder``, ``ld_first``, ``ld_last``, ``ld_data``,
       ``ld_width``, ``ld_height``, ``ld_band``, ``ld_weight``,
       ``ld_frame_start``
     - 91
     - top, load bus stage B
   * - ``tp_``
     - in
     - ``tp_valid``, ``tp_coder``, ``tp_passes``
     - 8
     - rate partition
   * - ``rd_``
     - in
     - ``rd_valid``, ``rd_coder``, ``rd_addr``
     - 11
     - top, packer
   * - ``fr_``
     - in
     - ``fr_valid``, ``fr_coder``
     - 2
     - top, packer
   * - ``rst_n``
     - in
     - ``rst_n``
     - 1
     - top, reset distribution
   * - ``rel_``
     - out
     - ``rel_valid``, ``rel_coder``
     - 2
     - top, dispatcher
   * - ``est_``
     - out
     - ``est_valid``, ``est_first``, ``est_last``, ``est_coder``, ``est_data``
     - 60
     - rate partition
   * - ``dn_``
     - out
     - ``dn_valid``, ``dn_coder``
     - 2
     - top, packer
   * - ``rr_``
     - out
     - ``rr_valid``, ``rr_data``
     - 33
     - top, packer
   * - ``scan_``
     - in, out
     - ``scan_in``, ``scan_out``
     - 10 each
     - lane's scan ports
   * - test
     - in
     - ``scan_en``, ``test_mode``
     - 2
     - lane's pins, held by case analysis

.. list-table:: Rate partition
   :header-rows: 1

   * - group
     - dir
     - ports
     - bits
     - peer
   * - ``est_``
     - in
     - ``est_valid``, ``est_first``, ``est_last``, ``est_coder``, ``est_data``
     - 240
     - the four coder partitions
   * - ``act_``
     - in
     - ``act_valid``, ``act_frame``, ``act_bytes``
     - 14
     - top, packer
   * - ``cfg_``
     - in
     - ``cfg_frame_cap``, ``cfg_blocks_per_frame``, ``cfg_start_threshold``
     - 46
     - top, dispatcher
   * - ``rst_n``
     - in
     - ``rst_n``
     - 1
     - top, reset distribution
   * - ``tp_``
     - out
     - ``tp_valid``, ``tp_coder``, ``tp_passes``
     - 32
     - the four coder partitions, and the top's latency unit
   * - ``scan_``
     - in, out
     - ``scan_in``, ``scan_out``
     - 5 each
     - lane's scan ports
   * - test
     - in
     - ``scan_en``, ``test_mode``
     - 2
     - lane's pins, held by case analysis

Without the scan and test ports, the four coder partitions and the rate
partition have 4 x 97 + 32 = 420 outputs and 4 x 113 + 301 = 753 inputs.

Input and output delay
~~~~~~~~~~~~~~~~~~~~~~

Of the 1,111 ps period less 33 ps of setup uncertainty, the launching partition
keeps 350 ps and the capturing one 300 ps. The rest is left between them for the
clock offset of two partitions and the top's wire.

- The clock offset is 90 ps, either sign: 15 ps between taps, 22 ps of 5% OCV
  on the 220 ps from the lane's pin to a tap (early against late), and 50 ps
  between two partitions' mean leaf arrivals, the width of the shared
  tap-to-leaf window.
- The launching share holds the output flop's clock to output (about 67 ps for
  ``SDFHx1`` at SS), up to 25 ps of the flop's own lateness inside the window,
  the delay cells of its hold share, its wire to the port buffer and the
  buffer driving the group's load budget.
- The capturing share holds the wire from the pin to the input flop, a few
  hold delay cells, the flop's setup (about 40 ps) and up to 25 ps of the
  flop's earliness inside the window.

So the output delay is ``1111 - 33 - 350 = 728`` ps and the input delay
``1111 - 33 - 300 = 778`` ps, and a path between partitions closes setup with up
to ``1111 - 33 - 350 - 300 - 90 = 338`` ps of top wire and repeaters.

Hold closes at FF when the launching side's minimum and the capturing side's
minimum together cover the 90 ps offset. Each partition's check already holds
10 ps of hold uncertainty, so the two minimum delays need ``90 - 10 = 80`` ps
between them, taking the top wire's minimum as zero. Delay cells between a port
flop and its pin delay nothing else, so the share goes where fewer ports pay it:
60 ps to the 420 outputs and 20 ps to the 753 inputs. An output flop's clock to
output (about 31 ps at FF) gives part of its 70 ps (60 ps and the 10 ps hold
uncertainty), and delay cells give the rest.

In shift the lane times every port at 4 ns of the 10 ns clock, and so do the
partitions. The minimum stays as in ``func``, because the tap spread and the
leaf offsets do not depend on the period.

.. list-table:: Coder partition budgets, from the partition's mean clock arrival
   :header-rows: 1

   * - group
     - ``func`` max
     - ``func`` min
     - ``shift`` max
     - ``shift`` min
   * - ``ld_``, ``tp_``, ``rd_``, ``fr_``, ``rst_n``
     - 778 ps input
     - -20 ps input
     - 4,000 ps input
     - -20 ps input
   * - ``rel_``, ``est_``, ``dn_``, ``rr_``
     - 728 ps output
     - -60 ps output
     - 4,000 ps output
     - -60 ps output
   * - ``scan_in``
     - held at 0
     - held at 0
     - 4,000 ps input
     - -20 ps input
   * - ``scan_out``
     - 728 ps output
     - -60 ps output
     - 4,000 ps output
     - -60 ps output
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 0
     - held at 1
     - held at 1

.. list-table:: Rate partition budgets, from the partition's mean clock arrival
   :header-rows: 1

   * - group
     - ``func`` max
     - ``func`` min
     - ``shift`` max
     - ``shift`` min
   * - ``est_``, ``act_``, ``cfg_``, ``rst_n``
     - 778 ps input
     - -20 ps input
     - 4,000 ps input
     - -20 ps input
   * - ``tp_``
     - 728 ps output
     - -60 ps output
     - 4,000 ps output
     - -60 ps output
   * - ``scan_in``
     - held at 0
     - held at 0
     - 4,000 ps input
     - -20 ps input
   * - ``scan_out``
     - 728 ps output
     - -60 ps output
     - 4,000 ps output
     - -60 ps output
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 0
     - held at 1
     - held at 1

``cfg_`` changes only at frame starts, but it is timed at the full budget like
every other input, so it needs no exception.

A scan output in ``func`` goes to a lane port, not to another partition. The
lane's ``scan_out`` on ``clk`` has 500 ps outside, so the top has
``1111 - 33 - 350 - 500 = 228`` ps for the wire from the partition's pin to the
lane's pin. That is the tightest top budget of any partition output. In the
eighth pass flat timing read these paths up to 45 ps worse than the top did on
the partition's view, because the view lumps the partition's own wire from its
driver to the pin. The port buffer at the pin ends that wire inside the
partition.

Loads and drivers
~~~~~~~~~~~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_R``, which stands for the top's last
repeater or port flop. The output load has been 5 fF on every port. That figure
did not hold at the top: the eighth pass's closure round found 30 partition
outputs whose top net carried more than 15 fF, three times the budget, up to
55.8 fF on ``u_coder_nw/scan_out[3]``, where flat timing read -77.1 ps and the
top +39.3 ps. With the port buffer in the partition, each output group's load
budget is taken from the top's measured nets on the revised floorplan, the
largest net of the group with a margin. The revised floorplan moves every pin,
so the eighth pass's nets bound nothing but the method.

.. list-table:: Output loads by group
   :header-rows: 1

   * - partition
     - group
     - signed off with
     - top net, eighth pass (previous floorplan)
     - load budget
   * - coder
     - ``rel_``
     - 5 fF
     - at most 15 fF (no net over the closure round's threshold)
     - from the closing run
   * - coder
     - ``est_``
     - 5 fF
     - at most 15 fF
     - from the closing run
   * - coder
     - ``dn_``
     - 5 fF
     - at most 15 fF
     - from the closing run
   * - coder
     - ``rr_``
     - 5 fF
     - at most 15 fF
     - from the closing run
   * - coder
     - ``scan_out``
     - 5 fF
     - up to 55.8 fF (``u_coder_nw/scan_out[3]``)
     - from the closing run
   * - rate
     - ``tp_``
     - 5 fF
     - over 15 fF on ``tp_coder[0]``, ``tp_coder[1]`` and ``tp_valid[0]``
     - from the closing run
   * - rate
     - ``scan_out``
     - 5 fF
     - over 15 fF on some outputs
     - from the closing run

Of the 30 buffered outputs, 27 were scan outputs of the five partitions and 3
the rate partition's ``tp_`` outputs named above, at 15.0 to 55.8 fF. The
eighth pass did not record each group's largest net below the threshold, so
"at most 15 fF" is all that it shows for those groups.

The load budget enters the launching share. The port buffer and its delay at the
group's budget load must fit the 350 ps with the flop's clock to output, its
lateness in the window and its hold cells. A partition whose buffer at the
budget load does not fit gets a stronger buffer, not a larger share.

Clock
~~~~~

.. list-table:: Clock budget of a partition
   :header-rows: 1

   * - item
     - budget
     - measured
   * - clock pin load
     - one buffer input, the first buffer of the partition's tree at its pin,
       the same cell in both partition types
     - coder 6.5 fF, rate 1.3 fF before the rule (run ``matane_lane_route_1``)
   * - tap to leaf at SS
     - 275 to 325 ps, registers and SRAM clock pins
     - coder 403 to 443 ps on its register tree and 325 ps on the gated fetch
       columns (eighth pass); rate 263.6 to 329.1 ps, mean 304.2 ps (views of
       the third pass)
   * - tap to leaf at FF
     - at most 50 ps wide, at the coder partition's position as built
     - from the closing run
   * - skew inside the partition
     - 50 ps, inside the window
     - coder 119 ps (``u_coder_ne``, eighth pass)
   * - insertion from the lane's pin
     - 220 ps to the tap, 545 ps to the latest leaf, against 595 ps
     - 646.5 ps (eighth pass)
   * - clock slew at the registers, TT
     - 60 ps
     - within it in the recorded sign-off of both partitions

The window's position is the same for both partition types, so that two
partitions add no offset to the lane's skew beyond its width. The top matches
its own leaves to the partitions' mean insertion, which each partition's views
give (``flow/views.tcl`` writes it next to the timing models).

Hold margin
~~~~~~~~~~~

- Partition outputs: 60 ps of minimum output delay, met by the flop's clock to
  output and delay cells between the flop and the port buffer.
- Partition inputs: 20 ps of minimum input delay, met by the wire and a few
  delay cells between the pin and the flop.
- SRAM inputs inside a partition: about 50 ps each, 664 in a coder partition,
  met by delay cells within the lane's 10% hold-buffer limit (8.11% of the
  lane's cell area in the eighth pass).

``signoff`` also judges the clock skew at a partition's port registers. The rate
partition read 16.8 ps against its 55.6 ps (run ``rate_part_route_3_eco``). The
coder partition's figure has not been recorded in a run record.
Flat timing in the eighth pass read inter-partition hold of at least 56.9 ps
at FF over 18 pairs of partitions.

IR share
~~~~~~~~

Each partition may drop 0.5% of the supply within its own outline, from its M5
supply pins, and the top 2.5% up to those pins. The drops add along a rail to
at most 3%. The top's analysis draws each partition's whole power at its M5
pins.

.. list-table::
   :header-rows: 1

   * - partition
     - share
     - power at TT, workload
     - worst drop
   * - coder
     - 0.5%
     - 59.94 mW (sixth pass)
     - 0.47% (sixth pass)
   * - rate
     - 0.5%
     - 17.34 mW (fifth pass)
     - 0.18% on VDD, 0.21% on VSS (fifth pass)

Both figures are from the previous floorplan. The revised coder partition keeps
its macros' power per band under 2 W/mm2, and each of the rate strip's two SRAM
bands carries 1.98 W/mm2 (Matane-T1 plan, section Power), so both partitions'
drops are taken again in the closing run.
