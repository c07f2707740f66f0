# ==============================================================================
# common.tcl    Views, stage files and checks of the layout flow
# ==============================================================================

set block       $::env(PNR_BLOCK)
set flow_dir    [file normalize [file join [file dirname [info script]] ..]]
set results_dir [file normalize $::env(PNR_RESULTS)]
set reports_dir $results_dir/reports
file mkdir $results_dir $reports_dir

set_thread_count 4

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef

# The SRAM views of the fast corner are characterized at -55 C, the cells at -40 C.
array set cell_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
array set macro_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}

set corner slow
if {[info exists ::env(PNR_CORNER)]} {
  set corner $::env(PNR_CORNER)
}

set rail_power   VDD
set rail_ground  VSS

source $flow_dir/$block/setup.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc stop_flow {message} {
  puts "FLOW FAILED: $message"
  exit 1
}

# One corner alone, or several at once from the clock tree on, where setup
# and hold are repaired together at the slow and fast corners.
proc read_views {{corners ""}} {
  global tech_lef cell_lef platform_dir corner cell_corner macro_corner
  global sram_masters block_views
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach {lef lib} $block_views {
    read_lef $lef
  }
  if {$corners eq ""} {
    set corners [list $corner]
  }
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach view $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $view]
    }
    read_liberty {*}$options $platform_dir/lib/sg13g2_stdcell_$cell_corner($view).lib
    foreach master $sram_masters {
      read_liberty {*}$options $platform_dir/lib/${master}_$macro_corner($view).lib
    }
    foreach {lef lib} $block_views {
      read_liberty {*}$options [string map [list CORNER $view] $lib]
    }
  }
}

proc stage_file {stage extension} {
  global results_dir
  return $results_dir/$stage.$extension
}

proc load_stage {stage {corners ""}} {
  read_views $corners
  read_db [stage_file $stage odb]
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_verilog [stage_file $stage v]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A constraint that matches nothing only warns in the timer, so its messages
# are caught and turned into a failure of the stage.
proc read_constraints {{sdc ""}} {
  global platform_dir
  if {$sdc eq ""} {
    set sdc $::env(PNR_SDC)
  }
  with_output_to_variable sdc_messages {
    read_sdc $sdc
  }
  puts $sdc_messages
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches no} $line]} {
      stop_flow "constraint without object: $line"
    }
  }
  source $platform_dir/setRC.tcl
}

# The timer lists an endpoint whose only bound is a set_max_delay from an
# unclocked port (a reset pin of a hardened block) as unconstrained, so each
# listed endpoint is looked up again, and only those without a timed path
# fail the stage.
proc check_constraints {report} {
  with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  set faults {}
  set section ""
  foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      set section $heading
      if {![regexp {unconstrained endpoint} $heading]} {
        lappend faults $heading
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || ![regexp {unconstrained endpoint} $section]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq "" || [llength [find_timing_paths -path_delay max -to $object]] == 0} {
      lappend faults "unconstrained endpoint $name"
    }
  }
  set channel [open $report w]
  puts $channel $setup_messages
  puts $channel "faults [llength $faults]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  if {[llength $faults] > 0} {
    stop_flow "timing constraints incomplete: [lindex $faults 0], see $report"
  }
}

proc apply_margins {} {
  global setup_uncertainty hold_uncertainty derate_late derate_early
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set_timing_derate -late $derate_late
  set_timing_derate -early $derate_early
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc block_instances {pattern} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pairs [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend found [lindex $pair 1]
  }
  return $found
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  stop_flow "no site $name"
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc scan_twin {master_name} {
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> base]} {
    return ""
  }
  if {[[ord::get_db] findMaster sg13g2_s$base] eq "NULL"} {
    return ""
  }
  return sg13g2_s$base
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc track_pitch {layer_name} {
  return [microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
}

# Width of a strap that takes exactly the given number of routing tracks and
# leaves the next track on each side free at minimum spacing.
proc strap_width {layer_name tracks} {
  set layer   [[ord::get_db_tech] findLayer $layer_name]
  set pitch   [microns [$layer getPitch]]
  set wire    [microns [$layer getWidth]]
  set width   [expr {($tracks + 1) * $pitch - $wire}]
  for {set round 0} {$round < 3} {incr round} {
    set spacing [microns [$layer getSpacing [dbu $width] [dbu 10.0]]]
    set width   [expr {($tracks + 1) * $pitch - $wire - 2 * $spacing}]
  }
  return [snap_down $width 0.01]
}

# Supply straps of a hardened block, read from its view: offset of the first
# strap's centre from the block's edge, pitch, width and count.
proc block_straps {master layer_name net_name} {
  set spans {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer_name && [$box getDY] > [$box getDX]} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans [lsort -integer -index 0 -unique $spans]
  if {[llength $spans] < 2} {
    stop_flow "[$master getName] has fewer than two $net_name straps on $layer_name"
  }
  lassign [lindex $spans 0] x0 x1
  set pitch [microns [expr {[lindex [lindex $spans 1] 0] - $x0}]]
  return [list [microns [expr {($x0 + $x1) / 2}]] $pitch [microns [expr {$x1 - $x0}]] [llength $spans]]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc connect_supplies {} {
  global rail_power rail_ground
  add_global_connection -net $rail_power  -pin_pattern {^VDD$}       -power
  add_global_connection -net $rail_power  -pin_pattern {^VDD!$}
  add_global_connection -net $rail_power  -pin_pattern {^VDDARRAY!$}
  add_global_connection -net $rail_ground -pin_pattern {^VSS$}       -ground
  add_global_connection -net $rail_ground -pin_pattern {^VSS!$}
  global_connect
}

# Every supply pin on its net, and every shape of each net joined to its pins
proc check_supplies {report {placed 0}} {
  global rail_power rail_ground
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $rail_power)} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not on $rail_power"
      }
      if {$kind eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $rail_ground)} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not on $rail_ground"
      }
    }
  }
  foreach net [list $rail_power $rail_ground] {
    if {$placed} {
      set options {}
    } else {
      set options -floorplanning
    }
    if {[catch {check_power_grid -net $net {*}$options -error_file [file rootname $report].$net.rpt} message]} {
      lappend faults "$net: $message"
    }
  }
  set channel [open $report w]
  puts $channel "supply faults [llength $faults]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  if {[llength $faults] > 0} {
    stop_flow "unconnected supply: [lindex $faults 0]"
  }
}

