# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

set block_db [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to the
# port or the cell that makes it, counting the inversions on the way.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$net getName] $inversions]
    }
    if {$net eq "NULL"} {
      return [list unclocked $inversions]
    }
  }
  return [list [$net getName] $inversions]
}

set flops {}
set domain_size [dict create]
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    stop_flow "scan flop [$inst getName] has no clock"
  }
  lassign [clock_source $clock_net] domain inversions
  set falling [expr {$inversions % 2}]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $falling [microns $x] [microns $y]]
  dict incr domain_size $domain
}
if {[llength $flops] == 0} {
  stop_flow "no scan flops"
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Domains go largest first, each with its falling-edge flops (the SRAM input
# registers) ahead of its rising-edge ones, so a chain changes edge once, from
# falling to rising, and needs no latch there. Within a group the flops follow
# a serpentine over bands of rows.
set domains [lsort -stride 2 -index 1 -integer -decreasing $domain_size]
set domain_rank [dict create]
set rank 0
foreach {domain size} $domains {
  dict set domain_rank $domain $rank
  incr rank
}

set keyed {}
foreach flop $flops {
  lassign $flop inst domain falling x y
  set band [expr {int(floor($y / $scan_band))}]
  if {$band % 2} {
    set along [expr {-$x}]
  } else {
    set along $x
  }
  lappend keyed [list [dict get $domain_rank $domain] [expr {1 - $falling}] $band $along $flop]
}
set ordered {}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer \
                [lsort -index 3 -real $keyed]]]] {
  lappend ordered [lindex $item 4]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set total  [llength $ordered]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {($k * $total) / $scan_chains}]
  set last  [expr {(($k + 1) * $total) / $scan_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}

proc is_sync_first_stage {inst} {
  global sync_first_stage
  return [regexp $sync_first_stage [$inst getName]]
}

# A synchronizer's first stage must feed only its second stage, so no chain
# ends on one, and none is the last flop before a lockup latch. Such a flop
# swaps places with the nearest earlier flop of its domain that is not a
# first stage.
set adjusted {}
foreach chain $chains {
  set length [llength $chain]
  for {set i 0} {$i < $length} {incr i} {
    lassign [lindex $chain $i] inst domain
    set last [expr {$i == $length - 1 || [lindex [lindex $chain [expr {$i + 1}]] 1] ne $domain}]
    if {!$last || ![is_sync_first_stage $inst]} {
      continue
    }
    set j [expr {$i - 1}]
    while {$j >= 0 && [lindex [lindex $chain $j] 1] eq $domain && [is_sync_first_stage [lindex [lindex $chain $j] 0]]} {
      incr j -1
    }
    if {$j < 0 || [lindex [lindex $chain $j] 1] ne $domain} {
      stop_flow "no flop to swap with [$inst getName] at the end of its domain on a chain"
    }
    set other [lindex $chain $j]
    set chain [lreplace $chain $j $j [lindex $chain $i]]
    set chain [lreplace $chain $i $i $other]
  }
  lappend adjusted $chain
}
set chains $adjusted

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SCD]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set latch_master [[ord::get_db] findMaster $lockup_latch]
set tie_master   [[ord::get_db] findMaster $tie_high]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set latches 0

for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]

  set in_bterm [$block_db findBTerm "$scan_in_port\[$k\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block_db "${scan_in_port}_$k"]
    $in_bterm connect $in_net
  }
  connect_scan_input [lindex [lindex $chain 0] 0] $in_net

  for {set i 1} {$i < [llength $chain]} {incr i} {
    lassign [lindex $chain [expr {$i - 1}]] previous previous_domain
    lassign [lindex $chain $i] current current_domain
    set net [output_net $previous Q "scan_${k}_q_$i"]
    if {$previous_domain ne $current_domain} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block_db $latch_master "scan_lockup_${k}_$i"]
      set tie   [odb::dbInst_create $block_db $tie_master "scan_lockup_tie_${k}_$i"]
      set tie_net [odb::dbNet_create $block_db "scan_lockup_high_${k}_$i"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block_db "scan_lockup_q_${k}_$i"]
      [$latch findITerm Q] connect $net
      place_near $latch $previous
      place_near $tie $previous
      incr latches
    }
    connect_scan_input $current $net
  }

  # The port's old driver (a constant in the netlist) gives way to a buffer
  # from the last flop.
  set last [lindex [lindex $chain end] 0]
  set out_bterm [$block_db findBTerm "$scan_out_port\[$k\]"]
  set out_net [$out_bterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block_db "${scan_out_port}_$k"]
    $out_bterm connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block_db $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect [output_net $last Q "scan_${k}_q_end"]
  [$buffer findITerm X] connect $out_net
  place_near $buffer $last
}

# ------------------------------------------------------------------------------
# Dead constant drivers
# ------------------------------------------------------------------------------

for {set round 0} {$round < 4} {incr round} {
  set removed 0
  foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|inv_|tiehi|tielo)} $master]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set channel [open $reports_dir/scan_chains.txt w]
puts $channel "chains $scan_chains flops $total lockup_latches $latches"
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set falling 0
  foreach flop $chain {
    incr falling [lindex $flop 2]
  }
  puts $channel "chain $k $scan_in_port\[$k\] $scan_out_port\[$k\] length [llength $chain] falling $falling"
  foreach flop $chain {
    lassign $flop inst domain edge
    puts $channel "  [$inst getName] [expr {$edge ? "fall" : "rise"}] $domain"
  }
}
close $channel
puts "scan stitch: $total flops on $scan_chains chains, $latches lockup latches"

connect_supplies
save_stage 5_scan_stitch
