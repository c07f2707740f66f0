# ==============================================================================
# eco.mk    Metal-only change of release 1.2, run by gatesyn and laypnr
# ==============================================================================

# The Makefile no longer includes this file. Release 1.2's top was its
# release 1.1 layout changed on spare cells by the rules below, which ran
# from the tree of commit a362c56, where the frozen RTL of release 1.1 and
# the patch eco/full_frames.patch stood apart. The patch is now part of the
# RTL, so these rules are kept as the record of that change only.

# ------------------------------------------------------------------------------
# Settings of the change
# ------------------------------------------------------------------------------

SHIP_TOP    := etdc_top_eco
SIGNOFF_TOP := etdc_top-eco1
ECO_PATCH   := eco/full_frames.patch
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
SPARE_KINDS := sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1

# The patched RTL of a change, with the same waivers. The file list is the
# design's own, taken from the patched tree when it carries one.
ECO_SRC_DESIGN ?= $(firstword $(wildcard $(ECO_SRC)/design.json) design.json)
ECO_RTL        ?= $(addprefix $(ECO_SRC)/,$(call json_field,$(ECO_SRC_DESIGN),files))

lint-eco: eco-src
	$(call lint_run,$(LINT_DIR)/eco,$(ECO_RTL))

# ------------------------------------------------------------------------------
# Metal-only change: patched sources and plan
# ------------------------------------------------------------------------------

