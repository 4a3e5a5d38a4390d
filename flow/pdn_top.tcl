set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/3_tapcell.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CLOCK PIN CLEARANCE
# The H-tree drops onto each partition's clk pin through M7 and M6 from straight above, and the lane's clk
# pin is an M7 pin, so the M6 pairs are offset to leave the partitions' pins the most room and the M7 pairs
# all six. The offset
# is taken from the pins as placed: with the first fixed offsets the VDD strap covered the rate partition's
# pin, and detailed routing left an M6 short between VDD and its tap net in every run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {coder_part rate_part}} {
    lappend partition_pins [[$inst findITerm clk] getBBox]
  }
}
set clock_pins $partition_pins
foreach bpin [[$block findBTerm clk] getBPins] {
  lappend clock_pins [$bpin getBBox]
}

# The offset from the core's edge, in 10 nm steps, at which the nearest pin stands furthest from a pair.
proc strap_offset {pitch pair origin spans} {
  set best_offset 0.0
  set best_room -1.0
  for {set step 0} {$step < round($pitch * 100)} {incr step} {
    set offset [expr {$step / 100.0}]
    set room 1e9
    foreach span $spans {
      lassign $span low high
      set below [expr {fmod(fmod($low - $origin - $offset, $pitch) + $pitch, $pitch)}]
      set room [expr {min($room, $below - $pair, $pitch - $below - ($high - $low))}]
    }
    if {$room > $best_room} {
      set best_room $room
      set best_offset $offset
    }
  }
  return [list $best_offset $best_room]
}

set m6_pair [expr {2 * 0.288 + 0.096}]
set m7_pair [expr {2 * 0.544 + 0.096}]
lassign [strap_offset 5.4 $m6_pair [expr {[$core yMin] / double($dbu)}] \
  [lmap box $partition_pins {list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]}]] m6_offset m6_room
lassign [strap_offset $::env(PDN_STRAP_PITCH) $m7_pair [expr {[$core xMin] / double($dbu)}] \
  [lmap box $clock_pins {list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]}]] m7_offset m7_room
puts [format "pdn: M6 pairs at offset %.2f um, %.2f um from the nearest clock pin" $m6_offset $m6_room]
puts [format "pdn: M7 pairs at offset %.2f um, %.2f um from the nearest clock pin" $m7_offset $m7_room]
if {$m6_room < 0.5 || $m7_room < 0.5} {
  error "pdn: no strap offset leaves 0.5 um around every clock pin"
}

# M5 PAIRS BESIDE THE PARTITIONS
# The top's M5 pairs run upright in the channels, beside the partitions' east and west edges, where the
# partitions' M5 signal pins are. The halo keeps them off a partition only where they cross it, so the
# offset is taken from those edges as placed: with the fixed offset of 1.5 um and the coder partition
# 141.144 um wide, a VDD strap ran 0.13 um east of u_coder_ne and u_coder_se over their full height.
set vertical_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {coder_part rate_part}} {
    foreach x [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] {
      lappend vertical_edges [list [expr {$x / double($dbu)}] [expr {$x / double($dbu)}]]
    }
  }
}
# The pitch is the largest up to 5.4 um, in steps of 0.048 um, at which an offset leaves 0.5 um: the
# partitions' edges follow their derived outlines, and with the coder partition 142.344 um wide no
# offset at 5.4 um left more than 0.46 um.
set m5_pair [expr {2 * 0.12 + 0.072}]
for {set step 0} {$step <= 8} {incr step} {
  set m5_pitch [expr {5.4 - 0.048 * $step}]
  lassign [strap_offset $m5_pitch $m5_pair [expr {[$core xMin] / double($dbu)}] $vertical_edges] m5_offset m5_room
  if {$m5_room >= 0.5} {
    break
  }
}
puts [format "pdn: M5 pairs at pitch %.3f um, offset %.2f um, %.2f um from the nearest partition edge" \
  $m5_pitch $m5_offset $m5_room]
if {$m5_room < 0.5} {
  error "pdn: no M5 strap pitch and offset leave 0.5 um beside every partition edge"
}

# TOP GRID
# Cell rails and M5 straps in the top's own areas, M6 and M7 straps over everything, and the M8 and M9
# mesh that the bumps feed. The M5 straps stop at the partitions, whose own M5 is theirs. The cut
# pitches keep the stacked vias to the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH) -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M5 strap pins are joined from the M6 straps that cross them. The top's own M5 straps stop at the
# halo, 0.54 um from a partition's edge, where the rows stop too: with no halo an M6 VSS strap that
# crossed the channel 0.17 um below the rate partition's south edge took an M5 strap's via up to the edge,
# on the tracks of the partition's M5 signal pins, and detailed routing kept nine M5 spacing violations
# between VSS and those pins' nets (est_data[113] and eight more).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {coder_part rate_part} \
  -orient {R0 MX MY R180} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M5 M6}

# OUTPUT BUFFER
# M5 straps over the SRAMs reach their M4 rails and the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_2048x39 \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PARTITION CLOCK PINS
# No M6 or M7 strap may lie over a clock pin or within 0.2 um of it. The stage stops otherwise.
set clearance [expr {round(0.2 * $dbu)}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$straps eq {}} {
  error "pdn: no M6 or M7 strap found"
}
set covered {}
foreach pin $clock_pins {
  foreach strap $straps {
    lassign $strap net_name x0 y0 x1 y1
    if {$x0 < [$pin xMax] + $clearance && $x1 > [$pin xMin] - $clearance &&
        $y0 < [$pin yMax] + $clearance && $y1 > [$pin yMin] - $clearance} {
      lappend covered [format "clock pin at (%.3f %.3f) under %s" [expr {[$pin xMin] / double($dbu)}] \
        [expr {[$pin yMin] / double($dbu)}] $net_name]
    }
  }
}
if {$covered ne {}} {
  error "pdn: straps over clock pins: $covered"
}
puts "pdn: no M6 or M7 strap within 0.2 um of a clock pin"

# PARTITION EDGES
# Partition pins lie on M5 at the partitions' edges and are reached from the channels. No M5 shape of the
# top's grid, wire or via, may lie outside a partition and within 0.5 um of its edge. The stage stops
# otherwise.
proc on_m5 {box} {
  if {![$box isVia]} {
    return [expr {[[$box getTechLayer] getName] eq "M5"}]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {"M5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
}
set edge_clearance [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {coder_part rate_part}} {
    lappend partitions [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
      [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set near {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![on_m5 $box]} {
        continue
      }
      foreach partition $partitions {
        lassign $partition name x0 y0 x1 y1
        set inside [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
        set close [expr {[$box xMin] < $x1 + $edge_clearance && [$box xMax] > $x0 - $edge_clearance &&
                         [$box yMin] < $y1 + $edge_clearance && [$box yMax] > $y0 - $edge_clearance}]
        if {$close && !$inside} {
          lappend near [format "%s %s at (%.3f %.3f) near %s" $net_name \
            [expr {[$box isVia] ? "via" : "M5"}] [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] $name]
        }
      }
    }
  }
}
if {$near ne {}} {
  error "pdn: [llength $near] M5 grid shapes within 0.5 um of a partition's edge, first [lrange $near 0 4]"
}
puts "pdn: no M5 grid shape within 0.5 um of a partition's edge"

write_db $::env(BUILD_DIR)/4_pdn.odb
