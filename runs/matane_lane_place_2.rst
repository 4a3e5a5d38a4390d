matane_lane: placement on the partitions' placed views
======================================================

The top was placed with its own RTL (21,873 cells, 6,818 flops, 88 clock gates) and the coder and rate
partitions as blocks, each from the abstract and timing model of its placed database (coder_part run
5, 149.7 x 149.9 um; rate_part run 4, 311.4 x 45.4 um). The die is 366.1 x 369.4 um (aspect 1.009);
every channel between partitions is 11.976 um, and the rate partition spans the coder array to the
track step beyond it.

The reported WNS is not the top's::

    wns max -1177.1
    tns max -495377.7
    cells 29015
    cell area 4117.4 um2, macros 110647.5 um2, core 134417.0 um2

Every failing endpoint is a partition input, and the partition models carry a clock-tree path of 2,047
to 2,715 ps (rate_part), because a placed partition's clock is one unbuffered net (1,688 fF on its clk
pin)::

    1078.0 ^ u_rate/clk (rate_part)
   -2047.3 -969.3   macro clock tree delay
             -1179.2   slack (VIOLATED)

Boundary paths can only be judged on views written after the partitions' clock trees. The top's own
paths, timed apart:

.. list-table::
   :header-rows: 1

   * - paths
     - input flops unfenced
     - input flops fenced
   * - register to register
     - +17.7 ps (u_input.in_tag[19] to u_dispatch.u_fifo.head[99], 14 levels)
     - -234.4 ps (u_input.in_tag[19] to u_dispatch.u_fifo.head[98], 18 levels)
   * - coef_ inputs to flops
     - +11.6 ps
     - -44.6 ps (coef_valid to u_input.in_valid)
   * - cs_ outputs
     - +115.6 ps
     - +115.2 ps
   * - farthest coef_ flop from its pin
     - 383.8 um
     - within 20 um (check passed)

Fence
-----

The plan wants every coef_ flop within 20 um of its pin. An exclusive region with a group of the 92
input-stage flops at the west ends of the two horizontal channels made global placement diverge::

    [INFO GPL-0017] Fixed instances area:       113050.535 um^2
    [INFO GPL-0019] Utilization:                    -0.029 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer takes the fence's bounding box (1,092 um2) and counts every fixed block of the die against
it. The fence is now kept out of global placement and the flops are moved into it beside their pins
afterwards, found back through repair buffers and the valid and reset gates; detailed placement then
legalises them inside it. The first attempt took the scan-enable pin for the data pin and put all 92
flops in one corner, which the check showed (54 to 72 um away).

The fence passes the check but costs the first dispatcher stage, which global placement had put beside
the flops where they were: the input stage to the dispatcher FIFO is now -234.4 ps across the west half
of the channel. A second global placement around the fixed flops diverged (-skip_initial_place) or did
nothing (-incremental places only unplaced cells). The dispatcher FIFO's write side needs its own place
beside the input stage, a fence of its own or a pipeline stage on the load side, which is open. The
floorplan and scan check passed (nine chains of 670 to 783 flops from scan_in[45], partitions MX, MY,
R180 and R0, pins on their edges). Clock tree, routing and hold were not run.
