Seventh pass: the top built on the signed-off partitions
========================================================

The build folder of the sixth pass was still there. The RTL is unchanged since the freeze at a9e29de.
The top was built again from its grid on, on the routed views of the coder partition's closure round and
of the rate partition, both signed off, and judged whole.

Changes
-------

- Each mode's SDC is read alone in the flow (``flow/shift_mode.tcl``). ``read_sdc`` adds to what is
  loaded, so the functional SDC's ``set_false_path -hold`` from ``rst_n`` and ``reg_rst_n`` stayed in
  the flow's shift mode and left the reset synchronisers' shift hold untimed: on the sixth pass's top the
  flow read no such path, and sign-off read -16.3 ps at SS and -15.2 ps at FF. Every path exception
  from or to a port, clock or register is now unset before a mode is read, and the session stops if
  ``write_sdc`` still shows one (an added ``-through`` exception stops it). On the same layout the flow
  now reads -16.7 ps at SS and -14.8 ps at FF on those two paths.
- The other way round, the shift SDC's 4,000 ps input delay on ``rst_n`` stayed in the functional mode,
  under the functional SDC's 1,111 ps bound: the sixth pass's top ECO read -3,650 ps there, and its setup
  repair on global routes spent itself on that path. The top's functional SDC now gives both resets an
  input delay of 0 at their clock's mean arrival, so each mode sets a delay on every data input.
- The top's grid keeps its M5 straps 0.54 um off the partitions (the halo of the partition grid, where
  the rows stop too), and the grid stage stops when an M5 grid shape lies outside a partition within
  0.5 um of its edge. With the sixth pass's M6 offset of 0.35 um a VSS strap crossed the channel 0.17 um
  below the rate partition's south edge; its vias took the top's M5 straps up to the edge, on the
  tracks of the partition's M5 pins, and detailed routing held nine M5 spacing violations between VSS
  and ``est_data``/``cfg_*`` pin nets for 17 iterations. The check stops on that grid (116 shapes) and
  passes with the halo.
- The flat timing log lists the ten worst endpoints of each check and the worst setup path.

The partitions' ECO, closure and final stages read ``flow/shift_mode.tcl``, so their stamps changed.
Their SDCs hold no path exception, and each of their modes sets a delay on every port that the other
mode does but ``scan_in``, which the functional mode holds at 0, so the change leaves their sessions'
timing as it was. The rate partition's ECO and final stages were run again in a second checkout: the
ECO database, the netlist, the DEF and the three timing views came out identical, and the GDS differed
only in the date fields of its library and structure headers (1,448 bytes, same size). The coder
partition's were not run again; the top was built with make's ``-o`` on the partitions' views, so that
their stages were not redone.

Top
---

Grid to global route took about 20 minutes; the tree stage joined no pin (none dropped) and read a
tap spread of 3.1 ps at SS and 3.0 ps at FF on the placed top. A first detailed route, on the grid
without the halo, held nine M5 spacing violations at the rate partition's south edge for 17 iterations
and was stopped (above). Routed again on the new grid: 0 violations. The ECO's setup repair on global
routes no longer met the reset path (-2.9 ps at its start, +21.2 ps after); its last global route and
slew repair came after its hold repair and left -49.3 ps of hold on its estimates. Its route: 0
violations. Flow final report: setup +17.7 ps, hold -19.4 ps at FF on ``clk`` (func and shift alike),
3 slew misses up to 0.423 ns.

``signoff run signoff/matane_lane.toml -j 8 --record`` on that build: SIGNOFF FAIL, 26 items passed,
drc among them (282 of 1,406 windows, 3,877 s), structure, crossings, constrained, equiv, rtl, gatesim,
power, routing, lvs, clocks, levels and mutants. Open or failed:

- slack: hold -19.4 ps at FF on ``u_latency.latency_max[15]`` to
  ``u_core_config.sts_trunc_latency_max[15]/D``, 19 endpoints (func) and 20 (shift), 95.2 ps in all.
  The shift-mode reset holds of the sixth pass are gone.
- electrical: 3 pins over 0.32 ns at SS, worst ``u_core_config.frame_cap[1]/D`` at 0.423 ns.
- ir: 3.648% on VDD and 3.467% on VSS, at the one node that the solver gives ``u_coder_nw`` (see
  ``signoff/pending``, a 'tool:' row); the top's own cells read at most 1.394% and 1.519%.

A closure round for the top (``CLOSURE_LEVELS`` now holds the top) was started in a second checkout on
a copy of this build. On its estimates it removed every hold and slew miss (113 cells, wires of 225
nets); its detailed route had not ended when this pass was recorded, and it is not judged.

Own checks
----------

On this pass's top and the signed-off partitions:

- ``scripts/flat_timing.py``: FAIL, setup WNS -77.1 ps at SS (TNS -99.5 ps, ``scan_out[3]``,
  ``[12]`` and ``[2]`` in the functional mode), hold WNS -19.4 ps at FF (the top's own miss above);
  hold +16.2 ps at SS, setup +80.3 ps at FF; inter-partition hold at least 87.3 ps at SS and 57.3 ps at
  FF over 18 pairs. On the flat netlist the coder partitions' ``scan_out`` nets run from a driver deep
  in the partition (``max_cap356``, 22 fF inside) onto the top's 30 fF wire: 168 ps of wire delay and
  0.505 ns of slew at the top's first buffer on the sixth pass, where the top, timed on the partition's
  model, reads 82 ps of slack. A port buffer at each partition output pin is needed; not done.
- ``scripts/clock_targets.py``: FAIL, insertion 646.3 ps at SS (at most 595), skew 218.0 ps at SS and
  127.1 ps at FF (at most 100), tap spread 20.2 ps at SS and 20.7 ps at FF on the routed top (at most
  15).
- ``scripts/cell_targets.py``: FAIL on the rate partition's utilization, 36.31%; SLVT 12.38% of the
  lane's cells, hold buffers 8.09% of its cell area.
- ``scripts/scan_shift_sim.py``: PASS, 69 chains of 54,692 flops over the three levels.
- ``scripts/xprop_sim.py``: PASS, no control output unknown in 20,741 cycles.
- ``scripts/ir_sum.py``: FAIL, VDD 4.117% (top 3.648% + coder 0.469%), VSS 3.900%.

Weaknesses
----------

- The top, timed on the partitions' models, does not see the boundary nets' wire delay and slew that
  the flat netlist shows.
- The coder partition's ECO, closure and final stages were not run again after the change to
  ``flow/shift_mode.tcl``.
- The top's ECO repairs hold before its last global route and slew repair.
