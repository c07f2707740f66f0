# ==============================================================================
# etdc_top-extra.toml    Top-level DRC with the kit's extra rules
# ==============================================================================

include  = "signoff/etdc_top.common.toml"
name     = "etdc_top-extra"
patience = 6

[decks]
extra_rules = true
