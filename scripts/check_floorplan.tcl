# ==============================================================================
# check_floorplan.tcl    Placed layout held to its floorplan and scan targets
# ==============================================================================

set block    $::env(CHECK_BLOCK)
set def_file $::env(CHECK_DEF)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

source $flow_dir/$block/setup.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach {lef lib} $block_views {
  read_lef $lef
}
read_def $def_file

set block_db [ord::get_db_block]
set units    [$block_db getDbUnitsPerMicron]
set die      [$block_db getDieArea]
set core     [$block_db getCoreArea]
set passed   0
set failed   0

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
    incr passed
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failed
  }
}

proc instances_of {master_name} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pairs [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc pin_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return ""
  }
  return [lindex [$pin getBoxes] 0]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend faults "[$inst getName] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
      [$box yMax] > [$die yMax]} {
    lappend faults "[$inst getName] outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_orientation [expr {[llength $faults] == 0}] \
  "[llength $macros] macros R0, fixed, apart and in the die [lrange $faults 0 2]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set allowed_signal {Metal1 Metal2 Metal3 Metal4 Metal5}
set faults {}
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [[$shape getTechLayer] getName]
      if {[[$shape getTechLayer] getType] eq "ROUTING" && $layer ni $allowed_signal} {
        lappend faults "[$net getName] on $layer"
        break
      }
    }
  }
}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed_signal} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict signal_layers [expr {$signal_layers eq "Metal1-Metal5" && [llength $faults] == 0}] \
  "setting $signal_layers, wires and pins on Metal1..Metal5 [lrange $faults 0 2]"

set supply_layers {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}
if {$block eq "etdc_part"} {
  set supply_top TopMetal1
} else {
  set supply_top TopMetal2
}
set supply_pin_layers {}
foreach name {VDD VSS} {
  set bterm [$block_db findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict supply_layers [expr {$supply_pin_layers eq $supply_top && ($block eq "etdc_top" || "TopMetal2" ni $supply_layers)}] \
  "grid on [lsort $supply_layers], supply pins on $supply_pin_layers"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_inversions {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $inversions
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $inversions
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $inversions
    }
    if {$net eq "NULL"} {
      return $inversions
    }
  }
  return $inversions
}

# Next stop of a chain after a net: a scan input, a lockup latch or an output
# port, looked for through the buffers and inverters that repair put in.
proc next_stop {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set pin  [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [regexp {^sg13g2_dllrq_} $master]} {
        return [list latch $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "${::scan_out_port}\\\[*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list end ""]
}

# Follows one chain from its scan input port through the SCD pins and the
# lockup latches to the port that it reaches.
proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  while {$net ne "NULL"} {
    lassign [next_stop $net] kind stop
    if {$kind eq "port"} {
      return [list $flops $stop]
    } elseif {$kind eq "flop"} {
      if {[lsearch -exact $flops $stop] >= 0} {
        return [list $flops loop]
      }
      lappend flops $stop
      set net [[$stop findITerm Q] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$stop findITerm Q] getNet]
    } else {
      return [list $flops ""]
    }
  }
  return [list $flops ""]
}

set scan_flops 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# Before the trees are built thousands of flops share one clock net, and
# walking it again for each flop took minutes at the top, so each net's count
# is kept.
array set inversions_of {}
set on_chains 0
set chain_faults {}
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lassign [trace_chain "$scan_in_port\[$k\]"] flops end
  incr on_chains [llength $flops]
  lappend lengths [llength $flops]
  if {$end ne "$scan_out_port\[$k\]"} {
    lappend chain_faults "chain $k ends at '$end'"
    continue
  }
  set last [lindex $flops end]
  if {[regexp $sync_first_stage [$last getName]]} {
    lappend chain_faults "chain $k ends on [$last getName]"
  }
  set seen_rising 0
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set id [$clock_net getId]
    if {![info exists inversions_of($id)]} {
      set inversions_of($id) [clock_inversions $clock_net]
    }
    set falling [expr {$inversions_of($id) % 2}]
    if {!$falling} {
      set seen_rising 1
    } elseif {$seen_rising} {
      lappend chain_faults "chain $k has [$flop getName] falling after a rising flop"
      break
    }
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $on_chains == $scan_flops}] \
  "$scan_chains chains of $lengths flops, $on_chains of $scan_flops scan flops [lrange $chain_faults 0 2]"

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

