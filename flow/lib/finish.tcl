# ==============================================================================
# finish.tcl    Filler cells, final database and routed timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 10_detail_route $repair_corners
set ::clock_tree_built 1
read_constraints
apply_margins
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# Plain fillers only: decap placed after routing breaks Metal1 spacing.
filler_placement $filler_cells
connect_supplies

check_placement -verbose
check_all_placed
check_macros $reports_dir/final_macros.rpt
check_supplies $reports_dir/final_supplies.rpt 1

# ------------------------------------------------------------------------------
# Routing checks
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
set source [open $reports_dir/final_drc.rpt r]
set markers [regexp -all -line {^\s*violation type} [read $source]]
close $source
set antennas [check_antennas -report_file $reports_dir/final_antennas.rpt]
set wiring [check_wiring]

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final

# ------------------------------------------------------------------------------
# Extracted timing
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
  foreach path_delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $path_delay -scenes $view -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $channel [format "%-6s %-4s worst slack %8.3f ns" $view $path_delay $worst]
  }
}
puts $channel "router markers $markers, antenna violations $antennas, wiring faults $wiring"
close $channel
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_limits.rpt
