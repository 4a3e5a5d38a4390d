# CLOSURE ECO
# A second ECO round on the routed database, for the few misses that the ECO stage's own route leaves. On
# the coder partition of the fifth pass these were one setup endpoint (-7.2 ps, the input ld_frame_start),
# four hold endpoints at FF (-11.4 ps, g_coder[0]'s fetch columns, 67 ps of local clock skew after the
# clock nets were routed again) and two nets' slew (0.408 and 0.337 ns against 0.32, BUFx2 drivers).
#
# Unlike the ECO stage, this round keeps the wires of every net that it does not change, so that what was
# timed on the extracted wires stays as it was: it sizes and adds cells, legalises them with every other
# cell held, takes off only the wires of the nets on changed or moved cells, and routes those
# incrementally. It runs in a folder of its own (see the Makefile), where 6_3_route.odb is the ECO
# stage's routed database and 6_4_eco_input.spef that database's extraction by flow/eco_extract.tcl; its
# database goes to flow/eco_route.tcl as 6_4_eco_groute.odb, whose detailed route keeps its retries.
set db_in 6_3_route.odb
set clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source flow/fixed_wires.tcl
set fixed_before [fixed_wire_signatures $block]
read_spef -corner slow $::env(BUILD_DIR)/6_4_eco_input.spef
read_spef -corner fast $::env(BUILD_DIR)/6_4_eco_input.spef
# The port budgets' reference register is picked on the extracted wires, as in sign-off.
read_sdc $::env(SDC)
source flow/shift_mode.tcl

# REPORTS
# Setup, and hold at each corner in both modes, with the slew and capacitance misses.
proc report_state {file title} {
  set out [open $file a]
  puts $out "== $title"
  puts $out [format "setup worst %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  foreach mode {func shift} {
    read_mode $mode
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst [expr {$paths eq {} ? "met" : [format "%.1f ps" [expr {[[lindex $paths 0] slack] * 1e12}]]}]
      puts $out "$mode hold at $corner: [llength $paths] endpoints under 0, worst $worst"
    }
  }
  read_mode func
  puts $out "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
  close $out
}
set report $reports/6_5_close.txt
file delete $report
report_state $report "extracted, before the round"

# CELL STATE
# Each cell's master and place, so that the cells that the round left alone are known.
proc cell_state {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
set before [cell_state]

# REPAIR
# Incremental global routing follows the netlist's edits from here. New and changed nets are timed on
# placement estimates, the others on the extracted wires.
global_route -start_incremental -congestion_iterations 10
# The margins are small, since the untouched nets are timed on their extraction, which sign-off equals at
# both corners: 10% of slew, 15 ps of setup and 8 ps of hold, the hold margin covering part of the 4 to
# 6 ps by which hold inside a block reads worse in flat timing. The new cells land on wires of nets that
# the round does not change, and the detailed route moves those too: on the coder partition a round at
# 5 ps of setup margin read +5.9 ps on its estimates and -0.5 ps once routed and extracted.
est::set_parasitics_src placement

# PARTITION OUTPUTS
# At a top, partition outputs whose top net is over its group's load budget get a buffer at the pin
# (flow/partition_loads.tcl).
if {$::env(BLACK_BOXES) ne ""} {
  source flow/partition_loads.tcl
  set partition_buffers [partition_load_buffers]
  set out [open $report a]
  puts $out "== partition outputs\n$partition_buffers buffers at partition outputs over their budgets"
  close $out
}

# CLOCK SLEW
# A clock net that the ECO's full reroute sent round an SRAM reaches its far registers slowly: on the coder
# partition's closure round at 15 ps of setup margin, sign-off read 137 ps of clock slew at TT (limit 60)
# on 32 pins of g_coder[0]'s u_write registers. Such nets get a second driver at their slow pins, as in
# the ECO stage (flow/clock_slew.tcl, whose measure serves here), under names of this round's own, since
# the ECO's clock_slew_N cells are in the database already.
source flow/clock_slew.tcl
set clock_splits 0
dict for {name pins} [clock_slew_pins] {
  set net [$block findNet $name]
  set master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set master [[[$iterm getInst] getMaster] getName] }
  }
  if {$master eq ""} { error "closure: clock net $name has no driving cell" }
  set boxes [lmap pin $pins {[sta::sta_to_db_pin [get_pins $pin]] getBBox}]
  set x [expr {[tcl::mathop::+ {*}[lmap box $boxes {$box xCenter}]] / [llength $boxes]}]
  set y [expr {[tcl::mathop::+ {*}[lmap box $boxes {$box yCenter}]] / [llength $boxes]}]
  insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name close_clock_slew_$clock_splits -net_name close_clock_slew_net_$clock_splits
  puts "closure: clock net $name, [llength $pins] pins moved to close_clock_slew_$clock_splits ($master)"
  incr clock_splits
}
set out [open $report a]
puts $out "== clock slew\n$clock_splits clock nets split for pins over $clock_slew_limit ps"
close $out
# Clock arrivals moved: the port budgets' reference register is picked again.
read_sdc $::env(SDC)

