# PROJECT CHECKS
# A bad case prints its check's findings on the bad input through bad_findings, which marks each
# line as one, and, when they are the ones it must give, ends on the line of bad_case_passed.
bad_findings = sed 's/^/  bad input: /'
bad_case_passed = echo "PASS $@: the check failed on its bad input, as it must"

CHECKS_DIR := $(OUT_DIR)/checks

# SCAN FLUSH
# The final netlist once it exists, else the placed one. The chain list comes from the stitch.
SCAN_NETLIST ?= $(firstword $(wildcard $(DB_DIR)/$(DESIGN).v) $(LAYOUT_DIR)/place/$(DESIGN).v)
SCAN_CHAINS ?= $(LAYOUT_DIR)/place/scan_chains.txt
SCAN_FLUSH = python3 tests/scan/scan_flush.py --chains $(SCAN_CHAINS) --kit-verilog $(PLATFORM_DIR)/verilog/stdcell \
  --cell-models tests/models/asap7_flops.sv tests/models/asap7_clock_gate.sv --macro-models $(wildcard tb/models/*.sv) \
  --bench tests/scan/scan_flush_tb.sv --threads $(THREADS) $(if $(SCAN_FLUSH_WHOLE),--whole-netlist)
SCAN_BAD_DIR := $(CHECKS_DIR)/scan/bad

scan-flush:
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan/flush

# The flush must fail on a netlist with one link moved, and the chain check on a list with two
# flops swapped.
scan-flush-bad:
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	sed -f tests/cases/scan_broken_link.sed $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/broken_link.v
	@if $(SCAN_FLUSH) --netlist $(SCAN_BAD_DIR)/broken_link.v --work $(SCAN_BAD_DIR)/link > $(SCAN_BAD_DIR)/link.log 2>&1; then \
	  cat $(SCAN_BAD_DIR)/link.log; echo "scan flush passed a netlist with a broken link"; exit 1; fi
	@grep -E '^(chain clock|FAIL)|tx_valid\[1\]' $(SCAN_BAD_DIR)/link.log | $(bad_findings)
	@grep -q '^FAIL: 1 of' $(SCAN_BAD_DIR)/link.log && \
	  awk '$$1 ~ /^[0-9]+$$/ && NF >= 6 && $$6 > 0 { print "  bad input: " $$0; failing++ } END { exit failing != 1 }' $(SCAN_BAD_DIR)/link.log
	sed -f tests/cases/scan_swapped_order.sed $(SCAN_CHAINS) > $(SCAN_BAD_DIR)/swapped_chains.txt
	@if $(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --chains $(SCAN_BAD_DIR)/swapped_chains.txt --work $(SCAN_BAD_DIR)/order \
	    > $(SCAN_BAD_DIR)/order.log 2>&1; then \
	  cat $(SCAN_BAD_DIR)/order.log; echo "scan flush passed a chain list with two flops swapped"; exit 1; fi
	@grep -E '^FAIL|^chain 3:' $(SCAN_BAD_DIR)/order.log | $(bad_findings)
	@grep -q '^FAIL: 1 of' $(SCAN_BAD_DIR)/order.log && grep -q '^chain 3: no buffered path from scan_in\[3\]' $(SCAN_BAD_DIR)/order.log
	@$(bad_case_passed)

# RESET FROM AN UNKNOWN STATE
# The RTL from power-up with every register unknown: no output may be unknown once reset has
# acted, idle and while every register is read back over the ring.
XPROP_DIR := $(CHECKS_DIR)/xprop
# $(call design_files,PREFIX) lists the RTL of the sources in SOURCE_DIR, each name behind PREFIX.
design_files = python3 -c 'import json, sys; print("\n".join(sys.argv[1] + name for name in json.load(open(sys.argv[2]))["files"]))' \
  '$(1)' $(SOURCE_DIR)/design.json
xprop_file_list = { $(call design_files,$(1)); \
  printf '%s\n' $(wildcard tb/models/*.sv) tests/models/asap7_clock_gate.sv tests/xprop/xprop_tb.sv; }

xprop: $(SOURCE_DIR)/design.json
	@mkdir -p $(XPROP_DIR)
	@$(call xprop_file_list,$(SOURCE_DIR)/) > $(XPROP_DIR)/files.f
	@$(call run_four_state,$(XPROP_DIR)/files.f,xprop_tb,1) > $(XPROP_DIR)/xprop.log 2>&1; status=$$?; \
	  grep -E 'unknown|^(core|ring) outputs|^registers read|XPROP' $(XPROP_DIR)/xprop.log; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log

# The same bench must fail on a copy of the RTL whose channel configuration gates miss the reset.
xprop-bad: $(SOURCE_DIR)/design.json
	@rm -rf $(XPROP_DIR)/bad && mkdir -p $(XPROP_DIR)/bad
	cp -r $(RTL_DIR) $(XPROP_DIR)/bad/rtl
	patch -s -d $(XPROP_DIR)/bad -p1 < tests/cases/xprop_channel_gate_without_reset.patch
	@$(call xprop_file_list,$(XPROP_DIR)/bad/) > $(XPROP_DIR)/bad/files.f
	@if $(call run_four_state,$(XPROP_DIR)/bad/files.f,xprop_tb,1) > $(XPROP_DIR)/bad/xprop.log 2>&1; then \
	  echo "four-state run passed RTL with a reset missing"; exit 1; fi
	@grep -E 'unknown|XPROP' $(XPROP_DIR)/bad/xprop.log | head -8 | $(bad_findings)
	@grep -q 'unknown ring output.*reading register 2' $(XPROP_DIR)/bad/xprop.log && grep -q 'XPROP FAIL' $(XPROP_DIR)/bad/xprop.log
	@$(bad_case_passed)

# RESET AND HANDSHAKE PROBES
# The bench with probes bound into the four reset synchronizers and the handshake, on the reset
# tests: the flop that drives each reset tree may see a change only on its own clock edge, the
# core may never perform more accesses than the ring handed over, and the core's answer to the
# ring may change only with a completed access. A run must end with no miss and with the bench
# passing.
PROBE_DIR := $(CHECKS_DIR)/probes
PROBE_TESTS := reset_race,reset_phase ring_reset,ring_reset_short core_reset answer_reset
probe_file_list = { $(call design_files,$(1)); \
  printf '%s\n' $(wildcard tb/models/*.sv) tests/models/asap7_clock_gate.sv $(BENCH_DIR)/odtu_model.sv $(BENCH_DIR)/odtu_slice_tb.sv \
  tests/cases/odtu_slice_probes.sv +test=$(2) $(3); }

reset-probes: $(SOURCE_DIR)/design.json
	@mkdir -p $(PROBE_DIR)
	@status=0; for test in $(PROBE_TESTS); do \
	  $(call probe_file_list,$(SOURCE_DIR)/,$$test,) > $(PROBE_DIR)/$$test.f; \
	  $(call run_four_state,$(PROBE_DIR)/$$test.f,odtu_slice_tb,1) > $(PROBE_DIR)/$$test.log 2>&1; \
	  grep -E '^(CHECK probes|MISMATCH|BENCH)' $(PROBE_DIR)/$$test.log | head -5; \
	  grep -q '^CHECK probes [1-9][0-9]* checks 0 failures' $(PROBE_DIR)/$$test.log || status=1; \
	  grep -q '^BENCH PASS' $(PROBE_DIR)/$$test.log || status=1; \
	done; exit $$status

# The same run must fail on a copy of the RTL whose reset synchronizer lets the pin clear the
# flop that feeds the reset tree.
reset-probes-bad: $(SOURCE_DIR)/design.json
	@rm -rf $(PROBE_DIR)/bad && mkdir -p $(PROBE_DIR)/bad
	cp -r $(RTL_DIR) $(PROBE_DIR)/bad/rtl
	patch -s -d $(PROBE_DIR)/bad -p1 < tests/cases/reset_sync_pin_clears_second_flop.patch
	@$(call probe_file_list,$(PROBE_DIR)/bad/,reset_race$(comma)reset_phase,+define+RESET_FLOP_INPUT=!stage2_n) > $(PROBE_DIR)/bad/files.f
	@if $(call run_four_state,$(PROBE_DIR)/bad/files.f,odtu_slice_tb,1) > $(PROBE_DIR)/bad/probes.log 2>&1; then \
	  echo "probe run passed a reset synchronizer whose pin reaches the reset flop's input"; exit 1; fi
	@grep -E '^MISMATCH reset_sync' $(PROBE_DIR)/bad/probes.log | head -3 | $(bad_findings)
	@grep -q '^MISMATCH reset_sync' $(PROBE_DIR)/bad/probes.log && grep -q '^BENCH FAIL' $(PROBE_DIR)/bad/probes.log
	@$(bad_case_passed)

comma := ,

# UNDERFLOW COUNT SATURATION
# The bench's test event_saturation, some 5.2 million cycles and too long for the sign-off
# runs: channels 31 and 0 underflow once in each multiframe until CHAN_EVENTS has held the
# underflow count at 255, and a write must clear it. The run must end with the bench passing.
SATURATION_DIR := $(CHECKS_DIR)/saturation
bench_file_list = { $(call design_files,$(1)); \
  printf '%s\n' $(wildcard tb/models/*.sv) tests/models/asap7_clock_gate.sv $(BENCH_DIR)/odtu_model.sv $(BENCH_DIR)/odtu_slice_tb.sv \
  +test=$(2); }

event-saturation: $(SOURCE_DIR)/design.json
	@mkdir -p $(SATURATION_DIR)
	@$(call bench_file_list,$(SOURCE_DIR)/,event_saturation) > $(SATURATION_DIR)/files.f
	@$(call run_four_state,$(SATURATION_DIR)/files.f,odtu_slice_tb,1) > $(SATURATION_DIR)/saturation.log 2>&1; status=$$?; \
	  grep -E '^(MISMATCH|CHECK event_saturation|RUN|BENCH)' $(SATURATION_DIR)/saturation.log | head -8; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SATURATION_DIR)/saturation.log)" = "BENCH PASS" ]

# The same run must fail on a copy of the RTL whose underflow counter of channel 31 stops at 253.
event-saturation-bad: $(SOURCE_DIR)/design.json
	@rm -rf $(SATURATION_DIR)/bad && mkdir -p $(SATURATION_DIR)/bad
	cp -r $(RTL_DIR) $(SATURATION_DIR)/bad/rtl
	patch -s -d $(SATURATION_DIR)/bad -p1 < tests/cases/event_count_saturates_early.patch
	@$(call bench_file_list,$(SATURATION_DIR)/bad/,event_saturation) > $(SATURATION_DIR)/bad/files.f
	@if $(call run_four_state,$(SATURATION_DIR)/bad/files.f,odtu_slice_tb,1) > $(SATURATION_DIR)/bad/saturation.log 2>&1; then \
	  echo "event saturation run passed an underflow count that stops at 253"; exit 1; fi
	@grep -E '^(MISMATCH|BENCH)' $(SATURATION_DIR)/bad/saturation.log | head -4 | $(bad_findings)
	@grep -q '^MISMATCH event_saturation cycle [0-9]* ([0-9]*): channel 31 events 0000fd00, expected gmp 0 msi 0 under 254 over 0$$' \
	    $(SATURATION_DIR)/bad/saturation.log \
	  && grep -q '^BENCH FAIL' $(SATURATION_DIR)/bad/saturation.log
	@$(bad_case_passed)

# RE-ENABLE BEFORE A MULTIFRAME START
# The bench's test reenable_gap: a channel disabled and enabled again while the stream pauses
# after round 951 must come back waiting with its GMP sink unsynchronized and skip the next
# multiframe start. The run must end with the bench passing. It fails on the present RTL,
# where the channel starts at that multiframe start on the sync flag latched before the
# disable (CHAN_STATUS state 2 of channel 21 where waiting is expected).
REENABLE_DIR := $(CHECKS_DIR)/reenable

reenable-gap: $(SOURCE_DIR)/design.json
	@mkdir -p $(REENABLE_DIR)
	@$(call bench_file_list,$(SOURCE_DIR)/,reenable_gap) > $(REENABLE_DIR)/files.f
	@$(call run_four_state,$(REENABLE_DIR)/files.f,odtu_slice_tb,1) > $(REENABLE_DIR)/reenable.log 2>&1; status=$$?; \
	  grep -E '^MISMATCH' $(REENABLE_DIR)/reenable.log | head -4; grep -E '^(CHECK reenable_gap|RUN|BENCH)' $(REENABLE_DIR)/reenable.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(REENABLE_DIR)/reenable.log)" = "BENCH PASS" ]

.PHONY: scan-flush scan-flush-bad xprop xprop-bad reset-probes reset-probes-bad event-saturation event-saturation-bad
.PHONY: reenable-gap
