Eleventh pass: six function faults mended, and the closing run at the new RTL
=============================================================================

Driving the lane at its ports and comparing every packet with the rules of *Tier-1 coder*, *Rate
control* and *Matane-T1 interface* showed six faults of its function and one of the scan flow. We
mended each at its cause and gave each a test that fails on the RTL before the mend. A seventh RTL
change came from the four-state check, which had never seen a packet leave. The RTL freeze moved to
cad0645, so every level was built again from synthesis in a clean clone.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause and mend
     - test, and what it gave before the mend
   * - contexts in blocks of a few words per stripe (data wrong)
     - ``bpc_fetch.sv``: a retiring word cleared its in-flight bit in both passes, so a word in flight
       in two passes was freed for the newer pass too early and a word of the next stripe was read
       before a neighbour's significance reached it. A retire now clears only the older pass's bit
       (e9243d7).
     - coder unit test ``bpc``, 47 small random edge blocks led by the 4x5 HH block: all three runs
       failed (context 0 for 1 at token 35, then hangs). Lane bench ``partial``: segment
       ``0f 76 ae 59 8f`` for ``0f 76 af 1b 3f``.
   * - small block at truncation point 0 never sent, lane stops
     - ``coder_control.sv``: a block that kept pass 0 before its point could never reach a point of 0.
       It now finishes when its kept count reaches or passes the point, cut back to it (e9243d7).
     - coder unit test set ``small`` (the 2x2 LL block three times, mostly at point 0): both runs
       timed out with no block done. Lane bench ``partial``: the watchdog stopped the run at 13 of 16
       packets.
   * - a packet carries another block's truncation point
     - ``lane_dispatch.sv``: the partition of the last whole block could take a new first column while
       its estimator still owed that block's stream. It now takes none for 31 cycles after that
       block's last column leaves the FIFO (7641067, 7b3ac70).
     - ``dispatch_tb`` (top unit tests): blocks 34 and 44 reached that partition 7 cycles later.
   * - status reads 0 right after a register reset
     - ``lane_registers.sv``: the status copy was reset with ``reg_rst_n``. It is now kept, and cleared
       only while the core's status is all zero (f176197).
     - ``registers_tb``: 8 of 9 reads held across a register reset failed (``STATUS`` read
       ``00000003``, six counters 0). The four-state bench now reads every status register from the
       first cycle after reset.
   * - header limit flag from a later block's point
     - ``coder_control.sv``: the flag compared the kept count with the point of the next block loaded
       into the released half. The target is now latched when the block finishes (e9243d7).
     - coder unit test set ``held`` (pairs read 2,500 cycles late): blocks 2, 3 and 15 had flag bit 0
       set.
   * - a frame-start block cut short mixes rate settings
     - ``lane_input.sv``, ``lane_dispatch.sv``: the weights were taken at the first column of every
       frame-start block. The dispatcher now takes weights and rate settings together once the block's
       last column is in the FIFO, so a block cut short latches nothing (a90b9b7).
     - ``dispatch_tb``: blocks 9, 28 and 29 took the cut block's weights.
   * - a synchroniser's first stage may end a scan chain
     - ``flow/matane_lane.mk`` passed ``\.meta\$`` to the scan steps, which matched no name. It now
       passes ``\.meta$``, and the floorplan check fails a chain that ends on a ``.meta`` flop (b0d5533).
     - checks unit case ``scan_end_meta_last`` fails, ``scan_end_meta_inside`` passes.
   * - the four-state run sends no packet
     - ``bpc_write.sv``: ``pending_pick`` was a continuous assignment from a function that reads module
       state, which Icarus evaluates only when the argument changes. It is now computed in
       ``always_comb`` (cad0645).
     - ``xprop_sim.py`` now requires the packet (case ``xprop_no_packet``). Before: 0 packets in 20,000
       cycles, reported as a pass. After: one packet at 4,861 cycles, no unknown sample.

The bench figures are unchanged by the mends: 2.147 samples per cycle at 3.529 MQ decisions per sample
on the workload, and a truncation latency of 35 cycles there and 39 at most over the runs (bench runs
on 65af8ed).

Weaknesses found on the way and left as they are:

- Fault 3's mend waits a fixed 31 cycles, which rests on the estimator's stream ending at most 27
  cycles after the partition samples a block's last column. A longer estimator pipeline needs a longer
  wait. The lane bench does not show fault 3 (the wrong partition was picked after the first estimate
  beat), so only the unit test covers it.
- The status handshake stops during a register reset, so right after one in mid-traffic the copy can be
  older than the interface's bound of 64 ``clk`` plus 4 ``reg_clk`` cycles until the next snapshot
  crosses.
- A register reset alone at power-up, without ``rst_n``, leaves the status copy unknown until the first
  snapshot crosses.

Flow fault: ECO on a routed database
------------------------------------

The rate partition's ECO stopped at its first repair, deterministically::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

