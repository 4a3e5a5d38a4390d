set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/5_0_scan_swap.odb

# A quadratic placement alone gives the flop locations that the chains are cut and ordered by.
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

write_db $::env(BUILD_DIR)/5_1_initial_place.odb
