# ==============================================================================
# etdc_top.toml    Sign-off configuration of the top level of release 1.1
# ==============================================================================

# The top as release 1.1 left it, which release 1.2 keeps as the base of its
# metal-only change. The own checks and their faults now judge the top that
# ships, so they stand in etdc_top-eco1.toml.
include = "signoff/etdc_top.common.toml"
design  = "design.json"

[files]
synth = "$synth_dir/etdc_top/etdc_top.v"
def   = "$pnr_dir/etdc_top/final.def"
gds   = "$pnr_dir/etdc_top/final.gds"

# With the extra rules the top's DRC had not finished after 37 minutes (run
# SO1-T), so the top runs the main rules, as a release run does above 10,000
# cells. The partition runs both sets, and etdc_top-extra.toml runs the extra
# rules once on the top's release GDS.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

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
