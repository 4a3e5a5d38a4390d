# CORNER
# One corner a session. The slow session builds the tree and the fast one times the database it wrote.
set corner [expr {[info exists ::env(HTREE_CORNER)] ? $::env(HTREE_CORNER) : "SS"}]
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
if {$corner eq "FF"} {
  set db_in 6_1_htree.odb
  # open.tcl reads the kit's cells from SLOW_LIBS, so the fast session puts the fast files there.
  set ::env(SLOW_LIBS) [expr {[info exists ::env(FAST_LIBS)] ? $::env(FAST_LIBS) \
                                : [string map {_SS_ _FF_} $::env(SLOW_LIBS)]}]
} else {
  set db_in 5_place.odb
}
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# The partitions' insertion at the slow corner, from their clock pin to their registers and SRAMs, as the
# routed views give it, averaged over every register behind the taps. The top's own leaves are matched to
# it, within the top's skew.
set top_leaf_window_ps 30.0
foreach file $::env(BLOCK_INSERTION) {
  set in [open $file]
  set values [dict create]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\w+) (\S+)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $in
  if {![dict exists $values registers] || ![dict exists $values mean_ps]} {
    error "htree: $file gives no register count and mean insertion"
  }
  set insertion([file rootname [file tail [string map {_insertion.txt .txt} $file]]]) $values
}

# Clock nets are estimated as M6 across and M7 up and down, the H-tree's layers; the platform's clock
# estimate is four times as resistive.
set_wire_rc -clock -layers {M6 M7}

set taps {u_coder_sw u_coder_se u_coder_nw u_coder_ne u_rate}
set weighted 0.0
set registers 0
foreach tap $taps {
  set master [[[$block findInst $tap] getMaster] getName]
  if {![info exists insertion($master)]} {
    error "htree: no insertion for $master in BLOCK_INSERTION"
  }
  set count [dict get $insertion($master) registers]
  set weighted [expr {$weighted + $count * [dict get $insertion($master) mean_ps]}]
  incr registers $count
}
set partition_insertion_ps [expr {$weighted / $registers}]
puts [format "htree: partition insertion %.1f ps over %d registers behind the taps" $partition_insertion_ps $registers]

# The first threshold flavour gives the clock cells.
regexp {SEQ_([A-Z]+)VT_} $::env(FLOP_LIB) -> flavour
set clock_buffer [expr {[info exists ::env(CLOCK_BUFFER)] ? $::env(CLOCK_BUFFER) : "BUFx12_ASAP7_75t_$flavour"}]
set delay_cell BUFx2_ASAP7_75t_$flavour
set delay_step_guess 15.0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Late arrival at a pin, against the clock port's.
proc arrival {pin} {
  return [expr {[get_property [get_pins $pin] arrival_max_rise] - [get_property [sta::find_pin clk] arrival_max_rise]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Nets below a local tree's head that drive registers directly.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {$pending ne {}} {
    set next {}
    foreach current $pending {
      set drives_register 0
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
          set drives_register 1
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
      if {$drives_register} {
        lappend leaves $current
      }
    }
    set pending $next
  }
  return $leaves
}

# Delay buffers at the root of a tree, next to its driver. The tool appends a number to each name.
proc add_delay {root count} {
  set net [$::block findNet $root]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net $root -buffer_cell $::delay_cell -location [list [um $x] [um $y]] -buffer_name htree_delay
  }
}

# Register clock pins below a net, through buffers and clock gates.
proc register_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {$pending ne {}} {
    set next {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set pending $next
  }
  return $pins
}

