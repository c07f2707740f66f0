# ==============================================================================
# etdc_top-extra.toml    Top-level DRC with the kit's extra rules
# ==============================================================================

include  = "signoff/etdc_top.common.toml"
name     = "etdc_top-extra"
patience = 6
design   = "build/eco/design.json"

# The GDS of release 1.2, after the metal-only change
[files]
synth = "build/eco/synth/etdc_top/etdc_top.v"
def   = "$pnr_dir/etdc_top_eco/final.def"
gds   = "$pnr_dir/etdc_top_eco/final.gds"

[decks]
extra_rules = true
