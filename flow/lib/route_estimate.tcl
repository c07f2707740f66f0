# ==============================================================================
# route_estimate.tcl    Global route congestion and channel mouths
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(PNR_STAGE)
load_stage $stage
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report $reports_dir/[string index $stage 0]_congestion.rpt

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# An exclusive channel opens only to the east, so every net with a pin inside
# and one outside passes its mouth on the horizontal layers. The inclusive one
# under bank 0 is open to the queue logic as well.
set channel [open $report w]
foreach region [[ord::get_db_block] getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set crossing 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $members [$inst getName]]} {
        set inside 1
      } elseif {[[$inst getMaster] isBlock]} {
        set bbox [$inst getBBox]
        if {[$bbox yMin] >= [$box yMax] && [$bbox yMin] - [$box yMax] < [dbu 10.0]} {
          set inside 1
        } else {
          set outside 1
        }
      } else {
        set outside 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set outside 1
    }
    if {$inside && $outside} {
      incr crossing
    }
  }
  set height [microns [expr {[$box yMax] - [$box yMin]}]]
  set tracks 0
  foreach layer $mouth_layers {
    incr tracks [expr {int($height / [track_pitch $layer])}]
  }
  puts $channel [format "%-10s %-9s mouth %6.1f um  nets %4d  tracks %4d  use %5.1f %%" \
    [$region getName] [$region getRegionType] $height $crossing $tracks [expr {100.0 * $crossing / $tracks}]]
}
close $channel

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -allow_congestion -verbose \
  -congestion_report_file $reports_dir/[string index $stage 0]_congestion_markers.rpt
with_output_to_variable usage {
  report_wire_length -global_route -summary
}
set channel [open $report a]
puts $channel $usage
close $channel
