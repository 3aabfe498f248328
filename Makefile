# Nerite-RTS build

SHELL := /bin/bash

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/flow
THREADS ?= 8
VT_LIST ?= LVT SLVT
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

export PLATFORM_DIR BUILD_DIR THREADS VT_LIST RTL_FILES
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -no_init -no_splash -exit
LOG = $(BUILD_DIR)/logs
$(shell mkdir -p $(LOG))

.PHONY: all synth floorplan pdn scan place flow-ci check-floorplan early clean-flow
.DELETE_ON_ERROR:

all: place

# Synthesis
# ABC's runs on a thread pool, slang's parsing threads and the address
# layout each changed the netlist from run to run: synthesis runs on one
# thread with address randomization off (setarch -R), and then repeats in
# one folder. Another folder gives another netlist of the same size.
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: flow/synth.tcl $(RTL_FILES)
	YOSYS_MAX_THREADS=1 setarch -R yosys -c flow/synth.tcl > $(LOG)/synth.log 2>&1 || (tail -20 $(LOG)/synth.log; exit 1)
	cat $(BUILD_DIR)/synth_units.txt

# Floorplan, macros, taps and pins
floorplan: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/load.tcl $(BUILD_DIR)/1_synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG)/floorplan.log | grep -E "^(Cell area|Core|Fenced|Widening)|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Power grid and its drop estimate
pdn: $(BUILD_DIR)/2_pdn.odb
$(BUILD_DIR)/2_pdn.odb: flow/pdn.tcl flow/load.tcl $(BUILD_DIR)/1_floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG)/pdn.log | grep -E "^(Bump|Drop|Worst|Average)|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Scan insertion and stitching
scan: $(BUILD_DIR)/3_scan.odb
$(BUILD_DIR)/3_scan.odb: flow/scan.tcl flow/load.tcl $(BUILD_DIR)/2_pdn.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG)/scan.log | grep -E "^(Swapped|Chain|Kept)|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Global placement and timing
place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: flow/place.tcl flow/load.tcl constraints/nerite_rts_flow.sdc $(BUILD_DIR)/3_scan.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG)/place.log | grep -E "^(wns|tns|worst|Utilization|Unconstrained)|ERROR"; test $${PIPESTATUS[0]} -eq 0
	@! grep -E "STA-[0-9]+\] .* not found" $(LOG)/place.log || (echo "a constraint matches nothing"; exit 1)

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/4_place.odb
	PLACED_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG)/check_floorplan.log | grep -E "^(MISS|Floorplan check|Utilization|Fence|Chains)|ERROR"; test $${PIPESTATUS[0]} -eq 0

# Early sign-off on the placed design
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/nerite_rts.toml --early $(BUILD_DIR)/4_place.odb

# Continuous integration: synthesis through global placement
flow-ci: place check-floorplan

clean-flow:
	rm -f $(BUILD_DIR)/*.odb $(BUILD_DIR)/1_synth.v

# Later stages: clock tree, routing, finishing, views and own checks
-include flow/backend.mk flow/checks.mk

# Macro Liberty copies without power groups, for the sign-off power run
.PHONY: macro-views function ci signoff
macro-views: build/views/fakeram_256x128_nopower.lib build/views/fakeregfile_64x64_nopower.lib
build/views/%_nopower.lib: scripts/strip_macro_power.py
	@mkdir -p build/views
	python3 scripts/strip_macro_power.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# Bench, coverage and mutants of the sign-off tool
function: macro-views
	signoff run signoff/nerite_rts.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Continuous integration: function checks, the flow through global placement,
# and the early sign-off on the placed design
ci: function flow-ci early

# Full sign-off from a clean build: every check of the sign-off tool, then
# the project's own checks
# and the hand-off collection from the same build
signoff: gds views macro-views
	signoff run signoff/nerite_rts.toml -D flow=$(BUILD_DIR) -j $(THREADS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $${status:-0}
