# SPACING OBSTRUCTIONS OFF
# The spacing stage's obstructions beside the H-tree only steer the router. Sign-off's routing check
# reads a routing obstruction as a shape, so every obstruction on M6 and M7 of the block, which only the
# spacing stage makes, comes off after its route; their number must match what the stage made.
read_db $::env(BUILD_DIR)/6_4_eco.odb
set block [ord::get_db_block]
set report [open $::env(BUILD_DIR)/reports/6_7_spacing.txt]
set text [read $report]
close $report
if {![regexp {(\d+) obstructions from 0.032 to 0.072 um} $text -> made]} {
  error "unblock: the spacing report gives no number of obstructions"
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] ne "NULL" || [$box getTechLayer] eq "NULL"} {
    continue
  }
  if {[[$box getTechLayer] getName] in {M6 M7}} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != $made} {
  error "unblock: $removed obstructions on M6 and M7 taken off, the spacing stage made $made"
}
puts "unblock: $removed obstructions taken off"
write_db $::env(BUILD_DIR)/6_4_eco_open.odb
