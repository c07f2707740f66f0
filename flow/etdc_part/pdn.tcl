# ==============================================================================
# pdn.tcl    Partition supply grid
# ==============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]

load_stage 2_scan_swap
connect_supplies

set_voltage_domain -name CORE -power $rail_power -ground $rail_ground

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins. They run from edge to
# edge at a pitch that repeats exactly along the top's partition row, so that
# the top's TopMetal2 straps can sit on them along their length. The two nets
# go in pairs, so that the rails at both edges of the die are fed from close
# by on both nets.
set top_width   [strap_width $top_strap_layer $top_strap_tracks]
set die_width   [microns [[[ord::get_db_block] getDieArea] dx]]
set strap_count [expr {round(($die_width + $partition_gap) / $top_strap_pitch)}]
set strap_pitch [expr {($die_width + $partition_gap) / $strap_count}]
set core_offset [microns [[[ord::get_db_block] getCoreArea] xMin]]

define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_width -pitch $strap_pitch \
  -spacing $top_strap_gap -offset [expr {$top_strap_edge - $core_offset}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# ------------------------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------------------------

# The banks block Metal1 to Metal4 and bring VDD!, VDDARRAY! and VSS! up on
# Metal4, so Metal5 straps cross them under the TopMetal1 straps.
set bank_width [strap_width $bank_strap_layer $bank_strap_tracks]

define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer $bank_strap_layer -width $bank_width -pitch $bank_strap_pitch \
  -offset [snap_down [expr {$bank_strap_pitch / 8}] [track_pitch $bank_strap_layer]]
add_pdn_connect -grid banks -layers [list Metal4 $bank_strap_layer]
add_pdn_connect -grid banks -layers [list $bank_strap_layer $top_strap_layer]

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies $reports_dir/3_pdn_supplies.rpt

save_stage 3_pdn
