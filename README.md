# Nerite-RTS

Nerite-RTS is the signal path of a radar sensor tester. It takes scene lists
and configuration from a host over a 64-bit AXI4-Stream port, renders every
target of the scene into a 512-bin range spectrum for each receive channel,
turns each chirp's spectrum into 512 baseband samples with an in-place
inverse FFT, and streams one 128-bit word per sample to the DAC lane tiles at
100 MS/s. A chirp trigger starts each chirp. The block is one flat ASAP7
design, `nerite_rts`, with a 1.06 GHz core clock, three receive channels,
about 48,000 synthesized cells and ten SRAM macros. Its four-channel
derivative `nerite_rts4` wraps the same RTL at four channels (about 58,000
cells) on a die of its own, with the same ports, clocks and targets.

![Final layout of run release_1_1_3ch: SRAM macros and standard cells by unit](runs/layout.png)

The picture shows the final layout of `nerite_rts` in run
`release_1_1_3ch` (release 1.1), drawn from its DEF by
scripts/layout_picture.py without the
wiring: the eight 256x128 banks along the south edge with their pin edges,
the two scene tables in the north-west, the cells coloured by unit (the
butterfly lanes above the bank band, the render engine in the west, the
streamer in the east) and the fence of the DAC output stage along the east
edge, whose registers stand level with their pins.

## Status

Release 1.2, power recovery at both levels, is **not signed off**. Its
changes stand at commit 5e15837 (runs/power_recovery.rst): a clock tree
of sized buffers (BUFx4 leaves, one size a level above them), the tree
judged afresh in the clock-tree stage, hold repair with the kit's delay
cells at margins derived from the measured loss, the locked testbench and
an own power-target check. A candidate build of each level from a fresh
clone of that commit gave:

- `nerite_rts` (run `rc2_3ch`): `power_mw` 41.37 mW against the target of
  42.35 (release 1.1: 44.65), setup +13.4 ps at SS, hold +4.65 ps at FF;
  the sign-off tool passed 29 checks and failed only the record check on
  the new power, as it must until the figures are recorded. The own clock
  check **fails**: one net of the render's tree, routed 102.7 um where
  its estimate saw far less, reads 65.7 ps at SS at six leaf buffers,
  over the 57 ps asked and the 60 ps limit.
- `nerite_rts4` (run `rc2_4ch`, sign-off run with `--record`):
  `SIGNOFF PASS nerite_rts4: 29 passed`, `power_mw` 45.65 mW against the
  target of 45.89 (release 1.1: 48.60), setup +16.2 ps at SS, hold
  +11.8 ps at FF, every own check passed, worst clock-tree pin 49.8 ps at
  SS (release 1.1: 58.8 ps).

A fix for that net on the routed layout (neither the placement nor the
global-route estimate saw its length, and a stronger driver alone reached
58.5 ps), the recorded figures and the release runs are open.
Until then release 1.1 below is the signed-off state. `make ci` on a
clean clone of commit 5e15837, through `.ci/run` with its package
installs and an empty home folder, passed in 20.1 minutes.

Release 1.1 is commit dcb9367, and both levels are **signed off**
(doc/release_notes.rst). For each level a fresh clone of that commit, in
a folder of its own with the locked limits beside it and empty build and
home folders, ran `make signoff THREADS=8` as one command, one level
after the other (runs/clean_rebuild.rst):

- `nerite_rts`, run `release_1_1_3ch` (1 h 39 min): `SIGNOFF PASS
  nerite_rts: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels` (lock 2 of 2, goals 5 of 5 items, record 22 of 22), own checks
  passed, hand-off set built and read back. Final DEF md5 a118c445...,
  byte-identical to the build of the same scripts in the project's
  checkout (run `tree_slew_3ch`).
- `nerite_rts4`, run `release_1_1_4ch` (1 h 59 min): `SIGNOFF PASS
  nerite_rts4: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels` (lock 2 of 2, its four goals in 5 of 5 items with the die area
  39,260.2 um2, record 22 of 22), own checks passed, hand-off set built
  and read back. Final DEF md5 f4e05135..., byte-identical to run
  `tree_slew_4ch`'s.

