set db_in 6_3_route.odb
set clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source flow/fixed_wires.tcl
set fixed_before [fixed_wire_signatures $block]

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

# CELL STATE
# Each cell's master and place, so that the cells that a repair left alone are known.
proc cell_state {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# SIGNAL WIRES OFF
# Every signal wire is taken off ahead of the repairs, and the level is routed again from a full global
# route after them. The extracted parasitics stay in force. With the detailed routes still in the
# database, repair_timing's first cell swap on the rate partition stopped the session (SIGSEGV in the
# global router's callback, GlobalRouter::addDirtyNet); with the wires off it repaired as before. On the coder
# partition of the third pass only the changed nets were routed again, by incremental global routing:
# buffers that repair had put on straight lines over g_coder[0]'s ring SRAM were legalised beside it, the
# incremental route left their nets' guides across the SRAM, whose M2 and M4 blockage leaves no
# horizontal track on the partition's layers, and the detailed router kept 30 shorts there (and three
# sessions on DRT-1231, pins of untouched nets without access points). A full route computes every pin's
# access and routes round the SRAMs, as detailed routing did with no violation on the same layout.
#
# Clock nets are routed again too. Kept wires of unchanged clock nets came out open twice: in the fourth
# pass the coder partition's clknet_leaf_19_clk_regs no longer reached its dummy load clkload75/A, and in
# this pass's first coder run the port net clk no longer reached clkbuf_0_clk/A (RCX-0114 in the final
# extraction, an open in sign-off's routing, lvs and parasitics), with no violation from detailed routing.
# Routed again with the rest, one leaf net of the coder partition ran round the ring SRAM in the fourth
# pass and reached its registers 65 ps late at FF (-28.9 ps hold); the repairs on the global routes below
# now see such a detour.
# The top's H-tree keeps its fixed wires; its nets are held dont-touch.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken off"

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

# SHIFT HOLD
# Scan paths are timed only in shift mode, so its SDC is read over the functional one for a second hold
# pass, and the functional one is read back after it.
source flow/shift_mode.tcl
proc repair_hold {} {
  repair_timing -hold -hold_margin $::hold_margin -verbose
  read_mode shift
  repair_timing -hold -hold_margin $::hold_margin -verbose
  read_mode func
}
repair_hold
detailed_placement
check_placement -verbose

# ROUTE AGAIN
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/6_4_eco_congestion.rpt

# REPAIR ON ROUTED ESTIMATES
# Nets that must run round an SRAM are longer than their placement estimate: on the coder partition of the
# third pass, nets between the two sides of g_coder[0]'s ring SRAM, whose cells repair had resized, came
# out at up to 0.457 ns of slew. Slew is repaired once more on the global routes, and so are setup (by
# sizing) and hold in both modes: in the fourth pass the coder partition went from +1.7 ps of setup on its
# repair estimates to -16.7 ps once routed again, and shift hold on scan_in[6] came out at -42.6 ps at SS
# although the shift pass above had read it met.
estimate_parasitics -global_routing
set routed_cells [cell_state]
# At a margin of 20% here, nine pins of the coder partition in the fourth pass still came out at up to
# 0.402 ns against the 0.32 ns limit, 26% over it, in sign-off's extraction.
repair_design -slew_margin 30 -cap_margin 10
# Hold buffers are left as they are in the setup repair. With them free, the hold chains on the rate
# partition's est_data inputs came out of this ECO sized up and swapped to SLVT (BUFx2_R to BUFx12f_SL
# and BUFx3_SL), met hold by 15 ps on these estimates and missed it by 1.0 ps at FF once routed and
# extracted. Slew repair may still change them: held through it too, it stopped on the coder partition
# (RSZ-3006, a buffer asked for ahead of a hold buffer's input).
set hold_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] hold*]
if {$hold_buffers ne {}} { set_dont_touch [get_cells $hold_buffers] }
repair_timing -setup -setup_margin 20 -max_iterations 200 -sequence sizeup,swap,vt_swap -verbose
if {$hold_buffers ne {}} { unset_dont_touch [get_cells $hold_buffers] }
puts "eco: [llength $hold_buffers] hold buffers held through the setup repair on global routes"
repair_hold

# Only new and resized cells move in these legalisations, so that the global routes that the repairs
# were timed on still hold for the rest.
proc legalise_changed {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # With every other cell held, legalisation found no place for the coder partition's new cells
  # (DPL-0036); it then runs with every cell free. Three of them, slew buffers that the repair had put
  # on global routes running over an SRAM, found none within the default reach of 100 rows either, so
  # the reach is then the partition's size.
  if {$failed} {
    puts "eco: legalisation with [llength $locked] cells held failed ($message); every cell is free"
    detailed_placement -max_displacement {160 160}
  } else {
    puts "eco: [llength $locked] cells held in legalisation"
  }
  check_placement -verbose
}
legalise_changed $routed_cells
# The level is routed globally once more from scratch: routed incrementally, one net of a new buffer ran
# across the ring SRAM (6 shorts). A fresh global route takes some nets round another way: on the coder
# partition three pins of an INVx1's net came out at up to 0.374 ns of slew on the second route, after
# the slew repair on the first. Slew is repaired on each new route and the level routed again, until a
# route shows none, three routes at most.
for {set round 2} {1} {incr round} {
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/6_4_eco_congestion_$round.rpt
  estimate_parasitics -global_routing
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: global route $round, $electrical slew and capacitance misses"
  if {$electrical == 0 || $round == 4} {
    break
  }
  set round_cells [cell_state]
  repair_design -slew_margin 30 -cap_margin 10
  legalise_changed $round_cells
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/6_4_eco_groute.txt
report_worst_slack -min -digits 1 >> $reports/6_4_eco_groute.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/6_4_eco_groute.txt
read_mode shift
set out [open $reports/6_4_eco_groute.txt a]
puts $out "shift mode"
close $out
report_worst_slack -min -digits 1 >> $reports/6_4_eco_groute.txt
read_mode func

# The H-tree's FIXED wires are dont-touch, so the wires above were taken off every net but theirs, and
# the global router passes a net with wires by.
check_fixed_wires $block $fixed_before eco

# The detailed route runs in sessions of its own (flow/eco_route.tcl), from this database.
write_db $::env(BUILD_DIR)/6_4_eco_groute.odb