if {$block eq "etdc_part"} {
  set banks [instances_of $bank_master]
  set bank_area 0.0
  set faults {}
  set previous ""
  foreach bank $banks {
    set box [$bank getBBox]
    set bank_area [expr {$bank_area + ([um [$box getDX]] + $bank_halo_east) * ([um [$box getDY]] + $bank_halo_north)}]
    if {[$box xMin] != [$core xMin]} {
      lappend faults "[$bank getName] off the west edge"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box yMin] - [[$previous getBBox] yMax]}]]
      if {$channel < $bank_channel - 0.5 || $channel > $bank_channel + 4.0} {
        lappend faults "channel under [$bank getName] [format %.2f $channel] um"
      }
    }
    set previous $bank
  }
  set east_strip [um [expr {[$core xMax] - [[[lindex $banks 0] getBBox] xMax]}]]
  verdict bank_stack [expr {[llength $banks] == 4 && [llength $faults] == 0 && $east_strip >= $east_strip_min}] \
    "[llength $banks] banks on the west edge, channels $bank_channel um, east strip [format %.1f $east_strip] um [lrange $faults 0 2]"

  set fences 0
  foreach region [$block_db getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE" && [llength [[lindex [$region getGroups] 0] getInsts]] > 0} {
      incr fences
    }
  }
  verdict bank_channels [expr {$fences == 3}] "$fences fenced channels between the banks"

  set core_width  [um [$core dx]]
  set core_height [um [$core dy]]
  set keepouts [expr {$bank_area + 3 * $bank_channel * ([um [[[lindex $banks 0] getBBox] getDX]] + $bank_halo_east)}]
  set utilization [expr {[cell_area] / ($core_width * $core_height - $keepouts)}]
  verdict utilization [expr {$utilization >= $target_utilization - 0.05 && $utilization <= $target_utilization + 0.12}] \
    [format "%.1f %% of the core less banks, halos and channels (target %.0f %%)" \
      [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

  set aspect [expr {double([$die dy]) / [$die dx]}]
  verdict outline [expr {abs($aspect - $aspect_ratio) <= 0.35}] \
    [format "%.2f x %.2f um, height over width %.2f (target %.1f)" [um [$die dx]] [um [$die dy]] $aspect $aspect_ratio]

  set faults {}
  set column [expr {$core_width / $channels}]
  set previous_x -1
  for {set bit 0} {$bit < 256} {incr bit} {
    set box [pin_box [$block_db findBTerm "smp_data\[$bit\]"]]
    if {$box eq ""} {
      lappend faults "smp_data\[$bit\] unplaced"
      continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set c [expr {$bit / 32}]
    if {[$box yMin] != [$die yMin] || $x < [um [$core xMin]] + $c * $column ||
        $x > [um [$core xMin]] + ($c + 1) * $column || $x <= $previous_x} {
      lappend faults "smp_data\[$bit\] at [format %.2f $x]"
    }
    set previous_x $x
  }
  foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [string match smp_data* [$bterm getName]]} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq "" || [$box yMax] != [$die yMax]} {
      lappend faults "[$bterm getName] not on the north edge"
    }
  }
  verdict pin_sides [expr {[llength $faults] == 0}] \
    "sampler pins south in channel columns, all others north [lrange $faults 0 2]"
}

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

