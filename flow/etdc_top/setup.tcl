# ==============================================================================
# setup.tcl    Top-level settings by stage of the flow
# ==============================================================================

set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_views  [list $::env(PNR_PART_VIEWS)/etdc_part.lef $::env(PNR_PART_VIEWS)/etdc_part_CORNER.lib]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set target_utilization  0.52
set aspect_ratio        2.5
set die_area_goal       7960000
set core_margin_x       10.08
set core_margin_y       11.34
set partition_master    etdc_part
set partition_gap       30.0
set keepout_share       0.10
set keepout_gap         30.0
set link_band           3.78
set column_gap          30.0
set sampler_band        15.12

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
set north_band          60.48
set top_strap_width     12.0
set top_strap_gap       5.0
set stack_columns       8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers       Metal1-Metal5
set clock_layers        Metal2-Metal5
set placement_density   0.62
set placement_seed      1
set dont_use_cells      {sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp}
set slew_margin         20
set port_buffer_cell    sg13g2_buf_2

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set reset_pins             {RESET_B SET_B}
set tree_least_loads       32
set tree_leaf_buffer       sg13g2_buf_8
set tree_branch_buffer     sg13g2_buf_16
# Repeaters on the tree's branches across the die, whose loads can lie
# 3 mm from their driver
set tree_repeat_distance   400.0
set repair_corners         {slow fast}
set hold_margin            0.1
# In shift mode tck clocks both ends of a crossing, and the ring's capture
# acknowledge reached its synchronizer 57 ps inside the fast corner's hold
# window on the 5:2 outline (release attempt R3).
set crossing_delay_cell    sg13g2_dlygate4sd3_1
# A setup margin of 0.1 ns in the repairs before routing left the partition
# at -0.33 ns on extracted wires, against -0.04 ns without.
set repair_setup_margin    0.0
# The sign-off reads the slow corner at about 11% over the nominal extraction,
# which cost one wire-heavy path of the merge 0.42 ns (run R5). At 0.35 ns it
# missed by 0.037 ns; nine endpoints lie under 0.6 ns on the nominal wires.
set routed_setup_margin    0.6

# ------------------------------------------------------------------------------
# Spare cells and decap
# ------------------------------------------------------------------------------

# A group spreads over about 40 um of its row, so the grid is 80 um for
# every cell to lie within 100 um of all members (at 90 um one lay at 100.2).
set spare_pitch         80.0
# Groups are fixed on legal sites before the cells around them are
# legalized, because the packed sampler rows spread a group over 110 um.
set spare_firm          1
set spare_cells         {sg13g2_dfrbpq_1 sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1
                         sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1}
set spare_tie           sg13g2_tielo
set spare_tie_pin       L_LO
set spare_tie_fanout    8
set decap_cells         {sg13g2_decap_8 sg13g2_decap_4}
set decap_share         0.07
set decap_square        100.0
# Rows that cover a tenth of a square count it, as in the decap check
set decap_every_square  1
set decap_least_rows    0.1
set filler_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Metal2 is crowded by pin access and Metal3 by the channel mouths, so both
# keep more of their tracks free in the global route than the upper layers.
# At 0.65 and 0.5 the partition's route ran over the reserve on 1,870 gcell
# edges, at 0.3 on 549.
set routing_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set mouth_layers        {Metal3 Metal5}
set diode_cell          sg13g2_antennanp
set diode_cell_pin      A
set edge_diodes         blocks
set antenna_margin      30

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set setup_uncertainty   0.2
set hold_uncertainty    0.05
set derate_late         1.05
set derate_early        0.95
