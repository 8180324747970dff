BACKEND_FILES := flow/corners.tcl

.PHONY: scan cts global-route route eco finish views backend timing-backend reset-xcheck reset-xcheck-case \
  check-vt-case signoff signoff-run \
  check-scan check-scan-case check-vt check-vt-case scan-shift scan-shift-case check-backend

# The ECO stage repairs the routed database unless RMA_ECO_REPAIR=0, which
# passes it through to the finish when there is no time for another route.
# The stage's stamp does not hold the setting: run make -B eco after a change.
export RMA_ECO_REPAIR ?= 1

# Passes of the detailed router in the route stage. R5 left 8 markers after
# five passes (2.7 hours on 13 threads) and its sixth pass had a single
# worker running alone, so the route stage stops after five, and the ECO
# stage's router (four passes, see flow/eco.tcl) takes the last markers with
# the repaired nets. The router's own limit is 64. The stamp does not hold
# the setting either.
export RMA_DROUTE_PASSES ?= 5

# SCAN, CLOCK TREE, ROUTING, ECO, FINISH
# Each stage reads the database of the one before and writes its own; the
# stage rule is flow.mk's.
$(eval $(call stage,place/4_scan,$(FLOW_BUILD)/place/3_detail.odb,scan_stitch))
$(eval $(call stage,cts/2_repair,$(FLOW_BUILD)/place/4_scan.odb,cts,$(BACKEND_FILES)))
$(eval $(call stage,route/1_global,$(FLOW_BUILD)/cts/2_repair.odb,global_route,$(BACKEND_FILES)))
$(eval $(call stage,route/2_detail,$(FLOW_BUILD)/route/1_global.odb,detail_route,$(BACKEND_FILES)))
$(eval $(call stage,eco/1_eco,$(FLOW_BUILD)/route/2_detail.odb,eco,flow/eco_clock.tcl $(BACKEND_FILES) $(MODE_SDC_FILES)))
$(eval $(call stage,eco/2_eco,$(FLOW_BUILD)/eco/1_eco.odb,eco_round2,flow/eco.tcl flow/eco_clock.tcl $(BACKEND_FILES) $(MODE_SDC_FILES)))
$(eval $(call stage,eco/3_eco,$(FLOW_BUILD)/eco/2_eco.odb,eco_round3,flow/eco.tcl flow/eco_clock.tcl flow/eco_names.tcl $(BACKEND_FILES) $(MODE_SDC_FILES)))
$(eval $(call stage,eco/4_eco,$(FLOW_BUILD)/eco/3_eco.odb,eco_round4,flow/eco.tcl flow/eco_clock.tcl flow/eco_names.tcl $(BACKEND_FILES) $(MODE_SDC_FILES)))
$(eval $(call stage,final/rma_final,$(FLOW_BUILD)/eco/4_eco.odb,finish,$(BACKEND_FILES)))

# Written by the stages beside their databases
$(FLOW_BUILD)/place/scan_chains.txt: $(FLOW_BUILD)/place/4_scan.odb ;
$(FLOW_BUILD)/final/rma_final.gds: $(FLOW_BUILD)/final/rma_final.odb ;

scan: $(FLOW_BUILD)/place/4_scan.odb
cts: $(FLOW_BUILD)/cts/2_repair.odb
global-route: $(FLOW_BUILD)/route/1_global.odb
route: $(FLOW_BUILD)/route/2_detail.odb
eco: $(FLOW_BUILD)/eco/4_eco.odb
finish: $(FLOW_BUILD)/final/rma_final.odb

# LAYOUT PICTURE
# Cells, macros and the M7 signal wiring. M6 carries most of the buses and
# covers the whole picture when drawn.
$(FLOW_BUILD)/final/rma_routed.png: $(FLOW_BUILD)/final/rma_final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_BUILD)/final/rma_final.def $@ M7

# TIMING BY MODE
# Setup at the slow corner and hold at the fast one, on placement estimates
# after the tree and on extracted wires once routed
define stage_timing
$(FLOW_BUILD)/$(subst /,_,$(1))_timing_%.txt: $(FLOW_BUILD)/$(1).odb $$(call stamp,timing_$(subst /,_,$(1)),flow/report_stage.tcl $(BACKEND_FILES) $(SETUP_FILES) $(MODE_SDC_FILES))
	set -o pipefail; RMA_STAGE=$(1) $(2) RMA_MODE=$$* $(OPENROAD) flow/report_stage.tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(subst /,_,$(1))_timing_$$*.log
endef

