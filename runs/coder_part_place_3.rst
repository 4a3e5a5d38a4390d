coder_part: third placement, reset at the pin and one estimator
===============================================================

The coder RTL now registers rst_n at its pin and spreads it through kept copies, and both coders of a
partition share one estimator fed from the load bus. The RTL package went to ten coder chains. The
global placement keeps its timing repairs again (see coder_part_place_2).

Synthesis gave 58,948 cells (7,262 um2) and 8,360 flops, so the outline at 54% is 154.2 x 154.2 um.
After the two kept rebuffering passes of global placement and repair_design, 51,295 cells were placed::

    wns max -10.0
    tns max -56.0
    cells 51295
    cell area 7069.2 um2, macros 3979.4 um2, core 22036.2 um2
    utilisation 50.1%

.. list-table::
   :header-rows: 1

   * - figure
     - coder_part_place_1
     - coder_part_place_3
   * - worst slack, all paths (ps)
     - -477.2
     - -10.0
   * - worst slack, register to register (ps)
     - +8.4
     - -10.0
   * - TNS (ps)
     - -1,987,580
     - -56.0
   * - failing endpoints
     - about 9,900
     - 22
   * - cells placed
     - 72,179
     - 51,295
   * - SLVT
     - 10.6%
     - 12.2%
   * - chains
     - 6 of 1,648
     - 10 of 816

The reset pin flop has +270.1 ps and the outputs +105.8 ps. All 22 failing endpoints are in the
bit-plane coder's fetch, behind the work-flag search::

    Startpoint: g_coder[0].u_coder.u_bpc.u_flags.live[42]$_SDFF_PP0_
    Endpoint: g_coder[0].u_coder.u_bpc.u_fetch.issue_linked$_SDFFE_PP0P_
    ... 22 cell levels ...
               -10.0   slack (VIOLATED)

15 of them are u_bpc.u_fetch.current. The placement goal of -56 ps is met. The floorplan and scan check
passed (utilisation 50.1%, ten chains of 810 to 816 flops, pins within 50 um of the south-east corner,
SRAMs MY with clear channels). The 50.1% is before the tree and hold buffers; the outline is meant to
land at 54% once routed, which is not run yet. Clock tree, routing and hold were not run.
