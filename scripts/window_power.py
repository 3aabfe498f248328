#!/usr/bin/env python3
# Power of the sustained chirp's windows
import csv
import json
import math
import os
import re
import subprocess
import sys
import time

import level


def fail(message):
    print(f"window_power: FAIL: {message}", flush=True)
    sys.exit(1)


# Take the configuration and folders of the level
# The runs lie beside the level's function checks, and the copies of the
# configuration beside its back-end scratch folder.
SETTINGS = level.read(fail)
CONFIG = SETTINGS["LEVEL_CONFIG"]
PREFIX = SETTINGS["LEVEL_PREFIX"]
BUILD_DIR = os.environ.get("BUILD_DIR", SETTINGS["LEVEL_BUILD"])
SIGNOFF_OUT = os.environ.get("SIGNOFF_OUT", SETTINGS["LEVEL_SIGNOFF"])
WINDOW_OUT = os.environ.get("WINDOW_OUT", SETTINGS["LEVEL_FUNCTION"].replace("/function", "/window_power"))
WINDOW_CONFIGS = os.environ.get("WINDOW_CONFIGS", os.path.join(os.path.dirname(SETTINGS["LEVEL_SCRATCH"]), "window_power"))
THREADS = os.environ.get("THREADS", "4")
SELECTED = os.environ.get("WINDOWS", "").split()
EXTRA = os.environ.get("EXTRA_WINDOWS", "").split()
COLLECT_ONLY = os.environ.get("COLLECT_ONLY", "") not in ("", "0")

# Chirp schedule, in core edges from the trigger edge T
# The render's end is its busy span on the RTL workload run (edges T + 4,162
# to T + 4,431), since the schedule bounds it only by the stage.
FIRST_STAGE_EDGE = 2
STAGE_CYCLES = 520
STAGES = 9
RENDER_START_EDGE = 4162
RENDER_END_EDGE = 4431
PERIOD_CYCLES = 5427
LAST_STAGE_END_EDGE = FIRST_STAGE_EDGE + STAGES * STAGE_CYCLES

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "internal_power_mw",
           "switching_power_mw", "leakage_power_mw", "workload_ns"]
UNITS = ["u_transform", "u_render_engine", "u_dac_streamer"]


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        return stream.read()


def figure(text, name, path):
    match = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    if not match:
        fail(f"{path} prints no FIGURE {name}")
    return float(match.group(1))


# Find the middle chirp of the sustained run in the whole sign-off run's bench log
def bench_chirp():
    log_path = os.path.join(SIGNOFF_OUT, "activity", "run.log")
    log = read_text(log_path)
    command = read_text(log_path + ".cmd")
    period = re.search(r"\+period_ns=(\S+)", command)
    if not period:
        fail(f"{log_path}.cmd gives no +period_ns")
    period_ns = float(period.group(1))
    if "+test=workload" not in command or not re.search(r"^BENCH PASS$", log, re.M):
        fail(f"{log_path} is not a passing workload run")
    triggers = {int(number): int(edge) for number, edge in re.findall(r"^chirp (\d+) T (\d+) ", log, re.M)}
    sustained = re.search(r"^BENCH sustained window: chirps (\d+) to (\d+),", log, re.M)
    if not triggers or not sustained:
        fail(f"{log_path} lists no chirps or no sustained window")
    middle = (int(sustained.group(1)) + int(sustained.group(2))) // 2
    if middle not in triggers or middle + 1 not in triggers:
        fail(f"{log_path} has no trigger for chirp {middle} and the next")
    trigger = triggers[middle]
    if triggers[middle + 1] - trigger != PERIOD_CYCLES:
        fail(f"chirp {middle} lasts {triggers[middle + 1] - trigger} cycles, not {PERIOD_CYCLES}")

    # Check that the bench's own peak window starts at the render of this chirp
    peak_start = figure(log, "peak_start_ns", log_path)
    if abs(rise_ns(trigger + RENDER_START_EDGE, period_ns) - peak_start) > 0.001:
        fail(f"peak_start_ns {peak_start} is not edge T + {RENDER_START_EDGE} of chirp {middle} (T {trigger})")

    # The sign-off window is the configuration's: a bench figure's name or a time
    start, end = (signoff_time(log, log_path, key) for key in ("from_ns", "to_ns"))
    return log_path, period_ns, middle, trigger, start, end


def signoff_time(log, log_path, key):
    values = re.findall(rf"^{key} = (.+)$", read_text(CONFIG), re.M)
    if len(values) != 1:
        fail(f"{CONFIG} should have one {key} line, not {len(values)}")
    value = values[0].strip()
    name = re.fullmatch(r'"(\w+)"', value)
    if name:
        return figure(log, name.group(1), log_path)
    try:
        return float(value)
    except ValueError:
        fail(f"cannot read {key} = {value} in {CONFIG}")


