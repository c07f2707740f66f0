# ==============================================================================
# place.tcl    Partition global placement
# ==============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]

load_stage 3_pdn
read_constraints
apply_margins

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

check_all_placed
report_stage_timing $reports_dir/4_global_place_timing.rpt

save_stage 4_global_place
