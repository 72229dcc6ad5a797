# INTEGRATION TRIAL
# The hand-off abstract stands as a macro in a small top. The cross top has a wire along every
# reserved M6 and M7 track from edge to edge, the ends top short wires that end on reserved
# tracks over the block, spread by a fixed rule and beside the block's supply shapes, and the
# turns top wires that change from a reserved M6 track to a reserved M7 track through a via at
# their crossing. Each is judged by the router and by the kit's deck on the top merged with the
# block's GDS. The trial reads the views and the GDS as they stand and starts no flow stage, so
# `make views` comes first. It is not part of CI.
TRIAL_DIR ?= $(OUT_DIR)/flow/trial
TRIAL_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
TRIAL_TRACKS ?= $(VIEWS_DIR)/reserved_tracks.txt
TRIAL_BLOCK_GDS ?= $(GDS_OUT)
TRIAL_MARGIN ?= 3.2
TRIAL_ROUTE_SECONDS ?= 900
TRIAL_END_ROUNDS ?= 4
TRIAL_KINDS ?= cross ends turns
KLAYOUT_DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc

# The deck runs on a flat copy of M5 to M8 and their vias. The top adds M6 and M7 wires only,
# and the whole deck on the hierarchical block had not got past its well rules after 20 minutes.
TRIAL_DRC_LAYERS := 50 55 60 65 70 75 80

# DECK AND BLOCK MARKERS
# A run-time copy of the deck with the thread count of the flow. The block's own markers are
# kept with the checksum of the GDS they came from and found again only when it changes.
$(TRIAL_DIR)/asap7.lydrc: $(KLAYOUT_DRC_DECK)
	@mkdir -p $(@D)
	sed 's/^threads([0-9]*)/threads($(THREADS))/' $< > $@
	@grep -q '^threads($(THREADS))' $@ || { echo "trial: no thread count in the deck"; rm -f $@; exit 1; }

trial-block-markers: $(TRIAL_DIR)/asap7.lydrc
	@test -f $(TRIAL_BLOCK_GDS) || { echo "trial: $(TRIAL_BLOCK_GDS) missing, run make gds"; exit 1; }
	@mkdir -p $(TRIAL_DIR)/block
	@if ! sha256sum --status -c $(TRIAL_DIR)/block/gds.sha256 2>/dev/null || [ ! -f $(TRIAL_DIR)/block/markers.lyrdb ]; then \
	  set -e; rm -f $(TRIAL_DIR)/block/markers.lyrdb; \
	  python3 flow/trial/keep_layers.py --gds $(TRIAL_BLOCK_GDS) --layers "$(TRIAL_DRC_LAYERS)" \
	    --out $(TRIAL_DIR)/block/layers.gds; \
	  $(KLAYOUT) -b -rd in_gds=$(TRIAL_DIR)/block/layers.gds -rd report_file=$(abspath $(TRIAL_DIR)/block/markers.lyrdb) \
	    -r $(TRIAL_DIR)/asap7.lydrc > $(TRIAL_DIR)/block/drc.log 2>&1 || { tail -5 $(TRIAL_DIR)/block/drc.log; exit 1; }; \
	  test -f $(TRIAL_DIR)/block/markers.lyrdb; \
	  sha256sum $(TRIAL_BLOCK_GDS) > $(TRIAL_DIR)/block/gds.sha256; \
	fi

