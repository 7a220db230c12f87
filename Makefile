FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 2
export FLOW_HOME

SYNTH_DIR := build/synth
PNR_DIR := build/pnr
STAMPS := build/stamps
SIGNOFF_CONFIG := signoff/rdoq.toml

SYNTH_NETLIST := $(SYNTH_DIR)/rdoq_synth.v
SDC := constraints/rdoq.sdc
FLOORPLAN_ODB := $(PNR_DIR)/2_floorplan.odb
PLACE_ODB := $(PNR_DIR)/3_place.odb

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := $(wildcard sim/*.sv)

.PHONY: all bench lint synth early ci ci-function check-place check-clock check-cells scan-shift idle-power signoff signoff-run xcheck clean-synth FORCE

all: $(PLACE_ODB)

# CONTENT STAMPS
# A stage's stamp holds a checksum of its inputs and is rewritten only when the
# checksum changes, so a stage is redone on a change of content, not of date.
# Each stage lists its inputs in STAGE_INPUTS_name and depends on
# $(STAMPS)/name.sum. The stamp holds the previous stage's output too, which
# it waits for, so a stage that is redone with the same result does not
# redo the stages after it.
$(STAMPS)/%.sum: FORCE
	@scripts/stamp.sh $@ $(STAGE_INPUTS_$*)

FORCE:

# DEVELOPER CHECKS
bench:
	python3 scripts/bench.py --out build/bench --jobs $(NUM_CORES)

LINT_YOSYS = read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; read_verilog -sv -lib $(SRAM_MODELS); read_slang --ignore-assertions --top rdoq $(RTL); hierarchy -check -top rdoq

lint:
	verilator --lint-only -Wall --top-module rdoq scripts/lint.vlt $(RTL) $(SRAM_MODELS) \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	yosys -q -p "$(LINT_YOSYS)"

# SYNTHESIS
# DONT_USE_CELLS goes on the command line because the platform's config.mk
# overwrites it. DFFHQx4 has no scan twin, so every flop maps to DFFHQN. The
# AO and OA masters that block M2 pin access are listed in flow/settings.tcl.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO221x* AO33x* OA33x* AO32x1_* AO222x* OA222x*
ORFS_WORK := $(CURDIR)/$(SYNTH_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/rdoq/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/rdoq/base
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ORFS_DONT_USE)'

STAGE_INPUTS_synth := design.json $(RTL) $(SDC) flow/config.mk flow/synth.tcl flow/synth_timing.tcl \
    scripts/synth_stat.py --text "$(ORFS_DONT_USE)"

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	rm -rf $(ORFS_WORK) $@
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	python3 scripts/synth_stat.py $(ORFS_REPORTS)/synth_units.json $(ORFS_RESULTS)/libraries.txt $(SYNTH_DIR)/stat.txt
	SYNTH_LIBRARIES=$(ORFS_RESULTS)/libraries.txt SYNTH_NETLIST=$(ORFS_RESULTS)/rdoq_synth.v \
	    sta -no_init -exit flow/synth_timing.tcl 2>&1 | grep -v "^Warning 1212" > $(SYNTH_DIR)/timing.txt
	grep "^worst slack\|^tns" $(SYNTH_DIR)/timing.txt || true
	cp $(ORFS_RESULTS)/rdoq_synth.v $@

clean-synth:
	rm -rf $(ORFS_WORK) $(SYNTH_NETLIST) $(STAMPS)/synth.sum

# FLOORPLAN AND PLACEMENT
-include flow/flow.mk
-include flow/handoff.mk

check-place: $(CHECK_ODB)
	PLACE_ODB=$(CHECK_ODB) PLACE_STAGE=$(CHECK_STAGE) \
	    openroad -no_init -exit -threads $(NUM_CORES) scripts/check_place.tcl 2>&1 \
	    | tee $(PNR_DIR)/reports/check_place.log
	! grep -E "STA-[0-9]+.*(not found|matches nothing)" $(PNR_DIR)/reports/check_place.log
	grep -q "^check_place: PASS" $(PNR_DIR)/reports/check_place.log

# CLOCK TREE AND CELL MIX ON THE FINAL DATABASE
# Each corner is timed in a session of its own. ESTIMATE_PARASITICS is cleared
# so that these targets only ever time the routed SPEF.
# The kit's extraction rules hold one RC corner, so both corners read one SPEF.
ODB ?= $(PNR_DIR)/6_final.odb
SPEF_SS ?= $(PNR_DIR)/6_final.spef
SPEF_FF ?= $(PNR_DIR)/6_final.spef
SLVT_LIMIT ?= 28
CHECK_CLOCK = ODB=$(ODB) REPORT_DIR=$(PNR_DIR)/reports ESTIMATE_PARASITICS= \
    openroad -no_init -exit -threads $(NUM_CORES) scripts/check_clock.tcl

check-clock: $(ODB)
	mkdir -p $(PNR_DIR)/reports
	status=0; \
	    CORNER=SS SPEF=$(SPEF_SS) $(CHECK_CLOCK) > $(PNR_DIR)/reports/check_clock_ss.log 2>&1 || status=1; \
	    CORNER=FF SPEF=$(SPEF_FF) $(CHECK_CLOCK) > $(PNR_DIR)/reports/check_clock_ff.log 2>&1 || status=1; \
	    cat $(PNR_DIR)/reports/check_clock_ss.log $(PNR_DIR)/reports/check_clock_ff.log; exit $$status
	! grep -E "STA-[0-9]+.*(not found|matches nothing)" $(PNR_DIR)/reports/check_clock_ss.log \
	    $(PNR_DIR)/reports/check_clock_ff.log
	grep -q "^CLOCK CHECK PASSED at SS$$" $(PNR_DIR)/reports/check_clock_ss.log
	grep -q "^CLOCK CHECK PASSED at FF$$" $(PNR_DIR)/reports/check_clock_ff.log

check-cells: $(ODB)
	mkdir -p $(PNR_DIR)/reports
	ODB=$(ODB) SLVT_LIMIT=$(SLVT_LIMIT) REPORT_DIR=$(PNR_DIR)/reports \
	    openroad -no_init -exit scripts/check_cells.tcl > $(PNR_DIR)/reports/check_cells.log 2>&1; \
	    status=$$?; cat $(PNR_DIR)/reports/check_cells.log; exit $$status
	grep -q "^CELL CHECK PASSED$$" $(PNR_DIR)/reports/check_cells.log

# GATE-LEVEL CHECKS
# SCAN_BREAK=cut or skip changes one chain link in a copy of the netlist, and
# LOAD_SAIF with IDLE_SAIF replaces the simulation. Both are for failing runs.
NETLIST ?= $(PNR_DIR)/6_final.v
SPEF ?= $(PNR_DIR)/6_final.spef

scan-shift:
	python3 -u scripts/scan_shift.py --netlist $(NETLIST) --out build/gsim/scan $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

idle-power:
	python3 -u scripts/idle_power.py --netlist $(NETLIST) --spef $(SPEF) --out build/gsim/power --jobs $(NUM_CORES) \
	    $(if $(LOAD_SAIF),--load-saif $(LOAD_SAIF)) $(if $(IDLE_SAIF),--idle-saif $(IDLE_SAIF))

# SIGN-OFF
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/rdoq.function -j $(NUM_CORES)

early: $(CHECK_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_ODB) --out build/signoff/rdoq.early -j $(NUM_CORES)

signoff-run: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

signoff:
	scripts/signoff.sh NUM_CORES=$(NUM_CORES) ECO=$(ECO)

xcheck:
	scripts/xcheck.sh

ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh
