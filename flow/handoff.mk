# HAND-OFF VIEWS
# The views are made by a make that reads this file alone, where the finished
# database is a plain file with no rule, so a hand-off never restarts the flow
# and PNR_DIR may name any finished build.
HANDOFF_DIR ?= build/handoff
HANDOFF_GOALS := handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
    handoff-manifest check-liberty check-stack check-array

.PHONY: $(HANDOFF_GOALS)

ifndef HANDOFF_ALONE

$(HANDOFF_GOALS):
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_ALONE=1 PNR_DIR=$(PNR_DIR) \
	    HANDOFF_DIR=$(HANDOFF_DIR) NUM_CORES=$(NUM_CORES) $@

else

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 2
PNR_DIR ?= build/pnr
SDC ?= constraints/rdoq.sdc
export FLOW_HOME

FINAL_ODB := $(PNR_DIR)/6_final.odb
FINAL_SPEF := $(PNR_DIR)/6_final.spef
FINAL_GDS := $(PNR_DIR)/6_final.gds
FINAL_NETLIST := $(PNR_DIR)/6_final.v

HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rdoq_$(corner).lib)
HANDOFF_EARLY_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rdoq_$(corner)_early.lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rdoq_$(mode).sdc)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/rdoq.v $(HANDOFF_DIR)/rdoq_pg.v
HANDOFF_VIEWS := $(HANDOFF_DIR)/rdoq.gds $(HANDOFF_DIR)/rdoq.lef $(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS) $(HANDOFF_NETLISTS) \
    $(HANDOFF_DIR)/rdoq.spef $(HANDOFF_SDCS)
HANDOFF_VIEW = ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC_FILE=$(SDC) \
    openroad -no_init -exit -threads $(NUM_CORES) flow/handoff_views.tcl

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/manifest.json check-liberty check-stack

# LAYOUT AND PARASITICS
handoff-gds: $(HANDOFF_DIR)/rdoq.gds
handoff-spef: $(HANDOFF_DIR)/rdoq.spef

$(HANDOFF_DIR)/rdoq.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rdoq.spef: $(FINAL_SPEF)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT
handoff-lef: $(HANDOFF_DIR)/rdoq.lef

$(HANDOFF_DIR)/rdoq.lef: $(FINAL_ODB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	VIEW=lef OUT=$@ RAW_LEF=$(HANDOFF_WORK)/rdoq_raw.lef $(HANDOFF_VIEW) > $(HANDOFF_WORK)/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }

# NETLISTS
handoff-netlist: $(HANDOFF_NETLISTS)

$(HANDOFF_DIR)/rdoq_pg.v: $(HANDOFF_DIR)/rdoq.v
$(HANDOFF_DIR)/rdoq.v: $(FINAL_ODB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	VIEW=netlist OUT=$@ OUT_PG=$(HANDOFF_DIR)/rdoq_pg.v $(HANDOFF_VIEW) > $(HANDOFF_WORK)/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

# CONSTRAINTS
# Each mode is read as sign-off reads it, at SS and FF, and written out with
# the port budgets resolved to their reference register.
handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_DIR)/rdoq_%.sdc: $(FINAL_ODB) $(FINAL_SPEF) $(SDC) flow/handoff_views.tcl flow/read_liberty.tcl
	mkdir -p $(HANDOFF_WORK)
	VIEW=sdc MODE=$* OUT=$@ $(HANDOFF_VIEW) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# TIMING MODELS
# write_timing_model adds the delay of a port's driving cell to every arc, so
# the models are written without set_driving_cell. The case analysis on
# scan_en goes too, because it would leave scan_en without arcs.
MODEL_SDC := $(HANDOFF_WORK)/rdoq_model.sdc

$(MODEL_SDC): $(SDC)
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^ *set_case_analysis .*scan_en/d' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^<')" -eq 2 || { echo "$<: set_driving_cell or scan_en case not found once"; exit 1; }
	mv $@.tmp $@

