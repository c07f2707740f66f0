# ==============================================================================
# detail_place.tcl    Design repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
read_constraints
apply_margins

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# buffer_ports leaves out inputs held by case analysis (test_mode), so each
# input still without a buffer gets one by insert_buffer.
if {[info exists port_buffer_cell]} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL" ||
        [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {!$buffered} {
      set stem input_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $stem -net_name ${stem}_net
      puts "port buffer on [$bterm getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_tie_fanout -separation 5 [get_lib_pins $tie_high/L_HI]
repair_tie_fanout -separation 5 [get_lib_pins $tie_low/L_LO]
repair_design

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

adopt_into_fences
detailed_placement

# Legalizing moves some drivers far from the buffers that the first repair
# gave them, so the wires are repaired once more from legal places.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Slew repair strings small buffers along the long reset and scan enable
# wires, which the half cycle to the falling-edge registers can't take, so
# timing repair rebuffers those nets. It keeps the logic as synthesized and
# the buffers that slew repair put in front of the SRAM pins.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
adopt_into_fences
detailed_placement
optimize_mirroring
detailed_placement

check_placement -verbose
check_all_placed
check_macros $reports_dir/6_detail_place_macros.rpt
connect_supplies
check_supplies $reports_dir/6_detail_place_supplies.rpt 1

report_stage_timing $reports_dir/6_detail_place_timing.rpt
save_stage 6_detail_place