if {$corner eq "SS"} {

  # FLOORPLAN GEOMETRY
  # Channels and taps are read from the placed partitions, never typed in.
  proc inst_box {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign [inst_box u_coder_sw] - - sw_east sw_north
  lassign [inst_box u_coder_se] se_west
  lassign [inst_box u_coder_nw] - nw_south
  lassign [inst_box u_rate] - rate_south rate_east rate_north
  set channel_x [expr {($sw_east + $se_west) / 2}]
  set south_y [expr {($sw_north + $rate_south) / 2}]
  set north_y [expr {($rate_north + $nw_south) / 2}]
  set die [$block getDieArea]
  foreach tap $taps {
    set box [[[$block findInst $tap] findITerm clk] getBBox]
    set tap_x($tap) [um [$box xCenter]]
    set tap_y($tap) [um [$box yCenter]]
  }

  # The coder legs run on M7 from the channel across the partition to its pin, and the rate leg runs up
  # the vertical channel to the rate pin. The north row is fed over 58 um of M7 from the root and the
  # south row from beside it, so the south tap buffers stand off their pins toward the centre, and their
  # L-shaped legs make up the difference. The rate branch drives half a row's load, so its tap buffer
  # stands further down. Both offsets were set by timing the taps at SS and FF.
  set leg [expr {$south_y - $tap_y(u_coder_sw)}]
  set south_offset 18.0
  set rate_offset 17.0
  set rate_buffer_y [expr {$tap_y(u_rate) - $leg - $rate_offset}]

  # The east column holds the output SRAMs, with registers below, beside and above them. It is cut at the
  # SRAMs' lower and upper edges into three areas, since one tree over its full height spread by 110 ps.
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $taps} {
      lappend sram_boxes [inst_box [$inst getName]]
    }
  }
  set sram_south [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
  set sram_north [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]

  proc area_at {x y} {
    if {$x > $::rate_east} {
      if {$y < $::sram_south} {
        return east_south
      }
      return [expr {$y > $::sram_north ? "east_north" : "east_middle"}]
    } elseif {$y > $::sw_north && $y < $::rate_south} {
      return [expr {$x < $::channel_x ? "sw" : "se"}]
    } elseif {$y > $::rate_north && $y < $::nw_south} {
      return [expr {$x < $::channel_x ? "nw" : "ne"}]
    }
    return centre
  }

  # TOP REGISTERS BY AREA
  # Each register of the top joins the local tree of its area: a half of a horizontal channel, the
  # vertical channel or a part of the east column. SRAM clock pins are taken off here and hung on a
  # register leaf after the tree, since the tree builder would give them a macro tree of their own.
  set clock [$block findNet clk]
  set sram_pins {}
  set areas {sw se nw ne centre east_south east_middle east_north}
  foreach area $areas {
    set members($area) {}
  }
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in $taps} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins $iterm
      $iterm disconnect
      continue
    }
    lappend members([area_at {*}[inst_centre $inst]]) $iterm
  }

  # Local tree heads stand on the channel's centre line below their registers' centroid, the east ones at
  # their registers' centroid, and the vertical channel's on the side of the rate partition where most are.
  foreach area [array names members] {
    set count [llength $members($area)]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members($area) {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centroid($area) [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {0 0}}]
  }
  lassign $centroid(centre) - centre_y
  set head(sw) [list [lindex $centroid(sw) 0] $south_y]
  set head(se) [list [lindex $centroid(se) 0] $south_y]
  set head(nw) [list [lindex $centroid(nw) 0] $north_y]
  set head(ne) [list [lindex $centroid(ne) 0] $north_y]
  set head(centre) [list $channel_x [expr {$centre_y < $rate_south ? ($rate_buffer_y + $south_y) / 2 : $north_y + $leg / 2}]]
  foreach area {east_south east_middle east_north} {
    set head($area) $centroid($area)
  }

  # H-TREE
  # name, cell, place, input net, output net. The trunk runs west on M6 from the south pin to the
  # vertical channel and up it on M7. The root in the south channel feeds the two coder rows, the rate
  # branch and the east column's branch. Every tap is five buffers from the pin.
  #
  # The east branch runs 180 um along the south channel and then up and down the column, and with the
  # three heads on one net they came 100 ps after the channels' heads. A repeater where the channel
  # meets the column, beside the SRAMs, drives them.
  set trunk_y [expr {2.0 + [um [$die yMin]]}]
  set column_x [expr {($rate_east + [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]) / 2}]
  set tree [list \
    [list htree_trunk_south BUFx16f $channel_x $trunk_y clk clk_trunk_south] \
    [list htree_trunk_middle BUFx16f $channel_x [expr {($trunk_y + $south_y) / 2}] clk_trunk_south clk_trunk_middle] \
    [list htree_root BUFx16f $channel_x $south_y clk_trunk_middle clk_root] \
    [list htree_south BUFx16f [expr {$channel_x - 1.0}] $south_y clk_root clk_south] \
    [list htree_north BUFx16f $channel_x $north_y clk_root clk_north] \
    [list htree_centre BUFx12f [expr {$channel_x + 1.0}] $south_y clk_root clk_centre] \
    [list htree_east BUFx12f [expr {$channel_x + 2.0}] $south_y clk_root clk_east] \
    [list htree_tap_sw BUFx12f [expr {$tap_x(u_coder_sw) + $south_offset}] $south_y clk_south clk_tap_sw] \
    [list htree_tap_se BUFx12f [expr {$tap_x(u_coder_se) - $south_offset}] $south_y clk_south clk_tap_se] \
    [list htree_tap_nw BUFx12f $tap_x(u_coder_nw) $north_y clk_north clk_tap_nw] \
    [list htree_tap_ne BUFx12f $tap_x(u_coder_ne) $north_y clk_north clk_tap_ne] \
    [list htree_tap_rate BUFx12f $channel_x $rate_buffer_y clk_centre clk_tap_rate] \
    [list htree_local_sw BUFx4 {*}$head(sw) clk_south clk_local_sw] \
    [list htree_local_se BUFx4 {*}$head(se) clk_south clk_local_se] \
    [list htree_local_nw BUFx4 {*}$head(nw) clk_north clk_local_nw] \
    [list htree_local_ne BUFx4 {*}$head(ne) clk_north clk_local_ne] \
    [list htree_local_centre BUFx4 {*}$head(centre) clk_centre clk_local_centre] \
    [list htree_east_column BUFx16f $column_x $south_y clk_east clk_east_column] \
    [list htree_local_east_south BUFx4 {*}$head(east_south) clk_east_column clk_local_east_south] \
    [list htree_local_east_middle BUFx4 {*}$head(east_middle) clk_east_column clk_local_east_middle] \
    [list htree_local_east_north BUFx4 {*}$head(east_north) clk_east_column clk_local_east_north]]

  foreach entry $tree {
    lassign $entry name cell x y input output
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} [list A $input Y $output] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      $net setSigType CLOCK
      [$inst findITerm $pin] connect $net
    }
  }
  foreach {tap net} {u_coder_sw clk_tap_sw u_coder_se clk_tap_se u_coder_nw clk_tap_nw
                     u_coder_ne clk_tap_ne u_rate clk_tap_rate} {
    set iterm [[$block findInst $tap] findITerm clk]
    $iterm disconnect
    $iterm connect [$block findNet $net]
  }
  foreach area [array names members] {
    foreach iterm $members($area) {
      $iterm disconnect
      $iterm connect [$block findNet clk_local_$area]
    }
  }

  # The tree's buffers are legalised where they stand and then fixed, so that later stages keep them.
  detailed_placement
  foreach entry $tree {
    [$block findInst [lindex $entry 0]] setPlacementStatus FIRM
  }

  # RATE TAP
  # The rate pin's load changes with the rate partition's root buffers, and a fixed offset left its tap
  # 16.5 ps off the coders'. The rate tap buffer is moved along the channel, in 1 um steps within 20 um of
  # its first place, to where the rate pin's arrival comes nearest the coder pins' mean.
  proc rate_tap_error {} {
    estimate_parasitics -placement
    set coders [mean [lmap tap {u_coder_sw u_coder_se u_coder_nw u_coder_ne} {arrival $tap/clk}]]
    return [expr {[arrival u_rate/clk] - $coders}]
  }
  set rate_tap [$block findInst htree_tap_rate]
  $rate_tap setPlacementStatus PLACED
  lassign [$rate_tap getLocation] rate_tap_x rate_tap_y
  set best_y $rate_tap_y
  set best_error [rate_tap_error]
  for {set step -20} {$step <= 20} {incr step} {
    set y [expr {$rate_tap_y + [dbu $step]}]
    $rate_tap setLocation $rate_tap_x $y
    set error [rate_tap_error]
    if {abs($error) < abs($best_error)} {
      set best_y $y
      set best_error $error
    }
  }
  $rate_tap setLocation $rate_tap_x $best_y
  detailed_placement
  $rate_tap setPlacementStatus FIRM
  puts [format "rate tap buffer at %.3f um, %.1f ps from the coder pins' mean" [um [lindex [$rate_tap getLocation] 1]] [rate_tap_error]]

  # LOCAL TREES
  # Only the listed nets get a tree. Without the list the builder would buffer the H-tree again. Nets
  # behind the top's clock gates are listed too, and reg_clk gets the builder's own tree.
  #
  # A gate whose registers lie in more than one area drove wires of 200 um and more into the east column,
  # and its registers there came 200 ps late. Such a gate is cloned instead: one gate in each area of its
  # registers, at their centroid and clocked from that area's local tree, all on the same enables. The
  # gate itself keeps the registers of its own area, or moves to its largest group if it has none there.
  # Gates on reg_clk stay on it.
  #
  # An ICGx1 gave its tree's root a slew of 80 ps, so a gate of many registers is sized up.
  proc size_gate {gate registers} {
    if {$registers > 64} {
      $gate swapMaster [[ord::get_db] findMaster [regsub {^ICGx1_} [[$gate getMaster] getName] ICGx4_]]
    }
  }

  set gated_nets {}
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set parts [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_centre [$iterm getInst]] x y
        dict lappend parts [area_at $x $y] [list $iterm $x $y]
      }
    }
    set home [area_at {*}[inst_centre $inst]]
    if {[dict size $parts] == 1 && [dict exists $parts $home]} {
      size_gate $inst [llength [dict get $parts $home]]
      lappend gated_nets [$net getName]
      continue
    }
    if {![dict exists $parts $home]} {
      set largest 0
      dict for {area loads} $parts {
        if {[llength $loads] > $largest} {
          set home $area
          set largest [llength $loads]
        }
      }
    }
    set local_clock [string match clk_local_* [[[$inst findITerm CLK] getNet] getName]]
    dict for {area loads} $parts {
      set x [mean [lmap load $loads {lindex $load 1}]]
      set y [mean [lmap load $loads {lindex $load 2}]]
      switch -glob -- $area {
        s? { set y $south_y }
        n? { set y $north_y }
        centre { set x $channel_x }
      }
      if {$area eq $home} {
        set gate $inst
        set part $net
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$area"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set part [odb::dbNet_create $block "[$net getName]_$area"]
        $part setSigType CLOCK
        [$gate findITerm GCLK] connect $part
        foreach load $loads {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $part
        }
        lappend gated_nets [$part getName]
        incr clones
      }
      if {$local_clock} {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [$block findNet clk_local_$area]
      }
      size_gate $gate [llength $loads]
      $gate setLocation [dbu $x] [dbu $y]
      $gate setPlacementStatus PLACED
    }
    lappend gated_nets [$net getName]
  }
  set local_nets [lmap area [array names members] {string cat clk_local_ $area}]
  # Every pin on a local tree's net now, checked again after the builder (flow/clock_pins.tcl).
  set local_sinks {}
  foreach net_name $local_nets {
    set area [string range $net_name [string length clk_local_] end]
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend local_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $area]
      }
    }
  }
  # The names go as one plain string, because a Tcl list escapes their brackets once more.
  clock_tree_synthesis -clk_nets [join [concat $local_nets $gated_nets reg_clk]] \
    -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -dont_use_dummy_load
  source flow/clock_pins.tcl
  reconnect_dropped_clock_pins $block $local_sinks

  # STRAY TREE BUFFERS
  # The builder moves buffers off the partitions into the east column, up to 150 um from the registers
  # they drive, and leaves a few at the die's edge. Every buffer that stands on a block, off the core or
  # over 30 um from the centroid of its loads is moved to that centroid, and from a block out across its
  # nearest edge to the middle of the channel. Five passes carry the moves up the tree.
  set core [$block getCoreArea]
  set blocks [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {$inst getBBox} else continue}]
  set half_channel [dbu [expr {($se_west - $sw_east) / 2}]]
  for {set pass 0} {$pass < 5} {incr pass} {
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} {
        continue
      }
      set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        [$iterm getInst] getLocation
      }]
      set x [mean [lmap load $loads {lindex $load 0}]]
      set y [mean [lmap load $loads {lindex $load 1}]]
      lassign [$inst getLocation] now_x now_y
      set stray [expr {abs($now_x - $x) + abs($now_y - $y) > [dbu 30]}]
      foreach box $blocks {
        if {$now_x >= [$box xMin] && $now_x < [$box xMax] && $now_y >= [$box yMin] && $now_y < [$box yMax]} {
          set stray 1
        }
      }
      if {!$stray && $now_x > [$core xMin] && $now_x < [$core xMax] && $now_y > [$core yMin] && $now_y < [$core yMax]} {
        continue
      }
      foreach box $blocks {
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        set best ""
        foreach {distance exit_x exit_y} [list \
            [expr {$x - [$box xMin]}] [expr {[$box xMin] - $half_channel}] $y \
            [expr {[$box xMax] - $x}] [expr {[$box xMax] + $half_channel}] $y \
            [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $half_channel}] \
            [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $half_channel}]] {
          set inside [expr {$exit_x > [$core xMin] && $exit_x < [$core xMax] && $exit_y > [$core yMin] && $exit_y < [$core yMax]}]
          if {$inside && ($best eq "" || $distance < $best_distance)} {
            set best [list $exit_x $exit_y]
            set best_distance $distance
          }
        }
        lassign $best x y
      }
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
  }

  # SRAM CLOCK PINS
  # Each SRAM clock pin joins the nearest net of the east trees that drives registers directly.
  set east_leaves {}
  foreach area {east_south east_middle east_north} {
    lappend east_leaves {*}[leaf_nets [[[$block findInst htree_local_$area] findITerm Y] getNet]]
  }
  foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set best ""
    foreach net $east_leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  estimate_parasitics -placement

  # LEAF MATCHING
  # Each tree of core registers is delayed by a chain of small buffers until its registers' mean arrival
  # is the taps' mean plus the partitions' insertion. The roots are an area's plain registers, below the
  # builder's split from its clock gates, and the registers behind each gate. The gates' own tree stays
  # early, so that the gated registers can still be matched. One buffer measures the step.
  #
  # Delay below the area's head counts against hold between two of its trees, derated early on one side
  # and late on the other, and scan chains hop between them everywhere. So the delay that every root of
  # an area needs goes in one chain after the head, and each root gets only the rest.
  proc root_area {net} {
    for {set level 0} {$level < 40} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {[regexp {^htree_local_(.+)$} [$inst getName] -> area]} {
        return $area
      }
      set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
  }

  set roots {}
  foreach area [array names members] {
    set registers clk_local_${area}_regs
    lappend roots [expr {[$block findNet $registers] ne "NULL" ? $registers : "clk_local_$area"}]
  }
  foreach net $gated_nets {
    set first [lindex [register_clock_pins [$block findNet $net]] 0]
    if {"clk" in [lmap clock [get_property [get_pins $first] clocks] {get_full_name $clock}]} {
      lappend roots $net
    }
  }
  set tap_mean [mean [lmap tap $taps {arrival $tap/clk}]]
  set target [expr {$tap_mean + $partition_insertion_ps}]
  set step ""
  foreach root $roots {
    set pins($root) [register_clock_pins [$block findNet $root]]
    set gap($root) [expr {$target - [mean [lmap pin $pins($root) {arrival $pin}]]}]
    if {$step eq "" && $gap($root) > $delay_step_guess} {
      add_delay $root 1
      estimate_parasitics -placement
      set step [expr {$gap($root) - ($target - [mean [lmap pin $pins($root) {arrival $pin}]])}]
      if {!($step > 0.5)} {
        error "htree: a delay buffer moved the leaves of $root by $step ps"
      }
      set gap($root) [expr {$gap($root) - $step}]
    }
  }
  # A chain of more than 20 buffers means a target far from the plan's, as the placement views of the
  # partitions give with their unbuffered clock pins, so the stage stops rather than pad for it.
  foreach root $roots {
    if {$step ne "" && $gap($root) > 20 * $step} {
      error [format "htree: %s is %.0f ps early of a target of %.0f ps; are the partition views post-tree?" \
        $root $gap($root) $target]
    }
  }

  if {$step ne ""} {
    foreach root $roots {
      set area [root_area [$block findNet $root]]
      if {![info exists shared($area)] || $gap($root) < $shared($area)} {
        set shared($area) $gap($root)
      }
    }
    foreach area [array names members] {
      set head_net [[[$block findInst htree_local_$area] findITerm Y] getNet]
      if {[info exists shared($area)] && $shared($area) > $step} {
        add_delay [$head_net getName] [expr {int(floor($shared($area) / $step))}]
      }
    }
    estimate_parasitics -placement

    # The step differs a little from root to root, so the chains are first built short of the target and
    # then completed.
    foreach root $roots {
      set gap($root) [expr {$target - [mean [lmap pin $pins($root) {arrival $pin}]]}]
      add_delay $root [expr {int(floor($gap($root) / $step))}]
    }
    estimate_parasitics -placement
    foreach root $roots {
      set gap($root) [expr {$target - [mean [lmap pin $pins($root) {arrival $pin}]]}]
      add_delay $root [expr {round($gap($root) / $step)}]
    }
  }
  # The north-east channel half is nearly full, and the tree's buffers there land up to 40 um away.
  detailed_placement -max_displacement {80 40}
  check_placement -verbose
}

