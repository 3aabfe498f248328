# Nerite-RTS back end: clock tree, routing, finishing, GDS and views

SCRATCH_DIR ?= $(LEVEL_SCRATCH)
VIEW_CORNERS = slow typical fast
export SCRATCH_DIR

.PHONY: cts route eco clock-eco finish gds views

# Clock tree, SRAM clocks and post-tree repair
cts: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/5_cts.odb: flow/cts.tcl flow/tree_judge.tcl flow/corners.tcl constraints/nerite_rts_flow.sdc $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOG)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG)/cts.log | grep -E "^(Clock|Slack|SRAM|Detached|Tree|Repeated|Moved|Hold)|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Global route with repair, then detailed route
route: $(BUILD_DIR)/7_route.odb
$(BUILD_DIR)/7_route.odb: flow/route.tcl flow/corners.tcl $(BUILD_DIR)/5_cts.odb
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG)/route.log | grep -E "^(Clock|Slack|Hold)|GRT-0096|DRT-0199|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Setup by Vt swaps and hold by buffers on the extracted routed layout
eco: $(BUILD_DIR)/7_eco.odb
$(BUILD_DIR)/7_eco.odb: flow/eco.tcl flow/eco_apply.tcl flow/corners.tcl $(BUILD_DIR)/7_route.odb
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG)/eco.log | grep -E "^(Before|After|Clock|Slack|Setup round|Electrical|Worst hold|Listed)|ERROR"; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(LOG)/eco_apply.log | grep -E "^Swapped|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Clock step on the routed layout: a new buffer for the slow loads of each
# clock net that detailed routing made slow, then a detailed route of every
# net from its guides
# Without such a net 7_clock.odb is a copy of 7_eco.odb.
clock-eco: $(BUILD_DIR)/7_clock.odb
$(BUILD_DIR)/7_clock.odb: flow/clock_eco.tcl flow/clock_eco_apply.tcl flow/corners.tcl $(BUILD_DIR)/7_eco.odb
	$(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(LOG)/clock_eco.log | grep -E "^Clock ECO|ERROR"; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/clock_eco_apply.tcl 2>&1 | tee $(LOG)/clock_eco_apply.log | grep -E "^Clock ECO|DRT-0199|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Fill, final checks, DEF, netlist and parasitics
finish: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: flow/finish.tcl flow/corners.tcl $(BUILD_DIR)/7_clock.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG)/finish.log | grep -E "^(Clock|Slack)|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Merge the cells' layout into the routed DEF
gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: flow/gds.py $(BUILD_DIR)/6_final.odb
	klayout -zz -r flow/gds.py 2>&1 | tee $(LOG)/gds.log; test $${PIPESTATUS[0]} -eq 0

# Abstract, timing model per corner, and resolved constraints per mode
VIEW_MODES = func shift
views: $(BUILD_DIR)/$(LEVEL_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(LEVEL_TOP)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(BUILD_DIR)/$(LEVEL_TOP)_$(mode).sdc)
$(BUILD_DIR)/$(LEVEL_TOP).lef: flow/views.tcl $(BUILD_DIR)/6_final.odb
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(LOG)/views_abstract.log 2>&1 || (tail -20 $(LOG)/views_abstract.log; exit 1)
$(BUILD_DIR)/$(LEVEL_TOP)_%.lib: flow/views.tcl constraints/nerite_rts_func.sdc $(BUILD_DIR)/6_final.odb
	VIEW=$* $(OPENROAD) flow/views.tcl > $(LOG)/views_$*.log 2>&1 || (tail -20 $(LOG)/views_$*.log; exit 1)
$(BUILD_DIR)/$(LEVEL_TOP)_%.sdc: flow/views.tcl scripts/clock_gate_liberty.tcl constraints/nerite_rts_%.sdc $(BUILD_DIR)/6_final.odb
	VIEW=$* $(OPENROAD) flow/views.tcl > $(LOG)/views_$*.log 2>&1 || (tail -20 $(LOG)/views_$*.log; exit 1)

