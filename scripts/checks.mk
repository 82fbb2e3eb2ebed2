CHECKS_OUT    ?= build/checks
SCAN_CHAINS   ?= $(FLOW_OUT)/scan_chains.txt
FINAL_NETLIST ?= $(FLOW_OUT)/final.v

.PHONY: four-state four-state-bad scan-shift scan-shift-small scan-shift-bad scan-shift-cut

# FOUR-STATE SIMULATION
four-state:
	scripts/four_state.sh $(or $(NETLIST),$(FINAL_NETLIST)) $(CHECKS_OUT)/four_state

# The check must refuse a netlist whose word clock register has its reset pin left open.
four-state-bad:
	mkdir -p $(CHECKS_OUT)/four_state_bad
	awk '/^ *sg13g2_[a-z0-9_]+ +\\?u_core\.u_word_timer\.word_clk\$$/ { found = 1 } \
	     found && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B()"); found = 0; cut++ } \
	     { print } END { exit cut != 1 }' \
	  $(or $(NETLIST),$(FINAL_NETLIST)) > $(CHECKS_OUT)/four_state_bad/gfec_no_reset.v
	FOUR_STATE_CYCLES=600 scripts/four_state.sh $(CHECKS_OUT)/four_state_bad/gfec_no_reset.v \
	  $(CHECKS_OUT)/four_state_bad > $(CHECKS_OUT)/four_state_bad/check.log 2>&1; test $$? -ne 0
	grep "four-state: FAIL: an output was unknown after reset" $(CHECKS_OUT)/four_state_bad/check.log

# SCAN SHIFT SIMULATION
scan-shift:
	scripts/scan_shift.sh $(or $(NETLIST),$(FINAL_NETLIST)) $(SCAN_CHAINS) $(CHECKS_OUT)/scan_shift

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

# The same refusal on the routed netlist, with the scan input of the 100th
# flop of chain 3 tied low. It takes as long as the full shift simulation.
scan-shift-cut:
	mkdir -p $(CHECKS_OUT)/scan_cut
	awk -v chain=3 -v position=100 -f tests/scan/cut_chain.awk $(SCAN_CHAINS) \
	  $(or $(NETLIST),$(FINAL_NETLIST)) > $(CHECKS_OUT)/scan_cut/gfec_cut.v
	scripts/scan_shift.sh $(CHECKS_OUT)/scan_cut/gfec_cut.v $(SCAN_CHAINS) \
	  $(CHECKS_OUT)/scan_cut > $(CHECKS_OUT)/scan_cut/check.log 2>&1; test $$? -ne 0
	grep -m 1 "^ERROR chain 3" $(CHECKS_OUT)/scan_cut/check.log
	grep "scan-shift: FAIL: a chain did not shift its pattern through" $(CHECKS_OUT)/scan_cut/check.log

# PHYSICAL CHECKS
# Utilization, clock insertion delay and skew, and clock slew on the routed
# database, one mode a run. The database is not a prerequisite, so that these
# targets never start the back end. A missing database fails the check.
FLOW_OUT ?= build/flow
RCX_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
PHYSICAL_DB ?= $(FLOW_OUT)/final.odb
PHYSICAL_MODES = func shift capture mbist jtag
PHYSICAL_RUN = PHYSICAL_DB=$(PHYSICAL_DB) RCX_RULES=$(RCX_RULES) \
  openroad -exit -no_splash -threads 1 scripts/check_physical.tcl

.PHONY: physical physical-bad $(addprefix physical-,$(PHYSICAL_MODES))

physical: $(addprefix physical-,$(PHYSICAL_MODES))

$(addprefix physical-,$(PHYSICAL_MODES)): physical-%:
	mkdir -p $(CHECKS_OUT)/physical/$*
	PHYSICAL_MODE=$* PHYSICAL_OUT=$(CHECKS_OUT)/physical/$* $(PHYSICAL_RUN) \
	  > $(CHECKS_OUT)/physical/$*.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|NOTE|utilization|clock|macro lead|parasitics|PHYSICAL)" $(CHECKS_OUT)/physical/$*.log; \
	  test $$status -eq 0 && grep -q "^PHYSICAL CHECK PASSED" $(CHECKS_OUT)/physical/$*.log

