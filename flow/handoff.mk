# HAND-OFF
# One folder with what the chip needs of the final database: GDS, the abstract with the reserved
# tracks open, the netlist, Liberty and SPEF at each corner, the constraints of both modes with
# the files they source, and the rule-check report. SHA256SUMS is written last and stands for the
# whole folder.
HANDOFF_DIR := $(OUT_DIR)/handoff
HANDOFF_OUT := $(HANDOFF_DIR)/SHA256SUMS
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.sdc constraints/odtu_slice_crossings.sdc
RULES_LEF_FILES := $(TECH_LEF) $(STD_LEF_FILES) $(MACRO_LEF_FILES)

# The kit has one set of extraction rules, so each corner's SPEF is a link to the one extraction.
# The rule report opens with what was read and the rules as the script states them, and a
# failing rule stops the hand-off once the report is written.
$(HANDOFF_OUT): $(VIEWS_OUT) $(DB_OUT) flow/check_rules.py flow/handoff_constraints.py
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(HANDOFF_DIR)/
	cp $(addprefix $(VIEWS_DIR)/,$(notdir $(HANDOFF_SDC))) $(HANDOFF_DIR)/
	python3 flow/handoff_constraints.py $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SDC)))

	cp $(VIEWS_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_slow.spef
	ln -f $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_typical.spef
	ln -f $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef

	@{ echo "# rule check: python3 flow/check_rules.py --def $(DB_DEF) --lef $(RULES_LEF_FILES)"; \
	  echo "# layout: $$(sha256sum $(DB_DEF))"; \
	  echo "# script: $$(sha256sum flow/check_rules.py)"; \
	  python3 -c 'import ast, sys; print(ast.get_docstring(ast.parse(open(sys.argv[1]).read())))' flow/check_rules.py \
	    | sed 's/^/# /'; } > $(HANDOFF_DIR)/rules.rpt
	@status=0; python3 flow/check_rules.py --def $(DB_DEF) --lef $(RULES_LEF_FILES) \
	  >> $(HANDOFF_DIR)/rules.rpt 2>&1 || status=$$?; \
	echo "# exit status $$status" >> $(HANDOFF_DIR)/rules.rpt; grep -v '^#' $(HANDOFF_DIR)/rules.rpt; \
	if [ $$status -ne 0 ]; then echo "hand-off: the rule check failed, see $(HANDOFF_DIR)/rules.rpt"; exit 1; fi

	cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@cat $@

handoff-files: $(HANDOFF_OUT)

# HAND-OFF CHECKS
# Each view is held to the final database, and each check must fail on its bad case.
HANDOFF_CHECK_DIR := $(OUT_DIR)/checks/handoff

# ABSTRACT
# The abstract against the final DEF: the outline, each port's name, direction, layer, shape and
# edge, and each reserved track open at the spacing that a router asks beside the abstract's
# obstructions.
check-handoff-lef: $(HANDOFF_OUT)
	python3 tests/handoff/check_abstract.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(DB_DEF) \
	  --tech-lef $(TECH_LEF)

# The outline a row taller, a pin moved along its edge, one on a wrong layer, one renamed and an
# obstruction over a reserved M7 track.
check-handoff-lef-bad: $(HANDOFF_OUT)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/break_abstract.py $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_CHECK_DIR)/bad.lef
	@if python3 tests/handoff/check_abstract.py --lef $(HANDOFF_CHECK_DIR)/bad.lef --def $(DB_DEF) \
	    --tech-lef $(TECH_LEF) > $(HANDOFF_CHECK_DIR)/lef_bad.log 2>&1; then \
	  echo "abstract check passed a bad abstract"; exit 1; fi
	@grep -E '^(MISS|FAIL)' $(HANDOFF_CHECK_DIR)/lef_bad.log | grep -vE 'asked$$|like the last$$|port scan_' | $(bad_findings)
	@grep -q '^MISS outline: SIZE' $(HANDOFF_CHECK_DIR)/lef_bad.log \
	  && grep -q '^MISS port scan_en: on no edge in the abstract, on the north edge' $(HANDOFF_CHECK_DIR)/lef_bad.log \
	  && grep -q '^MISS port tx_valid\[1\]: M4 .* only in the abstract' $(HANDOFF_CHECK_DIR)/lef_bad.log \
	  && grep -q '^MISS port ring_clk: M4 .* only in the abstract' $(HANDOFF_CHECK_DIR)/lef_bad.log \
	  && grep -q '^MISS port rx_somf: in the database, not in the abstract' $(HANDOFF_CHECK_DIR)/lef_bad.log \
	  && grep -q '^MISS reserved track M7 at 98.576 um: obstruction .* over it' $(HANDOFF_CHECK_DIR)/lef_bad.log
	@$(bad_case_passed)

