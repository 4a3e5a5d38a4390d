set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_def $::env(FIXED_CASE_DEF)
source flow/fixed_wires.tcl
set block [ord::get_db_block]

# The reference session writes the signatures, the case session compares its wires with them.
if {$::env(FIXED_CASE_MODE) eq "reference"} {
  set out [open $::env(FIXED_CASE_SIGNATURES) w]
  puts $out [fixed_wire_signatures $block]
  close $out
  exit 0
}
set in [open $::env(FIXED_CASE_SIGNATURES)]
set before [string trim [read $in]]
close $in
if {[dict size $before] == 0} {
  puts "FIXED WIRES FAIL: the reference holds no FIXED wire"
  exit 1
}
if {[catch {check_fixed_wires $block $before case} message]} {
  puts "FIXED WIRES FAIL: $message"
  exit 1
}
puts "FIXED WIRES PASS: [dict size $before] FIXED wires kept"
