# SHIFT MODE IN THE FLOW
# Scan paths are timed only in shift mode. Its SDC holds scan_en at 1, and an ICG whose SE is held at 1
# passes no clock edge in this timer, so every register behind a clock gate went untimed in the flow's
# shift mode, and the port budgets counted from the mean of the ungated registers only: the coder
# partition's scan_in[6] to g_coder[0] u_lengths.held_info[17]/SI, behind u_info_gate, read unconstrained
# in the flow and missed hold by 39 ps at SS in sign-off, which times it. The flow reads a copy of the
# shift SDC without that one line, so scan_en is free: both the functional and the scan inputs of the
# registers are timed, and the budgets count from the mean of all of them, as in sign-off. Hold does not
# depend on the mode, so the functional paths only come twice.
#
# Each mode's SDC is read alone. read_sdc adds to what is loaded, and OpenSTA keeps a path exception until it
# is unset, so the functional SDC's exceptions stayed in the flow's shift mode: the top's
# set_false_path -hold from rst_n and reg_rst_n left its reset inputs' shift hold untimed in the flow,
# and sign-off, which reads the shift SDC alone, read -16.3 ps at SS (rst_n) and -15.2 ps at FF (reg_rst_n)
# into the reset synchronisers. Every exception from or to a port, clock or register is unset before a mode
# is read, and the session stops if write_sdc still shows one.
proc clear_exceptions {} {
  foreach side {-from -to} {
    foreach objects [list [all_inputs] [all_outputs] [all_clocks] [all_registers]] {
      if {[llength $objects]} { sta::unset_path_exceptions $side $objects }
    }
  }
  set copy $::env(BUILD_DIR)/exceptions_left.sdc
  write_sdc $copy
  set file [open $copy]
  set left [regexp -all -line {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} [read $file]]
  close $file
  if {$left} { error "shift mode: $left path exceptions remain after unsetting them (see $copy)" }
  file delete $copy
}

proc read_mode {mode} {
  clear_exceptions
  if {$mode eq "shift"} {
    set file [open [string map {.func. .shift.} $::env(SDC)]]
    set text [read $file]
    close $file
    if {[regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text {} free] != 1} {
      error "shift mode: the shift SDC has no single line holding scan_en at 1"
    }
    set copy $::env(BUILD_DIR)/shift_free.sdc
    set file [open $copy w]
    puts -nonewline $file "# Written by flow/shift_mode.tcl from the shift SDC, with scan_en left free.\n$free"
    close $file
    unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
    read_sdc $copy
  } else {
    unset_case_analysis [get_ports {test_mode}]
    read_sdc $::env(SDC)
  }
}
