# ==============================================================================
# etdc_top.mbist.sdc    Top level, memory BIST at core speed
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# BIST runs in functional mode: both test controls are held low, and the
# macros' BIST ports are timed at core speed like their functional ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 7.14 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
create_clock -name tck      -period 40.0 [get_ports tck]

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
# core_clk: sampler, frame start and readout
# ------------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 2.5 [get_ports smp_data*]
set_input_delay  {*}$core -min 0.1 [get_ports smp_data*]
set_input_delay  {*}$core -max 3.6 [get_ports {frm_start rdo_ready}]
set_input_delay  {*}$core -min 0.1 [get_ports {frm_start rdo_ready}]
set_output_delay {*}$core -max 3.9 [get_ports {rdo_data* rdo_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {rdo_data* rdo_valid}]

# ------------------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 20.0 [get_ports {ring_din ring_shift ring_update ring_capture}]
set_input_delay  {*}$ring -min 0.1  [get_ports {ring_din ring_shift ring_update ring_capture}]
set_output_delay {*}$ring -max 20.0 [get_ports ring_dout]
set_output_delay {*}$ring -min 0.0  [get_ports ring_dout]

# ------------------------------------------------------------------------------
# tck: TAP
# ------------------------------------------------------------------------------

set test [at_mean_arrival tck]

set_input_delay  {*}$test -max 10.0 [get_ports {tms tdi}]
set_input_delay  {*}$test -min 0.1  [get_ports {tms tdi}]

# tdo and tdo_en leave falling-edge registers, so they have half a cycle
# less than the budget suggests.
set_output_delay {*}$test -max 10.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0.0  [get_ports {tdo tdo_en}]

# ------------------------------------------------------------------------------
# tck: scan ports
# ------------------------------------------------------------------------------

set_input_delay  {*}$test -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$test -min 0.1  [get_ports scan_in*]
set_output_delay {*}$test -max 10.0 [get_ports scan_out*]
set_output_delay {*}$test -min 0.0  [get_ports scan_out*]

# The chains carry data only in shift mode, at tck, but here their registers
# and the partitions' chain pins run on core_clk. The port paths keep the
# shift period less the budget as their bound, and no hold check, since the
# tester moves scan_in and strobes scan_out only in shift mode.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 30.0 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The raw resets reach only the reset synchronizers and the partitions' reset
# pins, which synchronize them again, so one core cycle bounds them.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n trst_n}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Ring updates and captures cross by toggle handshakes. The held words must
# settle within one core cycle, ahead of the two synchronizer stages.
set_max_delay  7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay  7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The MBIST request and its status cross between tck and the core by the same
# kind of handshake, with the same bound.
set_max_delay  7.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay  7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
