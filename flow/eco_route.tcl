# ECO DETAILED ROUTE
# Routes the level again, from flow/eco.tcl's database with its global routes and no signal wires.
#
# When only changed nets were routed again, the router stopped on the coder partition in its first
# iteration on DRT-1231, a pin without access point, on a net that the repair had not changed. Routed
# again in the same session after that stop, the partition kept over 6,000 violations through 36
# iterations, so each attempt is a session of its own: a stop on DRT-1231 adds the pin to a list and
# ends the session with code 3, and the next session takes the nets of every listed pin off their wires
# before it routes. make runs up to four.
# The router names the pin as the database does, brackets escaped; its message reaches Tcl only as the
# code, so the route's output is copied to a file and read back.
set_thread_count $::env(ROUTE_THREADS)
read_db $::env(BUILD_DIR)/6_4_eco_groute.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set pin_list $::env(BUILD_DIR)/6_4_eco_pins.txt
# The detailed router keeps a FIXED wire as it is; the stage stops if one changes.
source flow/fixed_wires.tcl
set fixed_before [fixed_wire_signatures $block]
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
proc pin_net {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance for the pin $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on the pin $name" }
  return $iterm
}
set pins {}
if {[file exists $pin_list]} {
  set file [open $pin_list]
  set pins [split [string trim [read $file]] \n]
  close $file
}
if {$pins ne {}} {
  global_route -start_incremental -congestion_iterations 10
  foreach pin $pins {
    set iterm [pin_net $pin]
    set net [$iterm getNet]
    if {[dict exists $fixed_before [$net getName]]} {
      error "eco: $pin stopped an earlier route, and its net [$net getName] has a FIXED wire"
    }
    puts "eco: $pin stopped an earlier route; net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 10
}
set copy $reports/6_4_eco_route_[llength $pins].txt
utl::teeFileBegin $copy
set failed [catch {detailed_route -verbose 1 -output_drc $reports/6_4_eco_drc.rpt} message]
utl::teeFileEnd
if {$failed} {
  set file [open $copy]
  set output [read $file]
  close $file
  if {![regexp {DRT-1231\] Pin (\S+) does not have access} $output -> pin]} {
    error "eco: detailed route failed: $message"
  }
  if {$pin in $pins} {
    error "eco: $pin has no access point although its net was routed again"
  }
  set file [open $pin_list a]
  puts $file $pin
  close $file
  puts "eco: route stopped on $pin; the next session routes its net again"
  exit 3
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
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  detailed_route -verbose 1 -output_drc $reports/6_4_eco_drc_2.rpt
  set unwired [unwired_nets]
  if {$unwired ne {}} {
    error "eco: [llength $unwired] nets still without wires: [lrange [lmap net $unwired {$net getName}] 0 9]"
  }
}
check_fixed_wires $block $fixed_before "eco route"
global_connect

write_db $::env(BUILD_DIR)/6_4_eco.odb
