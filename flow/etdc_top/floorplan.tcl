# ==============================================================================
# floorplan.tcl    Top outline, partition row, keep-out, FIFOs and pins
# ==============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]

read_views
read_verilog $::env(PNR_NETLIST)
link_design $block
read_constraints
check_constraints $reports_dir/1_floorplan_constraints.rpt

set site        [find_site CoreSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set block_db    [ord::get_db_block]

# ------------------------------------------------------------------------------
# Areas from the netlist
# ------------------------------------------------------------------------------

set cell_area 0.0
set scan_growth 0.0
set partitions {}
set fifos {}
foreach inst [block_instances *] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions $inst
    continue
  }
  if {[$master getName] eq $fifo_master} {
    lappend fifos $inst
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$twin ne "" && !$excluded} {
    set growth [expr {[master_area [[ord::get_db] findMaster $twin]] - $area}]
    set scan_growth [expr {$scan_growth + $growth}]
  }
}
set std_area [expr {$cell_area + $scan_growth}]
if {[llength $partitions] != 4 || [llength $fifos] != 2} {
  stop_flow "expected 4 partitions and 2 FIFO SRAMs, found [llength $partitions] and [llength $fifos]"
}

set partition_db     [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition_db getWidth]]
set partition_height [microns [$partition_db getHeight]]
set fifo_db          [[lindex $fifos 0] getMaster]
set fifo_width       [microns [$fifo_db getWidth]]
set fifo_height      [microns [$fifo_db getHeight]]
set fifo_area        [expr {2 * ($fifo_width + 2 * $fifo_halo) * ($fifo_height + $fifo_halo)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The partitions repeat at a whole number of their own strap pitches, so that
# one set of top straps lies on the pins of all four. The die's width follows
# from its aspect ratio and height, the keep-out takes its share of the die,
# and the width that the partition row leaves over is a column of rows at its
# west end. The narrowest die whose north strip and column hold the top's
# cells at the target utilization is taken, within the outline goal.
lassign [block_straps $partition_db TopMetal1 $rail_ground] strap_offset strap_pitch
set period [expr {ceil($partition_width / $strap_pitch - 1e-6) * $strap_pitch}]
set gap [expr {$period - $partition_width}]
if {$gap > $partition_gap + 0.01 || $gap < $site_width} {
  stop_flow "partition gap [format %.2f $gap] um at a strap pitch of $strap_pitch um"
}
set keepout_gap_snapped [snap_down $keepout_gap $site_width]
set column_gap_snapped  [snap_down $column_gap $site_width]
set row_area_needed [expr {$std_area / $target_utilization + $fifo_area}]
set fixed_height [expr {$sampler_band + $partition_height + $link_band + $north_band + 2 * $core_margin_y}]
set column_height [expr {$sampler_band + $partition_height}]

# Widths are tried from the partition row up. A die over the outline goal is
# never taken: when the goal binds first, the last die within it is kept and
# its rows run fuller than the target.
set outline {}
set width [expr {$partition_width * 4}]
while {1} {
  set width       [expr {$width + $site_width}]
  set height      [expr {$width / $aspect_ratio}]
  set strip_try   [snap_down [expr {$height - $fixed_height}] $row_height]
  set keepout_try [expr {$keepout_share * $width * $height / $partition_height}]
  set span_try    [expr {3 * $period + 2 * $keepout_gap_snapped + $keepout_try}]
  set span_try    [expr {round($span_try / $strap_pitch) * $strap_pitch}]
  set column_try  [snap_down [expr {$width - 2 * $core_margin_x - $span_try - $partition_width - $column_gap_snapped}] $site_width]
  if {$column_try < 0} {
    continue
  }
  if {$width * ($strip_try + $fixed_height) > $die_area_goal} {
    break
  }
  set outline [list $width $strip_try $span_try $column_try]
  set rows_try [expr {$strip_try * ($width - 2 * $core_margin_x) + $column_try * $column_height}]
  if {$rows_try >= $row_area_needed} {
    break
  }
}
if {$outline eq ""} {
  stop_flow "no outline at an aspect ratio of $aspect_ratio within $die_area_goal um2"
}
lassign $outline die_width strip span column
set core_width    [expr {$die_width - 2 * $core_margin_x}]
set keepout_width [expr {$span - 3 * $period - 2 * $keepout_gap_snapped}]
set core_height   [expr {$sampler_band + $partition_height + $link_band + $strip + $north_band}]
set row_x0        [expr {$core_margin_x + $column + $column_gap_snapped}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin_x}]
set die_y1  [expr {$core_y1 + $core_margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0.24 -y_pitch 0.42 -y_offset 0.21
}
make_tracks TopMetal1 -x_pitch 2.28 -x_offset 1.14 -y_pitch 2.28 -y_offset 1.14
make_tracks TopMetal2 -x_pitch 4.00 -x_offset 2.00 -y_pitch 4.00 -y_offset 2.00

# ------------------------------------------------------------------------------
# Partition row and keep-out
# ------------------------------------------------------------------------------

# The partitions stand on a band of rows for the sampler port buffers.
set partition_y [expr {$core_y0 + $sampler_band}]
set partition_x {}
for {set k 0} {$k < 4} {incr k} {
  if {$k < 3} {
    set x [expr {$row_x0 + $k * $period}]
  } else {
    set x [expr {$row_x0 + $span}]
  }
  lappend partition_x $x
  set part [lindex $partitions $k]
  place_macro -macro_name [$part getName] -location [list $x $partition_y] -orientation R0 -exact
  $part setPlacementStatus FIRM
}
set keepout_x0 [expr {[lindex $partition_x 2] + $partition_width + $keepout_gap_snapped}]
set keepout_x1 [expr {[lindex $partition_x 3] - $keepout_gap_snapped}]
set keepout_width [expr {$keepout_x1 - $keepout_x0}]
set keepout_y0 $partition_y
set keepout_y1 [expr {$partition_y + $partition_height}]

# The TSV field takes cells, signal routing and straps alike.
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block_db $layer [dbu $keepout_x0] [dbu $keepout_y0] \
      [dbu $keepout_x1] [dbu $keepout_y1]
  }
}

