.PHONY: floorplan gpl place check-floorplan

# Stage logs go through stdout, which OpenROAD flushes line by line. Its -log
# file is written in 8 KB blocks, which hid a detailed route's progress for hours.

# FLOORPLAN
STAGE_INPUTS_floorplan := $(SYNTH_NETLIST) $(SDC) flow/floorplan.tcl flow/pdn.tcl flow/settings.tcl \
    flow/read_liberty.tcl

floorplan: $(FLOORPLAN_ODB)

$(STAMPS)/floorplan.sum: | $(SYNTH_NETLIST)
$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sum
	mkdir -p $(PNR_DIR)/reports
	NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/floorplan.tcl > $(PNR_DIR)/2_floorplan.log 2>&1

# PLACEMENT
# Global placement with the scan swap, gate clones and chains is a stage of its
# own, so that CI can check it without the repairs.
GPL_ODB := $(PNR_DIR)/3_1_gpl.odb
STAGE_INPUTS_gpl := $(FLOORPLAN_ODB) $(SDC) flow/place_global.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
    flow/clone_gates.tcl flow/settings.tcl flow/read_liberty.tcl
STAGE_INPUTS_place := $(GPL_ODB) $(SDC) flow/place.tcl flow/settings.tcl flow/read_liberty.tcl \
    flow/layout_image.py

gpl: $(GPL_ODB)
place: $(PLACE_ODB)

$(STAMPS)/gpl.sum: | $(FLOORPLAN_ODB)
$(GPL_ODB): $(STAMPS)/gpl.sum
	SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/place_global.tcl > $(PNR_DIR)/3_1_gpl.log 2>&1

$(STAMPS)/place.sum: | $(GPL_ODB)
$(PLACE_ODB): $(STAMPS)/place.sum
	SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/place.tcl > $(PNR_DIR)/3_place.log 2>&1
	klayout -zz -rd def_file=$(PNR_DIR)/3_place.def -rd image_file=$(PNR_DIR)/reports/3_place.png \
	    -r flow/layout_image.py

# PLACED-DATABASE CHECKS
# check-place, early and check-floorplan judge the repaired placement, or the
# global placement with CHECK_STAGE=gpl, which is what CI builds.
CHECK_STAGE ?= place
CHECK_ODB := $(if $(filter gpl,$(CHECK_STAGE)),$(GPL_ODB),$(PLACE_ODB))

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(CHECK_ODB)
	PNR_DIR=$(PNR_DIR) PLACE_DB=$(CHECK_ODB) openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/reports/check_floorplan.log 2>&1; \
	    status=$$?; cat $(PNR_DIR)/reports/check_floorplan.log; exit $$status

# CLOCK TREE
CTS_ODB := $(PNR_DIR)/4_cts.odb
STAGE_INPUTS_cts := $(PLACE_ODB) $(SDC) flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/cts_repair.tcl \
    flow/settings.tcl flow/read_liberty.tcl

.PHONY: cts
cts: $(CTS_ODB)

$(STAMPS)/cts.sum: | $(PLACE_ODB)
$(CTS_ODB): $(STAMPS)/cts.sum
	SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/cts.tcl > $(PNR_DIR)/4_1_tree.log 2>&1
	SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/cts_repair.tcl > $(PNR_DIR)/4_cts.log 2>&1

# ROUTING
# Global routing with its repairs, then detailed routing in a session of its
# own, so that a change to the router's settings restarts from 5_1_grt.
GRT_ODB := $(PNR_DIR)/5_1_grt.odb
ROUTE_ODB := $(PNR_DIR)/5_route.odb
STAGE_INPUTS_grt := $(CTS_ODB) $(SDC) flow/route_global.tcl flow/settings.tcl flow/read_liberty.tcl
STAGE_INPUTS_route := $(GRT_ODB) flow/route_detail.tcl flow/settings.tcl --text "passes $(ROUTE_PASSES)"

.PHONY: grt route
grt: $(GRT_ODB)
route: $(ROUTE_ODB)

$(STAMPS)/grt.sum: | $(CTS_ODB)
$(GRT_ODB): $(STAMPS)/grt.sum
	SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/route_global.tcl > $(PNR_DIR)/5_1_grt.log 2>&1

$(STAMPS)/route.sum: | $(GRT_ODB)
$(ROUTE_ODB): $(STAMPS)/route.sum
	PNR_DIR=$(PNR_DIR) $(if $(ROUTE_PASSES),ROUTE_PASSES=$(ROUTE_PASSES)) \
	    openroad -exit -threads $(NUM_CORES) flow/route_detail.tcl > $(PNR_DIR)/5_route.log 2>&1

