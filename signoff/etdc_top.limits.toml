# ==============================================================================
# etdc_top.limits.toml    Top-level limits of the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# ------------------------------------------------------------------------------
# Power, routing and fill
# ------------------------------------------------------------------------------

# The 2% static drop at 1.25 times peak power is shared with the partitions,
# which take 0.6% of the 1.6% allowed at the workload's own power.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name      = ["core_clk"]
modes     = ["func", "capture", "mbist"]
period_ns = 7.14

[[timing.clock]]
name      = ["ring_clk"]
modes     = ["func", "capture", "mbist"]
period_ns = 50.0

[[timing.clock]]
name      = ["tck"]
modes     = ["func", "shift", "capture", "mbist"]
period_ns = 40.0

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name     = ["smp_data"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.1, 2.5]

[[timing.port]]
name      = ["rdo_data", "rdo_valid"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 3.9]

[[timing.port]]
name     = ["rdo_ready"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.1, 3.6]

[[timing.port]]
name     = ["ring_din", "ring_shift", "ring_update", "ring_capture"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.1, 20.0]

[[timing.port]]
name      = ["ring_dout"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 20.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Readout throughput of the workload run, in events a cycle.
[[goal]]
figure = "bench_readout_events_per_cycle"
min    = 1.99

# Outline at RTL freeze: the top's rows at 52% utilization, the two FIFO
# SRAMs, the partition row and the keep-out. A 5:2 outline fits within it.
[[goal]]
figure = "die_area_um2"
max    = 7960000
