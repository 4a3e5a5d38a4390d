# H-TREE NEIGHBOURS
# The detailed router kept other nets at the layer's narrow spacing (0.032 um) from the H-tree's FIXED
# wires, which are 0.16 um wide on M6 and M7, where the spacing table asks 0.072 um from any wire wider
# than 0.032 um. Sign-off's routing check found 59 such places on the closing run's top, with no
# violation from the router. Every net with a wire on M6 or M7 within that spacing of an H-tree wire on
# the same layer takes a rule of 0.072 um spacing on both layers and is routed again; the router keeps a
# net's own rule from every shape. It runs in the folder spacing/, where 6_3_route.odb is the
# swap stage's database; flow/eco_route.tcl then routes it.
# The stage also moves the top's own clock leaves on the swap stage's extraction (flow/leaf_trim.tcl), so
# it opens the database with both corners and reads that extraction; the swap stage changed no wire.
set db_in 6_3_route.odb
set clock_tree_built 1
source flow/open_corners.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BUILD_DIR)/../swap/6_4_eco_input.spef
read_spef -corner fast $::env(BUILD_DIR)/../swap/6_4_eco_input.spef
source flow/shift_mode.tcl
source flow/leaf_trim.tcl
set trim_report {}
set trim_plan [leaf_trim_plan]
set reports $::env(BUILD_DIR)/reports
set dbu [$block getDbUnitsPerMicron]
source flow/fixed_wires.tcl
set fixed_before [fixed_wire_signatures $block]
if {[dict size $fixed_before] == 0} {
  error "spacing: no FIXED wire in the database"
}

# WIRE SEGMENTS
# A wire's segments on M6 and M7, each as a box between two points of a path, with a via's point taken on
# each of its layers. The global routes in the database are not read: the closure round's incremental route
# wrote new guides for every net, and routed nets stand up to a few um off them.
proc wire_boxes {net} {
  set boxes {M6 {} M7 {}}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$last ne {}} {
        lassign $last x y
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          if {[dict exists $boxes $layer]} { dict lappend boxes $layer [list $x $y $x $y] }
        }
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set layer [[$decoder getLayer] getName]
      if {[dict exists $boxes $layer]} {
        set from [expr {$last eq {} ? $point : $last}]
        lassign $from x0 y0
        lassign $point x1 y1
        dict lappend boxes $layer [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set last $point
    }
  }
  return $boxes
}

# H-TREE WIRES
# Grown by half the tree wire's width, the table's spacing and a neighbour's half width and via pad.
set reach [expr {round((0.08 + 0.072 + 0.05) * $dbu)}]
set tree_boxes {M6 {} M7 {}}
dict for {net_name signature} $fixed_before {
  dict for {layer boxes} [wire_boxes [$block findNet $net_name]] {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      dict lappend tree_boxes $layer [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
  }
}

# KEEP-OUT BESIDE THE TREE
# The router also kept nets given the wide spacing at 0.032 um from the tree wires (15 violations left
# in sign-off after the first round of this stage), so the band from 0.032 to 0.072 um beside each tree
# wire on M6 and M7 is taken out by a routing obstruction. A wire then keeps its 0.032 um from the band,
# 0.104 um from the tree. The obstructions stay in the database; they are not drawn in the GDS.
set band_in [expr {round((0.08 + 0.032) * $dbu)}]
set band_out [expr {round((0.08 + 0.072) * $dbu)}]
set half [expr {round(0.08 * $dbu)}]
set obstructions 0
dict for {net_name signature} $fixed_before {
  dict for {layer boxes} [wire_boxes [$block findNet $net_name]] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 == $y1 && $x0 != $x1} {
        set x0 [expr {$x0 - $half}]
        set x1 [expr {$x1 + $half}]
        odb::dbObstruction_create $block $tech_layer $x0 [expr {$y0 + $band_in}] $x1 [expr {$y0 + $band_out}]
        odb::dbObstruction_create $block $tech_layer $x0 [expr {$y0 - $band_out}] $x1 [expr {$y0 - $band_in}]
        incr obstructions 2
      } elseif {$x0 == $x1 && $y0 != $y1} {
        set y0 [expr {$y0 - $half}]
        set y1 [expr {$y1 + $half}]
        odb::dbObstruction_create $block $tech_layer [expr {$x0 + $band_in}] $y0 [expr {$x0 + $band_out}] $y1
        odb::dbObstruction_create $block $tech_layer [expr {$x0 - $band_out}] $y0 [expr {$x0 - $band_in}] $y1
        incr obstructions 2
      }
    }
  }
}
puts "spacing: $obstructions obstructions beside the tree's wires"