# Collect the hand-off set: GDS, LEF, a late and an early Liberty model per
# corner, the final netlist, parasitics and the constraints of each mode,
# with the sign-off drop results, the drop report at 1.25 times peak power
# and the workload activity when a whole sign-off run has made them, then
# read the set back
HANDOFF_DIR ?= $(LEVEL_HANDOFF)
SIGNOFF_OUT ?= $(LEVEL_SIGNOFF)
.PHONY: handoff
handoff: gds views
	@test -n "$(HANDOFF_DIR)" && rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(LEVEL_TOP).gds
	cp $(BUILD_DIR)/$(LEVEL_TOP).lef $(HANDOFF_DIR)/
	cp $(foreach mode,$(VIEW_MODES),$(BUILD_DIR)/$(LEVEL_TOP)_$(mode).sdc) $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(LEVEL_TOP).v
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/$(LEVEL_TOP).spef
	@if [ -d $(SIGNOFF_OUT)/ir ]; then cp -r $(SIGNOFF_OUT)/ir $(HANDOFF_DIR)/ir; else echo "handoff: no sign-off drop results in $(SIGNOFF_OUT)/ir"; exit 1; fi
	@if [ -d $(SIGNOFF_OUT)/power ]; then cp -r $(SIGNOFF_OUT)/power $(HANDOFF_DIR)/power; else echo "handoff: no sign-off power results in $(SIGNOFF_OUT)/power"; exit 1; fi
	@mkdir -p $(HANDOFF_DIR)/activity && cp $(SIGNOFF_OUT)/activity/activity.tcl $(HANDOFF_DIR)/activity/
	SIGNOFF_OUT=$(SIGNOFF_OUT) BUILD_DIR=$(BUILD_DIR) IR_REPORT=$(HANDOFF_DIR)/ir_report.rst python3 scripts/ir_report.py
	@$(MAKE) --no-print-directory model-compare
	ls -l $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-check

# Read each hand-off mode back in plain OpenSTA at every corner and compare
# the worst slacks with the sign-off run of the same build
# The limit covers the flow's extraction against the sign-off tool's own,
# and one reference register for all three corners where sign-off picks
# one per corner.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)_check
HANDOFF_TOLERANCE_PS ?= 2
STA = sta -no_init -no_splash -exit -threads $(THREADS)
.PHONY: handoff-check
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(HANDOFF_CHECK_DIR)/readback_$${mode}_$$corner.log; \
	    rm -f $(HANDOFF_CHECK_DIR)/readback_$${mode}_$$corner.txt; \
	    CHECK_STEP=read CHECK_MODE=$$mode CHECK_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	      $(STA) scripts/handoff_sdc_check.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(Read|FAIL|Error)" $$log || { echo "no result in $$log"; status=1; }; \
	  done; \
	done; \
	CHECK_STEP=compare HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json LAYOUT=$(BUILD_DIR)/6_final.odb \
	  $(STA) scripts/handoff_sdc_check.tcl || status=1; \
	exit $$status

# Write the late and early timing models of each corner into the hand-off
# set, and time the port groups with them in a wrapper, beside the flat
# netlist with its parasitics
# The flat side also writes the wrapper and its budgets as numbers, which
# are read back on the flat netlist to show that they match. The base side
# times write_timing_model's view; scripts/model_bounds.py moves its arcs
# by the differences per port and edge, and the model side times the
# bounds, which must be at most MODEL_PESSIMISM_PS pessimistic and never
# optimistic.
MODEL_COMPARE_DIR ?= $(HANDOFF_DIR)_model
MODEL_PESSIMISM_PS ?= 10
.PHONY: model-compare
model-compare: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(LEVEL_TOP)_$(corner).lib)
	@mkdir -p $(MODEL_COMPARE_DIR)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for step in flat numeric base bounds model; do \
	    log=$(MODEL_COMPARE_DIR)/$${step}_$$corner.log; \
	    rm -f $(MODEL_COMPARE_DIR)/$${step}_$$corner.txt $(MODEL_COMPARE_DIR)/ports_$${step}_$$corner.txt; \
	    if [ $$step = bounds ]; then \
	      python3 scripts/model_bounds.py $(BUILD_DIR)/$(LEVEL_TOP)_$$corner.lib $(MODEL_COMPARE_DIR)/ports_flat_$$corner.txt \
	        $(MODEL_COMPARE_DIR)/ports_base_$$corner.txt $$corner $(HANDOFF_DIR) > $$log 2>&1 || status=1; \
	      grep -E "^(Moved|FAIL)" $$log || { echo "no result in $$log"; status=1; }; \
	      continue; \
	    fi; \
	    COMPARE_STEP=$$step COMPARE_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) COMPARE_DIR=$(MODEL_COMPARE_DIR) BASE_MODEL_DIR=$(BUILD_DIR) \
	      $(STA) scripts/model_compare.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(Port|FAIL|Error)" $$log || { echo "no result in $$log"; status=1; }; \
	  done; \
	done; \
	COMPARE_STEP=table HANDOFF_DIR=$(HANDOFF_DIR) COMPARE_DIR=$(MODEL_COMPARE_DIR) MODEL_PESSIMISM_PS=$(MODEL_PESSIMISM_PS) \
	  $(STA) scripts/model_compare.tcl || status=1; \
	exit $$status
