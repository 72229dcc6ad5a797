# odtu_slice: ODTUCn.ts demultiplexer and desynchronizer slice
.DEFAULT_GOAL := all

# SIGN-OFF CONFIGURATIONS
# odtu_slice is the 32-channel block and odtu_slice_n40 the 40-channel derivative (n40/n40.mk),
# both built from rtl/ and laid out by the same stage scripts. CONFIG picks the configuration
# whose database the GDS, views, hand-off, pictures and checks read, each into its own folder.
# The ECO of releases 1.1 to 1.4 (eco/) is not part of this build. It runs at the commit named
# in the README.
RELEASE_CONFIG := odtu_slice
CONFIG ?= odtu_slice
ifeq ($(CONFIG),odtu_slice_n40)
OUT_DIR := build/odtu_slice_n40
LAYOUT_DIR := $(OUT_DIR)/flow
DB_DIR := $(OUT_DIR)/flow/eco
SOURCE_DIR := $(OUT_DIR)/src
PICTURE_NAME := odtu_slice_n40
SIGNOFF_INPUTS = $(N40_DESIGN) $(N40_SYNTH_OUT)
endif

include flow/Makefile.flow
include tools/tools.mk
include tests/checks.mk
include flow/handoff.mk
include flow/trial.mk
include n40/n40.mk

all: timing

# CI
# Both configurations come from the same source, so CI takes every function check of the
# derivative odtu_slice_n40 and the bench of odtu_slice, the derivative's flow through placement
# with both modes timed, its floorplan and scan check, channel and spare checks, equivalence
# proof and early run, and compares the placed DEF of odtu_slice with the released one, since
# both share the stage scripts. The function checks need only the RTL and the bench, so they
# run beside the layout and their log is printed when they end. Both read the derivative's
# copy, so it is made first, alone. Once the derivative is placed and timed, the jobs on it run
# two at a time, each printing its output when it ends. Timing comes first and alone because a
# parallel make would start its recipe once for each summary file. A job in the background
# ignores an interrupt, so the function checks are stopped by hand when CI is.
CI_DIR := build/ci
CI_LAYOUT_THREADS := 4

ci: tool-check
	+@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory $(N40_DESIGN) || exit 1; \
	$(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1 & function_job=$$!; \
	trap 'kill $$function_job 2>/dev/null; exit 1' INT TERM HUP; \
	$(MAKE) --no-print-directory THREADS=$(CI_LAYOUT_THREADS) n40-timing \
	  && $(MAKE) --no-print-directory -k -j 2 --output-sync=target THREADS=$(CI_LAYOUT_THREADS) \
	    ci-n40-early ci-n40-equiv n40-equivalence ci-n40-flow ci-released-flow; \
	layout=$$?; \
	wait $$function_job; function=$$?; \
	cat $(CI_DIR)/function.log; \
	[ $$function -eq 0 ] || echo "ci: the function checks failed (exit $$function)"; \
	[ $$layout -eq 0 ] || echo "ci: a layout job failed (exit $$layout)"; \
	[ $$function -eq 0 ] && [ $$layout -eq 0 ]

# The derivative's mutant check is CI's longest job (a model build, then the runs of each
# mutant), so it takes most of the cores, and the coverage check, which builds a model of its
# own, runs beside it with the bench of odtu_slice. These targets take the derivative's copy as
# CI has made it, so that no second make checks its stamp meanwhile.
CI_MUTANT_CORES := 9
CI_COVERAGE_CORES := 2

ci-function:
	+@$(MAKE) --no-print-directory -k -j 3 --output-sync=target ci-function-n40 ci-coverage-n40 ci-saturation-n40

ci-function-n40:
	signoff run signoff/$(N40).toml --only lock,design,bench,mutants -j $(CI_MUTANT_CORES) --out build/signoff/function-$(N40)

ci-coverage-n40:
	signoff run signoff/$(N40).toml --only coverage -j $(CI_COVERAGE_CORES) --out build/signoff/coverage-$(N40)

ci-function-released:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j 1 --out build/signoff/function

# The saturation run is too long for the sign-off bench, so it follows the bench of odtu_slice
# on the same core.
ci-saturation-n40: ci-function-released
	+$(MAKE) --no-print-directory CONFIG=$(N40) SIMULATION_THREADS=1 event-saturation event-saturation-bad

# The derivative's floorplan and scan check with its bad case, its channel check with its bad
# cases, and its spare check on the placed database.
ci-n40-flow: $(N40_TIMING_OUT)
	+$(MAKE) --no-print-directory CONFIG=$(N40) check-layout check-layout-bad
	+$(MAKE) --no-print-directory n40-check-channels n40-check-channels-bad n40-check-spares-place

# odtu_slice through placement, its placed DEF against the released checksum, and the bad case.
ci-released-flow: check-placed check-placed-bad

# The sign-off command's own equivalence and structure checks on the derivative's placed
# netlist, which see the netlist with its scan ports as written.
ci-n40-equiv: $(N40_PLACE_OUT)
	signoff run signoff/$(N40).toml --only equiv,structure -D layout=$(N40_PLACE_DIR)/$(DESIGN).def \
	  -j $(THREADS) --out build/signoff/placed-$(N40)

ci-n40-early: $(N40_PLACE_OUT)
	signoff run signoff/$(N40).toml --early $(N40_PLACE_DIR)/$(DESIGN).def -j $(THREADS) --out build/signoff/early-$(N40)

# The early run of odtu_slice.
early: $(PLACE_OUT)
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/place/$(DESIGN).def -j $(THREADS) --out build/signoff/early

# SIGN-OFF
# Both configurations from the RTL to the GDS, the ECO stages included, each with its views and
# hand-off folder, then its own checks and the sign-off command, the current release first. One
# configuration runs after the other, since a whole sign-off run takes most of the machine. Its
# failures are the next work.
SIGNOFF_CONFIGS := $(DESIGN) $(N40)
OWN_CHECKS := check-rules check-rules-bad check-clock check-clock-bad scan-flush scan-flush-bad \
  xprop xprop-bad reset-probes reset-probes-bad event-saturation event-saturation-bad check-handoff check-handoff-bad \
  integration-trial integration-trial-bad
OWN_CHECKS_odtu_slice := check-layout check-layout-bad $(OWN_CHECKS)
OWN_CHECKS_odtu_slice_n40 := check-layout check-layout-bad $(OWN_CHECKS) n40-check-spares n40-check-spares-bad \
  n40-equivalence-final n40-equivalence-bad

# The own checks run beside the sign-off command, which is given most of the cores, one after
# the other, each in a make of its own with its output in a log of its own. A bad case passes when
# its check fails on the bad input, and its log marks the findings on that input as such. The
# sign-off command's output goes to the terminal as it runs and into signoff.log. When both have
# ended, the configuration's summary gives the sign-off verdict with the sign-off checks that
# failed, and one line for each own check, under each that failed its MISS and FAIL lines. make
# signoff ends by printing the summaries of both configurations again.
SIGNOFF_JOBS := 12
SIGNOFF_DIR := $(OUT_DIR)/signoff
OWN_CHECK_DIR := $(SIGNOFF_DIR)/own_checks
SIGNOFF_SUMMARIES := build/signoff/summary.txt $(N40_DIR)/signoff/summary.txt

# $(call run_own_checks,CHECKS,LOG_DIR,MAKE_ARGS) runs each check in a make of its own, its output
# in LOG_DIR/CHECK.log, and prints PASS or FAIL for each, under each that failed the lines of its
# log that start with MISS or FAIL (the last lines of the log if it has none). It fails when a
# check failed.
run_own_checks = status=0; passed=0; failed=0; for check in $(1); do \
  if $(MAKE) --no-print-directory $$check $(3) > $(2)/$$check.log 2>&1; then \
    passed=$$((passed + 1)); \
    case $$check in *-bad) echo "PASS $$check: the check failed on its bad input, as it must";; \
      *) echo "PASS $$check";; esac; \
  else \
    failed=$$((failed + 1)); status=1; echo "FAIL $$check, log $(2)/$$check.log:"; \
    { grep -E '^ *(MISS|FAIL)' $(2)/$$check.log || tail -n 5 $(2)/$$check.log; } | head -n 20 | sed 's/^ */  /'; \
  fi; \
