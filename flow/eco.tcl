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
# New and changed nets are timed on placement estimates. Incremental global routing alone would time
# them on its routes, and on the coder partition it found a net whose routes reach only one of its three
# pins (RSZ-0074), so the estimate source is set to placement after it starts. Rebuffering and buffer
# removal still build their trees from the global routes, and stopped there (RSZ-0074 on the coder
# partition, a crash in buffer removal on the rate partition), so setup is repaired by sizing and by pin
# and flavour swaps only. On the rate partition a repair to +10.7 ps came out at +4.4 ps once rerouted and
# extracted, and at -1.0 ps in sign-off, so setup is repaired to 20 ps.
global_route -start_incremental -congestion_iterations 10
est::set_parasitics_src placement
source flow/clock_balance.tcl
clock_slew_split $slow_clock_pins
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

# ROUTES OF CHANGED NETS
# A net keeps its wires only if none of its cells was added, resized or moved and it has the same pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
# Nets named in a violation that detailed routing left behind are routed again too: on the top one H-tree
# net kept an M6 short to a VDD strap after the router's last iteration. Incremental global routing takes
# up a net whose cells did not change only once one of its pins is connected again.
set route_drc $reports/6_3_route_drc.rpt
if {[file exists $route_drc]} {
  set file [open $route_drc]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
      puts "eco: $name is in a violation that detailed routing left"
      dict set touched $name $net
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  close $file
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
# As at global route, the gcells at the coder partition's SRAM pins keep a few overflows that no
# iteration removes, and without a bound the incremental route searched on for more than half an hour.
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/6_4_eco_congestion.rpt

# The detailed route runs in sessions of its own (flow/eco_route.tcl), from this database.
write_db $::env(BUILD_DIR)/6_4_eco_groute.odb
