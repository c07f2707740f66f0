# ==============================================================================
# etdc_part.limits.toml    Partition limits of the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 32000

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
# Power and routing
# ------------------------------------------------------------------------------

# The 2% static drop at 1.25 times peak power is shared with the top, which
# takes 1.0% of the 1.6% allowed at the workload's own power.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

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

# Both clock pins carry the test clock during scan shift.
[[timing.clock]]
name      = ["core_clk", "ring_clk"]
modes     = ["shift"]
period_ns = 40.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Outline at RTL freeze: the rows at 46% utilization with the four banks,
# their halos and channels (878.40 x 1,391.04 um).
[[goal]]
figure = "die_area_um2"
max    = 1222000