# Core edge n rises at (n + 0.5) periods, as in the bench
def rise_ns(edge, period_ns):
    return round((edge + 0.5) * period_ns, 3)


def windows(period_ns, trigger, start, end):
    rows = []
    for stage in range(STAGES):
        first = FIRST_STAGE_EDGE + stage * STAGE_CYCLES
        rows.append((f"stage{stage}", f"transform stage {stage}", first, first + STAGE_CYCLES))
    rows.append(("render", "render with stage 8", RENDER_START_EDGE, RENDER_END_EDGE))
    rows.append(("stream", "streaming alone", LAST_STAGE_END_EDGE, PERIOD_CYCLES + FIRST_STAGE_EDGE))
    rows.append(("period", "whole chirp period", FIRST_STAGE_EDGE, PERIOD_CYCLES + FIRST_STAGE_EDGE))

    # Add windows given as NAME:FIRST:LAST, in edges from T
    for extra in EXTRA:
        match = re.fullmatch(r"([A-Za-z]\w*):(\d+):(\d+)", extra)
        if not match or int(match.group(3)) <= int(match.group(2)):
            fail(f"cannot read the extra window '{extra}'; give NAME:FIRST:LAST in edges from T")
        rows.append((match.group(1), "extra window", int(match.group(2)), int(match.group(3))))
    if len({row[0] for row in rows}) != len(rows) or "signoff" in {row[0] for row in rows}:
        fail("window names must differ")
    table = []
    for name, what, first, last in rows:
        table.append(dict(name=name, what=what, first_edge=first, last_edge=last,
                          from_ns=rise_ns(trigger + first, period_ns), to_ns=rise_ns(trigger + last, period_ns)))

    # The sign-off window itself, by the bench's figures, unless a window above is the same
    same = [window for window in table if abs(window["from_ns"] - start) < 0.001 and abs(window["to_ns"] - end) < 0.001]
    if same:
        same[0]["what"] += ", the sign-off window"
        same[0]["signoff"] = True
    else:
        table.append(dict(name="signoff", what="sign-off window (bench figures)",
                          first_edge=round(start / period_ns - 0.5) - trigger,
                          last_edge=round(end / period_ns - 0.5) - trigger, from_ns=start, to_ns=end, signoff=True))
    return table


# Write a copy of the configuration that differs only in the window
def write_config(window):
    text = read_text(CONFIG)
    changed, count_from = re.subn(r"^from_ns = .*$", f"from_ns = {window['from_ns']}", text, flags=re.M)
    changed, count_to = re.subn(r"^to_ns = .*$", f"to_ns = {window['to_ns']}", changed, flags=re.M)
    if count_from != 1 or count_to != 1:
        fail(f"{CONFIG} should have one from_ns and one to_ns line, not {count_from} and {count_to}")
    folder = os.path.join(WINDOW_CONFIGS, window["name"])
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(CONFIG))
    with open(path, "w") as stream:
        stream.write(changed)
    return path


def run_window(window):
    config = write_config(window)
    out = os.path.join(WINDOW_OUT, window["name"])
    command = ["signoff", "run", config, "--only", "power", "-D", f"flow={BUILD_DIR}",
               "-j", THREADS, "--out", out]
    print(f"window_power: {window['name']}: {' '.join(command)}", flush=True)
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "signoff.log"), "w") as stream:
        stream.write(result.stdout)
    if result.returncode != 0 or not re.search(r"^PASS\s+power\b", result.stdout, re.M):
        print(result.stdout, flush=True)
        fail(f"{window['name']}: the power run did not pass (exit {result.returncode})")
    print(f"window_power: {window['name']}: done in {time.time() - started:.0f} s", flush=True)