# The check must refuse a utilization away from its target.
physical-bad:
	mkdir -p $(CHECKS_OUT)/physical_bad
	PHYSICAL_MODE=func PHYSICAL_UTIL_TARGET=10 PHYSICAL_OUT=$(CHECKS_OUT)/physical_bad $(PHYSICAL_RUN) \
	  > $(CHECKS_OUT)/physical_bad/utilization.log 2>&1; test $$? -ne 0
	grep -E "^utilization: [0-9.]+ % target 10.0 % FAIL$$" $(CHECKS_OUT)/physical_bad/utilization.log
	grep "^PHYSICAL CHECK FAILED" $(CHECKS_OUT)/physical_bad/utilization.log

# BIST WITH A FAULTY MACRO
# The bench's BIST run with a stuck-at and then a coupling fault planted in
# one macro at a time. Left out of CI, since its build takes ten minutes.
.PHONY: mbist-faults

mbist-faults:
	tests/unit/run_mbist_faults.sh $(CHECKS_OUT)/mbist_faults

# SCAN ENABLE UNDER THE JTAG CONSTRAINTS
# The proof behind the jtag mode's false hold path to the scan flops' SCD pins
# (flow/sdc/gfec_jtag.sdc): every SCE pin is the constant 0 under that mode's
# constraints. CI runs it on the placed database, and the make of the full
# sign-off on the final one. A missing database fails the check.
SCAN_ENABLE_RUN = SCAN_ENABLE_SDC=flow/sdc/gfec_jtag.sdc openroad -exit -no_splash -no_init -threads 1 \
  scripts/check_scan_enable.tcl

.PHONY: scan-enable scan-enable-placed scan-enable-bad

scan-enable:
	mkdir -p $(CHECKS_OUT)
	SCAN_ENABLE_DB=$(FLOW_OUT)/final.odb $(SCAN_ENABLE_RUN) > $(CHECKS_OUT)/scan_enable.log 2>&1; status=$$?; \
	  grep "^scan-enable:" $(CHECKS_OUT)/scan_enable.log | tail -5; \
	  test $$status -eq 0 && grep -q "^scan-enable: PASS" $(CHECKS_OUT)/scan_enable.log

scan-enable-placed: $(FLOW_OUT)/3_place.odb
	mkdir -p $(CHECKS_OUT)
	SCAN_ENABLE_DB=$(FLOW_OUT)/3_place.odb $(SCAN_ENABLE_RUN) > $(CHECKS_OUT)/scan_enable_placed.log 2>&1; status=$$?; \
	  grep "^scan-enable:" $(CHECKS_OUT)/scan_enable_placed.log | tail -5; \
	  test $$status -eq 0 && grep -q "^scan-enable: PASS" $(CHECKS_OUT)/scan_enable_placed.log

# The check must refuse the jtag constraints with test_mode and scan_en left
# free.
scan-enable-bad: $(FLOW_OUT)/3_place.odb
	mkdir -p $(CHECKS_OUT)/scan_enable_bad
	sed -e '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' -e '/^set_case_analysis 0 \[get_ports test_mode\]$$/d' \
	  -e 's|\[file join \[file dirname \[info script\]\] gfec_common.tcl\]|$(CURDIR)/flow/sdc/gfec_common.tcl|' \
	  flow/sdc/gfec_jtag.sdc > $(CHECKS_OUT)/scan_enable_bad/free.sdc
	grep -q "gfec_common.tcl" $(CHECKS_OUT)/scan_enable_bad/free.sdc
	! grep -q "set_case_analysis 0 \[get_ports \(scan_en\|test_mode\)\]" $(CHECKS_OUT)/scan_enable_bad/free.sdc
	SCAN_ENABLE_DB=$(FLOW_OUT)/3_place.odb SCAN_ENABLE_SDC=$(CHECKS_OUT)/scan_enable_bad/free.sdc \
	  openroad -exit -no_splash -no_init -threads 1 scripts/check_scan_enable.tcl \
	  > $(CHECKS_OUT)/scan_enable_bad/check.log 2>&1; test $$? -ne 0
	grep "^scan-enable: FAIL: [0-9]* of [0-9]* scan flops can take SCD" $(CHECKS_OUT)/scan_enable_bad/check.log

# CAPACITANCE AT INTERNAL PINS
# Every pin but the output pads' is held to its Liberty max_capacitance in
# each mode at every corner (scripts/check_capacitance.tcl), since sign-off's
# capacitance items can't tell the pads, which stand on a pending row, from
# internal pins. The make of the full sign-off runs it on the final database.
CAPACITANCE_RUN = RCX_RULES=$(RCX_RULES) openroad -exit -no_splash -no_init -threads 1 scripts/check_capacitance.tcl