# LIBERTY
# Port paths at SS and FF through the Liberty view in a top of its own, against the block's own
# timing of the same paths on the final database and its extraction, one session a view and
# corner. Both sides come from one timing graph, so they should agree to the model's tables:
# values written to 0.01 ps and looked up at the 4 fF port load, between two load points. The
# tolerance of 1 ps leaves room for that lookup, while a view that misses a wire or a load is
# tens of ps out and one output 2 ps late already fails (check-handoff-liberty-bad).
PORT_TIMING_CORNERS := slow fast
PORT_TOLERANCE_PS := 1.0
lib_files_slow = $(SLOW_LIB_FILES)
lib_files_fast = $(FAST_LIB_FILES)
constraint_misses = grep -E 'STA-[0-9]+.*(not found|does nothing)' $(1)

$(HANDOFF_CHECK_DIR)/block_%.tsv: $(DB_OUT) tests/handoff/port_timing.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	PORT_VIEW=block CORNER=$* CORNER_LIB_FILES="$(lib_files_$*)" BLOCK_DEF=$(DB_DEF) \
	  BLOCK_SPEF=$(DB_DIR)/$(DESIGN).spef PORT_TIMING=$@.new \
	  openroad -no_init -exit tests/handoff/port_timing.tcl > $(@D)/block_$*.log 2>&1 || { tail -5 $(@D)/block_$*.log; exit 1; }
	@if $(call constraint_misses,$(@D)/block_$*.log); then echo "block $*: a constraint matches nothing"; exit 1; fi
	@mv $@.new $@

# $(call model_timing,LIBERTY,CORNER,STEM) writes STEM.v, STEM.log and STEM.tsv.
model_timing = python3 tests/handoff/wrapper_netlist.py --liberty $(1) --cell $(DESIGN) --top $(DESIGN)_top --out $(3).v \
  && PORT_VIEW=model CORNER=$(2) MODEL_LEF=$(HANDOFF_DIR)/$(DESIGN).lef MODEL_LIB=$(1) WRAPPER_NETLIST=$(3).v \
    WRAPPER_TOP=$(DESIGN)_top PORT_TIMING=$(3).tsv.new openroad -no_init -exit tests/handoff/port_timing.tcl > $(3).log 2>&1 \
  || { tail -5 $(3).log; exit 1; }; \
  if $(call constraint_misses,$(3).log); then echo "model $(2): a constraint matches nothing"; exit 1; fi; \
  mv $(3).tsv.new $(3).tsv

$(HANDOFF_CHECK_DIR)/model_%.tsv: $(HANDOFF_OUT) tests/handoff/port_timing.tcl tests/handoff/wrapper_netlist.py $(SDC_FILES)
	@mkdir -p $(@D)
	$(call model_timing,$(HANDOFF_DIR)/$(DESIGN)_$*.lib,$*,$(@D)/model_$*)

port_comparison = python3 tests/handoff/compare_port_timing.py --tolerance-ps $(PORT_TOLERANCE_PS) --capacitance-tolerance 0.01

check-handoff-liberty: $(foreach corner,$(PORT_TIMING_CORNERS),$(HANDOFF_CHECK_DIR)/block_$(corner).tsv $(HANDOFF_CHECK_DIR)/model_$(corner).tsv)
	$(port_comparison) $(foreach corner,$(PORT_TIMING_CORNERS),\
	  --corner $(corner) $(HANDOFF_CHECK_DIR)/block_$(corner).tsv $(HANDOFF_CHECK_DIR)/model_$(corner).tsv)

