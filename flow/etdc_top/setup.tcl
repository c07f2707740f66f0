# ==============================================================================
# setup.tcl    Top-level settings by stage of the flow
# ==============================================================================

set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_views  [list $::env(PNR_PART_VIEWS)/etdc_part.lef $::env(PNR_PART_VIEWS)/etdc_part_CORNER.lib]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set target_utilization  0.52
set core_margin_x       10.08
set core_margin_y       11.34
set partition_master    etdc_part
set partition_gap       30.0
set keepout_share       0.10
set keepout_gap         30.0
set link_band           15.12

set fifo_master         RM_IHPSG13_1P_256x64_c2_bm_bist
set fifo_halo           10.0
set fifo_gap            20.16

set pin_layer           Metal2
set west_pin_groups {
  {tck trst_n tms tdi tdo tdo_en}
  {ring_clk ring_rst_n ring_din ring_shift ring_update ring_capture ring_dout}
  {core_clk core_rst_n frm_start}
  {test_mode scan_en scan_in* scan_out*}
}
set east_pin_groups {
  {rdo_ready rdo_valid rdo_data*}
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains         4
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_exclude        {*u_tap.*}
set sync_first_stage    {stage_q\\?\[0\\?\]}
set scan_band           30.0
set lockup_latch        sg13g2_dllrq_1
set tie_high            sg13g2_tiehi
set tie_low             sg13g2_tielo
set scan_out_buffer     sg13g2_buf_2
set partition_chains    4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.44
set bus_layer           TopMetal1
set strap_layer         TopMetal2
set fifo_strap_layer    Metal5
set fifo_strap_tracks   4
set fifo_strap_pitch    29.4
set supply_taps         5
set tap_length          10.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers       Metal1-Metal5
set clock_layers        Metal2-Metal5
set placement_density   0.62
set placement_seed      1
set dont_use_cells      {sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp}
set slew_margin         20

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer      sg13g2_buf_16
set clock_cluster_size     8
set clock_cluster_diameter 60.0
set clock_buffer_distance  100.0
set hold_margin            0.1

# ------------------------------------------------------------------------------
# Routing estimate
# ------------------------------------------------------------------------------

set routing_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set mouth_layers        {Metal3 Metal5}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set setup_uncertainty   0.2
set hold_uncertainty    0.05
set derate_late         1.05
set derate_early        0.95
