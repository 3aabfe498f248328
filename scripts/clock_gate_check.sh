#!/usr/bin/env bash
# Clock-gate idle check
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
timeout=${GATE_TIMEOUT:-600}

# Check the tools
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "clock_gate_check: $tool not found"; exit 2; }
done

# Read the level's top, core instance and design file
level=$(python3 scripts/level.py LEVEL) || { echo "clock_gate_check: cannot read the level settings"; exit 2; }
top=$(python3 scripts/level.py LEVEL_TOP)
prefix=$(python3 scripts/level.py LEVEL_PREFIX)
design=$(python3 scripts/level.py LEVEL_DESIGN)
work=${CHECKS_DIR:-$(python3 scripts/level.py LEVEL_CHECKS)}/clock_gates
core=dut${prefix:+.${prefix%.}}
rm -rf "$work"
mkdir -p "$work"

# Take the RTL files of the design file, from GATE_RTL_DIR in place of rtl/
# when it names a scratch copy
mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
[[ ${#rtl[@]} -gt 0 ]] || { echo "clock_gate_check: no RTL files from $design"; exit 2; }
if [[ -n ${GATE_RTL_DIR:-} ]]; then
  rtl=("${rtl[@]/#rtl\//$GATE_RTL_DIR/}")
  echo "Taking the RTL from $GATE_RTL_DIR"
fi
for file in "${rtl[@]}" rtl/macros/*.sv tests/clock_gate_tb.sv; do
  [[ -s $file ]] || { echo "clock_gate_check: missing $file"; exit 2; }
done
echo "Level $level: top $top, core instance $core, ${#rtl[@]} RTL files"

# Model the kit clock gate as its function: the latch opens while the clock is low
cat > "$work/ICGx1_ASAP7_75t_L.sv" << 'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Build the testbench around the level's top
echo "Building in $work"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j 2 --build-jobs 2 -DNERITE_DUT="$top" -DNERITE_CORE="$core" \
  --top-module clock_gate_tb --Mdir "$work/obj" -o clock_gate_tb \
  "${rtl[@]}" rtl/macros/*.sv "$work/ICGx1_ASAP7_75t_L.sv" tests/clock_gate_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "clock_gate_check: cannot build"; exit 2; }
echo "Built in $(( $(date +%s) - start )) s"

# Run it and read the verdict from the last line
log=$work/clock_gate.log
status=0
timeout "$timeout" "$work/obj/clock_gate_tb" > "$log" 2>&1 || status=$?
grep -E "^(Clock-gate|GATE|[a-z ]+ [0-9]+ (edges|in the)|[0-9]+ accepted)" "$log" || true
last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1 || true)
if [[ $status -ne 0 || $last != "GATES PASS" ]] || grep -q "GATES FAIL" "$log"; then
  echo "clock_gate_check: FAIL on $top, see $log (simulation exit $status, last line '$last')"
  exit 1
fi
echo "clock_gate_check: PASS on $top"
