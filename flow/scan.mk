# SCAN STITCHING
# Chains are stitched on the globally placed database, ahead of repair and
# detailed placement, which then buffer the enable and scan nets and place
# the lockup latches.
SCAN_INPUT  ?= $(FLOW_OUT)/3_1_gplace.odb
SCAN_OUTPUT ?= $(FLOW_OUT)/3_2_scan.odb
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
SCAN_CHECK  ?= $(SCAN_OUTPUT)
export SCAN_INPUT SCAN_OUTPUT SCAN_CHAINS SCAN_FLOP

.PHONY: scan-stitch scan-check scan-check-bad

scan-stitch: $(SCAN_OUTPUT)

$(SCAN_OUTPUT) $(SCAN_CHAINS) &: $(SCAN_INPUT) flow/scan_stitch.tcl
	mkdir -p $(FLOW_OUT)/logs
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/3_2_scan.log flow/scan_stitch.tcl

scan-check: $(SCAN_OUTPUT)
	SCAN_DB=$(SCAN_CHECK) openroad -exit -no_splash -no_init scripts/check_chains.tcl

# CHAIN CHECK ON BAD INPUTS
# The check must refuse a chain file with two flops swapped and a database
# with one scan input cut.
SCAN_BAD = $(FLOW_OUT)/scan_bad

scan-check-bad: $(SCAN_OUTPUT)
	mkdir -p $(SCAN_BAD)
	awk '/^chain 2 /{n = NR} n && NR == n + 10 {held = $$0; next} {print} n && NR == n + 11 {print held}' \
	  $(SCAN_CHAINS) > $(SCAN_BAD)/swapped.txt
	SCAN_DB=$(SCAN_OUTPUT) SCAN_CHAINS=$(SCAN_BAD)/swapped.txt openroad -exit -no_splash -no_init \
	  scripts/check_chains.tcl > $(SCAN_BAD)/swapped.log 2>&1; test $$? -ne 0
	grep "does not take the element before it on SCD" $(SCAN_BAD)/swapped.log
	SCAN_DB=$(SCAN_OUTPUT) SCAN_BAD_DB=$(SCAN_BAD)/cut.odb openroad -exit -no_splash -no_init tests/scan/cut_scd.tcl
	SCAN_DB=$(SCAN_BAD)/cut.odb openroad -exit -no_splash -no_init \
	  scripts/check_chains.tcl > $(SCAN_BAD)/cut.log 2>&1; test $$? -ne 0
	grep "does not take the element before it on SCD" $(SCAN_BAD)/cut.log
