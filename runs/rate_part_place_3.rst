rate_part: third placement, timing rework and five chains
=========================================================

The rate RTL was reworked for timing after the second placement (valid bit and forwarding chosen a
cycle before the histogram sum, the scan by a group register, the correction over three cycles), and
the RTL package went to five rate chains. The flow now reads every chain count from the package, after
the floorplan check caught a four-chain database against a package of five::

    FAIL flow stitches 4 chains, the RTL package has 5
    FAIL chain from scan_in[4] ends after 0 flops, not at scan_out[4]

.. list-table::
   :header-rows: 1

   * - figure
     - rate_part_place_2
     - rate_part_place_3
   * - worst slack (ps)
     - -163.3
     - +53.8
   * - TNS (ps)
     - -3,540
     - 0
   * - cells placed
     - 26,913
     - 24,296
   * - SLVT
     - 13.1%
     - 8.4%
   * - chains
     - 4 of 1,024
     - 5 of 709
   * - utilisation
     - 33.2%
     - 34.4%

The worst path is now in the gain search, u_search.sum_gain[0][59] to u_search.best_gain[13], 19 cell
levels, +53.8 ps. The pin flops of rst_n and the estimate ports keep over 190 ps, and the outputs 98.8
ps. The floorplan check fails only on utilisation (34.4% against 52%), which is the outline of a
partition that spans the coder array at 45.4 um, listed as open. Clock tree, routing and hold were not
run.
