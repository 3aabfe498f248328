#!/bin/bash
# Bench runs outside sign-off, on the netlists
#
# The sign-off tool's gate-level simulation builds the testbench on the
# synthesized and the final netlist and runs its twelve runs from three
# random starts and from all ones. The runs that its limit of twelve leaves
# out (BENCH_EXTRA, now core_reset_late) are run here on the same two
# binaries and from the same four starts: each start's command line is
# that of the tool's core_reset run, with the test name changed.
#
# Usage: bench_extra_gates.sh GATESIM_DIR TEST...
# GATESIM_DIR is the gatesim folder of a sign-off run (SIGNOFF_OUT/gatesim).
# Exit 0 when every run ends in BENCH PASS with no BENCH FAIL, 1 otherwise,
# also when a binary or a start's command line is missing.

set -u
if [[ $# -lt 2 ]]; then
  echo "usage: bench_extra_gates.sh GATESIM_DIR TEST..." >&2
  exit 1
fi
gatesim=$1
shift
status=0
for netlist in synth final; do
  folder=$gatesim/$netlist
  if [[ ! -x $folder/obj/bench ]]; then
    echo "bench_extra_gates: FAIL: no bench binary $folder/obj/bench"
    status=1
    continue
  fi
  templates=("$folder"/run.test=core_reset.*.log.cmd)
  if [[ ${#templates[@]} -ne 4 || ! -f ${templates[0]} ]]; then
    echo "bench_extra_gates: FAIL: $folder holds ${#templates[@]} start(s) of test=core_reset, not 4"
    status=1
    continue
  fi
  for template in "${templates[@]}"; do
    start=${template##*/run.test=core_reset.}
    start=${start%.log.cmd}
    if ! grep -q -- '+test=core_reset ' "$template"; then
      echo "bench_extra_gates: FAIL: no +test=core_reset in $template"
      status=1
      continue
    fi
    for test in "$@"; do
      command=$(sed "s/+test=core_reset /+test=$test /" "$template")
      log=$folder/extra.test=$test.$start.log
      begin=$(date +%s.%N)
      bash -c "$command" > "$log" 2>&1
      code=$?
      seconds=$(echo "$(date +%s.%N) - $begin" | bc)
      last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
      if [[ $code -eq 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
        printf 'bench_extra_gates: %s %s %s: pass %.1f s\n' "$netlist" "$test" "$start" "$seconds"
      else
        printf 'bench_extra_gates: %s %s %s: FAIL (exit %d): %s\n' "$netlist" "$test" "$start" "$code" "$(grep -m1 'BENCH FAIL' "$log" || tail -1 "$log")"
        status=1
      fi
    done
  done
done
if [[ $status -eq 0 ]]; then
  echo "bench_extra_gates: PASS"
else
  echo "bench_extra_gates: FAIL"
fi
exit $status
