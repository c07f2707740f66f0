# ==============================================================================
# report_clock_tree.tcl    Insertion delay and skew of each clock tree
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(PNR_STAGE)
load_stage $stage $repair_corners
set ::clock_tree_built 1
read_constraints
apply_margins
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SPEF)]} {
  foreach view $repair_corners {
    read_spef -corner $view $::env(PNR_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Latency of the active edge at a clock pin, midway between early and late,
# from the arrival report of one corner.
proc pin_latency {pin clock view edge} {
  with_output_to_variable text {
    report_arrival -scene $view -digits 4 $pin
  }
  set pattern [format {\(%s %s\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $clock [string map {^ \\^} $edge]]
  if {![regexp $pattern $text -> early late]} {
    return ""
  }
  set offset [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2}]
  return [expr {($early + $late) / 2 - $offset}]
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# ------------------------------------------------------------------------------
# Registers and macro clock pins
# ------------------------------------------------------------------------------

set report $reports_dir/[lindex [split $stage _] 0]_clock_tree.rpt
set channel [open $report w]
puts $channel "stage $stage, latency of the active edge at each clock pin, midway between early and late"
puts $channel ""
puts $channel [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
set faults 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach view $repair_corners {
    set registers {}
    set macros {}
    foreach {edge option} {^ -rise_clock v -fall_clock} {
      foreach pin [all_registers $option $name -clock_pins] {
        set latency [pin_latency $pin $name $view $edge]
        if {$latency eq ""} {
          continue
        }
        set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
        if {[$master isBlock]} {
          lappend macros $latency
        } else {
          lappend registers $latency
        }
      }
    }
    if {[llength $registers] == 0} {
      puts $channel [format "%-10s %-6s no register with a propagated arrival" $name $view]
      incr faults
      continue
    }
    puts $channel [format "%-10s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $name $view registers {*}[summary $registers]]
    if {[llength $macros] > 0} {
      puts $channel [format "%-10s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $name $view macros {*}[summary $macros]]
    }
  }
}
puts $channel ""
with_output_to_variable skew {
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
}
puts $channel $skew
close $channel
if {$faults > 0} {
  stop_flow "clock without a propagated tree, see $report"
}