A swap by odb in the same session, ahead of the repair or after it, did not stop, and neither did the
repair with the signal wires taken off first. The extracted parasitics stay in force when the wires go
(worst setup 15.5 ps before and after), and the same repair then ended at +24.5 ps. The stage already
took every signal wire off before its full global route, so it now does so ahead of the repairs
(5b85b30).

Flow fault: the top's M5 straps
-------------------------------

The partitions' outlines follow their synthesised area, and the coder partition came out 142.344 um wide
at the new RTL (22,872 um2). The top's grid stage then stopped::

    pdn: M5 pairs at offset 4.66 um, 0.46 um from the nearest partition edge

since the top's M5 strap pairs must keep 0.5 um from every partition edge, where the partitions' M5 pins
are reached, and no offset at their 5.4 um pitch did. The pairs now take the largest pitch up to 5.4 um,
in 0.048 um steps, at which an offset keeps that room: 5.352 um here, with 0.73 um (22c9824). The
stage stops as before if no pitch does.

Closing run
-----------

``make signoff`` was started in a clean clone with an empty build folder at 65af8ed, after the RTL
freeze and the ECO fix. The later commits pulled into that folder while it ran touched only documents,
``signoff/pending`` and, before the top's grid stage first ran, ``flow/pdn_top.tcl``. The run was
not left to itself:

- The top's grid stage stopped (above), which ended ``make signoff`` while the partitions' sign-off
  was starting. The top was then started again by hand from that stage
  (``make LEVEL=matane_lane final``) at 22c9824.
- Each partition's figures moved from those in ``runs/signoff.csv``, so each was judged with
  ``--record`` in its own default folder, by hand: the rate partition after its ``make signoff`` run
  had passed every item but ``record`` (its wire length, 189,586 um against 198,684), and the coder
  partition in place of its ``make signoff`` run, which was stopped at its start.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - figures
   * - rate_part
     - SIGNOFF PASS, 27 items, recorded
     - setup +5.2 ps, hold +5.2 ps at FF, 17.24 mW, die 10,104 um2, cell area 3,604.3 um2,
       utilization 52.50%, SLVT 8.20%, hold buffers 5.58% of cell area
   * - coder_part
     - SIGNOFF FAIL, 26 items passed, recorded; mutants 25 of 30 caught (83.3%, at least 85)
     - final setup +18.6 ps, hold +8.2 ps at FF (closure round: 2 cells changed), register and SRAM
       clock pins 266.6 to 295.9 ps at SS (29.3 ps, mean 280.6) from its routed views, utilization
       54.02%, SLVT 10.77%, hold buffers 6.14%, die 22,872 um2
   * - matane_lane
     - tree stage done, global route under way
     - placement (ideal clocks) setup -158.2 ps; tree stage setup -10.2 ps, hold -0.6 ps at FF; taps
       within 4.0 ps at SS (153.7 to 157.7 ps); top leaves 426.4 to 471.2 ps at SS against the window of
       423.3 to 453.3 ps (taps' mean + 281.6 +/- 15), 17.9 ps late at most (``east``)

The top's worst paths at placement run into ``u_dispatch.ld_weight`` (-158.2 ps) and to the coder
partitions' scan outputs in the functional mode (-63.5 ps at most). The first starts at a flop named
``u_dispatch.commit_stamp[2]``: the commit registers and the load bus stage take the same tag bits every
cycle, synthesis merged them, and the merged flops sit by the commit logic, far from the weight mux. The
tree stage's repair brought the worst path to -10.2 ps. Loading the commit registers only at a commit
keeps them apart; in a scratch build of the top on this run's partition views that change read -48.4 ps
into ``ld_weight`` and -56.8 ps worst at placement (scan_out[44]), with the top unit tests and the lane
bench unchanged. It is not in this run, whose partitions were judged on the lane's RTL at cad0645; it is
to be judged at global route in the next.

The coder partition's sign-off (``--record``, 4,282 s) passed every item but ``mutants``. Its mutant
sample changed with the RTL and 5 of 30 survive: a load-slot constant and a reset term in
``bpc_fetch.sv``, two level codes in ``estimator_count.sv``, and ``finish_target``'s bit 5 stuck at 0 in
its reset value, which is the reset value and so cannot be caught. Tests that kill the other four are not
yet written, and the miss stands in ``signoff/pending``. Its recorded figures: cell area 8,128.7 um2,
wire length 375,273 um, 59.54 mW, setup +17.6 ps and hold +8.2 ps.

The rate partition's hold at FF, +5.2 ps, is half of the tenth pass's. Flat timing has read hold inside
a block 4 to 6 ps worse than the block alone, so the rate partition's hold in flat timing is the first
figure to read once the top is routed.

Not run in this pass: the top's detailed route, ECO, closure, swap and sign-off, flat timing, the clock
targets on the routed lane, the IR sum, the scan shift simulation and the ten worst boundary paths. The
``matane_lane:ir`` row ('tool:') is to be tried again in the top's sign-off.