# The change's RTL and testbench are a patch on a copy of the frozen sources,
# whose test cases the patched model writes again. The design file that the
# sign-off reads names the copy's files from the project's root.
ECO_FROZEN  := design.json tests/test_model.py $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.py model/*.py)

.PHONY: eco-src eco-plan

eco-src: $(ECO_DESIGN)

$(ECO_DIR)/src.sha: FORCE | $(BUILD)
	@$(call update_stamp,$(ECO_PATCH) $(ECO_FROZEN) scripts/eco_design.py,eco)

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp tests/test_model.py $(ECO_SRC)/tests/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_DIR)/cases.log
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $@

# The plan maps the cones of the new and changed registers of the patched
# netlist in the spare cells' kinds onto the base layout's spare groups.
ECO_LIBS     = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach sram,$(TOP_SRAMS),$(KIT_PLATFORM)/lib/$(sram)_slow_1p08V_125C.lib) \
               $(VIEWS_DIR)/etdc_part_slow.lib

eco-plan: $(ECO_PLAN)

$(ECO_PLAN): scripts/eco_plan.py $(ECO_DIR)/spare_synth/etdc_top.v $(TOP_DIR)/final.def
	@mkdir -p $(ECO_TOP_DIR)/reports
	python3 scripts/eco_plan.py --new $(ECO_DIR)/spare_synth/etdc_top.v \
	    --old $(TOP_DIR)/final.v --def $(TOP_DIR)/final.def \
	    $(foreach lef,$(KIT_LEFS) $(call sram_lefs,$(TOP_SRAMS)) $(VIEWS_DIR)/etdc_part.lef,--lef $(lef)) \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	    --expect 'u_full_frames\..*' --expect 'u_ring\.snapshot_q\[(2[4-9]|3[01])\].*' \
	    --midway 'u_full_frames\.full_far_q.*' \
	    --multicycle 'u_full_frames\.full_frames.*=u_full_frames\.(next_q|saturated_q).*' \
	    --hold-free 'u_full_frames\.next_q.*=u_full_frames\.full_frames.*' \
	    --sdc $(ECO_TOP_DIR)/eco.sdc --plan $@ --report $(ECO_TOP_DIR)/reports/eco_plan.rpt

# The instances of the rebuilt base and of the changed top, against the
# committed digests of release 1.1's layouts
BASE_DIGESTS := $(ECO_DIR)/digest

.PHONY: base-digests check-base-xor

base-digests: | $(BUILD)
	@mkdir -p $(BASE_DIGESTS)
	python3 scripts/base_digest.py --def $(PART_DIR)/final.def --level etdc_part --out $(BASE_DIGESTS)/etdc_part.digest
	python3 scripts/base_digest.py --def $(TOP_DIR)/final.def --level etdc_top --out $(BASE_DIGESTS)/etdc_top.digest
	python3 scripts/base_digest.py --def $(ECO_TOP_DIR)/final.def --level etdc_top \
	    --out $(BASE_DIGESTS)/$(SHIP_TOP).digest --base eco/base/etdc_top.digest

# Every layer below Metal1 of the changed top's GDS against the base's
check-base-xor: | $(BUILD)
	@mkdir -p $(CHECKS_DIR)/base_xor
	$(PNR_LAYOUT) -zz -r scripts/base_xor.py -rd base=$(TOP_DIR)/final.gds -rd eco=$(ECO_TOP_DIR)/final.gds \
	    -rd report=$(CHECKS_DIR)/base_xor/base_xor.rpt -rd threads=$(THREADS)

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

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

# ------------------------------------------------------------------------------
# Top after the metal-only change
# ------------------------------------------------------------------------------

ECO_TOP_DIR := $(PNR_DIR)/$(SHIP_TOP)
ECO_PLAN    := $(ECO_TOP_DIR)/eco_plan.tcl
ECO_SDC     := $(ECO_TOP_DIR)/eco.sdc

# $(call eco_stage,STAGE,SCRIPT): a stage on the base's final database
define eco_stage
	@mkdir -p $(ECO_TOP_DIR)/logs
	PNR_BLOCK=etdc_top PNR_RESULTS=$(ECO_TOP_DIR) PNR_BASE=$(TOP_DIR) PNR_NETLIST=$(PNR_TOP_NETLIST) \
	PNR_SDC=$(PNR_TOP_SDC) PNR_PART_VIEWS=$(VIEWS_DIR) PNR_ECO_PLAN=$(ECO_PLAN) PNR_ECO_SDC=$(ECO_SDC) \
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_TOP_DIR)/logs/$(1).log $(2)
endef

$(ECO_TOP_DIR)/eco_route.odb: flow/etdc_top/eco.tcl $(ECO_PLAN) $(TOP_DIR)/final.odb
	$(call eco_stage,eco,$<)

$(ECO_TOP_DIR)/final.odb: flow/etdc_top/eco_finish.tcl $(ECO_TOP_DIR)/eco_route.odb
	$(call eco_stage,eco_finish,$<)

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v: $(ECO_TOP_DIR)/final.odb ;

# Only metal is filled again. The fill below Metal1 is copied from the base's
# GDS, so that those masks stay release 1.1's.
$(ECO_TOP_DIR)/final.gds: scripts/stream_gds.py scripts/metal_fill.py $(ECO_TOP_DIR)/final.def \
                          $(TOP_DIR)/final.gds $(PART_DIR)/final.gds
	$(call pnr_stream,etdc_top,$(call sram_lefs,$(TOP_SRAMS)) $(VIEWS_DIR)/etdc_part.lef,\
	  $(PART_DIR)/final.gds $(call sram_gds,$(TOP_SRAMS)),-rd open_share=0.8 -rd front=$(TOP_DIR)/final.gds,,$(ECO_TOP_DIR))

$(ECO_TOP_DIR)/images/final.png: flow/lib/picture.tcl $(ECO_TOP_DIR)/final.def
	@mkdir -p $(ECO_TOP_DIR)/images
	QT_QPA_PLATFORM=offscreen PNR_BLOCK=etdc_top PNR_RESULTS=$(ECO_TOP_DIR) PNR_STAGE=final \
	PNR_PART_VIEWS=$(VIEWS_DIR) \
	$(PNR_VIEWER) -threads $(PNR_THREADS) -no_splash -exit \
	  -log $(ECO_TOP_DIR)/logs/picture_final.log flow/lib/picture.tcl

$(ECO_TOP_DIR)/reports/final_cells.done: scripts/spare_reach.py scripts/decap_share.py scripts/layout_def.py \
                                         $(ECO_TOP_DIR)/final.def
	$(call pnr_cells,etdc_top,$(call sram_lefs,$(TOP_SRAMS)) $(VIEWS_DIR)/etdc_part.lef,$(ECO_TOP_DIR))

.PHONY: pnr-top-eco

pnr-top-eco: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/images/final.png $(ECO_TOP_DIR)/reports/final_cells.done
