set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/2_floorplan.odb

# Rows already stop at every macro keep-out, so no halo is cut here.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

write_db $::env(BUILD_DIR)/3_tapcell.odb
