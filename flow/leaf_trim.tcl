# TOP LEAVES ON THE ROUTED WIRES
# The H-tree stage matches the top's own clock leaves to the partitions' insertion on placement
# estimates, and global routing places each SRAM clock driver on estimates too. Routed and extracted, the
# twelfth pass's top had both output buffer SRAMs' clock pins at 403.8 and 406.0 ps at SS, before every
# partition's register (438.2 ps and later), and tag-table registers behind clock gates up to 523.9 ps,
# each group behind a chain of three or four of the H-tree stage's delay buffers: 120.1 ps of lane skew
# against 100. Here, on the swap stage's extraction, each such leaf group is moved toward the partitions'
# mean insertion, within its own setup and hold slack, and the spacing stage routes the nets it changes.
#
# leaf_trim_plan measures and chooses for the gated groups; leaf_trim_apply edits the netlist, after the
# incremental global route has started, and returns the nets to route. leaf_trim_srams delays the early
# SRAM clock pins by trial and must also run after the incremental global route has started. The session
# must hold the swap stage's database with both corners loaded (flow/open_corners.tcl) and its
# extraction read.

# A group is moved when its mean is more than this far from the target.
set ::trim_threshold_ps 20.0
# Setup margin left on paths into a group whose clock comes earlier; hold margin on paths out of it.
set ::trim_setup_margin_ps 15.0
set ::trim_hold_margin_ps 5.0
# A clock shift at SS moves the fast corner by at most this share (twelfth pass: taps 256 ps at FF
# against 404 ps at SS, 0.63).
set ::trim_fast_share 0.7

proc trim_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A slack as reported: none under the paths' search limit reads "over 200".
proc trim_figure {slack} {
  return [expr {$slack >= 1e6 ? "over 200" : [format %.1f $slack]}]
}

proc trim_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of registers and SRAMs below a net, through buffers and clock gates.
proc trim_clock_pins {net} {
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
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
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

# Worst slack over both modes for each query, a query being {side cells delay corner}; a large value where
# no path is found. Paths that start and end in the queried cells are left out, since a clock shift of
# the whole group moves both their ends. Each mode is read once, since reading one times the whole
# design again.
proc trim_slacks {queries} {
  set worst [lrepeat [llength $queries] 1e6]
  foreach mode {func shift} {
    read_mode $mode
    set index 0
    foreach query $queries {
      lassign $query side cells delay corner
      set members [dict create]
      foreach cell $cells {
        dict set members [get_full_name $cell] 1
      }
      foreach path [find_timing_paths $side $cells -path_delay $delay -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 200] {
        set start [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
        set end [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
        if {[dict exists $members $start] && [dict exists $members $end]} {
          continue
        }
        lset worst $index [expr {min([lindex $worst $index], [get_property $path slack])}]
      }
      incr index
    }
  }
  read_mode func
  return $worst
}

# The partitions' mean register insertion at SS behind their taps' extracted arrival, weighted by their
# register counts (the routed views' insertion files, as in flow/htree.tcl).
proc trim_target {} {
  set sum 0.0
  set count 0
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
      error "leaf trim: $file gives no register count and mean insertion"
    }
    set level [regsub {_insertion$} [file rootname [file tail $file]] {}]
    set taps {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq $level} {
        lappend taps [$inst getName]
      }
    }
    if {$taps eq {}} {
      error "leaf trim: no instance of $level"
    }
    foreach tap $taps {
      set sum [expr {$sum + ([trim_arrival $tap/clk] + [dict get $values mean_ps]) * [dict get $values registers]}]
      incr count [dict get $values registers]
    }
  }
  return [expr {$sum / $count}]
}

proc leaf_trim_plan {} {
  set block $::block
  set target [trim_target]
  set ::trim_target_ps $target
  set plan {}
  set groups {}
  set queries {}
  lappend ::trim_report [format "target %.1f ps at SS (partitions' mean insertion behind their taps)" $target]

  # LATE GATED GROUPS
  # A chain of the H-tree stage's delay buffers straight below a clock gate loses buffers from its gate's
  # end while the group's mean stays more than half the next buffer's delay after the target.
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set pins [trim_clock_pins $net]
    if {$pins eq {}} {
      continue
    }
    set late [expr {[trim_mean [lmap pin $pins {trim_arrival $pin}]] - $target}]
    if {$late <= $::trim_threshold_ps} {
      continue
    }
    set chain {}
    set current $net
    while {1} {
      set loads [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {![string match htree_delay* [$next getName]] || [$next isDoNotTouch]} {
        break
      }
      lappend chain $next
      set current [[$next getFirstOutput] getNet]
    }
    set removed {}
    set delays {}
    set saved 0.0
    foreach buffer $chain {
      set delay [expr {[trim_arrival [$buffer getName]/Y] - [trim_arrival [$buffer getName]/A]}]
      if {$late - $saved < $delay / 2} {
        break
      }
      lappend removed $buffer
      lappend delays $delay
      set saved [expr {$saved + $delay}]
    }
    # One name a call: a list of the names would escape their brackets once more.
    set cells [lmap pin $pins {get_cells -of_objects [get_pins $pin]}]
    lappend groups [list $inst [llength $pins] $late [llength $chain] $removed $delays]
    lappend queries [list -to $cells max slow] [list -from $cells min fast]
  }
  set slacks [trim_slacks $queries]
  set index 0
  foreach group $groups {
    lassign $group inst count late length removed delays
    set setup [lindex $slacks $index]
    set hold [lindex $slacks [expr {$index + 1}]]
    incr index 2
    set saved [tcl::mathop::+ 0.0 {*}$delays]
    while {$removed ne {} && ($setup - $saved < $::trim_setup_margin_ps ||
                              $hold - $::trim_fast_share * $saved < $::trim_hold_margin_ps)} {
      set saved [expr {$saved - [lindex $delays end]}]
      set removed [lrange $removed 0 end-1]
      set delays [lrange $delays 0 end-1]
    }
    lappend ::trim_report [format "gate %s: %d leaves %.1f ps after the target, %d of %d delay buffers out\
      (%.1f ps; setup into the group %s ps, hold out of it %s ps at FF)" [$inst getName] $count \
      $late [llength $removed] $length $saved [trim_figure $setup] [trim_figure $hold]]
    foreach buffer $removed {
      lappend plan [list remove [$buffer getName]]
    }
  }

  return $plan
}

