# CLOCK PINS THAT THE TREE BUILDER DROPPED
# On the top of the sixth pass the builder's tree of clk_local_sw, whose eight sinks other than registers
# were the clones of the dispatcher's FIFO entry gates, left u_dispatch.u_fifo.g_entry[6].u_gate.u_icg_sw
# with its CLK pin on no net: its 25 registers took no clock, and the final layout failed structure,
# crossings, constraints and the gate-level simulation. flow/htree.tcl lists every pin on a local tree's
# net before the builder runs; after it, a listed pin left on no net joins the leaf net of its area's tree
# whose driver stands nearest, and the stage stops if one is still on no net.
#
# sinks: a list of {instance pin area}; leaf_nets and the htree_local_AREA heads come from flow/htree.tcl.
proc reconnect_dropped_clock_pins {block sinks} {
  set joined 0
  foreach sink $sinks {
    lassign $sink inst_name pin area
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "clock pins: $inst_name is gone"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    set head [$block findInst htree_local_$area]
    if {$head eq "NULL"} {
      error "clock pins: no local tree head for the area $area of $inst_name/$pin"
    }
    lassign [$inst getLocation] x y
    set best NULL
    foreach net [leaf_nets [[$head findITerm Y] getNet]] {
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "clock pins: the local tree of $area has no leaf for $inst_name/$pin"
    }
    $iterm connect $best
    puts "clock pins: $inst_name/$pin was on no net after the tree builder; joined [$best getName]"
    incr joined
  }
  foreach sink $sinks {
    lassign $sink inst_name pin
    if {[[[$block findInst $inst_name] findITerm $pin] getNet] eq "NULL"} {
      error "clock pins: $inst_name/$pin is still on no net"
    }
  }
  return $joined
}
