# ==============================================================================
# eco_synth.tcl    Patched top mapped onto the spare cells' kinds
# ==============================================================================

# The netlist serves only as the source of the change's logic: the ECO copies
# the cones of new and changed registers from it onto spare cells, so every
# gate must be of a kind that a spare group holds.
set top    $env(SYNTH_TOP)
set output $env(SYNTH_OUT)
set kit    $env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $output

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view $env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set_dont_use -quiet sg13g2_*
unset_dont_use $env(SYNTH_KINDS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_thread_count $env(SYNTH_THREADS)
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
read_rtl {*}$sources {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

set wrapped [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_1 || ref_name =~ sg13g2_mux2_2"]
if {[llength $wrapped]} {
    set_dont_touch $wrapped
}

synthesize -effort high
write_netlist $output/$top.v
report_cell_usage > $output/cells.txt