repair_design -slew_margin 10 -cap_margin 10

# DETOURS
# repair_design buffers a net along its placement tree, so a net whose route runs round an SRAM keeps its
# slew miss: on the coder partition's fifth pass, net5620 reached 0.408 ns at three pins left of
# g_coder[0]'s ring SRAM, its route running below the SRAM (an SRAM leaves no horizontal track on the
# partition's layers) while its tree crossed it, and the closure round's repair_design left it as it was.
# Such a net gets a repeater for its missing pins, placed on its global route at the point farthest from
# both its driver and those pins: the far side of the detour.
proc slew_miss_pins {} {
  set file $::reports/6_5_close_slew.txt
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set iterms {}
  foreach line $lines {
    if {![string match "*(VIOLATED)" $line]} { continue }
    set name [lindex $line 0]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "closure: no instance for the slew miss on $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "closure: no net on the pin $name" }
    lappend iterms $iterm
  }
  return $iterms
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set misses [dict create]
foreach iterm [slew_miss_pins] {
  if {[$iterm isOutputSignal]} { continue }
  dict lappend misses [[$iterm getNet] getName] $iterm
}
set repeaters 0
set dbu [$block getDbUnitsPerMicron]
foreach {net_name loads} $misses {
  set net [$block findNet $net_name]
  if {[$net getSigType] eq "CLOCK"} { continue }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [centre [$iterm getBBox]] }
  }
  if {$driver eq {}} { error "closure: net $net_name has no driver" }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getBBox]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  set best {}
  set best_reach -1
  foreach guide [$net getGuides] {
    set point [centre [$guide getBox]]
    set reach [expr {min([distance $point $driver], [distance $point [list $x $y]])}]
    if {$reach > $best_reach} {
      set best $point
      set best_reach $reach
    }
  }
  if {$best eq {}} { error "closure: net $net_name has no global route" }
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set location [lmap value $best {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $net_name] -load_pins $pins \
    -location $location -buffer_name close_repeater_$repeaters -net_name close_repeater_net_$repeaters
  puts "closure: net $net_name, [llength $loads] pins over the slew limit, repeater at $location"
  incr repeaters
}
set out [open $report a]
puts $out "== detours\n$repeaters repeaters on nets whose slew misses repair_design left: [dict keys $misses]"
close $out
repair_timing -setup -setup_margin 15 -max_iterations 200 -sequence sizeup,swap,vt_swap -verbose
proc repair_hold {} {
  repair_timing -hold -hold_margin 8 -verbose
  read_mode shift
  repair_timing -hold -hold_margin 8 -verbose
  read_mode func
}
repair_hold
report_state $report "after repair, changed nets on placement estimates"

# LEGALISATION
# Only new and resized cells may move; the round stops if they find no place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net is routed again when one of its cells is new, resized or moved, or when it is new itself.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      dict set nets [$net getName] $net
    }
  }
}
set clock_nets {}
foreach {name net} $nets {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $name }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set out [open $report a]
puts $out "== changes"
puts $out "[llength $changed] cells new, resized or moved; wires of [dict size $nets] nets taken off, [llength $clock_nets] of them clock nets: [lrange $clock_nets 0 9]"
close $out
global_route -end_incremental -allow_congestion -congestion_iterations 10
report_state $report "legalised, changed nets on placement estimates"
check_fixed_wires $block $fixed_before closure
write_db $::env(BUILD_DIR)/6_4_eco_groute.odb
