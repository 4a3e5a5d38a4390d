set_thread_count $::env(THREADS)

# The kit's SIMPLE libraries carry timing groups on output ports, which STA reports and ignores.
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$db_in
read_sdc $::env(SDC)

# PARASITIC ESTIMATES
source $::env(RC_SCRIPT)
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)
