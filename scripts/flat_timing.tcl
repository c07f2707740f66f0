# ==============================================================================
# flat_timing.tcl    Flat timing of top and partitions together
# ==============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set stage       [setting FLAT_STAGE placed]
set out_dir     [setting FLAT_DIR build/checks/flat_timing]
set modes       [setting FLAT_MODES {func shift capture mbist}]
set corners     [setting FLAT_CORNERS {slow fast}]
set jobs        [setting FLAT_JOBS 4]
set time_limit  [setting FLAT_TIMEOUT 1800]
set path_limit  [setting FLAT_PATHS 3000]
set step        [setting FLAT_STEP driver]
set sdc_dir     [setting FLAT_SDC_DIR constraints]
set partitions  {u_part0 u_part1 u_part2 u_part3}

# The Liberty views are those that the layout flow and the sign-off read: the
# platform's copies. The kit's own libs.ref holds a later revision of the cell
# views (0.1.4 against 0.1.3), whose slow tables read one register path of the
# top 0.19 ns slower than the sign-off does (run R5 in the run record), so the
# flat figures would not compare with either level's.
set lib_dir     [setting FLAT_LIB_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]
set srams       {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# ------------------------------------------------------------------------------
# Inputs by stage
# ------------------------------------------------------------------------------

# Placed netlists have no extracted parasitics, so the driver estimates them
# from each level's placement with the platform's layer RC, the same for both
# corners.
switch $stage {
  placed {
    foreach level {etdc_part etdc_top} {
      set netlist($level) [setting FLAT_[string toupper $level]_NETLIST build/pnr/$level/6_detail_place.v]
      set def($level)     [setting FLAT_[string toupper $level]_DEF build/pnr/$level/6_detail_place.def]
      foreach corner $corners {
        set spef($level,$corner) $out_dir/$level.estimated.spef
      }
    }
    set parasitics "estimated from placement, not extracted; ideal clocks"
  }
  final {
    foreach level {etdc_part etdc_top} {
      set netlist($level) [setting FLAT_[string toupper $level]_NETLIST build/pnr/$level/final.v]
      foreach corner $corners {
        set spef($level,$corner) [setting FLAT_[string toupper $level]_SPEF_[string toupper $corner] \
                                    build/pnr/$level/final_$corner.spef]
      }
    }
    set parasitics "extracted; propagated clocks"
  }
  default {
    puts "FLAT TIMING FAIL: unknown stage $stage (placed or final)"
    exit 1
  }
}

# Nets that cross a partition's edge, joined from both levels' SPEF
foreach corner $corners {
  set spef(edges,$corner) $out_dir/edges.$corner.spef
}

proc require {files} {
  foreach file $files {
    if {![file isfile $file]} {
      puts "FLAT TIMING FAIL: missing $file"
      exit 1
    }
  }
}

# ------------------------------------------------------------------------------
# Parasitic estimate of one level (openroad)
# ------------------------------------------------------------------------------

if {$step eq "estimate"} {
  set level    $::env(FLAT_LEVEL)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  if {$level eq "etdc_top"} {
    read_lef build/pnr/etdc_part/etdc_part.lef
    read_liberty build/pnr/etdc_part/etdc_part_slow.lib
  }
  read_liberty $lib_dir/sg13g2_stdcell_$cell_corner(slow).lib
  foreach sram $srams {
    read_liberty $lib_dir/${sram}_$sram_corner(slow).lib
  }
  read_def $def($level)

  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $spef($level,slow)
  exit 0
}

# ------------------------------------------------------------------------------
# One mode at one corner (sta)
# ------------------------------------------------------------------------------

if {$step eq "time"} {
  set mode   $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)

  read_liberty $lib_dir/sg13g2_stdcell_$cell_corner($corner).lib
  foreach sram $srams {
    read_liberty $lib_dir/${sram}_$sram_corner($corner).lib
  }
  read_verilog $netlist(etdc_part)
  read_verilog $netlist(etdc_top)
  link_design etdc_top

  # The timer keeps one parasitic network per net, under its top-level name,
  # so a net that crosses a partition's edge gets only the top's part of its
  # wire. The loads inside the partition go without wire, and an output of a
  # partition is timed with no wire at all, since its driver is not in that
  # part (1502 drivers partly annotated, and setup slack at slow up to 1.2 ns
  # high on the ring chain and 1.0 ns on the photon count). Each such net is
  # therefore joined at the partition's pin and read again last.
  foreach partition $partitions {
    read_spef -path $partition $spef(etdc_part,$corner)
  }
  read_spef $spef(etdc_top,$corner)
  read_spef $spef(edges,$corner)

  # Port delays count from the mean clock arrival at the registers, which the
  # constraints measure only on propagated clocks. Before the clocks are
  # propagated they count from the ideal edge, which put hold at the sampler
  # registers 2.4 ns short, by the latency of both trees.
  if {$stage eq "final"} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
  }
  read_sdc $sdc_dir/etdc_top.$mode.sdc
  foreach extra [setting FLAT_EXTRA_SDC {}] {
    read_sdc $extra
  }
  if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
  }

  set report $out_dir/$mode.$corner.rpt
  report_parasitic_annotation > $report
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report

  set row [list $mode $corner]
  foreach path_delay {max min} {
    set worst [worst_slack -$path_delay]
    set total [total_negative_slack -$path_delay]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
      puts "FLAT TIMING FAIL: no $path_delay slack for $mode at $corner"
      exit 1
    }
    lappend row $worst $total
  }

  # Paths that start or end at a port are kept apart. Their delays count from
  # the mean clock arrival at the registers, which the sign-off run of each
  # level takes over its own registers. Here the mean is over both levels, a
  # reference that neither level's budgets use.
  foreach path_delay {max min} {
    set ends [find_timing_paths -path_delay $path_delay -group_path_count $path_limit \
                -endpoint_path_count 1 -sort_by_slack]
    set inner ""
    set outer ""
    foreach end $ends {
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      if {[llength [get_ports -quiet $from]] || [llength [get_ports -quiet $to]]} {
        if {$outer eq "" || $slack < $outer} {
          set outer $slack
        }
      } elseif {$inner eq "" || $slack < $inner} {
        set inner $slack
      }
    }
    if {$inner eq ""} {
      puts "FLAT TIMING FAIL: no path between registers among the worst $path_limit of each group, $path_delay, $mode at $corner"
      exit 1
    }
    if {$outer eq ""} {
      set outer -
    }
    lappend row $inner $outer
  }
  set stream [open $out_dir/$mode.$corner.row w]
  puts $stream $row
  close $stream
  exit 0
}