# LAST ROUTER VIOLATIONS
# The nets named in the detailed route's last report lose their wires and are
# routed again around the rest (flow/route_fix.tcl). A clean route passes
# through unchanged, without a router pass. The stage is left out of the
# chain unless ROUTE_FIX=1: on route-20's 9 markers its first pass left 917
# violations and its third stopped on a pin without an access point
# (DRT-1231).
ROUTE_FIX ?= 0
ROUTE_FIX_ODB := $(PNR_DIR)/5_route_fix.odb
ECO_INPUT_ODB := $(if $(filter 1,$(ROUTE_FIX)),$(ROUTE_FIX_ODB),$(ROUTE_ODB))
STAGE_INPUTS_route-fix := $(ROUTE_ODB) flow/route_fix.tcl flow/settings.tcl --text "passes $(ROUTE_FIX_PASSES)"

.PHONY: route-fix
route-fix: $(ROUTE_FIX_ODB)

$(STAMPS)/route-fix.sum: | $(ROUTE_ODB)
$(ROUTE_FIX_ODB): $(STAMPS)/route-fix.sum
	PNR_DIR=$(PNR_DIR) $(if $(ROUTE_FIX_PASSES),ROUTE_FIX_PASSES=$(ROUTE_FIX_PASSES)) \
	    openroad -exit -threads $(NUM_CORES) flow/route_fix.tcl > $(PNR_DIR)/5_route_fix.log 2>&1

# TIMING ECO ON THE ROUTED DATABASE
ECO_ODB := $(PNR_DIR)/5_eco.odb
STAGE_INPUTS_eco := $(ECO_INPUT_ODB) $(SDC) flow/eco.tcl flow/settings.tcl flow/read_liberty.tcl

.PHONY: eco
eco: $(ECO_ODB)

$(STAMPS)/eco.sum: | $(ECO_INPUT_ODB)
$(ECO_ODB): $(STAMPS)/eco.sum
	ECO_STEP=setup ROUTE_DB=$(ECO_INPUT_ODB) SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/eco.tcl > $(PNR_DIR)/5_eco_setup.log 2>&1
	ECO_STEP=apply ROUTE_DB=$(ECO_INPUT_ODB) SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/eco.tcl > $(PNR_DIR)/5_eco_apply.log 2>&1
	ECO_STEP=hold ROUTE_DB=$(ECO_INPUT_ODB) SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/eco.tcl > $(PNR_DIR)/5_eco_hold.log 2>&1

# FILL, FINAL VIEWS AND EXTRACTION
# The timing ECO stage stands between routing and finishing. It changes no
# wire, so the routing, drc and lvs results of the route stand. ECO=0
# finishes the routed database as it is, as route-4 to route-8 were.
ECO ?= 1
ROUTED_ODB := $(if $(filter 1,$(ECO)),$(ECO_ODB),$(ECO_INPUT_ODB))
FINAL_ODB := $(PNR_DIR)/6_final.odb
STAGE_INPUTS_finish := $(ROUTED_ODB) $(SDC) flow/finish.tcl flow/settings.tcl flow/read_liberty.tcl

.PHONY: finish
finish: $(FINAL_ODB)

$(STAMPS)/finish.sum: | $(ROUTED_ODB)
$(FINAL_ODB): $(STAMPS)/finish.sum
	ROUTED_DB=$(ROUTED_ODB) SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) flow/finish.tcl > $(PNR_DIR)/6_final.log 2>&1

# GDS
# The technology file names the LEFs relative to the DEF's folder, so it is
# generated there.
FINAL_GDS := $(PNR_DIR)/6_final.gds
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(ASAP7)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: gds
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_ODB)
	cp $(ASAP7)/lef/asap7_tech_1x_201209.lef $(PNR_DIR)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(PNR_DIR)/klayout.lyt --lef-files $(PNR_DIR)/klayout_tech.lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --reference-dir $(PNR_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rdoq -rd in_def=$(PNR_DIR)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR_DIR)/6_gds.log
	klayout -zz -rd def_file=$(PNR_DIR)/6_final.def -rd image_file=$(PNR_DIR)/reports/6_final.png \
	    -r flow/layout_image.py

# VIOLATION MAP
# The detailed router's report of a chosen pass (DRC_REPORT, the last by
# default) drawn over the placed cells, with a count by what each touches.
DRC_REPORT ?= $(PNR_DIR)/reports/5_route_drc.rpt
.PHONY: drc-map
drc-map:
	klayout -zz -rd def_file=$(PNR_DIR)/3_place.def -rd report=$(DRC_REPORT) \
	    -rd image_file=$(PNR_DIR)/reports/5_route_drc.png -r scripts/drc_map.py \
	    | grep -v "^Warning" | tee $(PNR_DIR)/reports/5_route_drc_map.txt
