Flow bring-up: placement checks, scan order and the top's input stage
=====================================================================

These runs took each level from synthesis to placement for the first time, the partitions on stubs
(ports, port flops and the SRAMs) before their RTL existed and the top on its RTL with those stubs as
black boxes. Their timing says nothing about the design; what they decided is in the flow.

Unconstrained scan inputs at global placement
---------------------------------------------

The CI check read the first timing-driven global placement and failed::

    Warning: There are 276 unconstrained endpoints.
      a_q[0]$_SDFF_PN0_/SI

The flops were swapped for SDFH before placement, but the chains were stitched only after global
placement, so every SI pin was open while the placer and the check ran. The chains are now cut and
ordered on a quadratic initial placement (5_1_initial_place.odb, 5_1_scan_stitch.odb) and the
timing-driven placement runs on the stitched netlist. The same check then passed with no unconstrained
endpoint.

Supplies of swapped flops
-------------------------

check_power_grid reported 1,001 unconnected instances on VDD (PSM-0039, then PSM-0069). Two causes: the
flops that the swap creates had no supply connection, since global_connect had run at the grid stage,
and cells of a global placement are not on rows, so their rail pins touch nothing. The swap now
connects VDD and VSS, the placement stages run global_connect, and at global placement the grid is
traced with -floorplanning (grid, pins and SRAMs), while every cell's supply pins are checked by net.

SRAM origins
------------

The first placement check failed with all eight SRAMs outside the core. Moving each origin onto the M4
track grid had pushed the north row up by up to 47 nm. The origin now moves down, or up only where it
would leave the core at the bottom.

Top grid
--------

pdngen stopped with PDN-0179 (channels it could not repair) on the first top grid, which joined the M2
rails straight to M6. Both run horizontally, so no via can join them. M5 straps in the top's own areas
now carry the rails up (M2 to M5 to M6); over the partitions M5 is theirs. A second failure left the
bottom row's VSS rail unconnected, because the top's rows started at the die edge; the rows now keep two
rows clear of it.

Input flops at the top
----------------------

The floorplan check found the coef_ flops 54 to 62 um from their pins, against 20 um:

    FAIL input flop u_input.in_data\[0\]$_DFF_P_ is 53.6 um from coef_data[0]

A fence 16 um deep at the west ends of the two horizontal channels now holds the flops that coef_ inputs
drive and the flop behind coef_ready (see matane_lane_place_2 for how it is placed). The swap keeps
group membership.

The check itself
----------------

scripts/check_floorplan.py was run on a copy of the placed rate partition with one SRAM turned R90 and
one scan output cut, and failed as it should::

    FAIL u_histogram.u_histogram_0.u_macro is turned R90, across the legal gate direction
    FAIL u_histogram.u_histogram_0.u_macro lies outside the core
    FAIL chain from scan_in[2] ends after 1024 flops, not at scan_out[2]
    3 failed

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - unconstrained endpoints at global placement (coder stub)
     - 276
     - 0
   * - unconnected supply pins (coder stub)
     - 1,001
     - 0
   * - SRAMs outside the core (coder stub)
     - 8
     - 0
   * - top grid
     - PDN-0179
     - built, VDD and VSS connected
   * - farthest coef_ flop from its pin (top)
     - 62.1 um
     - within 20 um (matane_lane_place_2)
