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

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
# On the routed coder partition the router stopped in its first iteration on DRT-1231, a pin without
# access point, on a net that the repair had not changed. Such a net loses its wires, is taken up by
# incremental global routing again, and the route is run once more, up to three times.
# The router names the pin as the database does, brackets escaped; its message reaches Tcl only as the
# code, so the route's output is copied to a file and read back.
proc pin_net {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance for the pin $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on the pin $name" }
  return $iterm
}
for {set attempt 1} {1} {incr attempt} {
  set copy $reports/6_4_eco_route_$attempt.txt
  utl::teeFileBegin $copy
  set failed [catch {detailed_route -verbose 1 -output_drc $reports/6_4_eco_drc.rpt} message]
  utl::teeFileEnd
  if {!$failed} { break }
  set file [open $copy]
  set output [read $file]
  close $file
  if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access} $output -> pin]} {
    error "eco: detailed route failed: $message"
  }
  set iterm [pin_net $pin]
  set net [$iterm getNet]
  puts "eco: route $attempt stopped on $pin; net [$net getName] is routed again"
  global_route -start_incremental -congestion_iterations 10
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $iterm disconnect
  $iterm connect $net
  global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $reports/6_4_eco_congestion_$attempt.rpt
}

# NETS LEFT WITHOUT WIRES
# On the rate partition the detailed router dropped the wire of the untouched clk port net, and sign-off
# found it open. Any net that lost its wires is reconnected, so that incremental global routing takes it
# up again, and routed once more. The stage stops if one is still open.
proc unwired_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}
set unwired [unwired_nets]
puts "eco: [llength $unwired] nets without wires after routing: [lrange [lmap net $unwired {$net getName}] 0 9]"
if {$unwired ne {}} {
  global_route -start_incremental -congestion_iterations 10
  foreach net $unwired {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $reports/6_4_eco_congestion_2.rpt
  detailed_route -verbose 1 -output_drc $reports/6_4_eco_drc_2.rpt
  set unwired [unwired_nets]
  if {$unwired ne {}} {
    error "eco: [llength $unwired] nets still without wires: [lrange [lmap net $unwired {$net getName}] 0 9]"
  }
}
global_connect

write_db $::env(BUILD_DIR)/6_4_eco.odb
