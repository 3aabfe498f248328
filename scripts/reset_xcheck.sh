#!/usr/bin/env bash
# Reset unknown-state simulation
set -euo pipefail

cd "$(dirname "$0")/.."
platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
timeout=${XCHECK_TIMEOUT:-1200}
orders=(both,core,host core,host,both host,core,both)

# Check the tools
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "reset_xcheck: $tool not found"; exit 2; }
done

# Read the level's top and folders
level=$(python3 scripts/level.py LEVEL) || { echo "reset_xcheck: cannot read the level settings"; exit 2; }
top=$(python3 scripts/level.py LEVEL_TOP)
flow=${BUILD_DIR:-$(python3 scripts/level.py LEVEL_BUILD)}
work=${CHECKS_DIR:-$(python3 scripts/level.py LEVEL_CHECKS)}/reset_xcheck
echo "Level $level: top $top, build folder $flow"
rm -rf "$work"
mkdir -p "$work"

# Find the synthesized netlist of the build folder, and the final one once it exists
if [[ -n ${XCHECK_NETLISTS:-} ]]; then
  read -r -a netlists <<< "$XCHECK_NETLISTS"
else
  netlists=("$flow/1_synth.v")
  if [[ -s $flow/final.v ]]; then
    netlists+=("$flow/final.v")
  else
    echo "No final netlist yet: checking the synthesized one alone"
  fi
fi
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || { echo "reset_xcheck: no netlist $netlist"; exit 2; }
  grep -Eq "^module $top[ (]" "$netlist" || { echo "reset_xcheck: $netlist has no module $top"; exit 2; }
done

# Derive LVT and SLVT models from the kit's RVT ones, and its empty physical cells
# Flop and latch outputs get 20 ps so that data never races a clock
# through zero-delay clock buffers and gates.
models=()
for file in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v "$platform/verilog/stdcell/empty.v"; do
  for suffix in R L SL; do
    copy=$work/$(basename "$file" .v)_$suffix.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" -e 's/^\tbuf (\(QN\?\), /\tbuf #0.02 (\1, /' "$file" > "$copy"
    models+=("$copy")
  done
done
[[ ${#models[@]} -ge 18 ]] || { echo "reset_xcheck: kit models missing"; exit 2; }

# Simulate each netlist with the resets in three orders
failed=0
for netlist in "${netlists[@]}"; do
  name=$(basename "$netlist" .v)
  echo "Compiling $netlist"
  iverilog -g2012 -o "$work/$name.vvp" -s reset_xcheck_tb -DNERITE_DUT="$top" tests/reset_xcheck_tb.sv rtl/macros/*.sv \
    "${models[@]}" "$netlist" > "$work/$name.compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/$name.compile.log" | head; echo "reset_xcheck: cannot compile $netlist"; exit 2; }
  for order in "${orders[@]}"; do
    echo "Resetting $name: $order"
    timeout "$timeout" vvp -n "$work/$name.vvp" "+order=$order" > "$work/$name.$order.log" 2>&1 &
  done
  wait
  for order in "${orders[@]}"; do
    log=$work/$name.$order.log
    grep -E "reset$|: (dac|host)_|XCHECK" "$log" | sed "s/^/  /"
    grep -q "^XCHECK PASS" "$log" || { echo "  $name $order: FAIL, see $log"; failed=1; }
  done
done

# Report
if [[ $failed -ne 0 ]]; then
  echo "reset_xcheck: FAIL"
  exit 1
fi
echo "reset_xcheck: PASS on ${netlists[*]}"
