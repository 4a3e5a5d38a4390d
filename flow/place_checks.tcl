set db_in 5_2_global_place.odb
source flow/open.tcl
set failures 0

# UNCONSTRAINED ENDPOINTS
set report $::env(BUILD_DIR)/reports/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set unconstrained [string trim [read $handle]]
close $handle
if {$unconstrained ne ""} {
  puts "FAIL unconstrained endpoints, see $report"
  incr failures
}

# MACROS
# Each SRAM must be fixed inside the core, in an orientation that keeps its gates along the legal direction,
# and clear of every other SRAM.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "FAIL macro $name is turned [$inst getOrient]"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "FAIL macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr failures
    }
  }
}
# Cells are not on rows yet, so the grid is traced to its pins and the SRAMs only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL $net grid: $message"
    incr failures
  }
}

if {$failures > 0} {
  error "$failures placement checks failed"
}
puts "placement checks passed"
