# DERIVATIVE ODTU_SLICE_N40
# The block with the channel count of n40/settings.mk, laid out anew. Its source is a copy of
# rtl/, tb/ and design.json, and everything of this configuration is built under N40_DIR. No
# stage of odtu_slice reads the settings file.
N40 := odtu_slice_n40
N40_SETTINGS := n40/settings.mk
include $(N40_SETTINGS)

N40_DIR := build/$(N40)
N40_SRC := $(N40_DIR)/src
N40_FLOW_DIR := $(N40_DIR)/flow
N40_DESIGN := $(N40_DIR)/design.json
N40_RTL_LIST := $(N40_DIR)/rtl_files.txt
N40_TOP_RTL := $(N40_SRC)/rtl/$(DESIGN).sv
N40_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))
N40_CHANNEL_CHECK := python3 n40/check_channels.py --channels $(N40_CHANNELS)

# COPY
# The channel count replaces the top's N_CHAN default, which every module below takes from the
# top, and the copy is refused unless that default equals the setting.
$(N40_DIR)/source.sha256: $(N40_COPIED) $(N40_SETTINGS) eco/relocate_design.py n40/check_channels.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'N_CHAN=$(N40_CHANNELS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(N40) source: inputs changed"; fi

$(N40_DESIGN) $(N40_RTL_LIST) &: $(N40_DIR)/source.sha256
	@rm -rf $(N40_SRC) $(N40_DESIGN) && mkdir -p $(N40_SRC)
	cp -r rtl tb design.json $(N40_SRC)/
	sed -i 's/^\( *parameter int N_CHAN = \)[0-9][0-9]*$$/\1$(N40_CHANNELS)/' $(N40_TOP_RTL)
	$(N40_CHANNEL_CHECK) --rtl $(N40_TOP_RTL)
	python3 eco/relocate_design.py --design $(N40_SRC)/design.json --copy $(N40_SRC) --out $(N40_DESIGN) \
	  --rtl-list $(N40_RTL_LIST)

n40-source: $(N40_DESIGN)

# SYNTHESIS
# The flow's synthesis of the copy. N_CHAN is given from the settings, because the make variable
# of that name holds the count of odtu_slice. A netlist whose per-channel registers do not match the
# setting is removed, so the build stops there.
N40_SYNTH_DIR := $(N40_FLOW_DIR)/synth
N40_SYNTH_OUT := $(N40_SYNTH_DIR)/$(DESIGN).v

