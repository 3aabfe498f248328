# Own checks

CHECKS_DIR ?= $(LEVEL_CHECKS)
CHECKS_OPENROAD ?= timeout 3600 openroad -no_init -no_splash -exit
export CHECKS_DIR
CLOCK_RUNS ?= func/slow func/fast shift/slow shift/fast

.PHONY: check-scan check-reset check-reset-reach check-reset-reach-netlist test-reset-reach check-gates check-power figures own-checks

# Shift through every scan chain
check-scan:
	scripts/scan_shift.sh

# Look for unknown control outputs after each reset
check-reset:
	scripts/reset_xcheck.sh

# No register without a reset may see an asynchronous reset
# scripts/reset_reach.ys.tcl maps the level's RTL to gates and
# scripts/reset_reach.py evaluates each reset in three-valued logic.
RESET_REACH_DIR ?= $(CHECKS_DIR)/reset_reach
RESET_REACH_YOSYS = TMPDIR=/tmp YOSYS_MAX_THREADS=1 yosys -q -c scripts/reset_reach.ys.tcl
check-reset-reach:
	@mkdir -p $(RESET_REACH_DIR)
	TOP=$(LEVEL_TOP) OUT=$(RESET_REACH_DIR)/netlist.json $(RESET_REACH_YOSYS) -l $(RESET_REACH_DIR)/yosys.log > /dev/null
	python3 scripts/reset_reach.py $(RESET_REACH_DIR)/netlist.json $(LEVEL_TOP)

# The same check on the level's mapped netlists: the synthesized one, which
# must exist, and the final one once it exists
# scripts/reset_reach_netlist.ys.tcl flattens each into the gates and flops
# of the kit's Liberty functions.
RESET_REACH_NETLIST_YOSYS = TMPDIR=/tmp YOSYS_MAX_THREADS=1 yosys -q -c scripts/reset_reach_netlist.ys.tcl
RESET_REACH_NETLISTS ?= $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/final.v
check-reset-reach-netlist:
	@mkdir -p $(RESET_REACH_DIR)
	@status=0; checked=0; \
	for netlist in $(RESET_REACH_NETLISTS); do \
	  name=$$(basename $$netlist .v); \
	  if [[ ! -s $$netlist ]]; then \
	    if [[ $$name == final ]]; then echo "check-reset-reach-netlist: no $$netlist yet"; continue; fi; \
	    echo "check-reset-reach-netlist: FAIL: no netlist $$netlist"; status=1; continue; \
	  fi; \
	  echo "Reset reach on $$netlist"; checked=$$((checked + 1)); \
	  TOP=$(LEVEL_TOP) NETLIST=$$netlist OUT=$(RESET_REACH_DIR)/$$name.json \
	    $(RESET_REACH_NETLIST_YOSYS) -l $(RESET_REACH_DIR)/$$name.yosys.log > /dev/null || { echo "check-reset-reach-netlist: $$netlist: yosys failed, see $(RESET_REACH_DIR)/$$name.yosys.log"; status=1; continue; }; \
	  python3 scripts/reset_reach.py $(RESET_REACH_DIR)/$$name.json $(LEVEL_TOP) || status=1; \
	done; \
	[[ $$checked -gt 0 ]] || status=1; \
	exit $$status

# The same check on its cases: each case named in the list must give the
# verdict beside it, the RTL cases (.sv) mapped to gates, the netlist cases
# (.v) of the kit's cells read through their Liberty functions
RESET_REACH_CASES = held_enable.sv:1 gate_read_across.sv:1 cleared.sv:0 \
  held_enable_cells.v:1 gate_read_across_cells.v:1 cleared_cells.v:0 latch_cells.v:2