# ------------------------------------------------------------------------------
# Nets across the partitions' edges
# ------------------------------------------------------------------------------

# SPEF lines are split on white space, never taken as Tcl lists, so that the
# backslashes of escaped names stay.

# spef_read FILE KEEP: the header, the name map and the D_NETs that KEEP takes
proc spef_read {file keep} {
  set stream [open $file]
  set header {}
  set names [dict create]
  set nets {}
  set section head
  while {[gets $stream line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP*} { set section map; continue }
      {\*PORTS*}    { set section ports; continue }
      {\*D_NET *}   { set section net; set lines [list $line]; continue }
    }
    switch $section {
      head {
        if {[string match {\*[A-Z]*} $line]} {
          lappend header $line
        }
      }
      map {
        if {[scan $line {%s %s} key value] == 2} {
          dict set names $key $value
        }
      }
      net {
        lappend lines $line
        if {[string match {\*END*} $line]} {
          if {[{*}$keep $lines $names]} {
            lappend nets $lines
          }
          set section skip
        }
      }
    }
  }
  close $stream
  return [list $header $names $nets]
}

proc spef_name {names token} {
  if {[regexp {^(\*[0-9]+)(:.*)?$} $token -> key rest] && [dict exists $names $key]} {
    return [dict get $names $key]$rest
  }
  return $token
}

# conn_pins LINES NAMES: {kind pin direction ...} of the *CONN section
proc conn_pins {lines names} {
  set pins {}
  foreach line [lrange $lines 2 end] {
    if {![string match {\*[IP] *} $line]} {
      break
    }
    lassign [regexp -all -inline {\S+} $line] kind pin direction
    lappend pins $kind [spef_name $names $pin] $direction
  }
  return $pins
}

proc has_port {lines names} {
  expr {"*P" in [conn_pins $lines $names]}
}

proc touches_partition {lines names} {
  foreach {kind pin direction} [conn_pins $lines $names] {
    if {$kind eq "*I" && [lindex [split $pin :] 0] in $::partitions} {
      return 1
    }
  }
  return 0
}

# node_name: a node of one level's D_NET OWN named in the top. Inner nodes are
# renumbered under NET, and a partition's port becomes its pin JUNCTION:port.
proc node_name {names token own prefix junction offset net} {
  if {[string equal -length [string length $own:] $own: $token]} {
    return $net:[expr {[string range $token [string length $own:] end] + $offset}]
  }
  set name [spef_name $names $token]
  if {[string first : $name] >= 0} {
    return $prefix$name
  }
  if {$junction ne ""} {
    return $junction:$name
  }
  return $name
}

