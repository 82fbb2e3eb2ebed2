include flow/config.mk

PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
FLOW_OUT   ?= build/flow
export PDK_ROOT FLOW_HOME FLOW_CORES PLATFORM_DIR FLOW_OUT

OPENROAD_RUN = openroad -exit -no_splash -no_init -threads $(FLOW_CORES)

.PHONY: synth floorplan place place-report floorcheck-bad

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

$(FLOW_OUT)/results/1_synth.v: $(VERILOG_FILES) design.json flow/config.mk
	$(MAKE) -C $(FLOW_HOME) $(ORFS_VARS) $(CURDIR)/$(FLOW_OUT)/results/1_2_yosys.v
	cp $(FLOW_OUT)/results/1_2_yosys.v $@
	mkdir -p $(FLOW_OUT)/logs

# FLOORPLAN, SCAN AND GRID
SDC_FILES = flow/sdc/gfec_func.sdc flow/sdc/gfec_common.tcl

floorplan: $(FLOW_OUT)/2_3_pdn.odb

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/results/1_synth.v flow/floorplan.tcl flow/read_liberty.tcl $(SDC_FILES)
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_OUT)/2_2_scan.odb: $(FLOW_OUT)/2_1_floorplan.odb flow/scan.tcl
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/2_2_scan.log flow/scan.tcl

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_OUT)/2_2_scan.odb flow/pdn.tcl
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/2_3_pdn.log flow/pdn.tcl

# PLACEMENT
place: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/2_3_pdn.odb flow/place.tcl $(SDC_FILES)
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/3_place.log flow/place.tcl

place-report: $(FLOW_OUT)/3_place.odb flow/report_place.tcl
	$(OPENROAD_RUN) -log $(FLOW_OUT)/logs/3_report.log flow/report_place.tcl

# FLOORPLAN CHECK ON A BAD INPUT
# The checker must refuse banks whose pins face away from their channel.
floorcheck-bad: $(FLOW_OUT)/3_place.odb
	FLOORPLAN_OVERLAY=tests/cases/floorplan_bank_orient.mk $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/logs/floorcheck_bad.log 2>&1; test $$? -ne 0
	grep "banks must face their channel" $(FLOW_OUT)/logs/floorcheck_bad.log
