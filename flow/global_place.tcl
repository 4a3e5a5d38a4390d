set db_in 5_1_scan_stitch.odb
source flow/open.tcl

# Timing-driven net weights come from virtual repairs only. Keeping the repairs also rebuffers every
# net, which had done a tenth of the coder partition's 64,000 pins after half an hour.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

global_connect

write_db $::env(BUILD_DIR)/5_2_global_place.odb
