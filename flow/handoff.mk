HANDOFF_OUT   ?= build/handoff
HANDOFF_CORES ?= 1
FINAL_ODB     ?= $(FLOW_OUT)/final.odb
FINAL_GDS     ?= $(FLOW_OUT)/final.gds
SCAN_CHAINS   ?= $(FLOW_OUT)/scan_chains.txt
RCX_RULES     ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Sessions are single-threaded, so make -j sets the load.
HANDOFF_RUN = openroad -exit -no_splash -no_init -threads $(HANDOFF_CORES)

.PHONY: handoff
.SECONDEXPANSION:

# CORNERS AND MODES
# Corners carry the sign-off names. Slow takes max RC, typical nominal RC and
# fast min RC. The modes and their SDC files are those that sign-off reads.
CORNERS_HANDOFF = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
LIBS_typ_1p20V_25C   = $(TYP_LIB_FILES)
LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
RC_slow_1p08V_125C = 1.12
RC_typ_1p20V_25C   = 1.00
RC_fast_1p32V_m40C = 0.88

MODES_TOML = signoff/gfec_timing.toml
MODES_HANDOFF := $(shell python3 -c 'import sys, tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(MODES_TOML))
mode_sdc = $(shell python3 -c 'import sys, tomllib; print(" ".join(next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2])))' $(MODES_TOML) $(1))

HANDOFF_SPEFS = $(foreach corner,$(CORNERS_HANDOFF),$(HANDOFF_OUT)/gfec_$(corner).spef)
HANDOFF_LIBS  = $(foreach corner,$(CORNERS_HANDOFF),$(HANDOFF_OUT)/gfec_$(corner).lib)
HANDOFF_SDCS  = $(foreach mode,$(MODES_HANDOFF),$(HANDOFF_OUT)/gfec_$(mode).sdc)
HANDOFF_VIEWS = $(HANDOFF_OUT)/gfec.gds $(HANDOFF_OUT)/gfec.lef $(HANDOFF_OUT)/gfec.v $(HANDOFF_OUT)/gfec_pwr.v \
                $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
                $(HANDOFF_OUT)/gfec_scan_chains.txt $(HANDOFF_OUT)/gfec.bsdl

handoff: $(HANDOFF_OUT)/check.log

# COPIES
$(HANDOFF_OUT)/gfec.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/gfec_scan_chains.txt: $(SCAN_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/gfec.bsdl: doc/gfec.bsdl
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF_OUT)/gfec.lef $(HANDOFF_OUT)/gfec.v $(HANDOFF_OUT)/gfec_pwr.v &: $(FINAL_ODB) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_OUT)/logs
	HANDOFF_OUT=$(HANDOFF_OUT) FINAL_ODB=$(FINAL_ODB) \
	  $(HANDOFF_RUN) -log $(HANDOFF_OUT)/logs/views.log flow/handoff_views.tcl

# PARASITICS
$(HANDOFF_OUT)/gfec_%.spef: $(FINAL_ODB) flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_OUT)/logs
	rm -f $@
	FINAL_ODB=$(FINAL_ODB) RCX_RULES=$(RCX_RULES) RC_SCALE=$(RC_$*) HANDOFF_SPEF=$@ \
	  $(HANDOFF_RUN) -log $(HANDOFF_OUT)/logs/spef_$*.log flow/handoff_spef.tcl

# TIMING MODELS
# One corner a session, because a session with several corners gives every
# model the slow corner's clock-to-output.
$(HANDOFF_OUT)/gfec_%.lib: $(HANDOFF_OUT)/gfec_%.spef flow/handoff_liberty.tcl flow/sdc/gfec_func.sdc flow/sdc/gfec_common.tcl
	HANDOFF_LIBS="$(LIBS_$*)" FINAL_ODB=$(FINAL_ODB) HANDOFF_SPEF=$< HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	  $(HANDOFF_RUN) -log $(HANDOFF_OUT)/logs/lib_$*.log flow/handoff_liberty.tcl

# CONSTRAINTS
# Each mode is written out by the timer, so the copies are plain SDC with the
# clock queries and reference pins of the final layout resolved.
$(HANDOFF_OUT)/gfec_%.sdc: $(HANDOFF_SPEFS) flow/handoff_sdc.tcl flow/sdc/gfec_common.tcl $$(call mode_sdc,$$*)
	FINAL_ODB=$(FINAL_ODB) HANDOFF_SPEFS="$(HANDOFF_SPEFS)" HANDOFF_MODE_SDC="$(call mode_sdc,$*)" HANDOFF_SDC=$@ \
	  $(HANDOFF_RUN) -log $(HANDOFF_OUT)/logs/sdc_$*.log flow/handoff_sdc.tcl

# READ-BACK
# Every view must exist with some content and read back in the tool that an
# integrator would use. The simulation netlist is linked against the kit's
# Liberty cells, and the netlist with supplies is only parsed, because those
# cells have no supply pins.
$(HANDOFF_OUT)/check.log: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	FINAL_ODB=$(FINAL_ODB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SPEFS="$(HANDOFF_SPEFS)" HANDOFF_SDCS="$(HANDOFF_SDCS)" \
	  $(HANDOFF_RUN) -log $(HANDOFF_OUT)/logs/check_views.log flow/handoff_check.tcl
	for lib in $(HANDOFF_LIBS); do \
	  printf 'read_liberty %s\nputs "model [get_full_name [get_lib_cells */gfec]]"\n' $$lib | sta -no_splash -exit \
	    | tee $(HANDOFF_OUT)/logs/check_$$(basename $$lib .lib).log | grep -q '^model gfec_.*/gfec$$' \
	    || { echo "$$lib does not read in OpenSTA"; exit 1; }; \
	done
	yosys -q -l $(HANDOFF_OUT)/logs/check_netlist.log -p "\
	  read_liberty -lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; \
	  read_liberty -lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib; \
	  read_liberty -lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib; \
	  read_verilog $(HANDOFF_OUT)/gfec.v; \
	  hierarchy -check -top gfec; \
	  design -reset; \
	  read_verilog $(HANDOFF_OUT)/gfec_pwr.v"
	ls -l $(HANDOFF_VIEWS) > $@
