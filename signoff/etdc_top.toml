# ==============================================================================
# etdc_top.toml    Sign-off configuration of the top level
# ==============================================================================

include = "signoff/etdc_top.common.toml"

# With the extra rules the top's DRC had not finished after 37 minutes (run
# SO1-T), so the top runs the main rules, as a release run does above 10,000
# cells. The partition runs both sets, and etdc_top-extra.toml runs the extra
# rules once on the top's release GDS.
[decks]
extra_rules = false
