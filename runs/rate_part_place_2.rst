rate_part: second placement, reset at the pin
=============================================

After the first placement the rate partition's RTL put rst_n into a flop at the pin with a replicated
second rank. The outline now spans the coder array of the first real coder synthesis (two coder
widths of 165.2 um and the 12 um channel), so it is 336 um wide and 45.4 um high.

.. list-table::
   :header-rows: 1

   * - figure
     - rate_part_place_1
     - rate_part_place_2
   * - WNS (ps)
     - -268.3
     - -163.3
   * - TNS (ps)
     - -357,341
     - -3,540
   * - failing endpoints
     - about 4,100
     - 119
   * - cells placed
     - 33,703
     - 26,913
   * - utilisation
     - 52.9%
     - 33.2%

The reset path now has +245.8 ps. The worst path is the histogram scan's search for the next group of
valid bins, which reaches the SRAM address flop in the same cycle::

    Startpoint: u_histogram.valid_last[255]$_SDFFE_PN0P_
    Endpoint: u_histogram.memory_addr[1][0]$_DFFE_PP_
    ... 22 cell levels ...
              -163.3   slack (VIOLATED)

90 of the 119 failing endpoints are in that cone. Registering the chosen group before forming the
address was suggested to the RTL owner. The utilisation of 33.2% is the outline, not the logic: a
partition that spans the coder array at this height cannot reach 52% with these cell counts, which is
listed as open for a decision. Clock tree, routing and hold were not run.
