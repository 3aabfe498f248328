#!/usr/bin/env python3
"""Change of hold slack from one stage's estimate to the routed layout.

Usage: scripts/hold_margin.py ESTIMATE ROUTED [NEAR_PS]

Each file is scripts/hold_endpoints.tcl's output (endpoint, SS slack, FF
slack in ps). For every endpoint in both files whose estimated slack at a
corner lies within NEAR_PS (default 40) of zero, the change is the routed
slack less the estimate. Repair between the two stages only raises slack,
so the losses are those of the estimate; the margin that covers them is
the largest loss, printed with the percentiles of the change. Hold binds
at FF; at SS fewer than 100 endpoints lie near zero, and SS is then only
counted. Fails on a missing or unparsed file and on fewer than 100
endpoints compared at FF.
"""
import sys


def fail(message):
    print(f"hold_margin: FAIL: {message}")
    sys.exit(1)


def read(path):
    slacks = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                parts = line.split()
                if len(parts) != 3:
                    fail(f"{path} line {number}: unparsed '{line.strip()}'")
                values = []
                for text in parts[1:]:
                    if text == "-":
                        values.append(None)
                        continue
                    try:
                        values.append(float(text))
                    except ValueError:
                        fail(f"{path} line {number}: unparsed '{line.strip()}'")
                slacks[parts[0]] = values
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


if len(sys.argv) not in (3, 4):
    fail("usage: hold_margin.py ESTIMATE ROUTED [NEAR_PS]")
estimate = read(sys.argv[1])
routed = read(sys.argv[2])
near = float(sys.argv[3]) if len(sys.argv) == 4 else 40.0
for index, corner in enumerate(("SS", "FF")):
    changes = []
    for pin, values in estimate.items():
        before = values[index]
        if before is None or abs(before) > near or pin not in routed:
            continue
        after = routed[pin][index]
        if after is None:
            # out of the routed file's window: it gained more than the window
            continue
        changes.append((after - before, pin, before, after))
    if corner == "SS" and len(changes) < 100:
        # hold binds at FF: SS has few endpoints near zero, printed only
        print(f"Hold change at SS: {len(changes)} endpoints within {near:.0f} ps of zero in the estimate, too few to judge")
        continue
    if len(changes) < 100:
        fail(f"only {len(changes)} endpoints compared at {corner}")
    changes.sort()
    def percentile(share):
        return changes[min(len(changes) - 1, int(share * len(changes)))][0]
    worst = changes[0]
    print(f"Hold change at {corner}, {len(changes)} endpoints within {near:.0f} ps of zero in the estimate: "
          f"worst {worst[0]:+.1f} ps ({worst[1]}: {worst[2]:+.1f} to {worst[3]:+.1f}), "
          f"0.1% {percentile(0.001):+.1f}, 1% {percentile(0.01):+.1f}, median {percentile(0.5):+.1f} ps")
    losses = sum(1 for change in changes if change[0] < 0)
    print(f"Hold loss at {corner}: {losses} endpoints lost slack; margin to cover the worst loss {max(0.0, -worst[0]):.1f} ps")
