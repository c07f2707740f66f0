# ==============================================================================
# pnr.mk    Layout stages run by laypnr, pictures by openroad
# ==============================================================================

PNR_TOOL         ?= laypnr
PNR_THREADS      ?= 4
PNR_VIEWER       ?= openroad
PNR_DIR          ?= build/pnr
PNR_PART_NETLIST ?= build/synth/etdc_part/etdc_part.v
PNR_PART_SDC     ?= constraints/etdc_part.sdc
PNR_TOP_NETLIST  ?= build/synth/etdc_top/etdc_top.v
PNR_TOP_SDC      ?= constraints/etdc_top.sdc

PART_DIR   := $(PNR_DIR)/etdc_part
TOP_DIR    := $(PNR_DIR)/etdc_top
VIEWS_DIR  := $(PART_DIR)
FLOW_LIB   := $(wildcard flow/lib/*.tcl)

# The placed partition with its chains stitched, for equivalence, the early
# sign-off and the floorplan check in CI
PNR_PART_GPL_DEF := $(PART_DIR)/5_scan_stitch.def
PNR_PART_GPL_V   := $(PART_DIR)/5_scan_stitch.v

# ------------------------------------------------------------------------------
# Invocation
# ------------------------------------------------------------------------------

# $(call pnr_stage,BLOCK,NETLIST,SDC,STAGE,SCRIPT[,ENVIRONMENT])
define pnr_stage
	@mkdir -p $(PNR_DIR)/$(1)/logs
	PNR_BLOCK=$(1) PNR_RESULTS=$(PNR_DIR)/$(1) PNR_NETLIST=$(2) PNR_SDC=$(3) \
	PNR_PART_VIEWS=$(VIEWS_DIR) $(6) \
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit \
	  -log $(PNR_DIR)/$(1)/logs/$(4).log $(5)
endef

# $(call pnr_picture,BLOCK,STAGE)
define pnr_picture
	@mkdir -p $(PNR_DIR)/$(1)/images
	QT_QPA_PLATFORM=offscreen PNR_BLOCK=$(1) PNR_RESULTS=$(PNR_DIR)/$(1) PNR_STAGE=$(2) \
	PNR_PART_VIEWS=$(VIEWS_DIR) \
	$(PNR_VIEWER) -threads $(PNR_THREADS) -no_splash -exit \
	  -log $(PNR_DIR)/$(1)/logs/picture_$(2).log flow/lib/picture.tcl
endef

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

PART_INPUTS := $(PNR_PART_NETLIST) $(PNR_PART_SDC) flow/etdc_part/setup.tcl $(FLOW_LIB)
part_stage   = $(call pnr_stage,etdc_part,$(PNR_PART_NETLIST),$(PNR_PART_SDC),$(1),$(2),$(3))

$(PART_DIR)/1_floorplan.odb: flow/etdc_part/floorplan.tcl $(PART_INPUTS)
	$(call part_stage,1_floorplan,$<)

$(PART_DIR)/2_scan_swap.odb: flow/lib/scan_swap.tcl $(PART_DIR)/1_floorplan.odb
	$(call part_stage,2_scan_swap,$<)

$(PART_DIR)/3_pdn.odb: flow/etdc_part/pdn.tcl $(PART_DIR)/2_scan_swap.odb
	$(call part_stage,3_pdn,$<)

$(PART_DIR)/4_global_place.odb: flow/etdc_part/place.tcl $(PART_DIR)/3_pdn.odb
	$(call part_stage,4_global_place,$<)

$(PART_DIR)/5_scan_stitch.odb: flow/lib/scan_stitch.tcl $(PART_DIR)/4_global_place.odb
	$(call part_stage,5_scan_stitch,$<)

$(PNR_PART_GPL_DEF) $(PNR_PART_GPL_V): $(PART_DIR)/5_scan_stitch.odb ;

$(PART_DIR)/6_detail_place.odb: flow/lib/detail_place.tcl $(PART_DIR)/5_scan_stitch.odb
	$(call part_stage,6_detail_place,$<)

$(PART_DIR)/reports/6_timing.rpt: flow/lib/report_timing.tcl $(PART_DIR)/6_detail_place.odb
	$(call part_stage,6_timing,$<,PNR_STAGE=6_detail_place)

$(PART_DIR)/reports/6_congestion.rpt: flow/lib/route_estimate.tcl $(PART_DIR)/6_detail_place.odb
	$(call part_stage,6_congestion,$<,PNR_STAGE=6_detail_place)

$(PART_DIR)/images/6_detail_place.png: flow/lib/picture.tcl $(PART_DIR)/6_detail_place.odb
	$(call pnr_picture,etdc_part,6_detail_place)

$(PART_DIR)/7_clock.odb: flow/etdc_part/clock.tcl $(PART_DIR)/6_detail_place.odb
	$(call part_stage,7_clock,$<)

$(PART_DIR)/reports/7_clock_tree.rpt: flow/lib/report_clock_tree.tcl $(PART_DIR)/7_clock.odb
	$(call part_stage,7_clock_tree,$<,PNR_STAGE=7_clock)

$(PART_DIR)/8_spare_decap.odb: flow/lib/spare_decap.tcl $(PART_DIR)/7_clock.odb
	$(call part_stage,8_spare_decap,$<)

$(PART_DIR)/9_global_route.odb: flow/lib/global_route.tcl $(PART_DIR)/8_spare_decap.odb
	$(call part_stage,9_global_route,$<)

$(PART_DIR)/10_detail_route.odb: flow/lib/detail_route.tcl $(PART_DIR)/9_global_route.odb
	$(call part_stage,10_detail_route,$<)

$(PART_DIR)/final.odb: flow/lib/finish.tcl $(PART_DIR)/10_detail_route.odb
	$(call part_stage,11_finish,$<)

$(PART_DIR)/final.def $(PART_DIR)/final.v: $(PART_DIR)/final.odb ;

$(PART_DIR)/reports/final_clock_tree.rpt: flow/lib/report_clock_tree.tcl $(PART_DIR)/final.odb
	$(call part_stage,final_clock_tree,$<,PNR_STAGE=final PNR_SPEF=$(PART_DIR)/final_CORNER.spef)

$(PART_DIR)/final.gds: scripts/stream_gds.py scripts/metal_fill.py $(PART_DIR)/final.def
	$(call pnr_stream,etdc_part,$(PART_SRAM_GDS))

$(PART_DIR)/images/final.png: flow/lib/picture.tcl $(PART_DIR)/final.def
	$(call pnr_picture,etdc_part,final)

$(PART_DIR)/reports/final_spares.rpt: scripts/spare_reach.py scripts/layout_def.py $(PART_DIR)/final.def
	$(call pnr_spares,etdc_part)

$(PART_DIR)/reports/final_decap.rpt: scripts/decap_share.py scripts/layout_def.py $(PART_DIR)/final.def
	$(call pnr_decap,etdc_part)

$(VIEWS_DIR)/etdc_part.lef: flow/lib/views.tcl $(PART_DIR)/final.odb
	$(call part_stage,views_slow,$<,PNR_STAGE=final PNR_CORNER=slow PNR_ABSTRACT=1)
	$(call part_stage,views_typ,$<,PNR_STAGE=final PNR_CORNER=typ)
	$(call part_stage,views_fast,$<,PNR_STAGE=final PNR_CORNER=fast)

.PHONY: pnr-part-gpl pnr-part-place pnr-part pnr-part-congestion pnr-part-views pnr-part-clock

pnr-part-gpl: $(PART_DIR)/5_scan_stitch.odb

pnr-part-place: $(PART_DIR)/reports/6_timing.rpt $(PART_DIR)/images/6_detail_place.png

pnr-part-clock: $(PART_DIR)/reports/7_clock_tree.rpt

pnr-part: $(PART_DIR)/final.gds $(PART_DIR)/images/final.png $(PART_DIR)/reports/final_clock_tree.rpt \
          $(PART_DIR)/reports/final_spares.rpt $(PART_DIR)/reports/final_decap.rpt

pnr-part-congestion: $(PART_DIR)/reports/6_congestion.rpt

pnr-part-views: $(VIEWS_DIR)/etdc_part.lef

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_INPUTS := $(PNR_TOP_NETLIST) $(PNR_TOP_SDC) flow/etdc_top/setup.tcl $(FLOW_LIB) $(VIEWS_DIR)/etdc_part.lef
top_stage   = $(call pnr_stage,etdc_top,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC),$(1),$(2),$(3))

$(TOP_DIR)/1_floorplan.odb: flow/etdc_top/floorplan.tcl $(TOP_INPUTS)
	$(call top_stage,1_floorplan,$<)

$(TOP_DIR)/2_scan_swap.odb: flow/lib/scan_swap.tcl $(TOP_DIR)/1_floorplan.odb
	$(call top_stage,2_scan_swap,$<)

$(TOP_DIR)/3_pdn.odb: flow/etdc_top/pdn.tcl $(TOP_DIR)/2_scan_swap.odb
	$(call top_stage,3_pdn,$<)

$(TOP_DIR)/4_global_place.odb: flow/etdc_top/place.tcl $(TOP_DIR)/3_pdn.odb
	$(call top_stage,4_global_place,$<)

$(TOP_DIR)/5_scan_stitch.odb: flow/lib/scan_stitch.tcl $(TOP_DIR)/4_global_place.odb
	$(call top_stage,5_scan_stitch,$<)

$(TOP_DIR)/6_detail_place.odb: flow/lib/detail_place.tcl $(TOP_DIR)/5_scan_stitch.odb
	$(call top_stage,6_detail_place,$<)

$(TOP_DIR)/reports/6_timing.rpt: flow/lib/report_timing.tcl $(TOP_DIR)/6_detail_place.odb
	$(call top_stage,6_timing,$<,PNR_STAGE=6_detail_place)

$(TOP_DIR)/images/6_detail_place.png: flow/lib/picture.tcl $(TOP_DIR)/6_detail_place.odb
	$(call pnr_picture,etdc_top,6_detail_place)

.PHONY: pnr-top pnr-top-gpl check-floorplan

pnr-top-gpl: $(TOP_DIR)/4_global_place.odb

pnr-top: $(TOP_DIR)/reports/6_timing.rpt $(TOP_DIR)/images/6_detail_place.png

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

CHECK_PART_DEF ?= $(PNR_PART_GPL_DEF)
CHECK_TOP_DEF  ?= $(TOP_DIR)/6_detail_place.def

.PHONY: check-floorplan check-floorplan-top

check-floorplan: $(CHECK_PART_DEF)
	CHECK_BLOCK=etdc_part CHECK_DEF=$(CHECK_PART_DEF) \
	$(PNR_VIEWER) -threads $(PNR_THREADS) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top: $(CHECK_TOP_DEF)
	CHECK_BLOCK=etdc_top CHECK_DEF=$(CHECK_TOP_DEF) PNR_PART_VIEWS=$(VIEWS_DIR) \
	$(PNR_VIEWER) -threads $(PNR_THREADS) -no_splash -exit scripts/check_floorplan.tcl