if {$block eq "etdc_top"} {
  set core_x0 [expr {[$die xMin] + round($core_margin_x * $units)}]
  set core_x1 [expr {[$die xMax] - round($core_margin_x * $units)}]
  set core_y0 [expr {[$die yMin] + round($core_margin_y * $units)}]
  set core_y1 [expr {[$die yMax] - round($core_margin_y * $units)}]
  set partitions [instances_of $partition_master]
  set fifos [instances_of $fifo_master]
  set faults {}
  set row_y [[[lindex $partitions 0] getBBox] yMin]
  for {set k 0} {$k < [llength $partitions]} {incr k} {
    set box [[lindex $partitions $k] getBBox]
    if {[$box yMin] != $core_y0 + round($sampler_band * $units)} {
      lappend faults "partition $k not on the sampler band"
    }
    if {$k > 0 && $k < 3} {
      set left [[lindex $partitions [expr {$k - 1}]] getBBox]
      set gap [um [expr {[$box xMin] - [$left xMax]}]]
      if {$gap > 30.0 || $gap < 0} {
        lappend faults "gap before partition $k [format %.2f $gap] um"
      }
    }
  }
  verdict partition_row [expr {[llength $partitions] == 4 && [llength $faults] == 0}] \
    "[llength $partitions] partitions along the south edge, gaps at most 30 um [lrange $faults 0 2]"

  set part2 [[lindex $partitions 2] getBBox]
  set part3 [[lindex $partitions 3] getBBox]
  set keepout ""
  foreach blockage [$block_db getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [$part2 xMax] && [$box xMax] <= [$part3 xMin]} {
      set keepout $box
    }
  }
  set blocked_layers 0
  if {$keepout ne ""} {
    foreach obstruction [$block_db getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$keepout xMin] && [$box xMax] == [$keepout xMax]} {
        incr blocked_layers
      }
    }
    set share [expr {double([$keepout getDX]) * [$keepout getDY] / (double([$die dx]) * [$die dy])}]
    verdict keepout [expr {abs($share - $keepout_share) <= 0.02 && [$keepout getDY] == [$part2 getDY] &&
                           $blocked_layers >= 7}] \
      [format "%.1f x %.1f um between u_part2 and u_part3, %.1f %% of the die, %d layers blocked" \
        [um [$keepout getDX]] [um [$keepout getDY]] [expr {100 * $share}] $blocked_layers]
  } else {
    verdict keepout 0 "no placement blockage between u_part2 and u_part3"
  }

  set aspect [expr {double([$die dx]) / [$die dy]}]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  verdict outline [expr {$aspect >= 2.4 && $aspect <= 2.6 && $die_area <= $die_area_goal}] \
    [format "%.2f x %.2f um, width over height %.2f (2.4 to 2.6), %.0f um2 (goal %.0f um2)" \
      [um [$die dx]] [um [$die dy]] $aspect $die_area $die_area_goal]

  set part0 [[lindex $partitions 0] getBBox]
  set column_height [um [expr {[$part0 yMax] - $core_y0}]]
  set column_width 0.0
  set column_gap_found 0.0
  set column_rows 0
  foreach row [$block_db getRows] {
    set box [$row getBBox]
    if {[$box xMax] < [$part0 xMin] && [$box yMax] <= [$part0 yMax]} {
      incr column_rows
      set column_width [um [expr {[$box xMax] - $core_x0}]]
      set column_gap_found [um [expr {[$part0 xMin] - [$box xMax]}]]
    }
  }
  verdict west_column [expr {$column_width > 0 && $column_rows == round($column_height / 3.78) &&
                             $column_gap_found <= $column_gap}] \
    [format "%.2f x %.2f um of rows west of u_part0, %d rows, %.2f um clear of it" \
      $column_width $column_height $column_rows $column_gap_found]

  set faults {}
  foreach fifo $fifos {
    if {[[$fifo getBBox] yMin] < [$part2 yMax]} {
      lappend faults "[$fifo getName] below the strip"
    }
  }
  verdict fifo_placement [expr {[llength $fifos] == 2 && [llength $faults] == 0}] \
    "[llength $fifos] FIFO SRAMs in the north strip [lrange $faults 0 2]"

  set strip_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - [$part2 yMax]}]]}]
  set fifo_area 0.0
  foreach fifo $fifos {
    set box [$fifo getBBox]
    set fifo_area [expr {$fifo_area + ([um [$box getDX]] + 2 * $fifo_halo) * ([um [$box getDY]] + $fifo_halo)}]
  }
  set free_area [expr {$strip_area - $fifo_area - [um [expr {$core_x1 - $core_x0}]] * ($link_band + $north_band) +
                       $column_width * $column_height}]
  set utilization [expr {[cell_area] / $free_area}]
  verdict utilization [expr {$utilization >= $target_utilization - 0.05 && $utilization <= $target_utilization + 0.12}] \
    [format "%.1f %% of the north strip and west column less FIFOs and halos (target %.0f %%)" \
      [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

  set faults {}
  set partition_db [[lindex $partitions 0] getMaster]
  foreach bterm [$block_db getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend faults "$name unplaced"
      continue
    }
    if {[regexp {^smp_data\[([0-9]+)\]$} $name -> bit]} {
      set k [expr {$bit / 256}]
      set mterm [$partition_db findMTerm "smp_data\[[expr {$bit % 256}]\]"]
      set inner [[lindex [$mterm getMPins] 0] getBBox]
      set inner_x [expr {[[[lindex $partitions $k] getBBox] xMin] + ([$inner xMin] + [$inner xMax]) / 2}]
      if {[$box yMin] != [$die yMin] || abs(([$box xMin] + [$box xMax]) / 2 - $inner_x) > $units} {
        lappend faults "$name not under its partition pin"
      }
    } elseif {[$box yMax] != [$die yMax]} {
      lappend faults "$name not on the north edge"
    }
  }
  verdict pin_sides [expr {[llength $faults] == 0}] \
    "sampler ports under the partition pins, all others north [lrange $faults 0 2]"

  set taps {}
  foreach name {VDD VSS} {
    set count 0
    set bterm [$block_db findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMax] == [$die yMax]} {
            incr count
          }
        }
      }
    }
    lappend taps $count
  }
  verdict supply_taps [expr {$taps eq [list $supply_taps $supply_taps]}] "VDD and VSS taps on the north edge: $taps"

  # Partition chains pass the top from port to pin, through buffers or pairs
  # of inverters at most.
  proc buffered_to {net target} {
    set inversions 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
      if {$net eq $target} {
        return [expr {$inversions % 2 == 0}]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
          set next [[[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
          incr inversions [string match *inv* $master]
        }
      }
      set net $next
    }
    return 0
  }

  set faults {}
  set total $scan_chains
  for {set k 0} {$k < [llength $partitions]} {incr k} {
    set part [lindex $partitions $k]
    for {set i 0} {$i < $partition_chains} {incr i} {
      set chain [expr {$scan_chains + $partition_chains * $k + $i}]
      set in_net  [[$block_db findBTerm "$scan_in_port\[$chain\]"] getNet]
      set pin_net [[$part findITerm "$scan_in_port\[$i\]"] getNet]
      set out_pin [[$part findITerm "$scan_out_port\[$i\]"] getNet]
      set out_net [[$block_db findBTerm "$scan_out_port\[$chain\]"] getNet]
      set reaches [expr {[buffered_to $in_net $pin_net] && [buffered_to $out_pin $out_net]}]
      if {!$reaches} {
        lappend faults "chain $chain"
      } else {
        incr total
      }
    }
  }
  verdict scan_chain_count [expr {$total == 20 && [llength $faults] == 0}] \
    "$total chains in all: $scan_chains of the top and $partition_chains in each partition [lrange $faults 0 2]"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
