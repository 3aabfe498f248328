#!/usr/bin/env python3
"""Write a late and an early timing model of the level's top for one corner.

Usage: model_bounds.py BASE_LIB FLAT_PORTS BASE_PORTS CORNER OUT_DIR

BASE_LIB is the model that OpenSTA's write_timing_model gave for the
corner. It has no on-chip-variation derate, and only the latest
clock-to-output delay of each output. FLAT_PORTS and BASE_PORTS are the
worst slack of each port, check (setup or hold) and edge (rise or fall),
timed by scripts/model_compare.tcl with the same budgets on the routed
netlist and its parasitics under the hand-off derates (flat), and on the
base model in a wrapper (base).

The difference of the two is what the base model leaves out at that port
and edge. Each arc's table is moved by it and a guard of GUARD_PS, so that
both models give the flat slack or a little less:

- setup_rising and hold_rising constraints of an input grow by the setup
  and hold differences (in both files);
- in the late model, an output's clock-to-output delay grows by the setup
  difference (the latest arrival, derated late);
- in the early model, it shrinks by the hold difference (the earliest
  arrival, derated early);
- the clock tree path figures take the global derates (the late one on the
  longest path, the early one on the shortest).

The tables keep write_timing_model's shape over transition and load, so
the moved values are exact at the hand-off's driving cell and load and
follow the underated slope elsewhere. The script fails on a port edge that
one run times and the other does not, on an arc whose port has no figure,
on a table that it cannot read, and on a delay that would turn negative.
"""

import os
import re
import sys

import level

GUARD_PS = 0.5


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_ports(path):
    """Return ({(port, check, edge): slack or None}, {side: derate})."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    figures = {}
    derates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "derate" and len(words) == 3 and words[1] in ("early", "late"):
                derates[words[1]] = float(words[2])
                continue
            if len(words) != 4 or words[1] not in ("setup", "hold") or words[2] not in ("rise", "fall"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                slack = None if words[3] == "none" else float(words[3])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[(words[0], words[1], words[2])] = slack
    if not figures:
        fail(f"{path} holds no figures")
    return figures, derates


def differences(flat, base):
    """Base slack minus flat slack per port, check and edge.

    Where the base model has a constraint for one edge of a port and flat
    timing also times the other, the missing edge is measured against the
    edge that the model has: its table is copied and moved by that amount.
    """
    if set(flat) != set(base):
        fail("the flat and base runs list different port edges")
    result = {}
    copied = {}
    for key, slack in flat.items():
        other = base[key]
        if slack is None and other is None:
            continue
        if slack is None:
            fail(f"{' '.join(key)} is timed on the base model only ({other})")
        if other is None:
            port, check, edge = key
            twin = (port, check, "fall" if edge == "rise" else "rise")
            if base.get(twin) is None:
                fail(f"{' '.join(key)} is timed in the flat run only ({slack})")
            result[key] = base[twin] - slack
            copied[key] = twin
            continue
        result[key] = other - slack
    if not result:
        fail("no port edge is timed in both runs")
    return result, copied


def shift_values(line, amount, scale=1.0, floor=None, where=""):
    """Scale and move every number in a values(...) line."""
    match = re.match(r'^(\s*values\()(.*)(\);\s*)$', line)
    if not match:
        fail(f"cannot read the table line '{line.strip()}' {where}")
    numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', match.group(2))
    if not numbers:
        fail(f"no values in '{line.strip()}' {where}")
    moved = []
    for text in numbers:
        value = float(text) * scale + amount
        if floor is not None and value < floor:
            fail(f"a delay would fall to {value:.3f} ps {where}")
        moved.append(f"{value:.5f}")
    # Keep the row structure: one quoted string per row as written
    rows = re.findall(r'"([^"]*)"', match.group(2))
    if len(rows) > 1:
        out, index = [], 0
        for row in rows:
            count = len(row.split(","))
            out.append('"' + ",".join(moved[index:index + count]) + '"')
            index += count
        body = ", \\\n".join(out)
    else:
        body = '"' + ",".join(moved) + '"'
    return f"{match.group(1)}{body}{match.group(3)}"


TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


def move_table(lines, pin, timing_type, side, moves, derates, used, where):
    """Return a table's lines with its values moved for the late or early side."""
    table = re.match(r'^\s*(\w+)\s*\(', lines[0]).group(1)
    edge = "rise" if table in ("cell_rise", "rise_constraint", "rise_transition") else "fall"
    amount, scale, floor = 0.0, 1.0, None
    if table.endswith("transition"):
        return lines
    if timing_type in ("setup_rising", "hold_rising"):
        check = "setup" if timing_type == "setup_rising" else "hold"
        key = (pin, check, edge)
        if key not in moves:
            fail(f"no {check} figure for {pin} {edge} {where}")
        used.add(key)
        amount = moves[key] + GUARD_PS
    elif timing_type == "rising_edge":
        check = "setup" if side == "late" else "hold"
        key = (pin, check, edge)
        if key not in moves:
            fail(f"no {check} figure for {pin} {edge} {where}")
        used.add(key)
        amount = moves[key] + GUARD_PS
        if side == "early":
            amount = -amount
        floor = 0.0
    elif timing_type == "max_clock_tree_path":
        scale = derates["late"]
    elif timing_type == "min_clock_tree_path":
        scale = derates["early"]
    else:
        fail(f"no rule for timing type {timing_type} {where}")
    moved = []
    for line in lines:
        if line.strip().startswith("values("):
            line = shift_values(line, amount, scale=scale, floor=floor, where=where)
        moved.append(line)
    return moved


