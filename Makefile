# Nerite-RTS build

SHELL := /bin/bash

# Level: nerite_rts (release 1.0.1) or nerite_rts4 (four channels)
# Every value that differs by level stands in its settings file, which
# the flow scripts read as well.
LEVEL ?= nerite_rts
include flow/levels/$(LEVEL).mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= $(LEVEL_BUILD)
THREADS ?= 8
VT_LIST ?= LVT SLVT
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LEVEL_DESIGN)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from $(LEVEL_DESIGN))
endif

export LEVEL PLATFORM_DIR BUILD_DIR THREADS VT_LIST RTL_FILES
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -no_init -no_splash -exit
LOG = $(BUILD_DIR)/logs
$(shell mkdir -p $(LOG))

.PHONY: all synth synth-repeat floorplan pdn scan place flow-ci check-floorplan early clean-flow
.DELETE_ON_ERROR:

all: place

# Synthesis
# ABC's runs on a thread pool, slang's parsing threads and the address
# layout each changed the netlist from run to run: synthesis runs on one
# thread with address randomization off (setarch -R). The order in which
# splitnets made its wires followed the size of the process environment,
# and so the folder: flow/synth.tcl sorts the design after it, and
# synth-repeat checks that a second folder gives the same bytes.
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: flow/synth.tcl flow/level.tcl flow/levels/$(LEVEL).mk $(RTL_FILES)
	YOSYS_MAX_THREADS=1 setarch -R yosys -c flow/synth.tcl > $(LOG)/synth.log 2>&1 || (tail -20 $(LOG)/synth.log; exit 1)
	cat $(BUILD_DIR)/synth_units.txt

# Synthesize again in a second folder, whose path differs from this one
# in length, and compare the two netlists byte for byte
SYNTH_REPEAT_DIR ?= /tmp/nerite-synth-repeat
.PHONY: synth-repeat
synth-repeat: $(BUILD_DIR)/1_synth.v
	@test -n "$(SYNTH_REPEAT_DIR)" && rm -rf $(SYNTH_REPEAT_DIR) && mkdir -p $(SYNTH_REPEAT_DIR)/second-folder
	cp -r Makefile design.json designs rtl flow $(SYNTH_REPEAT_DIR)/second-folder/
	@echo "Synthesizing again in $(SYNTH_REPEAT_DIR)/second-folder"
	@cd $(SYNTH_REPEAT_DIR)/second-folder && $(MAKE) --no-print-directory synth BUILD_DIR=$(LEVEL_BUILD) > synth_make.log 2>&1 || \
	  { tail -20 $(SYNTH_REPEAT_DIR)/second-folder/synth_make.log; echo "FAIL synthesis in $(SYNTH_REPEAT_DIR)/second-folder"; exit 1; }
	@if cmp -s $(BUILD_DIR)/1_synth.v $(SYNTH_REPEAT_DIR)/second-folder/$(LEVEL_BUILD)/1_synth.v; then \
	  echo "Synthesis repeats: $(CURDIR)/$(BUILD_DIR)/1_synth.v and $(SYNTH_REPEAT_DIR)/second-folder/$(LEVEL_BUILD)/1_synth.v are equal, md5 $$(md5sum < $(BUILD_DIR)/1_synth.v | cut -c1-32)"; \
	else \
	  diff $(BUILD_DIR)/1_synth.v $(SYNTH_REPEAT_DIR)/second-folder/$(LEVEL_BUILD)/1_synth.v | head -10; \
	  echo "FAIL synthesis in $(SYNTH_REPEAT_DIR)/second-folder gave another netlist than $(BUILD_DIR)/1_synth.v"; exit 1; \
	fi

# Floorplan, macros, taps and pins
floorplan: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/load.tcl flow/level.tcl flow/levels/$(LEVEL).mk $(BUILD_DIR)/1_synth.v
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
	signoff run $(LEVEL_CONFIG) -D flow=$(BUILD_DIR) --early $(BUILD_DIR)/4_place.odb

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
	signoff run $(LEVEL_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(LEVEL_FUNCTION)

# Bench runs that the sign-off tool's limit of twelve leaves out, on the
# level's RTL through the project's own runner
BENCH_EXTRA ?= core_reset_late
.PHONY: bench-extra
bench-extra:
	tb/run_bench.sh $(BENCH_EXTRA)

# The same runs on the synthesized and final netlists, with the testbench
# binaries and the four starts of the sign-off run's gate-level simulation
# (part of make own-checks, after the sign-off run)
.PHONY: bench-extra-gates
bench-extra-gates:
	scripts/bench_extra_gates.sh $(SIGNOFF_OUT)/gatesim $(BENCH_EXTRA)

# Release 1.2 unchanged: each level's netlist and global placement
# against the checksums recorded from its release build
# (scripts/release_check.sh --write wrote flow/release_1_2_LEVEL.md5)
RELEASE_SUMS = flow/release_1_2_$(LEVEL).md5
.PHONY: release-check
release-check: $(BUILD_DIR)/4_place.odb
	scripts/release_check.sh $(RELEASE_SUMS) $(BUILD_DIR)

# Continuous integration of one level: function checks, the bench runs
# outside them, the clock-gate check, the reset-reach check on the RTL, the
# flow through global placement with the floorplan check, the reset-reach
# check on the synthesized netlist, the early sign-off on the placed
# database and the release checksums; for nerite_rts also the reset-reach
# check's own cases and synthesis in a second folder
CI_STEPS_nerite_rts = function bench-extra check-gates test-reset-reach check-reset-reach flow-ci check-reset-reach-netlist synth-repeat early release-check
CI_STEPS_nerite_rts4 = function bench-extra check-gates check-reset-reach flow-ci check-reset-reach-netlist early release-check
.PHONY: ci-level
ci-level:
	@for step in $(CI_STEPS_$(LEVEL)); do \
	  echo "== $(LEVEL): make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $(LEVEL): make $$step"; exit 1; }; \
	done; \
	echo "== $(LEVEL): passed"

# Continuous integration: the locked files, then both levels side by side,
# each in its own folders
# The derivative's make starts without the folders that this one exports.
CI_LOGS ?= build/ci
ci: macro-views
	@mkdir -p $(CI_LOGS)
	signoff lock
	@echo "Starting nerite_rts4 in the background, log $(CI_LOGS)/nerite_rts4.log"
	@env -u BUILD_DIR -u RTL_FILES -u SCRATCH_DIR -u CHECKS_DIR \
	  $(MAKE) --no-print-directory ci-level LEVEL=nerite_rts4 > $(CI_LOGS)/nerite_rts4.log 2>&1 & derivative=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-level LEVEL=nerite_rts || status=1; \
	echo "Waiting for nerite_rts4"; \
	wait $$derivative || status=1; \
	sed 's/^/nerite_rts4: /' $(CI_LOGS)/nerite_rts4.log; \
	exit $$status

# Full sign-off from a clean build: every check of the sign-off tool, then
# the project's own checks
# and the hand-off collection from the same build
signoff: gds views macro-views
	signoff run $(LEVEL_CONFIG) -D flow=$(BUILD_DIR) -j $(THREADS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $${status:-0}