# REPORT
# Tap arrivals and the spread, then the top's leaves against the partitions' modelled ones.
estimate_parasitics -placement
set out [open $reports/6_1_htree.txt [expr {$corner eq "SS" ? "w" : "a"}]]
puts $out "$corner corner, clk port to pin, late arrival"
puts $out [format "%-12s %10s %10s" tap "ps" "pin fF"]
foreach tap $taps {
  set arrivals($tap) [arrival $tap/clk]
  set capacitance [get_property [get_lib_pins [get_property [get_cells $tap] ref_name]/clk] capacitance]
  puts $out [format "%-12s %10.1f %10.1f" $tap $arrivals($tap) $capacitance]
}
set values [lmap tap $taps {set arrivals($tap)}]
set tap_mean [mean $values]
puts $out [format "tap spread %.1f ps, mean %.1f ps" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $tap_mean]
puts $out ""
# The partitions' fast-corner insertion is known only once their trees are built, so the fast leaves are
# listed without a target.
if {$corner eq "SS"} {
  set target [expr {$tap_mean + $partition_insertion_ps}]
  puts $out [format "top leaves against taps' mean + %.1f ps, window %.1f to %.1f ps" $partition_insertion_ps \
    [expr {$target - $top_leaf_window_ps / 2}] [expr {$target + $top_leaf_window_ps / 2}]]
} else {
  puts $out "top leaves"
}
puts $out [format "%-12s %6s %8s %8s %8s" area pins min mean max]
set all_leaves {}
foreach area {sw se nw ne centre east_south east_middle east_north} {
  set head_inst [$block findInst htree_local_$area]
  set arrivals_here [lmap pin [register_clock_pins [[$head_inst findITerm Y] getNet]] {arrival $pin}]
  set all_leaves [concat $all_leaves $arrivals_here]
  puts $out [format "%-12s %6d %8.1f %8.1f %8.1f" $area [llength $arrivals_here] \
    [tcl::mathfunc::min {*}$arrivals_here] [mean $arrivals_here] [tcl::mathfunc::max {*}$arrivals_here]]
}
puts $out [format "all top leaves %.1f to %.1f ps" [tcl::mathfunc::min {*}$all_leaves] [tcl::mathfunc::max {*}$all_leaves]]
puts $out "delay buffers: [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] htree_delay*]]"
puts $out ""

