# odtu_slice: ODTUCn.ts demultiplexer and desynchronizer slice
.DEFAULT_GOAL := all
include flow/Makefile.flow
include tools/tools.mk
include tests/checks.mk
include flow/handoff.mk
include flow/trial.mk
include eco/eco1.mk

all: timing

# CI: the sign-off command's function checks, synthesis through placement with both modes
# timed, the layout check and its bad case, the equivalence proof and the early sign-off run.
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

# Coverage joined at RTL freeze, mutants once the bench passed.
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) \
	  --out build/signoff/function

ci-flow: timing check-layout check-layout-bad

# The sign-off command's own equivalence and structure checks on the placed netlist, which
# see the netlist with its scan ports as written.
ci-equiv: $(PLACE_OUT)
	signoff run signoff/$(DESIGN).toml --only equiv,structure -D layout=$(FLOW_DIR)/place/$(DESIGN).def \
	  -j $(THREADS) --out build/signoff/placed

early: $(PLACE_OUT)
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/place/$(DESIGN).def -j $(THREADS) --out build/signoff/early

# SIGN-OFF
# Every stage from the RTL to the GDS, the ECO included, and the hand-off folder, then the
# project's own checks, the port report and the sign-off command. Its failures are the next work.
OWN_CHECKS := check-layout check-layout-bad check-rules check-rules-bad check-clock check-clock-bad \
  scan-flush scan-flush-bad xprop xprop-bad reset-probes reset-probes-bad check-handoff check-handoff-bad \
  integration-trial integration-trial-bad

# The own checks run beside the sign-off command, which is given most of the cores, and their
# log is printed when both have ended.
SIGNOFF_JOBS := 10

signoff: gds views handoff
	+@status=0; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) port-report > build/signoff/own_checks.log 2>&1 & checks=$$!; \
	trap 'kill $$checks 2>/dev/null; exit 1' INT TERM HUP; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || { status=1; echo "signoff: an own check failed"; }; \
	cat build/signoff/own_checks.log; exit $$status

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(FLOW_DIR)/timing \
	  $(FLOW_DIR)/check $(FLOW_DIR)/equivalence

.PHONY: all ci ci-function ci-flow ci-equiv early signoff clean
