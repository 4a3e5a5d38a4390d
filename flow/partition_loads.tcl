# PARTITION OUTPUT LOADS
# A partition is signed off with the load of its SDC's set_load on each output group, and the top times it
# by its timing view, whose output arcs treat the top's net as a lumped load on the view's pin. Every
# partition output is now driven by a buffer beside its pin, so the view's lumped load is the top's net
# and nothing of the partition's own wire lies behind it. A top net above its group's budget still loads
# that buffer beyond what the partition was signed off with.
#
# Each partition output whose top net carries more than its group's budget gets a buffer just outside the
# partition's edge at the pin, which then drives the net's other loads. The budgets are read from the
# partitions' SDCs. The earlier rule, every net over 15 fF, buffered 30 outputs of the revised floorplan
# after the tree stage, 16 of them scan outputs within their 60 fF, and made the worst path from a
# partition output 15.5 ps worse on placement estimates before repair. Called while the extracted
# parasitics are in force, and after the incremental global route has started; the round's repair and
# legalisation follow.
set partition_load_cell BUFx6f_ASAP7_75t_R

# Budget of an output pin, from the set_load lines of its partition's functional SDC.
proc partition_load_budget {master pin} {
  if {![info exists ::partition_load_budgets($master)]} {
    set file constraints/$master.func.sdc
    if {![file exists $file]} { error "partition loads: no SDC at $file" }
    set in [open $file]
    set budgets {}
    foreach line [split [read $in] \n] {
      if {[regexp {^set_load\s+(\S+)\s+\[get_ports\s+\{([^\}]*)\}\]} $line -> load patterns]} {
        lappend budgets [list $patterns $load]
      }
    }
    close $in
    if {$budgets eq {}} { error "partition loads: $file sets no output load" }
    set ::partition_load_budgets($master) $budgets
  }
  foreach entry $::partition_load_budgets($master) {
    lassign $entry patterns load
    foreach pattern $patterns {
      if {[string match $pattern $pin]} { return $load }
    }
  }
  error "partition loads: no budget for $master/$pin"
}

proc partition_load_buffers {} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  if {$scene eq "NULL" || $scene eq ""} { error "partition loads: no slow corner" }
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {int(1.5 * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match *_part [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} { error "partition loads: no timing net for [$net getName]" }
      set load [expr {[$sta_net capacitance $scene max] * 1e15}]
      set budget [partition_load_budget [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
      if {$load <= $budget} { continue }
      if {[llength [$net getBTerms]] > 0} {
        error "partition loads: [$inst getName]/[[$iterm getMTerm] getName] drives a port directly"
      }
      # Outside the edge that the pin lies on.
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [list [expr {abs($x - [$box xMin])}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {abs([$box xMax] - $x)}] [expr {[$box xMax] + $offset}] $y] \
        [list [expr {abs($y - [$box yMin])}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {abs([$box yMax] - $y)}] $x [expr {[$box yMax] + $offset}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] - bx by
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
          lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {$loads eq {}} { error "partition loads: [$net getName] has no load" }
      lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] $load $budget $loads \
        [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
    }
  }
  set count 0
  foreach entry $found {
    lassign $entry pin_name net_name load budget loads x y
    set pins [lmap name $loads {get_pins $name}]
    insert_buffer -buffer_cell $::partition_load_cell -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name partition_load_$count -net_name partition_load_net_$count
    puts [format "partition loads: %s, %.1f fF against %s on %s, %d loads to partition_load_%d at %.2f %.2f" \
      $pin_name $load $budget $net_name [llength $loads] $count $x $y]
    incr count
  }
  return $count
}
