# ==============================================================================
# Makefile    Build, checks and sign-off of Elberton-TDC
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build
THREADS     ?= 4
SEED        ?= 1

.DELETE_ON_ERROR:
.PHONY: all synth synth-part synth-top edge-slots layout cases model-test lint sim test reset-diff-copy \
        reset-reads signoff-function function-part function-top equiv-part early-part early-top \
        signoff signoff-part signoff-top scan-part-placed flat-timing ir-total mouth-tracks flat-timing-final \
        own-checks cell-counts flat-timing-built release FORCE

all: synth

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# json_field FILE KEY [KEY]: a list of a design file, as words
json_field = $(shell python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda value, key: value[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
    print(value if isinstance(value, str) else " ".join(value))' $(1) $(2))

TOP_RTL     := $(call json_field,design.json,files)
PART_RTL    := $(call json_field,designs/etdc_part.json,files)
BENCH_TOP   := $(call json_field,design.json,bench top)
BENCH_FILES := $(call json_field,design.json,bench files)
PLUSARGS    ?= +test=workload

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS   := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
               $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODELS := tb/sram/etdc_sram_fault.sv \
               tb/sram/etdc_queue_watch.sv \
               tb/sram/etdc_sram_core.sv \
               tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv \
               tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# ------------------------------------------------------------------------------
# Build folder and content stamps
# ------------------------------------------------------------------------------

# A fresh checkout has no build folder, so a plain one is made.
$(BUILD):
	mkdir -p $@

FORCE:

# A stage is redone when the content of its inputs changes: the stamp is
# rewritten only when the hash of the inputs and settings differs.
# update_stamp FILES, SETTINGS
update_stamp = mkdir -p $(@D); \
               { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
               if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR      := $(BUILD)/synth
PART_SYNTH     := $(SYNTH_DIR)/etdc_part
TOP_SYNTH      := $(SYNTH_DIR)/etdc_top
PART_SYNTH_SDC := constraints/etdc_part.sdc
TOP_SYNTH_SDC  := constraints/etdc_top.sdc

# The top takes the placed partition's timing view once it exists, and a
# black box with estimated pin times before.
PART_LIB       ?= $(wildcard $(BUILD)/pnr/etdc_part/etdc_part_slow.lib)

synth: synth-part synth-top
synth-part: $(PART_SYNTH)/etdc_part.v
synth-top: $(TOP_SYNTH)/etdc_top.v

$(PART_SYNTH)/inputs.sha: FORCE | $(BUILD)
	@$(call update_stamp,$(PART_RTL) $(PART_SYNTH_SDC) $(SYNTH_TOOL_INPUTS),etdc_part)

$(TOP_SYNTH)/inputs.sha: FORCE | $(BUILD)
	@$(call update_stamp,$(TOP_RTL) $(TOP_SYNTH_SDC) $(PART_LIB) $(SYNTH_TOOL_INPUTS),etdc_top $(PART_LIB))

EDGE_SLOTS_VALUES := 2 4 6

edge-slots: $(foreach slots,$(EDGE_SLOTS_VALUES),$(SYNTH_DIR)/edge_slots_$(slots)/etdc_part.v)

# ------------------------------------------------------------------------------
# Tool commands and the physical flow
# ------------------------------------------------------------------------------

SHIP_TOP    := etdc_top
SIGNOFF_TOP := etdc_top

# The router's stages, the partition's views and the floorplan check come
# from this include: pnr-part-gpl, pnr-part, pnr-part-views, pnr-top and
# check-floorplan.
-include tools/pnr.mk

layout: pnr-part pnr-part-views pnr-top

# The partition after global placement, with scan flops swapped and the
# chains stitched, as DEF and netlist.
PNR_DIR          ?= $(BUILD)/pnr
PNR_PART_GPL_DEF ?= $(PNR_DIR)/etdc_part/5_scan_stitch.def
PNR_PART_GPL_V   ?= $(PNR_DIR)/etdc_part/5_scan_stitch.v

include tools/tools.mk

# Scan shift and four-state reset simulations: scan-part, scan-top,
# xprop-rtl and xprop-netlist.
include tools/checks.mk

# The scan shift run that CI can reach: the partition as stitched after
# global placement.
scan-part-placed:
	$(MAKE) --no-print-directory scan-part SCAN_STAGE=5_scan_stitch

# ------------------------------------------------------------------------------
# Test cases
# ------------------------------------------------------------------------------

cases:
	python3 model/make_cases.py --out tests/cases

model-test:
	python3 -m pytest -q tests/test_model.py

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

# The kit's models are read for their ports only, and their own warnings are
# waived by a configuration file written at run time. The project's waivers
# match files by path pattern, so every source is given by absolute path.
LINT_DIR     := $(BUILD)/lint
LINT_WAIVERS := lint/etdc.vlt
LINT_FLAGS   := --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module etdc_top

# lint_run DIR, RTL
lint_run = mkdir -p $(1) && \
           printf '`verilator_config\nlint_off -file "%s/*"\n' $(KIT_REF) > $(1)/kit.vlt && \
           verilator $(LINT_FLAGS) --Mdir $(1) $(1)/kit.vlt $(abspath $(LINT_WAIVERS)) \
               $(abspath $(SRAM_MODELS)) $(CELL_MODELS) $(abspath $(2))

lint: | $(BUILD)
	$(call lint_run,$(LINT_DIR),$(TOP_RTL))

# ------------------------------------------------------------------------------
# Reads across resets
# ------------------------------------------------------------------------------

# Registers that take two or more flops of a reset that does not clear them,
# on the flattened RTL. RESET_READS_RTL points the check at other sources.
RESET_READS_DIR := $(BUILD)/reset_reads
RESET_READS_RTL ?= $(TOP_RTL)

reset-reads: | $(BUILD)
	@mkdir -p $(RESET_READS_DIR)
	TMPDIR=/tmp yosys -q -l $(RESET_READS_DIR)/yosys.log -p "read_liberty -lib $(CELL_LIB) $(SRAM_LIBS); \
	    read_slang --ignore-assertions -DFUNCTIONAL --top etdc_top $(RESET_READS_RTL); \
	    hierarchy -top etdc_top; proc; flatten; opt_clean; write_json $(RESET_READS_DIR)/top.json" > /dev/null
	python3 scripts/reset_reads.py --json $(RESET_READS_DIR)/top.json --top etdc_top \
	    --waivers lint/reset_reads.txt --report $(RESET_READS_DIR)/report.txt

# Release 1.5's MBIST controller, renamed, for the differential bench of
# make reset-diff. The copy is committed; this rule writes it again.
RESET_DIFF_COPY := tb/reset_skew/etdc_mbist_ctrl_1_5.sv

reset-diff-copy:
	@{ echo "// ============================================================================="; \
	   echo "// etdc_mbist_ctrl_1_5.sv    Release 1.5's MBIST controller, for the differential bench"; \
	   echo "// ============================================================================="; \
	   echo "//"; \
	   echo "// Generated: git show 3ad87f4:rtl/etdc_mbist_ctrl.sv with the module renamed to"; \
	   echo "// etdc_mbist_ctrl_1_5 (Makefile, target reset-diff-copy). Do not edit."; \
	   echo; \
	   git show 3ad87f4:rtl/etdc_mbist_ctrl.sv | tail -n +4 | \
	       sed 's/^module etdc_mbist_ctrl (/module etdc_mbist_ctrl_1_5 (/'; } > $(RESET_DIFF_COPY)

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

signoff-function: function-part function-top

# Mutants run from the first landing whose bench passes, and coverage from
# the RTL freeze on.
function-part: | $(BUILD)
	signoff run signoff/etdc_part.toml --only lock,design,bench,mutants,coverage

function-top: | $(BUILD)
	signoff run signoff/$(SIGNOFF_TOP).toml --only lock,design,bench,mutants,coverage

early-part: $(PNR_PART_GPL_DEF)
	signoff run signoff/etdc_part.toml --early $(PNR_PART_GPL_DEF)

early-top: $(TOP_SYNTH)/etdc_top.v
	signoff run signoff/etdc_top.toml --early $(TOP_SYNTH)/etdc_top.v

# ------------------------------------------------------------------------------
# Own checks beyond sign-off
# ------------------------------------------------------------------------------

# Flat timing across the hierarchy, placed (estimated parasitics) or final
# (extracted), one session for each mode and corner.
FLAT_STAGE ?= placed

flat-timing: | $(BUILD)
	FLAT_STAGE=$(FLAT_STAGE) FLAT_JOBS=$(THREADS) sta -no_splash -exit scripts/flat_timing.tcl

# Placed standard cells of both levels by kind, for the README's table
cell-counts:
	python3 scripts/cell_counts.py --part $(PNR_DIR)/etdc_part/final.def --top $(PNR_DIR)/etdc_top/final.def \
	  --report $(PNR_DIR)/cell_counts.rpt

# Static drop of both levels together at 1.25 times the workload's power
ir-total:
	python3 scripts/ir_total.py --part $(SIGNOFF_DIR)/etdc_part/report.json --top $(SIGNOFF_DIR)/$(SIGNOFF_TOP)/report.json

# Routed Metal3 and Metal5 tracks across the east mouth of each bank channel
# (specification, section 10.2)
MOUTH_LIMIT  ?= 60
MOUTH_REPORT := $(BUILD)/pnr/etdc_part/reports/final_mouth_tracks.rpt

mouth-tracks: | $(BUILD)
	@mkdir -p $(dir $(MOUTH_REPORT))
	python3 scripts/mouth_tracks.py --def $(PNR_DIR)/etdc_part/final.def \
	    $(foreach lef,$(KIT_LEFS) $(call sram_lefs,$(PART_SRAMS)),--lef $(lef)) \
	    --limit $(MOUTH_LIMIT) --report $(MOUTH_REPORT) --nets $(MOUTH_REPORT:.rpt=_nets.txt)

# ------------------------------------------------------------------------------
# Partition digest
# ------------------------------------------------------------------------------

# The rebuilt partition's instances, masters, places and orientations, which
# the top's sign-off compares with the committed digest of release 1.1's
# partition
DIGEST_DIR := $(BUILD)/digest

.PHONY: base-digests

base-digests: | $(BUILD)
	@mkdir -p $(DIGEST_DIR)
	python3 scripts/base_digest.py --def $(PART_DIR)/final.def --level etdc_part --out $(DIGEST_DIR)/etdc_part.digest

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

TEST_STEPS := model-test lint reset-reads reset-skew reset-diff function-part function-top xprop-rtl pnr-part-gpl equiv-part early-part early-top \
              check-floorplan scan-part-placed

# Every step runs, also after a failure, and the closing line counts them.
test: | $(BUILD)
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "PASS $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$step"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels and the own checks run even when one of them fails. The
# partition's run goes on beside the top's layout, and the top's run, whose
# levels check reads the partition's, starts when both are done.
# SIGNOFF_FLAGS passes --record (or --release) to both runs.
SIGNOFF_FLAGS ?=

signoff: pnr-part pnr-part-views
	@status=0; \
	( signoff run signoff/etdc_part.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_part.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_part.status ) & \
	$(MAKE) --no-print-directory pnr-top pin-orders base-digests || status=1; \
	wait; cat $(BUILD)/signoff_part.log; \
	test "$$(cat $(BUILD)/signoff_part.status)" = 0 || status=1; \
	signoff run signoff/$(SIGNOFF_TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own checks on the final layouts. The flat timing reads each
# level's netlist and its parasitics at each corner as the sign-off runs
# exported them (maximum RC at slow, minimum at fast).
FINAL_CHECKS := scan-part scan-top xprop-netlist bench-netlist flat-timing-final ir-total \
                check-floorplan check-floorplan-top mouth-tracks check-cells-top

SIGNOFF_DIR := $(BUILD)/signoff
flat_spef    = $(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef

flat-timing-final: | $(BUILD)
	FLAT_STAGE=final FLAT_JOBS=$(THREADS) \
	FLAT_ETDC_PART_NETLIST=$(SIGNOFF_DIR)/etdc_part/layout/final.v \
	FLAT_ETDC_TOP_NETLIST=$(SIGNOFF_DIR)/$(SIGNOFF_TOP)/layout/final.v \
	FLAT_ETDC_PART_SPEF_SLOW=$(call flat_spef,etdc_part,slow_1p08V_125C) \
	FLAT_ETDC_PART_SPEF_FAST=$(call flat_spef,etdc_part,fast_1p32V_m40C) \
	FLAT_ETDC_TOP_SPEF_SLOW=$(call flat_spef,$(SIGNOFF_TOP),slow_1p08V_125C) \
	FLAT_ETDC_TOP_SPEF_FAST=$(call flat_spef,$(SIGNOFF_TOP),fast_1p32V_m40C) \
	sta -no_splash -exit scripts/flat_timing.tcl

# Flat timing on the flow's own netlists and extraction, for the fault that
# the sign-off plants in a copy of the build
flat-timing-built: | $(BUILD)
	FLAT_STAGE=final FLAT_JOBS=$(THREADS) \
	FLAT_ETDC_PART_NETLIST=$(PNR_DIR)/etdc_part/final.v \
	FLAT_ETDC_TOP_NETLIST=$(TOP_DIR)/final.v \
	FLAT_ETDC_PART_SPEF_SLOW=$(PNR_DIR)/etdc_part/final.spef \
	FLAT_ETDC_PART_SPEF_FAST=$(PNR_DIR)/etdc_part/final.spef \
	FLAT_ETDC_TOP_SPEF_SLOW=$(TOP_DIR)/final.spef \
	FLAT_ETDC_TOP_SPEF_FAST=$(TOP_DIR)/final.spef \
	sta -no_splash -exit scripts/flat_timing.tcl

own-checks:
	@passed=0; failed=0; \
	for step in $(FINAL_CHECKS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step SCAN_STAGE=final; then \
	        echo "PASS $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$step"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release bars at both levels, on the layouts and the record that
# make signoff SIGNOFF_FLAGS=--record left. The sign-off takes --record and
# --release only in runs of their own, so these runs write to folders of
# their own and the record runs stay for the own checks and the hand-off.
RELEASE_DIR := $(BUILD)/signoff-release

release:
	@status=0; \
	signoff run signoff/etdc_part.toml --release --out $(RELEASE_DIR)/etdc_part || status=1; \
	signoff run signoff/$(SIGNOFF_TOP).toml --release --out $(RELEASE_DIR)/$(SIGNOFF_TOP) || status=1; \
	exit $$status

signoff-part: pnr-part
	signoff run signoff/etdc_part.toml

signoff-top: signoff-part pnr-top pin-orders base-digests
	signoff run signoff/$(SIGNOFF_TOP).toml

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The hand-off is gathered from the signed-off layouts and sign-off runs of
# both levels and the flat timing, and rebuilds none of them. The top's
# abstract and timing views and the density windows come from tools/pnr.mk.
.PHONY: handoff pin-orders doc-pins

handoff: | $(BUILD)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory pin-orders
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-density
	python3 scripts/handoff.py --out $(HANDOFF_DIR) --logs $(HANDOFF_LOGS) --pnr $(PNR_DIR) \
	    --signoff $(SIGNOFF_DIR) --checks $(BUILD)/checks --top-folder $(SHIP_TOP) --top-run $(SIGNOFF_TOP)

# The pin orders, outline and scan chains of the final layouts: pin-orders
# builds the tables that the top's sign-off compares with the committed ones,
# which doc-pins writes.
PIN_ORDER   = python3 scripts/pin_order.py --def $(TOP_DIR)/final.def --part-lef $(VIEWS_DIR)/etdc_part.lef
CHAIN_TABLE = python3 scripts/chain_table.py --pnr $(PNR_DIR)

pin-orders: | $(BUILD)
	$(PIN_ORDER) --out $(HANDOFF_DIR)/pins
	$(CHAIN_TABLE) --out $(HANDOFF_DIR)/pins/scan_chains.csv

doc-pins:
	$(PIN_ORDER) --out doc/pins
	$(CHAIN_TABLE) --out doc/pins/scan_chains.csv
