#!/usr/bin/env python3
# Level settings
#
# Usage: scripts/level.py KEY, or import it and call read(fail)
import os
import re
import sys

# Keys that every settings file must give
KEYS = ("LEVEL_TOP", "LEVEL_PREFIX", "LEVEL_DESIGN", "LEVEL_CONFIG", "LEVEL_BUILD", "LEVEL_SCRATCH",
        "LEVEL_CHECKS", "LEVEL_SIGNOFF", "LEVEL_FUNCTION", "LEVEL_HANDOFF", "LEVEL_CORE_WIDTH",
        "LEVEL_CORE_HEIGHT")


def read(fail):
    """Return the settings of the level in env LEVEL (default nerite_rts), with LEVEL itself."""
    name = os.environ.get("LEVEL") or "nerite_rts"
    path = os.path.join("flow", "levels", f"{name}.mk")
    if not os.path.isfile(path):
        fail(f"no settings file {path} for level '{name}'")
    settings = {"LEVEL": name}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(LEVEL_[A-Z_]+)\s*=\s*(.*)", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            settings[match.group(1)] = match.group(2).strip()
    for key in KEYS:
        if key not in settings:
            fail(f"{path} sets no {key}")
    return settings


def stop(message):
    print(f"level: {message}", file=sys.stderr)
    sys.exit(1)


# Print one setting for a shell script
if __name__ == "__main__":
    if len(sys.argv) != 2:
        stop("give one key, such as LEVEL_TOP")
    settings = read(stop)
    if sys.argv[1] not in settings:
        stop(f"no setting {sys.argv[1]}")
    print(settings[sys.argv[1]])
