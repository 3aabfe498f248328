# Nerite-RTS

Nerite-RTS is the signal path of a radar sensor tester. It takes scene lists
and configuration from a host over a 64-bit AXI4-Stream port, renders every
target of the scene into a 512-bin range spectrum for each receive channel,
turns each chirp's spectrum into 512 baseband samples with an in-place
inverse FFT, and streams one 128-bit word per sample to the DAC lane tiles at
100 MS/s. A chirp trigger starts each chirp. The block is one flat ASAP7
design, `nerite_rts`, with a 1.06 GHz core clock, three receive channels,
about 47,500 synthesized cells and ten SRAM macros. Its four-channel
derivative `nerite_rts4` wraps the same RTL at four channels (about 57,800
cells) on a die of its own, with the same ports, clocks and targets.

![Final layout of run release_1_2_3ch_clock_step: SRAM macros and standard cells by unit](runs/layout.png)

The picture shows the final layout of `nerite_rts` in run
`release_1_2_3ch_clock_step` (release 1.2), drawn from its DEF by
scripts/layout_picture.py without the
wiring: the eight 256x128 banks along the south edge with their pin edges,
the two scene tables in the north-west, the cells coloured by unit (the
butterfly lanes above the bank band, the render engine in the west, the
streamer in the east) and the fence of the DAC output stage along the east
edge, whose registers stand level with their pins.

## Status

Release 1.2 holds both levels. It mends two faults of the scene path that
release 1.1 shares at both levels (doc/release_notes.rst, Release 1.2):

- A 0-target scene that waits for a table is discarded by a core reset,
  with every other committed scene; release 1.1 committed it after the
  clearing and streamed its frames (rtl/host_rx.sv, `test=core_reset`
  and `test=core_reset_late`).
- A host reset at the edge where a commit starts lands the scene whole
  or not at all; in release 1.1 the reset reached the held fields' load
  enable, so the core could adopt a mixture of the new and the previous
  commit (rtl/scene_handshake.sv, `make check-reset-reach`).

The layout is built with the flow of the power recovery (run record
Power recovery, release 1.2): a clock tree of sized buffers judged
afresh in its stage and hold repair with the kit's delay cells.

Release 1.2 is **signed off at both levels**:

- `nerite_rts`, run `release_1_2_3ch_clock_step` (runs/clean_rebuild.rst):
  the build of a fresh clone of commit 83be5a4 up to its ECO database,
  then the clock step on the routed layout of commit cf7d6d4 (`make
  clock-eco`, flow/clock_eco.tcl and flow/clock_eco_apply.tcl), and
  finish, GDS and views in a clone of commit cf7d6d4. The clock step
  gave the six leaf buffers of one render tree net, which detailed
  routing had taken round an SRAM (61.5 to 63.9 ps at SS), a buffer of
  their own beside them, moved one far repeater of `core_clk`'s tree past
  the same SRAM, and routed every net again from its guides. In that
  clone `signoff run ... --record` wrote its figures and `signoff run
  ... --release` printed `SIGNOFF PASS nerite_rts: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels`, with no check unrun.
  Every own check passed: the worst clock-tree pin reads 47.4 ps at SS
  and 36.3 ps at FF, and the power is 41.42 mW against the target of
  42.35 (release 1.1: 44.65). The hand-off set was collected and read
  back.
- `nerite_rts4`, run `release_1_2_4ch` (runs/clean_rebuild.rst): a fresh
  clone of commit 83be5a4 ran `make signoff THREADS=8
  LEVEL=nerite_rts4`; on that build, from a clone of commit ea7e40e (the
  bench as it now stands), `signoff run ... --record` wrote its figures
  and `signoff run ... --release` printed `SIGNOFF PASS nerite_rts4: 30
  passed; not applicable: frozen, antenna, rebuilt, levels`, with no
  check unrun. Every own check passed, the power target among them
  (45.87 mW against 45.89; release 1.1: 48.60), and the hand-off set was
  collected and read back. That build had no clock step; the step's
  measure lists no net on its ECO database (worst clock load pin 46.5 ps
  at SS against 52), so with the step the build copies that database and
  is the same.