.PHONY: capacitance capacitance-bad $(addprefix capacitance-,$(PHYSICAL_MODES))

capacitance: $(addprefix capacitance-,$(PHYSICAL_MODES))

$(addprefix capacitance-,$(PHYSICAL_MODES)): capacitance-%:
	mkdir -p $(CHECKS_OUT)/capacitance/$*
	CAPACITANCE_DB=$(FLOW_OUT)/final.odb CAPACITANCE_MODE=$* CAPACITANCE_OUT=$(CHECKS_OUT)/capacitance/$* \
	  $(CAPACITANCE_RUN) > $(CHECKS_OUT)/capacitance/$*.log 2>&1; status=$$?; \
	  grep "^capacitance:" $(CHECKS_OUT)/capacitance/$*.log | tail -8; \
	  test $$status -eq 0 && grep -q "^capacitance: PASS" $(CHECKS_OUT)/capacitance/$*.log

# The check must report 2 pF planted on the output net of a word timer
# register. CI runs it on the placed database, where the unbuffered clock
# nets are over their limits too.
capacitance-bad: $(FLOW_OUT)/3_place.odb
	mkdir -p $(CHECKS_OUT)/capacitance_bad
	CAPACITANCE_DB=$(FLOW_OUT)/3_place.odb CAPACITANCE_MODE=func CAPACITANCE_OUT=$(CHECKS_OUT)/capacitance_bad \
	  CAPACITANCE_EXTRA=tests/cases/capacitance_load.tcl \
	  $(CAPACITANCE_RUN) > $(CHECKS_OUT)/capacitance_bad/check.log 2>&1; test $$? -ne 0
	pin=$$(sed -n 's/^capacitance: planted 2 pF at \([^ ]*\)$$/\1/p' $(CHECKS_OUT)/capacitance_bad/check.log); \
	  test -n "$$pin" && grep -F "capacitance: func slow $$pin " $(CHECKS_OUT)/capacitance_bad/check.log
	grep "^capacitance: FAIL: [1-9][0-9]* internal pins over their capacitance limit in mode func" \
	  $(CHECKS_OUT)/capacitance_bad/check.log

# WIDE-LINE SPACE ON TOPMETAL2
# The kit's rule TM2.bR on the final GDS (scripts/check_wide_space.py), which
# sign-off's drc check does not report. The GDS is not a prerequisite, so that
# the target never starts the back end; a missing GDS fails the check.
WIDE_SPACE_GDS ?= $(FLOW_OUT)/final.gds
WIDE_SPACE_RUN = klayout -b -r scripts/check_wide_space.py

.PHONY: wide-space wide-space-bad

wide-space:
	mkdir -p $(CHECKS_OUT)/wide_space
	$(WIDE_SPACE_RUN) -rd gds=$(WIDE_SPACE_GDS) -rd top=$(DESIGN_NAME) > $(CHECKS_OUT)/wide_space/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/wide_space/check.log; \
	  test $$status -eq 0 && grep -q "^wide-space: PASS" $(CHECKS_OUT)/wide_space/check.log

# The check must report the one pair of wide lines 3 um apart in a planted
# layout, and none of its three other pairs.
wide-space-bad:
	mkdir -p $(CHECKS_OUT)/wide_space_bad
	klayout -b -r tests/drc/planted_tm2.py -rd gds=$(CHECKS_OUT)/wide_space_bad/planted.gds
	$(WIDE_SPACE_RUN) -rd gds=$(CHECKS_OUT)/wide_space_bad/planted.gds -rd top=planted \
	  > $(CHECKS_OUT)/wide_space_bad/check.log 2>&1; test $$? -ne 0
	cat $(CHECKS_OUT)/wide_space_bad/check.log
	grep -q "^wide-space: TM2.bR marker at (50.00, 11.50): 3.00 um over 100.00 um$$" $(CHECKS_OUT)/wide_space_bad/check.log
	grep -q "^wide-space: FAIL: 1 TM2.bR markers$$" $(CHECKS_OUT)/wide_space_bad/check.log

# CORE SUPPLY PADS ON THE RING
# Each core supply pad reaches the ring line of its own net through the
# block's own supply wires, not the pad cells' rails (scripts/check_pad_straps.tcl).
# On the final database in make signoff; PAD_STRAPS_DB names another.
PAD_STRAPS_DB ?= $(FLOW_OUT)/final.odb
PAD_STRAPS_RUN = openroad -exit -no_splash -no_init -threads 1 scripts/check_pad_straps.tcl

