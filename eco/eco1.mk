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

# BAD CASE
# The patched bench must fail on a copy whose summary takes the MSI alarm without the mismatch
# state, which reads clear once the alarm is written with 1 while the mismatch lasts.
ECO1_BAD_DIR := $(ECO1_DIR)/bad
ECO1_BAD_PATCH := tests/cases/eco1_summary_alarm_without_mismatch.patch

eco1-bench-bad: $(ECO1_DESIGN)
	@rm -rf $(ECO1_BAD_DIR) && mkdir -p $(ECO1_BAD_DIR)
	cp -r $(ECO1_SRC)/rtl $(ECO1_BAD_DIR)/
	patch -s -p1 --fuzz=0 -d $(ECO1_BAD_DIR) < $(ECO1_BAD_PATCH)
	@{ sed 's|^$(ECO1_SRC)/|$(ECO1_BAD_DIR)/|' $(ECO1_RTL_LIST); \
	  printf '%s\n' $(ECO1_SRC)/tb/models/*.sv tests/models/asap7_clock_gate.sv $(ECO1_SRC)/tb/odtu_model.sv \
	  $(ECO1_SRC)/tb/odtu_slice_tb.sv +test=summary; } > $(ECO1_BAD_DIR)/files.f
	@if $(call run_four_state,$(ECO1_BAD_DIR)/files.f,odtu_slice_tb,1) > $(ECO1_BAD_DIR)/bench.log 2>&1; then \
	  echo "the bench passed a summary that leaves out the mismatch state"; exit 1; fi
	@grep -E '^(MISMATCH|NOTE the GLOBAL_STATUS)' $(ECO1_BAD_DIR)/bench.log | head -4
	@grep -q '^MISMATCH summary .*status summary' $(ECO1_BAD_DIR)/bench.log && grep -q '^BENCH FAIL' $(ECO1_BAD_DIR)/bench.log

.PHONY: eco1-bench-bad