if {$corner eq "SS"} {
  puts $out "H-tree buffers"
  puts $out [format "%-22s %-22s %9s %9s  %s" name cell "x um" "y um" drives]
  foreach inst [$block getInsts] {
    if {![string match htree_* [$inst getName]] || [string match htree_delay* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [format "%-22s %-22s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
      [[[$inst findITerm Y] getNet] getName]]
  }
  puts $out ""

  # Wire by layer from each net's pin box, across on M6 and up and down on M7.
  puts $out "H-tree wires"
  puts $out [format "%-20s %8s %8s %6s" net "M6 um" "M7 um" sinks]
  foreach net [concat clk [lmap entry $tree {lindex $entry 5}]] {
    if {[string match clk_local_* $net]} {
      continue
    }
    set box [[$block findNet $net] getTermBBox]
    set sinks [llength [lsearch -all [lmap iterm [[$block findNet $net] getITerms] {$iterm isInputSignal}] 1]]
    puts $out [format "%-20s %8.1f %8.1f %6d" $net [um [$box dx]] [um [$box dy]] $sinks]
  }
  puts $out ""
  set names [lmap inst [$block getInsts] {$inst getName}]
  puts $out "local tree buffers from the tree builder: [llength [lsearch -all $names clkbuf*]]"
  puts $out "clock gates cloned by area: $clones"
  foreach iterm $sram_pins {
    puts $out "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
  }
  write_db $::env(BUILD_DIR)/6_1_htree.odb
}
close $out