# The same comparison must fail on an SS view written before the block's extraction was read, and
# on the good SS view with the clock-to-output tables of one output 2 ps later.
check-handoff-liberty-bad: $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_OUT)
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	VIEW_LIB_FILES="$(SLOW_LIB_FILES)" ECO_DIR=$(DB_DIR) BAD_LIB=$(HANDOFF_CHECK_DIR)/bad/$(DESIGN)_slow.lib \
	  $(call run_layout,tests/cases/liberty_without_parasitics.tcl) > $(HANDOFF_CHECK_DIR)/bad/write.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_DIR)/bad/write.log; exit 1; }
	$(call model_timing,$(HANDOFF_CHECK_DIR)/bad/$(DESIGN)_slow.lib,slow,$(HANDOFF_CHECK_DIR)/bad/model_slow)
	@if $(port_comparison) --corner slow $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/bad/model_slow.tsv \
	    > $(HANDOFF_CHECK_DIR)/bad/compare.log 2>&1; then \
	  cat $(HANDOFF_CHECK_DIR)/bad/compare.log; echo "Liberty check passed a view written without parasitics"; exit 1; fi
	@grep -E '^(MISS|FAIL)' $(HANDOFF_CHECK_DIR)/bad/compare.log | $(bad_findings)
	@grep -q '^MISS slow rx setup: 2[0-9][0-9] of 259' $(HANDOFF_CHECK_DIR)/bad/compare.log \
	  && grep -q '^MISS slow tx setup: 270 of 270' $(HANDOFF_CHECK_DIR)/bad/compare.log \
	  && grep -q '^MISS slow clock core_clk latency_rise_max: 1 of 1' $(HANDOFF_CHECK_DIR)/bad/compare.log
	python3 tests/cases/liberty_shifted_arc.py $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_CHECK_DIR)/bad/shifted_slow.lib \
	  --pin 'tx_valid[1]' --ps 2
	$(call model_timing,$(HANDOFF_CHECK_DIR)/bad/shifted_slow.lib,slow,$(HANDOFF_CHECK_DIR)/bad/shifted_slow)
	@if $(port_comparison) --corner slow $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_CHECK_DIR)/bad/shifted_slow.tsv \
	    > $(HANDOFF_CHECK_DIR)/bad/shifted.log 2>&1; then \
	  cat $(HANDOFF_CHECK_DIR)/bad/shifted.log; echo "Liberty check passed an output 2 ps late"; exit 1; fi
	@grep -E '^(MISS|FAIL)' $(HANDOFF_CHECK_DIR)/bad/shifted.log | $(bad_findings)
	@grep -q '^MISS slow tx setup: 1 of 270 .* worst tx_valid\[1\]' $(HANDOFF_CHECK_DIR)/bad/shifted.log \
	  && grep -q '^MISS slow tx hold: 1 of 270 .* worst tx_valid\[1\]' $(HANDOFF_CHECK_DIR)/bad/shifted.log \
	  && [ $$(grep -c '^MISS' $(HANDOFF_CHECK_DIR)/bad/shifted.log) -eq 2 ]
	@$(bad_case_passed)

# NETLIST
# The handed-off netlist against the database that sign-off's layout and equivalence checks read
# (files.def of the sign-off configuration), and against the nets of the handed-off SPEF, whose
# corners are one file. SIGNOFF_NETLIST may name the netlist that a sign-off run wrote from the
# database, such as build/signoff/full/layout/final.v, to be compared as well.
SIGNOFF_NETLIST ?=
netlist_comparison = python3 tests/handoff/compare_netlist.py --signoff-config signoff/$(CONFIG).toml \
  --lef $(STD_LEF_FILES) $(MACRO_LEF_FILES)

check-handoff-netlist: $(HANDOFF_OUT)
	$(netlist_comparison) --netlist $(HANDOFF_DIR)/$(DESIGN).v --spef $(HANDOFF_DIR)/$(DESIGN)_slow.spef \
	  $(if $(SIGNOFF_NETLIST),--signoff-netlist $(SIGNOFF_NETLIST))

# The same comparison must fail on a netlist with two loads swapped between nets and one cell
# of another drive strength.
check-handoff-netlist-bad: $(HANDOFF_OUT)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/break_netlist.py $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_CHECK_DIR)/bad.v > $(HANDOFF_CHECK_DIR)/bad_names.txt
	@$(bad_findings) $(HANDOFF_CHECK_DIR)/bad_names.txt
	@if $(netlist_comparison) --netlist $(HANDOFF_CHECK_DIR)/bad.v --spef $(HANDOFF_DIR)/$(DESIGN)_slow.spef \
	    > $(HANDOFF_CHECK_DIR)/netlist_bad.log 2>&1; then \
	  echo "netlist check passed a bad netlist"; exit 1; fi
	@grep -E '^(MISS|FAIL)' $(HANDOFF_CHECK_DIR)/netlist_bad.log | $(bad_findings)
	@buffer=$$(sed -n 's/^resized //p' $(HANDOFF_CHECK_DIR)/bad_names.txt); \
	set -- $$(sed -n 's/^swapped the inputs of \(\S*\) (\(\S*\)) and \(\S*\) (\(\S*\))$$/\1 \2 \3 \4/p' $(HANDOFF_CHECK_DIR)/bad_names.txt); \
	grep -qE "^MISS instance $$buffer: BUFx3_ASAP7_75t_[A-Z]+ in the netlist, BUFx2_ASAP7_75t_[A-Z]+" $(HANDOFF_CHECK_DIR)/netlist_bad.log \
	  && grep -qF "MISS net $$2 " $(HANDOFF_CHECK_DIR)/netlist_bad.log \
	  && grep -qF "MISS net $$4 " $(HANDOFF_CHECK_DIR)/netlist_bad.log \
	  && grep -qE "^MISS parasitics of ($$2|$$4): " $(HANDOFF_CHECK_DIR)/netlist_bad.log
	@$(bad_case_passed)

check-handoff: check-handoff-lef check-handoff-liberty check-handoff-netlist
check-handoff-bad: check-handoff-lef-bad check-handoff-liberty-bad check-handoff-netlist-bad

.PHONY: handoff-files check-handoff check-handoff-bad check-handoff-lef check-handoff-lef-bad check-handoff-liberty \
  check-handoff-liberty-bad check-handoff-netlist check-handoff-netlist-bad
