set db_in 6_1_cts.odb
set clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]

# SRAM CLOCK DRIVERS
# An SRAM's clock pin has a buffer of its own, placed beside the pin, on the tree net that brings the pin
# closest to the registers' mean arrival. The clock tree stage left them where legalisation put them:
# rows stop at a row of SRAMs and at its channels, so a driver could stand across other SRAMs from its
# pin, whose M2 and M4 blockage leaves the net no horizontal track. On the coder partition one such net
# read 138 ps and a 312 ps slew on global routes, and the SRAMs' pins sat 50 to 110 ps behind the
# registers' mean (up to 86 ps of hold lost at their inputs); at the top they shared a leaf net and sat
# 220 ps behind. A driver whose pin lies in a blocked channel goes to the row just outside the channel's
# nearer end, so that its net runs straight along the channel. Its input may move up the tree to any
# buffer's net short of a fixed one (the top's H-tree).
set block [ord::get_db_block]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]

proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    if {![string match *ASAP7* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6 && $arrival < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The driver's place: beside the pin's edge, or outside the blocked channel that holds the pin.
proc driver_location {macro_box pin_box width} {
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set new_x [expr {$x - $width - 500}]
  } else {
    set new_x [expr {$x + 500}]
  }
  set new_y $y
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set ends {}
    if {[$box yMin] - $::row_height >= [$::core yMin]} {
      lappend ends [list [expr {$y - [$box yMin]}] [expr {[$box yMin] - $::row_height}]]
    }
    if {[$box yMax] + $::row_height <= [$::core yMax]} {
      lappend ends [list [expr {[$box yMax] - $y}] [$box yMax]]
    }
    if {$ends ne {}} {
      set new_y [lindex [lsort -integer -index 0 $ends] 0 1]
    }
    break
  }
  return [list $new_x $new_y]
}

