# ==============================================================================
# etdc_part.mbist.sdc    Partition, memory BIST at core speed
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
# core_clk: sampler pins
# ------------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 3.0 [get_ports smp_data*]
set_input_delay  {*}$core -min 0.1 [get_ports smp_data*]

# ------------------------------------------------------------------------------
# core_clk: frame start, event port, photon counts and MBIST
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 3.5 [get_ports {frm_start evt_credit mbist_start}]
set_input_delay  {*}$core -min 0.1 [get_ports {frm_start evt_credit mbist_start}]
set_output_delay {*}$core -max 3.5 [get_ports {evt_valid evt_data* evt_keep* evt_frame_end}]
set_output_delay {*}$core -min 0.0 [get_ports {evt_valid evt_data* evt_keep* evt_frame_end}]
set_output_delay {*}$core -max 3.5 [get_ports {pht_count* pht_start pht_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {pht_count* pht_start pht_valid}]
set_output_delay {*}$core -max 3.5 [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail*}]

# ------------------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 25.0 [get_ports {ring_din ring_shift ring_update ring_capture}]
set_input_delay  {*}$ring -min 0.1  [get_ports {ring_din ring_shift ring_update ring_capture}]
set_output_delay {*}$ring -max 25.0 [get_ports ring_dout]
set_output_delay {*}$ring -min 0.0  [get_ports ring_dout]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains carry no data in this mode, but their ports stay timed with the
# budgets of the layout, so that the first falling-edge registers keep half
# a core cycle.
set_input_delay  {*}$core -max 1.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.1 [get_ports scan_in*]
set_output_delay {*}$core -max 3.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The raw resets reach only the reset synchronizers, so one core cycle bounds
# them.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Ring updates and captures cross by toggle handshakes. The held words must
# settle within one core cycle, ahead of the two synchronizer stages.
set_max_delay  7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay  7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
