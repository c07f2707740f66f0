# ==============================================================================
# views.tcl    Abstract and timing view of a placed block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(PNR_STAGE)
set views_dir $results_dir

load_stage $stage

# A driving cell from the slow library would be counted into every arc of the
# view at every corner, so the view is written without one.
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

# A view of the routed block counts its own tree and extracted wires.
if {[info exists ::env(PNR_SPEF)]} {
  set ::clock_tree_built 1
}
read_constraints $view_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PNR_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$cell_corner($corner) -cell_name $block \
  $views_dir/${block}_$corner.lib

if {[info exists ::env(PNR_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
}
