# ==============================================================================
# etdc_part.shift.sdc    Partition, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode with scan enable high: the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock pins carry tck from the top's clock muxes, so they form one
# clock and the chains may pass between the two trees.
create_clock -name tck -period 40.0 [get_ports {core_clk ring_clk}]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010 [all_outputs]

# ------------------------------------------------------------------------------
# tck: scan ports
# ------------------------------------------------------------------------------

set test [at_mean_arrival tck]

set_input_delay  {*}$test -max 15.0 [get_ports scan_in*]
set_input_delay  {*}$test -min 0.1  [get_ports scan_in*]
set_output_delay {*}$test -max 15.0 [get_ports scan_out*]
set_output_delay {*}$test -min 0.0  [get_ports scan_out*]

# ------------------------------------------------------------------------------
# tck: sampler, frame start, event port, photon counts and MBIST
# ------------------------------------------------------------------------------

set_input_delay  {*}$test -max 15.0 [get_ports smp_data*]
set_input_delay  {*}$test -min 0.1  [get_ports smp_data*]
set_input_delay  {*}$test -max 20.0 [get_ports {frm_start evt_credit mbist_start}]
set_input_delay  {*}$test -min 0.1  [get_ports {frm_start evt_credit mbist_start}]
set_output_delay {*}$test -max 20.0 [get_ports {evt_valid evt_data* evt_keep* evt_frame_end}]
set_output_delay {*}$test -min 0.0  [get_ports {evt_valid evt_data* evt_keep* evt_frame_end}]
set_output_delay {*}$test -max 20.0 [get_ports {pht_count* pht_start pht_valid}]
set_output_delay {*}$test -min 0.0  [get_ports {pht_count* pht_start pht_valid}]
set_output_delay {*}$test -max 20.0 [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$test -min 0.0  [get_ports {mbist_done mbist_fail*}]

# ------------------------------------------------------------------------------
# tck: register ring
# ------------------------------------------------------------------------------

set_input_delay  {*}$test -max 15.0 [get_ports {ring_shift ring_update ring_capture}]
set_input_delay  {*}$test -min 0.1  [get_ports {ring_shift ring_update ring_capture}]
set_input_delay  {*}$test -max 20.0 [get_ports ring_din]
set_input_delay  {*}$test -min 0.1  [get_ports ring_din]
set_output_delay {*}$test -max 20.0 [get_ports ring_dout]
set_output_delay {*}$test -min 0.0  [get_ports ring_dout]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The synchronizers are bypassed, so the raw resets reach every register. The
# tester moves them only while the clocks are stopped, so they get 20 ns.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
