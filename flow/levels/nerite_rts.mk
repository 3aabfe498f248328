# nerite_rts, release 1.0.1

# Top, core instance and configuration
LEVEL_TOP = nerite_rts
LEVEL_PREFIX =
LEVEL_DESIGN = design.json
LEVEL_CONFIG = signoff/nerite_rts.toml

# Build folders
LEVEL_BUILD = build/flow
LEVEL_SCRATCH = build/backend
LEVEL_CHECKS = build/checks
LEVEL_SIGNOFF = build/signoff/nerite_rts
LEVEL_FUNCTION = build/signoff/function
LEVEL_HANDOFF = build/handoff
LEVEL_BENCH = build/tb

# Core outline in um, fixed at RTL freeze
# Pins, fence, macro band and bumps are placed from it by flow/floorplan.tcl
# and flow/pdn.tcl.
LEVEL_CORE_WIDTH = 228.798
LEVEL_CORE_HEIGHT = 152.820

# Power target of release 1.2 in mW: power_mw of the sign-off power check
# at TT on the sign-off window, 10% of the standard cells' share of
# release 1.1 below its figure (scripts/power_target.py)
LEVEL_POWER_TARGET_MW = 42.35
