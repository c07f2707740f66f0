# ==============================================================================
# fanout_tree.tcl    Buffer trees for the reset and scan enable nets
# ==============================================================================

# Slew repair buffers a net of thousands of loads as long strings of single
# buffers, which at global route put up to 60 buffers and 7 ns between a
# reset synchronizer and its registers. These procs take such a net's
# buffers out and build a tree instead: the loads are split in halves
# across their longer side until at most a fanout limit of them remain, each
# group gets a buffer at its centre, and the same is done with those
# buffers until one buffer at the centre is left for the root. The tree is then
# left alone by later repairs, which sized its leaves down and strung
# buffers in front of them for hold and cost the recovery checks 1.2 ns.

proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_tree_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] &&
                ![string match clkbuf* [$inst getName]] && ![$inst isDoNotTouch]}]
}

# Buffers between a net and its loads
proc downstream_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [buffer_loads $current] {
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
          lappend found [$inst getName]
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Net that feeds a pin once the buffers in front of it are counted out
proc root_net {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [is_tree_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc split_groups {places limit} {
  if {[llength $places] <= $limit} {
    return [list $places]
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $places]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc build_fanout_tree {net limit leaf_buffer branch_buffer} {
  set block [ord::get_db_block]
  set names [downstream_buffers $net]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  set level 0
  set added 0
  set built {}
  set branches {}
  set limit_now $limit
  while {[llength [buffer_loads $net]] > 1} {
    # The last level is one buffer at the centre of the rest, so that the
    # root drives a single wire, not a star across the die.
    if {[llength [buffer_loads $net]] <= $limit} {
      set limit_now [llength [buffer_loads $net]]
    }
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_buffer : $branch_buffer}]]
    set places [lmap iterm [buffer_loads $net] {pin_place $iterm}]
    set index 0
    foreach group [split_groups $places $limit_now] {
      set xs [lmap place $group {lindex $place 0}]
      set ys [lmap place $group {lindex $place 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set stem "tree_[$net getId]_${level}_$index"
      set buffer [odb::dbInst_create $block $master $stem]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${stem}_net]
      foreach place $group {
        set iterm [lindex $place 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend built $buffer $branch
      lappend branches $branch
      incr index
      incr added
    }
    incr level
  }
  set repeaters 0
  if {[info exists ::tree_repeat_distance]} {
    set repeated [repeat_branches $branches [dbu $::tree_repeat_distance] $branch_buffer]
    set repeaters [expr {[llength $repeated] / 2}]
    lappend built {*}$repeated
  }
  foreach object $built {
    $object setDoNotTouch 1
  }
  puts "fanout tree on [$net getName]: [llength $names] buffers out, $added in, $level levels, $repeaters repeaters"
}

# The sign-off's extraction gives the lower metals about three times the
# resistance that the flow's own does, so a branch that crosses a large die
# takes a nanosecond. Each load farther than DISTANCE from its driver gets
# its own string of repeaters, evenly spaced on the line between them.
proc repeat_branches {nets distance master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set created {}
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x0 y0
    set index 0
    foreach iterm [buffer_loads $net] {
      lassign [[$iterm getInst] getLocation] x1 y1
      set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $distance)}]
      if {$count == 0} {
        continue
      }
      $iterm disconnect
      set feed $net
      for {set step 1} {$step <= $count} {incr step} {
        set stem "[$net getName]_repeat${index}_$step"
        set buffer [odb::dbInst_create $block $master $stem]
        $buffer setLocation [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}] \
                            [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${stem}_net]
        [$buffer findITerm X] connect $feed
        lappend created $buffer $feed
      }
      $iterm connect $feed
      incr index
    }
  }
  return $created
}

# Roots of the nets into asynchronous set and reset pins with many loads
proc reset_roots {pin_names least} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set root [root_net $iterm]
      if {$root ne "NULL"} {
        dict incr counts [$root getName]
      }
    }
  }
  set roots {}
  dict for {name count} $counts {
    if {$count >= $least} {
      lappend roots [[ord::get_db_block] findNet $name]
    }
  }
  return $roots
}
