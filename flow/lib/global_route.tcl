# ==============================================================================
# global_route.tcl    Edge diodes, global route, repair and antennas
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_spare_decap $repair_corners
set ::clock_tree_built 1
read_constraints
apply_margins
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block_db [ord::get_db_block]

# ------------------------------------------------------------------------------
# Diodes at block edges
# ------------------------------------------------------------------------------

# A block's abstract carries no antenna areas, so a net that crosses a block
# edge is judged at each level without the metal of the other. A diode goes
# beside every gate on such a net: in the partition, each gate behind an
# input pin; at the top, each partition input and each gate that a
# partition output drives.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_count 0

proc add_diode {iterm x y} {
  global block_db diode_master diode_cell_pin diode_count
  set diode [odb::dbInst_create $block_db $diode_master edge_diode_$diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm $diode_cell_pin] connect $net
  $net setDoNotTouch $kept
  incr diode_count
}

# Block pins on the south edge face the sampler ports straight across the
# margin, with no rows nearby, and are covered by the partition's own diodes.
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set from_port  [expr {[llength [$net getBTerms]] > 0}]
  set from_block 0
  set from_cell  0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set from_block 1
      } else {
        set from_cell 1
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {$edge_diodes eq "blocks" && $from_cell && $y > [$box yMin] + [$box getDY] / 2} {
        add_diode $iterm $x [$box yMax]
      }
    } elseif {($edge_diodes eq "ports" && $from_port) || ($edge_diodes eq "blocks" && $from_block)} {
      add_diode $iterm [$box xMax] [$box yMin]
    }
  }
}
puts "edge diodes: $diode_count"

connect_supplies
adopt_into_fences
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -verbose -congestion_report_file $reports_dir/9_global_route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_wns
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
adopt_into_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/9_global_route_repair.rpt

# Hold is repaired once more on the routes that the first repair changed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
adopt_into_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/9_global_route_hold.rpt

# Setup and hold repair size cells down after the slew repair above, and
# extraction reads long nets slower than the route estimate: a fenced
# buffer 390 um from its driver reached 3.6 ns against 2.5 after routing.
# The limits are therefore repaired last, with margins.
if {[info exists route_slew_margin]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  adopt_into_fences
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/9_global_route_limits.rpt
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports_dir/9_global_route_antennas.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_all_placed
check_macros $reports_dir/9_global_route_macros.rpt
connect_supplies
check_supplies $reports_dir/9_global_route_supplies.rpt 1

with_output_to_variable usage {
  report_wire_length -global_route -summary
}
puts $usage
report_stage_timing $reports_dir/9_global_route_timing.rpt global_routing
write_guides $results_dir/9_global_route.guide
save_stage 9_global_route