done; echo "own checks: $$passed passed, $$failed failed"; exit $$status

signoff:
	+@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: configuration $$config"; \
	  $(MAKE) --no-print-directory signoff-config CONFIG=$$config || status=1; \
	done; \
	echo; echo "signoff: summary of both configurations"; \
	for summary in $(SIGNOFF_SUMMARIES); do \
	  cat $$summary 2>/dev/null || echo "no $$summary: its configuration did not reach its checks"; \
	done; \
	[ $$status -eq 0 ] || echo "signoff: failed, on the FAIL lines above"; exit $$status

signoff-config: gds views handoff-files $(SIGNOFF_INPUTS)
	+@status=0; rm -rf $(OWN_CHECK_DIR) $(addprefix $(SIGNOFF_DIR)/,summary.txt signoff.log signoff.status); \
	mkdir -p $(OWN_CHECK_DIR); \
	{ $(call run_own_checks,$(OWN_CHECKS_$(CONFIG)) port-report,$(OWN_CHECK_DIR),); } \
	  > $(SIGNOFF_DIR)/own_checks.txt 2>&1 & checks=$$!; \
	trap 'kill $$checks 2>/dev/null; exit 1' INT TERM HUP; \
	{ signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/full $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_DIR)/signoff.status; } 2>&1 | tee $(SIGNOFF_DIR)/signoff.log; \
	[ "$$(cat $(SIGNOFF_DIR)/signoff.status)" = 0 ] || status=1; \
	wait $$checks || status=1; \
	{ verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/signoff.log | tail -n 1); \
	  echo "$(CONFIG): $${verdict:-FAIL: the sign-off command gave no verdict (exit $$(cat $(SIGNOFF_DIR)/signoff.status))}"; \
	  grep -E '^FAIL ' $(SIGNOFF_DIR)/signoff.log | sed 's/^/$(CONFIG):   /'; \
	  sed 's/^/$(CONFIG): /' $(SIGNOFF_DIR)/own_checks.txt; } > $(SIGNOFF_DIR)/summary.txt; \
	echo; cat $(SIGNOFF_DIR)/summary.txt; exit $$status

# The hand-off set of the current release, or of the configuration given on the command line.
handoff:
	+@$(MAKE) --no-print-directory handoff-files \
	  CONFIG=$(if $(filter command line,$(origin CONFIG)),$(CONFIG),$(RELEASE_CONFIG))

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(FLOW_DIR)/timing \
	  $(FLOW_DIR)/check $(FLOW_DIR)/equivalence

.PHONY: all ci ci-function ci-function-n40 ci-coverage-n40 ci-function-released ci-saturation-n40 ci-n40-flow ci-released-flow ci-n40-equiv ci-n40-early early signoff signoff-config handoff clean
