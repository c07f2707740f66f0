# ==============================================================================
# floorplan.tcl    Partition outline, bank stack, channels and pins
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

# ------------------------------------------------------------------------------
# Outline from the netlist
# ------------------------------------------------------------------------------

# Cell area counts each flop at the size of its scan twin, which the scan
# swap puts in after this stage.
set cell_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set growth [expr {[master_area [[ord::get_db] findMaster $twin]] - $area}]
    set scan_growth [expr {$scan_growth + $growth}]
  }
}
set std_area [expr {$cell_area + $scan_growth}]

set banks [list]
foreach inst [block_instances *] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
set bank_count [llength $banks]
if {$bank_count != 4} {
  stop_flow "expected 4 banks of $bank_master, found $bank_count"
}
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]

set bank_area    [expr {$bank_count * ($bank_width + $bank_halo_east) * ($bank_height + $bank_halo_north)}]
set channel_area [expr {($bank_count - 1) * $bank_channel * ($bank_width + $bank_halo_east)}]
set core_area    [expr {$std_area / $target_utilization + $bank_area + $channel_area}]

set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set width_floor [expr {$bank_width + $bank_halo_east + $east_strip_min}]
if {$core_width < $width_floor} {
  set core_width $width_floor
}

# The partitions repeat along the top's row at a whole number of strap
# pitches, so that one set of top straps lies on every partition's pins.
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set strap_count [expr {max(1, round(($die_width + $partition_gap) / $top_strap_pitch))}]
set strap_pitch [snap_up [expr {($die_width + $partition_gap) / $strap_count}] $site_width]
set core_width  [expr {$strap_count * $strap_pitch - $partition_gap - 2 * $core_margin_x}]
set core_height [snap_up [expr {$core_area / $core_width}] [expr {2 * $row_height}]]

# The die never grows past the outline goal: a larger partition keeps the
# last outline within it and runs fuller than the target.
while {($core_width + 2 * $core_margin_x) * ($core_height + 2 * $core_margin_y) > $die_area_goal} {
  set core_height [expr {$core_height - 2 * $row_height}]
}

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

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0.24 -y_pitch 0.42 -y_offset 0.21
}
make_tracks TopMetal1 -x_pitch 2.28 -x_offset 1.14 -y_pitch 2.28 -y_offset 1.14
make_tracks TopMetal2 -x_pitch 4.00 -x_offset 2.00 -y_pitch 4.00 -y_offset 2.00

# ------------------------------------------------------------------------------
# Bank stack
# ------------------------------------------------------------------------------

# The north band holds the read-ahead buffer, event port, ring slice and BIST.
set north_area 0.0
foreach pattern $north_band_cells {
  foreach inst [block_instances $pattern] {
    if {![[$inst getMaster] isBlock]} {
      set north_area [expr {$north_area + [master_area [$inst getMaster]]}]
    }
  }
}
set north_band [expr {$north_area / $target_utilization / $core_width}]
if {$north_band < $north_band_min} {
  set north_band $north_band_min
}
set north_band [snap_up $north_band $row_height]

# Bank 0 lies lowest and faces the queue logic; every other bank faces its
# own channel above the bank below it.
set bank_y {}
set y [expr {$core_y1 - $north_band - $bank_halo_north - $bank_height}]
for {set b [expr {$bank_count - 1}]} {$b >= 0} {incr b -1} {
  set y [expr {$core_y0 + [snap_down [expr {$y - $core_y0}] $row_height]}]
  set bank_y [linsert $bank_y 0 $y]
  set y [expr {$y - $bank_channel - $bank_height}]
}

for {set b 0} {$b < $bank_count} {incr b} {
  set bank [lindex $banks $b]
  place_macro -macro_name [$bank getName] -location [list $core_x0 [lindex $bank_y $b]] \
    -orientation R0 -exact
  $bank setPlacementStatus FIRM
}
check_macros $reports_dir/1_floorplan_macros.rpt

cut_rows -halo_width_x $bank_halo_east -halo_width_y $bank_halo_north

# ------------------------------------------------------------------------------
# Bank channels
# ------------------------------------------------------------------------------

