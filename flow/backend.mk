# Twelve threads: the router's run time follows the thread count (in
# backend-13, at eight, the detailed route and the ECO's incremental routes took
# 70 of each ECO round's 105 minutes), and results repeat exactly at a fixed
# count. Three of the machine's fifteen cores are left for other work.
BACKEND_CORES ?= 12
# Capped at 20 passes, so that a route that does not converge still ends with
# a database that the later stages and the sign-off run can read.
DETAILED_ROUTE_END_ITERATION ?= 20
# The touch-up round takes out delay cells that no endpoint needs until the
# database is 0.1 points under this utilization: backend-16's final figure,
# which no later layout may exceed on the way to the specification's 53%.
TOUCH_UTILIZATION ?= 56.35
IHP_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
export DETAILED_ROUTE_END_ITERATION TOUCH_UTILIZATION

BACKEND_RUN = openroad -exit -no_splash -no_init -threads $(BACKEND_CORES)

.PHONY: cts route eco touch pins final layout-drc

ALL_SDC_FILES = $(SDC_FILES) flow/sdc/gfec_shift.sdc flow/sdc/gfec_capture.sdc flow/sdc/gfec_mbist.sdc flow/sdc/gfec_jtag.sdc

# STAGE STAMPS
# As in flow.mk: each stage follows the sha256 of its scripts and settings.
backend_COMMON    = flow/read_liberty.tcl flow/report_stage.tcl $(SDC_FILES)
route_COMMON      = flow/route_layers.tcl flow/extract.tcl
cts_INPUTS        = flow/cts.tcl flow/reset_nets.tcl $(backend_COMMON)
cts_SETTINGS      = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BACKEND_CORES
grt_INPUTS        = flow/global_route.tcl flow/reset_nets.tcl flow/rc_scale.tcl flow/report_detours.tcl $(backend_COMMON) $(route_COMMON)
grt_SETTINGS      = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BACKEND_CORES
hold_INPUTS       = flow/test_hold.tcl flow/reset_nets.tcl flow/eco_cells.tcl flow/rc_scale.tcl flow/route_layers.tcl $(backend_COMMON) flow/sdc/gfec_shift.sdc flow/sdc/gfec_capture.sdc
hold_SETTINGS     = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BACKEND_CORES
drt_INPUTS        = flow/detail_route.tcl flow/eco.tcl flow/eco_procs.tcl flow/reset_nets.tcl flow/eco_cells.tcl flow/extract_copy.tcl flow/report_timing.tcl flow/rc_scale.tcl \
                    $(backend_COMMON) $(route_COMMON) $(ALL_SDC_FILES)
drt_SETTINGS      = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BACKEND_CORES DETAILED_ROUTE_END_ITERATION
touch_INPUTS      = flow/eco_touch.tcl flow/eco_procs.tcl flow/eco_cells.tcl flow/extract_copy.tcl flow/report_timing.tcl \
                    flow/rc_scale.tcl $(backend_COMMON) $(route_COMMON) $(ALL_SDC_FILES)
touch_SETTINGS    = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BACKEND_CORES DETAILED_ROUTE_END_ITERATION \
                    TOUCH_UTILIZATION
pins_INPUTS       = flow/eco_pins.tcl flow/eco_pins_hold.tcl flow/eco_procs.tcl flow/eco_cells.tcl flow/extract_copy.tcl flow/report_timing.tcl \
                    flow/rc_scale.tcl $(backend_COMMON) $(route_COMMON) $(ALL_SDC_FILES)
pins_SETTINGS     = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BACKEND_CORES DETAILED_ROUTE_END_ITERATION
final_INPUTS      = flow/finish.tcl $(backend_COMMON) $(route_COMMON)
gds_INPUTS        = flow/stream_gds.py flow/fill_metal.py flow/fill_frontend.py flow/layout_picture.py

# CLOCK TREES AND REPAIR
cts: $(FLOW_OUT)/4_cts.odb

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb $(STAMPS)/cts.sha256
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/4_cts.log flow/cts.tcl

