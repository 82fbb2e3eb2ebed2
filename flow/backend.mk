BACKEND_CORES ?= 4
DETAILED_ROUTE_END_ITERATION ?= 40
IHP_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
export DETAILED_ROUTE_END_ITERATION

BACKEND_RUN = openroad -exit -no_splash -no_init -threads $(BACKEND_CORES)

.PHONY: cts route final layout-drc

# CLOCK TREES AND REPAIR
cts: $(FLOW_OUT)/4_cts.odb

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb flow/cts.tcl flow/report_stage.tcl $(SDC_FILES)
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/4_cts.log flow/cts.tcl

# ROUTING
route: $(FLOW_OUT)/5_2_route.odb

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/4_cts.odb flow/global_route.tcl flow/report_stage.tcl
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/5_1_grt.log flow/global_route.tcl

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/5_1_grt.odb flow/detail_route.tcl
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/5_2_route.log flow/detail_route.tcl

# FINAL DATABASE AND GDS
# The GDS is streamed from the final DEF, then the kit's metal fill is added
# inside the seal ring. Activ and poly fill are left out, because the kit's
# script for them is too slow at this die size.
final: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def &: $(FLOW_OUT)/5_2_route.odb flow/finish.tcl flow/report_stage.tcl
	$(BACKEND_RUN) -log $(FLOW_OUT)/logs/6_final.log flow/finish.tcl

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/stream_gds.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r flow/stream_gds.py \
	  -rd def_file=$(FLOW_OUT)/final.def -rd gds_file=$(FLOW_OUT)/6_streamed.gds -rd design=$(DESIGN_NAME) \
	  > $(FLOW_OUT)/logs/6_stream.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r $(IHP_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$@ -rd no_activ $(FLOW_OUT)/6_streamed.gds > $(FLOW_OUT)/logs/6_fill.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/layout_picture.py -rd layout_file=$(FLOW_OUT)/final.def \
	  -rd picture=$(FLOW_OUT)/reports/final.png

# KIT DRC
layout-drc: $(FLOW_OUT)/final.gds
	mkdir -p $(FLOW_OUT)/drc
	python3 $(IHP_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=$(DESIGN_NAME) --run_dir=$(FLOW_OUT)/drc \
	  --mp=$(BACKEND_CORES) > $(FLOW_OUT)/logs/6_drc.log 2>&1
