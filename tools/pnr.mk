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
FLOW_LIB   := flow/lib/common.tcl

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

# $(call pnr_stream,BLOCK,LEF FILES,GDS FILES[,FILL OPTIONS[,RULES LEFT TO THE TOP[,FOLDER]]]):
# GDS of the final DEF with the cells' layouts, density fill and the kit's
# density check, which must pass but for the rules named
# The folder of a block's layout, unless a sixth argument names another
block_dir = $(if $(2),$(2),$(PNR_DIR)/$(1))

define pnr_stream
	@mkdir -p $(call block_dir,$(1),$(6))/reports/density
	$(PNR_LAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(call block_dir,$(1),$(6))/final.def \
	  -rd out=$(call block_dir,$(1),$(6))/final_unfilled.gds -rd tech=$(KIT_PLATFORM)/sg13g2.lyt \
	  -rd map=$(KIT_PLATFORM)/sg13g2.map -rd lefs="$(KIT_LEFS) $(2)" -rd layouts="$(KIT_GDS) $(3)" \
	  > $(call block_dir,$(1),$(6))/logs/stream.log 2>&1 || { tail -5 $(call block_dir,$(1),$(6))/logs/stream.log; exit 1; }
	$(PNR_LAYOUT) -zz -r scripts/metal_fill.py -rd input=$(call block_dir,$(1),$(6))/final_unfilled.gds \
	  -rd output=$(call block_dir,$(1),$(6))/final_filled.gds $(4) \
	  > $(call block_dir,$(1),$(6))/logs/fill.log 2>&1 || { tail -5 $(call block_dir,$(1),$(6))/logs/fill.log; exit 1; }
	python3 $(KIT_DRC)/run_drc.py --path=$(call block_dir,$(1),$(6))/final_filled.gds --topcell=$(1) --density_only \
	  --density_thr=$(PNR_THREADS) --run_dir=$(call block_dir,$(1),$(6))/reports/density \
	  > $(call block_dir,$(1),$(6))/logs/density.log 2>&1; \
	grep -q "Completed running Density checks" $(call block_dir,$(1),$(6))/logs/density.log || \
	  { echo "FAIL density: no result, see $(call block_dir,$(1),$(6))/logs/density.log"; exit 1; }; \
	grep "Density %" $(call block_dir,$(1),$(6))/logs/density.log | sed 's/.*: //'; \
	missed=$$(sed -n "s/.*Violated rules are : {\(.*\)}.*/\1/p" $(call block_dir,$(1),$(6))/logs/density.log | tr -d "' " | \
	  tr ',' '\n' | grep -v -x -e '' $(foreach rule,$(5),-e '$(rule)') | tr '\n' ' '); \
	if [ -n "$$missed" ]; then echo "FAIL density: $$missed"; exit 1; fi
	mv $(call block_dir,$(1),$(6))/final_filled.gds $(call block_dir,$(1),$(6))/final.gds
endef

# $(call cells_check,BLOCK,LEF FILES,REPORT FOLDER[,FOLDER]): decap share and
# spare reach of the final DEF; the reports stay also when a check fails
define cells_check
	cd scripts && python3 decap_share.py --def $(abspath $(call block_dir,$(1),$(4))/final.def) \
	  $(foreach lef,$(KIT_LEFS) $(2),--lef $(abspath $(lef))) --report $(abspath $(3)/final_decap.rpt)
	cd scripts && python3 spare_reach.py --def $(abspath $(call block_dir,$(1),$(4))/final.def) \
	  $(foreach lef,$(KIT_LEFS) $(2),--lef $(abspath $(lef))) --report $(abspath $(3)/final_spares.rpt)
endef

# $(call pnr_cells,BLOCK,LEF FILES[,FOLDER]): the same into the layout's
# reports, where only a pass marks it done
define pnr_cells
	$(call cells_check,$(1),$(2),$(call block_dir,$(1),$(3))/reports,$(3))
	touch $@
endef

PNR_LAYOUT   ?= klayout
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DRC      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_LEFS     := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_GDS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PART_SRAMS   := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_SRAMS    := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
sram_lefs     = $(foreach sram,$(1),$(KIT_PLATFORM)/lef/$(sram).lef)
sram_gds      = $(foreach sram,$(1),$(KIT_PLATFORM)/gds/$(sram).gds)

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

$(PART_DIR)/7_clock.odb: flow/lib/clock.tcl flow/etdc_part/clock.tcl flow/lib/fanout_tree.tcl $(PART_DIR)/6_detail_place.odb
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
	$(call part_stage,final_clock_tree,$<,PNR_STAGE=final PNR_SPEF=$(PART_DIR)/final.spef)

# The top owns TopMetal2 over the partitions (its straps), so the partition
# leaves that layer unfilled.
$(PART_DIR)/final.gds: scripts/stream_gds.py scripts/metal_fill.py $(PART_DIR)/final.def
	$(call pnr_stream,etdc_part,$(call sram_lefs,$(PART_SRAMS)),$(call sram_gds,$(PART_SRAMS)),-rd skip=TopMetal2,TM2.c)

$(PART_DIR)/images/final.png: flow/lib/picture.tcl $(PART_DIR)/final.def
	$(call pnr_picture,etdc_part,final)

$(PART_DIR)/reports/final_cells.done: scripts/spare_reach.py scripts/decap_share.py scripts/layout_def.py \
                                      $(PART_DIR)/final.def
	$(call pnr_cells,etdc_part,$(call sram_lefs,$(PART_SRAMS)))

$(VIEWS_DIR)/etdc_part.lef: flow/lib/views.tcl $(PART_DIR)/final.odb
	$(call part_stage,views_slow,$<,PNR_STAGE=final PNR_CORNER=slow PNR_ABSTRACT=1 PNR_SPEF=$(PART_DIR)/final.spef)
	$(call part_stage,views_typ,$<,PNR_STAGE=final PNR_CORNER=typ PNR_SPEF=$(PART_DIR)/final.spef)
	$(call part_stage,views_fast,$<,PNR_STAGE=final PNR_CORNER=fast PNR_SPEF=$(PART_DIR)/final.spef)

.PHONY: pnr-part-gpl pnr-part-place pnr-part pnr-part-congestion pnr-part-views pnr-part-clock

pnr-part-gpl: $(PART_DIR)/5_scan_stitch.odb

pnr-part-place: $(PART_DIR)/reports/6_timing.rpt $(PART_DIR)/images/6_detail_place.png

pnr-part-clock: $(PART_DIR)/reports/7_clock_tree.rpt

pnr-part: $(PART_DIR)/final.gds $(PART_DIR)/images/final.png $(PART_DIR)/reports/final_clock_tree.rpt \
          $(PART_DIR)/reports/final_cells.done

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

$(TOP_DIR)/7_clock.odb: flow/lib/clock.tcl flow/etdc_top/clock.tcl flow/lib/fanout_tree.tcl $(TOP_DIR)/6_detail_place.odb
	$(call top_stage,7_clock,$<)

$(TOP_DIR)/reports/7_clock_tree.rpt: flow/lib/report_clock_tree.tcl $(TOP_DIR)/7_clock.odb
	$(call top_stage,7_clock_tree,$<,PNR_STAGE=7_clock)

$(TOP_DIR)/8_spare_decap.odb: flow/lib/spare_decap.tcl $(TOP_DIR)/7_clock.odb
	$(call top_stage,8_spare_decap,$<)

$(TOP_DIR)/9_global_route.odb: flow/lib/global_route.tcl $(TOP_DIR)/8_spare_decap.odb
	$(call top_stage,9_global_route,$<)

$(TOP_DIR)/10_detail_route.odb: flow/lib/detail_route.tcl $(TOP_DIR)/9_global_route.odb
	$(call top_stage,10_detail_route,$<)

$(TOP_DIR)/final.odb: flow/lib/finish.tcl $(TOP_DIR)/10_detail_route.odb
	$(call top_stage,11_finish,$<)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

$(TOP_DIR)/reports/final_clock_tree.rpt: flow/lib/report_clock_tree.tcl $(TOP_DIR)/final.odb
	$(call top_stage,final_clock_tree,$<,PNR_STAGE=final PNR_SPEF=$(TOP_DIR)/final.spef)

$(TOP_DIR)/final.gds: scripts/stream_gds.py scripts/metal_fill.py $(TOP_DIR)/final.def $(PART_DIR)/final.gds
	$(call pnr_stream,etdc_top,$(call sram_lefs,$(TOP_SRAMS)) $(VIEWS_DIR)/etdc_part.lef,\
	  $(PART_DIR)/final.gds $(call sram_gds,$(TOP_SRAMS)),-rd open_share=0.8)

$(TOP_DIR)/images/final.png: flow/lib/picture.tcl $(TOP_DIR)/final.def
	$(call pnr_picture,etdc_top,final)

$(TOP_DIR)/reports/final_cells.done: scripts/spare_reach.py scripts/decap_share.py scripts/layout_def.py \
                                     $(TOP_DIR)/final.def
	$(call pnr_cells,etdc_top,$(call sram_lefs,$(TOP_SRAMS)) $(VIEWS_DIR)/etdc_part.lef)

.PHONY: pnr-top pnr-top-gpl pnr-top-place pnr-top-clock

pnr-top-gpl: $(TOP_DIR)/4_global_place.odb

pnr-top-place: $(TOP_DIR)/reports/6_timing.rpt $(TOP_DIR)/images/6_detail_place.png

pnr-top-clock: $(TOP_DIR)/reports/7_clock_tree.rpt

pnr-top: $(TOP_DIR)/final.gds $(TOP_DIR)/images/final.png $(TOP_DIR)/reports/final_clock_tree.rpt \
         $(TOP_DIR)/reports/final_cells.done

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

CHECK_PART_DEF ?= $(PNR_PART_GPL_DEF)
CHECK_TOP_DEF  ?= $(TOP_DIR)/6_detail_place.def

.PHONY: check-floorplan check-floorplan-top

# $(call floorplan_check,BLOCK,DEF[,ENVIRONMENT])
define floorplan_check
	CHECK_BLOCK=$(1) CHECK_DEF=$(2) $(3) \
	$(PNR_VIEWER) -threads $(PNR_THREADS) -no_splash -exit scripts/check_floorplan.tcl
endef

check-floorplan: $(CHECK_PART_DEF)
	$(call floorplan_check,etdc_part,$(CHECK_PART_DEF))

check-floorplan-top: $(CHECK_TOP_DEF)
	$(call floorplan_check,etdc_top,$(CHECK_TOP_DEF),PNR_PART_VIEWS=$(VIEWS_DIR))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The top's abstract and timing views for the chip, one session a corner, on
# the parasitics that the sign-off run extracted at that corner. The layouts
# are taken as signed off: a missing database or SPEF fails the step, and
# nothing of the flow is run again.
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_LOGS     ?= $(BUILD)/handoff_logs
HANDOFF_TOP_SDC  ?= constraints/etdc_top.func.sdc
HANDOFF_TOP_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_TOP)/parasitics
HANDOFF_CORNERS  := slow typ fast
spef_corner_slow := slow_1p08V_125C
spef_corner_typ  := typ_1p20V_25C
spef_corner_fast := fast_1p32V_m40C

