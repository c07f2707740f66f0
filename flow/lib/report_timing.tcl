# ==============================================================================
# report_timing.tcl    Slow-corner timing of a placed stage
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(PNR_STAGE)
load_stage $stage
read_constraints
apply_margins
estimate_parasitics -placement

set report $reports_dir/[string index $stage 0]_timing.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set channel [open $report w]
puts $channel "stage $stage, corner $cell_corner($corner), derate $derate_early/$derate_late,\
  setup uncertainty $setup_uncertainty ns, ideal clocks, placement parasitics"
puts $channel ""
foreach clock [all_clocks] {
  lassign [clock_slack [get_name $clock]] worst total count
  puts $channel [format "%-12s period %6.2f ns  worst slack %8.3f ns  tns %10.3f ns  failing endpoints %d" \
    [get_name $clock] [get_property $clock period] $worst $total $count]
}

set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [master_area $master]}]
    incr cells
  }
}
puts $channel [format "\nstandard cells %d, area %.1f um2" $cells $area]

# ------------------------------------------------------------------------------
# Worst paths by endpoint
# ------------------------------------------------------------------------------

# Logic depth counts the cells on the data path between launch and capture.
puts $channel "\nworst endpoints (slack ns, logic depth, start, end)"
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  lappend rows [list [get_property $path slack] [expr {$depth - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  puts $channel [format "%8.3f %4d  %-50s %s" {*}$row]
}
close $channel

# ------------------------------------------------------------------------------
# Full reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports_dir/[string index $stage 0]_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/[string index $stage 0]_limits.rpt
report_design_area
