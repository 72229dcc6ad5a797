# odtu_slice: ODTUCn.ts demultiplexer and desynchronizer slice
.DEFAULT_GOAL := all

# SIGN-OFF CONFIGURATIONS
# odtu_slice is release 1.0. odtu_slice_eco1 is release 1.1, the ECO on release 1.0's routed
# layout (eco/eco1.mk). odtu_slice_n40 is the 40-channel derivative, laid out anew
# (n40/n40.mk). CONFIG picks the configuration whose database the GDS, views, hand-off,
# pictures and checks read, each into its own folder.
RELEASE_CONFIG := odtu_slice_eco1
CONFIG ?= odtu_slice
ifeq ($(CONFIG),odtu_slice_eco1)
OUT_DIR := build/odtu_slice_eco1
DB_DIR := $(OUT_DIR)/flow/eco
SOURCE_DIR := $(OUT_DIR)/src
SIGNOFF_INPUTS = $(ECO1_DESIGN) $(ECO1_SYNTH_OUT)
endif
ifeq ($(CONFIG),odtu_slice_n40)
OUT_DIR := build/odtu_slice_n40
DB_DIR := $(OUT_DIR)/flow/eco
SOURCE_DIR := $(OUT_DIR)/src
SIGNOFF_INPUTS = $(N40_DESIGN) $(N40_SYNTH_OUT)
endif

include flow/Makefile.flow
include tools/tools.mk
include tests/checks.mk
include flow/handoff.mk
include flow/trial.mk
include eco/eco1.mk
include n40/n40.mk

all: timing

# CI: the sign-off command's function checks, synthesis through placement with both modes
# timed, the layout check and the comparison of the placed DEF with release 1.0's, each with
# its bad case, the equivalence proof and the early sign-off run.
# The function checks need only the RTL and the bench, so they run beside the layout and their
# log is printed when they end. Once the layout is placed and timed, the jobs on it run two at a
# time, each printing its output when it ends. Timing comes first and alone because a parallel
# make would start its recipe once for each summary file. A job in the background ignores an
# interrupt, so the function checks are stopped by hand when CI is.
CI_DIR := build/ci
CI_FUNCTION_CORES := 11
CI_LAYOUT_THREADS := 4

ci: tool-check
	+@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1 & function_job=$$!; \
	trap 'kill $$function_job 2>/dev/null; exit 1' INT TERM HUP; \
	$(MAKE) --no-print-directory THREADS=$(CI_LAYOUT_THREADS) timing \
	  && $(MAKE) --no-print-directory -k -j 2 --output-sync=target THREADS=$(CI_LAYOUT_THREADS) \
	    early ci-equiv equivalence ci-flow; \
	layout=$$?; \
	wait $$function_job; function=$$?; \
	cat $(CI_DIR)/function.log; \
	[ $$function -eq 0 ] || echo "ci: the function checks failed (exit $$function)"; \
	[ $$layout -eq 0 ] || echo "ci: a layout job failed (exit $$layout)"; \
	[ $$function -eq 0 ] && [ $$layout -eq 0 ]

# Release 1.1's configuration takes the bench and the mutant check, and its patched copy must
# still apply with no fuzz. Its mutant check is CI's longest job (a model build, then the runs
# of each mutant), so the coverage check, which builds a model of its own, runs on release
# 1.0's configuration beside that configuration's bench: both configurations run the same bench,
# and their RTL differs only by the ECO's summary bits, whose coverage CI leaves to the release
# run. The release run takes every function check on both configurations.
CI_FROZEN_CORES := 3
CI_RELEASE_CORES := $(CI_FUNCTION_CORES)

ci-function:
	+@$(MAKE) --no-print-directory -k -j 2 --output-sync=target ci-function-release ci-function-frozen

ci-function-release: $(ECO1_DESIGN)
	signoff run signoff/$(RELEASE_CONFIG).toml --only lock,design,bench,mutants -j $(CI_RELEASE_CORES) \
	  --out build/signoff/function-$(RELEASE_CONFIG)

ci-function-frozen:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage -j $(CI_FROZEN_CORES) --out build/signoff/function

ci-flow: timing check-layout check-layout-bad check-placed-1.0 check-placed-1.0-bad

# The sign-off command's own equivalence and structure checks on the placed netlist, which
# see the netlist with its scan ports as written.
ci-equiv: $(PLACE_OUT)
	signoff run signoff/$(DESIGN).toml --only equiv,structure -D layout=$(FLOW_DIR)/place/$(DESIGN).def \
	  -j $(THREADS) --out build/signoff/placed

early: $(PLACE_OUT)
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/place/$(DESIGN).def -j $(THREADS) --out build/signoff/early

# SIGN-OFF
# Both configurations from the RTL to the GDS, the ECO stages included, each with its views and
# hand-off folder, then its own checks and the sign-off command, the current release first. One
# configuration runs after the other, since a whole sign-off run takes most of the machine. Its
# failures are the next work.
SIGNOFF_CONFIGS := $(RELEASE_CONFIG) $(DESIGN)
OWN_CHECKS := check-rules check-rules-bad check-clock check-clock-bad scan-flush scan-flush-bad \
  xprop xprop-bad reset-probes reset-probes-bad check-handoff check-handoff-bad integration-trial integration-trial-bad
OWN_CHECKS_odtu_slice := check-layout check-layout-bad $(OWN_CHECKS)
OWN_CHECKS_odtu_slice_eco1 := $(OWN_CHECKS) eco1-bench-bad eco1-check-clock-spacing eco1-check-clock-spacing-bad

# The own checks run beside the sign-off command, which is given most of the cores, and their
# log is printed when both have ended.
SIGNOFF_JOBS := 12
SIGNOFF_DIR := $(OUT_DIR)/signoff

signoff:
	+@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: configuration $$config"; \
	  $(MAKE) --no-print-directory signoff-config CONFIG=$$config || status=1; \
	done; exit $$status

signoff-config: gds views handoff-files $(SIGNOFF_INPUTS)
	+@status=0; mkdir -p $(SIGNOFF_DIR); \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_$(CONFIG)) port-report > $(SIGNOFF_DIR)/own_checks.log 2>&1 & checks=$$!; \
	trap 'kill $$checks 2>/dev/null; exit 1' INT TERM HUP; \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/full $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || { status=1; echo "signoff: an own check of $(CONFIG) failed"; }; \
	cat $(SIGNOFF_DIR)/own_checks.log; exit $$status

# The hand-off set of the current release, or of the configuration given on the command line.
handoff:
	+@$(MAKE) --no-print-directory handoff-files \
	  CONFIG=$(if $(filter command line,$(origin CONFIG)),$(CONFIG),$(RELEASE_CONFIG))

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(FLOW_DIR)/timing \
	  $(FLOW_DIR)/check $(FLOW_DIR)/equivalence

.PHONY: all ci ci-function ci-function-release ci-function-frozen ci-flow ci-equiv early signoff signoff-config handoff clean
