set_thread_count $::env(ROUTE_THREADS)
read_db $::env(BUILD_DIR)/6_2_grt.odb
set reports $::env(BUILD_DIR)/reports

if {![grt::have_routes]} {
  error "no global route in 6_2_grt.odb"
}

# FIXED WIRES
# The top's H-tree comes with FIXED wires, which detailed routing must keep op for op.
set block [ord::get_db_block]
source flow/fixed_wires.tcl
set fixed_before [fixed_wire_signatures $block]

# DETAILED ROUTE
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
detailed_route -verbose 1 \
  -output_drc $reports/6_3_route_drc.rpt -drc_report_iter_step 10
check_fixed_wires $block $fixed_before route
check_antennas -report_file $reports/6_3_antennas.txt

write_db $::env(BUILD_DIR)/6_3_route.odb