.PHONY: pad-straps pad-straps-grid pad-straps-bad

pad-straps:
	mkdir -p $(CHECKS_OUT)/pad_straps
	PAD_STRAPS_DB=$(PAD_STRAPS_DB) $(PAD_STRAPS_RUN) > $(CHECKS_OUT)/pad_straps/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/pad_straps/check.log; \
	  test $$status -eq 0 && grep -q "^pad straps: PASS" $(CHECKS_OUT)/pad_straps/check.log

# The grid stage's own database.
pad-straps-grid: $(FLOW_OUT)/2_3_pdn.odb
	$(MAKE) pad-straps PAD_STRAPS_DB=$(FLOW_OUT)/2_3_pdn.odb

# The grid as pdngen draws it, before the straps are mended: the north and
# south pads' straps end 2 um short of the ring and the core VDD pads have
# none, so six of the eight core supply pads must be refused.
pad-straps-bad: $(FLOW_OUT)/2_3_pdn.odb
	mkdir -p $(CHECKS_OUT)/pad_straps_bad
	PAD_STRAPS_DB=$(FLOW_OUT)/2_3_pdn_pdngen.odb $(PAD_STRAPS_RUN) > $(CHECKS_OUT)/pad_straps_bad/check.log 2>&1; \
	  test $$? -ne 0
	cat $(CHECKS_OUT)/pad_straps_bad/check.log
	grep -q "^pad straps: u_pad_vss_south.u_cell sg13g2_IOPadVss at (1360.00, 140.00): VSS strap does not reach the VSS ring (1 wires on its pin)$$" \
	  $(CHECKS_OUT)/pad_straps_bad/check.log
	grep -q "^pad straps: u_pad_vss_west.u_cell sg13g2_IOPadVss at (140.00, 468.00): VSS strap reaches the VSS ring$$" \
	  $(CHECKS_OUT)/pad_straps_bad/check.log
	grep -q "^pad straps: FAIL: 6 of 8 core supply pads do not reach the ring line of their net$$" $(CHECKS_OUT)/pad_straps_bad/check.log

# SAMPLE WITH THE FORWARDED CLOCK'S REAL DELAY
# The forwarded word clock's delay and the worst SAMPLE path of adc_data on
# the final database, in func at each corner, one session each
# (flow/report_forwarded.tcl); the path must hold its bound with the real
# delay in place of the 10 ns allowed (scripts/check_forwarded_clock.py).
FORWARDED_OUT = $(CHECKS_OUT)/forwarded_clock
FORWARDED_RUNS = $(foreach corner,slow typ fast,forwarded-clock-$(corner))

.PHONY: forwarded-clock forwarded-clock-bad $(FORWARDED_RUNS)

forwarded-clock: $(FORWARDED_RUNS)
	python3 scripts/check_forwarded_clock.py $(foreach corner,slow typ fast,$(FORWARDED_OUT)/forwarded_clock_$(corner).txt)

$(FORWARDED_RUNS): forwarded-clock-%:
	mkdir -p $(FORWARDED_OUT)
	rm -f $(FORWARDED_OUT)/forwarded_clock_$*.txt
	TIMING_CORNER=$* FORWARDED_OUT=$(FORWARDED_OUT) openroad -exit -no_splash -no_init -threads 1 \
	  -log $(FORWARDED_OUT)/forwarded_$*.log flow/report_forwarded.tcl > /dev/null 2>&1

# Backend-22's figures from make timing-report (tests/cases/forwarded_clock_*.txt):
# 10.683 ns of delay at slow and +0.528 ns against the bound must read as a
# miss of 0.155 ns.
forwarded-clock-bad:
	mkdir -p $(CHECKS_OUT)/forwarded_clock_bad
	python3 scripts/check_forwarded_clock.py $(foreach corner,slow typ fast,tests/cases/forwarded_clock_$(corner).txt) \
	  > $(CHECKS_OUT)/forwarded_clock_bad/check.log 2>&1; test $$? -ne 0
	cat $(CHECKS_OUT)/forwarded_clock_bad/check.log
	grep -q "^forwarded clock: slow  delay  10.683 ns, SAMPLE slack   0.528 ns against the bound,  -0.155 ns with the real delay: MISSED$$" \
	  $(CHECKS_OUT)/forwarded_clock_bad/check.log
	grep -q "^forwarded clock: FAIL: SAMPLE misses" $(CHECKS_OUT)/forwarded_clock_bad/check.log
