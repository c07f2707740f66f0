# ==============================================================================
# etdc_top.shift.sdc    Top level, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode with scan enable high: both clock muxes pass tck, the reset
# synchronizers are bypassed and the TAP is held in reset.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# core_clk and ring_clk are held low by the clock controller and reach only
# the deselected inputs of the clock muxes.
create_clock -name tck -period 40.0 [get_ports tck]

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

set_input_delay  {*}$test -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$test -min 0.1  [get_ports scan_in*]
set_output_delay {*}$test -max 10.0 [get_ports scan_out*]
set_output_delay {*}$test -min 0.0  [get_ports scan_out*]

# ------------------------------------------------------------------------------
# tck: functional and TAP ports
# ------------------------------------------------------------------------------

set_input_delay  {*}$test -max 10.0 [get_ports {smp_data* frm_start rdo_ready}]
set_input_delay  {*}$test -min 0.1  [get_ports {smp_data* frm_start rdo_ready}]
set_input_delay  {*}$test -max 10.0 [get_ports {ring_din ring_shift ring_update ring_capture}]
set_input_delay  {*}$test -min 0.1  [get_ports {ring_din ring_shift ring_update ring_capture}]
set_input_delay  {*}$test -max 10.0 [get_ports {tms tdi}]
set_input_delay  {*}$test -min 0.1  [get_ports {tms tdi}]
set_output_delay {*}$test -max 10.0 [get_ports {rdo_data* rdo_valid ring_dout tdo tdo_en}]
set_output_delay {*}$test -min 0.0  [get_ports {rdo_data* rdo_valid ring_dout tdo tdo_en}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The synchronizers are bypassed, so the raw resets reach every register. The
# tester moves them only while tck is stopped, so they get 20 ns.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n trst_n}]