# net_parts LINES NAMES PREFIX JUNCTION OFFSET NET SCALE: {conn caps res
# total}, capacitance and resistance multiplied by the two factors in SCALE. A
# coupling capacitance goes to ground at this net's node, as read_spef does
# without -keep_capacitive_coupling.
proc net_parts {lines names prefix junction offset net scale} {
  lassign $scale farads ohms
  lassign [regexp -all -inline {\S+} [lindex $lines 0]] - own total
  set total [expr {$total * $farads}]
  set local [dict create]
  set conn {}
  set caps [dict create]
  set res {}
  set section ""
  foreach line [lrange $lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      *CONN { set section conn; continue }
      *CAP  { set section cap; continue }
      *RES  { set section res; continue }
      *END  { break }
    }
    switch $section {
      conn {
        lassign $fields kind token direction
        dict set local $token 1
        if {$junction eq "" || $kind eq "*I"} {
          lappend conn [list $kind [node_name $names $token $own $prefix $junction $offset $net] $direction]
        }
      }
      cap {
        set node ""
        foreach token [lrange $fields 1 end-1] {
          if {[dict exists $local $token] || [string equal -length [string length $own:] $own: $token]} {
            set node [node_name $names $token $own $prefix $junction $offset $net]
            break
          }
        }
        if {$node eq ""} {
          error "no node of $net in '$line'"
        }
        set value [expr {[lindex $fields end] * $farads}]
        if {[dict exists $caps $node]} {
          set value [expr {[dict get $caps $node] + $value}]
        }
        dict set caps $node $value
      }
      res {
        lassign $fields index from to value
        lappend res [list [node_name $names $from $own $prefix $junction $offset $net] \
                          [node_name $names $to $own $prefix $junction $offset $net] [expr {$value * $ohms}]]
      }
    }
  }
  return [list $conn $caps $res $total]
}

proc spef_unit {header key} {
  array set prefixes {F 1e-15 P 1e-12 N 1e-9 U 1e-6 K 1e3 {} 1}
  set line [lsearch -inline -glob $header "\\*$key *"]
  if {![regexp {^\S+\s+(\S+)\s+([FPNUK]?)(F|OHM)$} [string toupper $line] -> value prefix]} {
    error "no *$key in the SPEF header"
  }
  expr {$value * $prefixes($prefix)}
}

# stitch_spef PARTITION_SPEF TOP_SPEF OUT: every net of the top that reaches
# a partition's pin, as one D_NET with the partition's side of the net at each
# such pin
proc stitch_spef {partition_spef top_spef out} {
  lassign [spef_read $partition_spef has_port] inner_header inner_names inner_nets
  set inner [dict create]
  foreach lines $inner_nets {
    foreach {kind pin direction} [conn_pins $lines $inner_names] {
      if {$kind eq "*P"} {
        dict set inner [string map {\\ {}} $pin] $lines
      }
    }
  }
  lassign [spef_read $top_spef touches_partition] header names nets

  # Values are written in the top's units
  set scale {}
  foreach key {C_UNIT R_UNIT} {
    lappend scale [expr {[spef_unit $inner_header $key] / [spef_unit $header $key]}]
  }

  set stream [open $out w]
  foreach line $header {
    if {[string match {\*DESIGN *} $line]} {
      set line {*DESIGN "etdc_top"}
    }
    puts $stream $line
  }
  puts $stream ""
  foreach lines $nets {
    set net [spef_name $names [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 1]]
    set parts [list [net_parts $lines $names "" "" 0 $net {1.0 1.0}]]
    set offset 0
    foreach {kind pin direction} [conn_pins $lines $names] {
      lassign [split $pin :] instance port
      set port [string map {\\ {}} $port]
      if {$kind eq "*I" && $instance in $::partitions && [dict exists $inner $port]} {
        incr offset 1000000
        lappend parts [net_parts [dict get $inner $port] $inner_names $instance/ $instance $offset $net $scale]
      }
    }

    set conn {}
    set caps [dict create]
    set res {}
    set total 0.0
    foreach part $parts {
      lassign $part part_conn part_caps part_res part_total
      lappend conn {*}$part_conn
      dict for {node value} $part_caps {
        if {[dict exists $caps $node]} {
          set value [expr {[dict get $caps $node] + $value}]
        }
        dict set caps $node $value
      }
      lappend res {*}$part_res
      set total [expr {$total + $part_total}]
    }

    puts $stream "*D_NET $net $total\n*CONN"
    foreach entry $conn {
      puts $stream [join $entry]
    }
    puts $stream "*CAP"
    set index 0
    dict for {node value} $caps {
      puts $stream "[incr index] $node $value"
    }
    puts $stream "*RES"
    set index 0
    foreach entry $res {
      puts $stream "[incr index] [join $entry]"
    }
    puts $stream "*END\n"
  }
  close $stream
}

