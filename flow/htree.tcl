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
# estimate is four times as resistive. The H-tree's own nets are timed on their extracted wires once they
# are routed.
set_wire_rc -clock -layers {M6 M7}
set htree_spef $::env(BUILD_DIR)/6_1_htree.spef
proc update_parasitics {} {
  estimate_parasitics -placement
  if {[file exists $::htree_spef] && $::htree_routed} {
    read_spef $::htree_spef
  }
}
set htree_routed [expr {$corner eq "FF"}]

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
  # Channels, the rate partition's centre line and the taps are read from the placed partitions.
  proc inst_box {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign [inst_box u_coder_sw] - - sw_east sw_north
  lassign [inst_box u_coder_nw] - nw_south
  lassign [inst_box u_coder_se] se_west - se_east
  lassign [inst_box u_rate] rate_west - rate_east
  set west_x [expr {($sw_east + $rate_west) / 2}]
  set east_x [expr {($rate_east + $se_west) / 2}]
  set axis_x [expr {($rate_west + $rate_east) / 2}]
  set channel_y [expr {($sw_north + $nw_south) / 2}]
  foreach tap $taps {
    set box [[[$block findInst $tap] findITerm clk] getBBox]
    set tap_x($tap) [um [$box xCenter]]
    set tap_y($tap) [um [$box yCenter]]
  }
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

  # The east column holds the output SRAMs, with registers below, beside and above them.
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $taps} {
      lappend sram_boxes [inst_box [$inst getName]]
    }
  }
  set sram_south [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
  set sram_north [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
  set sram_west [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]

  proc area_at {x y} {
    if {$x > $::se_east} {
      if {$y < $::sram_south} {
        return column_south
      }
      return [expr {$y > $::sram_north ? "column_north" : "column_middle"}]
    } elseif {$x > $::rate_east && $x < $::se_west} {
      return vertical_east
    } elseif {$x > $::sw_east && $x < $::rate_west} {
      return vertical_west
    }
    return [expr {$x < $::axis_x ? "west" : "east"}]
  }

  # TOP REGISTERS BY AREA
  # Each register of the top joins the local tree of its area: a horizontal channel, a vertical channel
  # or a part of the east column. SRAM clock pins are taken off here and hung on a register leaf after the
  # tree, since the tree builder would give them a macro tree of their own.
  set clock [$block findNet clk]
  set sram_pins {}
  set areas {west east vertical_west vertical_east column_south column_middle column_north}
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
  foreach area $areas {
    set count [llength $members($area)]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members($area) {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centroid($area) [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {0 0}}]
    puts [format "htree: %-14s %5d clock pins" $area $count]
  }

  # H-TREE
  # The root stands in the vertical channel beside the clk pin. Its trunk runs west along the south edge
  # to the rate partition's centre line and up it on M7 to the first split, a wire junction whose arms
  # reach the two vertical channels on M6. A branch buffer at each arm's end drives its half: M7 up to the
  # horizontal channel, M6 along it to the coder column's tap buffers, and on the west side M7 up the
  # vertical channel to the rate tap buffer. Every tap buffer drives an unbuffered leg of M6 and M7 to its
  # pin: the coders' straight across the partition, the rate leg along M6 to the pin's column and then
  # on M7, placed so that its length is the coders'. Every tap is three buffers from the pin.
  set split_y [expr {$sw_north - 6.0}]
  set south_row [expr {$sw_north + 0.54 + $row_height / 2}]
  set north_row [expr {$nw_south - 0.54 - $row_height / 2}]
  set legs {}
  foreach tap {u_coder_sw u_coder_se} {
    lappend legs [expr {$south_row - $tap_y($tap)}]
  }
  foreach tap {u_coder_nw u_coder_ne} {
    lappend legs [expr {$tap_y($tap) - $north_row}]
  }
  set coder_leg [mean $legs]
  set rate_y [expr {$tap_y(u_rate) + $coder_leg - ($tap_x(u_rate) - $west_x)}]
  set column_x [expr {($se_east + $sram_west) / 2}]
  set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_y [expr {[um [$clk_box yMax]] + 0.54 + $row_height / 2}]
  set local_heads [list \
    [list htree_local_west BUFx4 [expr {$tap_x(u_coder_sw) - 4.0}] $channel_y clk_west clk_local_west] \
    [list htree_local_east BUFx4 [expr {$tap_x(u_coder_se) + 4.0}] $channel_y clk_east clk_local_east] \
    [list htree_local_vertical_west BUFx4 $west_x [expr {$split_y - 3.0}] clk_west clk_local_vertical_west] \
    [list htree_local_vertical_east BUFx12f $east_x $rate_y clk_east clk_local_vertical_east]]
  foreach area {column_south column_middle column_north} cell {BUFx4 BUFx12f BUFx12f} \
      feed {clk_column_south clk_column_south clk_column_north} {
    lassign $centroid($area) x y
    if {$area eq "column_middle"} {
      set x [expr {$x < $sram_west ? $column_x : $x}]
    }
    lappend local_heads [list htree_local_$area $cell $x $y $feed clk_local_$area]
  }
  # The east column is fed from beside the root, along the south edge, through a repeater below the SRAMs
  # and a second one above them. From the east branch its heads came 50 to 90 ps after the channels';
  # with one repeater below the SRAMs the north head saw 127 ps of slew and drove its tree 75 ps late,
  # and with both repeaters on one net that net read 391 ps of slew.
  # The head of the east vertical channel stands where the rate tap buffer's mirror image would, so
  # that both branches carry the same load.
  set htree_buffers [list \
    [list htree_root BUFx16f $east_x $root_y clk clk_root] \
    [list htree_west BUFx16f $west_x $split_y clk_root clk_west] \
    [list htree_east BUFx16f $east_x $split_y clk_root clk_east] \
    [list htree_tap_sw BUFx12f $tap_x(u_coder_sw) $south_row clk_west clk_tap_sw] \
    [list htree_tap_nw BUFx12f $tap_x(u_coder_nw) $north_row clk_west clk_tap_nw] \
    [list htree_tap_se BUFx12f $tap_x(u_coder_se) $south_row clk_east clk_tap_se] \
    [list htree_tap_ne BUFx12f $tap_x(u_coder_ne) $north_row clk_east clk_tap_ne] \
    [list htree_tap_rate BUFx12f $west_x $rate_y clk_west clk_tap_rate] \
    [list htree_column BUFx16f $east_x [expr {$root_y + $row_height}] clk_root clk_column] \
    [list htree_column_south BUFx16f [expr {$column_x + 4.0}] [expr {$sram_south - 4.0}] clk_column clk_column_south] \
    [list htree_column_north BUFx16f [expr {$column_x + 4.0}] [expr {$sram_north + 4.0}] clk_column_south clk_column_north]]
  set tree [concat $htree_buffers $local_heads]

  foreach entry $tree {
    lassign $entry name cell x y input output
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $master $name]
    # The cell's centre goes where the entry puts it.
    $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - $row_height / 2}]]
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
  foreach area $areas {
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

  # H-TREE ROUTES
  # The tree's nets are routed now, before anything else, as wires of double width and spacing that
  # later stages keep. The kit's width table allows 0.032, 0.16 and 0.288 um on M6 and M7 and no 0.064,
  # so the rule takes 0.16 um and the table's 0.072 um spacing for it.
  set htree_nets [lsort -unique [concat clk [lmap entry $htree_buffers {lindex $entry 5}]]]
  # The port's own short net to the root keeps the default width, since a wide wire on the 0.032 um M7
  # pin made a shape that is not a rectangle (three RECTONLY violations).
  create_ndr -name htree -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
  foreach net_name $htree_nets {
    if {$net_name ne "clk"} {
      assign_ndr -ndr htree -net $net_name
    }
  }

  # Each net's route is a list of paths from pin to pin, turning between M6 across and M7 up and down,
  # and is handed to the detailed router as guides, one gcell wide, with a stack from the pin's layer at
  # each end. Positions on M6 and M7 stand clear of the supply straps of their layer.
  set straps {M6 {} M7 {}}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          dict lappend straps M6 [list [um [$box yMin]] [um [$box yMax]]]
        } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          dict lappend straps M7 [list [um [$box xMin]] [um [$box xMax]]]
        }
      }
    }
  }
  proc clear_of_straps {layer position} {
    # The nearest track, 0.064 um pitch at 0.016, whose 0.16 um wire keeps 0.2 um from every strap.
    set best ""
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {0.016 + 0.064 * (round(($position - 0.016) / 0.064) + $sign * $step)}]
        set clear 1
        foreach span [dict get $::straps $layer] {
          lassign $span low high
          if {$candidate + 0.28 > $low && $candidate - 0.28 < $high} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return $candidate
        }
      }
    }
    error "htree: no $layer track clear of the straps near $position um"
  }
  proc pin_point {inst_name pin} {
    if {$inst_name eq ""} {
      set box [[lindex [[$::block findBTerm $pin] getBPins] 0] getBBox]
    } else {
      set box [[[$::block findInst $inst_name] findITerm $pin] getBBox]
    }
    return [list [um [$box xCenter]] [um [$box yCenter]]]
  }

  # Every pass routes, fixes and extracts; the later ones route again only the rate leg's three nets.
  set routed_nets $htree_nets
  for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [pin_point "" clk] clk_x clk_y
    lassign [pin_point htree_root A] root_a_x root_a_y
    lassign [pin_point htree_root Y] root_y_x root_y_y
    lassign [pin_point htree_west A] west_a_x west_a_y
    lassign [pin_point htree_east A] east_a_x east_a_y
    set trunk_y [clear_of_straps M6 $root_y_y]
    set axis_track [clear_of_straps M7 $axis_x]
    set split_track [clear_of_straps M6 $west_a_y]
    set channel_track [clear_of_straps M6 $channel_y]
    # In each vertical channel the junction's arm comes down west of the branch buffer's centre and the
    # branch leaves east of it on the west side, mirrored on the east, so that a net routed again never
    # finds its track taken by the fixed wire of the other.
    set west_track [clear_of_straps M7 [expr {$west_x + 1.0}]]
    set east_track [clear_of_straps M7 [expr {2 * $axis_track - $west_track}]]
    set west_arm_track [clear_of_straps M7 [expr {$west_x - 1.0}]]
    set east_arm_track [clear_of_straps M7 [expr {2 * $axis_track - $west_arm_track}]]
    set routes [dict create]
    dict set routes clk [list [list [list $clk_x $clk_y] [list $clk_x $root_a_y] [list $root_a_x $root_a_y]]]
    lassign [pin_point htree_column A] column_a_x column_a_y
    dict set routes clk_root [list \
      [list [list $root_y_x $root_y_y] [list $root_y_x $trunk_y] [list $axis_track $trunk_y] [list $axis_track $split_track] \
        [list $west_arm_track $split_track] [list $west_arm_track $west_a_y] [list $west_a_x $west_a_y]] \
      [list [list $axis_track $split_track] [list $east_arm_track $split_track] [list $east_arm_track $east_a_y] \
        [list $east_a_x $east_a_y]] \
      [list [list $root_y_x $root_y_y] [list $column_a_x $root_y_y] [list $column_a_x $column_a_y]]]
    foreach side {west east} tap_south {u_coder_sw u_coder_se} tap_north {u_coder_nw u_coder_ne} \
        vertical_track [list $west_track $east_track] far {htree_tap_rate htree_local_vertical_east} {
      set short [string range $tap_south end-1 end]
      set north [string range $tap_north end-1 end]
      lassign [pin_point htree_$side Y] y_x y_y
      set tap_track [clear_of_straps M7 $tap_x($tap_south)]
      set paths [list [list [list $y_x $y_y] [list $vertical_track $y_y] [list $vertical_track $channel_track] \
        [list $tap_track $channel_track] [list $tap_track [lindex [pin_point htree_tap_$short A] 1]] [pin_point htree_tap_$short A]]]
      lappend paths [list [list $tap_track $channel_track] [list $tap_track [lindex [pin_point htree_tap_$north A] 1]] \
        [pin_point htree_tap_$north A]]
      lassign [pin_point $far A] far_x far_y
      lappend paths [list [list $vertical_track $y_y] [list $vertical_track $far_y] [list $far_x $far_y]]
      lassign [pin_point htree_local_$side A] head_x head_y
      lappend paths [list [list $tap_track $channel_track] [list $head_x $channel_track] [list $head_x $head_y]]
      if {$side eq "west"} {
        lassign [pin_point htree_local_vertical_west A] head_x head_y
        lappend paths [list [list $vertical_track $y_y] [list $vertical_track $head_y] [list $head_x $head_y]]
      }
      dict set routes clk_$side $paths
      foreach tap [list $tap_south $tap_north] {
        set short [string range $tap end-1 end]
        lassign [pin_point htree_tap_$short Y] y_x y_y
        dict set routes clk_tap_$short [list [list [list $y_x $y_y] [list $tap_x($tap) $y_y] [list $tap_x($tap) $tap_y($tap)]]]
      }
    }
    lassign [pin_point htree_tap_rate Y] y_x y_y
    dict set routes clk_tap_rate [list [list [list $y_x $y_y] [list $tap_x(u_rate) $y_y] [list $tap_x(u_rate) $tap_y(u_rate)]]]
    lassign [pin_point htree_column Y] y_x y_y
    set south_track [clear_of_straps M6 [expr {$trunk_y + 0.5}]]
    set feed_track [clear_of_straps M7 [expr {$column_x - 1.0}]]
    set head_track [clear_of_straps M7 [expr {$column_x + 1.0}]]
    lassign [pin_point htree_column_south A] repeater_x repeater_y
    dict set routes clk_column [list [list [list $y_x $y_y] [list $y_x $south_track] [list $feed_track $south_track] \
      [list $feed_track $repeater_y] [list $repeater_x $repeater_y]]]
    foreach side {south north} loads {{htree_local_column_south htree_local_column_middle htree_column_north}
                                      htree_local_column_north} {
      lassign [pin_point htree_column_$side Y] y_x y_y
      set paths {}
      foreach load $loads {
        lassign [pin_point $load A] load_x load_y
        set track [expr {$load eq "htree_column_north" ? $feed_track : $head_track}]
        lappend paths [list [list $y_x $y_y] [list $track $y_y] [list $track $load_y] [list $load_x $load_y]]
      }
      dict set routes clk_column_$side $paths
    }

    # The detailed router routes the tree's nets alone: every other net is marked special for this run
    # only, so that both routers pass it by.
    set others {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getName] ni $htree_nets} {
        $net setSpecial
        lappend others $net
      }
    }

    # The global router lays out the gcell grid; its guides for the tree's nets are then replaced.
    set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M2-$::env(MAX_LAYER)
    global_route

    # Guides: M6 for a horizontal step, M7 for a vertical one, half a gcell each side of the path, and a
    # stack down to the pin's layer where a path ends on a pin.
    set tech [[ord::get_db] getTech]
    set guide_half 0.6
    proc guide {net layer via_layer x0 y0 x1 y1} {
      set half $::guide_half
      set box [odb::Rect]
      $box init [dbu [expr {min($x0, $x1) - $half}]] [dbu [expr {min($y0, $y1) - $half}]] \
        [dbu [expr {max($x0, $x1) + $half}]] [dbu [expr {max($y0, $y1) + $half}]]
      odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via_layer] $box 0
    }
    foreach net_name $routed_nets {
      set net [$block findNet $net_name]
      $net clearGuides
      foreach path [dict get $routes $net_name] {
        for {set index 1} {$index < [llength $path]} {incr index} {
          lassign [lindex $path [expr {$index - 1}]] x0 y0
          lassign [lindex $path $index] x1 y1
          set layer [expr {abs($y1 - $y0) > abs($x1 - $x0) ? "M7" : "M6"}]
          guide $net $layer $layer $x0 $y0 $x1 $y1
          guide $net M6 M7 $x1 $y1 $x1 $y1
          guide $net M7 M7 $x1 $y1 $x1 $y1
        }
      }
      foreach iterm [$net getITerms] {
        lassign [pin_point [[$iterm getInst] getName] [[$iterm getMTerm] getName]] x y
        set bottom [expr {[[[$iterm getInst] getMaster] isBlock] ? 5 : 1}]
        for {set level $bottom} {$level <= 7} {incr level} {
          guide $net M$level M[expr {min($level + 1, 7)}] $x $y $x $y
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [pin_point "" [$bterm getName]] x y
        guide $net M7 M7 $x $y $x $y
      }
    }


    set routable [lmap net [$block getNets] {if {[$net isSpecial]} continue else {$net getName}}]
    if {[lsort $routable] ne $htree_nets} {
      error "htree: [llength $routable] nets would be routed, not the tree's [llength $htree_nets]"
    }
    detailed_route -output_drc $reports/6_1_htree_drc.rpt -verbose 1
    foreach net $others {
      $net clearSpecial
    }
    if {[file size $reports/6_1_htree_drc.rpt] > 0} {
      error "htree: the tree's routes hold design rule violations, see $reports/6_1_htree_drc.rpt"
    }

    # FIXED WIRES
    # Each route is written again as FIXED, so that the global router passes the net by and the detailed
    # router keeps it, and the nets and their buffers are held from repair. The copy must match the
    # router's wire op for op, apart from the type. Patches are read from the raw wire, since the decoder
    # gives no rectangle to Tcl.
    proc wire_signature {wire} {
      set signature {}
      for {set index 0} {$index < [$wire length]} {incr index} {
        set op [$wire getOpcode $index]
        lappend signature [expr {($op & 0x1F) in {0 1 2 13} ? ($op & 0x1F) : $op}] [$wire getData $index]
      }
      return $signature
    }
    proc wire_items {net} {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        error "htree: [$net getName] was not routed"
      }
      set rects {}
      for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) == 14} {
          lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
      }
      set items {}
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
          $odb::dbWireDecoder_PATH { lappend items [list path [$decoder getLayer]] } \
          $odb::dbWireDecoder_JUNCTION { lappend items [list junction [$decoder getJunctionValue]] } \
          $odb::dbWireDecoder_POINT { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
          $odb::dbWireDecoder_POINT_EXT { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
          $odb::dbWireDecoder_VIA { lappend items [list via [$decoder getJunctionId] [$decoder getVia]] } \
          $odb::dbWireDecoder_TECH_VIA { lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] } \
          $odb::dbWireDecoder_RECT { lappend items [list rect {*}[lindex $rects 0]]; set rects [lrange $rects 1 end] } \
          $odb::dbWireDecoder_ITERM { lappend items [list iterm [$decoder getITerm]] } \
          $odb::dbWireDecoder_BTERM { lappend items [list bterm [$decoder getBTerm]] } \
          $odb::dbWireDecoder_RULE { lappend items [list rule [$decoder getRule]] } \
          default { error "htree: [$net getName] has wire op $op, which the copy does not write" }
      }
      return $items
    }
    proc write_wire {net items signature} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      set junctions [dict create]
      foreach item $items next [lrange $items 1 end] {
        set rule [expr {[lindex $next 0] eq "rule" ? [list [lindex $next 1]] : {}}]
        switch -- [lindex $item 0] {
          path { $encoder newPath [lindex $item 1] FIXED {*}$rule }
          junction { $encoder newPath [dict get $junctions [lindex $item 1]] FIXED {*}$rule }
          point { dict set junctions [lindex $item 1] [$encoder addPoint {*}[lrange $item 2 end]] }
          via { dict set junctions [lindex $item 1] [$encoder addVia [lindex $item 2]] }
          tech_via { dict set junctions [lindex $item 1] [$encoder addTechVia [lindex $item 2]] }
          rect { $encoder addRect {*}[lrange $item 1 4] }
          iterm { $encoder addITerm [lindex $item 1] }
          bterm { $encoder addBTerm [lindex $item 1] }
        }
      }
      $encoder end
      if {[wire_signature $wire] ne $signature} {
        error "htree: the FIXED copy of [$net getName] differs from its route"
      }
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      $decoder next
      if {[$decoder getWireType] ne "FIXED"} {
        error "htree: [$net getName] reads [$decoder getWireType] after the copy"
      }
    }
    foreach net_name $routed_nets {
      set net [$block findNet $net_name]
      set route_items($net_name) [wire_items $net]
      set route_signature($net_name) [wire_signature [$net getWire]]
      write_wire $net $route_items($net_name) $route_signature($net_name)
      $net setDoNotTouch 1
    }
    foreach entry $htree_buffers {
      [$block findInst [lindex $entry 0]] setDoNotTouch 1
    }

    # EXTRACTION
    # The tree's wires are extracted with the flow's rules; every other net is still unrouted.
    source $::env(RC_SCRIPT)
    if {$pass == 1} {
      define_process_corner -ext_model_index 0 X
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $htree_spef
    set htree_routed 1

    # Extraction orders every wire again, which drops the FIXED mark and the router's patches, so each route
    # is written back as the router left it.
    foreach net_name $htree_nets {
      write_wire [$block findNet $net_name] $route_items($net_name) $route_signature($net_name)
    }
    source $::env(RC_SCRIPT)
    set_wire_rc -clock -layers {M6 M7}
    update_parasitics

    # RATE LEG
    # The rate pin loads its leg less than a coder pin does (1.3 against 5.0 fF in the views), and with
    # the coders' leg length the rate tap came 10 ps early. The leg is lengthened once by the extracted
    # error: the rate tap buffer and its mirror image move along their channels by the error over the
    # slope that the placement estimate gives for a 10 um move, and the three nets they stand on are
    # routed again. A third detailed route in one session crashed in the router's access point update
    # (signal 11 in odb::dbITerm::setAccessPoint), so there is no second correction.
    set coder_arrivals [lmap tap {u_coder_sw u_coder_se u_coder_nw u_coder_ne} {arrival $tap/clk}]
    set coders [mean $coder_arrivals]
    set rate_error [expr {[arrival u_rate/clk] - $coders}]
    puts [format "htree: pass %d, rate tap %.1f ps from the coder taps' mean" $pass $rate_error]
    # The leg is left as it is while the five taps lie within a third of the 15 ps limit. A second route
    # in the session is a risk of its own: on the routed partitions' views (rate tap 3.5 ps early, the
    # coder taps together) it stopped once in pin access (DRT-0300, a moved tap buffer) and once in the
    # following extraction (signal 6 in odb::orderWires), and in the previous run it took the east
    # coder taps from 0.3 to 9.3 ps after the west ones.
    set all_taps [concat $coder_arrivals [arrival u_rate/clk]]
    set spread [expr {[tcl::mathfunc::max {*}$all_taps] - [tcl::mathfunc::min {*}$all_taps]}]
    puts [format "htree: pass %d, tap spread %.1f ps" $pass $spread]
    if {$pass == 2 || abs($rate_error) < 1.0 || $spread <= 5.0} {
      break
    }
    set movers [lmap name {htree_tap_rate htree_local_vertical_east} {$block findInst $name}]
    foreach inst $movers {
      $inst setPlacementStatus PLACED
    }
    set htree_routed 0
    proc estimated_error {} {
      estimate_parasitics -placement
      set coders [mean [lmap tap {u_coder_sw u_coder_se u_coder_nw u_coder_ne} {arrival $tap/clk}]]
      return [expr {[arrival u_rate/clk] - $coders}]
    }
    set before [estimated_error]
    foreach inst $movers {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + [dbu 10.0]}]
    }
    set slope [expr {([estimated_error] - $before) / 10.0}]
    foreach inst $movers {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y - [dbu 10.0]}]
    }
    set htree_routed 1
    if {!($slope > 0.01)} {
      error "htree: moving the rate tap buffer 10 um moved its tap by [expr {$slope * 10}] ps"
    }
    lassign [[lindex $movers 0] getLocation] - first_y
    set move [expr {-$rate_error / $slope}]
    foreach inst $movers {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + [dbu $move]}]
    }
    detailed_placement
    foreach inst $movers {
      $inst setPlacementStatus FIRM
    }
    lassign [[lindex $movers 0] getLocation] - last_y
    set move [expr {[um [expr {$last_y - $first_y}]]}]
    set routed_nets {clk_east clk_tap_rate clk_west}
    foreach net_name $routed_nets {
      odb::dbWire_destroy [[$block findNet $net_name] getWire]
    }
    puts [format "htree: rate tap buffer and its mirror moved %.1f um at %.3f ps/um" $move $slope]
  }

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
      switch -- $area {
        west - east { set y $channel_y }
        vertical_west { set x $west_x }
        vertical_east { set x $east_x }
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
  # The local trees take no non-default rule. With the builder's double spacing on their upper nets (156
  # rules), every global route of the top went on, after its ten congestion iterations, to drop one such
  # rule at a time and iterate again (GRT-0273), about 90 s a rule, over 50 minutes for the first route.
  clock_tree_synthesis -clk_nets [join [concat $local_nets $gated_nets reg_clk]] \
    -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -dont_use_dummy_load \
    -apply_ndr none
  source flow/clock_pins.tcl
  reconnect_dropped_clock_pins $block $local_sinks

  # STRAY TREE BUFFERS
  # The builder moves buffers off the partitions into the east column, up to 150 um from the registers
  # they drive, and leaves a few at the die's edge. Every buffer that stands on a block, off the core or
  # over 30 um from the centroid of its loads is moved to that centroid, and from a block out across its
  # nearest edge to the middle of the channel. Five passes carry the moves up the tree.
  set core [$block getCoreArea]
  set blocks [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {$inst getBBox} else continue}]
  set half_channel [dbu [expr {($rate_west - $sw_east) / 2}]]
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
  # Each SRAM clock pin joins the nearest net of the east column's trees that drives registers directly.
  set east_leaves {}
  foreach area {column_south column_middle column_north} {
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
  update_parasitics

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

  # LATE GATED GROUPS
  # The builder hangs a gate among its area's registers, several buffers below the head, and a gate of a
  # few hundred registers adds its own tree of about 160 ps. In the east column's north part, whose head
  # is fed through two repeaters and gets its clock about 55 ps after the taps, the gates of 288 to 500
  # registers got their clock 126 ps after the head, and their registers came 497 to 527 ps from the pin
  # against a target of 476 ps, which no delay can mend. A gate whose registers come after the target
  # takes its clock straight from its area's head instead, and its group is then padded like the others.
  set moved_gates {}
  foreach root $roots {
    set driver [[$block findNet $root] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set late [expr {[mean [lmap pin [register_clock_pins [$block findNet $root]] {arrival $pin}]] - $target}]
    if {$late <= 0} {
      continue
    }
    set gate [$driver getInst]
    set area [root_area [$block findNet $root]]
    if {$area eq ""} {
      error "htree: the gate [$gate getName] hangs on no local tree"
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[[$block findInst htree_local_$area] findITerm Y] getNet]
    lappend moved_gates [list [$gate getName] $area $late]
  }
  if {$moved_gates ne {}} {
    update_parasitics
  }
  foreach entry $moved_gates {
    lassign $entry name area late
    puts [format "htree: gate %s in %s was %.1f ps after the target; clocked from the head now" $name $area $late]
  }

  set step ""
  foreach root $roots {
    set pins($root) [register_clock_pins [$block findNet $root]]
    set gap($root) [expr {$target - [mean [lmap pin $pins($root) {arrival $pin}]]}]
    if {$step eq "" && $gap($root) > $delay_step_guess} {
      add_delay $root 1
      update_parasitics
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
    update_parasitics

    # The chains are first built short of the target and then completed one buffer a round. A buffer's
    # step depends on where it stands: the first one on a gate's net relieves the gate of its wire and
    # moved its registers only 5 to 11 ps in the east channel, and the next ones 16 to 18 ps. Completing
    # with one step for every root left a 40-register group there 23 ps early on one buffer, and
    # completing with each root's first step (7.5 ps) gave one group eight buffers and its latest
    # register 78 ps after the target. Each round gives one more buffer
    # to every root that is still more than half a step early, the step being the median that the last
    # round's buffers moved their roots.
    foreach root $roots {
      set gap($root) [expr {$target - [mean [lmap pin $pins($root) {arrival $pin}]]}]
      set added($root) 0
      if {$gap($root) > $delay_step_guess / 2} {
        set added($root) [expr {max(1, int(floor($gap($root) / $step)))}]
        add_delay $root $added($root)
      }
    }
    update_parasitics
    set half_step [expr {$delay_step_guess / 2}]
    for {set round 1} {$round <= 4} {incr round} {
      set moved {}
      foreach root $roots {
        set gap($root) [expr {$target - [mean [lmap pin $pins($root) {arrival $pin}]]}]
        if {$gap($root) > $half_step} {
          add_delay $root 1
          incr added($root)
          lappend moved $root
        }
      }
      if {$moved eq {}} {
        break
      }
      update_parasitics
      set steps [lsort -real [lmap root $moved {
        expr {$gap($root) - ($target - [mean [lmap pin $pins($root) {arrival $pin}]])}
      }]]
      set half_step [expr {max(2.0, [lindex $steps [expr {[llength $steps] / 2}]] / 2)}]
      puts [format "htree: completion round %d, %d roots one buffer more, median step %.1f ps" $round \
        [llength $moved] [expr {2 * $half_step}]]
    }
    puts [format "htree: delay step %.1f ps on the first root" $step]
    foreach root $roots {
      set gap($root) [expr {$target - [mean [lmap pin $pins($root) {arrival $pin}]]}]
      puts [format "htree: root %s %d buffers, %.1f ps from the target" $root $added($root) [expr {-$gap($root)}]]
    }
  }
  # The north-east channel half is nearly full, and the tree's buffers there land up to 40 um away.
  detailed_placement -max_displacement {80 40}
  check_placement -verbose

  # The local heads load the tree's fixed wires, so they are held from repair too.
  foreach entry $local_heads {
    [$block findInst [lindex $entry 0]] setDoNotTouch 1
  }
}

# REPORT
if {$corner eq "FF"} {
  set htree_nets [lmap net [$block getNets] {if {[$net isDoNotTouch] && [$net getWire] ne "NULL"} {$net getName} else continue}]
}
# Tap arrivals on the tree's extracted wires and the spread, then the top's leaves against the partitions'
# modelled ones.
update_parasitics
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
foreach area {west east vertical_west vertical_east column_south column_middle column_north} {
  set head_inst [$block findInst htree_local_$area]
  set arrivals_here [lmap pin [register_clock_pins [[$head_inst findITerm Y] getNet]] {arrival $pin}]
  if {$arrivals_here eq {}} {
    error "htree: the local tree of $area reaches no clock pin"
  }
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

  # Extracted wire of the tree's nets and the slew at their far pins.
  puts $out "H-tree nets, extracted"
  puts $out [format "%-16s %6s %9s" net sinks "slew ps"]
  foreach net_name $htree_nets {
    set net_sinks [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    set slews [lmap pin $net_sinks {get_property $pin slew_max_rise}]
    puts $out [format "%-16s %6d %9.1f" $net_name [llength $net_sinks] [tcl::mathfunc::max 0 {*}$slews]]
  }
  file delete $reports/6_1_htree_nets.txt
  foreach net_name $htree_nets {
    report_net -digits 2 $net_name >> $reports/6_1_htree_nets.txt
  }
  puts $out ""
  set names [lmap inst [$block getInsts] {$inst getName}]
  puts $out "local tree buffers from the tree builder: [llength [lsearch -all $names clkbuf*]]"
  puts $out "clock gates cloned by area: $clones"
  puts $out "clock gates clocked from their area's head, late before: [llength $moved_gates]"
  foreach entry $moved_gates {
    puts $out [format "  %-50s %-14s %6.1f ps" {*}$entry]
  }
  foreach iterm $sram_pins {
    puts $out "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
  }
  write_db $::env(BUILD_DIR)/6_1_htree.odb
}
close $out