A fresh clone of commit c47d3d3 with empty build and home folders
rebuilt `nerite_rts` with `make gds THREADS=8 LEVEL=nerite_rts` in 3 h 3
min (run `rebuild_1_2_3ch`, runs/clean_rebuild.rst): every stage through
the ECO database, the clock step's 7_clock.odb and the final DEF
(31087d4d...) are byte for byte those of the signed-off layout. A fresh
clone of commit d6b875e (release 1.2's flow, RTL and bench) then ran
`make signoff THREADS=8 LEVEL=nerite_rts` from empty build and home
folders in 4 h 28 min (run `signoff_1_2_3ch_clean`,
runs/clean_rebuild.rst): the same final DEF, `SIGNOFF PASS`, every own
check passed and the hand-off set read back, with the same bytes as the
released set but for dates and paths; `signoff run ... --release` on
that build printed `SIGNOFF PASS nerite_rts: 30 passed`. In the same
way a fresh clone of commit 57ad07b ran `make signoff THREADS=8
LEVEL=nerite_rts4` from empty build and home folders in 3 h 46 min (run
`signoff_1_2_4ch_clean`, runs/clean_rebuild.rst): every stage and the
final DEF (a24901b7...) byte for byte those of run `release_1_2_4ch`,
`SIGNOFF PASS`, every own check passed and the hand-off set read back,
with the same bytes as the released set but for dates and paths; `signoff
run ... --release` on that build printed `SIGNOFF PASS nerite_rts4: 30
passed`. The clock
step's first form, which routed only the touched nets again over the old
wires and stopped with DRT-1231, is at commit 047da20 (outside the build
there); the build no longer uses it.

Release 1.1 (commit dcb9367, runs `release_1_1_3ch` and
`release_1_1_4ch`) was signed off at both levels and holds both scene-path
faults; its figures stay in doc/release_notes.rst and
runs/clean_rebuild.rst. Release 1.0.1 (commit 4c00871) and release 1.0
(commit 99c65b0) stay described in the release notes.

Both levels' netlists and global placements repeat bit for bit: `make
release-check` in continuous integration synthesizes and places each
level again and compares them with the release builds' checksums
(flow/release_1_2_LEVEL.md5). Continuous integration runs both levels'
function checks, the clock-gate check, the reset-reach check on the RTL
and on the synthesized netlist, their flow through global placement and
their early sign-off checks side by side,
with synthesis again in a second folder for `nerite_rts`; it does not
rebuild the layout.

### Four-channel derivative

`nerite_rts4` wraps the same RTL at four receive channels (57,766
synthesized cells, run `release_1_2_4ch`) on a die of its own (241.542 x
162.540 um, core 237.222 x 158.220 um), with the same ports in the same
order on the same edges but its own pin positions and bump origin
(doc/integration.rst, Four-channel level). Its layout in run
`release_1_2_4ch`, with each butterfly lane shaded apart, is
runs/nerite_rts4/layout.png.

## Targets and results

The figures are from runs `release_1_2_3ch_clock_step` and `release_1_2_4ch`, each
from its release sign-off run unless the row names another source. The
specification's outline rule (about 3:2, 52%) was fixed for `nerite_rts`
at RTL freeze and for `nerite_rts4` at its first global placement.

| target | specification | `nerite_rts`, release 1.2 | `nerite_rts4`, release 1.2 |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, 28 ps setup uncertainty, 5% derates | setup slack +20.8 ps at SS, +88.2 ps at TT, +116.1 ps at FF | +16.7 ps at SS, +80.1 ps at TT, +112.1 ps at FF |
| hold at SS, TT and FF | 8 ps uncertainty | +28.4 ps at SS, +18.2 ps at TT, +9.2 ps at FF | +25.4 ps at SS, +15.8 ps at TT, +10.7 ps at FF |
| host clock | 2,560 ps, asynchronous | met in the same run (slack check, 42 items) | met (slack check, 42 items) |
| scan shift | 10 ns | setup +3,191 ps, hold +9.2 ps (worst corner) | setup +3,187 ps, hold +10.7 ps (worst corner) |
| DAC stream in and out, trigger, host stream | 613, 377 and 1,150 ps outside | budgets from the mean clock arrival; sdc and slack checks pass; port registers within 28.8 ps of the mean at SS (limit 47.2 ps) | the same; port registers within 36.8 ps of the mean |
| clock slew at every clock-tree pin | 60 ps at every pin, corner and mode | 31.8 ps at TT at the clock pins (sign-off); own check: 47.4 ps at SS, 36.3 ps at FF, both modes | 27.0 ps at TT (sign-off); own check: 46.5 ps at SS, 35.4 ps at FF, both modes |
| SLVT share | at most 25% of cells | 5.0% of final cells (2,649 of 53,411), 4.7% at global placement (own check) | 5.8% of final cells (3,785 of 65,153), 5.1% at global placement (own check) |
| outline and utilization | about 3:2, 52% | core 228.798 x 152.820 um (1.497:1), die 233.118 x 157.140 um = 36,632.2 um2 (locked goal); 52.1% at global placement, 53.8% final | core 237.222 x 158.220 um (1.499:1), die 241.542 x 162.540 um = 39,260.2 um2 (locked goal); 52.3% at global placement, 54.2% final |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, 0 router violations, DRC and LVS pass | the same, DRC and LVS pass |
| static IR drop per rail at 1.25 times peak power | at most 3% | VDD 0.92%, VSS 0.96%, worst SRAM supply pin 0.56% (own check, runs/ir_report.rst); 0.77% at the peak power itself (limit 2.4%) | VDD 1.07%, VSS 1.07%, worst SRAM supply pin 0.45% (own check, runs/nerite_rts4/ir_report.rst); 0.86% at the peak power itself (limit 2.4%) |
| peak power | on the sustained 64-target run | 41.42 mW at TT on the render window (4.84 mW of it the clock tree), against the power target of 42.35 mW; still the highest of the chirp's 13 windows, 1.00 mW above the next (`make window-power`, runs/window_power.rst, Release 1.2) | 45.87 mW at TT on the first half of transform stage 5 (4.65 mW clock tree), against the target of 45.89 mW; still the highest of 13 windows, 0.16 mW above the next (the same record) |
| DAC rate, sustained workload | 100 MS/s | 100.05 MS/s (bench) | 100.05 MS/s (bench) |
| trigger to first sample | at most 6 cycles, constant | 4 cycles in every paced chirp of every run (bench) | 4 cycles in every paced chirp |
| lane loop, read to write-back | at most 8 cycles | 7 cycles, checked by an assertion in every bench run | the same |
| cells | about 50,000 (estimate) | 47,516 synthesized; 53,411 final with taps, tree and repair | 57,766 synthesized; 65,153 final |
| coverage | 90% of lines and branches | 99.85% of lines, 99.67% of branches | 99.85% of lines, 99.67% of branches |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | 90% (27 of 30), 100% (20 of 20) |

Figures that rest on the SRAM macros' abstract views or on their
typical-only Liberty view (SRAM timing with a 10% derate, SRAM power, the
drop at their pins) are estimates.

## What is open

The pending list, tb/pending, is empty.

- The clock step on the routed layout mends nets that detailed routing
  takes round an SRAM after the fact; the cause, tree buffers that the
  clock-tree stage puts in the channels between SRAMs for loads on the
  far side of one, stays in that stage.
- Of the clock step's placements only two have run on a layout: the
  buffer hung on a neighbouring net of the same tree and the moved
  driver (`nerite_rts`). The copy at a macro's corner, the copy halfway
  and the repeater after a driver that is not a tree buffer have not.
- `nerite_rts4` meets the power target by 0.02 mW only (45.87 against
  45.89 mW).
- Hold at FF is +9.2 ps on `nerite_rts` (a lane's write data into an
  SRAM input) and +10.7 ps on `nerite_rts4` (`dac_tready` to the DAC
  output registers).
- The reset-reach check reads the RTL and the mapped netlists. It passes
  at both levels on 1_synth.v and on the final netlists of the release
  1.2 layouts. It judges function mode alone, not timing (runs/own_checks.rst, Reset
  reach).
- `test=core_reset_late` runs the second 0-target scenario of
  `test=core_reset` alone from power-up (a 0-target header taken 4.5 ns
  after a core reset begins, with a table free) and fails on the RTL of
  release 1.1 at both levels. The sign-off tool takes twelve bench runs
  at most, so it runs through `make bench-extra` (continuous integration
  and `make own-checks`) and, on the netlists, through `make
  bench-extra-gates` with the sign-off run's gate-level binaries; it is
  not in the sign-off tool's coverage or mutants. It and the testbench's
  tighter check on when the host side sees a core reset (Nerite-RTS
  interface, Resets) have passed on the synthesized and final netlists of
  both levels' release 1.2 layouts (runs/own_checks.rst, Bench runs outside sign-off).
- Typical-only SRAM views; timing models that are exact only at the
  hand-off's driving cell and load; drop figures valid for the described
  bump array only.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is:

    make ci THREADS=4

It first compares the locked files (`signoff lock`: the limits of both
levels and the pending list tb/pending, against the locked copies where
they are present beside the checkout). It then runs both levels side by side, each in its own folders (`make ci-level
LEVEL=nerite_rts4` in the background, its log in build/ci). For each level
it runs the sign-off tool's function checks (lock, design, bench, coverage
and mutants), the bench runs outside them (`make bench-extra`), the
project's clock-gate check on the RTL (`make
check-gates`), the reset-reach check on the RTL (`make check-reset-reach`,
and for `nerite_rts` its cases, `make test-reset-reach`), the flow from synthesis through global placement with the
floorplan and scan check, the reset-reach check on the synthesized
netlist (`make check-reset-reach-netlist`), and the sign-off tool's early
check on the placed database, and checks that the level's netlist and global placement are
still those of release 1.2 (`make release-check`, against the checksums
in flow/release_1_2_LEVEL.md5, which `scripts/release_check.sh --write`
recorded from the release 1.2 builds). For `nerite_rts` it also synthesizes again in a second folder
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
an empty home folder and a bare environment in 23.9 minutes, and on a
clean clone of commit d3e73d2 (the reset-reach check added) with an empty
home folder in 27.5 minutes, beside a detailed routing run, and on a
clean clone of commit 11a4244 in 29.3 minutes, beside sign-off runs,
and on a clean clone of commit c47d3d3 (the clock step in the build) in
28.1 minutes, beside a window-power run and a rebuild of `nerite_rts`,
and on a clean clone of commit 7d29918 (the netlist reset-reach check and
`make bench-extra` added) with an empty home folder in 27.6 minutes,
beside a clean build of `nerite_rts` on 8 threads, and on a clean clone
of commit acb4da0 in 31.2 minutes, and on a clean clone of commit
57ad07b with an empty home folder in 34.9 minutes, beside a clean build
of `nerite_rts4` on 8 threads.

The full build, sign-off and hand-off run outside continuous integration:

    make signoff THREADS=8
    make signoff THREADS=8 LEVEL=nerite_rts4

The first builds `nerite_rts` in build/flow, the second the four-channel
derivative `nerite_rts4` in build/nerite_rts4/flow, both as in release
1.2 (Status).
The same two commands on a clean clone of commit dcb9367 rebuild the
signed-off views of release 1.1, with its scene-path faults. Run them one after the
other, because detailed routing of one level takes most of the machine's
memory. Each builds every stage, runs every check of `signoff run` with the
level's configuration (signoff/nerite_rts.toml or signoff/nerite_rts4.toml)
on its build folder, then the project's own checks (`make own-checks`),
then collects and reads back the hand-off set (`make handoff`). It fails if
any of the three fails. Every target below takes `LEVEL=nerite_rts4`, and
flow/levels/LEVEL.mk holds every value that differs between the levels. Run
`release_1_1_3ch` took 1 h 39 min on 8 threads, 46 minutes of it in
routing, and `release_1_1_4ch` 1 h 59 min, 59 minutes of it in routing;
with the sized tree and delay cells of release 1.2 detailed routing took
about 70 minutes for `nerite_rts` and 80 for `nerite_rts4` (runs
`release_1_2_3ch` and `release_1_2_4ch`, beside other runs), and the
clock step of `nerite_rts`, which routes every net again, 62 minutes
(run `release_1_2_3ch_clock_step`). Detailed routing needs about 25 GB
of memory for `nerite_rts` and 29 GB for `nerite_rts4`.

| target | result |
|---|---|
| `make synth` | netlist build/flow/1_synth.v, on one thread with address randomization off, sorted after `splitnets` |
| `make synth-repeat` | synthesis again in /tmp/nerite-synth-repeat/second-folder, compared byte for byte (part of `make ci`) |
| `make release-check` | md5 of the level's 1_synth.v and of its placed cells against release 1.2 (part of `make ci` for both levels) |
| `make floorplan pdn scan place` | checkpoints build/flow/1_floorplan.odb to 4_place.odb |
| `make cts route eco clock-eco finish` | checkpoints 5_cts.odb, 7_route.odb, 7_eco.odb, 7_clock.odb and 6_final.odb |
| `make gds` | build/flow/6_final.gds |
| `make views` | LEF abstract, a base Liberty model per corner (each in its own session, not handed off), a resolved SDC per mode |
| `make handoff` | GDS, LEF, SDC, netlist, SPEF, drop results and report, power run and activity in build/handoff, then `make model-compare` and `make handoff-check` |
| `make handoff-check` | each hand-off SDC read in OpenSTA with the netlist and SPEF at every corner, against the sign-off slack |
| `make model-compare` | the late and early Liberty models of each corner written into build/handoff, and timed against flat timing per port, edge and corner (fails on any optimistic edge or on more than 10 ps of pessimism) |
| `make own-checks` | scan shift through every chain, reset unknown-state simulation, reset reach on the RTL and on the synthesized and final netlists, clock gates against their idle times, the bench runs outside sign-off on the RTL and the netlists, the power target, project figures (clock slew judged at every pin of every clock net) |
| `make bench-extra` | the bench runs that the sign-off tool's limit of twelve leaves out (`test=core_reset_late`), on the level's RTL through tb/run_bench.sh (part of `make ci` and `make own-checks`) |
| `make bench-extra-gates` | the same runs on the synthesized and final netlists, with the testbench binaries and the four starts of the sign-off run's gate-level simulation (part of `make own-checks`) |
| `make check-reset-reach` | no register without a reset sees an asynchronous reset, on the level's RTL mapped to gates (part of `make ci` and `make own-checks`); `make test-reset-reach` runs it on its cases in tests/cases/reset_reach, RTL and netlists of ASAP7 cells |
| `make check-reset-reach-netlist` | the same on the level's 1_synth.v, which must exist, and on its final.v once it exists, each read through the kit's Liberty functions (part of `make ci` after the flow, and of `make own-checks`) |
| `make check-power` | `power_mw` of the level's sign-off report against its release 1.2 target (LEVEL_POWER_TARGET_MW in flow/levels/LEVEL.mk); open, not failed, only where tb/pending lists `power_target_LEVEL` with its reason (part of `make own-checks`) |
| `make check-gates` | every clock gate and scene-table read against the times in the specification, Clock gates, on the RTL (part of `make ci`) |
| `make ir-report` | drop at 1.25 times peak power per rail and at the SRAM pins, with drop maps |
| `make window-power` | power of each window of a sustained chirp, by the sign-off power check |
| `make power-sources` | the bump feed points of the sign-off configuration |
| `tb/run_bench.sh` | the testbench runs alone, or the cases named after it; `LEVEL=nerite_rts4` runs it on the four-channel level |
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
- doc/release_notes.rst: releases 1.2, 1.1, 1.0.1 and 1.0, their hand-off
  sets and known limitations
- runs/: the run table (runs.csv) and a record of each run that decided
  something; runs/clean_rebuild.rst for the release runs,
  runs/handoff_manifest.rst and runs/pins.csv (with those of
  runs/nerite_rts4/) for the released outlines, pins, bumps and hand-off
  checksums, runs/clock_tree_slew.rst,
  runs/synthesis_repeat.rst, runs/dac_output_stage.rst,
  runs/timing_model_compare.rst, runs/clock_tree.rst, runs/ir_report.rst
  and runs/window_power.rst; for the derivative runs/first_pass_4ch.rst,
  runs/lane_order.rst, runs/trial_synthesis.rst and runs/nerite_rts4/
