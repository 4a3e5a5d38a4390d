set db_in 5_1_scan_stitch.odb
source flow/open.tcl

# The timing-driven passes keep their repairs. Keeping only the net weights of virtual repairs saved
# no time, since the rebuffering runs either way, and left the coder partition 187 ps worse.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

global_connect

write_db $::env(BUILD_DIR)/5_2_global_place.odb
