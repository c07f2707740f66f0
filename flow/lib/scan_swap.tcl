# ==============================================================================
# scan_swap.tcl    Replace every flop with its scan twin
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block_db [ord::get_db_block]
set scan_enable [$block_db findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block_db $scan_enable_port]
  [$block_db findBTerm $scan_enable_port] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The kit's scan flops have more pins than the plain ones, so each flop is
# rebuilt under its own name, with its nets and its fence kept.
set swapped 0
set excluded 0
foreach inst [$block_db getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $excluded left out"

# ------------------------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------------------------

set plain {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCE] eq "NULL" && [$master findMTerm GATE] eq "NULL"
      && [$master findMTerm GATE_N] eq "NULL"} {
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend plain "$name ([$master getName])"
    }
  }
}
if {[llength $plain] > 0} {
  stop_flow "flops without a scan twin: [lrange $plain 0 9]"
}

connect_supplies
save_stage 2_scan_swap