$(eval $(call stage_timing,cts/2_repair))
$(eval $(call stage_timing,route/2_detail,RMA_SPEF=$(RMA_FLOW_BUILD)/route/rma.spef))
$(eval $(call stage_timing,eco/1_eco,RMA_SPEF=$(RMA_FLOW_BUILD)/eco/rma.spef))
$(eval $(call stage_timing,eco/2_eco,RMA_SPEF=$(RMA_FLOW_BUILD)/eco/rma_2.spef))
$(eval $(call stage_timing,eco/3_eco,RMA_SPEF=$(RMA_FLOW_BUILD)/eco/rma_3.spef))
$(eval $(call stage_timing,eco/4_eco,RMA_SPEF=$(RMA_FLOW_BUILD)/eco/rma_4.spef))
$(eval $(call stage_timing,final/rma_final,RMA_SPEF=$(RMA_FLOW_BUILD)/final/rma_final.spef))

timing-backend: $(foreach stage,cts_2_repair route_2_detail eco_1_eco eco_2_eco eco_3_eco eco_4_eco final_rma_final,$(MODES:%=$(FLOW_BUILD)/$(stage)_timing_%.txt))

# HAND-OFF VIEWS
# The rules are in flow/handoff.mk; the checks below read the netlist
VIEWS := $(FLOW_BUILD)/views

backend: views timing-backend

# CHECKS
check-scan: $(FLOW_BUILD)/final/rma_final.odb
	RMA_LAYOUT=$< $(OPENROAD) scripts/check_scan.tcl

# The misstitched chains in tests/cases must fail the check, and for the
# faults that they hold rather than for a crash
check-scan-case:
	mkdir -p $(FLOW_BUILD)/logs
	! RMA_LAYOUT=tests/cases/scan_misstitched.def $(OPENROAD) scripts/check_scan.tcl > $(FLOW_BUILD)/logs/check_scan_case.log 2>&1
	grep -q "^scan check: 6 failures" $(FLOW_BUILD)/logs/check_scan_case.log

check-vt: $(FLOW_BUILD)/final/rma_final.odb
	RMA_LAYOUT=$< $(OPENROAD) scripts/check_vt.tcl

# Half the cells of the layout in tests/cases are SLVT, which must fail
check-vt-case:
	mkdir -p $(FLOW_BUILD)/logs
	! RMA_LAYOUT=tests/cases/vt_slvt_heavy.def $(OPENROAD) scripts/check_vt.tcl > $(FLOW_BUILD)/logs/check_vt_case.log 2>&1
	grep -q "^FAIL SLVT on 50.0% of the cells" $(FLOW_BUILD)/logs/check_vt_case.log

check-backend: check-scan check-scan-case check-vt scan-shift scan-shift-case

# FOUR-STATE RESET CHECK
# Icarus from an unknown start: no control output may be unknown once its
# domain's reset has ended
reset-xcheck: $(VIEWS)/rma.v
	$(PYTHON_EXE) scripts/reset_xcheck.py --netlist $< --work $(FLOW_BUILD)/reset_xcheck

# The register behind rvk_ack_valid, cut off from its reset in a copy of the
# synthesized netlist, must fail the check
reset-xcheck-case: $(FLOW_BUILD)/synth/rma_synth.v
	mkdir -p $(FLOW_BUILD)/reset_xcheck_case $(FLOW_BUILD)/logs
	$(PYTHON_EXE) tests/cases/reset_xcheck_hold.py --netlist $< --out $(FLOW_BUILD)/reset_xcheck_case/rma_hold.v
	! $(PYTHON_EXE) scripts/reset_xcheck.py --netlist $(FLOW_BUILD)/reset_xcheck_case/rma_hold.v \
	  --work $(FLOW_BUILD)/reset_xcheck_case/work > $(FLOW_BUILD)/logs/reset_xcheck_case.log 2>&1
	grep -q "^XCHECK FAIL rvk_ack_valid" $(FLOW_BUILD)/logs/reset_xcheck_case.log

# SIGN-OFF
# From a clean checkout: every stage to the GDS, the hand-off views, the
# sign-off command, which adds its figures to runs/signoff.csv, and the
# project's own checks. Every check runs even when one before it fails, and
# the target fails if any did.
# flow/netsim.mk adds its scan-capture and mbist-netlist targets to the list.
# The own checks run OWN_JOBS at a time, each on its share of the threads:
# run one after another in R6 they took 52 minutes, 21 of them in the IR
# check's activity, power and drop steps.
OWN_CHECKS := check-scan check-scan-case check-vt check-vt-case scan-shift scan-shift-case \
  reset-xcheck reset-xcheck-case ir-check ir-check-case check-handoff-sdc check-handoff-sdc-case
OWN_JOBS ?= 3
OWN_THREADS = $(shell echo $$(( $(NUM_CORES) / $(OWN_JOBS) > 0 ? $(NUM_CORES) / $(OWN_JOBS) : 1 )))

.PHONY: own-checks

signoff-run: views macro-lib $(FLOW_BUILD)/floorplan/rma_sources.toml
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

own-checks:
	$(MAKE) --no-print-directory --output-sync=target -k -j $(OWN_JOBS) NUM_CORES=$(OWN_THREADS) $(OWN_CHECKS)

signoff: views macro-lib $(FLOW_BUILD)/floorplan/rma_sources.toml
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