# ROUTING AND ECO
# Scan and reset hold in the test modes is repaired on the global route, in a
# session of its own, since the func and shift SDCs can't both be loaded. The
# route and the ECO round then share one session: every mode timed on the
# route, then sizing and driver buffers on the extraction (clock leaf buffers
# made buf_8 where their slew allows), slew, capacitance, setup with
# rebuffering and hold on the calibrated estimate, antenna rounds, every mode
# timed, and the chains of repair buffers counted.
route: $(FLOW_OUT)/5_3_route.odb
eco: $(FLOW_OUT)/5_4_eco.odb

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/4_cts.odb $(STAMPS)/grt.sha256
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/5_1_grt.log flow/global_route.tcl

$(FLOW_OUT)/5_2_test_hold.odb: $(FLOW_OUT)/5_1_grt.odb $(STAMPS)/hold.sha256
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/5_2_test_hold.log flow/test_hold.tcl

$(FLOW_OUT)/5_3_route.odb $(FLOW_OUT)/5_4_eco.odb &: $(FLOW_OUT)/5_2_test_hold.odb $(STAMPS)/drt.sha256
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/5_3_route.log flow/detail_route.tcl

# TOUCH-UP ROUND
# In a session of its own on the ECO round's database and extraction, with
# no repair on the estimate: recovery paths freed of delay cells that their
# removal checks don't need, sizing, driver and clock slew buffers on the
# extraction, tie cells shared and delay cells that no endpoint needs made
# buf_1 for area, then delay cells for every pin left near its hold check on
# the first pass's own extraction (flow/eco_touch.tcl).
touch: $(FLOW_OUT)/5_6_touch.odb

$(FLOW_OUT)/5_6_touch.odb: $(FLOW_OUT)/5_4_eco.odb $(STAMPS)/touch.sha256
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/5_6_touch.log flow/eco_touch.tcl

# MARGIN ON THE PATHS FROM PINS
# In a session of its own in the jtag mode, on the touch-up stage's database
# and extraction: drivers with a slow slew on the EXTEST paths from pins
# within 0.15 ns of setup sized one step up where every hold path through
# them keeps 0.1 ns in every mode at every corner, each timed in a session
# of its own (flow/eco_pins.tcl, flow/eco_pins_hold.tcl).
pins: $(FLOW_OUT)/5_8_pins.odb

$(FLOW_OUT)/5_8_pins.odb: $(FLOW_OUT)/5_6_touch.odb $(STAMPS)/pins.sha256
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/5_8_pins.log flow/eco_pins.tcl

# FINAL DATABASE AND GDS
# The GDS is streamed from the final DEF, then the kit's metal fill is added
# inside the seal ring. Its fixed grids leave routed logic at 20 to 30% of
# Metal2 to Metal5, under the 25% that every 800 um window needs, so our own
# metal fill takes the room between the wires. The kit's script for Activ and
# poly fill is too slow at this die size, so our own tiled fill adds those in
# under a minute.
final: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def &: $(FLOW_OUT)/5_8_pins.odb $(STAMPS)/final.sha256
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/6_final.log flow/finish.tcl

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def $(STAMPS)/gds.sha256
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r flow/stream_gds.py \
	  -rd def_file=$(FLOW_OUT)/final.def -rd gds_file=$(FLOW_OUT)/6_streamed.gds -rd design=$(DESIGN_NAME) \
	  > $(FLOW_OUT)/logs/6_stream.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r $(IHP_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(FLOW_OUT)/6_metal_fill.gds -rd no_activ $(FLOW_OUT)/6_streamed.gds > $(FLOW_OUT)/logs/6_fill.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r flow/fill_metal.py \
	  -rd input_file=$(FLOW_OUT)/6_metal_fill.gds -rd output_file=$(FLOW_OUT)/6_metal_fill_dense.gds \
	  -rd design=$(DESIGN_NAME) -rd threads=$(BACKEND_CORES) > $(FLOW_OUT)/logs/6_fill_metal.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r flow/fill_frontend.py \
	  -rd input_file=$(FLOW_OUT)/6_metal_fill_dense.gds -rd output_file=$@ -rd design=$(DESIGN_NAME) \
	  -rd threads=$(BACKEND_CORES) > $(FLOW_OUT)/logs/6_fill_frontend.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/layout_picture.py -rd layout_file=$(FLOW_OUT)/final.def \
	  -rd picture=$(FLOW_OUT)/reports/final.png

# TIMING BY MODE AND CORNER
# The final database in one session for each mode and corner, on the SPEF
# that the final stage extracted, for comparison with sign-off's figures.
TIMING_MODES   = func shift capture mbist jtag
TIMING_CORNERS = slow typ fast
TIMING_RUNS    = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),timing-$(mode)-$(corner)))