On each build, `signoff run signoff/LEVEL.toml -D flow=BUILD --record`
passed and left runs/signoff.csv unchanged, and `signoff run ...
--release` printed `SIGNOFF PASS` with 30 checks passed, its report
marked as a release with no check unrun. Its pending list was empty. The
RTL is frozen at commit 1f481c7; both outlines are fixed and locked
goals. Each level's outline, pins, bumps and the checksum of every
hand-off file are in its hand-off manifest (runs/handoff_manifest.rst,
runs/nerite_rts4/handoff_manifest.rst).

Release 1.1 rebuilds the clock tree so that every pin of it meets 60 ps
of slew, not only the clock pins (runs/clock_tree_slew.rst): a fanout
limit of 8 for the tree builder, a buffered and repeated wire at each
clock port, a buffer halfway to far loads, and repeated SRAM feeds taken
near the macros. The own clock check fails on any clock-net pin over
60 ps; it fails on release 1.0.1's layout (136.8 ps at an inner pin). This
changes `nerite_rts`'s clock tree and routing, so release 1.1 signs it
off again; its netlist and global placement stay those of release 1.0.1,
which `make release-check` proves in continuous integration. Before the
clock-tree change, the level settings built a clock-tree database
byte-identical to release 1.0.1's (run `tree_compare_1_0_1`,
runs/release_tree_compare.rst). `nerite_rts4`'s sign-off power window is
the first 269 cycles of transform stage 5, its chirp's highest; `make
check-gates` holds every clock gate and scene-table read of both levels
to the specification's idle times; the lanes' order is left to the
placer, with the reason in the specification (runs/lane_order.rst).

Release 1.0.1 (commit 4c00871, run `clean_rebuild_3`) and release 1.0
(commit 99c65b0) stay described in the release notes. Release 1.0.1's
layout fails the project's clock check as it now stands (42 inner pins
of its tree over 60 ps at SS), which release 1.1 mends.

Both levels' builds repeat bit for bit: the release clones synthesized
the same netlists as the project's checkout and wrote the same final
DEFs. Continuous integration runs both levels' function checks, the
clock-gate check, their flow through global placement and their early
sign-off checks side by side, with synthesis again in a second folder
and the release checksums for `nerite_rts`; it does not rebuild the
layout.

### Four-channel derivative

`nerite_rts4` wraps the same RTL at four receive channels (57,778
synthesized cells) on a die of its own (241.542 x 162.540 um, core
237.222 x 158.220 um), with the same ports in the same order on the same
edges but its own pin positions and bump origin (doc/integration.rst,
Four-channel level). Its layout in run `release_1_1_4ch`, with each
butterfly lane shaded apart, is runs/nerite_rts4/layout.png.

## Targets and results

The figures are from runs `release_1_1_3ch` and `release_1_1_4ch`
(commit dcb9367), each from its sign-off run unless the row names another
source. The specification's outline rule (about 3:2, 52%) was fixed for
`nerite_rts` at RTL freeze and for `nerite_rts4` at its first global
placement.

| target | specification | `nerite_rts`, release 1.1 | `nerite_rts4`, release 1.1 |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, 28 ps setup uncertainty, 5% derates | setup slack +16.2 ps at SS, +73.9 ps at TT, +101.1 ps at FF | +14.0 ps at SS, +96.3 ps at TT, +129.6 ps at FF |
| hold at SS, TT and FF | 8 ps uncertainty | +33.3 ps at SS, +22.4 ps at TT, +11.7 ps at FF | +19.0 ps at SS, +10.8 ps at TT, +2.5 ps at FF |
| host clock | 2,560 ps, asynchronous | met in the same run (slack check, 42 items) | met (slack check, 42 items) |
| scan shift | 10 ns | setup +3,184 ps, hold +11.7 ps (worst corner) | setup +3,184 ps, hold +2.5 ps (worst corner) |
| DAC stream in and out, trigger, host stream | 613, 377 and 1,150 ps outside | budgets from the mean clock arrival; sdc and slack checks pass; port registers within 19.4 ps of the mean at SS (limit 47.2 ps) | the same; port registers within 29.4 ps of the mean |
| clock slew at every clock-tree pin | 60 ps at every pin, corner and mode | 23.3 ps at TT at the clock pins (sign-off); at every pin, own check: 47.3 ps at SS, 38.9 ps at FF, both modes | 28.9 ps at TT (sign-off); own check: 58.8 ps at SS, 49.5 ps at FF |
| SLVT share | at most 25% of cells | 5.1% of final cells (2,741 of 53,298), 4.7% at global placement (own check) | 5.6% of final cells (3,651 of 64,631), 5.1% at global placement (own check) |
| outline and utilization | about 3:2, 52% | core 228.798 x 152.820 um (1.497:1), die 233.118 x 157.140 um = 36,632.2 um2 (locked goal); 52.1% at global placement, 53.7% final | core 237.222 x 158.220 um (1.499:1), die 241.542 x 162.540 um = 39,260.2 um2 (locked goal); 52.3% at global placement, 54.0% final |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, 0 router violations, DRC and LVS pass | the same |
| static IR drop per rail at 1.25 times peak power | at most 3% | VDD 1.22%, VSS 1.20%, worst SRAM supply pin 0.60% (own check, runs/ir_report.rst); 0.98% at the peak power itself (limit 2.4%) | VDD 1.12%, VSS 1.21%, worst SRAM supply pin 0.47% (own check, runs/nerite_rts4/ir_report.rst); 0.97% at the peak power itself |
| peak power | on the sustained 64-target run | 44.65 mW at TT on the render window (8.06 mW of it the clock, 21.62 mW the SRAMs' specified figures), the highest of the chirp's windows (runs/window_power.rst) | 48.60 mW at TT on the first half of transform stage 5 (7.33 mW clock, 21.52 mW SRAM), its highest window when the windows were compared in run `first_pass_4ch` (runs/first_pass_4ch.rst) |
| DAC rate, sustained workload | 100 MS/s | 100.05 MS/s (bench) | 100.05 MS/s (bench) |
| trigger to first sample | at most 6 cycles, constant | 4 cycles in every paced chirp of every run (bench) | 4 cycles in every paced chirp |
| lane loop, read to write-back | at most 8 cycles | 7 cycles, checked by an assertion in every bench run | the same |
| cells | about 50,000 (estimate) | 47,358 synthesized; 53,298 final with taps, tree and repair | 57,778 synthesized; 64,631 final |
| coverage | 90% of lines and branches | 99.85% of lines, 99.67% of branches | 99.85% of lines, 99.67% of branches |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | 86.7% (26 of 30), 100% (20 of 20) |

Figures that rest on the SRAM macros' abstract views or on their
typical-only Liberty view (SRAM timing with a 10% derate, SRAM power, the
drop at their pins) are estimates.

## What is open

Nothing is open at sign-off for either level: the pending list,
tb/pending, is empty.
Release 1.2 is open: its candidate of `nerite_rts` fails the own clock
check at one routed net (65.7 ps at SS), its figures are not recorded,
its release runs and its window-power measurement have not run, and
`nerite_rts4` meets the power target by 0.24 mW only
(runs/power_recovery.rst, Not run or not met).

These weak spots and limits of release 1.1 stay (doc/release_notes.rst, Known
limitations):

- `nerite_rts4`'s worst clock-tree pin, the render's clock gate, has
  1.2 ps to the 60 ps limit, and its hold at FF 2.5 ps (`chirp_trigger`
  to the trigger's first register); both pass, with little margin.
- The new tree costs power: about 3 mW at TT in each level
  (runs/clock_tree_slew.rst).
- Typical-only SRAM views; timing models that are exact only at the
  hand-off's driving cell and load (up to 5.8 ps optimistic with a slower
  clock-port driver, on the release 1.0 layout); drop figures valid for
  the described bump array only.
- Setup margin at SS is 16.2 ps (`nerite_rts`) and 14.0 ps
  (`nerite_rts4`), set by the DAC ready input's paths to the DAC output
  registers.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is:

    make ci THREADS=4

It first compares the locked files (`signoff lock`: the limits of both
levels and the pending list tb/pending, against the locked copies where
they are present beside the checkout). It then runs both levels side by side, each in its own folders (`make ci-level
LEVEL=nerite_rts4` in the background, its log in build/ci). For each level
it runs the sign-off tool's function checks (lock, design, bench, coverage
and mutants), the project's clock-gate check on the RTL (`make
check-gates`), the reset-reach check on the RTL (`make check-reset-reach`,
and for `nerite_rts` its cases, `make test-reset-reach`), the flow from synthesis through global placement with the
floorplan and scan check, and the sign-off tool's early check on the placed
database, and checks that the level's netlist and global placement are
still those of release 1.2 (`make release-check`, against the checksums
in flow/release_1_2_LEVEL.md5, which `scripts/release_check.sh --write`
recorded; both levels' netlists and placements are those of release
1.1). For `nerite_rts` it also synthesizes again in a second folder
under /tmp and compares the two netlists byte for byte (`make
synth-repeat`). .ci/run first installs make, gzip and
util-linux from Debian and NumPy from PyPI (requirements.txt). On clean
clones with an empty home folder it passed in 19.0 minutes on 4 threads a
level (commit 85322a4) and in 20.7 minutes (commit f1bee77), each time
beside a detailed routing run. With the clock-gate check added, `make ci
THREADS=4` on a clean clone of commit e0cc089 with an empty home folder
and a bare environment passed in 19.5 minutes (without .ci/run's package
installs, which were already in place), and on a clean clone of commit
ba85a41 the same way in 17.2 minutes, beside the release runs' `--record`
and `--release` on 4 threads (runs/clean_rebuild.rst). `.ci/run` itself,
with its package installs, passed on a clean clone of commit 30d83b9 with
an empty home folder and a bare environment in 23.9 minutes.

The full build, sign-off and hand-off run outside continuous integration:

    make signoff THREADS=8
    make signoff THREADS=8 LEVEL=nerite_rts4

The first builds `nerite_rts` in build/flow, the second the four-channel
derivative `nerite_rts4` in build/nerite_rts4/flow, both with the flow of
the release 1.2 candidate, which is not signed off (Status). The same two
commands on a clean clone of commit dcb9367 rebuild the signed-off views
of release 1.1. Run them one after the
other, because detailed routing of one level takes most of the machine's
memory. Each builds every stage, runs every check of `signoff run` with the
level's configuration (signoff/nerite_rts.toml or signoff/nerite_rts4.toml)
on its build folder, then the project's own checks (`make own-checks`),
then collects and reads back the hand-off set (`make handoff`). It fails if
any of the three fails. Every target below takes `LEVEL=nerite_rts4`, and
flow/levels/LEVEL.mk holds every value that differs between the levels. Run
`release_1_1_3ch` took 1 h 39 min on 8 threads, 46 minutes of it in
routing, and `release_1_1_4ch` 1 h 59 min, 59 minutes of it in routing; detailed routing needs
about 24 GB of memory for `nerite_rts` and 29 GB for `nerite_rts4`.

| target | result |
|---|---|
| `make synth` | netlist build/flow/1_synth.v, on one thread with address randomization off, sorted after `splitnets` |
| `make synth-repeat` | synthesis again in /tmp/nerite-synth-repeat/second-folder, compared byte for byte (part of `make ci`) |
| `make release-check` | md5 of the level's 1_synth.v and of its placed cells against release 1.2 (part of `make ci` for both levels) |
| `make floorplan pdn scan place` | checkpoints build/flow/1_floorplan.odb to 4_place.odb |
| `make cts route eco clock-eco finish` | checkpoints 5_cts.odb, 7_route.odb, 7_eco.odb, 7_clock.odb (the clock step on the routed layout) and 6_final.odb |
| `make gds` | build/flow/6_final.gds |
| `make views` | LEF abstract, a base Liberty model per corner (each in its own session, not handed off), a resolved SDC per mode |
| `make handoff` | GDS, LEF, SDC, netlist, SPEF, drop results and report, power run and activity in build/handoff, then `make model-compare` and `make handoff-check` |
| `make handoff-check` | each hand-off SDC read in OpenSTA with the netlist and SPEF at every corner, against the sign-off slack |
| `make model-compare` | the late and early Liberty models of each corner written into build/handoff, and timed against flat timing per port, edge and corner (fails on any optimistic edge or on more than 10 ps of pessimism) |
| `make own-checks` | scan shift through every chain, reset unknown-state simulation, reset reach, clock gates against their idle times, the power target, project figures (clock slew judged at every pin of every clock net) |
| `make check-reset-reach` | no register without a reset sees an asynchronous reset, on the level's RTL mapped to gates (part of `make ci` and `make own-checks`); `make test-reset-reach` runs it on its cases in tests/cases/reset_reach |
| `make check-power` | `power_mw` of the level's sign-off report against its release 1.2 target (LEVEL_POWER_TARGET_MW in flow/levels/LEVEL.mk); open, not failed, only where tb/pending lists `power_target_LEVEL` with its reason (part of `make own-checks`) |
| `make check-gates` | every clock gate and scene-table read against the times in the specification, Clock gates, on the RTL (part of `make ci`) |
| `make ir-report` | drop at 1.25 times peak power per rail and at the SRAM pins, with drop maps |
| `make window-power` | power of each window of a sustained chirp, by the sign-off power check |
| `make power-sources` | the bump feed points of the sign-off configuration |
| `tb/run_bench.sh` | the testbench runs alone; `LEVEL=nerite_rts4` runs it on the four-channel level |
| `python3 model/make_cases.py` | writes the test cases in tests/cases/; `--channels 4` writes those of the four-channel level in tests/cases/channels4/ |

The layout picture is drawn by
`klayout -zz -r scripts/layout_picture.py -rd def=build/flow/6_final.def -rd out=runs/layout.png`;
that of `nerite_rts4` by the same command with `LEVEL=nerite_rts4` in the
environment, its own DEF and `-rd lanes=1`, which shades each lane apart.
The folders named in the table are those of `nerite_rts`; with
`LEVEL=nerite_rts4` they lie under build/nerite_rts4 (hand-off in
build/nerite_rts4/handoff, drop report in runs/nerite_rts4/).

`THREADS` sets the thread count of every stage (default 8); placement of
one netlist came out the same at 4 and 8 threads. `BUILD_DIR` builds in
another folder (the sign-off run then takes `-D flow=` the same folder).

You need these installed tools: `signoff` (the project's sign-off, which
judges every check named in signoff/nerite_rts.toml and
signoff/nerite_rts4.toml), Yosys with
read_slang, OpenROAD with OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, setarch (util-linux), and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. The project's own checks stand
in only where the sign-off tool measures nothing: the scan shift, the reset
unknown-state simulation, the reach of the asynchronous resets into
registers without a reset, the clock gates against their idle times, the
drop at 1.25 times peak power per rail and at the SRAM pins, the SLVT
share, and clock insertion, skew and slew per clock, mode and corner, the
slew at every pin of the clock tree (runs/own_checks.rst).

## Documents

- doc/specification.rst: the implementation plan as a specification, with
  the floorplan, clocking, budgets and verification plan
- doc/interface.rst: ports, packets, registers, timing and arithmetic, bit
  for bit
- doc/design_review.rst: the plan review's findings and what covers them
- doc/integration.rst: notes for chip integration
- doc/release_notes.rst: releases 1.1, 1.0.1 and 1.0, their hand-off sets
  and known limitations
- runs/: the run table (runs.csv) and a record of each run that decided
  something; runs/clean_rebuild.rst for the release runs,
  runs/handoff_manifest.rst and runs/pins.csv (with those of
  runs/nerite_rts4/) for the released outlines, pins, bumps and hand-off
  checksums, runs/clock_tree_slew.rst,
  runs/synthesis_repeat.rst, runs/dac_output_stage.rst,
  runs/timing_model_compare.rst, runs/clock_tree.rst, runs/ir_report.rst
  and runs/window_power.rst; for the derivative runs/first_pass_4ch.rst,
  runs/lane_order.rst, runs/trial_synthesis.rst and runs/nerite_rts4/
