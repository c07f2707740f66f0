# ==============================================================================
# etdc_top-extra.toml    Top-level DRC with the kit's extra rules
# ==============================================================================

include  = "signoff/etdc_top.common.toml"
name     = "etdc_top-extra"
patience = 6
design   = "design.json"

# The top's final GDS
[files]
synth = "$synth_dir/etdc_top/etdc_top.v"
def   = "$pnr_dir/etdc_top/final.def"
gds   = "$pnr_dir/etdc_top/final.gds"

[decks]
extra_rules = true

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Each mode adds the change's own exceptions, which the plan writes by the
# names of the spare cells that it takes: the paths from the full-frame count
# to its next value and saturation flag take two cycles, because a count
# follows the previous one by at least a frame of 256 cycles, which an RTL
# assertion of the patched design checks in every run of the bench.
[[mode]]
name = "func"
sdc  = ["constraints/etdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/etdc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/etdc_top.capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/etdc_top.mbist.sdc"]
