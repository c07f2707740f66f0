# ==============================================================================
# handoff_views.tcl    Chip-level abstract and timing view of a block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set views_dir [file normalize $::env(PNR_VIEWS_OUT)]
file mkdir $views_dir

load_stage final

# The view is written without driving cells, because a driving cell on the
# clock ports would be counted into every arc of the view.
set source [open $::env(PNR_SDC) r]
set constraints [read $source]
close $source
set view_sdc $views_dir/$block.view.sdc
set target [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target

# Extracted wires of this corner, on the built clock trees
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(PNR_SPEF)

write_timing_model -library_name ${block}_$cell_corner($corner) -cell_name $block \
  $views_dir/${block}_$corner.lib

# The abstract closes every layer that the block uses over the whole die, the
# keep-out included.
if {[info exists ::env(PNR_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
}
