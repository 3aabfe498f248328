# nerite_rts4, the four-channel derivative

# Top, core instance and configuration
LEVEL_TOP = nerite_rts4
LEVEL_PREFIX = u_core.
LEVEL_DESIGN = designs/nerite_rts4.json
LEVEL_CONFIG = signoff/nerite_rts4.toml

# Build folders
LEVEL_BUILD = build/nerite_rts4/flow
LEVEL_SCRATCH = build/nerite_rts4/backend
LEVEL_CHECKS = build/nerite_rts4/checks
LEVEL_SIGNOFF = build/signoff/nerite_rts4
LEVEL_FUNCTION = build/signoff/function_nerite_rts4
LEVEL_HANDOFF = build/nerite_rts4/handoff
LEVEL_BENCH = build/nerite_rts4/tb

# Core outline in um, fixed at the first global placement of the
# four-channel netlist (run first_pass_4ch): 52.3% utilization, 1.499:1
LEVEL_CORE_WIDTH = 237.222
LEVEL_CORE_HEIGHT = 158.220

# Power target of release 1.2 in mW: power_mw of the sign-off power check
# at TT on the sign-off window, 10% of the standard cells' share of
# release 1.1 below its figure (scripts/power_target.py)
LEVEL_POWER_TARGET_MW = 45.89
