# ==============================================================================
# synth.tcl    Synthesis of one level at the slow corner
# ==============================================================================

set top    $env(SYNTH_TOP)
set output $env(SYNTH_OUT)
set kit    $env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $output

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units, and the macros' views come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view $env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Scan flops are left to the physical flow, which swaps them in after the
# floorplan. Latches, delay cells and three-state drivers serve no function
# here, and clock gates come only from the RTL wrapper (sg13g2_slgcp_1).
set_dont_use {
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_dfrbp_2
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)

# Registers keep their names and polarity, so that equivalence and the RTL
# comparison at sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources [list -top $top]
foreach block $env(SYNTH_BLACKBOX) {
    lappend sources -blackbox $block
}
foreach setting $env(SYNTH_PARAMETERS) {
    lappend sources -parameter $setting
}
read_rtl {*}$sources {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The estimate keeps one required time for each pin, so a crossing bound on a
# ring register that also takes a port path reads as a miss of the whole
# clock. Synthesis cuts the crossings, which hold only synchronizers and
# words held by handshakes; layout and sign-off keep their bounds.
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {[get_name $launch] ne [get_name $capture]} {
            set_false_path -from $launch -to $capture
        }
    }
}

# Synthesis builds just fast enough for its own estimate, so it takes a late
# derate 5% above the one of layout and sign-off, for about 1% of area.
set_timing_derate -late 1.10 -cell_delay

# Paths into the macros' falling-edge registers lose about a tenth of the
# clock tree's latency to derates in layout, which the estimate leaves out.
set core [get_clocks -quiet core_clk]
if {[llength $core]} {
    set_clock_uncertainty -setup -rise_from $core -fall_to $core 0.3
}

# Clock gates and clock muxes stay as the wrappers place them, also where an
# enable is constant.
set wrapped [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_1 || ref_name =~ sg13g2_mux2_2"]
if {[llength $wrapped]} {
    set_dont_touch $wrapped
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort high -stages $output/stages

write_netlist $output/$top.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                  > $output/results.txt
report_cell_usage               > $output/cells.txt
report_design_area              > $output/area.txt
report_estimate -path_count 4   > $output/estimate.txt
report_checks -path_count 20    > $output/paths.txt
report_check_types -violators   > $output/electrical.txt
report_self_check               > $output/self_check.txt

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

# Buffers and ties are counted apart, as layout rebuilds them.
set cells     [get_cells *]
set buffers   [get_cells -filter "is_buffer == true" *]
set ties      [get_cells -filter "ref_name =~ sg13g2_tie*" *]
set macros    [get_cells -filter "is_macro == true" *]
set registers {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        lappend registers $cell
    }
}
# Black boxes without a view have no area.
set area 0.0
foreach cell $cells {
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
}

set counts [open $output/counts.txt w]
puts $counts [format "%-10s %10d" cells     [llength $cells]]
puts $counts [format "%-10s %10d" buffers   [llength $buffers]]
puts $counts [format "%-10s %10d" ties      [llength $ties]]
puts $counts [format "%-10s %10d" logic     [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]]
puts $counts [format "%-10s %10d" registers [llength $registers]]
puts $counts [format "%-10s %10d" macros    [llength $macros]]
puts $counts [format "%-10s %10.1f" area      $area]
close $counts
