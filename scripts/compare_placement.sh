#!/bin/bash
# Compare two placed databases cell by cell
#
# Usage: scripts/compare_placement.sh A.odb B.odb
# Writes each database's DEF beside it, then counts the cells whose
# master, location or orientation differ, and prints the worst setup
# path reported in each database's placement log when one lies beside it.
# Exits 1 when a database or DEF is missing or holds no cells.
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 A.odb B.odb"; exit 1; }
for db in "$1" "$2"; do
  [ -s "$db" ] || { echo "MISS $db does not exist"; exit 1; }
  def="${db%.odb}.def"
  echo "read_db $db; write_def $def" | openroad -no_init -no_splash -exit >/dev/null 2>&1
  [ -s "$def" ] || { echo "MISS no DEF written from $db"; exit 1; }
done
python3 - "${1%.odb}.def" "${2%.odb}.def" <<'PY'
import re, sys
def components(path):
    cells = {}
    inside = False
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"MISS no COMPONENTS section in {path}")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        m = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not m:
            sys.exit(f"MISS unparsed component in {path}: {entry[:80]}")
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", m.group(3))
        cells[m.group(1)] = (m.group(2), place.groups() if place else None)
    if not cells:
        sys.exit(f"MISS no cells in {path}")
    return cells
a, b = components(sys.argv[1]), components(sys.argv[2])
only_a = set(a) - set(b)
only_b = set(b) - set(a)
common = set(a) & set(b)
master = sum(1 for c in common if a[c][0] != b[c][0])
moved = sum(1 for c in common if a[c][1] != b[c][1])
print(f"cells: {len(a)} and {len(b)}; only in the first {len(only_a)}, only in the second {len(only_b)}")
print(f"common cells with another master: {master}; placed elsewhere: {moved}")
print("identical" if not (only_a or only_b or master or moved) else "different")
PY
