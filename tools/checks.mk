# ==============================================================================
# checks.mk    Simulations and layout checks on the built files
# ==============================================================================

CHECKS_DIR          := $(BUILD)/checks
CHECK_TIMEOUT       ?= 600

SCAN_STAGE          ?= 6_detail_place
SCAN_PART_NETLIST   ?= $(PNR_DIR)/etdc_part/$(SCAN_STAGE).v
SCAN_TOP_NETLIST    ?= $(PNR_DIR)/etdc_top/$(SCAN_STAGE).v
SCAN_PART_CHAINS    ?= $(PNR_DIR)/etdc_part/reports/scan_chains.txt
SCAN_TOP_CHAINS     ?= $(PNR_DIR)/etdc_top/reports/scan_chains.txt

XPROP_PART_NETLIST  ?= $(SCAN_PART_NETLIST)
XPROP_TOP_NETLIST   ?= $(SCAN_TOP_NETLIST)

.PHONY: scan-part scan-top xprop-rtl xprop-netlist

# simulate FOLDER, BENCH TOP, FILES AND OPTIONS, PASS LINE
# Passes only on a zero exit whose last line is the pass line.
simulate = mkdir -p $(1); \
           timeout $(CHECK_TIMEOUT) poppy sim -DFUNCTIONAL $(3) --top $(2) > $(1)/sim.log 2>&1; status=$$?; \
           tail -n 25 $(1)/sim.log; \
           test $$status -eq 0 && tail -n 1 $(1)/sim.log | grep -q '^$(4)'

# require FILES: stops on the first one missing
require = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# ------------------------------------------------------------------------------
# Scan chains on the stitched netlists
# ------------------------------------------------------------------------------

scan-part: | $(BUILD)
	@$(call require,$(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS))
	@mkdir -p $(CHECKS_DIR)/scan/part
	python3 tb/scan/chain_plusargs.py --part $(SCAN_PART_CHAINS) -o $(CHECKS_DIR)/scan/part/chains.args
	@$(call simulate,$(CHECKS_DIR)/scan/part,etdc_scan_part_tb,-nospecify $(CELL_MODELS) $(SRAM_MODELS) \
	    $(SCAN_PART_NETLIST) tb/scan/etdc_scan_shift.sv tb/scan/etdc_scan_part_tb.sv \
	    -f $(CHECKS_DIR)/scan/part/chains.args,SCAN PASS)

scan-top: | $(BUILD)
	@$(call require,$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_PART_CHAINS) $(SCAN_TOP_CHAINS))
	@mkdir -p $(CHECKS_DIR)/scan/top
	python3 tb/scan/chain_plusargs.py --top $(SCAN_TOP_CHAINS) --part $(SCAN_PART_CHAINS) \
	    -o $(CHECKS_DIR)/scan/top/chains.args
	@$(call simulate,$(CHECKS_DIR)/scan/top,etdc_scan_top_tb,-nospecify $(CELL_MODELS) $(SRAM_MODELS) \
	    $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/etdc_scan_shift.sv tb/scan/etdc_scan_top_tb.sv \
	    -f $(CHECKS_DIR)/scan/top/chains.args,SCAN PASS)

# ------------------------------------------------------------------------------
# Control outputs after reset, four states
# ------------------------------------------------------------------------------

xprop-rtl: | $(BUILD)
	@$(call simulate,$(CHECKS_DIR)/xprop/rtl,etdc_xprop_tb,$(SRAM_MODELS) $(CELL_MODELS) $(TOP_RTL) \
	    tb/xprop/etdc_xprop_tb.sv,XPROP PASS)

xprop-netlist: | $(BUILD)
	@$(call require,$(XPROP_PART_NETLIST) $(XPROP_TOP_NETLIST))
	@$(call simulate,$(CHECKS_DIR)/xprop/netlist,etdc_xprop_tb,-nospecify $(SRAM_MODELS) $(CELL_MODELS) \
	    $(XPROP_PART_NETLIST) $(XPROP_TOP_NETLIST) tb/xprop/etdc_xprop_tb.sv,XPROP PASS)

# ------------------------------------------------------------------------------
# MBIST flags with a reset reaching one flop late
# ------------------------------------------------------------------------------

