coder_part: global placement with virtual repairs only
======================================================

The first coder placement spent about 30 of its 35 minutes of global placement in the two
timing-driven passes, each of which rebuffered all 64,000 pins of the partition and kept the result.
This run asked the placer to keep only the net weights of virtual repairs
(-keep_resize_below_overflow 0), to save that time. The netlist was a resynthesis of nearly the same
RTL (72,255 cells against 72,443).

The placer still ran the full rebuffering in both passes, only to undo it, so nothing was saved (about
40 minutes of global placement on a busier machine), and the result was much worse:

.. list-table::
   :header-rows: 1

   * - figure
     - coder_part_place_1 (repairs kept)
     - coder_part_place_2 (virtual only)
   * - worst slack, all paths (ps)
     - -477.2
     - -975.0
   * - worst slack, register to register (ps)
     - +8.4
     - -178.8
   * - failing register-to-register endpoints
     - 0
     - 1,104
   * - cells placed
     - 72,179
     - 75,628
   * - SLVT
     - 10.6%
     - 14.6%

The worst register path is the same in both (g_coder[0].u_coder.u_control.height_last[4] into
u_bpc.u_fetch, 23 cell levels); without the kept rebuffering, repair_design alone leaves it 187 ps
worse. The flow went back to keeping the repairs. The long reset path (-975 ps) is the unregistered
rst_n of this RTL, since fixed in the RTL. Clock tree, routing and hold were not run.
