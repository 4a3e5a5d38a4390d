Eighth pass: the top's closure round, partition output buffers and a threshold swap
===================================================================================

The RTL is unchanged since the freeze at a9e29de, and so are both partitions (the coder partition's
closure build of the sixth pass and the rate partition's fifth-pass build, both signed off). The top
starts from its seventh-pass ECO database; only its last stages changed.

Closure round, judged
---------------------

The closure round of the seventh pass, routed in a second checkout, was judged whole on its own build
(``signoff run signoff/matane_lane.toml -j 8 --record``): SIGNOFF OPEN, 28 items passed, drc among them
(3,981 s). Setup +16.2 ps and hold +5.0 ps at FF; the seventh pass's hold misses and three slew pins are
gone. The only open item is ir, the 'tool:' row below. The ir check was also run again alone, since
the tool had been updated: it still puts each partition on one node.

Flat timing on that build still failed: setup -75.2 ps at SS on ``scan_out[3]``, ``[12]`` and ``[2]``
(hold +22.6 ps at SS and +5.0 ps at FF, inter-partition hold at least 87.0 and 57.0 ps).

Partition outputs
-----------------

A partition is signed off with 5 fF on each output, and the top times it by its view, whose output arcs
take the top's net as a lumped load at the pin. On ``u_coder_nw/scan_out[3]`` the top's net was 55.8 fF:
the top read +39.3 ps to ``scan_out[3]``, flat timing -77.1 ps, with 281 ps in the first top buffer. The
closure round (``flow/partition_loads.tcl``) now puts a buffer 1.5 um outside the partition's edge at
each output pin whose top net carries more than 15 fF, three times the budget. It placed 30 (scan
outputs of the four coder partitions and of the rate partition, and ``tp_coder[0]``, ``[1]``,
``tp_valid[0]``, 15.0 to 55.8 fF). On its estimates the round ended with setup +16.4 ps and no hold,
slew or capacitance miss; its route ended with 0 violations.

Routed and extracted, setup read -8.3 ps on ``scan_out[29]``, behind the new buffer on
``u_coder_sw/scan_out[9]``: a ``BUFx3`` (LVT) 132 ps on a 28 fF wire that the estimate had shorter.

Threshold swap
--------------

A last stage on the routed database (``flow/eco_swap.tcl``, folder ``swap/``) gives the cells of each
path under its margin the next faster flavour by ``swapMaster``. The flavours share footprint and pins,
so no wire changes, and the stage stops on any added, moved or resized cell or on a new hold miss.
``repair_timing -sequence vt_swap`` crashed there (SIGSEGV in the global router's callback, with no
routes loaded).

Flat timing with the partition buffers still failed, by less: -19.0 ps at SS on six scan outputs
(``scan_out[12]``, ``[28]``, ``[2]``, ``[27]``, ``[8]``, ``[13]``), where the top read +17.7 to
+40.6 ps. The partition's own wire from its driver to the pin is what the view lumps, and a buffer in
the top cannot shorten it. Paths that start at a partition output therefore keep 50 ps in the swap, the
rest 5 ps.

.. list-table::
   :header-rows: 1

   * - top build
     - top setup (flow)
     - flat setup at SS
     - flat hold at FF
   * - closure round
     - +16.2 ps
     - -75.2 ps
     - +5.0 ps
   * - with partition buffers
     - -8.3 ps
     - not run
     - not run
   * - buffers and swap at 0 ps
     - +17.0 ps
     - -19.0 ps
     - +5.0 ps
   * - buffers and swap at 5 and 50 ps
     - +17.0 ps
     - +4.9 ps
     - +5.0 ps

The third row's build was judged in part before it was replaced (every item up to mutants passed, ir
open; drc had not ended).

Sign-off
--------

``signoff run signoff/matane_lane.toml -j 8 --record`` on the final build (buffers and the swap at 5
and 50 ps): SIGNOFF OPEN, 28 items passed, drc among them (3,513 s), lvs, routing, slack, electrical,
gatesim, equiv, crossings, clocks and levels. Setup +16.2 ps, hold +5.0 ps at FF, 277.93 mW. The only
open item is ir, on the pending list as a 'tool:' row: 3.648% on VDD and 3.467% on VSS at the one M1
node that the solver gives ``u_coder_nw``, the same as on the seventh pass.

The partitions were not judged again; their whole runs of the sixth (coder, SIGNOFF PASS) and fifth
(rate, SIGNOFF PASS) passes stand.

Own checks
----------

On the final top and the signed-off partitions. Flat timing read the netlist and parasitics that
``signoff run --only parasitics`` exported from the same build; the other scripts ran on their defaults.

- ``scripts/flat_timing.py``: PASS. Setup WNS +4.9 ps at SS (inside the coder partitions,
  ``u_fetch.select_from[6]``) and +193.5 ps at FF; hold +22.6 ps at SS and +5.0 ps at FF;
  inter-partition hold at least 86.8 ps at SS and 56.9 ps at FF over 18 pairs.
- ``scripts/clock_targets.py``: FAIL. Insertion 646.5 ps at SS (at most 595), skew 222.3 ps at SS and
  130.8 ps at FF (at most 100), tap spread 19.9 ps at SS and 20.6 ps at FF (at most 15), tap-to-leaf
  window 283.6 to 436.5 ps at SS and 177.7 to 269.3 ps at FF (at most 50 wide).
- ``scripts/cell_targets.py``: FAIL on the rate partition's utilization, 36.31%. SLVT 12.38% of the
  lane's cells, hold buffers 8.11% of its cell area.
- ``scripts/scan_shift_sim.py``: PASS, 69 chains of 54,692 flops over the three levels.
- ``scripts/xprop_sim.py``: PASS, no control output unknown in 20,741 cycles (run on the RTL, which is
  unchanged).
- ``scripts/ir_sum.py``: PASS, now that it stands in for the top's figure with the top's own cells (VDD
  1.394%, VSS 1.519%, in the channel beside ``u_coder_nw``): 1.864% on VDD and 1.952% on VSS with the
  coder partition's own run.

Clock targets
-------------

The clock targets stay missed, and their cause lies inside the coder partition. Its register tree
(``clk_regs``, 2,094 registers) starts behind six delay buffers that the tree builder added to balance it
against the gated trees (``delaybuf_28_clk`` to ``delaybuf_33_clk``, 148 ps at SS). Routed, the register
tree reaches its flops at 403 to 443 ps from the partition's clock pin, while the gated fetch columns
reach theirs at 325 ps. So the partition alone spans 119 ps (``u_coder_ne``, 527.7 to 646.3 ps from the
lane's clock pin), over the lane's 100 ps, and its latest flops set the 646.3 ps insertion. Fewer delay
buffers on the register tree would bring both within their limits; this needs the coder partition's tree
and every later stage, then the top, built again.

The taps spread 20.1 ps on the routed top: ``u_coder_sw`` is reached at 194.5 ps and ``u_rate`` at
215.1 ps. The rate partition's pin sees 104 ps of slew from its tap buffer.

Weaknesses
----------

- The partition buffers and the swap's 50 ps margin make up for the partitions' views at the top. Port
  buffers inside the partitions, at their output pins, would remove the cause.
- The partitions' ECO, closure and final stages were not run again after the change to
  ``flow/shift_mode.tcl``; the top was built with make's ``-o`` on their views.
- The stand-in for the top's IR drop reads the top's own cells, not the top's grid under the partitions'
  M5 pins.
