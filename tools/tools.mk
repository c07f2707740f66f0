# ==============================================================================
# tools.mk    Synthesis, simulation and equivalence commands
# ==============================================================================

comma  := ,
empty  :=
space  := $(empty) $(empty)
quoted  = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_TOOL_INPUTS := tools/synth.tcl tools/tools.mk

# synthesize TOP, FILES, SDC, BLACKBOX, BLOCK_LIBS, PARAMETERS, OUT
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
             SYNTH_BLOCK_LIBS="$(5)" SYNTH_PARAMETERS="$(6)" SYNTH_OUT=$(7) SYNTH_THREADS=$(THREADS) \
             gatesyn tools/synth.tcl > $(7)/synth.log 2>&1 \
             || { tail -20 $(7)/synth.log; exit 1; }

$(PART_SYNTH)/etdc_part.v: $(PART_SYNTH)/inputs.sha
	$(call synthesize,etdc_part,$(PART_RTL),$(PART_SYNTH_SDC),,,,$(PART_SYNTH))
	@grep -E 'FLOW-04[0-2]' $(PART_SYNTH)/synth.log; cat $(PART_SYNTH)/counts.txt

$(TOP_SYNTH)/etdc_top.v: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,etdc_top,$(TOP_RTL),$(TOP_SYNTH_SDC),etdc_part,$(PART_LIB),,$(TOP_SYNTH))
	@grep -E 'FLOW-04[0-2]' $(TOP_SYNTH)/synth.log; cat $(TOP_SYNTH)/counts.txt

# Partition at another EDGE_SLOTS, for the size study
$(SYNTH_DIR)/edge_slots_%/etdc_part.v: $(PART_SYNTH)/inputs.sha
	@mkdir -p $(@D)
	$(call synthesize,etdc_part,$(PART_RTL),$(PART_SYNTH_SDC),,,EDGE_SLOTS=$*,$(@D))

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_DIR := $(BUILD)/sim

sim: | $(BUILD)
	@mkdir -p $(SIM_DIR)
	poppy sim -DFUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(TOP_RTL) $(BENCH_FILES) \
	    --top $(BENCH_TOP) --seed $(SEED) $(PLUSARGS) +period_ns=7.14 2>&1 | tee $(SIM_DIR)/sim.log

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQ_DIR  = $(abspath $(shell readlink -f $(BUILD)))/eqcheck/etdc_part
EQ_LIBS = $(CELL_LIB) $(SRAM_LIBS)

equiv-part: $(PART_SYNTH)/etdc_part.v $(PNR_PART_GPL_V)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top etdc_part $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(PART_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(PNR_PART_GPL_V) $(EQ_DIR)/in/net.v --top etdc_part --port scan_out
	cp -r $(PART_SYNTH)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'etdc_part'"; \
	  echo "verilog_design2_top: 'etdc_part'"; \
	  echo "liberty_files: [$(call quoted,$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' run.log; exit $$status
