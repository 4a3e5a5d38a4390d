Partition interfaces
====================

The lane is built as four coder partitions (``coder_part``: ``u_coder_nw``,
``u_coder_ne``, ``u_coder_sw``, ``u_coder_se``), one rate partition
(``rate_part``: ``u_rate``) and the top (``matane_lane``). Partition numbers are
0 for nw, 1 for ne, 2 for sw and 3 for se. A coder partition holds
``CODERS_PER_PARTITION`` coders (``C``, set in ``matane_pkg``). Coder ``k`` of
partition ``p`` is lane coder ``p*C + k``.

Every partition port is a flop at the pin, with no logic between the pin and
the flop, except ``clk`` and the scan ports. A path between partitions is
therefore flop, wire, flop. All partition signals are on ``clk``. ``rst_n`` of a
partition is a synchronous active-low reset driven by a flop of the top's reset
distribution.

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
     - scan chains, stitched after synthesis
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
consecutive blocks to the same coder partition, so the partition's one
estimator, shared by its coders, has emitted its previous block before a new one
loads. Its round robin takes the partitions in turn (nw, ne, sw, se, then the
second coder of each), so the rule costs nothing while coders are free.
