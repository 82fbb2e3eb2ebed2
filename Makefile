PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/gfec.toml
CORES ?= 8
FLOW_CORES ?= 6
export FLOW_CORES

.PHONY: all ci model model-check bsdl-check function signoff clean

all: ci

# MODEL AND TEST VECTORS
model:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/test_model.py

bsdl-check:
	$(PYTHON) scripts/check_bsdl.py

# FUNCTION: design rules, bench, mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(CORES) --out build/signoff/function

# FLOW, BACK END, HAND-OFF AND OWN CHECKS
include flow/flow.mk
-include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/coverage.mk

# THE TEST COMMAND OF CI
ci: model-check bsdl-check function coverage place early floorcheck floorcheck-bad scan-shift-bad synth-keep-check \
    scan-enable-placed scan-enable-bad capacitance-bad wide-space-bad pad-straps-grid pad-straps-bad forwarded-clock-bad

# FULL SIGN-OFF
# The hand-off views and the own checks run beside the sign-off command, four
# at a time, so that the physical check of each mode finishes within the run.
# Every check runs even when another fails, and the target then fails.
signoff: final
	mkdir -p $(CHECKS_OUT)
	status=0; \
	$(MAKE) -k -j 4 handoff four-state scan-shift physical scan-enable capacitance wide-space pad-straps forwarded-clock > $(CHECKS_OUT)/own_checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --record || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS_OUT)/own_checks.log; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/handoff build/checks
