# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
# flow/Makefile.flow runs every stage through these names.
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl
run_eco_synthesis = $(SYNTHESIS_TOOL) tools/synth_eco.tcl
run_unit_synthesis = $(SYNTHESIS_TOOL) tools/synth_units.tcl
run_layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS_FILE) $(LAYOUT_TOOL) -exit $(1)

# The layout tool's own report of a stage that wrote a database it cannot read back otherwise.
layout_log_errors = grep -E '^(\[ERROR|Error:)' $(1)

# EQUIVALENCE
# The placed netlist, with scan stitched, against the RTL: scan outputs come off both sides and
# scan_en and scan_mode are held low. The checker refuses inputs beside its working folder and
# paths through links, so it runs in the real folder with its inputs one level below.
# The folder, netlist, RTL, channel count and synthesis stages can be given on make's command
# line, so that another configuration's netlist is proved against its own RTL.
EQ_DIR ?= $(FLOW_DIR)/equivalence
EQ_BUDGET_S ?= 3600

EQ_NETLIST ?= $(FLOW_DIR)/place/$(DESIGN).v
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_STAGES ?= $(FLOW_DIR)/synth/stages
EQ_N_CHAN ?= $(N_CHAN)

equivalence: $(EQ_NETLIST)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) -G N_CHAN=$(EQ_N_CHAN) \
	  $(foreach lib,$(STD_LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	  $(foreach port,$(SCAN_OUTPUT_PORTS),--remove-port $(port)) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/netlist_without_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(SCAN_OUTPUT_PORTS)
	python3 tools/eqcheck_job.py --design $(DESIGN) --stages $(EQ_STAGES) \
	  --libs "$(STD_LIB_FILES) $(MACRO_LIB_FILES)" --budget $(EQ_BUDGET_S) --threads $(THREADS) \
	  --findings $(EQ_DIR)/in/ref.findings --out $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

# ECO 1: the ECO layout's netlist against the patched copy of the RTL, with the hints of the
# patched copy's resynthesis.
eco1-equivalence: eco1-layout eco1-synth
	+$(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO1_FLOW_DIR)/equivalence EQ_NETLIST=$(ECO1_LAYOUT_DIR)/$(DESIGN).v \
	  EQ_RTL_FILES="$(shell cat $(ECO1_RTL_LIST))" EQ_STAGES=$(ECO1_SYNTH_DIR)/stages

# The verdict line of a run in EQ_DIR, and whether it ended on a difference (exit 1), as against
# no answer or a refused input.
equivalence_verdict = grep -h 'Verdict' $(1)/eqcheck.log
equivalence_differs = grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.log

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIVALENCE_TOOL) --version
	@poppy --version

.PHONY: equivalence eco1-equivalence tool-versions tool-check

# FOUR-STATE SIMULATION
# $(call run_four_state,FILE_LIST,TOP,SEED) builds and runs a bench from an unknown power-up
# state. It exits 1 on $error or a failed assertion. A run repeats exactly only at the same
# SIMULATION_THREADS.
FOUR_STATE_SIMULATOR := poppy
SIMULATION_THREADS ?= 4
run_four_state = $(FOUR_STATE_SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS)

# INSTALLED TOOLS
# Every tool the flow calls must be on the path before anything runs.
tool-check:
	@for command in signoff $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL) $(FOUR_STATE_SIMULATOR) openroad verilator yosys klayout; do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# CELLS BY UNIT
# The flow's synthesis with every module kept, for the planned size's breakdown by unit.
UNITS_DIR := $(FLOW_DIR)/units
synth-units:
	@mkdir -p $(UNITS_DIR)
	SYNTH_TOP=$(DESIGN) SYNTH_SDC=$(SDC_FUNC) SYNTH_DIR=$(UNITS_DIR) \
	  $(run_unit_synthesis) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(UNITS_DIR)/units_results.txt

.PHONY: synth-units