test-reset-reach:
	@mkdir -p $(RESET_REACH_DIR)/cases
	@status=0; \
	for entry in $(RESET_REACH_CASES); do \
	  file=tests/cases/reset_reach/$${entry%:*}; want=$${entry#*:}; name=$$(basename $${file%.*}); \
	  if [[ $$file == *.sv ]]; then \
	    TOP=reset_reach_case OUT=$(RESET_REACH_DIR)/cases/$$name.json \
	      RTL_FILES="rtl/reset_sync.sv rtl/clock_gate.sv $$file" \
	      $(RESET_REACH_YOSYS) -l $(RESET_REACH_DIR)/cases/$$name.log > /dev/null || { echo "test-reset-reach: $$name: yosys failed"; status=1; continue; }; \
	  else \
	    TOP=reset_reach_case NETLIST=$$file OUT=$(RESET_REACH_DIR)/cases/$$name.json \
	      $(RESET_REACH_NETLIST_YOSYS) -l $(RESET_REACH_DIR)/cases/$$name.log > /dev/null || { echo "test-reset-reach: $$name: yosys failed"; status=1; continue; }; \
	  fi; \
	  python3 scripts/reset_reach.py $(RESET_REACH_DIR)/cases/$$name.json reset_reach_case > $(RESET_REACH_DIR)/cases/$$name.txt; got=$$?; \
	  tail -1 $(RESET_REACH_DIR)/cases/$$name.txt; \
	  if [[ $$got == $$want ]]; then echo "test-reset-reach: $$name: exit $$got as expected"; \
	  else echo "test-reset-reach: $$name: FAIL: exit $$got, expected $$want"; status=1; fi; \
	done; \
	exit $$status

# Hold every clock gate to its idle times on the RTL
check-gates:
	scripts/clock_gate_check.sh

# Power of the sign-off run against the level's release 1.2 target
check-power:
	SIGNOFF_OUT=$(SIGNOFF_OUT) python3 scripts/power_target.py

# Report utilization, SLVT share, static drop, clock insertion, skew and slew
# Each clock run keeps its full log, and only its figures are printed.
IR_DIR ?= $(SIGNOFF_OUT)/ir
figures:
	@mkdir -p $(CHECKS_DIR)/figures
	@status=0; \
	PLACED_DB=$(BUILD_DIR)/4_place.odb FINAL_DB=$(BUILD_DIR)/6_final.odb IR_DIR=$(IR_DIR) $(CHECKS_OPENROAD) scripts/report_figures.tcl || status=1; \
	for run in $(CLOCK_RUNS); do \
	  log=$(CHECKS_DIR)/figures/clocks_$$(echo $$run | tr / _).log; \
	  FINAL_DB=$(BUILD_DIR)/6_final.odb MODE=$${run%/*} CORNER=$${run#*/} $(CHECKS_OPENROAD) scripts/report_clocks.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(Clocks|Extracting|Estimating|MISS|CLOCKS|\[ERROR)|insertion|clock slew" $$log || { echo "no figures in $$log"; status=1; }; \
	done; \
	exit $$status

# Run them all, each one even after a failure
own-checks:
	@status=0; \
	for target in check-scan check-reset check-reset-reach check-reset-reach-netlist check-gates bench-extra bench-extra-gates check-power figures; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { echo "$$target: FAIL"; status=1; }; \
	done; \
	exit $$status

# Print the bump source points for the sign-off configuration
.PHONY: power-sources
power-sources: $(BUILD_DIR)/2_pdn.odb
	$(CHECKS_OPENROAD) scripts/power_sources.tcl | sed -n '/^sources.VDD/,$$p'

# Power of each window of the sustained chirp, by the sign-off power check
# on copies of the configuration that differ only in the window
# The runs lie beside the level's function checks, and the copies beside
# its back-end scratch folder.
WINDOW_OUT ?= $(subst /function,/window_power,$(LEVEL_FUNCTION))
WINDOW_CONFIGS ?= $(dir $(LEVEL_SCRATCH))window_power
.PHONY: window-power
window-power: macro-views
	SIGNOFF_OUT=$(SIGNOFF_OUT) WINDOW_OUT=$(WINDOW_OUT) WINDOW_CONFIGS=$(WINDOW_CONFIGS) python3 scripts/window_power.py

# Static drop report at 1.25 times peak power, with a drop map of each rail
# A derivative's report and maps go to a folder of its own under runs/.
IR_REPORT ?= runs/$(if $(filter-out nerite_rts,$(LEVEL)),$(LEVEL)/)ir_report.rst
.PHONY: ir-report
ir-report:
	SIGNOFF_OUT=$(SIGNOFF_OUT) IR_REPORT=$(IR_REPORT) python3 scripts/ir_report.py
