# ==============================================================================
# pdn.tcl    Top supply grid, partition joins and north taps
# ==============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]

load_stage 2_scan_swap
connect_supplies

set_voltage_domain -name CORE -power $rail_power -ground $rail_ground

set block_db [ord::get_db_block]
set tech     [ord::get_db_tech]
set core     [$block_db getCoreArea]
set die      [$block_db getDieArea]

set partitions {}
set fifos {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  } else {
    lappend fifos $inst
  }
}
set partition_db [[lindex $partitions 0] getMaster]

# ------------------------------------------------------------------------------
# Partition straps
# ------------------------------------------------------------------------------

# The partitions repeat at a whole number of their strap pitches, so one set
# of TopMetal2 straps, placed from the partition's own view, lies on the
# TopMetal1 pins of all four, on the north strip and on the west column.
lassign [block_straps $partition_db TopMetal1 $rail_ground] strap_offset strap_pitch strap_width
set power_offset [lindex [block_straps $partition_db TopMetal1 $rail_power] 0]
set strap_gap [expr {$power_offset - $strap_offset - $strap_width}]
set partition_x [[[lindex $partitions 0] getBBox] xMin]
set strap_offset [expr {fmod($strap_offset + [microns [expr {$partition_x - [$core xMin]}]], $strap_pitch)}]

# The top straps are wider than the pins below them, for the drop along the
# partition row. A pair keeps the pins' pitch; the ground strap ends where its
# pin ends and the power strap begins inside its pin, with the wide-metal
# space between them.
if {$top_strap_gap >= $strap_gap + $strap_width} {
  stop_flow "a power strap $top_strap_gap um from its ground strap misses its pin"
}
set strap_offset [expr {$strap_offset + ($strap_width - $top_strap_width) / 2}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}
set strap_width $top_strap_width
set strap_gap $top_strap_gap
puts "top straps: width $strap_width, pitch $strap_pitch, gap $strap_gap, first at $strap_offset"

# ------------------------------------------------------------------------------
# Layer directions
# ------------------------------------------------------------------------------

# The grid generator draws straps in a layer's preferred direction. The top
# wants TopMetal1 across (buses in the north strip) and TopMetal2 upright
# (stacked on the partitions' pins), so both are turned while the grid is
# built and turned back before anything routes.
set bus_db   [$tech findLayer $bus_layer]
set strap_db [$tech findLayer $strap_layer]
set bus_direction   [$bus_db getDirection]
set strap_direction [$strap_db getDirection]
$bus_db   setDirection HORIZONTAL
$strap_db setDirection VERTICAL

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The taps join a pair of buses, in the band without rows along the north
# edge, which spreads each tap's current over every strap. Rows can't
# lie under a bus, since a rail of the other net then has no way up to the
# straps.
set north_margin 3.0
set north_width [snap_down [expr {($north_band - 2 * $north_margin - $top_strap_gap) / 2}] 0.01]
set north_offset [expr {[microns [$core dy]] - $north_band + $north_margin + $north_width / 2}]
puts "north band [format %.2f $north_band] um, buses [format %.2f $north_width] um wide"

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $bus_layer -width $north_width -spacing $top_strap_gap \
  -pitch [expr {2 * $north_band}] -offset $north_offset -number_of_straps 1 -allow_out_of_core
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing $strap_gap -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns $stack_columns
add_pdn_connect -grid core -layers [list $bus_layer $strap_layer]

# ------------------------------------------------------------------------------
# Partition grid
# ------------------------------------------------------------------------------

define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers [list TopMetal1 $strap_layer]

# ------------------------------------------------------------------------------
# FIFO grid
# ------------------------------------------------------------------------------

set fifo_width [strap_width $fifo_strap_layer $fifo_strap_tracks]

define_pdn_grid -name fifos -macro -cells $fifo_master -grid_over_boundary
add_pdn_stripe -grid fifos -layer $fifo_strap_layer -width $fifo_width -pitch $fifo_strap_pitch \
  -offset [snap_down [expr {$fifo_strap_pitch / 8}] [track_pitch $fifo_strap_layer]]
add_pdn_connect -grid fifos -layers [list Metal4 $fifo_strap_layer]
add_pdn_connect -grid fifos -layers [list $fifo_strap_layer $strap_layer]

pdngen

$bus_db   setDirection $bus_direction
$strap_db setDirection $strap_direction

# ------------------------------------------------------------------------------
# North taps
# ------------------------------------------------------------------------------

# Five taps a rail, each a pin on the end of a TopMetal2 strap at the north
# edge. The west column draws its current from the north edge alone, so the
# first tap stands on the first strap over the partition row beside it, and
# the last in the middle of the die's last fifth, with the others evenly
# between. Taps in the middle of five equal fifths left 1.03% on VSS at the
# column's south end, against the top's share of 1.0% (release attempt R3).
set row_west [lindex [lsort -integer [lmap part $partitions {[$part getBBox] xMin}]] 0]
set last_x   [expr {[$die xMin] + 0.9 * [$die dx]}]
foreach net_name [list $rail_power $rail_ground] {
  set net [$block_db findNet $net_name]
  set ends {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $strap_layer &&
          [$sbox yMax] >= [$die yMax] - [dbu 1.0]} {
        lappend ends [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set ends [lsort -integer -index 0 $ends]
  if {[llength $ends] < $supply_taps} {
    stop_flow "only [llength $ends] $net_name straps reach the north edge"
  }
  # Straps that reach the boundary come out as pins at both ends, and only
  # the chosen taps stay.
  set bterm [$block_db findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  } else {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set first_x ""
  foreach end $ends {
    if {([lindex $end 0] + [lindex $end 1]) / 2 >= $row_west} {
      set first_x [expr {([lindex $end 0] + [lindex $end 1]) / 2}]
      break
    }
  }
  if {$first_x eq ""} {
    stop_flow "no $net_name strap over the partition row reaches the north edge"
  }
  for {set t 0} {$t < $supply_taps} {incr t} {
    set target [expr {$first_x + $t * ($last_x - $first_x) / ($supply_taps - 1)}]
    set best ""
    foreach end $ends {
      set distance [expr {abs(([lindex $end 0] + [lindex $end 1]) / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$end]
      }
    }
    lassign $best distance x0 x1
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $strap_db $x0 [expr {[$die yMax] - [dbu $tap_length]}] $x1 [$die yMax]
    $pin setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Each north bus lies inside the north band.
set band_y0 [expr {[$core yMax] - [dbu $north_band]}]
set north_buses 0
foreach net_name [list $rail_power $rail_ground] {
  foreach swire [[$block_db findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $bus_layer && [$sbox getDY] > [dbu 10.0]} {
        if {[$sbox yMin] < $band_y0 || [$sbox yMax] > [$core yMax]} {
          stop_flow "$net_name bus at [microns [$sbox yMin]] to [microns [$sbox yMax]] um is outside the north band"
        }
        incr north_buses
      }
    }
  }
}
if {$north_buses < 2} {
  stop_flow "$north_buses north buses"
}

check_supplies $reports_dir/3_pdn_supplies.rpt
check_supply_shorts [list Metal2 Metal3 Metal4 Metal5 $bus_layer $strap_layer] $reports_dir/3_pdn_shorts.rpt

save_stage 3_pdn
