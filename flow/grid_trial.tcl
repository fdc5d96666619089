# ============================================================================
# grid_trial.tcl
# M8 bridges and mesh tried on the routed database
# ============================================================================

source [file dirname [info script]]/settings.tcl
set backend_dir $::env(BACKEND_BUILD)
set_thread_count $threads

# M8 and M9 carry no signals, so the grid's M8 can be tried on the routed
# database and handed to the drop check without routing again. The stacks
# that the mesh adds below M8 are not checked against the signal wires here.
load_libraries
read_db $backend_dir/8_final.odb
source [file dirname [info script]]/pdn_channels.tcl
check_power_grid -net $power_net
check_power_grid -net $ground_net
write_def $backend_dir/grid_trial.def
