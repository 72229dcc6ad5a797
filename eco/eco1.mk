# ECO 1: STATUS SUMMARY IN GLOBAL_STATUS
# Release 1.0's RTL, bench and flow stay as they are. The change is a set of patches applied to
# a copy of rtl/, tb/ and design.json, and a stage on the routed 1.0 database. Everything of this
# configuration is built under ECO1_DIR.
ECO1 := odtu_slice_eco1
ECO1_DIR := build/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_PATCHES := $(sort $(wildcard eco/$(ECO1)_*.patch))
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_RTL_LIST := $(ECO1_DIR)/rtl_files.txt
ECO1_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))

# PATCHED COPY
# Patches apply in name order and with no fuzz, so a patch that no longer fits the released files
# stops here.
$(ECO1_DIR)/source.sha256: $(ECO1_PATCHES) $(ECO1_COPIED) eco/relocate_design.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO1) source: inputs changed"; fi

$(ECO1_DESIGN) $(ECO1_RTL_LIST) &: $(ECO1_DIR)/source.sha256
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 eco/relocate_design.py --design $(ECO1_SRC)/design.json --copy $(ECO1_SRC) --out $(ECO1_DESIGN) \
	  --rtl-list $(ECO1_RTL_LIST)

eco1-source: $(ECO1_DESIGN)

# RESYNTHESIS
# The patched copy through the flow's own synthesis: the reference for the ECO netlist's
# equivalence and the sign-off configuration's synthesized netlist.
ECO1_SYNTH_DIR := $(ECO1_FLOW_DIR)/synth
ECO1_SYNTH_OUT := $(ECO1_SYNTH_DIR)/$(DESIGN).v

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_DIR)/source.sha256 tools/synth.tcl $(SDC_FILES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'N_CHAN=$(N_CHAN) $(STD_LIB_FILES) $(MACRO_LIB_FILES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO1) synth: inputs changed"; fi

$(ECO1_SYNTH_OUT): $(ECO1_SYNTH_DIR)/inputs.sha256 $(ECO1_RTL_LIST)
	@rm -rf $(@D)/stages
	RTL_FILES="$$(cat $(ECO1_RTL_LIST))" SYNTH_TOP=$(DESIGN) SYNTH_SDC=$(SDC_FUNC) SYNTH_DEFINES= SYNTH_DIR=$(@D) \
	  $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/synth_results.txt

eco1-synth: $(ECO1_SYNTH_OUT)

.PHONY: eco1-source eco1-synth

# ECO LOGIC
# The summary module of the patched copy with its load into read_held[4:1], synthesized alone
# as one small netlist whose ports the layout stage ties to the 1.0 database by register name.
ECO1_LOGIC := $(ECO1)_logic
ECO1_LOGIC_DIR := $(ECO1_FLOW_DIR)/eco_logic
ECO1_LOGIC_OUT := $(ECO1_LOGIC_DIR)/$(ECO1_LOGIC).v
ECO1_LOGIC_RTL = $(ECO1_SRC)/rtl/odtu_pkg.sv $(ECO1_SRC)/rtl/odtu_status_summary.sv eco/$(ECO1_LOGIC).sv
ECO1_PERIOD := 941

$(ECO1_LOGIC_DIR)/inputs.sha256: $(ECO1_DIR)/source.sha256 eco/$(ECO1_LOGIC).sv tools/synth_eco.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'N_CHAN=$(N_CHAN) PERIOD=$(ECO1_PERIOD) $(STD_LIB_FILES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO1) logic: inputs changed"; fi

$(ECO1_LOGIC_OUT): $(ECO1_LOGIC_DIR)/inputs.sha256 $(ECO1_RTL_LIST)
	@rm -rf $(@D)/stages
	RTL_FILES="$(ECO1_LOGIC_RTL)" SYNTH_TOP=$(ECO1_LOGIC) SYNTH_PERIOD=$(ECO1_PERIOD) SYNTH_DIR=$(@D) \
	  $(run_eco_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/synth_results.txt

eco1-logic: $(ECO1_LOGIC_OUT)

.PHONY: eco1-logic
