coder_part: first placement of the RTL
======================================

The first complete coder partition RTL (two coders) was synthesised and placed at 1.111 ns, SS, with
the functional SDC. Synthesis gave 72,443 cells, 8,875 um2 of cells, 9,888 flops and 16.1% SLVT,
three times the plan's 22,000 cells. At 54% the outline came out at 165.2 x 165.2 um, with the eight
SRAMs MY along the north and west edges and their 4 um channels.

::

    wns max -477.2
    tns max -1987580.1
    cells 72179
    cell area 9534.6 um2, macros 3979.4 um2, core 26939.6 um2
    utilisation 50.2%

Every failing endpoint starts at rst_n, which reaches the synchronous reset of all 9,888 flops from the
pin, after the port's 778 ps input delay::

    778.0  778.0 ^ input external delay
     57.5  835.5 ^ rst_n (in)
     69.4  904.9 ^ _072412_/Y (BUFx2_ASAP7_75t_SL)
     ...
               -477.2   slack (VIOLATED)

Between registers the partition meets timing at placement:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ps)
     - levels
   * - all (rst_n to g_coder[1].u_coder.u_term.s_c[25])
     - -477.2
     - 9
   * - register to register (g_coder[1].u_coder.u_control.height_last[4] to u_bpc.u_fetch.queued[0])
     - +8.4
     - 23
   * - to outputs (scan_out[1])
     - +120.6
     -

The fix is in the RTL: a flop at the rst_n pin, as the partition contract asks, and a replicated second
rank. The request went to the coder RTL owner. The 9,888 flops make six chains of 1,648, over the
1,000 a chain of the plan, so ten chains are needed; that went to the package owner.

Global placement kept the resizer's changes in both timing-driven passes, and each pass rebuffered all
64,000 pins of the partition: about half an hour of the 35 minutes of global placement. The flow now
keeps only the net weights of virtual repairs (-keep_resize_below_overflow 0); the effect on slack is
judged in the next run. Clock tree, routing and hold were not run.
