set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)

# ONE CORNER A SESSION
# With several corners loaded, the fast model took the slow clock-to-output and hid hold misses at the top.
suppress_message STA 1212
set libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/$source.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# A driving cell on the clock port adds its delay to every arc of the model, so the model is written from
# a copy of the SDC without set_driving_cell.
set in [open $::env(SDC)]
set out [open $build/views_$corner.sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $out $line
  }
}
close $in
close $out
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $build/views_$corner.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$source eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  source $::env(RC_SCRIPT)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib

# CLOCK INSERTION
# Measured after the model is written: timing queried before write_timing_model moved some of its
# clock-to-output arcs by 18 ps.
if {$corner eq "slow"} {
  # From the clock pin to the registers and SRAMs, for the top's own leaves to be matched to.
  set clock_arrival [get_property [sta::find_pin clk] arrival_max_rise]
  set arrivals {}
  foreach pin [get_pins [all_registers -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [expr {$arrival - $clock_arrival}]
    }
  }
  if {$arrivals eq {}} {
    error "views: no register clock pin has an arrival"
  }
  set out [open $build/${top}_insertion.txt w]
  puts $out "# $top: clk to register and SRAM clock pins, slow corner, late rising arrival from $source (flow/views.tcl)"
  puts $out [format "registers %d\nmean_ps %.1f\nmin_ps %.1f\nmax_ps %.1f" [llength $arrivals] \
    [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $out
}