.PHONY: timing-report $(TIMING_RUNS)

timing-report: $(TIMING_RUNS)
	cat $(foreach run,$(TIMING_RUNS),$(FLOW_OUT)/reports/$(subst -,_,$(run)).txt) | tee $(FLOW_OUT)/reports/timing_summary.txt
	cat $(foreach corner,$(TIMING_CORNERS),$(FLOW_OUT)/reports/forwarded_clock_$(corner).txt) | tee $(FLOW_OUT)/reports/forwarded_clock.txt

$(TIMING_RUNS): timing-%:
	TIMING_MODE=$(word 1,$(subst -, ,$*)) TIMING_CORNER=$(word 2,$(subst -, ,$*)) \
	  openroad -exit -no_splash -no_init -threads 1 -log $(FLOW_OUT)/logs/timing_$(subst -,_,$*).log flow/report_timing.tcl

# SPI INPUTS
# spi_cs_n and spi_mosi against the falling spi_sck edge on the final
# database, in func at each corner (reports/spi_inputs.txt).
SPI_RUNS = $(foreach corner,$(TIMING_CORNERS),spi-inputs-$(corner))

.PHONY: spi-timing $(SPI_RUNS)

spi-timing: $(SPI_RUNS)
	cat $(foreach corner,$(TIMING_CORNERS),$(FLOW_OUT)/reports/spi_inputs_$(corner).txt) | tee $(FLOW_OUT)/reports/spi_inputs.txt

$(SPI_RUNS): spi-inputs-%:
	TIMING_CORNER=$* openroad -exit -no_splash -no_init -threads 1 -log $(FLOW_OUT)/logs/spi_inputs_$*.log flow/report_spi_inputs.tcl

# KIT DRC
layout-drc: $(FLOW_OUT)/final.gds
	mkdir -p $(FLOW_OUT)/drc
	python3 $(IHP_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=$(DESIGN_NAME) --run_dir=$(FLOW_OUT)/drc \
	  --mp=$(BACKEND_CORES) > $(FLOW_OUT)/logs/6_drc.log 2>&1

# SUMMARY PICTURE
# Pads, macros and cell density of the final database, without wires, for the
# README (runs/*-floor.png).
.PHONY: floor-picture

floor-picture:
	FLOOR_DB=$(FLOW_OUT)/final.odb FLOOR_BOXES=$(FLOW_OUT)/reports/floor_boxes.txt \
	  openroad -exit -no_splash -no_init -threads 1 flow/floor_picture.tcl > $(FLOW_OUT)/logs/floor_picture.log 2>&1
	klayout -zz -r flow/floor_picture.py -rd boxes=$(FLOW_OUT)/reports/floor_boxes.txt \
	  -rd picture=$(FLOW_OUT)/reports/floor.png

# The placed cells coloured by unit (runs/*-units.png), for judging a
# floorplan at placement.
.PHONY: unit-picture
UNIT_DB ?= $(FLOW_OUT)/3_place.odb

unit-picture:
	FLOOR_DB=$(UNIT_DB) FLOOR_BOXES=$(FLOW_OUT)/reports/unit_boxes.txt FLOOR_UNITS=1 \
	  openroad -exit -no_splash -no_init -threads 1 flow/floor_picture.tcl > $(FLOW_OUT)/logs/unit_picture.log 2>&1
	klayout -zz -r flow/floor_picture.py -rd boxes=$(FLOW_OUT)/reports/unit_boxes.txt -rd units=1 \
	  -rd picture=$(FLOW_OUT)/reports/units.png
