# odtu_slice: ODTUCn.ts demultiplexer and desynchronizer slice
.DEFAULT_GOAL := all
include flow/Makefile.flow
include tools/tools.mk
include tests/checks.mk
include flow/handoff.mk

all: timing

# CI: the sign-off command's function checks, synthesis through placement with both modes
# timed, the layout check and its bad case, the equivalence proof and the early sign-off run.
ci: tool-check ci-function ci-flow equivalence ci-equiv early

# Coverage joined at RTL freeze, mutants once the bench passed.
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

ci-flow: timing check-layout check-layout-bad

# The sign-off command's own equivalence and structure checks on the placed netlist, which
# see the netlist with its scan ports as written.
ci-equiv: $(PLACE_OUT)
	signoff run signoff/$(DESIGN).toml --only equiv,structure -D layout=$(FLOW_DIR)/place/$(DESIGN).def \
	  --out build/signoff/placed

early: $(PLACE_OUT)
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/place/$(DESIGN).def --out build/signoff/early

# SIGN-OFF
# Every stage from the RTL to the GDS, the ECO included, then the project's own checks and the
# sign-off command. Its failures are the next work.
OWN_CHECKS := check-layout check-layout-bad check-rules check-rules-bad check-clock check-clock-bad \
  scan-flush scan-flush-bad xprop xprop-bad reset-probes reset-probes-bad

signoff: gds views
	@status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(FLOW_DIR)/timing \
	  $(FLOW_DIR)/check $(FLOW_DIR)/equivalence

.PHONY: all ci ci-function ci-flow ci-equiv early signoff clean