def write_model(base_text, top, corner, side, moves, copied, derates, used):
    """Return the late or early library text."""
    lines = base_text.split("\n")
    out = []
    pin = None
    timing_type = None
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        number = index + 1
        match = re.match(r'^pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing()"):
            timing_type = None
        match = re.match(r'^timing_type\s*:\s*(\w+)\s*;', stripped)
        if match:
            timing_type = match.group(1)
        if stripped.startswith("library ("):
            line = re.sub(r'library \(\s*[^)]*\)', f"library ({top}_{corner}_{side})", line)
        if stripped.startswith("values("):
            fail(f"a table line outside a known table at line {number}")
        match = re.match(r'^(\w+)\s*\(', stripped)
        if match and match.group(1) in TABLES:
            # Gather the table to its closing brace
            depth = 0
            table = []
            while index < len(lines):
                table.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            if depth != 0:
                fail(f"the table at line {number} does not close")
            where = f"(pin {pin}, {timing_type}, line {number})"
            if pin is None or timing_type is None:
                fail(f"a table outside a timing group {where}")
            out.extend(move_table(table, pin, timing_type, side, moves, derates, used, where))
            # Add a constraint for an edge that the base model leaves out
            name = match.group(1)
            if name in ("rise_constraint", "fall_constraint") and timing_type in ("setup_rising", "hold_rising"):
                check = "setup" if timing_type == "setup_rising" else "hold"
                edge = name.split("_")[0]
                other = "fall" if edge == "rise" else "rise"
                if copied.get((pin, check, other)) == (pin, check, edge):
                    twin = [table[0].replace(name, f"{other}_constraint", 1)] + table[1:]
                    out.extend(move_table(twin, pin, timing_type, side, moves, derates, used, where))
            continue
        out.append(line)
        index += 1
    return "\n".join(out)


def main():
    if len(sys.argv) != 6:
        fail("usage: model_bounds.py BASE_LIB FLAT_PORTS BASE_PORTS CORNER OUT_DIR")
    base_lib, flat_ports, base_ports, corner, out_dir = sys.argv[1:]
    top = level.read(fail)["LEVEL_TOP"]
    if not os.path.isfile(base_lib):
        fail(f"{base_lib} does not exist")
    flat, derates = read_ports(flat_ports)
    base, _ = read_ports(base_ports)
    for side in ("early", "late"):
        if side not in derates:
            fail(f"{flat_ports} gives no {side} derate")
    moves, copied = differences(flat, base)
    with open(base_lib) as handle:
        base_text = handle.read()
    if "comment" not in base_text:
        fail(f"no library comment in {base_lib}")
    remarks = {
        "late": "Late timing model of {top} at the {corner} corner, functional mode, for setup"
                " (read_liberty -max). Clock-to-output delays are the latest, and setup and hold"
                " constraints the largest, of the routed block with its parasitics and the hand-off"
                " derates, plus {guard} ps, at the hand-off driving cell and load; the tables keep the"
                " underated slope of write_timing_model elsewhere. Keep the top's derate off this cell."
                " The SRAM macros have a typical Liberty view only, used at every corner.",
        "early": "Early timing model of {top} at the {corner} corner, functional mode, for hold"
                 " (read_liberty -min). Clock-to-output delays are the earliest, and setup and hold"
                 " constraints the largest, of the routed block with its parasitics and the hand-off"
                 " derates, less or plus {guard} ps, at the hand-off driving cell and load; the tables"
                 " keep the underated slope of write_timing_model elsewhere. Keep the top's derate off"
                 " this cell. The SRAM macros have a typical Liberty view only, used at every corner.",
    }
    os.makedirs(out_dir, exist_ok=True)
    used = set()
    for side in ("late", "early"):
        text = write_model(base_text, top, corner, side, moves, copied, derates, used)
        remark = remarks[side].format(top=top, corner=corner, guard=GUARD_PS)
        text, count = re.subn(r'\n  comment\s*:\s*"[^"]*";', f'\n  comment : "{remark}";', text, count=1)
        if count != 1:
            fail(f"no library comment attribute in {base_lib}")
        path = os.path.join(out_dir, f"{top}_{corner}_{side}.lib")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"Wrote {path}")
    unused = sorted(set(moves) - used)
    if unused:
        fail(f"{len(unused)} timed port edges have no arc in {base_lib}, first {' '.join(unused[0])}")
    largest = max(moves.items(), key=lambda item: abs(item[1]))
    print(f"Moved {len(moves)} port edges at {corner}, {len(copied)} of them by a copied table;"
          f" largest {largest[1]:+.2f} ps at {' '.join(largest[0])}")


if __name__ == "__main__":
    main()
