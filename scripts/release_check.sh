#!/bin/bash
# Release netlist and placement check
#
# Usage: scripts/release_check.sh SUMS BUILD_DIR
#        scripts/release_check.sh --write SUMS BUILD_DIR LABEL
# SUMS holds the recorded md5 of a level's 1_synth.v and of the COMPONENTS
# section of the DEF written from its 4_place.odb, under the release label
# on its first line. The check exits 1 when either differs, or when a file,
# the DEF or its section is missing. --write records the build's checksums
# in SUMS under LABEL instead; it is how the files in flow/ were written.
set -euo pipefail
write=0
if [ "${1:-}" = "--write" ]; then
  write=1
  shift
  [ $# -eq 3 ] || { echo "usage: $0 --write SUMS BUILD_DIR LABEL"; exit 1; }
  label=$3
else
  [ $# -eq 2 ] || { echo "usage: $0 SUMS BUILD_DIR"; exit 1; }
fi
sums=$1
build=$2

# Checksum of the netlist, and of the COMPONENTS section of the placed DEF
netlist=$build/1_synth.v
[ -s "$netlist" ] || { echo "FAIL no netlist $netlist"; exit 1; }
netlist_sum=$(md5sum < "$netlist" | cut -c1-32)
placed=$build/4_place.odb
[ -s "$placed" ] || { echo "FAIL no placed database $placed"; exit 1; }
def=$(mktemp /tmp/release_check.XXXXXX.def)
trap 'rm -f "$def"' EXIT
echo "Writing the DEF of $placed"
echo "read_db $placed; write_def $def" | openroad -no_init -no_splash -exit > /dev/null 2>&1
section=$(sed -n '/^COMPONENTS [0-9]* ;/,/^END COMPONENTS/p' "$def")
[ -n "$section" ] || { echo "FAIL no COMPONENTS section in the DEF of $placed"; exit 1; }
cells=$(echo "$section" | grep -c '^ *- ' || true)
place_now=$(echo "$section" | md5sum | cut -c1-32)

if [ $write -eq 1 ]; then
  {
    echo "# $label: written by scripts/release_check.sh --write from $build"
    echo "$netlist_sum 1_synth.v"
    echo "$place_now 4_place.components"
  } > "$sums"
  echo "Recorded $sums: netlist $netlist_sum, global placement of $cells cells $place_now"
  exit 0
fi

# Read the recorded checksums
[ -s "$sums" ] || { echo "FAIL no checksum file $sums"; exit 1; }
label=$(sed -n '1s/^# \([^:]*\):.*/\1/p' "$sums")
[ -n "$label" ] || { echo "FAIL no release label on the first line of $sums"; exit 1; }
recorded() {
  local value
  value=$(awk -v key="$1" '$2 == key { print $1 }' "$sums")
  [[ "$value" =~ ^[0-9a-f]{32}$ ]] || { echo "FAIL no md5 for $1 in $sums" >&2; return 1; }
  echo "$value"
}
synth_sum=$(recorded 1_synth.v)
place_sum=$(recorded 4_place.components)

echo "Checking $build against $label"
status=0
if [ "$netlist_sum" = "$synth_sum" ]; then
  echo "Netlist: md5 $netlist_sum, as released"
else
  echo "FAIL netlist: md5 $netlist_sum, released $synth_sum"
  status=1
fi
if [ "$place_now" = "$place_sum" ]; then
  echo "Global placement: $cells cells, components md5 $place_now, as released"
else
  echo "FAIL global placement: $cells cells, components md5 $place_now, released $place_sum"
  status=1
fi
exit $status