# ONE TOP
# $(call trial_top,KIND) builds, routes, merges and checks one top; the last lines of its
# judge.log are the record.
define trial_top
	@rm -rf $(TRIAL_DIR)/$(1) && mkdir -p $(TRIAL_DIR)/$(1)
	python3 flow/trial/top.py --lef $(TRIAL_LEF) --tracks $(TRIAL_TRACKS) --kind $(1) --margin $(TRIAL_MARGIN) \
	  --block-gds $(TRIAL_BLOCK_GDS) --def-out $(TRIAL_DIR)/$(1)/top.def --wires-out $(TRIAL_DIR)/$(1)/wires.txt \
	  --guides-out $(TRIAL_DIR)/$(1)/top.guide
	TRIAL_LEF=$(TRIAL_LEF) TRIAL_DEF=$(TRIAL_DIR)/$(1)/top.def TRIAL_GUIDES=$(TRIAL_DIR)/$(1)/top.guide \
	  TRIAL_DIR=$(TRIAL_DIR)/$(1) TRIAL_ROUTE_SECONDS=$(TRIAL_ROUTE_SECONDS) TRIAL_END_ROUNDS=$(TRIAL_END_ROUNDS) \
	  $(call run_layout,flow/trial/route.tcl) > $(TRIAL_DIR)/$(1)/route.log 2>&1 || { tail -5 $(TRIAL_DIR)/$(1)/route.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TRIAL_DIR)/$(1)/klayout.lyt --lef-files $(TECH_LEF) $(TRIAL_LEF) \
	  --reference-dir $(TRIAL_DIR)/$(1) > $(TRIAL_DIR)/$(1)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN)_trial_$(1) -rd in_def=$(TRIAL_DIR)/$(1)/routed.def \
	  -rd in_files="$(TRIAL_BLOCK_GDS)" -rd seal_file="" -rd out_file=$(TRIAL_DIR)/$(1)/merged.gds \
	  -rd tech_file=$(TRIAL_DIR)/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(TRIAL_DIR)/$(1)/gds.log 2>&1 || { tail -5 $(TRIAL_DIR)/$(1)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(TRIAL_DIR)/$(1)/gds.log
	python3 flow/trial/keep_layers.py --gds $(TRIAL_DIR)/$(1)/merged.gds --layers "$(TRIAL_DRC_LAYERS)" \
	  --out $(TRIAL_DIR)/$(1)/layers.gds
	$(KLAYOUT) -b -rd in_gds=$(TRIAL_DIR)/$(1)/layers.gds -rd report_file=$(abspath $(TRIAL_DIR)/$(1)/markers.lyrdb) \
	  -r $(TRIAL_DIR)/asap7.lydrc > $(TRIAL_DIR)/$(1)/drc.log 2>&1 || { tail -5 $(TRIAL_DIR)/$(1)/drc.log; exit 1; }
	python3 flow/trial/judge.py --wires $(TRIAL_DIR)/$(1)/wires.txt --routed-def $(TRIAL_DIR)/$(1)/routed.def \
	  --route-drc $(TRIAL_DIR)/$(1)/route_drc.rpt --check-drc $(TRIAL_DIR)/$(1)/check_drc.rpt \
	  --moved-ends $(TRIAL_DIR)/$(1)/moved_ends.txt \
	  --markers $(TRIAL_DIR)/$(1)/markers.lyrdb --baseline $(TRIAL_DIR)/block/markers.lyrdb \
	  --block-gds $(TRIAL_BLOCK_GDS) > $(TRIAL_DIR)/$(1)/judge.log 2>&1; status=$$?; cat $(TRIAL_DIR)/$(1)/judge.log; exit $$status
endef

trial-cross: trial-block-markers
	$(call trial_top,cross)

trial-ends: trial-block-markers
	$(call trial_top,ends)

trial-turns: trial-block-markers
	$(call trial_top,turns)

# The judge must fail a routed cross top with one wire moved a pitch off its track, and a
# routed turns top with the via of one turn taken out.
integration-trial-bad:
	@test -f $(TRIAL_DIR)/cross/routed.def || { echo "trial: run make trial-cross first"; exit 1; }
	@test -f $(TRIAL_DIR)/turns/routed.def || { echo "trial: run make trial-turns first"; exit 1; }
	python3 tests/cases/trial_wire_off_track.py $(TRIAL_DIR)/cross/routed.def $(TRIAL_DIR)/cross/off_track.def
	@if python3 flow/trial/judge.py --wires $(TRIAL_DIR)/cross/wires.txt --routed-def $(TRIAL_DIR)/cross/off_track.def \
	    --route-drc $(TRIAL_DIR)/cross/route_drc.rpt --check-drc $(TRIAL_DIR)/cross/check_drc.rpt \
	    --moved-ends $(TRIAL_DIR)/cross/moved_ends.txt --markers $(TRIAL_DIR)/cross/markers.lyrdb \
	    --baseline $(TRIAL_DIR)/block/markers.lyrdb --block-gds $(TRIAL_BLOCK_GDS) > $(TRIAL_DIR)/cross/off_track.log 2>&1; then \
	  echo "trial judge passed a wire off its track"; exit 1; fi
	@grep -E '^(on track|  MISS|FAIL)' $(TRIAL_DIR)/cross/off_track.log | $(bad_findings)
	@grep -q 'MISS m6_cross_0: off its track' $(TRIAL_DIR)/cross/off_track.log
	python3 tests/cases/trial_turn_without_via.py $(TRIAL_DIR)/turns/routed.def $(TRIAL_DIR)/turns/without_via.def
	@if python3 flow/trial/judge.py --wires $(TRIAL_DIR)/turns/wires.txt --routed-def $(TRIAL_DIR)/turns/without_via.def \
	    --route-drc $(TRIAL_DIR)/turns/route_drc.rpt --check-drc $(TRIAL_DIR)/turns/check_drc.rpt \
	    --moved-ends $(TRIAL_DIR)/turns/moved_ends.txt --markers $(TRIAL_DIR)/turns/markers.lyrdb \
	    --baseline $(TRIAL_DIR)/block/markers.lyrdb --block-gds $(TRIAL_BLOCK_GDS) > $(TRIAL_DIR)/turns/without_via.log 2>&1; then \
	  echo "trial judge passed a turn without its via"; exit 1; fi
	@grep -E '^(on track|turns|  MISS|FAIL)' $(TRIAL_DIR)/turns/without_via.log | $(bad_findings)
	@grep -q 'MISS m67_turns_.*: no via at 1 of its 1 crossings' $(TRIAL_DIR)/turns/without_via.log
	@$(bad_case_passed)

# Every top runs to the end, so the record holds the counts and the time of each.
integration-trial:
	@test -f $(TRIAL_LEF) -a -f $(TRIAL_TRACKS) || { echo "trial: views missing, run make views"; exit 1; }
	@start=$$(date +%s); status=0; \
	for kind in $(TRIAL_KINDS); do \
	  top_start=$$(date +%s); $(MAKE) --no-print-directory trial-$$kind || status=1; \
	  echo "trial-$$kind: $$(( $$(date +%s) - top_start )) s"; \
	done; \
	echo "integration trial: $$(( $$(date +%s) - start )) s, abstract $(TRIAL_LEF)"; \
	for kind in $(TRIAL_KINDS); do tail -1 $(TRIAL_DIR)/$$kind/judge.log 2>/dev/null || echo "FAIL $$kind: no result"; done; \
	exit $$status

.PHONY: trial-block-markers trial-cross trial-ends trial-turns integration-trial integration-trial-bad
