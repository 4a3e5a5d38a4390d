set db_in 6_1_htree.odb
set clock_tree_built 1
source flow/open_corners.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]

# Clock wires are estimated as in the H-tree stage, which balanced the leaves on M6 and M7. The platform's
# estimate is four times as resistive and put the east column's leaves 200 ps after the channels'. The
# H-tree's own nets are routed already and take their extracted wires (flow/htree_parasitics.tcl).
set_wire_rc -clock -layers {M6 M7}
source flow/htree_parasitics.tcl

# PORT BUFFERS
# Sign-off wants a buffer between each port and the logic behind it. buffer_ports skips the clocks and
# the inputs under case analysis; those test inputs get theirs below.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# TEST CONTROL FANOUT
# Repair leaves nets driven straight from a port alone, and buffer_ports skips inputs under case analysis.
foreach port_object [get_ports {scan_en test_mode scan_in*}] {
  set port [get_full_name $port_object]
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  regsub -all {[][]} $port _ name
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${name}_port_buffer \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
# Repair skips nets under case analysis, so it runs with the test controls and scan inputs free: the
# scan inputs' buffers stand at the south edge and drove the top's first chain flops, up to 270 um away,
# at 0.67 ns of slew while they were held.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
update_parasitics -placement
# Nets that cross the die get a repeater every 120 um. In the closing run a scan output's net ran 300 um
# unbuffered from the north-west coder partition's corner to the south-east ports; on its global route,
# which detoured round the congested channels, its wire alone took 300 ps (-143.0 ps in the functional
# mode), while its placement estimate had met.
repair_design -max_wire_length 120
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]

# TIMING REPAIR
# The H-tree and the local trees stand already; only the logic is repaired here.
update_parasitics -placement
report_clock_skew -digits 1 > $reports/6_1_cts_skew.txt
repair_timing -setup -setup_margin 10 -verbose
# The top's margin is 10 ps, not the partitions' 15: scan hops between registers on one leaf have 10 to
# 15 ps of hold slack at FF, and at 15 ps each took a buffer until repair stopped at its limit (RSZ-0060).
repair_timing -hold -hold_margin 10 -verbose

# SHIFT HOLD
# Scan paths are timed only in shift mode, so its SDC is read over the functional one for a second hold
# pass, and the functional one is read back after it.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
read_sdc [string map {.func. .shift.} $::env(SDC)]
update_parasitics -placement
repair_timing -hold -hold_margin 10 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(SDC)
# Slew is repaired once more after hold, again with the test controls and scan inputs free, for the
# hold cells on scan paths.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
update_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]
update_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
update_parasitics -placement

# REPORTS
set timing $reports/6_1_cts_timing.txt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
foreach corner {slow fast} {
  set out [open $timing a]
  puts $out "hold at the $corner corner"
  close $out
  report_checks -path_delay min -corner $corner -format slack_only -digits 1 >> $timing
}
report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $reports/6_1_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_1_cts_hold.txt

write_db $::env(BUILD_DIR)/6_1_cts.odb
