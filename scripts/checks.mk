CHECKS_OUT  ?= build/checks
SCAN_CHAINS ?= build/flow/scan_chains.txt

.PHONY: four-state four-state-bad scan-shift scan-shift-small scan-shift-bad

# FOUR-STATE SIMULATION
four-state:
	scripts/four_state.sh $(or $(NETLIST),build/flow/results/1_synth.v) $(CHECKS_OUT)/four_state

# The check must refuse a netlist whose word clock register has lost its reset.
four-state-bad:
	mkdir -p $(CHECKS_OUT)/four_state_bad
	awk '/^ *sg13g2_[a-z0-9_]+ .*u_word_timer\.word_clk/ { found = 1 } \
	     found && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B()"); found = 0; cut++ } \
	     { print } END { exit cut != 1 }' \
	  $(or $(NETLIST),build/flow/results/1_synth.v) > $(CHECKS_OUT)/four_state_bad/gfec_no_reset.v
	FOUR_STATE_CYCLES=600 scripts/four_state.sh $(CHECKS_OUT)/four_state_bad/gfec_no_reset.v \
	  $(CHECKS_OUT)/four_state_bad > $(CHECKS_OUT)/four_state_bad/check.log 2>&1; test $$? -ne 0
	grep "four-state: FAIL: an output was unknown after reset" $(CHECKS_OUT)/four_state_bad/check.log

# SCAN SHIFT SIMULATION
scan-shift:
	scripts/scan_shift.sh $(or $(NETLIST),build/flow/results/6_final.v) $(SCAN_CHAINS) $(CHECKS_OUT)/scan_shift

scan-shift-small:
	scripts/scan_shift.sh tests/cases/scan_small.v tests/cases/scan_small_chains.txt $(CHECKS_OUT)/scan_small

# The check must refuse a broken chain and a chain whose length is stated wrong.
scan-shift-bad: scan-shift-small
	mkdir -p $(CHECKS_OUT)/scan_bad
	sed 's/\.SCD(chain3\[0\])/.SCD(logic_zero)/' tests/cases/scan_small.v > $(CHECKS_OUT)/scan_bad/broken.v
	scripts/scan_shift.sh $(CHECKS_OUT)/scan_bad/broken.v tests/cases/scan_small_chains.txt \
	  $(CHECKS_OUT)/scan_bad/broken > $(CHECKS_OUT)/scan_bad/broken.log 2>&1; test $$? -ne 0
	grep -m 1 "^ERROR chain 3" $(CHECKS_OUT)/scan_bad/broken.log
	sed '/^u_chain5_2$$/d; s/^chain 5 length 3 /chain 5 length 2 /' tests/cases/scan_small_chains.txt \
	  > $(CHECKS_OUT)/scan_bad/short_chains.txt
	scripts/scan_shift.sh tests/cases/scan_small.v $(CHECKS_OUT)/scan_bad/short_chains.txt \
	  $(CHECKS_OUT)/scan_bad/length > $(CHECKS_OUT)/scan_bad/length.log 2>&1; test $$? -ne 0
	grep -m 1 "^ERROR chain 5" $(CHECKS_OUT)/scan_bad/length.log

# PIN CAPTURE BOUNDS
# The routed database is checked once it exists, the placed one until then.
FLOW_OUT ?= build/flow
PIN_CAPTURE_DB ?= $(or $(wildcard $(FLOW_OUT)/final.odb),$(FLOW_OUT)/3_place.odb)
PIN_CAPTURE_MODES = func mbist jtag
RCX_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
PIN_CAPTURE_RUN = PIN_CAPTURE_DB=$(PIN_CAPTURE_DB) RCX_RULES=$(RCX_RULES) \
  openroad -exit -no_splash -threads 1 scripts/check_pin_capture.tcl

.PHONY: pin-capture pin-capture-bad $(addprefix pin-capture-,$(PIN_CAPTURE_MODES))

pin-capture: $(addprefix pin-capture-,$(PIN_CAPTURE_MODES))

$(addprefix pin-capture-,$(PIN_CAPTURE_MODES)): pin-capture-%: $(PIN_CAPTURE_DB)
	mkdir -p $(CHECKS_OUT)/pin_capture/$*
	PIN_CAPTURE_MODE=$* PIN_CAPTURE_OUT=$(CHECKS_OUT)/pin_capture/$* $(PIN_CAPTURE_RUN) \
	  > $(CHECKS_OUT)/pin_capture/$*.log 2>&1; status=$$?; grep -E "^(FAIL|$*:|PIN CAPTURE)" $(CHECKS_OUT)/pin_capture/$*.log; \
	  test $$status -eq 0 && grep -q "^PIN CAPTURE CHECK PASSED" $(CHECKS_OUT)/pin_capture/$*.log

# The check must refuse a bound that the pins can't meet.
pin-capture-bad: $(PIN_CAPTURE_DB)
	mkdir -p $(CHECKS_OUT)/pin_capture_bad
	PIN_CAPTURE_MODE=func PIN_CAPTURE_BOUND=0.1 PIN_CAPTURE_OUT=$(CHECKS_OUT)/pin_capture_bad $(PIN_CAPTURE_RUN) \
	  > $(CHECKS_OUT)/pin_capture_bad/bound.log 2>&1; test $$? -ne 0
	grep -m 1 "misses the 0.10 ns bound" $(CHECKS_OUT)/pin_capture_bad/bound.log
	grep "^PIN CAPTURE CHECK FAILED" $(CHECKS_OUT)/pin_capture_bad/bound.log