# Read one window's figures and check its activity against the window
def collect(window, trigger, middle):
    out = os.path.join(WINDOW_OUT, window["name"])
    log = read_text(os.path.join(out, "signoff.log"))
    counted = re.search(r"activity is counted from (\S+) to (\S+) ns of the run's", log)
    if not counted:
        fail(f"{out}/signoff.log gives no counted window")
    for given, wanted in ((counted.group(1), window["from_ns"]), (counted.group(2), window["to_ns"])):
        if abs(float(given) - wanted) > 0.05:
            fail(f"{window['name']}: activity counted from {counted.group(1)} to {counted.group(2)} ns, "
                 f"not {window['from_ns']} to {window['to_ns']}")
    bench_log = os.path.join(out, "activity", "run.log")
    bench = read_text(bench_log)
    if not re.search(rf"^chirp {middle} T {trigger} ", bench, re.M) or not re.search(r"^BENCH PASS$", bench, re.M):
        fail(f"{bench_log} is not a passing run with chirp {middle} at T {trigger}")
    report_path = os.path.join(out, "report.json")
    try:
        with open(report_path) as stream:
            values = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {report_path} ({error})")
    row = dict(window)
    for name in FIGURES:
        if not isinstance(values.get(name), (int, float)) or not math.isfinite(values[name]):
            fail(f"{report_path} has no figure {name}")
        row[name] = values[name]
    if row["power_mw"] <= 0:
        fail(f"{report_path} gives {row['power_mw']} mW")

    # Sum the units' instances, below the wrapper of a derivative
    instances = os.path.join(out, "power", "instances.tsv")
    sums = dict.fromkeys(UNITS, 0.0)
    with open(instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or header[-1] != "total_w":
            fail(f"{instances} has an unexpected header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{instances}: cannot read '{line.strip()}'")
            unit = fields[0].removeprefix(PREFIX).split(".", 1)[0]
            if unit in sums:
                sums[unit] += float(fields[-1]) * 1000.0
    for unit in UNITS:
        row[unit + "_mw"] = sums[unit]
    row["activity"] = os.path.join(out, "activity", "activity.tcl")
    return row


def main():
    bench_log, period_ns, middle, trigger, start, end = bench_chirp()
    print(f"window_power: bench {bench_log}: chirp {middle} of the sustained run, T = edge {trigger}, "
          f"core period {period_ns} ns", flush=True)
    table = windows(period_ns, trigger, start, end)
    names = [window["name"] for window in table]
    unknown = [name for name in SELECTED if name not in names]
    if unknown:
        fail(f"unknown windows {' '.join(unknown)}; known: {' '.join(names)}")
    chosen = [window for window in table if not SELECTED or window["name"] in SELECTED]

    # Run the sign-off power check on each window
    if not COLLECT_ONLY:
        for window in chosen:
            run_window(window)

    # Collect the figures of every window that has a run
    rows = [collect(window, trigger, middle) for window in chosen]
    columns = ["name", "what", "first_edge", "last_edge", "from_ns", "to_ns", "signoff"] + FIGURES \
        + [unit + "_mw" for unit in UNITS] + ["activity"]
    table_path = os.path.join(WINDOW_OUT, "windows.csv")
    with open(table_path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    print(f"window_power: table {table_path}", flush=True)
    print(f"{'window':<8} {'edges from T':>14} {'from ns':>10} {'to ns':>10} {'mW':>7} {'macros':>7} "
          f"{'clock':>6} {'transform':>9} {'render':>6} {'stream':>6}")
    for row in rows:
        print(f"{row['name']:<8} {row['first_edge']:>6} to {row['last_edge']:<5} {row['from_ns']:>10.3f} "
              f"{row['to_ns']:>10.3f} {row['power_mw']:>7.2f} {row['macro_power_mw']:>7.2f} "
              f"{row['clock_power_mw']:>6.2f} {row['u_transform_mw']:>9.2f} {row['u_render_engine_mw']:>6.2f} "
              f"{row['u_dac_streamer_mw']:>6.2f}")

    # Check the sign-off window against the whole run, and name the highest
    for row in rows:
        if not row.get("signoff"):
            continue
        try:
            with open(os.path.join(SIGNOFF_OUT, "report.json")) as stream:
                whole = json.load(stream)["figures"].get("power_mw")
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the figures of {SIGNOFF_OUT}/report.json ({error})")
        if not isinstance(whole, (int, float)):
            fail(f"{SIGNOFF_OUT}/report.json has no power_mw")
        if abs(row["power_mw"] - whole) > 0.001 * whole:
            fail(f"the sign-off window ({row['name']}) gives {row['power_mw']:.3f} mW here and "
                 f"{whole:.3f} mW in {SIGNOFF_OUT}")
        print(f"window_power: the sign-off window ({row['name']}) agrees with {SIGNOFF_OUT} ({whole:.3f} mW)")
    stages = [row for row in rows if row["name"] in [f"stage{stage}" for stage in range(STAGES)]]
    if stages:
        top = max(stages, key=lambda row: row["power_mw"])
        print(f"window_power: highest stage: {top['name']} {top['power_mw']:.2f} mW")
        if len(stages) == STAGES and top["name"] != "stage8":
            print("window_power: stage 8 is NOT the highest transform stage")
    top = max(rows, key=lambda row: row["power_mw"])
    print(f"window_power: highest window: {top['name']} {top['power_mw']:.2f} mW "
          f"({top['from_ns']:.3f} to {top['to_ns']:.3f} ns)")


if __name__ == "__main__":
    main()
