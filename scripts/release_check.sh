#!/bin/bash
# Release 1.0.1 netlist and placement check
#
# Usage: scripts/release_check.sh SUMS BUILD_DIR
# SUMS holds the recorded md5 of nerite_rts's 1_synth.v and of the
# COMPONENTS section of the DEF written from its 4_place.odb. Exits 1 when
# either differs, or when a file, the DEF or its section is missing.
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 SUMS BUILD_DIR"; exit 1; }
sums=$1
build=$2

# Read the recorded checksums
[ -s "$sums" ] || { echo "FAIL no checksum file $sums"; exit 1; }
recorded() {
  local value
  value=$(awk -v key="$1" '$2 == key { print $1 }' "$sums")
  [[ "$value" =~ ^[0-9a-f]{32}$ ]] || { echo "FAIL no md5 for $1 in $sums" >&2; return 1; }
  echo "$value"
}
synth_sum=$(recorded 1_synth.v)
place_sum=$(recorded 4_place.components)

# Compare the netlist
netlist=$build/1_synth.v
[ -s "$netlist" ] || { echo "FAIL no netlist $netlist"; exit 1; }
echo "Checking $netlist against release 1.0.1"
status=0
netlist_sum=$(md5sum < "$netlist" | cut -c1-32)
if [ "$netlist_sum" = "$synth_sum" ]; then
  echo "Netlist: md5 $netlist_sum, as released"
else
  echo "FAIL netlist: md5 $netlist_sum, released $synth_sum"
  status=1
fi

# Write the placed DEF and compare its components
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
if [ "$place_now" = "$place_sum" ]; then
  echo "Global placement: $cells cells, components md5 $place_now, as released"
else
  echo "FAIL global placement: $cells cells, components md5 $place_now, released $place_sum"
  status=1
fi
exit $status