# Clock wires are estimated as the tree stage laid them out. With the platform's default clock RC
# (51 ohm/um against 19 on M5) a long driver net read about 45 ps slow, so the coder partition's west-band
# SRAM was hung on the tree's first level and came 41.5 ps before the registers' mean once routed.
if {$::env(BLACK_BOXES) eq ""} {
  set_wire_rc -clock -layer M5
} else {
  set_wire_rc -clock -layers {M6 M7}
}
estimate_parasitics -placement
set target [register_mean]
puts [format "register clock arrival: mean %.1f ps" $target]
set index 0
set drivers {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set driver "NULL"
    if {[llength [$net getITerms]] == 2 && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]] || [$driver isFixed]} {
        set driver "NULL"
      }
    }
    if {$driver eq "NULL"} {
      # A pin that shares a tree net gets a driver of its own on that net.
      set driver [odb::dbInst_create $block $buffer_master clkbuf_sram_route_$index]
      set output [odb::dbNet_create $block clknet_sram_route_$index]
      $output setSigType CLOCK
      $iterm disconnect
      $iterm connect $output
      [$driver findITerm Y] connect $output
      [$driver findITerm A] connect $net
      incr index
    }
    lassign [driver_location [$inst getBBox] [$iterm getBBox] [[$driver getMaster] getWidth]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend drivers [list $driver "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
foreach entry $drivers {
  lassign $entry driver pin_name
  set input [$driver findITerm A]
  set candidates {}
  set net [$input getNet]
  for {set level 0} {$level < 8} {incr level} {
    lappend candidates $net
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set up [$source getInst]
    if {![string match BUF* [[$up getMaster] getName]] || [$up isFixed]} {
      break
    }
    set net [[$up findITerm A] getNet]
  }
  set best ""
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  puts [format "%s: driver %s on %s, %.1f ps from the mean" $pin_name [$driver getName] [$best getName] $best_error]
}
detailed_placement
estimate_parasitics -placement
foreach entry $drivers {
  set pin [get_pins [lindex $entry 1]]
  puts [format "SRAM clock %s at %.1f ps after legalisation" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# PRE-ROUTED H-TREE
# At the top the H-tree's nets carry FIXED wires from the tree stage. The global router passes a net with
# wires by and counts its shapes as blockage, and repair leaves dont-touch nets alone, so each wire must
# come out of this stage op for op as it went in.
source flow/fixed_wires.tcl
set fixed_before [fixed_wire_signatures $block]
if {[dict size $fixed_before] > 0} {
  file delete {*}[glob -nocomplain $reports/6_2_congestion*.rpt]
}

# The routers leave the H-tree's nets without a global route, so they take the tree stage's extraction
# (flow/htree_parasitics.tcl).
if {[dict size $fixed_before] > 0} {
  source flow/htree_parasitics.tcl
} else {
  proc update_parasitics {source} {
    estimate_parasitics $source
  }
}

# ROUTING RESOURCES
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# FIRST ROUTE
# Overflow is allowed here so that the congestion report and picture exist. An SRAM pin sits in a gcell
# that the macro's M2 and M4 blockage leaves with no horizontal track, so each reads one overflow that no
# iteration removes (about 2,300 on the coder partition), and the extra iterations only slow down. The
# detailed router reaches those pins along M4 from the channel.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/6_2_congestion.rpt
update_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/6_2_grt_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/6_2_grt_before_repair.txt

# REPAIR ON ROUTED WIRES
# An incremental route takes no congestion report file: where overflow remains it writes the report under
# a garbled name in the working folder, or stops when that name cannot be opened (ODB-0269 at the top).
# Legalisation reaches as far as the tree stage's: at the default reach a repair buffer of the coder
# partition's revised floorplan (wire13367) found no site and the stage stopped (DPL-0036).
repair_design
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion
update_parasitics -global_routing
# Repair here is slow (1,268 passes on the coder partition), and detailed routing gains 20 to 45 ps over
# these estimates, so it stops after 400 passes with what it has.
repair_timing -setup -setup_margin 5 -max_iterations 400 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect
update_parasitics -global_routing

# H-TREE WIRES AND CONGESTION
# Every FIXED wire must be unchanged, or the stage stops. Gcells that the last global route left over
# capacity within 2 um of a tree wire are listed in the report, and stop nothing: the top's east-west nets
# cross the rate partition on M6 beside the tree's arms, where a few gcells stay one or two tracks over,
# and the detailed router routes round a FIXED wire, which the detailed-route stage checks op for op. The
# router writes a congestion report only when overflow remains, so a route without a report left none. An
# incremental route writes its report under a garbled name in the working folder, so the top is routed once
# more in full for the report that is read; the first route's overflow, before repair, is not read.
if {[dict size $fixed_before] > 0} {
  set final_report $reports/6_2_congestion_final.rpt
  file delete $final_report
  global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $final_report
  update_parasitics -global_routing
  set fixed_after [fixed_wire_signatures $block]
  set out [open $reports/6_2_htree.txt w]
  puts $out [format "%-18s %6s %8s" net ops kept]
  set changed {}
  set segments {}
  dict for {net_name signature} $fixed_before {
    set kept [expr {[dict exists $fixed_after $net_name] && [dict get $fixed_after $net_name] eq $signature}]
    puts $out [format "%-18s %6d %8s" $net_name [expr {[llength $signature] / 2}] [expr {$kept ? "yes" : "no"}]]
    if {!$kept} {
      lappend changed $net_name
    }
    set net [$block findNet $net_name]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne {}} {
          lappend segments [list {*}$last {*}$point]
        }
        set last $point
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set overflow 0
  set near {}
  foreach report [glob -nocomplain $final_report] {
    set in [open $report]
    foreach line [split [read $in] \n] {
      if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        continue
      }
      incr overflow
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
      foreach segment $segments {
        lassign $segment sx0 sy0 sx1 sy1
        if {min($sx0, $sx1) - $reach < $x1 && max($sx0, $sx1) + $reach > $x0 &&
            min($sy0, $sy1) - $reach < $y1 && max($sy0, $sy1) + $reach > $y0} {
          lappend near "[file tail $report] ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}])"
          break
        }
      }
    }
    close $in
  }
  puts $out ""
  set written [expr {[file exists $final_report] ? "written" : "not written (no overflow)"}]
  puts $out "last route's congestion report $written; overflow gcells in it: $overflow, within 2 um of the H-tree: [llength $near]"
  foreach gcell $near {
    puts $out "  near the H-tree: $gcell"
  }
  close $out
  if {$changed ne {}} {
    error "grt: FIXED H-tree wires changed: $changed"
  }
  if {$near ne {}} {
    puts "grt: [llength $near] overflow gcells within 2 um of the H-tree, listed in 6_2_htree.txt"
  }
}

# REPORTS
set timing $reports/6_2_grt_timing.txt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
foreach corner {slow fast} {
  set out [open $timing a]
  puts $out "hold at the $corner corner"
  close $out
  report_checks -path_delay min -corner $corner -format slack_only -digits 1 >> $timing
}
report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $reports/6_2_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_2_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_2_grt_electrical.txt

write_db $::env(BUILD_DIR)/6_2_grt.odb
