#!/usr/bin/env python3
# Static drop at 1.25 times peak power
import csv
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import textwrap
import tomllib
import zlib

import numpy

import level


def fail(message):
    print(f"ir_report: FAIL: {message}", flush=True)
    sys.exit(1)


# Take the configuration and folders of the level
# A derivative's report and maps go to a folder of its own under runs/.
SETTINGS = level.read(fail)
CONFIG = os.environ.get("SIGNOFF_CONFIG", SETTINGS["LEVEL_CONFIG"])
SIGNOFF_OUT = os.environ.get("SIGNOFF_OUT", SETTINGS["LEVEL_SIGNOFF"])
BUILD_DIR = os.environ.get("BUILD_DIR", SETTINGS["LEVEL_BUILD"])
PLATFORM_DIR = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
RUNS = "runs" if SETTINGS["LEVEL"] == "nerite_rts" else os.path.join("runs", SETTINGS["LEVEL"])
REPORT = os.environ.get("IR_REPORT", os.path.join(RUNS, "ir_report.rst"))
PICTURES = os.environ.get("IR_PICTURES", os.path.dirname(REPORT) or ".")
SCALE = 1.25
LIMIT_PCT = float(os.environ.get("IR_LIMIT_PCT", "3.0"))
RAILS = ["VDD", "VSS"]
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PICTURE_WIDTH = 600


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return path


def read_text(path):
    with open(need_file(path)) as stream:
        return stream.read()


def need_figure(figures, name, where):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        fail(f"{where} has no figure {name}")
    return float(value)


