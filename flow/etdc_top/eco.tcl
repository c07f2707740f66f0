# ==============================================================================
# eco.tcl    Metal-only change on the routed top
# ==============================================================================

# The change connects spare cells that the routed database already holds, so
# no instance is added, removed, moved or resized, and only the wiring of
# the nets whose pins change is drawn again. The edits come from the plan
# that scripts/eco_plan.py writes from the patched netlist.

source [file join [file dirname [info script]] .. lib common.tcl]

read_views $repair_corners
read_db $::env(PNR_BASE)/final.odb
set ::clock_tree_built 1
read_constraints
read_sdc $::env(PNR_ECO_SDC)
apply_margins
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

set block_db [ord::get_db_block]

# ------------------------------------------------------------------------------
# Starting point
# ------------------------------------------------------------------------------

# Every instance's master, place and orientation, to prove afterwards that
# the change moved none of them
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $places
}
set places_before [instance_places]

foreach view $repair_corners {
  read_spef -corner $view $::env(PNR_BASE)/final.spef
}
report_stage_timing $reports_dir/eco_before_timing.rpt extracted

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set touched [dict create]
set created 0

proc eco_net {name} {
  global block_db created
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block_db $name]
    $net setSigType SIGNAL
    incr created
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  global block_db
  set inst [$block_db findInst $inst_name]
  if {$inst eq "NULL"} {
    stop_flow "ECO names no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop_flow "ECO names no pin $inst_name/$pin"
  }
  return $iterm
}

# Spares and tie nets are kept from the repairs by dont_touch, which is
# lifted for each edit and set again.
proc eco_edit {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  if {$net ne "NULL"} {
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
  }
  $inst setDoNotTouch $kept
}

proc eco_connect {inst_name pin net_name} {
  global touched
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      return
    }
    dict set touched [$old getName] 1
  }
  eco_edit $iterm [eco_net $net_name]
  dict set touched $net_name 1
}

proc eco_disconnect {inst_name pin net_name} {
  global touched
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $net_name} {
    stop_flow "ECO expects $inst_name/$pin on $net_name"
  }
  eco_edit $iterm NULL
  dict set touched $net_name 1
}

global_route -start_incremental
source $::env(PNR_ECO_PLAN)

# A net left with no load (a tie net whose spares were all taken, or the old
# cone's last net) keeps its driver and loses only its wires: a tie cell
# whose output net were removed would be left with no connection at all,
# which reads as a removed cell in a netlist comparison.
set unloaded 0
foreach name [dict keys $touched] {
  set net [$block_db findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    incr unloaded
  }
}

# The touched nets lose their wires, and the router draws them again.
foreach name [dict keys $touched] {
  set net [$block_db findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
puts "eco: [dict size $touched] nets rerouted, $created created, $unloaded left with their driver only"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $reports_dir/eco_route_drc.rpt \
  -verbose              1
check_antennas -report_file $reports_dir/eco_antennas.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set places_after [instance_places]
set moved {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    lappend moved $name
  }
}
if {[dict size $places_after] != [dict size $places_before] || [llength $moved] > 0} {
  stop_flow "the change moved, resized, added or removed instances: [lrange $moved 0 4]"
}

check_placement -verbose
check_all_placed
connect_supplies
check_supplies $reports_dir/eco_supplies.rpt 1

set channel [open $reports_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

save_stage eco_route
