Design review
=============

The plan was reviewed twice from the requirements and the plan alone, and its
floorplan revision (the vertical rate partition and the taller coder partition)
once more in the same way. Each finding has the case that fails, its severity,
the fix now in the specification, the test or run that covers it, and where it
stands. No requirement was eased.

Tests are named by their file, and the lane testbench's runs by their
``+test=NAME``. The bench's twelve runs all passed at commit c6b9655
(Verification, section Results), and the bench item passed again in each
level's last recorded sign-off. The model tests named below passed at commit
e76ede4 (``tests/model/test_cycles.py``, ``test_rate.py`` and
``test_coder.py``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A block zero but for one 4x4 patch (top plane 10, 31 passes) visits
       about 1,220 empty words at one word per cycle and needs 4,610 cycles
       against 4,096.
     - serious
     - Per-word work flags in flops and a priority encoder that jumps to the
       next word with work. Empty words cost nothing.
     - ``tests/model/test_cycles.py``; run ``workload`` (sparse blocks
       included)
     - closed: 2.147 samples per cycle in ``workload``
   * - R2
     - "Nearest 22,000 cells" picks one coder per partition, which gives 4
       decisions per cycle and 1.14 samples per cycle.
     - serious
     - Only coder counts that the cycle model shows to sustain 2 samples per
       cycle are candidates. One is never a candidate.
     - run record First synthesis and the coder count
     - closed: two coders, +10.3% in the model
   * - R3
     - Level-1 subbands of 1,080 rows give 24-row blocks, and coarser levels
       14, 7 and 3 rows. Coding the padding adds decisions a decoder does not
       expect.
     - serious
     - The tag and ``EDGE`` give the real size. Padding is never coded, and
       short stripes are coded without run-length coding.
     - ``tests/model/test_coder.py`` (decoder on 32x24, 32x14, 3-row and
       7-column blocks); runs ``partial`` and ``sparse``
     - closed
   * - R4
     - With film-grain passes underestimated 1.6 times, every frame lands 1.3
       times over the cap in real bytes.
     - serious
     - Coders' actual lengths scale the prediction for frame F+2, with a guard
       band below the cap.
     - ``tests/model/test_rate.py``; run ``biased``
     - closed: no frame over the cap from the third
   * - R5
     - A core reset after column 100 makes every later block straddle two.
     - serious
     - ``coef_first``. The dispatcher drops columns until one with it, a
       short block is dropped and counted, and the rate partition ignores its
       block count until the next frame start.
     - run ``reset_core``
     - closed
   * - R6
     - With ``cs_tready`` low for 20,000 cycles a 900-byte block is either
       overwritten or cut at a point that depends on backpressure.
     - serious
     - The coder stalls while ring space is short, and the segment limit
       counts the block's own bytes.
     - run ``backpressure``
     - closed: input stopped at block 39 of 44 with ``cs_tready`` low, every
       packet exact
   * - R7
     - A sparse first block of frame F+1 leaves before a dense last block of
       frame F.
     - serious
     - The header carries the frame count and tag, and packet order is free.
     - run ``frame_boundary`` (packets matched by frame and tag)
     - closed: frames 2 and 3 each began to leave before the frame before
       had ended
   * - R8
     - After one reset alone the core and the registers disagree on the
       configuration, and a read during a core reset never completes.
     - serious
     - The whole configuration is sent again when either reset ends, and
       ``coef_ready`` waits for it. Accesses complete in the register domain.
     - runs ``reset_core`` and ``reset_reg``
     - closed
   * - R9
     - A double error in a header word read back as a length misframes every
       later packet.
     - serious
     - Framing comes from a descriptor FIFO in flops.
     - run ``ecc``
     - closed
   * - R10
     - SRAMs clocked 60 ps early push the lane's skew to 110 to 125 ps.
     - serious
     - SRAM clock pins balanced with the registers, inputs hold-fixed with
       delay cells. The early-clock fallback of this fix was removed by F2.
     - ``scripts/clock_targets.py`` over registers and SRAM clock pins, and the
       hold-buffer share in ``scripts/cell_targets.py``, at each routed run
     - open: skew 222.3 ps at SS and 130.8 ps at FF (eighth pass), inside the
       coder partition's tree; hold buffers 8.11%, within 10%
   * - R11
     - Six coder SRAMs in one row draw 2.9 W/mm2, and the drop passes 3%.
     - serious
     - Split of 2.5% top and 0.5% partition. SRAMs spread, bump pads
       modelled over their area.
     - ``scripts/early_ir.tcl`` on the trial floorplan, ``signoff`` ir at each
       level and ``scripts/ir_sum.py``
     - partitions closed: coder 0.47% (sixth pass), rate 0.21% (fifth pass);
       the top's ir is a 'tool:' row, and its stand-in sums 1.864% and
       1.952% (eighth pass)
   * - R12
     - The first cut left 99 um of top area between coder pairs.
     - serious
     - The rate partition spans the coder array, with channels of 12 um at
       most.
     - ``scripts/check_floorplan.py`` in CI
     - held on the previous floorplan (channels 11.976 um, run
       ``matane_lane_place_3``); the revised floorplan is checked in the
       closing run
   * - R13
     - A steep 43rd pass needs 41 serial hull merges, 78 cycles.
     - minor
     - The truncation point is an argmax over cumulative sums, in fixed time.
     - ``tests/model/test_rate.py``; run ``steep_pass``
     - closed: 39 cycles at most
   * - R14
     - Sky in the first half of a frame drives a pro-rata correction to the
       bottom bin.
     - minor
     - The correction follows the previous frame's spend curve at 64
       checkpoints.
     - ``tests/model/test_rate.py``
     - closed
   * - R15
     - An empty previous histogram leaves the threshold at the bottom bin.
     - minor
     - Keep the previous threshold, or the start threshold after reset.
     - ``tests/model/test_rate.py``; run ``first_frame``
     - closed
   * - R16
     - The scan of the last frame overlaps accumulation into the other macro,
       and one valid vector cannot serve both.
     - minor
     - One valid vector per macro.
     - ``tests/model/test_rate.py``; run ``back_to_back``
     - closed
   * - R17
     - Cell area grows 8 to 24% after synthesis, so an outline fixed from
       synthesis cannot hold one point of utilization.
     - minor
     - Outlines fixed from the first full pass's routed content.
     - ``scripts/cell_targets.py`` at each routed run
     - open: coder 54.58% (sixth pass), rate 36.31% against 52% (eighth
       pass); the revised outlines answer it in the closing run
   * - R18
     - A 10% SRAM derate is below the kit's SS to TT ratio of 1.40 to 1.51.
     - minor
     - SRAM views derated 45% late at SS and 30% early at FF.
     - the derate section of every level's SDC
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A block estimated at 950 bytes reaches 1,019 bytes. Ring space falls
       below the byte queue's burst before the segment limit acts, the block
       never finishes and the lane hangs.
     - serious
     - The segment limit is 1,024 bytes less the queue burst and the word
       alignment loss, so it always acts first.
     - ``tests/model/test_coder.py``; coder unit tests around the limit; run
       ``backpressure``
     - closed: seven blocks of ``backpressure`` end at the 1,016-byte limit
   * - S2
     - After a black frame the threshold sits at its floor and the curve is
       all zeros, so the next picture spends its cap in a tenth of the frame.
     - serious
     - After a scan that misses the cap, the last predicted threshold (or the
       start threshold) returns with a straight-line curve, and each block's
       estimate is limited to the unspent cap.
     - ``tests/model/test_rate.py``; run ``first_frame``
     - closed
   * - S3
     - The top's IR analysis sees only its own cells and SRAMs, not the
       partitions' 73 mW of SRAM and their cells.
     - serious
     - The top's analysis draws each partition's power at its M5 supply pins,
       and the top grid is sized for the total.
     - ``scripts/early_ir.tcl``; ``signoff`` ir at the top
     - a 'tool:' row: ``signoff`` ir at the top puts each partition on one
       node (3.648% there, eighth pass); the top's own cells read 1.394% and
       1.519%
   * - S4
     - Each partition meets 50 ps of skew, but their insertion delays differ
       by 70 ps, so the lane's skew reaches 120 ps.
     - serious
     - Both partition types land their leaves in one tap-to-leaf window, at
       most 50 ps wide at each corner, with clock gates at the root of their
       groups.
     - ``scripts/clock_targets.py`` on the routed lane
     - open: 283.6 to 436.5 ps at SS (eighth pass), the coder partition's
       register tree behind six balancing buffers; the closing run builds the
       trees to the revised rule
   * - S5
     - Histogram SRAMs turned R90 put their gates across the one legal
       direction, and their rails parallel to the M5 straps.
     - serious
     - SRAMs in R0, MX, MY or R180 only.
     - ``scripts/check_floorplan.py`` (macro orientation)
     - closed: the check fails on a copy with one SRAM turned R90 (Flow
       bring-up); the vertical strip keeps both SRAMs unrotated
   * - S6
     - A core reset mid-frame leaves half a frame's histogram, and the next
       frame spends twice its cap.
     - serious
     - The histogram, curve and ratio of a frame whose start was not seen are
       discarded, and the next frame starts from the start threshold.
     - ``tests/model/test_rate.py``; run ``reset_core``
     - closed

Review of the floorplan revision
--------------------------------

The review also checked, and found to hold, the coder core at 140 x 163 um
(54.9%), the rate strip at 30 x 339 um (about 52%), the lane at about
389 x 341 um (aspect 1.15), 12 um for every channel, the pin pitch on the coder
partition's east and south edges and on the rate partition's long edges, the
``coef_`` pins and fenced input flops at the west end of the channel, the top's
area, the 545 ps insertion budget, the 95 ps skew sum and the IR split.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - At 140 um wide the coder partition's north band (six macros, 13.5 mW in
       140 x 42 um) draws 2.30 W/mm2 against 2 W/mm2. The band cannot widen,
       since its 8 um SRAM channels already take 131.6 of the 138.9 um core.
     - serious
     - One of coder 1's load buffers moves to the west band, which leaves
       11.0 mW (1.87 W/mm2) in the north band. The channels are stated as
       8 um.
     - ``scripts/check_floorplan.py`` on macro power per 42 um band, and
       ``signoff`` ir on the coder partition at 0.5%
     - closed: the clean run of the thirteenth pass read 0.464% on VDD and
       0.448% on VSS on the coder partition; the band check runs in CI
   * - F2
     - Clocking the SRAMs up to 30 ps early (R10's fallback) breaks the single
       tap-to-leaf window: registers at 275 to 325 ps and SRAM pins at 245 ps
       span 80 ps, and the lane's skew reaches 125 ps against 100 ps.
     - serious
     - The fallback is removed. SRAM clock pins stay inside the window, and
       their inputs are hold-fixed within the 10% hold-buffer limit.
     - ``scripts/clock_targets.py`` over registers and SRAM clock pins at SS
       and FF, and the hold-buffer share in ``scripts/cell_targets.py``
     - closed: in the clean run of the thirteenth pass the top's SRAM pins
       came at 442.7 and 461.6 ps at SS (partitions' registers 437.8 to
       470.9 ps), skew 93.1 ps at SS and 66.1 ps at FF; hold into the SRAMs
       met at FF (``runs/thirteenth_pass.rst``)
   * - F3
     - The rate partition is 30 um wide with its clock pin at the centre, so
       no top row lies within 15.5 um of the pin and no tap buffer can stand
       beside it. The coder taps end on 70 to 85 um of unbuffered wire and the
       rate tap on 15 um, and the spread (20.1 ps routed on the previous
       floorplan, the rate tap last) depends on wire the plan did not place.
     - serious
     - Each partition's tree starts with a buffer at its clock pin. The rate
       branch's last segment is folded on M6 and M7 to the coders' length, and
       the first split is a matched wire junction.
     - tap spread in ``scripts/clock_targets.py`` on the routed, extracted top
       at SS and FF (at most 15 ps)
     - closed: 8.9 ps at SS and 8.1 ps at FF in the clean run of the
       thirteenth pass
   * - C1
     - Found by the ninth pass's tree stage, not by the review: clock gates at
       the partition's clock pin are clocked about 250 ps before their
       registers, whose logic makes their enables, and setup on the fetch's
       gate enables read -531.9 ps (474 endpoints).
     - serious
     - Gates stand beside their registers. The tree stage removes the builder's
       delay buffers, starts the tree with a buffer at the pin and pads each
       early group at its root toward 300 ps.
     - the tree stage's window report and ``scripts/clock_targets.py``
     - coder window 82.3 ps at SS on the tree stage (ninth pass), open
