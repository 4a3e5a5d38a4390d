rate_part: first placement of the RTL
=====================================

The first rate partition RTL was taken through synthesis and placement at 1.111 ns, SS, with the
functional SDC (5% OCV, 33 ps setup uncertainty, SRAMs derated 45% late). Synthesis gave 33,035 cells,
3,969 um2 of cells, 4,096 flops and 11.8% SLVT. The outline is 245.4 x 45.4 um, the width of the
coder array of the day, which put the placed utilisation at 52.9% against the 52% target.

Placement ended far from the -56 ps goal::

    wns max -268.3
    tns max -357341.1
    cells 33703
    utilisation 52.9%

Nearly all of the TNS comes from one port. rst_n goes from the pin into the synchronous reset of all
4,096 flops through five buffer levels, after the 778 ps input delay of the port budget::

    778.0  778.0 ^ input external delay
     24.9  802.9 ^ rst_n (in)
     ...   (five BUFx2 levels)
     84.9 1317.3 ^ _43715_/Y (AND2x2_ASAP7_75t_R)
               -268.3   slack (VIOLATED)

The partition contract asks for a flop at the pin on every port but clk and the scan ports, so this is
an RTL fix (register rst_n at the pin and pipeline its fan-out), not a flow one. The worst paths
between registers are in the histogram's accumulate:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - levels
     - slack (ps)
   * - u_histogram.stage_bin[1]
     - u_histogram.memory_wdata[27]
     - 29
     - -141.9
   * - u_histogram.stage_bin[1]
     - u_histogram.written_word[29]
     - 31
     - -122.3
   * - u_histogram.accumulating
     - u_control.multiply_multiplicand[28]
     - 29
     - -80.8
   * - u_search.gain_first
     - u_search.gain_total[40]
     - 29
     - -7.6

stage_bin[2] indexes the 256-bit valid vector to pick the old word before the 64-bit add, so the
suggested fix is to look the valid bit up a stage earlier. Both items went to the RTL owner. The
floorplan and scan check passed (four chains of 1,024 flops, SRAMs MY and R0 with their channels), and
the early sign-off run on this database gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing. Clock tree, routing and hold were not run.
