# PARTITION OUTPUT LOADS
# A partition is signed off with 5 fF on each output (its SDC's set_load), and the top times it by its
# timing view, whose output arcs treat the top's net as a lumped load on the view's pin. Where the top's
# net is long, that misses the distributed wire behind the partition's own driver: on the seventh pass the
# top read +39.3 ps on scan_out[3], driven by u_coder_nw/scan_out[3] through 55.8 fF of top wire, while
# flat timing read -77.1 ps there, 281 ps in the first top buffer after the pin; scan_out[12] and
# scan_out[2] (26.9 and 39.5 fF at their partition pins) read -12.8 and -9.6 ps flat. Nets of 5 to
# 15 fF read met flat.
#
# Each partition output whose top net carries more than three times the budget gets a buffer just outside
# the partition's edge at the pin, which then drives the net's other loads: the partition's driver sees
# about its budget again. Called while the extracted parasitics are in force, and after the incremental
# global route has started; the round's repair and legalisation follow.
set partition_load_limit_ff 15.0
set partition_load_cell BUFx6f_ASAP7_75t_R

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
      if {$load <= $::partition_load_limit_ff} { continue }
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
      lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] $load $loads \
        [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
    }
  }
  set count 0
  foreach entry $found {
    lassign $entry pin_name net_name load loads x y
    set pins [lmap name $loads {get_pins $name}]
    insert_buffer -buffer_cell $::partition_load_cell -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name partition_load_$count -net_name partition_load_net_$count
    puts [format "partition loads: %s, %.1f fF on %s, %d loads to partition_load_%d at %.2f %.2f" \
      $pin_name $load $net_name [llength $loads] $count $x $y]
    incr count
  }
  return $count
}