# Read the sign-off run's report
def read_run():
    path = os.path.join(SIGNOFF_OUT, "report.json")
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {path} ({error})")
    for check in ("power", "ir", "placement"):
        if not isinstance(checks.get(check), dict) or checks[check].get("status") not in ("pass", "fail"):
            fail(f"{path}: the {check} check has no result")

    # Name the layout that the run read, and check that it is this build's
    layouts = [name for name in inputs if name.endswith("/6_final.odb")]
    if len(layouts) != 1:
        fail(f"{path} names no single final database among its inputs")
    layout = layouts[0]
    if os.path.normpath(os.path.dirname(layout)) != os.path.normpath(BUILD_DIR):
        fail(f"the sign-off run in {SIGNOFF_OUT} read {layout}, not a database of {BUILD_DIR}")
    digest = hashlib.sha256()
    with open(need_file(layout), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[layout]:
        fail(f"{layout} has changed since the sign-off run in {SIGNOFF_OUT}")

    # Power, its run, mode, corner and window
    power = checks["power"]
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    match = re.match(r"\S+ mW on the run (\S+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not match:
        fail(f"{path}: the power check gives no run, mode and corner")
    window = None
    for note in power.get("notes", []):
        window = window or re.match(r"activity is counted from (\S+) to (\S+) ns of the run's", note)
    if not window:
        fail(f"{path}: the power check gives no activity window")
    run = dict(
        layout=layout,
        power_mw=need_figure(figures, "power_mw", path),
        macro_mw=need_figure(figures, "macro_power_mw", path),
        ir_drop_mv=need_figure(figures, "ir_drop_mv", path),
        die_width=need_figure(figures, "die_width_um", path),
        die_height=need_figure(figures, "die_height_um", path),
        workload=match.group(1), mode=match.group(2), corner=match.group(3),
        from_ns=window.group(1), to_ns=window.group(2),
        activity=need_file(os.path.join(SIGNOFF_OUT, "activity", "activity.tcl")),
        ir_items={item["name"]: item["text"] for item in checks["ir"].get("items", [])},
    )
    for name in ("peak_start_ns", "peak_end_ns"):
        run[name] = figures.get("bench_" + name)
    return run


# Read a rail's supply and worst drop from the solver's log
def read_log(net):
    path = os.path.join(SIGNOFF_OUT, "ir", f"{net}.log")
    text = read_text(path)
    values = {}
    for key in ("Supply voltage", "Worstcase IR drop", "Total power"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if not match:
            fail(f"{path} gives no '{key}'")
        values[key] = float(match.group(1))
    return values


# Read every terminal of a rail from the solver's voltage file
def read_voltages(net):
    path = need_file(os.path.join(SIGNOFF_OUT, "ir", f"{net}.voltage.csv"))
    names = []
    numbers = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for line_number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER) or row[1] != net:
                fail(f"{path} line {line_number}: cannot read {','.join(row)!r}")
            try:
                numbers.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path} line {line_number}: cannot read {','.join(row)!r}")
            names.append((row[0].replace("\\", ""), row[2]))
    if not names:
        fail(f"{path} has no rows")
    table = numpy.array(numbers)
    if not numpy.all(numpy.isfinite(table)):
        fail(f"{path} holds a value that is not a number")
    return path, names, table


# Find the SRAM instances and the layer of their supply pins
def read_macros():
    try:
        with open(need_file(CONFIG), "rb") as stream:
            cells = [macro["name"] for macro in tomllib.load(stream)["macro"]]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read the macros of {CONFIG} ({error})")
    path = os.path.join(SIGNOFF_OUT, "power", "instances.tsv")
    instances = {}
    watts = {}
    with open(need_file(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path} has an unexpected header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: cannot read {line.strip()!r}")
            name = fields[0].replace("\\", "")
            try:
                watts[name] = float(fields[-1])
            except ValueError:
                fail(f"{path}: cannot read {line.strip()!r}")
            if fields[1] in cells:
                instances[name] = fields[1]
    if not instances:
        fail(f"{path} has no instance of {', '.join(cells)}")
    layers = {}
    for cell in set(instances.values()):
        lef = read_text(os.path.join(PLATFORM_DIR, "lef", f"{cell}.lef"))
        for net in RAILS:
            match = re.search(rf"PIN {net}\b.*?LAYER (\S+) ;", lef, re.S)
            if not match:
                fail(f"the LEF of {cell} has no {net} pin")
            layers[(cell, net)] = match.group(1)
    return instances, layers, watts


def percent(volts, supply):
    return 100.0 * volts / supply


# Colour a value from 0 to 1 along a dark blue, green and yellow scale
def colours(values):
    anchors = numpy.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
    position = numpy.clip(values, 0.0, 1.0) * (len(anchors) - 1)
    low = numpy.minimum(position.astype(int), len(anchors) - 2)
    fraction = (position - low)[..., None]
    return (anchors[low] * (1.0 - fraction) + anchors[low + 1] * fraction).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# Draw a rail's drop map, north up, with its bumps and its worst point
def draw(run, table, drops, full_scale, sources, worst):
    width = PICTURE_WIDTH
    height = round(width * run["die_height"] / run["die_width"])
    columns = numpy.clip((table[:, 0] / run["die_width"] * width).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (table[:, 1] / run["die_height"] * height).astype(int), 0, height - 1)
    peak = numpy.full((height, width), -1.0)
    numpy.maximum.at(peak, (rows, columns), drops)

    # Fill the pixel rows between one rail's cell rows from their neighbours
    for shift in (1, -1, 2, -2):
        moved = numpy.full_like(peak, -1.0)
        if shift > 0:
            moved[shift:] = peak[:-shift]
        else:
            moved[:shift] = peak[-shift:]
        empty = peak < 0
        peak[empty] = moved[empty]
    image = colours(peak / full_scale)
    image[peak < 0] = (96, 96, 96)

    # Mark the feed points and the worst point
    def place(x, y):
        return (min(height - 1, max(0, height - 1 - int(y / run["die_height"] * height))),
                min(width - 1, max(0, int(x / run["die_width"] * width))))
    for _, x, y in sources:
        row, column = place(x, y)
        image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = (255, 255, 255)
    row, column = place(*worst)
    for offset in range(-6, 7):
        for dr, dc in ((offset, 0), (0, offset)):
            if 0 <= row + dr < height and 0 <= column + dc < width:
                image[row + dr, column + dc] = (255, 0, 0)

    # Add the colour bar from 0 to full scale
    bar = numpy.full((22, width, 3), 255, numpy.uint8)
    bar[6:20, :] = colours(numpy.linspace(0.0, 1.0, width))[None, :, :]
    return numpy.concatenate([image, bar])


def main():
    run = read_run()
    instances, layers, watts = read_macros()
    with open(need_file(CONFIG), "rb") as stream:
        settings = tomllib.load(stream).get("power", {})
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    if not commit:
        fail("cannot read the commit")
    print(f"ir_report: sign-off results {SIGNOFF_OUT} of {run['layout']}, {run['power_mw']:.2f} mW "
          f"({run['workload']}, {run['mode']}, {run['corner']}), commit {commit}", flush=True)

    logs = {net: read_log(net) for net in RAILS}
    nominal = max(log["Supply voltage"] for log in logs.values())
    if nominal <= 0.0:
        fail("the solver's logs give no supply voltage")
    rails = {}
    for net, log in logs.items():
        supply = log["Supply voltage"]
        path, names, table = read_voltages(net)
        drops = table[:, 2] if supply == 0.0 else supply - table[:, 2]
        print(f"ir_report: {net}: {len(names)} terminals from {path}", flush=True)

        # Check the file against the solver's own worst drop and the check's item
        # Fill and tap cells share their neighbours' rail nodes, so of the
        # terminals at the worst voltage the one that draws most is named.
        tied = numpy.flatnonzero(drops >= drops.max())
        worst = int(max(tied, key=lambda index: watts.get(names[index][0], 0.0)))
        if abs(drops[worst] - log["Worstcase IR drop"]) > 0.005 * log["Worstcase IR drop"] + 1e-6:
            fail(f"{path} gives a worst drop of {drops[worst]:.6f} V, the solver's log {log['Worstcase IR drop']} V")
        item = run["ir_items"].get(f"drop/{net}")
        if not item or not any(names[index][0] in item.replace("\\", "") for index in tied):
            fail(f"the ir check's item for {net} ({item}) names no terminal at the file's worst drop")
        if abs(log["Total power"] * 1000.0 - run["power_mw"]) > 0.01 * run["power_mw"]:
            fail(f"the {net} solve used {log['Total power']} W, the power check {run['power_mw']:.3f} mW")

        # Find each SRAM supply pin
        pins = {}
        for index, (name, _) in enumerate(names):
            if name in instances:
                if name in pins:
                    fail(f"{path} has two rows for {name}")
                pins[name] = index
        missing = sorted(set(instances) - set(pins))
        if missing:
            fail(f"{path} has no SRAM supply pin of {', '.join(missing)}")
        sram = max(pins, key=lambda name: drops[pins[name]])
        rails[net] = dict(supply=nominal, table=table, drops=drops, names=names, worst=worst, pins=pins, sram=sram,
                          sources=settings.get("sources", {}).get(net, []))

    # Scale to 1.25 times the power and judge each figure
    misses = []
    lines = []
    for net, rail in rails.items():
        supply = rail["supply"]
        for label, index in (("worst", rail["worst"]), ("worst SRAM pin", rail["pins"][rail["sram"]])):
            scaled = SCALE * rail["drops"][index]
            name, layer = rail["names"][index]
            if name in instances:
                layer = layers[(instances[name], net)]
            x, y = rail["table"][index, :2]
            lines.append(f"{net} {label}: {1000 * scaled:.2f} mV, {percent(scaled, supply):.2f}% of {supply} V "
                         f"at {name}/{net} ({x:.3f}, {y:.3f}) {layer}")
            if percent(scaled, supply) > LIMIT_PCT:
                misses.append(f"{net} {label} {percent(scaled, supply):.2f}% is over {LIMIT_PCT}%")
    for line in lines:
        print(f"ir_report: {line}", flush=True)

    # Draw both rails on one scale
    full_scale = SCALE * max(rail["drops"][rail["worst"]] for rail in rails.values())
    pictures = {}
    for net, rail in rails.items():
        if not rail["sources"]:
            fail(f"{CONFIG} gives no power.sources for {net}")
        worst_at = tuple(rail["table"][rail["worst"], :2])
        pictures[net] = draw(run, rail["table"], SCALE * rail["drops"], full_scale, rail["sources"], worst_at)

    # Write the report
    os.makedirs(PICTURES, exist_ok=True)
    os.makedirs(os.path.dirname(REPORT) or ".", exist_ok=True)
    picture_paths = {}
    for net, image in pictures.items():
        picture_paths[net] = os.path.join(PICTURES, f"ir_{net}.png")
        write_png(picture_paths[net], image)
        print(f"ir_report: wrote {picture_paths[net]} ({image.shape[1]} x {image.shape[0]})", flush=True)
    with open(REPORT, "w") as stream:
        stream.write(rst(run, rails, instances, layers, settings, commit, full_scale, picture_paths))
    print(f"ir_report: wrote {REPORT}", flush=True)
    if misses:
        for miss in misses:
            print(f"ir_report: MISS {miss}")
        print(f"IR REPORT FAIL: {len(misses)} misses")
        sys.exit(1)
    print("IR REPORT PASS")


def rst(run, rails, instances, layers, settings, commit, full_scale, picture_paths):
    supply = rails[RAILS[0]]["supply"]
    window = f"{run['from_ns']} to {run['to_ns']} ns"
    if run.get("peak_start_ns") is not None:
        window += f" (the bench's {settings.get('from_ns')} to {settings.get('to_ns')})"
    text = []
    title = "Static drop at 1.25 times peak power"
    text += [title, "=" * len(title), ""]
    text += [
        f"These figures come from the static drop results of the whole sign-off run in {SIGNOFF_OUT}, on "
        f"the layout {run['layout']}, and were written by ``make ir-report`` (scripts/ir_report.py) at "
        f"commit {commit}. The sign-off power check measured {run['power_mw']:.2f} mW at {run['corner']} in "
        f"mode ``{run['mode']}`` on the bench run ``{run['workload']}``, with activity counted from "
        f"{window}. The activity file is {run['activity']}. The power includes "
        f"{run['macro_mw']:.2f} mW of the macros, the specification's SRAM figures, so it is an estimate.",
        "",
        f"The sign-off ir check solved each rail at that power, with the instances' currents as sinks and the "
        f"bump feed points of the configuration as ideal sources. A static solve is linear in the sink currents, "
        f"so the drop at 1.25 times the power ({SCALE * run['power_mw']:.2f} mW) is the solved drop multiplied "
        f"by 1.25. Every figure below is scaled that way. The limit is {LIMIT_PCT:g}% of {supply:g} V, "
        f"{10 * LIMIT_PCT * supply:.0f} mV. The generator stops with an error, and writes nothing, on a "
        f"missing file, an unreadable line or a missing figure (Power of the windows of one sustained chirp, "
        f"Seen to fail).",
        "",
    ]
    text += [".. list-table::", "   :header-rows: 1", ""]
    text += ["   * - rail", "     - worst drop", "     - where", "     - worst SRAM supply pin", "     - where"]
    for net, rail in rails.items():
        worst = rail["worst"]
        pin = rail["pins"][rail["sram"]]
        name, layer = rail["names"][worst]
        x, y = rail["table"][worst, :2]
        pin_x, pin_y = rail["table"][pin, :2]
        pin_layer = layers[(instances[rail["sram"]], net)]
        worst_mv = 1000 * SCALE * rail["drops"][worst]
        pin_mv = 1000 * SCALE * rail["drops"][pin]
        text += [
            f"   * - ``{net}``",
            f"     - {worst_mv:.2f} mV ({percent(worst_mv / 1000, supply):.2f}%)",
            f"     - ``{name}``, {layer}, ({x:.3f}, {y:.3f}) um",
            f"     - {pin_mv:.2f} mV ({percent(pin_mv / 1000, supply):.2f}%)",
            f"     - ``{rail['sram']}`` pin ``{net}``, {pin_layer}, ({pin_x:.3f}, {pin_y:.3f}) um",
        ]
    text += [""]
    text += [
        "The voltage files give one row for each instance's supply terminal, at the point where the solver "
        "joins it to the grid, and label every row with the lowest routing layer (M1). A standard cell's "
        "terminal is its M1 rail. For an SRAM the layer above is that of its supply pins in the macro's LEF.",
        "",
    ]

    # Every SRAM on both rails
    text += ["Drop at each SRAM supply pin, at 1.25 times the power:", ""]
    text += [".. list-table::", "   :header-rows: 1", ""]
    text += ["   * - instance", "     - macro"] + [f"     - ``{net}``" for net in rails]
    for name in sorted(instances):
        text += [f"   * - ``{name}``", f"     - ``{instances[name]}``"]
        for net, rail in rails.items():
            millivolts = 1000 * SCALE * rail["drops"][rail["pins"][name]]
            text += [f"     - {millivolts:.2f} mV"]
    text += [""]

    # Pictures
    text += [
        f"The maps show the worst drop of each rail's terminals within each pixel, from 0 (dark blue) to "
        f"{1000 * full_scale:.2f} mV (yellow) on both rails, with the colour bar below. North is up. White "
        f"dots are the rail's feed points, the red cross is its worst point, and grey areas have no terminal "
        f"(mostly the SRAM macros).",
        "",
    ]
    for net, path in picture_paths.items():
        text += [f".. figure:: {os.path.relpath(path, os.path.dirname(REPORT) or '.')}", "",
                 f"   ``{net}`` drop at 1.25 times peak power", ""]

    # Wrap the paragraphs, not the tables
    wrapped = [textwrap.fill(line, 76) if line and not line.startswith((" ", "..", "=")) else line for line in text]
    return "\n".join(wrapped)


if __name__ == "__main__":
    main()
