# ==============================================================================
# eco_finish.tcl    Final database and timing of the changed top
# ==============================================================================

# The base's filler cells stay where they are, since the change adds and moves
# no cell, so this stage only checks the wiring, writes the final views and
# times them on extracted wires.

source [file join [file dirname [info script]] .. lib common.tcl]

load_stage eco_route $repair_corners
set ::clock_tree_built 1
read_constraints
read_sdc $::env(PNR_ECO_SDC)
apply_margins
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
set channel [open $reports_dir/final_drc.rpt r]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports_dir/final_antennas.rpt]
set wiring [check_wiring]

save_stage final

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach view $repair_corners {
  read_spef -corner $view $results_dir/final.spef
}

report_stage_timing $reports_dir/final_timing.rpt extracted
set channel [open $reports_dir/final_timing.rpt a]
foreach view $repair_corners {
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -scenes $view -group_path_count 1]
    set slacks [lmap path $paths {get_property $path slack}]
    puts $channel [format "%-6s %-4s worst slack %8.3f ns" $view $check [tcl::mathfunc::min {*}$slacks]]
  }
}
puts $channel "router markers $markers, antenna violations $antennas, wiring faults $wiring"
close $channel

# Paths through the spare cells that the change joined
set joined [get_cells -quiet spare_*]
set used {}
foreach cell $joined {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      lappend used $cell
    }
  }
}
if {[llength $used] > 0} {
  report_checks -through [get_pins -of_objects $used -filter "direction == output"] -path_delay min_max \
    -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports_dir/final_eco_paths.rpt
}
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_limits.rpt