# ------------------------------------------------------------------------------
# Driver
# ------------------------------------------------------------------------------

# The script runs from the project root in sta. Each estimate, and each mode
# at each corner, is a session of its own that runs this script again, since a
# session holds one corner and one mode's constraints.
file mkdir $out_dir
set failed 0

# run_sessions {{LOG EXECUTABLE {NAME VALUE ...}} ...}
proc run_sessions {sessions} {
  global jobs time_limit failed
  set script [file normalize [info script]]
  while {[llength $sessions]} {
    set running {}
    foreach session [lrange $sessions 0 [expr {$jobs - 1}]] {
      lassign $session log executable settings
      foreach {name value} $settings {
        set ::env($name) $value
      }
      lappend running $log [open |[list timeout $time_limit $executable -no_splash -exit $script >& $log] w]
    }
    set sessions [lrange $sessions $jobs end]
    foreach {log pipe} $running {
      if {[catch {close $pipe} message]} {
        puts "session failed, see $log: [lindex [split $message \n] 0]"
        incr failed
      }
    }
  }
}

set sta_executable [info nameofexecutable]

# Parasitics
if {$stage eq "placed"} {
  require [list $def(etdc_part) $def(etdc_top) $netlist(etdc_part) $netlist(etdc_top)]
  foreach level {etdc_part etdc_top} {
    file delete $spef($level,slow)
  }
  run_sessions [list \
    [list $out_dir/etdc_part.estimate.log openroad {FLAT_STEP estimate FLAT_LEVEL etdc_part}] \
    [list $out_dir/etdc_top.estimate.log  openroad {FLAT_STEP estimate FLAT_LEVEL etdc_top}]]
}
set inputs [list $netlist(etdc_part) $netlist(etdc_top)]
foreach corner $corners {
  lappend inputs $spef(etdc_part,$corner) $spef(etdc_top,$corner)
}
require $inputs

# Edge nets
set joined {}
foreach corner $corners {
  set pair [list $spef(etdc_part,$corner) $spef(etdc_top,$corner)]
  if {[dict exists $joined $pair]} {
    file copy -force [dict get $joined $pair] $spef(edges,$corner)
  } elseif {[catch {stitch_spef {*}$pair $spef(edges,$corner)} message]} {
    puts "FLAT TIMING FAIL: nets across the partitions' edges at $corner: $message"
    exit 1
  }
  dict set joined $pair $spef(edges,$corner)
}

# Modes and corners
set sessions {}
foreach mode $modes {
  require [list $sdc_dir/etdc_top.$mode.sdc]
  foreach corner $corners {
    file delete $out_dir/$mode.$corner.row
    lappend sessions [list $out_dir/$mode.$corner.log $sta_executable \
                        [list FLAT_STEP time FLAT_MODE $mode FLAT_CORNER $corner]]
  }
}
run_sessions $sessions

proc fixed {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

# Table
puts "Flat timing of etdc_top with u_part0..u_part3, $stage netlists, parasitics $parasitics"
puts "Judged: the worst setup and hold between registers and macros; paths at ports are listed, and the"
puts "sign-off run of each level judges them against its own budgets."
puts [format "%-9s %-6s %10s %10s %10s %10s | %10s %10s %10s %10s" mode corner \
        "setup WNS" "setup TNS" "hold WNS" "hold TNS" "reg setup" "reg hold" "port setup" "port hold"]
set negative 0
foreach mode $modes {
  foreach corner $corners {
    set row_file $out_dir/$mode.$corner.row
    if {![file isfile $row_file]} {
      puts [format "%-9s %-6s %s" $mode $corner "no result"]
      incr failed
      continue
    }
    set stream [open $row_file]
    lassign [read -nonewline $stream] row_mode row_corner setup_worst setup_total hold_worst hold_total \
      setup_inner setup_outer hold_inner hold_outer
    close $stream
    set marks ""
    if {$setup_inner < 0 || $hold_inner < 0} {
      set marks "  negative"
      incr negative
    }
    puts [format "%-9s %-6s %10.3f %10.3f %10.3f %10.3f | %10.3f %10.3f %10s %10s%s" $mode $corner \
            $setup_worst $setup_total $hold_worst $hold_total $setup_inner $hold_inner \
            [fixed $setup_outer] [fixed $hold_outer] $marks]
  }
}

# Annotation of the first session
set first $out_dir/[lindex $modes 0].[lindex $corners 0].rpt
if {[file isfile $first]} {
  set stream [open $first]
  puts "Parasitics: [join [lrange [split [read $stream] \n] 0 1] { }]"
  close $stream
}

if {$failed || $negative} {
  puts "FLAT TIMING FAIL: $failed failed sessions or missing results, $negative with negative slack"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
