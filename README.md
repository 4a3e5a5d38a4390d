# Matane-T1

Matane-T1 is one of the two JPEG 2000 Tier-1 encoder lanes of a cinema camera chip. It takes quantized
wavelet coefficients in 32x32 code-blocks, codes each block with the bit-plane coder and MQ coder,
truncates it at a point chosen by post-compression rate control, and sends one packet per block to the
frame DMA on a 64-bit AXI4-Stream port. It runs at 900 MHz in ASAP7 and sustains 2 samples per cycle.

The lane is built in two levels: four coder partitions (`coder_part`, two bit-plane coders each), one
rate partition (`rate_part`) and the top (`matane_lane`), which holds the input stage, the dispatcher,
the packer with its output buffer and the register block. The specification is in `doc/`: start with
the plan (*Matane-T1 plan*) and the ports and registers (*Matane-T1 interface*).

![The lane's top level after placement: the four coder partitions in the quadrants, the rate partition
across the middle, the output buffer SRAMs in the east column and the top's logic in the channels](runs/matane_lane_place.png)

The design is not signed off yet. In the sixth pass (`runs/sixth_pass.rst`) the coder partition got a
closure round after its ECO (below) and was judged on it: SIGNOFF PASS, setup +4.8 ps, hold +8.3 ps, 59.94 mW, IR drop 0.47%. The rate partition passes whole
on its fifth-pass build (setup +0.9 ps, hold +12.4 ps). The top was built to GDS on the fifth-pass
partition views and judged whole, drc included: SIGNOFF FAIL. Most of its misses come from one clock-gate
pin that the tree builder left on no net (25 unclocked registers in the dispatcher's FIFO), and one from
an M6 strap over the rate partition's clock pin; the tree stage and the grid now prevent both, and the
top is not yet built again with them.
`signoff/pending` lists every miss with its figure.

![The coder partition after its closure round in the sixth pass](runs/coder_part_final.png)

## Targets

Timing is at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. Figures that rest on the SRAMs'
typical-only views are estimates.

| target | limit | measured |
|---|---|---|
| clock | 900 MHz (1.111 ns), setup uncertainty 33 ps, hold 10 ps | rate partition signed off at +0.9 ps setup and +12.4 ps hold (fifth pass); coder partition signed off at +4.8 ps setup and +8.3 ps hold (sixth pass, closure round); top SIGNOFF FAIL at +25.4 ps setup and -16.3 ps shift-mode hold (sixth pass, `runs/sixth_pass.rst`) |
| setup and hold, flat across both levels | no negative slack at SS and FF | setup -36.1 ps at SS, hold -11.4 ps at FF (inside the coder partitions' fifth-pass build that the top holds); inter-partition hold at least 55.6 ps (`scripts/flat_timing.py`, sixth pass) |
| SLVT cells | at most 35% | 12.39% of the lane's cells (`scripts/cell_targets.py`, sixth pass) |
| insertion delay, clock pin to any flop | at most 595 ps | not judged in the sixth pass (25 unclocked pins); 630.3 ps at SS in the second pass (`scripts/clock_targets.py`) |
| clock skew across the lane | at most 100 ps | not judged in the sixth pass; 240.1 ps at SS and 144.3 ps at FF in the second pass |
| arrival spread across the five H-tree taps | at most 15 ps | 3.0 ps at SS and 2.8 ps at FF on the placed top (sixth pass, tree stage); 19.9 ps at SS and 17.0 ps at FF on the routed top of the second pass |
| hold buffers | under 10% of cell area | 8.03% of the lane's cell area (sixth pass) |
| throughput, sustained workload | at least 2 samples per cycle | 2.147 at 3.529 MQ decisions per sample (bench `workload` run, commit c6b9655) |
| truncation point after a block's last column | at most 60 cycles | 35 on the workload, 39 at most over the bench runs (commit c6b9655) |
| static IR drop per rail | at most 3% (top 2.5%, each partition 0.5%) | summed over both levels 1.094% on VDD and 1.134% on VSS (`scripts/ir_sum.py`, second pass; in the sixth it fails, since the top's ir had no workload); in sign-off the coder partition 0.47% at its worst rail (sixth pass, closure round), the rate partition 0.18% and 0.21% (fifth pass) |
| utilization | 54% coder partition, 52% rate partition | coder 54.58% (fifth-pass build), rate 36.31% (sixth pass); the rate partition's miss is listed in `signoff/pending` |

## RTL freeze

The RTL is frozen at commit a9e29de, the last change to `rtl/`, made for the coder partition's clock
tree. A later RTL change needs a reason from a timing or sign-off report, a design-review finding or a
failing test, and its commit message names that reason.

## Tests

CI runs `bash .ci/run`, which installs what the tests need and then calls the test command:

    make ci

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
listed in `signoff/pending`. The constraints, by level and mode, are in `constraints/`.

Every level is built from the repository by make, each stage saving its database and rerunning only
when the content of its inputs changes (`make LEVEL=NAME final` for the GDS). One command rebuilds every
level to GDS and runs `signoff` on each and the project's own checks; it takes hours:

    make signoff

The own checks (`make own-checks`, scripts under `scripts/`) cover what `signoff` does not judge: flat
timing across both levels, the clock targets of the lane, cell shares and utilization, the summed IR drop,
a four-state simulation in Icarus and a scan shift simulation through every chain.

Every level passes through an ECO stage after detailed routing (`flow/eco.tcl`). On the routed layout's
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

The coder partition then takes a closure round on the ECO's routed database (`make LEVEL=coder_part
closure`, `flow/eco_close.tcl`), since the ECO's full reroute leaves a few misses that its global-route
estimates did not show. Timed on the routed layout's own extraction, it gives clock nets whose far
registers exceed 50 ps of slew a second driver, repairs slew (a net whose route
runs round an SRAM gets a repeater on the far side of its detour, where repair_design, which buffers along
the placement tree, leaves a miss), setup by sizing and hold in both modes with small margins, legalises the new and resized cells with every other cell held,
and takes off only the wires of the nets on those cells, so that the rest of the layout, the clock nets
included, keeps its wires; the ECO's extraction and route scripts serve it in a folder of its own
(`closure/`). The top's tree stage checks after the tree builder that every pin of its local trees is still on a net (`flow/clock_pins.tcl`), and its grid stage that no M6 strap lies over a partition's clock pin. The top is built, from its floorplan on, on the views of the routed
partitions (`make LEVEL=NAME routed-views`): abstract, timing models written one corner a session, and
the clock insertion that the H-tree stage matches the top's own leaves to.

The outlines follow from a routed pass by `scripts/derive_outlines.py`, which gives each partition's
area growth over its synthesised netlist, its die at its utilization target and the lane's die around
them by the floorplan's rules:

    openroad -python scripts/derive_outlines.py --database coder_part=build/coder_part/6_final.odb \
      --database rate_part=build/rate_part/6_final.odb --buffer-sram-width 20.33

## Tools

- OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog and KLayout
- the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`)
- Python 3 with pytest and NumPy, and GNU make
- `signoff`
