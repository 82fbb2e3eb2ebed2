include flow/config.mk

PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
FLOW_OUT   ?= build/flow
export PDK_ROOT FLOW_HOME FLOW_CORES PLATFORM_DIR FLOW_OUT

OPENROAD_RUN = openroad -exit -no_splash -no_init -threads $(FLOW_CORES)

.PHONY: synth floorplan place place-report early floorcheck floorcheck-bad synth-keep-check FORCE

# STAGE STAMPS
# Each checkout gets new file dates, so a stage follows the content of its
# inputs instead. Its stamp lists their sha256 sums and the settings it reads,
# and is rewritten only when that listing changes.
STAMPS = $(FLOW_OUT)/stamps
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON_SCRIPTS = flow/config.mk flow/read_liberty.tcl flow/checks.tcl
SDC_FILES = flow/sdc/gfec_flow.sdc flow/sdc/gfec_func.sdc flow/sdc/gfec_common.tcl

synth_INPUTS      = design.json $(RTL_FILES) flow/synth_keep.tcl flow/synth_operators.tcl
synth_SETTINGS    = SYNTH_HDL_FRONTEND ABC_CLOCK_PERIOD_IN_PS ABC_AREA SYNTH_ARGS SYNTH_INSBUF DONT_USE_CELLS \
                    LIB_FILES ADDITIONAL_LEFS
floorplan_INPUTS  = flow/floorplan.tcl $(COMMON_SCRIPTS)
scan_INPUTS       = flow/scan.tcl $(COMMON_SCRIPTS)
pdn_INPUTS        = flow/pdn.tcl flow/pad_straps.tcl $(COMMON_SCRIPTS)
gplace_INPUTS     = flow/global_place.tcl $(COMMON_SCRIPTS) $(SDC_FILES)
stitch_INPUTS     = flow/scan_stitch.tcl $(COMMON_SCRIPTS)
place_INPUTS      = flow/place.tcl flow/decode_tree.tcl $(COMMON_SCRIPTS) $(SDC_FILES)

# The listing goes to a file of the shell's own, so two makes started at once
# never compare half a listing.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D) $(FLOW_OUT)/logs
	@{ sha256sum $($*_INPUTS); $(foreach setting,$($*_SETTINGS),echo '$(setting) = $($(setting))';) } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "stage $* has new inputs"; fi

FORCE:

# SYNTHESIS
ORFS_VARS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(CURDIR)/$(FLOW_OUT) \
            RESULTS_DIR=$(CURDIR)/$(FLOW_OUT)/results \
            LOG_DIR=$(CURDIR)/$(FLOW_OUT)/logs \
            REPORTS_DIR=$(CURDIR)/$(FLOW_OUT)/reports \
            OBJECTS_DIR=$(CURDIR)/$(FLOW_OUT)/objects \
            NUM_CORES=$(FLOW_CORES) \
            YOSYS_EXE=$(shell command -v yosys) \
            OPENROAD_EXE=$(shell command -v openroad)

synth: $(FLOW_OUT)/results/1_synth.v

# The flow's own make judges by date, so its results are removed first.
$(FLOW_OUT)/results/1_synth.v: $(STAMPS)/synth.sha256
	rm -f $(FLOW_OUT)/results/1_1_yosys_canonicalize.rtlil $(FLOW_OUT)/results/1_2_yosys.v
	$(MAKE) -C $(FLOW_HOME) $(ORFS_VARS) $(CURDIR)/$(FLOW_OUT)/results/1_2_yosys.v
	cp $(FLOW_OUT)/results/1_2_yosys.v $@

# FLOORPLAN, SCAN FLOPS AND GRID
floorplan: $(FLOW_OUT)/2_3_pdn.odb

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/results/1_synth.v $(STAMPS)/floorplan.sha256
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_OUT)/2_2_scan.odb: $(FLOW_OUT)/2_1_floorplan.odb $(STAMPS)/scan.sha256
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/2_2_scan.log flow/scan.tcl

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_OUT)/2_2_scan.odb $(STAMPS)/pdn.sha256
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/2_3_pdn.log flow/pdn.tcl

# PLACEMENT
# Chains are stitched on the globally placed database, ahead of repair and
# detailed placement, which then buffer the enable and scan nets and legalize
# the lockup latches.
place: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/3_1_gplace.odb: $(FLOW_OUT)/2_3_pdn.odb $(STAMPS)/gplace.sha256
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/3_1_gplace.log flow/global_place.tcl

$(FLOW_OUT)/3_2_scan.odb $(FLOW_OUT)/scan_chains.txt &: $(FLOW_OUT)/3_1_gplace.odb $(STAMPS)/stitch.sha256
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/3_2_scan.log flow/scan_stitch.tcl

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_2_scan.odb $(STAMPS)/place.sha256
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/3_3_place.log flow/place.tcl

place-report:
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/3_report.log flow/report_place.tcl

# EARLY SIGN-OFF
early: $(FLOW_OUT)/3_place.odb
	signoff run signoff/gfec.toml --early $(FLOW_OUT)/3_place.odb -j $(FLOW_CORES) --out build/signoff/early

# KEEP OF THE COLLAR REGISTERS
# Two collars that register the same input keep two flip-flops through a flat
# synthesis, and a design without collars stops at the keep's selection.
synth-keep-check:
	mkdir -p $(FLOW_OUT)/synth_keep
	SYNTH_KEEP_CASE=tests/cases/synth_keep_two.v yosys -c tests/cases/synth_keep_case.tcl > $(FLOW_OUT)/synth_keep/two.log 2>&1
	grep -E '^ +2 +[$$]_DFF_P_$$' $(FLOW_OUT)/synth_keep/two.log
	SYNTH_KEEP_CASE=tests/cases/synth_keep_none.v yosys -c tests/cases/synth_keep_case.tcl > $(FLOW_OUT)/synth_keep/none.log 2>&1; test $$? -ne 0
	grep -m 1 "Assertion failed: selection contains 0 elements" $(FLOW_OUT)/synth_keep/none.log

# FLOORPLAN AND CHAIN CHECK
floorcheck: $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/scan_chains.txt
	FLOORPLAN_DB=$(FLOW_OUT)/3_place.odb SCAN_CHAINS=$(FLOW_OUT)/scan_chains.txt \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must refuse banks whose pins face away from their channel, and a
# chain file with two flops swapped.
FLOORCHECK_BAD = $(FLOW_OUT)/floorcheck_bad

floorcheck-bad: $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/scan_chains.txt
	mkdir -p $(FLOORCHECK_BAD)
	FLOORPLAN_DB=$(FLOW_OUT)/3_place.odb FLOORPLAN_OVERLAY=tests/cases/floorplan_bank_orient.mk \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOORCHECK_BAD)/orient.log 2>&1; test $$? -ne 0
	grep "banks must face their channel" $(FLOORCHECK_BAD)/orient.log
	awk '/^chain 2 /{n = NR} n && NR == n + 10 {held = $$0; next} {print} n && NR == n + 11 {print held}' \
	  $(FLOW_OUT)/scan_chains.txt > $(FLOORCHECK_BAD)/swapped.txt
	FLOORPLAN_DB=$(FLOW_OUT)/3_place.odb SCAN_CHAINS=$(FLOORCHECK_BAD)/swapped.txt \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOORCHECK_BAD)/swapped.log 2>&1; test $$? -ne 0
	grep "does not take the element before it on SCD" $(FLOORCHECK_BAD)/swapped.log

include flow/scan.mk