# ------------------------------------------------------------------------------
# FIFO SRAMs
# ------------------------------------------------------------------------------

# Both FIFOs sit against the north band over the gap between u_part1 and
# u_part2, where the merge lies, with their pins facing south.
set merge_x [expr {([lindex $partition_x 1] + $partition_width + [lindex $partition_x 2]) / 2.0}]
set fifo_y  [expr {$core_y0 + [snap_down [expr {$core_height - $north_band - $fifo_height}] $row_height]}]
set fifo_x  [list [snap_down [expr {$merge_x - $fifo_gap / 2 - $fifo_width}] $site_width] \
                  [snap_up [expr {$merge_x + $fifo_gap / 2}] $site_width]]
for {set f 0} {$f < 2} {incr f} {
  set fifo [lindex $fifos $f]
  place_macro -macro_name [$fifo getName] -location [list [lindex $fifo_x $f] $fifo_y] \
    -orientation R0 -exact
  $fifo setPlacementStatus FIRM
}
check_macros $reports_dir/1_floorplan_macros.rpt

cut_rows -halo_width_x $fifo_halo -halo_width_y $fifo_halo

# The cut rows come in pieces, so each height is taken once. The partition
# row keeps its gaps free for routing, and a band just above it
# free for the supply buses that join the partition straps. The north band
# is kept free for the buses that the supply taps feed. Under each partition
# the sampler band keeps rows of the partition's width only, and none against
# the partition's edge, where the grid can't join the rails to the straps.
# The column west of the partition row keeps its rows up to the link band.
set row_limit [dbu [expr {$partition_y + $partition_height + $link_band}]]
set column_limit [dbu [expr {$partition_y + $partition_height}]]
set band_rows {}
set column_rows {}
foreach row [$block_db getRows] {
  set y [[$row getBBox] yMin]
  if {$y + [dbu $row_height] < [dbu $partition_y] && [lsearch -exact -index 0 $band_rows $y] < 0} {
    lappend band_rows [list $y [$row getOrient]]
  }
  if {$y + [dbu $row_height] <= $column_limit && [lsearch -exact -index 0 $column_rows $y] < 0} {
    lappend column_rows [list $y [$row getOrient]]
  }
  if {$y < $row_limit || $y >= [dbu [expr {$core_y1 - $north_band}]]} {
    odb::dbRow_destroy $row
  }
}
set band_sites [expr {int(round($partition_width / $site_width))}]
for {set k 0} {$k < 4} {incr k} {
  set x [dbu [lindex $partition_x $k]]
  foreach band_row $band_rows {
    lassign $band_row y orient
    odb::dbRow_create $block_db sampler_row_${k}_[llength [$block_db getRows]] $site $x $y $orient \
      HORIZONTAL $band_sites [$site getWidth]
  }
}
# The FIFOs' halo also cut the rows just above the partitions, which keep
# only the empty band below them, so those rows run whole again.
set halo_limit [dbu [expr {$partition_y + $partition_height + $fifo_halo}]]
set halo_rows {}
foreach row [$block_db getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $row_limit && $y < $halo_limit} {
    if {[lsearch -exact -index 0 $halo_rows $y] < 0} {
      lappend halo_rows [list $y [$row getOrient]]
    }
    odb::dbRow_destroy $row
  }
}
set core_sites [expr {int(round($core_width / $site_width))}]
foreach halo_row $halo_rows {
  lassign $halo_row y orient
  odb::dbRow_create $block_db strip_row_[llength [$block_db getRows]] $site [dbu $core_x0] $y $orient \
    HORIZONTAL $core_sites [$site getWidth]
}

