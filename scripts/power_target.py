#!/usr/bin/env python3
# Power target of release 1.2
#
# Reads power_mw from the level's sign-off report and fails above the
# level's LEVEL_POWER_TARGET_MW (the specification's power-recovery target:
# release 1.1's power less 10% of the standard cells' share). Where the
# target is missed and tb/pending lists the row power_target_LEVEL, with a
# reason of three words or more, the miss is printed as open and the check
# exits 0; a row under a met target fails, since it must then be removed.
#
# Environment: LEVEL (default nerite_rts), SIGNOFF_OUT (default the level's
# sign-off folder), PENDING (default tb/pending).
import json
import os
import re
import sys

import level


def fail(message):
    print(f"power_target: FAIL: {message}", flush=True)
    sys.exit(1)


SETTINGS = level.read(fail)
NAME = SETTINGS["LEVEL"]
SIGNOFF_OUT = os.environ.get("SIGNOFF_OUT") or SETTINGS["LEVEL_SIGNOFF"]
PENDING = os.environ.get("PENDING") or os.path.join("tb", "pending")
KEY = f"power_target_{NAME}"

target_text = SETTINGS.get("LEVEL_POWER_TARGET_MW")
if target_text is None:
    fail(f"flow/levels/{NAME}.mk sets no LEVEL_POWER_TARGET_MW")
try:
    target = float(target_text)
except ValueError:
    fail(f"cannot read LEVEL_POWER_TARGET_MW '{target_text}'")

# Read the sign-off report: its verdict must name this level, and its
# figures must hold power_mw from a power check that ran
report_path = os.path.join(SIGNOFF_OUT, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} does not exist")
try:
    with open(report_path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")
if not isinstance(report, dict):
    fail(f"{report_path} holds no report object")
figures = report.get("figures")
if not isinstance(figures, dict):
    fail(f"{report_path} has no figures")
if "power_mw" not in figures:
    fail(f"{report_path} has no figure power_mw: the power check did not run")
power = figures["power_mw"]
if isinstance(power, bool) or not isinstance(power, (int, float)):
    fail(f"power_mw in {report_path} is not a number: {power!r}")
if not 0.0 < power < 1000.0:
    fail(f"power_mw {power} in {report_path} is out of range")

# Read the pending list: every row is KEY REASON
row = None
if os.path.exists(PENDING):
    with open(PENDING) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if parts[0] != KEY:
                continue
            reason = parts[1] if len(parts) > 1 else ""
            if len(re.findall(r"\S+", reason)) < 3:
                fail(f"{PENDING} line {number}: the row {KEY} needs a reason of three words or more")
            row = reason

line = f"Power target {NAME}: power_mw {power:.2f} mW against at most {target:.2f} mW"
if power <= target:
    if row is not None:
        fail(f"{line}, met, but {PENDING} still lists {KEY}: remove the row")
    print(f"{line}: PASS ({target - power:.2f} mW below)")
    sys.exit(0)
if row is not None:
    print(f"{line}: OPEN, {power - target:.2f} mW over, listed in {PENDING}: {row}")
    sys.exit(0)
fail(f"{line}: {power - target:.2f} mW over")
