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

$(ECO1_DESIGN) $(ECO1_RTL_LIST) $(ECO1_SRC)/design.json &: $(ECO1_DIR)/source.sha256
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

# LAYOUT
# The ECO logic placed and routed on the routed 1.0 database, every start cell locked. The stage
# reruns only when the content of its inputs changes.
ECO1_LAYOUT_DIR := $(ECO1_FLOW_DIR)/eco
ECO1_LAYOUT_OUT := $(ECO1_LAYOUT_DIR)/$(DESIGN).odb
ECO1_LAYOUT_INPUTS := $(ECO_OUT) $(FLOW_DIR)/eco/$(DESIGN).spef $(ECO1_LOGIC_OUT) eco/eco1_layout.tcl \
  flow/read_corners.tcl flow/setup.tcl $(LAYOUT_HOOKS_FILE) $(SDC_FILES)

$(ECO1_LAYOUT_DIR)/inputs.sha256: $(ECO1_LAYOUT_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(CORNERS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO1) layout: inputs changed"; fi

$(ECO1_LAYOUT_OUT): $(ECO1_LAYOUT_DIR)/inputs.sha256
	START_DIR=$(FLOW_DIR)/eco ECO1_LOGIC_NETLIST=$(ECO1_LOGIC_OUT) ECO1_LAYOUT_DIR=$(@D) \
	  $(call run_layout,eco/eco1_layout.tcl) > $(@D)/eco1.log 2>&1 || { tail -20 $(@D)/eco1.log; exit 1; }
	@grep -E '^eco1:' $(@D)/eco1.log
	@python3 eco/route_log_check.py $(@D)/eco1.log || { rm -f $@; exit 1; }
	python3 eco/rerouted_nets.py --start $(FLOW_DIR)/eco/$(DESIGN).def --eco $(@D)/$(DESIGN).def \
	  --out $(@D)/rerouted_nets.txt

$(ECO1_LAYOUT_DIR)/$(DESIGN).def $(ECO1_LAYOUT_DIR)/$(DESIGN).v $(ECO1_LAYOUT_DIR)/$(DESIGN).spef: $(ECO1_LAYOUT_OUT) ;

eco1-layout: $(ECO1_LAYOUT_OUT)

.PHONY: eco1-layout

# CHECKS ON THE ECO LAYOUT
# The flow's routed timing, rule check and clock check, each on the ECO database in place of the
# 1.0 one.
ECO1_CHECK_DIR := $(ECO1_FLOW_DIR)/check

eco1-routed-timing: $(ECO1_LAYOUT_OUT) flow/routed_timing.tcl $(SDC_FILES)
	@rm -f $(ECO1_LAYOUT_DIR)/func.summary.txt $(ECO1_LAYOUT_DIR)/shift.summary.txt
	for mode in func shift; do \
	  MODE=$$mode SDC_FILE=constraints/$$mode.sdc ROUTE_DIR=$(ECO1_LAYOUT_DIR) \
	    $(call run_layout,flow/routed_timing.tcl) > $(ECO1_LAYOUT_DIR)/$$mode.timing.log 2>&1 \
	    || { tail -5 $(ECO1_LAYOUT_DIR)/$$mode.timing.log; exit 1; }; \
	  if grep -E 'STA-[0-9]+.*(not found|does nothing)' $(ECO1_LAYOUT_DIR)/$$mode.timing.log; then \
	    echo "$$mode: a constraint matches nothing"; rm -f $(ECO1_LAYOUT_DIR)/$$mode.summary.txt; exit 1; fi; \
	  cat $(ECO1_LAYOUT_DIR)/$$mode.summary.txt; \
	done

eco1-check-rules: $(ECO1_LAYOUT_OUT)
	python3 flow/check_rules.py --def $(ECO1_LAYOUT_DIR)/$(DESIGN).def --lef $(TECH_LEF) $(STD_LEF_FILES) $(MACRO_LEF_FILES)

eco1_clock_check = CHECK_DEF=$(ECO1_LAYOUT_DIR)/$(DESIGN).def CORNER=$(1) CORNER_LIB_FILES="$(2)" CHECK_SPEF= \
  CHECK_DIR=$(ECO1_CHECK_DIR) openroad -exit -no_init flow/check_clock.tcl > $(ECO1_CHECK_DIR)/clock_$(1).log 2>&1

eco1-check-clock: $(ECO1_LAYOUT_OUT)
	@mkdir -p $(ECO1_CHECK_DIR)
	@status=0; \
	$(call eco1_clock_check,slow,$(SLOW_LIB_FILES)) || status=1; \
	$(call eco1_clock_check,typical,$(TYPICAL_LIB_FILES)) || status=1; \
	$(call eco1_clock_check,fast,$(FAST_LIB_FILES)) || status=1; \
	grep -hE '^(corner|insertion|skew|FAIL|ERROR)' $(ECO1_CHECK_DIR)/clock_slow.log $(ECO1_CHECK_DIR)/clock_typical.log \
	  $(ECO1_CHECK_DIR)/clock_fast.log; exit $$status

# CLOCK RULE SPACING
# The router's report (DRT-9801) is what the stage judges. This check measures the same from the
# database's shapes: the rule paths of every clock net against all other routed metal. Its bad
# case draws a wire beside a clock net at the layer's own spacing, and the stage's log check
# must fail on the router's lines of the release 1.1 ECO stage.
eco1_rule_spacing = CHECK_ODB=$(ECO1_LAYOUT_OUT) CHECK_REPORT=$(ECO1_CHECK_DIR)/clock_rule_spacing$(1).txt CHECK_BAD=$(2) \
  $(call run_layout,eco/clock_rule_spacing.tcl) > $(ECO1_CHECK_DIR)/clock_rule_spacing$(1).log 2>&1

eco1-check-clock-spacing: $(ECO1_LAYOUT_OUT)
	@mkdir -p $(ECO1_CHECK_DIR)
	@$(call eco1_rule_spacing,,0) || { tail -3 $(ECO1_CHECK_DIR)/clock_rule_spacing.log; exit 1; }
	@grep '^clock rule spacing:' $(ECO1_CHECK_DIR)/clock_rule_spacing.log

eco1-check-clock-spacing-bad: $(ECO1_LAYOUT_OUT)
	@mkdir -p $(ECO1_CHECK_DIR)
	@if $(call eco1_rule_spacing,_bad,1); then echo "the clock rule check passed a wire beside a clock net"; exit 1; fi
	@grep '^clock rule spacing:' $(ECO1_CHECK_DIR)/clock_rule_spacing_bad.log
	@grep -q '^clock rule spacing: .* [1-9][0-9]* places' $(ECO1_CHECK_DIR)/clock_rule_spacing_bad.log
	@if python3 eco/route_log_check.py tests/cases/eco1_route_clock_rule_spacing.log; then \
	  echo "the stage's log check passed metal inside a clock rule's spacing"; exit 1; fi

.PHONY: eco1-routed-timing eco1-check-rules eco1-check-clock eco1-check-clock-spacing eco1-check-clock-spacing-bad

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
