# CHAIN CHECK
# The chain file is the hand-off, and the check holds it against the
# database: 3_2_scan.odb right after stitching, or any later stage.
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
SCAN_CHECK  ?= $(FLOW_OUT)/3_2_scan.odb
export SCAN_CHAINS

.PHONY: scan-check scan-check-bad

scan-check: $(SCAN_CHECK)
	SCAN_DB=$(SCAN_CHECK) openroad -exit -no_splash -no_init scripts/check_chains.tcl

# CHAIN CHECK ON BAD INPUTS
# The check must refuse a chain file with two flops swapped and a database
# with one scan input cut.
SCAN_BAD = $(FLOW_OUT)/scan_bad

scan-check-bad: $(FLOW_OUT)/3_2_scan.odb
	mkdir -p $(SCAN_BAD)
	awk '/^chain 2 /{n = NR} n && NR == n + 10 {held = $$0; next} {print} n && NR == n + 11 {print held}' \
	  $(SCAN_CHAINS) > $(SCAN_BAD)/swapped.txt
	SCAN_DB=$(FLOW_OUT)/3_2_scan.odb SCAN_CHAINS=$(SCAN_BAD)/swapped.txt openroad -exit -no_splash -no_init \
	  scripts/check_chains.tcl > $(SCAN_BAD)/swapped.log 2>&1; test $$? -ne 0
	grep "does not take the element before it on SCD" $(SCAN_BAD)/swapped.log
	SCAN_DB=$(FLOW_OUT)/3_2_scan.odb SCAN_BAD_DB=$(SCAN_BAD)/cut.odb openroad -exit -no_splash -no_init tests/scan/cut_scd.tcl
	SCAN_DB=$(SCAN_BAD)/cut.odb openroad -exit -no_splash -no_init \
	  scripts/check_chains.tcl > $(SCAN_BAD)/cut.log 2>&1; test $$? -ne 0
	grep "does not take the element before it on SCD" $(SCAN_BAD)/cut.log