# Each corner's session writes the model for max delays and, beside it, the
# one for min delays, which differs only in its clock-to-output arcs.
handoff-lib: $(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS)

$(HANDOFF_LIBS): $(HANDOFF_DIR)/rdoq_%.lib: $(FINAL_ODB) $(FINAL_SPEF) $(MODEL_SDC) flow/handoff_views.tcl \
    flow/read_liberty.tcl flow/port_timing.tcl scripts/derate_model.py scripts/check_liberty.py
	VIEW=liberty CORNER=$* MODEL_SDC=$(MODEL_SDC) WORK=$(HANDOFF_WORK) OUT=$@ $(HANDOFF_VIEW) > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }

$(HANDOFF_EARLY_LIBS): $(HANDOFF_DIR)/rdoq_%_early.lib: $(HANDOFF_DIR)/rdoq_%.lib
	test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# MANIFEST
handoff-manifest: $(HANDOFF_DIR)/manifest.json

$(HANDOFF_DIR)/manifest.json: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --database $(PNR_DIR) --out $@

# CHECKS
# LIB_MUTATE=model:pin:arc:edge:ps (model ss or ss_early, say) and
# STACK_MUTATE=pin:dx_um check an altered copy of a model or of the abstract
# instead. Both must fail.
check-liberty: $(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS) $(MODEL_SDC) flow/port_timing.tcl scripts/check_liberty.tcl
	python3 -u scripts/check_liberty.py --odb $(FINAL_ODB) --spef $(FINAL_SPEF) --sdc $(MODEL_SDC) \
	    --lib-dir $(HANDOFF_DIR) --out $(HANDOFF_WORK)/check_liberty$(if $(LIB_MUTATE),_mutated) --jobs $(NUM_CORES) \
	    $(if $(LIB_MUTATE),--mutate $(LIB_MUTATE))

check-stack: $(HANDOFF_DIR)/rdoq.lef $(HANDOFF_DIR)/rdoq.v
	python3 scripts/check_stack.py --lef $(HANDOFF_DIR)/rdoq.lef --netlist $(HANDOFF_DIR)/rdoq.v \
	    --out $(HANDOFF_WORK)/check_stack$(if $(STACK_MUTATE),_mutated --mutate $(STACK_MUTATE))

# Two copies of the finished database are stacked and timed flat, setup at SS
# and hold at FF, each corner in a session of its own. The check runs in sta,
# which keeps the copies as hierarchy for read_spef -path, where openroad would
# flatten them.
# ARRAY_MUTATE=ps adds that delay to every seam wire. Removing more than the
# hold margin (a negative value) must fail at FF.
ARRAY_DIR ?= $(HANDOFF_WORK)/check_array
ARRAY_OUT := $(ARRAY_DIR)$(if $(ARRAY_MUTATE),_mutated)
CHECK_ARRAY = NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) SDC_FILE=$(SDC) OUT=$(ARRAY_OUT) MUTATE=$(ARRAY_MUTATE) \
    sta -no_init -no_splash -threads 1 -exit scripts/check_array.tcl

check-array: $(FINAL_NETLIST) $(FINAL_SPEF) $(SDC) flow/read_liberty.tcl scripts/check_array.tcl
	mkdir -p $(ARRAY_OUT)
	status=0; \
	    CORNER=SS $(CHECK_ARRAY) > $(ARRAY_OUT)/check_array_ss.log 2>&1 || status=1; \
	    CORNER=FF $(CHECK_ARRAY) > $(ARRAY_OUT)/check_array_ff.log 2>&1 || status=1; \
	    tail -q -n 2 $(ARRAY_OUT)/check_array_ss.log $(ARRAY_OUT)/check_array_ff.log; exit $$status
	grep -q "^ARRAY CHECK PASSED at SS" $(ARRAY_OUT)/check_array_ss.log
	grep -q "^ARRAY CHECK PASSED at FF" $(ARRAY_OUT)/check_array_ff.log

endif
