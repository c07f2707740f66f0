# ==============================================================================
# detail_route.tcl    Detailed route on Metal1 to Metal5
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 9_global_route $repair_corners
set ::clock_tree_built 1
read_constraints
apply_margins
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_guides $results_dir/9_global_route.guide

lassign [split $signal_layers -] bottom_layer top_layer

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $reports_dir/10_detail_route_drc.rpt \
  -verbose              1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Each further round reroutes only round the new diodes.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports_dir/10_detail_route_drc.rpt \
    -verbose              1
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Estimates at global route differ from extraction by up to 0.5 ns, so the
# last setup misses are mended on extracted wires by sizing alone, and the
# changed cells are legalized and their nets routed again. The margin keeps
# room for the sign-off's own extraction and derates. The router's own
# repair_routed_timing undid every round here with DPL-0002 (a gap of three
# sites that its fillers can't take).
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering

# The sign-off reads the slow corner at 1.12 times the nominal extraction, so
# a bank input register of the partition drove 309.7 fF against its 300 fF
# there while the repairs before routing saw it within its limit.
if {[info exists routed_cap_margin]} {
  repair_design -cap_margin $routed_cap_margin -slew_margin $routed_cap_margin
}
detailed_placement
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $reports_dir/10_detail_route_drc.rpt \
  -verbose              1
finish_route
check_antennas -report_file $reports_dir/10_detail_route_antennas.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_all_placed
connect_supplies
check_supplies $reports_dir/10_detail_route_supplies.rpt 1
report_wire_length -summary

save_stage 10_detail_route