# NEIGHBOURS
set neighbours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL" || [dict exists $fixed_before [$net getName]]} {
    continue
  }
  set near 0
  dict for {layer boxes} [wire_boxes $net] {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach tree_box [dict get $tree_boxes $layer] {
        lassign $tree_box tx0 ty0 tx1 ty1
        if {$x0 <= $tx1 && $x1 >= $tx0 && $y0 <= $ty1 && $y1 >= $ty0} {
          set near 1
          break
        }
      }
      if {$near} { break }
    }
    if {$near} { break }
  }
  if {$near} {
    lappend neighbours $net
  }
}
if {$neighbours eq {}} {
  error "spacing: no net has a wire beside the H-tree"
}

# CLOCK SLEW DRIVERS
# The closure round gives a clock net's slow pins a second driver by insert_buffer, which puts it behind
# the net's driver. At the top that made ten tag-table registers the lane's latest clock pins (558.6 ps at
# SS, 154.6 ps of skew against 100). Each such buffer is fed from its net's driver's input instead, so
# that it drives in parallel with that driver, one stage earlier. Both nets are routed again.
set clock_moves {}
foreach inst [$block getInsts] {
  if {![string match close_clock_slew_* [$inst getName]]} {
    continue
  }
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set leaf [$input getNet]
  set driver {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set driver_inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $driver_inputs] != 1} {
    puts "spacing: [$inst getName] stays behind [$driver getName], which has [llength $driver_inputs] inputs"
    continue
  }
  set parent [[lindex $driver_inputs 0] getNet]
  lappend clock_moves [list $inst $leaf $parent]
}

# RULE AND ROUTE
create_ndr -name htree_neighbour -width {M6 0.032 M7 0.032} -spacing {M6 0.072 M7 0.072}
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental -congestion_iterations 10
lassign [leaf_trim_srams $trim_target_ps] sram_nets sram_cells
if {$sram_cells ne {}} {
  # Only the new delay cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $sram_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
foreach net $neighbours {
  assign_ndr -ndr htree_neighbour -net [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # A pin taken off and put back marks the net for the incremental route; a dont-touch cell's pin may not be.
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
foreach move $clock_moves {
  lassign $move inst leaf parent
  foreach net [list $leaf $parent] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $parent
    }
  }
  puts "spacing: [$inst getName] now fed from [$parent getName], beside the driver of [$leaf getName]"
}
set trimmed [concat [leaf_trim_apply $trim_plan] $sram_nets]
foreach net $trimmed {
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 10
set out [open $reports/6_7_spacing.txt w]
puts $out "leaf trim: [llength $trim_plan] edits, [llength $trimmed] nets routed again"
foreach line $trim_report {
  puts $out "  $line"
}
puts $out "[llength $clock_moves] clock slew drivers fed from their net's driver's input: [lmap move $clock_moves {[lindex $move 0] getName}]"
puts $out "$obstructions obstructions from 0.032 to 0.072 um beside the tree's M6 and M7 wires"
close $out
set out [open $reports/6_7_spacing.txt a]
puts $out "[llength $neighbours] nets beside the H-tree's M6 and M7 wires take 0.072 um spacing and are routed again: [lrange [lmap net $neighbours {$net getName}] 0 19]"
close $out
check_fixed_wires $block $fixed_before spacing
write_db $::env(BUILD_DIR)/6_4_eco_groute.odb
