.PHONY: views check-handoff-sdc check-handoff-sdc-case check-handoff

# HAND-OFF VIEWS
# Each view is written from the final layout in an OpenROAD session of its own
VIEWS := $(FLOW_BUILD)/views
VIEWS_WORK := $(FLOW_BUILD)/views_work
FINAL := $(FLOW_BUILD)/final/rma_final
# The arrival sessions take the port slacks from the hand-off check script
HANDOFF_STAMP := $(call stamp,handoff,flow/views.tcl scripts/check_handoff_sdc.tcl $(SETUP_FILES) $(MODE_SDC_FILES))
MODEL_CORNERS := slow typical fast

# Written by the finish stage beside its database
$(FINAL).spef: $(FINAL).odb ;

$(VIEWS)/rma.lef: $(FINAL).odb $(HANDOFF_STAMP)
	mkdir -p $(VIEWS) $(FLOW_BUILD)/logs
	set -o pipefail; RMA_VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_lef.log

$(VIEWS)/rma.v: $(FINAL).odb $(HANDOFF_STAMP)
	mkdir -p $(VIEWS) $(FLOW_BUILD)/logs
	set -o pipefail; RMA_VIEW=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_netlist.log

$(MODEL_CORNERS:%=$(VIEWS)/rma_%.lib): $(VIEWS)/rma_%.lib: $(FINAL).odb $(FINAL).spef $(HANDOFF_STAMP)
	mkdir -p $(VIEWS) $(FLOW_BUILD)/logs
	set -o pipefail; RMA_VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_$*.log

# The kit has one set of extraction rules, so one SPEF serves every corner
$(VIEWS)/rma.spef: $(FINAL).spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rma.gds: $(FINAL).gds
	mkdir -p $(VIEWS)
	cp $< $@

# STAND-ALONE SDC
# The clock arrival behind the port budgets is measured at SS and at FF
# with the flow's constraints, and then written into each mode's SDC
define handoff_sdc
$(VIEWS_WORK)/arrival_$(1)_%.tsv: $(FINAL).odb $(FINAL).spef $(HANDOFF_STAMP)
	mkdir -p $(VIEWS_WORK) $(FLOW_BUILD)/logs
	set -o pipefail; RMA_VIEW=arrival RMA_MODE=$(1) RMA_CORNER=$$* $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/logs/views_arrival_$(1)_$$*.log

$(VIEWS)/rma_$(1).sdc: $(VIEWS_WORK)/arrival_$(1)_slow.tsv $(VIEWS_WORK)/arrival_$(1)_fast.tsv $(HANDOFF_STAMP)
	mkdir -p $(VIEWS) $(FLOW_BUILD)/logs
	set -o pipefail; RMA_VIEW=sdc RMA_MODE=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_sdc_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(mode))))

# PIN ORDER
$(VIEWS)/rma_pins.csv: $(FINAL).odb $(call stamp,pin_order,flow/pin_order.tcl)
	mkdir -p $(VIEWS)
	RMA_LAYOUT=$< RMA_PINS=$@ $(OPENROAD) flow/pin_order.tcl

# COMPRESSED GDS AND NETLIST
# These two are committed compressed. gzip -n stores no name or time, and the
# GDS gets its library and structure dates cleared first, so that a rebuild of
# the same layout gives the same bytes.
$(VIEWS)/rma.v.gz: $(VIEWS)/rma.v
	gzip -n -6 -c $< > $@

$(VIEWS)/rma.gds.gz: $(VIEWS)/rma.gds scripts/gds_clear_dates.py
	mkdir -p $(VIEWS_WORK)
	python3 scripts/gds_clear_dates.py $< $(VIEWS_WORK)/rma_undated.gds
	gzip -n -6 -c $(VIEWS_WORK)/rma_undated.gds > $@

HANDOFF_VIEWS := $(VIEWS)/rma.gds $(VIEWS)/rma.lef $(VIEWS)/rma.v $(VIEWS)/rma.spef \
  $(MODEL_CORNERS:%=$(VIEWS)/rma_%.lib) $(MODES:%=$(VIEWS)/rma_%.sdc) $(VIEWS)/rma_pins.csv \
  $(VIEWS)/rma.v.gz $(VIEWS)/rma.gds.gz

