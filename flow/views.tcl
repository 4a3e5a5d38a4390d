set db_in 5_place.odb
source flow/open.tcl
set build $::env(BUILD_DIR)
set top $::env(TOP)

# The port drivers would add their delay to every arc of the model, so ports are taken as ideal here.
set_drive 0 [all_inputs]
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$top.lef
write_timing_model -library_name ${top}_slow -cell_name $top $build/${top}_slow.lib
