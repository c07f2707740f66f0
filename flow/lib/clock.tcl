# ==============================================================================
# clock.tcl    Clock trees and repair behind them
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]

load_stage 6_detail_place $repair_corners
read_constraints
apply_margins

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Each block builds its own trees
source [file join [file dirname [info script]] .. $::env(PNR_BLOCK) clock.tcl]

# ------------------------------------------------------------------------------
# Clock buffers in the bank channels
# ------------------------------------------------------------------------------

# The tree builder leaves its buffers out of the fence groups, so the
# legalizer threw the leaves of the falling-edge bank registers out of their
# channels, up to 400 um away (550 ps of slew at the registers). Every
# buffer whose loads all lie in one fence joins it, at the loads' centre.
set fenced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set groups {}
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    lappend groups [$load getGroup]
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] != 1 || $groups eq "NULL"} {
    continue
  }
  $groups addInst $inst
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr fenced
}
puts "clock buffers moved into their loads' channel: $fenced"

# ------------------------------------------------------------------------------
# Port budgets behind the tree
# ------------------------------------------------------------------------------

# The constraints are read again, so that every port delay counts from the
# mean arrival at the registers instead of the ideal clock edge.
set ::clock_tree_built 1
read_constraints
apply_margins
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Straight port nets
# ------------------------------------------------------------------------------

# A net from a port straight to a hardened block's pin (the sampler words)
# is left alone: hold repair buffered 672 of them to reach its margin, and
# with no rows in the partition row those buffers stood in the north strip,
# 1,400 um away, which overflowed the global route.
set straight 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] == 0} {
    continue
  }
  set blocks_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
    }
  }
  if {$blocks_only} {
    $net setDoNotTouch 1
    incr straight
  }
}
puts "straight port nets: $straight"

# ------------------------------------------------------------------------------
# Reset and scan enable trees
# ------------------------------------------------------------------------------

# The data-path reset (about 3,500 loads) and scan_en are rebuilt as trees;
# both stay timed, the reset by recovery and removal checks.
set tree_roots [reset_roots $reset_pins $tree_least_loads]
lappend tree_roots [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
foreach net $tree_roots {
  build_fanout_tree $net $clock_cluster_size $tree_leaf_buffer $tree_branch_buffer
}

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------

# The SRAMs' input registers launch on the falling edge and have half a
# cycle to the macro pins. Slew repair at placement strung up to 16 small
# buffers along the byte-mask nets (24 pins each, across the bank), which
# missed by 0.2 ns at global route, so every buffer between those registers
# and the macro pins is taken out and the nets are buffered again as trees.
set chain_buffers [dict create]
foreach macro [macro_instances] {
  if {[[$macro getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]] ||
          [llength [[[$inst findITerm A] getNet] getBTerms]] > 0} {
        break
      }
      dict set chain_buffers [$inst getName] 1
      set net [[$inst findITerm A] getNet]
    }
  }
}
puts "SRAM inputs: [dict size $chain_buffers] buffers taken out"
if {[dict size $chain_buffers] > 0} {
  remove_buffers {*}[dict keys $chain_buffers]
}

# ------------------------------------------------------------------------------
# Crossing delays
# ------------------------------------------------------------------------------

# In shift mode the top drives every tree of a block from tck, and its trees
# reach the block's clock pins some 0.25 ns apart. A register that launches
# into a synchronizer of the other clock can then break hold at the first
# stage, which the block's own timing, with both pins at one time, can't see
# (23 ps in the flat timing of run SO2). A delay cell ahead of each such
# first stage covers the skew.
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

if {[info exists crossing_delay_cell]} {
  set delayed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm D]
    set clock [$inst findITerm CLK]
    if {![regexp $sync_first_stage [$inst getName]] || $data eq "NULL" || $clock eq "NULL" ||
        [$data getNet] eq "NULL"} {
      continue
    }
    set driver [[$data getNet] getFirstOutput]
    if {$driver eq "NULL" || [set source_clock [[$driver getInst] findITerm CLK]] eq "NULL"} {
      continue
    }
    if {[clock_root [$source_clock getNet]] eq [clock_root [$clock getNet]]} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
    insert_buffer -buffer_cell $crossing_delay_cell -load_pins $pin \
      -buffer_name crossing_delay_$delayed -net_name crossing_delay_net_$delayed
    incr delayed
  }
  puts "crossing delays: $delayed"
}

# ------------------------------------------------------------------------------
# Repair at the slow and fast corners
# ------------------------------------------------------------------------------

# Setup repair keeps the buffers of the earlier stages: with buffer removal
# it tore down the scan enable tree into the falling-edge registers of the
# banks and took a met tree (+0.19 ns) to -1.4 ns.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

adopt_into_fences
detailed_placement
optimize_mirroring
detailed_placement

check_placement -verbose
check_all_placed
check_macros $reports_dir/7_clock_macros.rpt
connect_supplies
check_supplies $reports_dir/7_clock_supplies.rpt 1

report_stage_timing $reports_dir/7_clock_timing.rpt
save_stage 7_clock