$(N40_SYNTH_DIR)/inputs.sha256: $(N40_DIR)/source.sha256 tools/synth.tcl $(SDC_FILES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'N_CHAN=$(N40_CHANNELS) $(STD_LIB_FILES) $(MACRO_LIB_FILES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(N40) synth: inputs changed"; fi

$(N40_SYNTH_OUT): $(N40_SYNTH_DIR)/inputs.sha256 $(N40_RTL_LIST)
	@rm -rf $(@D)/stages
	RTL_FILES="$$(cat $(N40_RTL_LIST))" N_CHAN=$(N40_CHANNELS) SYNTH_TOP=$(DESIGN) SYNTH_SDC=$(SDC_FUNC) SYNTH_DEFINES= \
	  SYNTH_DIR=$(@D) $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/synth_results.txt
	@$(N40_CHANNEL_CHECK) --rtl $(N40_TOP_RTL) --netlist $@ > $(@D)/channels.log 2>&1; status=$$?; \
	  grep -E '^(MISS|channels:)' $(@D)/channels.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

n40-synth: $(N40_SYNTH_OUT)

# CHANNEL COUNT
# The copy and its netlist against the setting. The same check must fail on the RTL and netlist
# of odtu_slice (32 channels) against the setting, and on the derivative's netlist against 32.
N40_CHECK_DIR := $(N40_DIR)/checks

n40-check-channels: $(N40_SYNTH_OUT)
	$(N40_CHANNEL_CHECK) --rtl $(N40_TOP_RTL) --netlist $(N40_SYNTH_OUT)

n40-check-channels-bad: $(SYNTH_OUT) $(N40_SYNTH_OUT)
	@mkdir -p $(N40_CHECK_DIR)
	@if $(N40_CHANNEL_CHECK) --rtl rtl/$(DESIGN).sv --netlist $(SYNTH_OUT) > $(N40_CHECK_DIR)/channels_bad.log 2>&1; then \
	  echo "the channel check passed the RTL and netlist of odtu_slice"; exit 1; fi
	@grep -E '^(MISS|channels:)' $(N40_CHECK_DIR)/channels_bad.log | $(bad_findings)
	@grep -q '^MISS rtl: N_CHAN default 32, setting $(N40_CHANNELS)$$' $(N40_CHECK_DIR)/channels_bad.log \
	  && grep -q '^MISS netlist: u_regs.cfg_chan_enable: channels 32 to $(shell expr $(N40_CHANNELS) - 1) absent' \
	    $(N40_CHECK_DIR)/channels_bad.log
	@if python3 n40/check_channels.py --channels 32 --netlist $(N40_SYNTH_OUT) > $(N40_CHECK_DIR)/channels_above.log 2>&1; then \
	  echo "the channel check passed the derivative's netlist against 32 channels"; exit 1; fi
	@grep -E '^(MISS netlist: u_regs|channels:)' $(N40_CHECK_DIR)/channels_above.log | $(bad_findings)
	@grep -q '^MISS netlist: u_regs.cfg_chan_enable: channels 32 to [0-9]* above the setting 32$$' $(N40_CHECK_DIR)/channels_above.log
	@$(bad_case_passed)

.PHONY: n40-source n40-synth n40-check-channels n40-check-channels-bad

# CELLS BY UNIT
# The copy through the unit synthesis, every module kept, at the channel count of the settings.
N40_UNITS_DIR := $(N40_FLOW_DIR)/units

n40-synth-units: $(N40_RTL_LIST)
	@mkdir -p $(N40_UNITS_DIR)
	RTL_FILES="$$(cat $(N40_RTL_LIST))" N_CHAN=$(N40_CHANNELS) SYNTH_TOP=$(DESIGN) SYNTH_SDC=$(SDC_FUNC) \
	  SYNTH_DIR=$(N40_UNITS_DIR) $(run_unit_synthesis) > $(N40_UNITS_DIR)/synth.log 2>&1 \
	  || { tail -20 $(N40_UNITS_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(N40_UNITS_DIR)/units_results.txt

.PHONY: n40-synth-units

# LAYOUT
# The stage scripts of odtu_slice on the derivative's netlist, each stage under N40_FLOW_DIR with a
# content stamp of its own. The rows and sites and the spare pitch of the settings reach the
# scripts through the environment, whose defaults are those of odtu_slice, and each is part of its
# stage's stamp.
N40_FLOORPLAN_DIR := $(N40_FLOW_DIR)/floorplan
N40_PLACE_DIR := $(N40_FLOW_DIR)/place
N40_CTS_DIR := $(N40_FLOW_DIR)/cts
N40_ROUTE_DIR := $(N40_FLOW_DIR)/route
N40_ECO_DIR := $(N40_FLOW_DIR)/eco
N40_TIMING_DIR := $(N40_FLOW_DIR)/timing
N40_FLOORPLAN_OUT := $(N40_FLOORPLAN_DIR)/$(DESIGN).odb
N40_PLACE_OUT := $(N40_PLACE_DIR)/$(DESIGN).odb
N40_CTS_OUT := $(N40_CTS_DIR)/$(DESIGN).odb
N40_ROUTE_OUT := $(N40_ROUTE_DIR)/$(DESIGN).odb
N40_ECO_OUT := $(N40_ECO_DIR)/$(DESIGN).odb
N40_TIMING_OUT := $(N40_TIMING_DIR)/func.summary.txt $(N40_TIMING_DIR)/shift.summary.txt
N40_OUTLINE := CORE_ROWS=$(N40_CORE_ROWS) CORE_SITES=$(N40_CORE_SITES)
N40_SPARES := SPARE_PITCH=$(N40_SPARE_PITCH)

$(eval $(call content_stamp_at,$(N40_FLOORPLAN_DIR),$(N40_SYNTH_OUT) $(FLOORPLAN_SCRIPTS),$(STD_LEF_FILES) $(MACRO_LEF_FILES) $(N40_OUTLINE)))
$(eval $(call content_stamp_at,$(N40_PLACE_DIR),$(N40_FLOORPLAN_OUT) $(PLACE_SCRIPTS) $(SDC_FILES),$(N40_SPARES)))
$(eval $(call content_stamp_at,$(N40_CTS_DIR),$(N40_PLACE_OUT) $(CTS_SCRIPTS) $(SDC_FILES),$(CORNERS) $(FAST_LIB_FILES)))
$(eval $(call content_stamp_at,$(N40_ROUTE_DIR),$(N40_CTS_OUT) $(ROUTE_SCRIPTS) $(SDC_FILES),$(CORNERS)))
$(eval $(call content_stamp_at,$(N40_ECO_DIR),$(N40_ROUTE_OUT) flow/eco.tcl flow/read_corners.tcl flow/setup.tcl $(SDC_FILES),$(CORNERS)))
$(eval $(call content_stamp_at,$(N40_TIMING_DIR),$(N40_PLACE_OUT) flow/report_timing.tcl $(SDC_FILES),))

$(N40_FLOORPLAN_OUT): $(N40_FLOORPLAN_DIR)/inputs.sha256
	$(N40_OUTLINE) NETLIST=$(N40_SYNTH_OUT) FLOORPLAN_DIR=$(@D) \
	  $(call run_layout,flow/floorplan.tcl) > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -E '^(outline|padding|reserved tracks|scan swap):' $(@D)/floorplan.log

$(N40_PLACE_OUT): $(N40_PLACE_DIR)/inputs.sha256
	$(N40_SPARES) FLOORPLAN_DIR=$(N40_FLOORPLAN_DIR) PLACE_DIR=$(@D) \
	  $(call run_layout,flow/place.tcl) > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@grep -E '^(spare cells|scan chain)' $(@D)/place.log | head -5
	@! grep -E 'DPL-[0-9]+.*(fail|overlap|violat)' $(@D)/place.log

$(N40_PLACE_DIR)/$(DESIGN).v $(N40_PLACE_DIR)/$(DESIGN).def: $(N40_PLACE_OUT) ;

# The spare flops are left free, so the tree builder must not report a flop that it may not
# touch (ODB-0370).
$(N40_CTS_OUT): $(N40_CTS_DIR)/inputs.sha256
	PLACE_DIR=$(N40_PLACE_DIR) CTS_DIR=$(@D) \
	  $(call run_layout,flow/cts.tcl) > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@grep -E '^(clock tree|clock trunk):' $(@D)/cts.log
	@if grep -E 'ODB-0370' $(@D)/cts.log; then echo "$(N40) cts: the tree builder met a marked cell"; rm -f $@; exit 1; fi
	@cat $(@D)/summary.txt

$(N40_ROUTE_OUT): $(N40_ROUTE_DIR)/inputs.sha256
	CTS_DIR=$(N40_CTS_DIR) ROUTE_DIR=$(@D) \
	  $(call run_layout,flow/route.tcl) > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -E '^(global route|detailed route|clock trunk layers|antennas|wiring faults|routed)' $(@D)/route.log

$(N40_ECO_OUT): $(N40_ECO_DIR)/inputs.sha256
	ROUTE_DIR=$(N40_ROUTE_DIR) ECO_DIR=$(@D) \
	  $(call run_layout,flow/eco.tcl) > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -E '^eco:' $(@D)/eco.log

$(N40_ECO_DIR)/$(DESIGN).def: $(N40_ECO_OUT) ;

# Both modes on the placed layout, failing on an unconstrained endpoint or a constraint that
# matches nothing, as the timing of odtu_slice does.
$(N40_TIMING_OUT) &: $(N40_TIMING_DIR)/inputs.sha256
	@rm -f $(N40_TIMING_OUT)
	for mode in func shift; do \
	  MODE=$$mode SDC_FILE=constraints/$$mode.sdc PLACE_DIR=$(N40_PLACE_DIR) TIMING_DIR=$(@D) \
	    $(call run_layout,flow/report_timing.tcl) > $(@D)/$$mode.log 2>&1 || { tail -5 $(@D)/$$mode.log; exit 1; }; \
	  if grep -E 'STA-[0-9]+.*(not found|does nothing)' $(@D)/$$mode.log; then \
	    echo "$$mode: a constraint matches nothing"; rm -f $(@D)/$$mode.summary.txt; exit 1; fi; \
	  cat $(@D)/$$mode.summary.txt; \
	done

n40-floorplan: $(N40_FLOORPLAN_OUT)
n40-place: $(N40_PLACE_OUT)
n40-timing: $(N40_TIMING_OUT)
n40-cts: $(N40_CTS_OUT)
n40-route: $(N40_ROUTE_OUT)
n40-eco: $(N40_ECO_OUT)

# SPARE CELLS THROUGH THE STAGES
# On each stage's database from placement on: every spare gate and tie cell where placement
# left it, FIRM and dont_touch, with its inputs tied and its output open, and every spare flop
# free of dont_touch with its D tied and its clock from core_clk through buffers alone. The
# same check must fail on the final database with one gate unmarked, one freed and moved a
# site, and one flop marked.
N40_SPARE_DIR := $(N40_DIR)/checks/spares
N40_SPARE_STAGES := place cts route eco
spare_check = SPARE_DB=$(1) SPARE_PLACED_DEF=$(N40_PLACE_DIR)/$(DESIGN).def $(call run_layout,flow/check_spares.tcl)

n40-check-spares-%: $(N40_FLOW_DIR)/%/$(DESIGN).odb flow/check_spares.tcl
	@mkdir -p $(N40_SPARE_DIR)
	@$(call spare_check,$<) > $(N40_SPARE_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(MISS|spare cells:)' $(N40_SPARE_DIR)/$*.log | sed 's/^/$*: /'; \
	  [ $$status -eq 0 ] && grep -q '^spare cells: [1-9][0-9]* groups, .* 0 misses$$' $(N40_SPARE_DIR)/$*.log

n40-check-spares: $(foreach stage,$(N40_SPARE_STAGES),n40-check-spares-$(stage))

n40-check-spares-bad: $(N40_ECO_OUT)
	@mkdir -p $(N40_SPARE_DIR)
	SPARE_DB=$(N40_ECO_OUT) BAD_DB=$(N40_SPARE_DIR)/bad.odb $(call run_layout,tests/cases/spare_unheld.tcl) \
	  > $(N40_SPARE_DIR)/write_bad.log 2>&1 || { tail -5 $(N40_SPARE_DIR)/write_bad.log; exit 1; }
	@if $(call spare_check,$(N40_SPARE_DIR)/bad.odb) > $(N40_SPARE_DIR)/bad.log 2>&1; then \
	  echo "spare check passed a database with spare cells freed"; exit 1; fi
	@grep -E '^(MISS|spare cells:)' $(N40_SPARE_DIR)/bad.log | $(bad_findings)
	@grep -q '^MISS: spare cell spare_0_0_nand_0 is not dont_touch' $(N40_SPARE_DIR)/bad.log \
	  && grep -q '^MISS: spare cell spare_0_0_xor_0 is PLACED, not FIRM' $(N40_SPARE_DIR)/bad.log \
	  && grep -q '^MISS: spare cell spare_0_0_xor_0 moved from' $(N40_SPARE_DIR)/bad.log \
	  && grep -q '^MISS: spare flop spare_0_1_flop is dont_touch' $(N40_SPARE_DIR)/bad.log
	@$(bad_case_passed)

# READ SCHEDULER AFTER THE CLOCK TREE
# Setup at SS into the read scheduler's registers on the clock stage's database, with the tree
# propagated, beside that of odtu_slice at the same stage.
N40_SCHED_DIR := $(N40_DIR)/checks/sched
unit_paths = STAGE_DB=$(1) CLOCK_TREE_BUILT=1 UNIT_CELLS='u_read_sched.*' UNIT_REPORT=$(2).txt \
  $(call run_layout,flow/unit_paths.tcl) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }; \
  grep '^unit ' $(2).log | sed 's/^/$(3): /'; [ $$(grep -c '^unit ' $(2).log) -eq 3 ]

n40-sched-paths: $(N40_CTS_OUT) $(CTS_OUT) flow/unit_paths.tcl
	@mkdir -p $(N40_SCHED_DIR)
	@$(call unit_paths,$(N40_CTS_OUT),$(N40_SCHED_DIR)/$(N40),$(N40))
	@$(call unit_paths,$(CTS_OUT),$(N40_SCHED_DIR)/$(DESIGN),$(DESIGN))

.PHONY: n40-check-spares n40-check-spares-bad n40-sched-paths

# EQUIVALENCE
# The placed netlist and the final netlist after the ECO stage against the copy of the RTL, with
# the reference built at the channel count of the settings. The spare cells stay in both. The job
# compares the outputs from reset with registers free, so the spare flops, which nothing reads
# with scan_en low, and the spare gates, which drive nothing, need no entry. The proof must end
# on a difference on a copy of the final netlist in which a spare inverter drives tx_valid[1] in
# place of its port buffer.
n40_equivalence = $(MAKE) --no-print-directory equivalence EQ_DIR=$(1) EQ_NETLIST=$(2) \
  EQ_RTL_FILES="$(shell cat $(N40_RTL_LIST))" EQ_STAGES=$(N40_SYNTH_DIR)/stages EQ_N_CHAN=$(N40_CHANNELS)
N40_EQ_BAD_NETLIST := $(N40_FLOW_DIR)/spare_joined.v

n40-equivalence: $(N40_PLACE_DIR)/$(DESIGN).v
	+$(call n40_equivalence,$(N40_FLOW_DIR)/equivalence,$<)

n40-equivalence-final: $(N40_ECO_DIR)/$(DESIGN).def
	+$(call n40_equivalence,$(N40_FLOW_DIR)/equivalence_final,$(N40_ECO_DIR)/$(DESIGN).v)

n40-equivalence-bad: $(N40_ECO_DIR)/$(DESIGN).def
	sed -f tests/cases/spare_joined.sed $(N40_ECO_DIR)/$(DESIGN).v > $(N40_EQ_BAD_NETLIST)
	@[ $$(grep -c 'spare_joined_tx_valid_1\|Y(tx_valid\[1\])' $(N40_EQ_BAD_NETLIST)) -eq 3 ] \
	  || { echo "the bad case did not join the spare"; exit 1; }
	@if $(call n40_equivalence,$(N40_FLOW_DIR)/equivalence_bad,$(N40_EQ_BAD_NETLIST)) \
	    > $(N40_FLOW_DIR)/equivalence_bad.log 2>&1; then \
	  echo "equivalence passed a netlist with a spare inverter on tx_valid[1]"; exit 1; fi
	@$(call equivalence_verdict,$(N40_FLOW_DIR)/equivalence_bad) | $(bad_findings)
	@$(call equivalence_differs,$(N40_FLOW_DIR)/equivalence_bad)
	@$(bad_case_passed)

.PHONY: n40-equivalence n40-equivalence-final n40-equivalence-bad

# The GDS, views, hand-off folder, picture and every check of the final layout run through the
# configuration's own folders. The own checks run one after the other, and each is listed.
n40-gds n40-views n40-handoff n40-picture: $(N40_ECO_OUT)
	+$(MAKE) --no-print-directory $(patsubst n40-%,%,$@) CONFIG=$(N40)

n40-checks: $(N40_ECO_OUT)
	+@mkdir -p $(N40_DIR)/checks; $(call run_own_checks,$(OWN_CHECKS_$(N40)),$(N40_DIR)/checks,CONFIG=$(N40))

.PHONY: n40-floorplan n40-place n40-timing n40-cts n40-route n40-eco n40-gds n40-views n40-handoff n40-picture n40-checks