# No shape of the power net on the given layers overlaps or touches one of the
# ground net. The grid generator stacks vias through layers that carry straps
# of the other net, so each stack is checked against them.
proc check_supply_shorts {layer_names report} {
  global rail_power rail_ground
  set bucket [dbu 20.0]
  set shapes [dict create]
  foreach net_name [list $rail_power $rail_ground] {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set boxes [$sbox getViaBoxes]
        } else {
          set boxes [list $sbox]
        }
        foreach box $boxes {
          set layer [[$box getTechLayer] getName]
          if {$layer in $layer_names} {
            dict lappend shapes $layer [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  set faults {}
  dict for {layer boxes} $shapes {
    set grid [dict create]
    foreach box $boxes {
      lassign $box net_name x0 y0 x1 y1
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          dict lappend grid "$i,$j" $box
        }
      }
    }
    set found [dict create]
    dict for {cell members} $grid {
      set power {}
      set ground {}
      foreach box $members {
        if {[lindex $box 0] eq $rail_power} {
          lappend power $box
        } else {
          lappend ground $box
        }
      }
      foreach a $power {
        lassign $a - ax0 ay0 ax1 ay1
        foreach b $ground {
          lassign $b - bx0 by0 bx1 by1
          if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
            set x [microns [expr {max($ax0, $bx0)}]]
            set y [microns [expr {max($ay0, $by0)}]]
            dict set found "$layer [format {%.2f %.2f} $x $y]" 1
          }
        }
      }
    }
    lappend faults {*}[dict keys $found]
  }
  set channel [open $report w]
  puts $channel "supply shorts [llength $faults] on [join $layer_names {, }]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  if {[llength $faults] > 0} {
    stop_flow "[llength $faults] places where $rail_power touches $rail_ground, first [lindex $faults 0]"
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every macro fixed, in the core, unturned, on the grid and clear of the others
proc check_macros {report} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes  {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channel [open $report w]
  puts $channel "macros [llength $boxes], faults [llength $faults]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  if {[llength $faults] > 0} {
    stop_flow "illegal macro: [lindex $faults 0]"
  }
}

proc check_all_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      stop_flow "[$inst getName] is not placed"
    }
  }
}

# Buffers added by repairs join no fence, and the legalizer would throw those
# that landed in or beside a fenced channel far away, so they join its group.
proc adopt_into_fences {} {
  set reach [dbu 5.0]
  set adopted 0
  foreach region [[ord::get_db_block] getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
          continue
        }
        set bbox [$inst getBBox]
        if {[$bbox xMax] > [$box xMin] - $reach && [$bbox xMin] < [$box xMax] + $reach &&
            [$bbox yMax] > [$box yMin] - $reach && [$bbox yMin] < [$box yMax] + $reach} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "fences: $adopted repair cells joined the channel groups"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

proc report_stage_timing {report {parasitics placement}} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set channel [open $report w]
  foreach clock [all_clocks] {
    lassign [clock_slack [get_name $clock]] worst total count
    lassign [clock_slack [get_name $clock] min] hold_worst hold_total hold_count
    puts $channel [format "%-12s setup worst %8.3f ns  tns %10.3f ns  failing %5d    hold worst %8.3f ns  tns %10.3f ns  failing %5d" \
      [get_name $clock] $worst $total $count $hold_worst $hold_total $hold_count]
  }
  close $channel
  report_wns
  report_tns
  report_worst_slack -min
}

proc clock_slack {name {path_delay max}} {
  set worst ""
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 \
                  -to [get_clocks $name]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst 0.0
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0.0 -to [get_clocks $name]] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $worst $total $count]
}
