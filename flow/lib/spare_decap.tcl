# ==============================================================================
# spare_decap.tcl    Spare-cell groups and decoupling cells
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_clock $repair_corners
set ::clock_tree_built 1
read_constraints
apply_margins
set_propagated_clock [all_clocks]

set block_db [ord::get_db_block]
set core     [$block_db getCoreArea]

proc row_boxes {} {
  set boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# One group stands at each point of a square grid, moved onto the nearest row
# where the point falls on a macro, so that every cell has a whole group
# within reach for a metal-only change. A point with no row within a pitch
# (over a hardened block) gets none.
set rows [row_boxes]
set row_list [[ord::get_db_block] getRows]
set firm_spans [dict create]

# Rows within a pitch of a grid point, nearest first
proc row_options {x y} {
  global rows pitch
  set options {}
  set index 0
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    set distance [expr {abs(min(max($x, $x0), $x1) - $x) + abs($y0 - $y)}]
    if {$distance <= $pitch} {
      lappend options [list $distance $index]
    }
    incr index
  }
  return $options
}

# The legal place in a row nearest to X for a group of WIDTH that meets no
# group already fixed there, or nothing
proc free_spot {row key x width} {
  global firm_spans
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set spot [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
  set spot [expr {[$box xMin] + ($spot - [$box xMin]) / $site * $site}]
  set taken {}
  if {[dict exists $firm_spans $key]} {
    set taken [dict get $firm_spans $key]
  }
  set candidates [list $spot]
  foreach span $taken {
    lassign $span left right
    lappend candidates [expr {$left - $width}] $right
  }
  set chosen ""
  foreach candidate $candidates {
    if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
      continue
    }
    set free 1
    foreach span $taken {
      lassign $span left right
      if {$candidate < $right && $candidate + $width > $left} {
        set free 0
      }
    }
    if {$free && ($chosen eq "" || abs($candidate - $spot) < abs($chosen - $spot))} {
      set chosen $candidate
    }
  }
  return $chosen
}
set pitch [dbu $spare_pitch]
set group 0
set spares {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set best ""
    set index 0
    foreach box $rows {
      lassign $box x0 y0 x1 y1
      set px [expr {min(max($x, $x0), $x1 - [dbu 40.0])}]
      set distance [expr {abs($px - $x) + abs($y0 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $y0 $index]
      }
      incr index
    }
    if {$best eq "" || [lindex $best 0] > $pitch} {
      continue
    }
    lassign $best distance px py
    set group_insts {}

    set inputs {}
    set offset 0
    set index 0
    foreach master_name $spare_cells {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block_db $master spare_${group}_$index]
      $inst setLocation [expr {$px + $offset}] $py
      $inst setPlacementStatus PLACED
      incr offset [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      lappend spares $inst
      lappend group_insts $inst
      incr index
    }

    # Inputs are tied low, a tie cell for at most the fanout limit of pins.
    set tie_master [[ord::get_db] findMaster $spare_tie]
    set tie_pin    [[$tie_master findMTerm $spare_tie_pin] getName]
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block_db $tie_master spare_${group}_tie$first]
      $tie setLocation [expr {$px + $offset}] $py
      $tie setPlacementStatus PLACED
      incr offset [$tie_master getWidth]
      set net [odb::dbNet_create $block_db spare_${group}_low$first]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend spares $tie
      lappend group_insts $tie
    }

    # Legalizing a group into a packed row can spread it past the reach that
    # the pitch allows. Where asked, the group is set side by side on legal
    # sites of its row and fixed, and the cells around it are legalized.
    if {[info exists spare_firm]} {
      set width 0
      foreach inst $group_insts {
        incr width [[$inst getMaster] getWidth]
      }
      set chosen ""
      foreach option [lsort -integer -index 0 [row_options $x $y]] {
        lassign $option distance key
        set chosen [free_spot [lindex $row_list $key] $key $x $width]
        if {$chosen ne ""} {
          break
        }
      }
      if {$chosen eq ""} {
        puts "spares: no row near group $group has room for it"
        exit 1
      }
      set row [lindex $row_list $key]
      dict lappend firm_spans $key [list $chosen [expr {$chosen + $width}]]
      set spot $chosen
      foreach inst $group_insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $spot [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr spot [[$inst getMaster] getWidth]
      }
    }
    incr group
  }
}
puts "spares: $group groups, [llength $spares] cells"

set_dont_touch [get_cells spare_*]
connect_supplies
adopt_into_fences
detailed_placement
if {[info exists spare_firm]} {
  foreach inst $spares {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Decoupling cells
# ------------------------------------------------------------------------------

# The rows are filled with decap, and then thinned square by square to the
# target share of the rows' area, which spreads them evenly while keeping
# every cell on a legal site. Gaps narrower than the smallest decap take a
# plain filler for the moment, which goes again at once.
# The placer prefers the widest master, so the fillers for those gaps are
# the narrow ones alone.
filler_placement -prefix DECAP_ [concat $decap_cells [lrange $filler_cells end-1 end]]
foreach inst [$block_db getInsts] {
  if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] ni $decap_cells} {
    odb::dbInst_destroy $inst
  }
}

