# ==============================================================================
# clock.tcl    Top clock trees, first version
# ==============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]

load_stage 6_detail_place
read_constraints
apply_margins

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The kit's Liberty limits fanout to 8, which binds the leaves of the tree too.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -balance_levels
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair behind the trees
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
check_macros $reports_dir/7_clock_macros.rpt
connect_supplies
check_supplies $reports_dir/7_clock_supplies.rpt 1

report_stage_timing $reports_dir/7_clock_timing.rpt
save_stage 7_clock