# Each bank's input and read capture registers are fenced into the rows
# between its pins and the bank below, so the channel carries only its nets.
set block_db [ord::get_db_block]
for {set b 0} {$b < $bank_count} {incr b} {
  set bank   [lindex $banks $b]
  set prefix [string range [$bank getName] 0 end-[string length [lindex [split [$bank getName] ./] end]]]
  set top    [expr {[lindex $bank_y $b] - $bank_halo_north}]
  set bottom [expr {$top - $bank_channel + 2 * $bank_halo_north}]
  set region [odb::dbRegion_create $block_db channel_$b]
  if {$b == 0} {
    $region setRegionType INCLUSIVE
  } else {
    $region setRegionType EXCLUSIVE
  }
  odb::dbBox_create $region [dbu $core_x0] [dbu $bottom] [dbu [expr {$core_x0 + $bank_width}]] [dbu $top]
  set group [odb::dbGroup_create $region channel_$b]
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "channel $b: [format %.2f $bottom] to [format %.2f $top] um, $members cells under $prefix"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

suppress_message PPL 70

# Sampler pins sit in channel order, one column of the south edge a channel.
set column [expr {$core_width / $channels}]
for {set c 0} {$c < $channels} {incr c} {
  for {set p 0} {$p < 32} {incr p} {
    set x [expr {$core_x0 + $c * $column + ($p + 0.5) * $column / 32.0}]
    set x [expr {0.24 + [snap_down [expr {$x - 0.24}] 0.48]}]
    place_pin -pin_name "smp_data\[[expr {32 * $c + $p}]\]" -layer $pin_layer \
      -location [list $x 0] -force_to_die_boundary
  }
}

set north_ports {}
foreach group $north_pin_groups {
  set ports {}
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
    foreach name [lsort -dictionary $names] {
      lappend ports $name
    }
  }
  lappend north_ports $ports
}
set gap_slots 6
set slot_count [expr {$gap_slots * ([llength $north_ports] - 1)}]
foreach ports $north_ports {
  incr slot_count [llength $ports]
}
set slot [expr {($core_width - 20.0) / $slot_count}]
set index 0
foreach ports $north_ports {
  foreach port $ports {
    set x [expr {$core_x0 + 10.0 + ($index + 0.5) * $slot}]
    set x [expr {0.24 + [snap_down [expr {$x - 0.24}] 0.48]}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $die_y1] -force_to_die_boundary
    incr index
  }
  incr index $gap_slots
}

foreach bterm [$block_db getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stop_flow "port [$bterm getName] has no pin"
  }
}

# ------------------------------------------------------------------------------
# Outline record
# ------------------------------------------------------------------------------

set channel [open $reports_dir/1_floorplan_outline.rpt w]
puts $channel [format "%-28s %12.1f um2" "cell area as synthesized" $cell_area]
puts $channel [format "%-28s %12.1f um2" "growth by scan flops" $scan_growth]
puts $channel [format "%-28s %12.1f um2" "cell area after scan" $std_area]
puts $channel [format "%-28s %12.1f um2" "banks with halos" $bank_area]
puts $channel [format "%-28s %12.1f um2" "bank channels" $channel_area]
puts $channel [format "%-28s %12.1f um2" "core area needed" $core_area]
puts $channel [format "%-28s %12.2f x %.2f um" "core" $core_width $core_height]
puts $channel [format "%-28s %12.2f x %.2f um" "die" $die_x1 $die_y1]
puts $channel [format "%-28s %12.2f" "aspect (height/width)" [expr {$die_y1 / $die_x1}]]
puts $channel [format "%-28s %12.2f um" "north band" $north_band]
puts $channel [format "%-28s %12.2f um, %d pairs" "top strap pitch" $strap_pitch $strap_count]
puts $channel [format "%-28s %s" "bank rows (um)" [lmap y $bank_y {format %.2f $y}]]
puts $channel [format "%-28s %12.2f um" "east strip" [expr {$core_width - $bank_width - $bank_halo_east}]]
puts $channel [format "%-28s %12.1f %%" "utilization" \
  [expr {100.0 * $std_area / ($core_width * $core_height - $bank_area - $channel_area)}]]
close $channel

connect_supplies
save_stage 1_floorplan
