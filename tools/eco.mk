# ==============================================================================
# eco.mk    Synthesis of the metal-only change, run by gatesyn
# ==============================================================================

# The patched top at full synthesis, which the sign-off of the changed top
# compares with, and the same RTL in the spare cells' kinds alone, from
# which the change takes its logic. Both need the partition's timing view,
# so they are made from a make that starts once the view exists.
ECO_SYNTH       := $(ECO_DIR)/synth/etdc_top
ECO_SPARE_SYNTH := $(ECO_DIR)/spare_synth

$(ECO_SYNTH)/etdc_top.v: $(ECO_DESIGN) $(SYNTH_TOOL_INPUTS) $(TOP_SYNTH_SDC) $(PART_LIB)
	@mkdir -p $(@D)
	$(call synthesize,etdc_top,$(ECO_RTL),$(TOP_SYNTH_SDC),etdc_part,$(PART_LIB),,$(@D))
	@cat $(@D)/counts.txt

$(ECO_SPARE_SYNTH)/etdc_top.v: $(ECO_DESIGN) tools/eco_synth.tcl $(TOP_SYNTH_SDC) $(PART_LIB)
	@mkdir -p $(@D)
	SYNTH_TOP=etdc_top SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(TOP_SYNTH_SDC) \
	SYNTH_BLACKBOX=etdc_part SYNTH_BLOCK_LIBS="$(PART_LIB)" SYNTH_THREADS=$(THREADS) SYNTH_KINDS="$(SPARE_KINDS) \
	sg13g2_buf_1 sg13g2_tielo sg13g2_tiehi" gatesyn tools/eco_synth.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)/etdc_top.v
