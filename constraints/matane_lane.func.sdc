# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_in*]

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

# Coefficient port, west edge
set coef_inputs [get_ports {coef_data* coef_tag* coef_first coef_valid}]
set_input_delay {*}$core -max 720 $coef_inputs
set_input_delay {*}$core -min 0 $coef_inputs
set_output_delay {*}$core -max 720 [get_ports coef_ready]
set_output_delay {*}$core -min 0 [get_ports coef_ready]

# Codestream port, east edge
set stream_outputs [get_ports {cs_tdata* cs_tkeep* cs_tlast cs_tvalid}]
set_input_delay {*}$core -max 500 [get_ports cs_tready]
set_input_delay {*}$core -min 0 [get_ports cs_tready]
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Scan outputs
# In functional operation the scan outputs only follow the chains' last flops, and they keep the budget
# of the functional outputs on the same clock. The register block's chains, the package's last
# TOP_REG_CHAINS, are on reg_clk and every other chain is on clk.
set package [open [file join [file dirname [file normalize [info script]]] .. rtl matane_pkg.sv]]
regexp {TOP_REG_CHAINS\s*=\s*(\d+)} [read $package] -> register_chain_count
close $package
set chains [llength [get_ports scan_out*]]
set core_chains {}
set register_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $chains - $register_chain_count} {
        lappend core_chains "scan_out\[$chain\]"
    } else {
        lappend register_chains "scan_out\[$chain\]"
    }
}
set_output_delay {*}$core -max 500 [get_ports $core_chains]
set_output_delay {*}$core -min 0 [get_ports $core_chains]
set_output_delay {*}$register_port -max 4000 [get_ports $register_chains]
set_output_delay {*}$register_port -min 0 [get_ports $register_chains]

# RESETS
# Both resets are asynchronous at the pins and reach only their synchronisers. The pin to first stage
# path is bounded to one clk period, and its hold check is dropped because no clock launches it.
# Each reset is given an input delay of 0 at its clock's mean arrival, so that the bound counts from
# there. The flow reads one mode's SDC over the other's in a session (flow/shift_mode.tcl), and a port
# without a delay of its own kept the other mode's: the top's ECO read the shift SDC's 4,000 ps on rst_n
# under this file's 1,111 ps bound, -3,650 ps, and its setup repair on global routes spent itself there.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_port 0 [get_ports reg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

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
