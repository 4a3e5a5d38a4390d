set db_in 6_3_route.odb
set clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The routed wires' extraction comes from a session of its own, since extract_parasitics re-encodes the
# wires that this session writes back.
read_spef -corner slow $::env(BUILD_DIR)/6_4_eco_input.spef
read_spef -corner fast $::env(BUILD_DIR)/6_4_eco_input.spef
# PORT BUDGETS
# The SDC was read before the extracted wires, and its reference register for the port budgets was then
# picked on unloaded clock nets. Sign-off picks it on the extracted wires: on the coder partition of the
# third pass the input tp_passes[0] read -38.0 ps in the flow's final report and -60.1 ps in sign-off.
# The SDC is read again here, and once more after the clock changes below.
read_sdc $::env(SDC)
report_worst_slack -max -digits 1 > $reports/6_4_eco_before.txt
report_worst_slack -min -digits 1 >> $reports/6_4_eco_before.txt
source flow/clock_slew.tcl
set slow_clock_pins [clock_slew_pins]

# STATE BEFORE REPAIR
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}

# REPAIR
# New and changed nets are timed on placement estimates, the others on the extracted wires. Rebuffering and
# buffer removal build their trees from global routes, which stopped them on the coder partition (RSZ-0074)
# and crashed buffer removal on the rate partition, so setup is repaired by sizing and by pin and flavour
# swaps only. On the rate partition a repair to +10.7 ps came out at +4.4 ps once rerouted and extracted,
# and at -1.0 ps in sign-off, so setup is repaired to 20 ps.
est::set_parasitics_src placement
source flow/clock_balance.tcl
clock_slew_split $slow_clock_pins
read_sdc $::env(SDC)
# Slew on data pins: on the top, the register clock's scan hops reached 0.78 ns at SS against 0.32, and
# on the coder partition seven pins came out at up to 0.336 ns. The margin covers the distance between
# the placement estimate and the extracted wires.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -max_iterations 400 -sequence sizeup,swap,vt_swap -verbose
# The top's margin is 10 ps, as in its tree stage, where 15 ps ran repair out of buffers.
set hold_margin [expr {$::env(BLACK_BOXES) eq "" ? 15 : 10}]
repair_timing -hold -hold_margin $hold_margin -verbose

# SHIFT HOLD
# Scan paths are timed only in shift mode, so its SDC is read over the functional one for a second hold
# pass, and the functional one is read back after it.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
read_sdc [string map {.func. .shift.} $::env(SDC)]
repair_timing -hold -hold_margin $hold_margin -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(SDC)
detailed_placement
check_placement -verbose

# ROUTE AGAIN
# Every signal wire is taken off and the level is routed again from a full global route. On the coder
# partition of the third pass only the changed nets were routed again, by incremental global routing:
# buffers that repair had put on straight lines over g_coder[0]'s ring SRAM were legalised beside it, the
# incremental route left their nets' guides across the SRAM, whose M2 and M4 blockage leaves no
# horizontal track on the partition's layers, and the detailed router kept 30 shorts there (and three
# sessions on DRT-1231, pins of untouched nets without access points). A full route computes every pin's
# access and routes round the SRAMs, as detailed routing did with no violation on the same layout.
#
# Clock nets whose cells and pins did not change keep their wires, since the balance and the repairs
# above were made on them. Routed again too, one leaf net of the coder partition ran round the ring SRAM
# and reached its registers 65 ps late at FF, with 195 ps of slew (-28.9 ps hold, -38.9 ps setup).
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
set destroyed 0
set kept 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $changed $name] && [dict exists $pins $name]
      && [dict get $pins $name] == [llength [$net getITerms]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: wires of $destroyed nets taken off, $kept clock nets kept"
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/6_4_eco_congestion.rpt

# SLEW ON ROUTED ESTIMATES
# Nets that must run round an SRAM are longer than their placement estimate: on the coder partition of the
# third pass, nets between the two sides of g_coder[0]'s ring SRAM, whose cells repair had resized, came
# out at up to 0.457 ns of slew. Slew is repaired once more on the global routes, and the level is routed
# globally once more from scratch. Routed incrementally, one net of a new buffer again ran across the
# ring SRAM (6 shorts).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/6_4_eco_congestion_2.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/6_4_eco_groute.txt
report_worst_slack -min -digits 1 >> $reports/6_4_eco_groute.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/6_4_eco_groute.txt

# The detailed route runs in sessions of its own (flow/eco_route.tcl), from this database.
write_db $::env(BUILD_DIR)/6_4_eco_groute.odb
