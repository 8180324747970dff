.PHONY: macro-lib bump-sources ir-activity ir-check ir-check-case

# MACRO LIBERTY WITHOUT POWER
# Sign-off and the IR check count each macro at the specification's figure,
# so they read copies of the kit's Liberty without its power groups.
MACRO_LIB := $(FLOW_BUILD)/macro_lib
MACRO_LIBS := $(foreach macro,fakeram7_256x32 fakeram_256x128 fakeram7_64x256,$(MACRO_LIB)/$(macro).lib)

$(MACRO_LIB)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	mkdir -p $(MACRO_LIB)
	$(PYTHON_EXE) scripts/macro_liberty.py $< $@

macro-lib: $(MACRO_LIBS)

# BUMP FEED POINTS
# signoff/rma_sources.toml is a committed copy of this file
$(FLOW_BUILD)/floorplan/rma_sources.toml: $(FLOW_BUILD)/floorplan/5_grid.odb scripts/bump_sources.tcl
	RMA_LAYOUT=$< RMA_SOURCES=$@ $(OPENROAD) scripts/bump_sources.tcl

bump-sources: $(FLOW_BUILD)/floorplan/rma_sources.toml
	cp $< signoff/rma_sources.toml

# ACTIVITY
# The bench's workload and MBIST runs on the final netlist with the kit's cell
# functions, each dumped over 400 cycles of its steady state
IR_NETLIST ?= $(FLOW_BUILD)/views/rma.v
IR_WORK := $(FLOW_BUILD)/ir
IR_DUMPS := $(IR_WORK)/activity_write.vcd $(IR_WORK)/activity_mbist.vcd
IR_BENCH_FILES := design.json $(shell jq -r '.bench.files[]' design.json)

$(IR_DUMPS) &: $(IR_NETLIST) $(IR_BENCH_FILES) scripts/ir_activity.py scripts/ir_activity_window.sv scripts/scan_shift_cells.v
	mkdir -p $(IR_WORK) $(FLOW_BUILD)/logs
	set -o pipefail; $(MEASURE) $(PYTHON_EXE) scripts/ir_activity.py --netlist $(IR_NETLIST) --work $(IR_WORK) \
	  --jobs $(NUM_CORES) 2>&1 | tee $(FLOW_BUILD)/logs/ir_activity.log

ir-activity: $(IR_DUMPS)

# STATIC IR DROP
# The requirements' case: 1.25 times the larger of the write stream and
# parallel MBIST, against 3% of the slow corner's supply. IR_ACTIVITY_write
# and IR_ACTIVITY_mbist may name another .vcd, .saif or .tcl activity file
# for a case. IR_ESTIMATE=1 takes the input-toggle estimate in
# scripts/ir_power.tcl for both cases instead, and the output says so.
IR_LAYOUT ?= $(FLOW_BUILD)/final/rma_final.odb
IR_SPEF ?= $(FLOW_BUILD)/final/rma_final.spef
IR_ACTIVITY_SCOPE ?= rma_tb/dut
ifeq ($(IR_ESTIMATE),1)
IR_ACTIVITY_write :=
IR_ACTIVITY_mbist :=
IR_TABLE_KIND := estimate
else
IR_ACTIVITY_write ?= $(IR_WORK)/activity_write.vcd
IR_ACTIVITY_mbist ?= $(IR_WORK)/activity_mbist.vcd
IR_TABLE_KIND := measured
endif
IR_TABLES := $(IR_WORK)/power_write_$(IR_TABLE_KIND).tsv $(IR_WORK)/power_mbist_$(IR_TABLE_KIND).tsv
IR_RUN = RMA_POWER_TABLES="$(IR_TABLES)" RMA_LAYOUT=$(IR_LAYOUT) RMA_MACRO_LIB=$(MACRO_LIB) \
  RMA_IR_SCALE=1.25 $(OPENROAD) scripts/ir_check.tcl

define ir_power
$(IR_WORK)/power_$(1)_$(IR_TABLE_KIND).tsv: $(IR_LAYOUT) $(MACRO_LIBS) $(IR_ACTIVITY_$(1)) scripts/ir_power.tcl constraints/rma_func.sdc constraints/rma.sdc
	mkdir -p $(IR_WORK) $(FLOW_BUILD)/logs
	set -o pipefail; RMA_CASE=$(1) RMA_LAYOUT=$(IR_LAYOUT) RMA_MACRO_LIB=$(MACRO_LIB) RMA_POWER=$$@ \
	  $(if $(IR_SPEF),RMA_SPEF=$(IR_SPEF)) \
	  $(if $(IR_ACTIVITY_$(1)),RMA_ACTIVITY=$(IR_ACTIVITY_$(1)) RMA_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE),RMA_ACTIVITY_ESTIMATE=1) \
	  $(OPENROAD) scripts/ir_power.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ir_power_$(1).log
endef
$(foreach case,write mbist,$(eval $(call ir_power,$(case))))

ir-check: $(IR_TABLES) $(MACRO_LIBS)
	set -o pipefail; RMA_SOURCES=signoff/rma_sources.toml RMA_IR_WORK=$(IR_WORK) $(IR_RUN) 2>&1 | tee $(FLOW_BUILD)/logs/ir_check.log

# A single feed point a rail at the far end of the strip must fail the check
# on its verdict, not on a crash. A dump of another block's nets, and a
# missing dump, must stop the power computation rather than leave the cells
# at propagated or estimated activity.
IR_CASE_POWER = RMA_CASE=write RMA_LAYOUT=$(IR_LAYOUT) RMA_MACRO_LIB=$(MACRO_LIB) RMA_POWER=$(IR_WORK)/case/power.tsv \
  RMA_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE) $(OPENROAD) scripts/ir_power.tcl

ir-check-case: $(IR_TABLES) $(MACRO_LIBS)
	mkdir -p $(IR_WORK)/case
	! RMA_SOURCES=tests/cases/ir_far_corner_sources.toml RMA_IR_WORK=$(IR_WORK)/case $(IR_RUN) > $(FLOW_BUILD)/logs/ir_check_case.log 2>&1
	grep -q "^IR CHECK FAIL: 2 rails" $(FLOW_BUILD)/logs/ir_check_case.log
	grep "^IR " $(FLOW_BUILD)/logs/ir_check_case.log
	! RMA_ACTIVITY=tests/cases/ir_activity_foreign.vcd $(IR_CASE_POWER) > $(FLOW_BUILD)/logs/ir_power_foreign.log 2>&1
	grep "gives only" $(FLOW_BUILD)/logs/ir_power_foreign.log
	! RMA_ACTIVITY=$(IR_WORK)/case/absent.vcd $(IR_CASE_POWER) > $(FLOW_BUILD)/logs/ir_power_absent.log 2>&1
	grep "no activity file" $(FLOW_BUILD)/logs/ir_power_absent.log
