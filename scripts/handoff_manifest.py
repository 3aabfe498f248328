#!/usr/bin/env python3
"""Write a level's hand-off manifest from its build.

Reads the final DEF (outline, rows, pins), the power grid stage's bump files
and the hand-off folder, and writes:

- MANIFEST_RST: outline, supply pins, bump array and the MD5 checksum and
  size of every file of the hand-off set;
- PINS_CSV: every signal pin with its direction, layer, centre and shape,
  in um from the die's south-west corner.

Usage: handoff_manifest.py LEVEL BUILD_DIR HANDOFF_DIR RUN COMMIT MANIFEST_RST PINS_CSV

Stops with an error on a missing file, an empty hand-off folder, a DEF line
in the PINS section that it cannot read, a pin count that differs from the
section's header, or a bump line that it cannot read.
"""
import csv
import hashlib
import os
import re
import sys


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_def(path):
    """Outline, core rows and pins of a DEF."""
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    units = die = None
    rows = []
    pins = []
    declared = None
    in_pins = False
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        fail(f"cannot read the die area: {text}")
                    die = numbers
                elif text.startswith("ROW "):
                    fields = text.split()
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    rows.append((int(fields[3]), int(fields[4]), int(fields[7]),
                                 int(fields[11]), int(fields[9])))
                elif re.match(r"^PINS \d+ ;$", text):
                    declared = int(text.split()[1])
                    in_pins = True
                continue
            if text == "END PINS":
                in_pins = False
                break
            match = re.match(r"^- (\S+) \+ NET (\S+)(.*)$", text)
            if match:
                name, rest = match.group(1), match.group(3)
                direction = re.search(r"\+ DIRECTION (\S+)", rest)
                use = re.search(r"\+ USE (\S+)", rest)
                if not direction or not use:
                    fail(f"pin {name} without direction or use: {text}")
                current = {"name": name, "direction": direction.group(1),
                           "use": use.group(1), "special": "+ SPECIAL" in rest,
                           "shapes": [], "place": None}
                pins.append(current)
                continue
            if current is None:
                fail(f"cannot read PINS line: {text}")
            if text == "+ PORT":
                continue
            match = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( ;)?$", text)
            if match:
                current["shapes"].append((match.group(1),) + tuple(int(match.group(i)) for i in range(2, 6)))
                continue
            match = re.match(r"^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$", text)
            if match:
                current["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
                continue
            fail(f"cannot read PINS line: {text}")
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if declared is None:
        fail(f"no PINS section in {path}")
    if in_pins:
        fail(f"PINS section of {path} does not end")
    if len(pins) != declared:
        fail(f"{len(pins)} pins read, the PINS header says {declared}")
    if not rows:
        fail(f"no ROW in {path}")
    return units, die, rows, pins


def read_bumps(path):
    if not os.path.isfile(path):
        fail(f"no bump file at {path}")
    bumps = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            fields = [f.strip() for f in line.split(",")]
            if len(fields) != 4:
                fail(f"cannot read bump line in {path}: {line.strip()}")
            try:
                bumps.append(tuple(float(f) for f in fields))
            except ValueError:
                fail(f"cannot read bump line in {path}: {line.strip()}")
    if not bumps:
        fail(f"no bump in {path}")
    return bumps


def main():
    if len(sys.argv) != 8:
        fail("usage: handoff_manifest.py LEVEL BUILD_DIR HANDOFF_DIR RUN COMMIT MANIFEST_RST PINS_CSV")
    level, build, handoff, run, commit, manifest, pins_csv = sys.argv[1:]
    units, die, rows, pins = read_def(os.path.join(build, "6_final.def"))
    um = lambda value: value / units

    # Core: the extent of the standard-cell rows
    core = [min(r[0] for r in rows), min(r[1] for r in rows), None, None]
    core[2] = max(r[0] + r[2] * r[3] for r in rows)
    row_ys = sorted({r[1] for r in rows})
    if len(row_ys) < 2:
        fail("fewer than two row heights")
    site_height = row_ys[1] - row_ys[0]
    core[3] = max(row_ys) + site_height

    bumps = {rail: read_bumps(os.path.join(build, f"bumps_{rail}.vsrc")) for rail in ("VDD", "VSS")}
    every = bumps["VDD"] + bumps["VSS"]
    xs = sorted({b[0] for b in every})
    ys = sorted({b[1] for b in every})
    origin = ((xs[0] + xs[-1]) / 2, (ys[0] + ys[-1]) / 2)

    if not os.path.isdir(handoff):
        fail(f"no hand-off folder at {handoff}")
    files = []
    for folder, _, names in os.walk(handoff):
        for name in names:
            path = os.path.join(folder, name)
            files.append((os.path.relpath(path, handoff), os.path.getsize(path), md5(path)))
    if not files:
        fail(f"hand-off folder {handoff} is empty")
    files.sort()

    signal = [p for p in pins if not p["special"]]
    supply = [p for p in pins if p["special"]]
    for pin in signal:
        if pin["place"] is None or len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has no placement or more than one shape")
    with open(pins_csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/handoff_manifest.py from the final DEF of run {run} "
                     f"(commit {commit}), level {level}; positions in um from the die's south-west corner\n")
        out = csv.writer(handle, lineterminator="\n")
        out.writerow(["pin", "direction", "layer", "x", "y", "width", "height"])
        for pin in signal:
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            x, y, orient = pin["place"]
            if orient != "N":
                fail(f"signal pin {pin['name']} has orientation {orient}")
            cx = x + (x0 + x1) / 2
            cy = y + (y0 + y1) / 2
            out.writerow([pin["name"], pin["direction"].lower(), layer, f"{um(cx):.3f}", f"{um(cy):.3f}",
                          f"{um(x1 - x0):.3f}", f"{um(y1 - y0):.3f}"])

    lines = []
    title = f"Hand-off manifest of ``{level}``, run ``{run}``"
    lines += [title, "=" * len(title), "",
              f"Generated by scripts/handoff_manifest.py from the final DEF, the power grid",
              f"stage's bump files and the hand-off folder of run ``{run}`` (commit {commit}).",
              "Positions are in um from the die's south-west corner.", "",
              "Outline", "-------", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - item", "     - south-west", "     - north-east", "     - width x height", "     - area",
              ]
    for name, box in (("die", die), ("core (rows)", core)):
        w, h = um(box[2] - box[0]), um(box[3] - box[1])
        lines += [f"   * - {name}", f"     - ({um(box[0]):.3f}, {um(box[1]):.3f})",
                  f"     - ({um(box[2]):.3f}, {um(box[3]):.3f})",
                  f"     - {w:.3f} x {h:.3f}", f"     - {w * h:,.1f} um2"]
    edges = {}
    for pin in signal:
        layer = pin["shapes"][0][0]
        x, y, _ = pin["place"]
        if x <= units:
            edge = "west"
        elif x >= die[2] - units:
            edge = "east"
        elif y >= die[3] - units:
            edge = "north"
        elif y <= units:
            edge = "south"
        else:
            fail(f"signal pin {pin['name']} is not on the die edge")
        edges.setdefault((edge, layer), []).append(pin)
    lines += ["", "Signal pins", "-----------", "",
              f"{len(signal)} signal pins, each listed with its centre in pins.csv beside",
              "this file (generated with it).", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - edge", "     - layer", "     - pins", "     - first", "     - last"]
    for (edge, layer), group in sorted(edges.items()):
        key = (lambda p: p["place"][1]) if edge in ("west", "east") else (lambda p: p["place"][0])
        group = sorted(group, key=key)
        def where(p):
            return f"``{p['name']}`` at {um(key(p)):.3f}"
        lines += [f"   * - {edge}", f"     - {layer}", f"     - {len(group)}",
                  f"     - {where(group[0])}", f"     - {where(group[-1])}"]
    lines += ["", "Supply pins", "-----------", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - pin", "     - use", "     - layers", "     - shapes"]
    for pin in supply:
        layers = sorted({s[0] for s in pin["shapes"]})
        lines += [f"   * - ``{pin['name']}``", f"     - {pin['use'].lower()}",
                  f"     - {', '.join(layers)}", f"     - {len(pin['shapes'])}"]
    lines += ["", "Bumps", "-----", "",
              f"Bump array origin (the middle of the array): ({origin[0]:.3f}, {origin[1]:.3f}).",
              f"Die centre: ({um(die[0] + die[2]) / 2:.3f}, {um(die[1] + die[3]) / 2:.3f}).", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - rail", "     - x", "     - y", "     - pad size", "     - source voltage"]
    for rail in ("VDD", "VSS"):
        for x, y, size, volts in sorted(bumps[rail], key=lambda b: (b[1], b[0])):
            lines += [f"   * - ``{rail}``", f"     - {x:.3f}", f"     - {y:.3f}",
                      f"     - {size:.1f} um", f"     - {volts:.2f} V"]
    lines += ["", "Hand-off set", "------------", "",
              f"{len(files)} files, {sum(f[1] for f in files):,} bytes.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - file", "     - bytes", "     - MD5"]
    for name, size, digest in files:
        lines += [f"   * - {name}", f"     - {size:,}", f"     - ``{digest}``"]
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {level}: {len(signal)} signal pins, {len(supply)} supply pins, "
          f"{len(every)} bumps, {len(files)} hand-off files")


if __name__ == "__main__":
    main()
