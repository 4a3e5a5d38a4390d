Matane-T1 plan
==============

Matane-T1 is one of the two Tier-1 encoder lanes of a cinema camera chip. It
codes quantized wavelet coefficients in 32x32 code-blocks with the bit-plane
coder and MQ coder of "Parallel Heterogeneous Computing: A Case Study On
Accelerating JPEG2000 Coder" (sections 2.4.3 and 2.5.2), truncates each block at
a point chosen by post-compression rate control, and sends the coded segments to
the frame DMA. It runs at 900 MHz in ASAP7 and sustains 2 samples per cycle.

This page is the specification of the lane as a whole: the sizes and margins
behind it, its data flow, clocking, floorplan and power. The pages it refers to
hold the detail:

- ``interface.rst``: ports, tag, packet format, registers and resets
- ``partitions.rst``: the partition ports
- ``coder.rst`` and ``coder_design.rst``: coding rules and the coder's design
- ``rate.rst`` and ``rate_design.rst``: rate control and its design
- ``top_design.rst``: the top's units
- ``verification.rst``: the test plan
- ``design_review.rst``: the review findings and what covers them
- ``integration.rst``: notes for chip integration

Rates and budgets
-----------------

Each lane takes half of DCI 4K at 120 frames per second in 4:4:4, that is
4096 x 2160 x 3 x 120 / 2 = 1.59 Gsample/s. At 2 samples per cycle this needs
796 MHz. We run at 900 MHz, which leaves 13% for scheduling gaps.

A block is 1,024 samples, so the lane accepts one block every 512 cycles. With
``C`` coders in each of the four coder partitions, every coder has
``512 x 4C`` cycles per block: 4,096 at two coders. At 3.5 MQ decisions per
sample a block holds 3,584 decisions, so 512 cycles (12.5%) remain for pass and
block overheads. Words without work cost nothing, because the coder jumps over
them (design review R1).

The truncation point must reach the coder within 60 cycles of the block's last
column. The budget is 3 cycles of input flops and FIFO, 3 for the load bus, 6 in
the estimator, 22 for 43 passes at two per cycle, 6 for slope and comparison
and 3 to return the point: 43 cycles. Blocks arrive at least 256 cycles apart,
so requests to the rate partition never queue.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - top
     - ``matane_lane``
     - 1
     - 2 x ``fakeram7_2048x39``
   * - coder partition
     - ``coder_part``
     - ``u_coder_nw``, ``u_coder_ne``, ``u_coder_sw``, ``u_coder_se``
     - per coder: 2 x ``fakeram_256x64``, 1 x ``fakeregfile_64x64``,
       1 x ``fakeram7_256x32``
   * - rate partition
     - ``rate_part``
     - ``u_rate``
     - 2 x ``fakeram_256x64``

The coder count per partition (``CODERS_PER_PARTITION``) is chosen after the
first synthesis, among the counts that the cycle model shows to sustain 2
samples per cycle, as the one that brings ``coder_part`` nearest 22,000 cells
(design review R2). The counts and the choice are in the run records.

Clocking
--------

``clk`` enters at the centre of the south edge. The top's H-tree runs on M7
(vertical) and M6 (horizontal) to one M5 clock pin at the centre of each
partition. The five taps must arrive within 15 ps of each other at both
corners. Tree buffers stand only in channels and top-level areas, symmetric
about the rate partition, and the rate tap is fed by a branch matched in stages
and wire to the coder branches.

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
   * - skew between taps
     - 15 ps
   * - skew inside a partition
     - 50 ps
   * - skew of the top's registers
     - 30 ps
   * - total skew
     - 95 ps, against 100 ps

Both partition types must land in the same tap-to-leaf arrival window, at most
50 ps wide at each corner (275 to 325 ps at the slow corner), or the lane's
skew passes 100 ps even when each partition meets its own 50 ps (second review
S4). The window is checked on each partition before the top is built on it.

SRAM clock pins are balanced with the registers and count in every skew figure.
Their inputs need 50 ps of hold, fixed with delay cells, whose budget is 4% of
the partition's cell area (design review R10).

Port timing
-----------

Port budgets count from the mean clock arrival at the lane's registers, since
the neighbours' flops see this lane's insertion delay. The ``coef_`` ports have
720 ps of input and output delay, which leaves 1,111 - 720 - 33 = 358 ps for
the path from the pin to its flop, so every ``coef_`` input lands in a flop at
the pin and ``coef_ready`` leaves from one. The ``cs_`` ports have 500 ps, so
578 ps remain on that side. The register port runs on ``reg_clk`` at 100 MHz
with 4 ns budgets.

Every partition port is a flop at the pin, so a path between partitions is
flop, wire, flop. Its budget allows the tap spread, both partitions' leaf skew
and 5% OCV; the derivation of the partition port budgets is in the constraints.

SRAM views are typical only. The constraints derate them 45% late at the slow
corner and 30% early at the fast corner (design review R18), and every figure
that rests on them is an estimate.

Power
-----

Partitions have M1 rails and M2 and M5 straps, with their supply pins on M5.
The top has M1 rails in its own areas, M6 and M7 straps over the partitions
joining their M5 pins, and an M8 and M9 mesh fed from bumps, each rail with a
16 um bump pad every 50 um. The chip allows 3% of static drop per rail; we give
the top 2.5% and each partition 0.5%, and the levels' drops add. The top's
analysis draws each partition's full power at its M5 pins (second review S3).

SRAM power for the drop analysis: 2.5 mW for a 256x64, 2 mW for the 64x64
two-port, 1.5 mW for a 256x32 and 5 mW for a 2048x39. SRAMs are spread so that
no strip carries more than about 2 W/mm2 (design review R11).

Resets, scan and crossings
--------------------------

Resets are synchronised per domain, and every flop uses a synchronous reset,
since ASAP7 scan flops have none other. Scan uses ``SDFH`` flops, which have
only ``QN``, so chains invert. Chains stay within one clock domain and hold
about 1,000 flops at most; every partition's chains reach the lane's scan
ports. Clock gates are ICG cells with their test enable on ``scan_en``.

The only crossings are the configuration and status handshakes between
``reg_clk`` and ``clk`` and the two reset synchronisers. Their paths are bounded
to one ``clk`` period.
