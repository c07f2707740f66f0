# ==============================================================================
# picture.tcl    Picture of a saved stage
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(PNR_STAGE)
set image_dir $results_dir/images
file mkdir $image_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach {lef lib} $block_views {
  read_lef $lef
}
read_def [stage_file $stage def]

set die [[ord::get_db_block] getDieArea]
set span [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$span / 1600.0}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution $resolution $image_dir/$stage.png