set square [dbu $decap_square]
set row_area [dict create]
foreach box $rows {
  lassign $box x0 y0 x1 y1
  for {set sx [expr {($x0 - [$core xMin]) / $square}]} {[$core xMin] + $sx * $square < $x1} {incr sx} {
    set left  [expr {max($x0, [$core xMin] + $sx * $square)}]
    set right [expr {min($x1, [$core xMin] + ($sx + 1) * $square)}]
    set sy [expr {(($y0 + $y1) / 2 - [$core yMin]) / $square}]
    dict incr row_area "$sx $sy" [expr {($right - $left) * ($y1 - $y0)}]
  }
}

set decaps [dict create]
foreach inst [$block_db getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    set box [$inst getBBox]
    set sx [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $square}]
    set sy [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $square}]
    dict lappend decaps "$sx $sy" [list [$box yMin] [$box xMin] [$box getDX] [$box getDY] $inst]
  }
}

set kept_area 0
set removed 0
dict for {key cells} $decaps {
  set cells [lsort -integer -index 1 [lsort -integer -index 0 $cells]]
  set total 0
  foreach cell $cells {
    incr total [expr {[lindex $cell 2] * [lindex $cell 3]}]
  }
  set target [expr {$decap_share * [dict get $row_area $key]}]
  set count [llength $cells]
  set keep [expr {max(1, min($count, int(ceil($count * $target / double($total)))))}]
  set chosen [dict create]
  for {set j 0} {$j < $keep} {incr j} {
    dict set chosen [expr {int($j * $count / double($keep))}] 1
  }
  for {set i 0} {$i < $count} {incr i} {
    set cell [lindex $cells $i]
    if {[dict exists $chosen $i]} {
      incr kept_area [expr {[lindex $cell 2] * [lindex $cell 3]}]
    } else {
      odb::dbInst_destroy [lindex $cell 4]
      incr removed
    }
  }
}
set total_rows 0
foreach area [dict values $row_area] {
  incr total_rows $area
}
puts [format "decap: %.0f um2 kept in %d squares, %.2f %% of %.0f um2 of rows, %d removed" \
  [expr {$kept_area / pow([$block_db getDbUnitsPerMicron], 2)}] [dict size $decaps] \
  [expr {100.0 * $kept_area / $total_rows}] [expr {$total_rows / pow([$block_db getDbUnitsPerMicron], 2)}] $removed]

# Decap inside a fence joins its group, and one across a fence edge goes.
foreach region [$block_db getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block_db getInsts] {
      if {![string match DECAP_* [$inst getName]]} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox xMax] <= [$box xMin] || [$bbox xMin] >= [$box xMax] ||
          [$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} {
        continue
      }
      if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] &&
          [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
        $group addInst $inst
      } else {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# A square that placement packed full has no gap for decap. Where every
# square of rows must hold some, such a square gets one decap at its centre,
# fixed there, and the cells around it are legalized. The squares count from
# the die's corner, as in the decap check.
if {[info exists decap_every_square]} {
  set die [$block_db getDieArea]
  set master [[ord::get_db] findMaster [lindex $decap_cells end]]
  set die_rows [dict create]
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    for {set sx [expr {($x0 - [$die xMin]) / $square}]} {[$die xMin] + $sx * $square < $x1} {incr sx} {
      set left  [expr {max($x0, [$die xMin] + $sx * $square)}]
      set right [expr {min($x1, [$die xMin] + ($sx + 1) * $square)}]
      set sy [expr {(($y0 + $y1) / 2 - [$die yMin]) / $square}]
      dict incr die_rows "$sx $sy" [expr {($right - $left) * ($y1 - $y0)}]
    }
  }
  set covered [dict create]
  foreach inst [$block_db getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      set box [$inst getBBox]
      dict set covered "[expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $square}] [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $square}]" 1
    }
  }
  set added 0
  dict for {key area} $die_rows {
    if {$area < $decap_least_rows * $square * $square || [dict exists $covered $key]} {
      continue
    }
    lassign $key sx sy
    set cx [expr {[$die xMin] + $sx * $square + $square / 2}]
    set cy [expr {[$die yMin] + $sy * $square + $square / 2}]
    set best ""
    foreach row [$block_db getRows] {
      set box [$row getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set left   [expr {max([$box xMin], [$die xMin] + $sx * $square)}]
      set right  [expr {min([$box xMax], [$die xMin] + ($sx + 1) * $square) - [$master getWidth]}]
      if {$right < $left || $middle < [$die yMin] + $sy * $square || $middle >= [$die yMin] + ($sy + 1) * $square} {
        continue
      }
      set x [expr {min(max($cx, $left), $right)}]
      set distance [expr {abs($middle - $cy) + abs($x - $cx)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $x]
      }
    }
    if {$best eq ""} {
      puts "decap: no row in square $key has room for a decap"
      continue
    }
    lassign $best distance row x
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set inst [odb::dbInst_create $block_db $master DECAP_square_${sx}_$sy]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($x - [$box xMin] + $site - 1) / $site * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
  puts "decap: $added squares without a gap got one decap"
  if {$added > 0} {
    detailed_placement
  }
}
connect_supplies

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_all_placed
check_macros $reports_dir/8_spare_decap_macros.rpt
check_supplies $reports_dir/8_spare_decap_supplies.rpt 1

report_stage_timing $reports_dir/8_spare_decap_timing.rpt
save_stage 8_spare_decap
