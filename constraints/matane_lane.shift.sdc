# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode as the tester sets it in scan test.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only. At the slow corner their delays are derated by the cells' own SS to TT
# ratio, and at the fast corner by 30% early. A session without a role holds both corners and takes both.
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
switch -- $role {
    slow    { set sram_derate {0.90 1.45} }
    fast    { set sram_derate {0.70 1.10} }
    typical { set sram_derate {0.90 1.10} }
    default { set sram_derate {0.70 1.45} }
}
set srams [get_lib_cells */fakeram7_2048x39]
# The partitions' SRAMs are present only when the lane is timed flat.
foreach name {fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} {
    set srams [concat $srams [get_lib_cells -quiet */$name]]
}
set_timing_derate -early [lindex $sram_derate 0] -cell_delay $srams
set_timing_derate -late [lindex $sram_derate 1] -cell_delay $srams

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# The register block's chains, the package's last TOP_REG_CHAINS, are on reg_clk. Every other chain
# is on clk.
# The flow's shift mode reads a copy of this file written in the level's build folder (flow/shift_mode.tcl),
# from which the package is not beside the file: it is then found from the working directory, the
# repository's root.
set package_file [file join [file dirname [file normalize [info script]]] .. rtl matane_pkg.sv]
if {![file exists $package_file]} {
    set package_file [file join [pwd] rtl matane_pkg.sv]
}
set package [open $package_file]
regexp {TOP_REG_CHAINS\s*=\s*(\d+)} [read $package] -> register_chain_count
close $package
set chains [llength [get_ports scan_in*]]
set core_inputs {rst_n coef_data* coef_tag* coef_first coef_valid cs_tready}
set core_outputs {coef_ready cs_tdata* cs_tkeep* cs_tlast cs_tvalid}
set register_inputs {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}
set register_outputs {reg_ack reg_rdata*}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $chains - $register_chain_count} {
        lappend core_inputs "scan_in\[$chain\]"
        lappend core_outputs "scan_out\[$chain\]"
    } else {
        lappend register_inputs "scan_in\[$chain\]"
        lappend register_outputs "scan_out\[$chain\]"
    }
}

set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

set_input_delay {*}$register_port -max 4000 [get_ports $register_inputs]
set_input_delay {*}$register_port -min 0 [get_ports $register_inputs]
set_output_delay {*}$register_port -max 4000 [get_ports $register_outputs]
set_output_delay {*}$register_port -min 0 [get_ports $register_outputs]

# CROSSINGS
# Configuration and status cross between reg_clk and clk by toggle handshakes: requests, acknowledges
# and running levels pass two-flop synchronisers, and the words they carry are held still meanwhile.
set core_first_stages [get_cells *u_core_config.u_sync_*.meta*]
set register_first_stages [get_cells *u_registers.u_sync_*.meta*]
set config_words [get_cells *u_registers.snap_*]
set status_words [get_cells *u_core_config.sts_*]

# Handshake into clk: one clk period from launch, whatever the latencies
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_first_stages
# No hold check between two clocks of no fixed phase
set_false_path -hold -from [get_clocks reg_clk] -to $core_first_stages
# Handshake into reg_clk: one clk period from launch, whatever the latencies
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $register_first_stages
# No hold check between two clocks of no fixed phase
set_false_path -hold -from [get_clocks clk] -to $register_first_stages

# Configuration words are held from a reg_clk cycle before the request toggles until the acknowledge
# returns, so the request's bound covers them too.
set_max_delay 1111 -ignore_clock_latency -from $config_words -to [get_clocks clk]
# No hold check on words held still across the capture
set_false_path -hold -from $config_words -to [get_clocks clk]
# Status words are held from a clk cycle before the request toggles until the acknowledge returns,
# so the request's bound covers them too.
set_max_delay 1111 -ignore_clock_latency -from $status_words -to [get_clocks reg_clk]
# No hold check on words held still across the capture
set_false_path -hold -from $status_words -to [get_clocks reg_clk]
