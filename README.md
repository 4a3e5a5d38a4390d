# Matane-T1

Matane-T1 is one of the two JPEG 2000 Tier-1 encoder lanes of a cinema camera chip. It takes quantized
wavelet coefficients in 32x32 code-blocks, codes each block with the bit-plane coder and MQ coder,
truncates it at a point chosen by post-compression rate control, and sends one packet per block to the
frame DMA on a 64-bit AXI4-Stream port. It runs at 900 MHz in ASAP7 and sustains 2 samples per cycle.

The lane is built in two levels: four coder partitions (`coder_part`, two bit-plane coders each), one
rate partition (`rate_part`) and the top (`matane_lane`), which holds the input stage, the dispatcher,
the packer with its output buffer and the register block. The specification is in `doc/`: start with
the plan (*Matane-T1 plan*) and the ports and registers (*Matane-T1 interface*).

![The lane's top level at its final stage (clean sign-off run, thirteenth pass): the four coder partitions
in the quadrants, the rate partition as the vertical strip between the coder columns, the output buffer
SRAMs in the east column and the top's logic in the channels](runs/matane_lane_final.png)

The design is not signed off as a whole: the top's IR-drop item stays open on its 'tool:' row. In the
thirteenth pass `make signoff` ran once from an empty build folder at the RTL of cad0645 and the flow of
89c3854 (`runs/thirteenth_pass.rst`). The coder partition reads SIGNOFF PASS, 28 items (setup +17.6 ps,
hold +8.2 ps, 54.02% utilization, 29 of 30 and 15 of 20 mutants caught), and the rate partition SIGNOFF
PASS, 28 items (+5.2 ps and +5.2 ps, 52.50%). The top reads SIGNOFF OPEN: 28 items passed (setup +25.0 ps,
hold +0.8 ps at FF, 276.0 mW, drc and lvs among them), and ir open on its 'tool:' row (the solver lumps
each partition at one node), with `scripts/ir_sum.py` standing in. Flat timing across both levels and
every clock target are met at SS and FF (skew 93.1 ps at SS and 66.1 ps at FF), every own check passed,
and the run ended with status 0 after 5 h 23 min.
`signoff/pending` lists every miss with its figure.

![The rate partition on the revised floorplan after its final stage (closing run, eleventh pass): a strip of 30 x 336 um with its histogram SRAMs at the two ends](runs/rate_part_final.png)

## Targets

Timing is at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. Figures that rest on the SRAMs'
typical-only views are estimates.

| target | limit | measured |
|---|---|---|
| clock | 900 MHz (1.111 ns), setup uncertainty 33 ps, hold 10 ps | clean run at cad0645 (thirteenth pass): coder partition signed off at +17.6 ps setup and +8.2 ps hold at FF, rate partition at +5.2 ps and +5.2 ps, top SIGNOFF OPEN at +25.0 ps setup and +0.8 ps hold at FF, 28 items passed, ir open on its 'tool:' row (`runs/thirteenth_pass.rst`) |
| setup and hold, flat across both levels | no negative slack at SS and FF | setup +5.2 ps at SS and +200.5 ps at FF, hold +14.3 ps at SS and +0.8 ps at FF; inter-partition hold at least 50.4 ps (`scripts/flat_timing.py`, thirteenth pass) |
| SLVT cells | at most 35% | 9.84% of the lane's cells (`scripts/cell_targets.py`, thirteenth pass) |
| insertion delay, clock pin to any flop | at most 595 ps | 525.2 ps at SS (`scripts/clock_targets.py`, thirteenth pass) |
| clock skew across the lane | at most 100 ps | 93.1 ps at SS and 66.1 ps at FF (thirteenth pass) |
| arrival spread across the five H-tree taps | at most 15 ps | 8.9 ps at SS and 8.1 ps at FF on the routed lane (thirteenth pass) |
| hold buffers | under 10% of cell area | 6.35% of the lane's cell area (thirteenth pass) |
| throughput, sustained workload | at least 2 samples per cycle | 2.147 at 3.529 MQ decisions per sample (bench `workload` run, commit cad0645) |
| truncation point after a block's last column | at most 60 cycles | 35 on the workload, 39 at most over the bench runs (commit cad0645) |
| static IR drop per rail | at most 3% (top 2.5%, each partition 0.5%) | summed over both levels 2.174% on VDD and 2.605% on VSS, the top 1.710% and 2.156% (`scripts/ir_sum.py`, thirteenth pass); the coder partition 0.464% and 0.448% in its own sign-off |
| utilization | 54% coder partition, 52% rate partition | coder partition 54.02%, rate partition 52.50% on their signed-off builds (`scripts/cell_targets.py`, thirteenth pass) |
| die area | coder partition at most 22,900 um2, rate partition 10,300, lane 135,000 | coder 22,872 um2 (142.344 x 160.68 um), rate 10,104 um2, lane 132,052 um2 (thirteenth pass) |

## RTL freeze

The RTL is frozen at commit cad0645. The last changes mended six faults of the lane's function found by
driving it at its ports (contexts in blocks of a few words per stripe, lost small blocks at truncation
point 0, a truncation point reaching another block, status reads after a register reset, the header's
limit flag, and rate settings latched by a frame-start block cut short), and wrote the coder's write
hazards in `always_comb`, which the four-state simulation needed. Each has a test that failed before it
(`doc/verification.rst`). A later RTL change needs a reason from a timing or sign-off report, a
design-review finding or a failing test, and its commit message names that reason.

## Tests

CI runs `bash .ci/run`, which installs what the tests need and then calls the test command:

    make ci

On a clean clone with an empty HOME it took about 19 minutes in the thirteenth pass, at commit f42f9d1,
with 14 steps passed, while the last own checks of the clean sign-off run went on beside it (the coder
partition's flow through global placement sets the pace).

It checks that `designs/*.json` match the sources, runs the testbench through `signoff` on every
level, its mutants and its line and branch coverage on the lane, runs the model's tests (`tests/model`) and every unit test
(`tests/unit/NAME/run.py` or `run.sh`), takes the coder partition through global placement with the
floorplan check, and holds every level's constraints to their limits with `signoff run --early`. Each step's log is in `build/ci/`, and the
last line counts the steps that passed and failed.

`designs/*.json` are generated by `scripts/gen_designs.py` from `rtl/` and `tb/` and are not edited by
hand. The file lists follow the module references from each level's top, and the bench gets one run
for each test name in its `case (test_name)` statement.

## Sign-off

Sign-off is the machine's `signoff` command, configured in `signoff/` for each level:

    signoff run signoff/coder_part.toml
    signoff run signoff/rate_part.toml
    signoff run signoff/matane_lane.toml

The specification's limits stand in the locked `signoff/NAME.limits.toml`. What is not met yet is
listed in `signoff/pending`. One row there is the command's own: at the top, its IR solver puts each
partition's whole current on one M1 node at the partition's centre, where the top has no wire, so its
worst node is always such a node. `scripts/ir_sum.py` stands in: it runs the top's own static analysis
(`scripts/early_ir.tcl`) on the routed top with sign-off's power table, each partition's power drawn at the
vias from the top's M6 straps to its M5 supply pins, judges the top against its 2.5%, and adds the worse
partition's own sign-off drop against 3%. It leaves out the resistance along a partition's M5 pins between
two of those vias, spreads each partition's power evenly over its pins, and, like sign-off, feeds each rail
over the whole length of its M9 straps rather than at bump pads (`doc/own_checks.rst`). The constraints, by level and mode, are in `constraints/`.

Every level is built from the repository by make, each stage saving its database and rerunning only
when the content of its inputs changes (`make LEVEL=NAME final` for the GDS). One command rebuilds every
level to GDS and runs `signoff` on each and the project's own checks; it takes hours:

    make signoff

It builds the two partitions side by side, judges each while the top is built on their views, and judges
the top last, since its levels check reads the partitions' verdicts.

The own checks (`make own-checks`, scripts under `scripts/`) cover what `signoff` does not judge: flat
timing across both levels, the clock targets of the lane, cell shares and utilization, the summed IR drop,
a four-state simulation in Icarus and a scan shift simulation through every chain.

Each partition passes through an ECO stage after detailed routing (`flow/eco.tcl`). On the routed layout's
own extraction it delays the clock gates whose registers run early of the level's mean, gives registers
whose setup miss comes from an early capture clock a delay cell of their own on their clock pins
(useful skew, `flow/clock_balance.tcl`), gives clock nets whose far pins exceed 50 ps of slew a second
driver (`flow/clock_slew.tcl`), repairs slew, repairs setup by sizing and by pin and flavour swaps, and
repairs hold in the functional and shift modes. It then takes every wire off, clock nets' too, routes
globally from scratch, repairs slew, setup and hold in both modes once more on those routes, and routes
globally again, repairing slew on each new route until one shows none, before the detailed route.
Routing only the changed nets left guides across SRAMs and stopped on pins without access point
(DRT-1231), and kept clock wires came out open twice. Rebuffering is left out, since it builds its trees
from global routes and stopped there on both partitions. In the flow's shift mode `scan_en` is left
free (`flow/shift_mode.tcl`): an ICG whose SE is held at 1 passes no clock edge in OpenROAD's timer, so
the gated registers' scan inputs would go untimed; sign-off holds it at 1 and times them.

The coder partition then takes a closure round on the ECO's routed database (`make LEVEL=NAME closure`,
`flow/eco_close.tcl`), since the ECO's full reroute leaves a few misses that its global-route estimates did
not show. The top takes the closure round straight on detailed routing's database and no ECO stage,
because a detailed route of the top takes hours and the ECO routes the whole level again. Timed on the routed layout's own extraction, it gives clock nets whose far
registers exceed 50 ps of slew a second driver, repairs slew (a net whose route
runs round an SRAM gets a repeater on the far side of its detour, where repair_design, which buffers along
the placement tree, leaves a miss), setup by sizing and hold in both modes with small margins, legalises the new and resized cells with every other cell held,
and takes off only the wires of the nets on those cells, so that the rest of the layout, the clock nets
included, keeps its wires; the ECO's extraction and route scripts serve it in a folder of its own
(`closure/`). At the top the round first buffers each partition output whose top net carries more than
its group's budget, the load in the partition's SDC (`flow/partition_loads.tcl`), and a last stage on the
routed database gives the cells of paths under their margin a faster threshold flavour, which changes no
wire (`make LEVEL=matane_lane swap`, `flow/eco_swap.tcl`): 5 ps, and 50 ps on paths from a partition
output, which flat timing reads up to 45 ps worse than the top does on the partition's view. The same
stage gives a driver over the slew limit the next faster flavour and joins to VDD or VSS every supply pin
left on no net, since `global_connect` passes the H-tree's dont-touch buffers by. A last routed stage
(`make LEVEL=matane_lane spacing`, `flow/htree_spacing.tcl`) gives every net with an M6 or M7 wire within
0.072 um of an H-tree wire a rule of that spacing and routes it again: the detailed router kept such nets
at the narrow 0.032 um from the 0.16 um tree wires, which sign-off's routing check fails. It also feeds
each of the closure round's clock slew drivers from its net's driver's input, beside that driver, since
`insert_buffer` put them one stage behind it. On the swap stage's extraction it moves the top's own clock
leaves toward the partitions' mean insertion (`flow/leaf_trim.tcl`): an SRAM clock pin more than 20 ps
early gets delay cells in front of its own driver, one at a time and timed as each goes in, while hold
into the SRAM at FF keeps 15 ps on the trial's timing, which reads about 10 ps kinder than the routed extraction; a group behind a clock gate more than 20 ps late loses delay buffers of
the H-tree stage only within its setup and its hold out of the group at FF. The local clock trees take no non-default rule: with the
tree builder's rules every global route of the top dropped them one at a time after its congestion
iterations and took over 50 minutes. The tree stage repairs with a maximum wire length of 120 um, for
the nets that cross the die. The top's tree stage checks after the tree builder that every pin of its local trees is still on a net (`flow/clock_pins.tcl`), and its grid stage that no M6 strap lies over a partition's clock pin. From the tree stage to global routing the H-tree's nets are timed on their own extraction and every other net on its estimate, merged into one SPEF for each corner (`flow/htree_parasitics.tcl`), because a SPEF read for one corner drops the estimates of every other net. The global-route, detailed-route, ECO, closure and spacing stages stop if one of the H-tree's FIXED wires changes (`flow/fixed_wires.tcl`). The top is built, from its floorplan on, on the views of the routed
partitions (`make LEVEL=NAME routed-views`): abstract, timing models written one corner a session, and
the clock insertion that the H-tree stage matches the top's own leaves to.

The outlines follow from a routed pass by `scripts/derive_outlines.py`, which gives each partition's
area growth over its synthesised netlist, its die at its utilization target within the specification's
die-area goal, and the lane's die around them by the floorplan's rules (the rate partition a vertical strip
between the coder columns):

    openroad -python scripts/derive_outlines.py --database coder_part=build/coder_part/6_final.odb \
      --database rate_part=build/rate_part/6_final.odb --buffer-sram-width 20.33

Each partition output is driven by a buffer placed beside its pin after global placement, each scan chain
ends on the flop nearest its scan-out pin, and the partitions' SDCs load their outputs by port group with
the top's nets measured on the routed lane (scan outputs 60 fF, truncation points 30, estimates 20, the
rest 15).

## Hand-off

    make handoff

writes, from each level's final database, a folder under `build/handoff/` with the GDS, the abstract LEF,
Liberty at SS, TT and FF (one corner a session, from the SDC without its driving cells), the netlist, SPEF
and the SDC of each mode, and checks them against the database and the netlist
(`scripts/check_handoff.py`). It builds no layout: a level without its final files stops it, and `make
layouts` or `make signoff` builds them. The views and how the lane is instanced are described in *Matane-T1
integration notes* (`doc/integration.rst`).

## Tools

- OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog and KLayout
- the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`)
- Python 3 with pytest and NumPy, and GNU make
- `signoff`
