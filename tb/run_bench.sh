#!/usr/bin/env bash
# Nerite-RTS testbench runner
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Read the level's design file and bench folder
# LEVEL names a settings file in flow/levels (default nerite_rts).
level=${LEVEL:-nerite_rts}
settings=flow/levels/$level.mk
if [[ ! -f $settings ]]; then
  echo "run_bench: no settings file $settings for level '$level'" >&2
  exit 2
fi
setting() {
  sed -n "s/^$1[[:space:]]*=[[:space:]]*//p" "$settings" | tail -1 | sed 's/[[:space:]]*$//'
}
design=$(setting LEVEL_DESIGN)
build=$(setting LEVEL_BENCH)
if [[ -z $design || -z $build ]]; then
  echo "run_bench: $settings sets no LEVEL_DESIGN or LEVEL_BENCH" >&2
  exit 2
fi
mkdir -p "$build/logs"

# Read the RTL list and the bench entry
# Arguments name a subset of tests. BENCH_RTL replaces the RTL file list and
# BENCH_CASES the case folder, for trying the bench on a stand-in.
read_design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$design" 2>/dev/null
}
mapfile -t rtl < <(read_design '[print(f) for f in design["files"]]' || true)
if [[ -n "${BENCH_RTL:-}" ]]; then
  read -r -a rtl <<< "$BENCH_RTL"
fi
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "run_bench: no RTL files ($design missing and BENCH_RTL unset)" >&2
  exit 2
fi
mapfile -t bench_files < <(read_design '[print(f) for f in design["bench"]["files"]]' || echo tb/nerite_rts_tb.sv)
mapfile -t plusargs < <(read_design '[print(p) for p in design["bench"]["plusargs"]]' || true)
mapfile -t defines < <(read_design '[print(f"-D{k}={v}") for k, v in design["bench"].get("defines", {}).items()]' || true)
if [[ $# -gt 0 ]]; then
  plusargs=()
  for name in "$@"; do
    plusargs+=("+test=$name")
  done
fi
extra=()
if [[ -n "${BENCH_CASES:-}" ]]; then
  extra+=("+cases=$BENCH_CASES")
fi

# Write a behavioral model of the kit clock gate
cat > "$build/ICGx1_ASAP7_75t_L.sv" <<'EOF'
// Clock gate cell model for simulation
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Build with two cores
echo "run_bench: level $level from $design, defines ${defines[*]:-none}, building in $build"
echo "run_bench: building ${#rtl[@]} RTL files with ${bench_files[*]}"
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -j 2 --build-jobs 2 "${defines[@]}" \
  --top-module nerite_rts_tb --Mdir "$build/obj" -o nerite_rts_tb \
  "${rtl[@]}" rtl/macros/*.sv "$build/ICGx1_ASAP7_75t_L.sv" "${bench_files[@]}" \
  > "$build/logs/build.log" 2>&1 || { tail -30 "$build/logs/build.log"; echo "run_bench: build failed"; exit 1; }
printf 'run_bench: built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each entry with the core period last
failures=0
total=0
for entry in "${plusargs[@]}"; do
  read -r -a args <<< "$entry"
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  status=0
  "$build/obj/nerite_rts_tb" +verilator+seed+1 "${args[@]}" "${extra[@]}" +period_ns=0.943 > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -1 || true)
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf 'run_bench: %-28s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [[ $verdict == FAIL ]]; then
    grep -B6 -m1 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /' || tail -5 "$log" | sed 's/^/    /'
  fi
done

# Summary
printf 'run_bench: %d runs, %d failed, %.2f s of simulation\n' "${#plusargs[@]}" "$failures" "$total"
[[ $failures -eq 0 ]]