set column_sites [expr {int(round($column / $site_width))}]
foreach column_row $column_rows {
  lassign $column_row y orient
  odb::dbRow_create $block_db column_row_[llength [$block_db getRows]] $site [dbu $core_x0] $y $orient \
    HORIZONTAL $column_sites [$site getWidth]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

suppress_message PPL 70

# Each sampler port lies straight under the partition pin that it feeds.
for {set k 0} {$k < 4} {incr k} {
  set part [lindex $partitions $k]
  for {set j 0} {$j < 256} {incr j} {
    set mterm [$partition_db findMTerm "smp_data\[$j\]"]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [expr {[lindex $partition_x $k] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name "smp_data\[[expr {256 * $k + $j}]\]" -layer $pin_layer \
      -location [list $x 0] -force_to_die_boundary
  }
}

proc place_north_pins {groups x0 x1 y} {
  global pin_layer
  set lists {}
  set count 0
  foreach group $groups {
    set ports {}
    foreach pattern $group {
      set names {}
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
      lappend ports {*}[lsort -dictionary $names]
    }
    lappend lists $ports
    incr count [llength $ports]
  }
  set gap_slots 6
  incr count [expr {$gap_slots * ([llength $lists] - 1)}]
  set slot [expr {($x1 - $x0) / $count}]
  set index 0
  foreach ports $lists {
    foreach port $ports {
      set x [expr {$x0 + ($index + 0.5) * $slot}]
      set x [expr {0.24 + [snap_down [expr {$x - 0.24}] 0.48]}]
      place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
      incr index
    }
    incr index $gap_slots
  }
}

# The FIFOs close the lower layers to routes from the north edge, so the
# ports go either side of them: TAP, ring, clocks and test to the west, the readout to the
# east. The test group, which feeds all four partitions, lies nearest the
# middle.
set fifo_west [lindex $fifo_x 0]
set fifo_east [expr {[lindex $fifo_x 1] + $fifo_width}]
place_north_pins $west_pin_groups [expr {$core_x0 + 20.0}] [expr {$fifo_west - 40.0}] $die_y1
place_north_pins $east_pin_groups [expr {$fifo_east + 40.0}] [expr {$fifo_east + 440.0}] $die_y1

foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stop_flow "port [$bterm getName] has no pin"
  }
}

# ------------------------------------------------------------------------------
# Outline record
# ------------------------------------------------------------------------------

set free_area [expr {$core_width * $strip + $column * $column_height - $fifo_area}]
set row_area 0.0
foreach row [$block_db getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set channel [open $reports_dir/1_floorplan_outline.rpt w]
puts $channel [format "%-28s %12.1f um2" "cell area as synthesized" $cell_area]
puts $channel [format "%-28s %12.1f um2" "growth by scan flops" $scan_growth]
puts $channel [format "%-28s %12.1f um2" "cell area after scan" $std_area]
puts $channel [format "%-28s %12.1f um2" "FIFOs with halos" $fifo_area]
puts $channel [format "%-28s %12.2f x %.2f um" "partition" $partition_width $partition_height]
puts $channel [format "%-28s %12.2f um" "north strip" $strip]
puts $channel [format "%-28s %12.2f x %.2f um" "west column" $column $column_height]
puts $channel [format "%-28s %12.2f x %.2f um" "keep-out" $keepout_width $partition_height]
puts $channel [format "%-28s %12.1f %%" "keep-out share of die" \
  [expr {100.0 * $keepout_width * $partition_height / ($die_x1 * $die_y1)}]]
puts $channel [format "%-28s %12.2f um" "partition gap" $gap]
puts $channel [format "%-28s %12.2f um" "partition strap pitch" $strap_pitch]
puts $channel [format "%-28s %12.2f x %.2f um" "core" $core_width $core_height]
puts $channel [format "%-28s %12.2f x %.2f um" "die" $die_x1 $die_y1]
puts $channel [format "%-28s %12.2f" "aspect (width/height)" [expr {$die_x1 / $die_y1}]]
puts $channel [format "%-28s %12.1f um2" "die area" [expr {$die_x1 * $die_y1}]]
puts $channel [format "%-28s %12.1f %%" "utilization" [expr {100.0 * $std_area / $free_area}]]
puts $channel [format "%-28s %12.1f um2" "rows placed" $row_area]
puts $channel [format "%-28s %12.1f %%" "utilization of all rows" [expr {100.0 * $std_area / $row_area}]]
close $channel

connect_supplies
save_stage 1_floorplan
