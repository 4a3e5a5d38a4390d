# THRESHOLD SWAP
# The last ECO on the routed database: setup misses that the closure round's route leaves are repaired by
# swapping cells to a faster threshold flavour only. The flavours share footprint and pins, so no wire
# changes. On the top's eighth pass the closure round read +16.4 ps on its estimates and -8.3 ps once
# routed, on scan_out[29] behind a new partition output buffer.
#
# It runs in the folder swap/, where 6_3_route.odb is the closure round's routed database and
# 6_4_eco_input.spef its extraction by flow/eco_extract.tcl.
set db_in 6_3_route.odb
set clock_tree_built 1
source flow/open_corners.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BUILD_DIR)/6_4_eco_input.spef
read_spef -corner fast $::env(BUILD_DIR)/6_4_eco_input.spef
read_sdc $::env(SDC)
source flow/shift_mode.tcl

# REPORTS
proc hold_misses {} {
  set count 0
  foreach mode {func shift} {
    read_mode $mode
    foreach corner {slow fast} {
      incr count [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0]]
    }
  }
  read_mode func
  return $count
}
proc report_state {title} {
  set out [open $::reports/6_6_swap.txt a]
  puts $out [format "%s: setup worst %.1f ps, %d hold endpoints under 0, %d slew misses" $title \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [hold_misses] [sta::max_slew_violation_count]]
  close $out
}
file delete $reports/6_6_swap.txt
report_state "routed, before the swap"
set hold_before [hold_misses]

# CELL STATE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SWAP
# repair_timing's threshold swap crashed on the routed database (SIGSEGV in the global router's callback,
# which has no routes loaded), so the cells of each path under its margin take the next faster flavour
# (R to L, L to SL) by swapMaster, path by path, until none is under it or no cell is left to swap.
# Registers and clock cells are left alone. Margins are in the SDC's unit (ps). A path inside the top
# keeps 5 ps, part of the 4 to 6 ps by which flat timing reads paths inside a partition worse. A path
# that starts at a partition output keeps 50 ps: on the eighth pass flat timing read the paths from the
# coder partitions' scan outputs to the top's scan_out ports 28 to 45 ps worse than the top did, since
# the partition's view takes the partition's own wire to its pin as a lumped load.
set swap_margin 5.0
set boundary_margin 50.0
proc from_partition {path} {
  set start [get_property $path startpoint]
  if {[string first / [get_full_name $start]] < 0} {
    return 0
  }
  return [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]
}
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] - base flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq {}} {
    return ""
  }
  set name ${base}_ASAP7_75t_$next
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set faster [[ord::get_db] findMaster $name]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}
for {set round 0} {$round < 20} {incr round} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $boundary_margin] {
    if {[get_property $path slack] < $swap_margin || [from_partition $path]} {
      lappend paths $path
    }
  }
  set changes 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        continue
      }
      set faster [faster_master [$inst getMaster]]
      if {$faster ne ""} {
        $inst swapMaster $faster
        incr changes
      }
    }
  }
  puts [format "swap: round %d, %d paths under their margin, %d swaps, setup worst %.1f ps" $round \
    [llength $paths] $changes [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$changes == 0} {
    break
  }
}

# SLEW
# A driver whose output or load pin is over the slew limit takes the next faster flavour, at most twice.
# On the closing run's top one SRAM address inverter (INVx2_R on rd_addr[1]) was 0.9 ps over at SS
# after the closure round, whose repair_design had left it.
proc slew_drivers {} {
  set file $::reports/6_6_swap_slew.txt
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set drivers {}
  foreach line $lines {
    if {![string match "*(VIOLATED)" $line]} { continue }
    set pin [get_pins [lindex $line 0]]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
    }
  }
  return $drivers
}
for {set round 0} {$round < 2} {incr round} {
  set drivers [slew_drivers]
  set changes 0
  foreach inst $drivers {
    set faster [faster_master [$inst getMaster]]
    if {$faster ne "" && ![$inst isDoNotTouch]} {
      puts "swap: slew driver [$inst getName] [[$inst getMaster] getName] -> [$faster getName]"
      $inst swapMaster $faster
      incr changes
    }
  }
  if {$changes == 0} {
    break
  }
}

# SUPPLY PINS
# global_connect passes dont-touch cells by, so the H-tree's buffers, placed dont-touch in their own
# stage, kept their VDD and VSS pins on no net (36 pins in the closing run's top, failing sign-off's
# grid check). Their rails abut the rows' like every other cell's; only the netlist lacks the connection.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} { continue }
    set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    incr supply_pins
  }
}
puts "swap: $supply_pins supply pins joined to their nets"

# CHECKS
# Only masters of another flavour, same place and same size; no cell added or removed; no new hold miss;
# every supply pin on its net.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "swap: $name was added"
  }
  lassign [dict get $before $name] master location orient
  set now [$inst getMaster]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "swap: $name moved"
  }
  if {[$now getName] ne $master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    regsub {_ASAP7_75t_(L|R|SL)$} [$now getName] {} base_now
    set old [[ord::get_db] findMaster $master]
    if {$base ne $base_now || [$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]} {
      error "swap: $name went from $master to [$now getName], not a flavour of the same cell"
    }
    puts "swap: $name $master -> [$now getName]"
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "swap: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
set out [open $reports/6_6_swap.txt a]
puts $out "$swapped cells swapped to another threshold flavour"
close $out
report_state "after the swap, extracted wires"
set out [open $reports/6_6_swap.txt a]
puts $out "$supply_pins supply pins joined to their nets"
close $out
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "swap: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
if {[hold_misses] > $hold_before} {
  error "swap: hold misses rose from $hold_before to [hold_misses]"
}
write_db $::env(BUILD_DIR)/6_4_eco.odb
