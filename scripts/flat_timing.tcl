proc fail {reason} {
    puts "FLAT TIMING FAIL: $reason"
    exit 1
}

# Each level's file comes from its signoff output unless FLAT_<LEVEL>_<KIND> names another.
proc level_file {level kind corner} {
    set key "FLAT_[string toupper $level]_[string toupper $kind]"
    if {[info exists ::env($key)]} {
        set path $::env($key)
    } elseif {$kind eq "netlist"} {
        set path build/signoff/$level/layout/final.v
    } else {
        set path build/signoff/$level/parasitics/$corner.spef
    }
    if {![file isfile $path]} {
        fail "$level: no $kind at $path"
    }
    return $path
}

suppress_msg 1212

# CORNER
# One corner a session, because a second corner loaded beside it changes the generated latencies.
if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) ni {SS FF}} {
    fail "FLAT_CORNER must be SS or FF"
}
set corner $::env(FLAT_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# LIBRARIES
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
# The SRAMs have a typical view only, which the SDC derates by corner.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_2048x39} {
    read_liberty $lib_dir/$macro.lib
}

# NETLISTS
foreach level {coder_part rate_part matane_lane} {
    read_verilog [level_file $level netlist $corner]
}
if {![link_design matane_lane]} {
    fail "matane_lane does not link"
}

# PARASITICS
# The top's SPEF goes first. Read after a partition's, it replaces that partition's side of every net that
# crosses the boundary, and those loads lose their parasitics.
read_spef [level_file matane_lane spef $corner]
set partitions {u_coder_nw coder_part u_coder_ne coder_part u_coder_sw coder_part u_coder_se coder_part u_rate rate_part}
foreach {instance level} $partitions {
    read_spef -path $instance [level_file $level spef $corner]
}

# A driver with no load carries no parasitics in any SPEF, so only loaded drivers count as missing.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
}
if {$partial > 0} {
    fail "$partial drivers have loads without parasitics"
}
set missing 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
        continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver] && [loaded $driver]} {
        incr missing
    }
}
if {$missing > 0} {
    fail "$missing loaded drivers have no parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/matane_lane.func.sdc"}]
if {![file isfile $sdc]} {
    fail "no SDC at $sdc"
}
read_sdc $sdc

# WHOLE LANE
puts "FIGURE setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max]]"
puts "FIGURE setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max]]"
puts "FIGURE hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min]]"
puts "FIGURE hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min]]"
# The worst endpoints of each check, for reading the figures above.
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1

# REGISTER GROUPS
# Registers and SRAMs are grouped by the partition copy that holds them, and every other one is the top's.
proc group_of {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    return [expr {[dict exists $::partitions $first] ? $first : "top"}]
}
set groups [concat [dict keys $partitions] top]
foreach group $groups {
    set launch($group) {}
    set capture($group) {}
}
foreach pin [all_registers -clock_pins] {
    lappend launch([group_of $pin]) $pin
}
foreach pin [all_registers -data_pins] {
    lappend capture([group_of $pin]) $pin
}

# CLOCK ARRIVALS
# Late arrivals for clock_targets.py: the clock port, each partition's tap (the first cells its clk pin
# drives) and every register and SRAM clock pin.
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat"}]
file mkdir $out
set arrivals [open $out/${corner}_clock.txt w]
puts $arrivals "port clk [get_property [sta::find_pin clk] arrival_max_rise]"
foreach {instance level} $partitions {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
    if {[llength $loads] == 0} {
        fail "$instance/clk drives nothing"
    }
    set tap [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
    puts $arrivals "tap $instance $tap"
}
foreach group $groups {
    foreach pin $launch($group) {
        set clocks [join [lmap clock [get_property $pin clocks] {get_full_name $clock}] ,]
        puts $arrivals "leaf $group [expr {$clocks eq "" ? "-" : $clocks}] [get_property $pin arrival_max_rise] [get_full_name $pin]"
    }
}
close $arrivals

# INTER-PARTITION HOLD
foreach group $groups {
    if {[llength $launch($group)] == 0} {
        fail "$group has no registers"
    }
}

set worst ""
set pairs 0
foreach from $groups {
    foreach to $groups {
        if {$from eq $to} {
            continue
        }
        set paths [find_timing_paths -path_delay min -from $launch($from) -to $capture($to) -group_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "  hold %-10s -> %-10s %8.1f ps" $from $to $slack]
        incr pairs
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
}
if {$pairs == 0} {
    fail "no path runs between partitions"
}
puts "FIGURE inter_partition_pairs_${corner} $pairs"
puts "FIGURE inter_partition_hold_wns_${corner}_ps [format %.1f $worst]"
exit 0
