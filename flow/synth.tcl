yosys -import

set build $::env(BUILD_DIR)
set top $::env(TOP)

# LIBERTY
set lib_args {}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend lib_args -liberty $lib
}

# The SRAMs inside black-box partitions must still be known to the reader.
foreach lib $::env(BLOCK_MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# READ
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
# Partitions are black boxes here; the SRAMs inside them are not known at this level.
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Black-box instances keep the parameters that the reader gave them, which no netlist reader downstream
# accepts on a macro.
foreach module $::env(BLACK_BOXES) {
  set rtlil [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $rtlil] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# No adder map: ripple FAx1 chains from the stock map are too slow for 1.111 ns at SS.
synth -top $top -flatten -noabc -extra-map $::env(EXTRA_MAP)
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use_args
opt
setundef -zero

# MAPPING
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [lindex $::env(MIN_BUFFER) 0]"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $build/abc.constr -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(MIN_BUFFER)

# REPORTS
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