# Edits the netlist as planned and returns the nets to route again.
proc leaf_trim_apply {plan} {
  set block $::block
  set touched {}
  foreach step $plan {
    lassign $step action name net_name
    set inst [$block findInst $name]
    if {$action eq "remove"} {
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach net [list $input_net $output_net] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      set touched [lsearch -all -inline -not -exact $touched $output_net]
      lappend touched $input_net
    } else {
      set input [$inst findITerm A]
      set old [$input getNet]
      set new [$block findNet $net_name]
      foreach net [list $old $new] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      $input disconnect
      $input connect $new
      lappend touched $old $new
    }
  }
  return [lsort -unique $touched]
}

# EARLY SRAM CLOCK PINS
# An SRAM clock pin more than the threshold before the target gets delay cells, one at a time, between its
# own driver (flow/global_route.tcl) and the tree net: each is timed as it goes in, and it stays if it
# brings the pin nearer the target while hold into the SRAM at FF keeps its margin. A new net carries no
# extraction and reads fast: on the closing folder's top, after three cells, the trial read the SRAM's pin
# at 451.2 ps at SS and 13.7 ps of hold into it at FF, and the routed extraction 463.6 ps and 4.0 ps, so
# the hold margin here is 15 ps. Moving the driver's input one
# level down the tree instead moved both pins 18.3 ps at SS and FF alike, too little for the skew, and its
# load on that net cost 1.9 ps of hold at FF on the registers behind it. Returns the nets to route again
# and the new cells.
set ::trim_sram_hold_margin_ps 15.0
set ::trim_sram_cells 4

proc trim_hold_into {inst} {
  set worst 1e6
  foreach path [find_timing_paths -to [get_cells -of_objects [get_pins $inst]] -path_delay min -corner fast \
                  -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc leaf_trim_srams {target} {
  set block $::block
  regexp {SEQ_([A-Z]+)VT_} $::env(FLOP_LIB) -> flavour
  set delay_cell BUFx2_ASAP7_75t_$flavour
  set touched {}
  set added {}
  set serial 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set arrival [trim_arrival $pin]
      if {$target - $arrival <= $::trim_threshold_ps} {
        continue
      }
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match clkbuf_sram_route_* [$driver getName]]} {
        lappend ::trim_report [format "SRAM clock %s %.1f ps before the target, driven by %s, which is not\
          its own driver: left as it is" $pin [expr {$target - $arrival}] [$driver getName]]
        continue
      }
      set hold [trim_hold_into $pin]
      set start [list $arrival $hold]
      lassign [$driver getLocation] x y
      set count 0
      while {$count < $::trim_sram_cells} {
        set name leaf_trim_delay_$serial
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$driver getName]/A] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name $name -net_name leaf_trim_net_$serial
        incr serial
        # The tool appends a number to the name, so the new cell is found as the driver's driver.
        set cell [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
        set now [trim_arrival $pin]
        set now_hold [trim_hold_into $pin]
        if {$now_hold < $::trim_sram_hold_margin_ps || abs($now - $target) >= abs($arrival - $target)} {
          # The cell goes out again: the driver takes the cell's input net back.
          set input_net [[$cell findITerm A] getNet]
          set output_net [[$cell findITerm Y] getNet]
          foreach cell_pin [$cell getITerms] {
            $cell_pin disconnect
          }
          [$driver findITerm A] disconnect
          [$driver findITerm A] connect $input_net
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $output_net
          break
        }
        set arrival $now
        set hold $now_hold
        lappend added $cell
        incr count
      }
      lappend ::trim_report [format "SRAM clock %s: %d delay cells, %.1f to %.1f ps at SS, hold into it %s to %s ps\
        at FF" $pin $count [lindex $start 0] $arrival [trim_figure [lindex $start 1]] [trim_figure $hold]]
      if {$count > 0} {
        lappend touched [[$driver findITerm A] getNet]
        foreach cell [lrange $added end-[expr {$count - 1}] end] {
          lappend touched [[$cell findITerm A] getNet]
        }
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [lsort -unique $touched] $added]
}