# Unit bench of the MBIST controller, which forces single flops and so runs
# on the RTL only. RESET_SKEW_RTL and RESET_SKEW_FLAGS point it at another
# copy of the controller.
RESET_SKEW_RTL   ?= rtl/etdc_pulse_sync.sv rtl/etdc_bit_sync.sv rtl/etdc_mbist_ctrl.sv
RESET_SKEW_FLAGS ?=

.PHONY: reset-skew

reset-skew: | $(BUILD)
	@$(call simulate,$(CHECKS_DIR)/reset_skew,etdc_reset_skew_tb,$(RESET_SKEW_FLAGS) $(RESET_SKEW_RTL) \
	    tb/reset_skew/etdc_skew_bist.sv tb/reset_skew/etdc_reset_skew_tb.sv,RESET SKEW PASS)

# The MBIST controller beside release 1.5's copy (tb/reset_skew/
# etdc_mbist_ctrl_1_5.sv, written by make reset-diff-copy), both taking the
# same random requests and resets. RESET_DIFF_SEED picks the draw.
RESET_DIFF_SEED ?= 1

.PHONY: reset-diff

reset-diff: | $(BUILD)
	@$(call simulate,$(CHECKS_DIR)/reset_diff,etdc_mbist_diff_tb,$(RESET_SKEW_RTL) \
	    tb/reset_skew/etdc_mbist_ctrl_1_5.sv tb/reset_skew/etdc_skew_bist.sv tb/reset_skew/etdc_mbist_diff_tb.sv \
	    +seed=$(RESET_DIFF_SEED),RESET DIFF PASS)

# ------------------------------------------------------------------------------
# Memory test and TAP on the netlists
# ------------------------------------------------------------------------------

# The top's bench run that drives the TAP and a memory test in mid-traffic,
# on the top netlist with the partition netlist in all four places.
BENCH_NETLIST_TEST ?= tap_mbist
BENCH_NETLIST_TB   ?= tb/etdc_tb.sv

.PHONY: bench-netlist

bench-netlist: | $(BUILD)
	@$(call require,$(XPROP_PART_NETLIST) $(XPROP_TOP_NETLIST) $(BENCH_NETLIST_TB))
	@$(call simulate,$(CHECKS_DIR)/bench_netlist/$(BENCH_NETLIST_TEST),etdc_tb,-nospecify $(SRAM_MODELS) \
	    $(CELL_MODELS) $(XPROP_PART_NETLIST) $(XPROP_TOP_NETLIST) $(BENCH_NETLIST_TB) \
	    +test=$(BENCH_NETLIST_TEST),BENCH PASS)

# ------------------------------------------------------------------------------
# Layout checks on the built files
# ------------------------------------------------------------------------------

# These judge the layouts as they are built and never remake them, so they can
# run in a copy of the build whose file dates differ.
.PHONY: check-cells check-cells-top check-floorplan-built check-floorplan-top-built

check-cells: | $(BUILD)
	@$(call require,$(PART_DIR)/final.def)
	@mkdir -p $(CHECKS_DIR)/cells/etdc_part
	$(call cells_check,etdc_part,$(call sram_lefs,$(PART_SRAMS)),$(CHECKS_DIR)/cells/etdc_part)

check-cells-top: | $(BUILD)
	@$(call require,$(TOP_DIR)/final.def $(VIEWS_DIR)/etdc_part.lef)
	@mkdir -p $(CHECKS_DIR)/cells/etdc_top
	$(call cells_check,etdc_top,$(call sram_lefs,$(TOP_SRAMS)) $(VIEWS_DIR)/etdc_part.lef,$(CHECKS_DIR)/cells/etdc_top)

check-floorplan-built: | $(BUILD)
	@$(call require,$(CHECK_PART_DEF))
	$(call floorplan_check,etdc_part,$(CHECK_PART_DEF))

check-floorplan-top-built: | $(BUILD)
	@$(call require,$(CHECK_TOP_DEF) $(VIEWS_DIR)/etdc_part.lef)
	$(call floorplan_check,etdc_top,$(CHECK_TOP_DEF),PNR_PART_VIEWS=$(VIEWS_DIR))
