.PHONY: floorplan place check-floorplan

# FLOORPLAN
STAGE_INPUTS_floorplan := $(SYNTH_NETLIST) $(SDC) flow/floorplan.tcl flow/pdn.tcl flow/settings.tcl \
    flow/read_liberty.tcl

floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(SYNTH_NETLIST) $(STAMPS)/floorplan.sum
	mkdir -p $(PNR_DIR)/reports
	NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) -log $(PNR_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null

# PLACEMENT
STAGE_INPUTS_place := $(FLOORPLAN_ODB) $(SDC) flow/place.tcl flow/scan_swap.tcl flow/settings.tcl \
    flow/read_liberty.tcl flow/layout_image.py

place: $(PLACE_ODB)

$(PLACE_ODB): $(FLOORPLAN_ODB) $(STAMPS)/place.sum
	SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) -log $(PNR_DIR)/3_place.log flow/place.tcl > /dev/null
	klayout -zz -rd def_file=$(PNR_DIR)/3_place.def -rd image_file=$(PNR_DIR)/reports/3_place.png \
	    -r flow/layout_image.py

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(PLACE_ODB)
	PNR_DIR=$(PNR_DIR) openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/reports/check_floorplan.log 2>&1; \
	    status=$$?; cat $(PNR_DIR)/reports/check_floorplan.log; exit $$status

# CLOCK TREE
CTS_ODB := $(PNR_DIR)/4_cts.odb
STAGE_INPUTS_cts := $(PLACE_ODB) $(SDC) flow/cts.tcl flow/settings.tcl flow/read_liberty.tcl

.PHONY: cts
cts: $(CTS_ODB)

$(CTS_ODB): $(PLACE_ODB) $(STAMPS)/cts.sum
	SDC_FILE=$(SDC) PNR_DIR=$(PNR_DIR) \
	    openroad -exit -threads $(NUM_CORES) -log $(PNR_DIR)/4_cts.log flow/cts.tcl > /dev/null