views: $(HANDOFF_VIEWS)

# COMMITTED VIEWS
# A release copies its views into handoff/, and sign-off compares that folder
# with the views of every later build ([[rebuilt]] in signoff/rma.toml). The
# SPEF stays a built view only.
HANDOFF_DIR := handoff
HANDOFF_FILES := rma.gds.gz rma.lef rma.v.gz $(MODEL_CORNERS:%=rma_%.lib) $(MODES:%=rma_%.sdc) rma_pins.csv

.PHONY: handoff
handoff: $(HANDOFF_FILES:%=$(VIEWS)/%)
	mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# CLOCK ARRIVALS
# Earliest, mean and latest arrival of each clock at its registers, at SS, TT
# and FF, as the integration notes give them
.PHONY: clock-arrivals
$(VIEWS_WORK)/clock_arrivals_%.tsv: $(VIEWS)/rma.v $(VIEWS)/rma.spef $(VIEWS)/rma_func.sdc scripts/clock_arrivals.tcl
	mkdir -p $(VIEWS_WORK)
	RMA_VIEWS=$(VIEWS) RMA_CORNER=$* $(STA) scripts/clock_arrivals.tcl > $@.part
	mv $@.part $@

clock-arrivals: $(VIEWS_WORK)/clock_arrivals_SS.tsv $(VIEWS_WORK)/clock_arrivals_TT.tsv $(VIEWS_WORK)/clock_arrivals_FF.tsv
	cat $^

# HAND-OFF SDC CHECK
# Each mode's SDC alone in a fresh OpenSTA session on the hand-off netlist
# and SPEF, setup at SS and hold at FF, against the flow's own constraints
STA := sta -no_init -no_splash -threads $(NUM_CORES) -exit
CHECK_CORNERS := slow fast

define handoff_check
.PHONY: check-handoff-sdc-$(1)-$(2)
check-handoff-sdc-$(1)-$(2): $(VIEWS)/rma_$(1).sdc $(VIEWS)/rma.v $(VIEWS)/rma.spef
	mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; RMA_CHECK_SDC=$(VIEWS)/rma_$(1).sdc RMA_MODE=$(1) RMA_CORNER=$(2) \
	  $(STA) scripts/check_handoff_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_handoff_sdc_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call handoff_check,$(mode),$(corner)))))

check-handoff-sdc: $(foreach mode,$(MODES),$(CHECK_CORNERS:%=check-handoff-sdc-$(mode)-%))
	cat $(foreach mode,$(MODES),$(CHECK_CORNERS:%=$(FLOW_BUILD)/logs/check_handoff_sdc_$(mode)_%.log)) \
	  | grep -E "^(mode|HANDOFF SDC)" > $(VIEWS_WORK)/check_handoff_sdc.txt
	cat $(VIEWS_WORK)/check_handoff_sdc.txt

# The func SDC with the west inputs' clk arrival at SS raised by 30 ps must
# fail the check on those inputs, and for them alone
check-handoff-sdc-case: $(VIEWS)/rma_func.sdc $(VIEWS)/rma.v $(VIEWS)/rma.spef
	mkdir -p $(VIEWS_WORK)/case $(FLOW_BUILD)/logs
	tclsh tests/cases/handoff_sdc_late_arrival.tcl $(VIEWS)/rma_func.sdc $(VIEWS_WORK)/case/rma_func.sdc
	! RMA_CHECK_SDC=$(VIEWS_WORK)/case/rma_func.sdc RMA_MODE=func RMA_CORNER=slow \
	  $(STA) scripts/check_handoff_sdc.tcl > $(FLOW_BUILD)/logs/check_handoff_sdc_case.log 2>&1
	grep -q "^HANDOFF SDC FAIL func SS: 260 ports" $(FLOW_BUILD)/logs/check_handoff_sdc_case.log
	! grep -E "^  port " $(FLOW_BUILD)/logs/check_handoff_sdc_case.log | grep -v " lnk_"

check-handoff: check-handoff-sdc check-handoff-sdc-case
