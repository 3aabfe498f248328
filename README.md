# Nerite-RTS

Nerite-RTS is the signal path of a radar sensor tester. It takes scene lists
and configuration from a host over a 64-bit AXI4-Stream port, renders every
target of the scene into a 512-bin range spectrum for each receive channel,
turns each chirp's spectrum into 512 baseband samples with an in-place
inverse FFT, and streams one 128-bit word per sample to the DAC lane tiles at
100 MS/s. A chirp trigger starts each chirp. The block is one flat ASAP7
design, `nerite_rts`, with a 1.06 GHz core clock, three receive channels,
about 48,000 synthesized cells and ten SRAM macros.

![Routed layout, layers M3 to M7 (run final_rtl_freeze)](runs/layout.png)

The picture shows the signed-off layout of the run `final_rtl_freeze`
(runs/back_end_whole_run.rst) on layers M3 to M7, drawn by
scripts/layout_picture.py. The eight 256x128 banks stand along the south
edge, the two scene tables in the north-west, and the DAC output stage in
the east strip.

## Status

The design is **signed off**: a whole `signoff run signoff/nerite_rts.toml`
on the routed layout of the frozen RTL (commit 1f481c7, flow scripts of
commit abf3f1f, build folder build/flow5, 8 threads) ended with
`SIGNOFF PASS nerite_rts: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record`. Its figures are recorded in runs/signoff.csv,
and signoff/pending is empty. The project's own checks passed on the same
layout (runs/own_checks.rst). The RTL is frozen, and the outline is fixed
(doc/specification.rst, RTL freeze).

Continuous integration runs the function checks, the flow through global
placement and the early sign-off check; it does not rebuild the layout.
The whole run above was made with `signoff run` and `make own-checks` on
the build folder, the stages before it with the flow's scripts one at a
time, as runs/back_end_whole_run.rst records.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, 28 ps setup uncertainty | setup slack +1.9 ps at SS, +76.5 ps at TT, +114.2 ps at FF | whole sign-off run (signoff.csv) |
| hold at SS, TT and FF | 8 ps uncertainty | +26.3 ps at SS, +22.4 ps at TT, +13.5 ps at FF | whole sign-off run |
| host clock | 2,560 ps | met in the same run | whole sign-off run |
| shift mode | 10 ns | setup +3,172 ps, hold +13.5 ps | whole sign-off run |
| DAC stream in and out, trigger, host stream | 613, 377 and 1,150 ps outside | budgets from the mean clock arrival; sdc and slack checks pass | whole sign-off run |
| DAC output registers to the mean clock arrival | within 47 ps at every corner | +16.8 to +22.7 ps at SS, +7.3 to +12.1 ps at FF; clocks check passes | final_rtl_freeze, whole sign-off run |
| clock slew at register pins | 60 ps at TT | 32.4 ps at TT | whole sign-off run |
| SLVT share | at most 25% of cells | 4.4% of final cells (2,380 of 53,523), 4.2% at global placement | own checks on final_rtl_freeze |
| outline and utilization | about 3:2, 52% | core 228.798 x 152.820 um (1.497:1), die 233.118 x 157.140 um; 52.3% at global placement, 53.6% final | place_rtl_freeze, whole sign-off run |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, 0 router violations, DRC and LVS pass | whole sign-off run |
| static IR drop per rail at 1.25 times peak power | at most 3% | VDD 1.00%, VSS 1.04%, worst SRAM supply pin 0.51%, from the sign-off drop results at the workload's 38.8 mW (0.83%, limit 2.4%) | whole sign-off run, own checks |
| DAC rate, sustained workload | 100 MS/s | 100.05 MS/s | whole sign-off run (bench) |
| trigger to first sample | at most 6 cycles, constant | 4 cycles in every paced chirp of every run | whole sign-off run (bench) |
| lane loop, read to write-back | at most 8 cycles | 7 cycles, checked by an assertion in every run | bench |
| cells | about 50,000 (estimate) | 47,795 synthesized at three channels (57,710 at four in the trial) | whole sign-off run, runs/trial_synthesis.rst |
| coverage | 90% of lines and branches | 99.85% of lines, 99.67% of branches | whole sign-off run |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | whole sign-off run |

Figures that rest on the SRAM macros' abstract views or on their
typical-only Liberty view (SRAM timing with a 10% derate, SRAM power) are
estimates. Power on the peak workload is 38.8 mW at TT, 21.5 mW of it the
macros' specified figures.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is:

    make ci THREADS=4

It runs the sign-off tool's function checks (lock, design, bench, coverage
and mutants), the flow from synthesis through global placement with the
floorplan and scan check, and the sign-off tool's early check on the placed
database. On a clean checkout of commit 39d367b it passed in 17.1 minutes
on 4 threads.

The full build and sign-off runs outside continuous integration. Its
stages took about two and a half hours together on 8 threads in the
recorded runs, not as one command. It is:

    make signoff THREADS=8

It builds the clock tree, routing, the ECO, fill, GDS and the hand-off
views, runs every check of `signoff run signoff/nerite_rts.toml` on the
build folder, then the project's own checks (`make own-checks`), and then
collects the hand-off set (`make handoff`). It fails if any of the three
fails.

| target | result |
|---|---|
| `make synth` | netlist build/flow/1_synth.v |
| `make floorplan pdn scan place` | checkpoints build/flow/1_floorplan.odb to 4_place.odb |
| `make cts route eco finish` | checkpoints 5_cts.odb, 7_route.odb, 7_eco.odb and 6_final.odb |
| `make gds` | build/flow/6_final.gds |
| `make views` | LEF abstract, a Liberty view per corner (each in its own session), SDC |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, drop results and workload power in build/handoff |
| `make own-checks` | scan shift through every chain, reset unknown-state simulation, project figures |
| `make power-sources` | the bump feed points of the sign-off configuration |
| `tb/run_bench.sh` | the testbench runs alone |
| `python3 model/make_cases.py` | writes the test cases in tests/cases/ |

Set `THREADS` to pin the thread count (default 8), since placement differs
between thread counts, and `BUILD_DIR` to build in another folder (the
sign-off run then takes `-D flow=` the same folder). You need these
installed tools: `signoff` (the project's sign-off, which judges every
check named in signoff/nerite_rts.toml), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The project's own
checks stand in only where the sign-off tool measures nothing: the scan
shift, the reset unknown-state simulation, the drop at 1.25 times peak
power per rail and at the SRAM pins, the SLVT share, and clock insertion
and skew per clock, mode and corner (runs/own_checks.rst).

## Documents

- doc/specification.rst: the implementation plan as a specification, with
  the floorplan, clocking, budgets and verification plan
- doc/interface.rst: ports, packets, registers, timing and arithmetic, bit
  for bit
- doc/design_review.rst: the plan review's findings and what covers them
- doc/integration.rst: notes for chip integration
- runs/: the run table (runs.csv) and a record of each run that decided
  something