# $(call handoff_view,CORNER[,ENVIRONMENT])
define handoff_view
	PNR_BLOCK=etdc_top PNR_RESULTS=$(TOP_DIR) PNR_NETLIST=$(TOP_DIR)/final.v PNR_SDC=$(HANDOFF_TOP_SDC) \
	PNR_PART_VIEWS=$(VIEWS_DIR) PNR_CORNER=$(1) PNR_SPEF=$(HANDOFF_TOP_SPEF)/$(spef_corner_$(1)).spef \
	PNR_VIEWS_OUT=$(HANDOFF_DIR)/etdc_top $(2) \
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(HANDOFF_LOGS)/views_$(1).log \
	  flow/lib/handoff_views.tcl > /dev/null || { tail -5 $(HANDOFF_LOGS)/views_$(1).log; exit 1; }
	grep -q "^library" $(HANDOFF_DIR)/etdc_top/etdc_top_$(1).lib
endef

.PHONY: handoff-views handoff-density

handoff-views: | $(BUILD)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/etdc_top
	@for file in $(TOP_DIR)/final.odb $(VIEWS_DIR)/etdc_part.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/etdc_part_$(corner).lib \
	      $(HANDOFF_TOP_SPEF)/$(spef_corner_$(corner)).spef); do \
	    test -s $$file || { echo "FAIL handoff: missing $$file"; exit 1; }; \
	done
	rm -f $(HANDOFF_DIR)/etdc_top/etdc_top.lef $(HANDOFF_DIR)/etdc_top/etdc_top_*.lib
	$(call handoff_view,slow,PNR_ABSTRACT=1)
	$(call handoff_view,typ)
	$(call handoff_view,fast)

# The least and most filled window of each layer with a window rule, and the
# bands along each edge, on the filled GDS of each level
handoff-density: | $(BUILD)
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	for pair in etdc_part:etdc_part etdc_top:$(SHIP_TOP); do \
	    level=$${pair%%:*}; folder=$(PNR_DIR)/$${pair#*:}; \
	    test -s $$folder/final.gds || { echo "FAIL handoff: missing $$folder/final.gds"; exit 1; }; \
	    $(PNR_LAYOUT) -zz -r scripts/density_windows.py -rd input=$$folder/final.gds \
	      -rd report=$(HANDOFF_LOGS)/$${level}_density_windows.rpt -rd threads=$(PNR_THREADS) \
	      > $(HANDOFF_LOGS)/$${level}_density_windows.log 2>&1 || status=1; \
	    tail -1 $(HANDOFF_LOGS)/$${level}_density_windows.log; \
	done; \
	exit $$status
