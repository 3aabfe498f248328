Clean rebuilds: make signoff as one command
============================================

Each run below is a fresh clone of main at one commit, with an empty
build folder and an empty home folder, running::

    make signoff THREADS=8

as a single command in the background, its console log kept in the clone's
build/make_signoff.log. ``make signoff`` builds every stage from synthesis,
runs ``signoff run signoff/nerite_rts.toml -D flow=build/flow``, then the
project's own checks (``make own-checks``) and the hand-off collection
(``make handoff``), and fails if any of the three fails. Eight threads is
the flow's default; no reason was found to change it.

Run clean_rebuild_1
-------------------

- Commit d24f655 (the frozen RTL of commit 1f481c7 with the flow scripts
  that signed off build/flow5), clone in /var/cache/nerite/clean1,
  started 03:16:10 UTC.
- Result: exit status 0 after 6,234 s.
  ``SIGNOFF PASS nerite_rts: 29 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels``. The lock check is not applicable in a clone
  outside the project's home folder; the committed limits, with the die
  area goal, were read (goals: 5 of 5 passed, die 36,632.2 um2).
- Own checks: 16 chains (4,738 flops) shift, no unknown control output
  after any reset order, utilization 52.3% placed and 53.6% final, SLVT
  4.3% of 53,806 cells, drop at 1.25 times peak power VDD 0.99%, VSS
  0.85%, worst SRAM supply pin 0.51%; the hand-off set was collected.

Wall time per stage, from the time each stage's output appeared:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 60
   * - floorplan, power grid
     - 20
   * - scan insertion
     - 200
   * - global placement
     - 481
   * - clock tree
     - 190
   * - global and detailed route
     - 3,232
   * - ECO
     - 100
   * - fill, extraction, final checks
     - 181
   * - GDS
     - 130
   * - views (abstract, three Liberty models)
     - 150
   * - sign-off run, own checks, hand-off
     - 1,482

Slack from the sign-off run, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +3.4
     - +85.9
     - +127.5
   * - func
     - hold
     - +35.0
     - +25.2
     - +10.9
   * - shift
     - setup
     - +3,173.4
     - +3,255.9
     - +3,297.5
   * - shift
     - hold
     - +10.0
     - +11.0
     - +10.4

Other figures of the sign-off run: mean clock latency 286.5 ps and skew
111.4 ps at SS, clock slew 24.8 ps at TT, DAC and trigger port registers
within 17.6 ps of the mean in func mode (limit 47.2 ps), power 38.78 mW on
stage 8 of the sustained chirp, static drop 0.79% (limit 2.4%), 0 router
violations, DRC and LVS pass.

What differed from final_rtl_freeze (build/flow5, built one stage at a
time):

- The synthesized netlist differed in names and order, with the same cell
  count (47,795), so placement differed: WNS at global placement -45.7 ps
  (flow5 -24.4 ps).
- After detailed routing the layout met setup at SS with +3.4 ps in the
  flow's own extraction, so the ECO swapped no cell (flow5 swapped 96).
- Setup at SS +3.4 ps against +1.9 ps, hold at FF +10.9 ps against
  +13.5 ps, SLVT 4.3% against 4.4%; the tree's registers spread from
  240.9 to 395.0 ps at SS (own figure, skew 154.1 ps), as in flow5.

Reproducibility
---------------

The placed WNS of the frozen netlist had read anywhere from -19.9 to
-52.8 ps between earlier runs. To find out why:

- Placement was run three times on the same input, the scan-inserted
  database of build/flow5, with the committed flow/place.tcl: twice at
  8 threads and once at 4. ``scripts/compare_placement.sh`` (writes each
  database's DEF and compares every cell's master, location and
  orientation) found all three identical to each other and to
  build/flow5/4_place.odb (53,948 cells each, 0 moved); each printed WNS
  -24.43 ps and TNS -102.88 ps. The check fails on a missing database.
- The clean run's placement, from its own synthesis, differed from
  build/flow5's in 48,014 of its cells (WNS -45.7 ps). Its netlist
  differed from build/flow5's in the names of internal nets and cells.
- Synthesis of the same RTL twice gave two different netlists
  (1_synth.v). Three causes were found, each by changing it alone: ABC's
  thread pool (Yosys runs ABC's jobs in parallel and takes their results
  as they finish), slang's parsing threads, and address randomization.
  With ``YOSYS_MAX_THREADS=1``, ``read_slang --threads 1`` and
  ``setarch -R``, three runs in one folder gave one netlist. In another
  folder the same settings gave a different netlist with equal cell
  counts. The cause of that difference was not found.

So placement is repeatable at a fixed input and does not depend on the
thread count, and the spread of placed WNS came from synthesis. The
Makefile now runs synthesis on one thread with address randomization off,
and ``THREADS`` is pinned in every make target and in .ci/run. A rebuild in
the same folder repeats; a rebuild in another folder may land on another
netlist of the same size.

Changes between the two runs
----------------------------

Each was made at its cause in the committed scripts, and run
clean_rebuild_2 started again from synthesis:

- Clock tree: each SRAM clock is fed from a copy of its tree buffer
  (runs/clock_tree.rst).
- ECO: the swap target at SS is 10 ps instead of 2 ps.
- Synthesis: one thread in slang and ABC, address randomization off.
- Peak-power window: the render of a sustained chirp, the highest of the
  chirp's windows (runs/window_power.rst); runs/signoff.csv took that
  window's power, measured on build/flow5, before the run.
- Bench: run ``bank_clear`` added (twelve runs).
- Hand-off: a resolved SDC per mode, the read-back check, the drop report
  and the activity in build/handoff; the GDS merge's checks exit non-zero.

Run clean_rebuild_2
-------------------

- Commit 99c65b0, clone in /var/cache/nerite/clean2, started 04:36:41 UTC.
- Result: exit status 0 after 6,233 s.
  ``SIGNOFF PASS nerite_rts: 29 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels`` (goals 5 of 5, with the die area
  36,632.2 um2; record 20 of 20 against runs/signoff.csv).
- Own checks: 16 chains (4,738 flops) shift, no unknown control output
  after any reset order on the synthesized and the final netlist,
  utilization 52.4% placed and 53.6% final, SLVT 4.3% of 53,591 cells,
  drop at 1.25 times peak power VDD 0.94%, VSS 0.98%, worst SRAM supply
  pin 0.57% (``VSS`` of scene table 0).
- Hand-off: collected in build/handoff, and ``make handoff-check`` read
  both modes' SDC back in OpenSTA at every corner within 0.31 ps of the
  sign-off slack.

Wall time per stage:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 70
   * - floorplan, power grid
     - 30
   * - scan insertion
     - 230
   * - global placement
     - 511
   * - clock tree
     - 210
   * - global and detailed route
     - 2,932
   * - ECO
     - 100
   * - fill, extraction, final checks
     - 160
   * - GDS
     - 110
   * - views (abstract, three Liberty models, two SDC)
     - 140
   * - sign-off run, own checks, hand-off
     - 1,740

Slack from the sign-off run, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +11.1
     - +92.5
     - +131.6
   * - func
     - hold
     - +36.8
     - +20.3
     - +11.8
   * - shift
     - setup
     - +3,183.1
     - +3,262.5
     - +3,301.6
   * - shift
     - hold
     - +29.0
     - +20.3
     - +11.8

The sign-off tool's verdict lines (build/make_signoff.log), less the line
of the lock check, which had no lock to compare in the clone::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    6 of 6 items passed, 34 s
  PASS  bench        16 of 16 items passed, 59 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  crossings    6 of 6 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  placement    4 of 4 items passed, 95 s
  PASS  coverage     3 of 3 items passed, 96 s
  PASS  grid         7 of 7 items passed, 178 s
  PASS  lvs          7 of 7 items passed, 213 s
  PASS  macros       11 of 11 items passed, 285 s
  PASS  electrical   13 of 13 items passed, 343 s
  PASS  parasitics   3 of 3 items passed, 344 s
  PASS  corners      11 of 11 items passed, 345 s
  PASS  slack        42 of 42 items passed, 345 s
  PASS  clocks       16 of 16 items passed, 547 s
  PASS  constrained  19 of 19 items passed, 547 s
  PASS  exceptions   3 of 3 items passed, 547 s
  PASS  sdc          21 of 21 items passed, 547 s
  PASS  routing      6 of 6 items passed, 591 s
  PASS  power        4 of 4 items passed, 619 s
  PASS  gatesim      24 of 24 items passed, 642 s
  PASS  ir           2 of 2 items passed, 846 s
  PASS  rtl          7 of 7 items passed, 864 s
  PASS  drc          3 of 3 items passed, 879 s
  PASS  mutants      2 of 2 items passed, 924 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       3 of 3 items passed, 43 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS nerite_rts: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Other figures of the sign-off run: mean clock latency 283.7 ps and skew
73.4 ps at SS (run 1: 286.5 and 111.4 ps), clock slew 27.5 ps at TT, DAC
and trigger port registers within 10.4 ps of the mean in func mode (limit
47.2 ps), power 41.40 mW at TT on the render window, 21.61 mW of it the
macros, static drop 0.78% at that power (limit 2.4%), wire length
397,350 um, 0 router violations, DRC and LVS pass. The own clock figures
give ``core_clk`` insertion 222.3 to 348.1 ps at SS (skew 125.8 ps with
the SRAM pins; run 1: 240.9 to 395.0 ps, 154.1 ps).

Against run clean_rebuild_1: placed WNS -36.8 ps (another netlist), hold
repair 1,544 buffers at the clock tree and 979 at global route (run 1:
3,018 and 1,235), setup at SS after routing +7.0 ps in the flow's
extraction, 17 SLVT swaps in the ECO to +11.1 ps. Against
final_rtl_freeze (build/flow5): setup at SS +11.1 ps against +1.9 ps, hold
at FF +11.8 ps against +13.5 ps, SLVT 4.3% against 4.4%.

Run clean_rebuild_3: release 1.0.1
----------------------------------

- Commit 4c00871, cloned into /var/cache/nerite/clean3/repo with the
  locked limits in the folder beside the clone, an empty build folder and
  an empty home folder; ``make signoff THREADS=8`` as one command, started
  11:20:05 UTC.
- Netlist: build/flow/1_synth.v md5 b0aff517282cdb29d1849d50cd54137b,
  the same bytes as in /work/main and in the continuous-integration clone
  (runs/synthesis_repeat.rst); placement identical to /work/main's
  (scripts/compare_placement.sh, 53,298 cells, 0 moved), and the final
  DEF byte-identical (md5 785fd357...) to the build of the same scripts
  in /work/main (build/flow_r, routed from the same clock tree database).
- Result: exit status 0 after 6,870 s (from 12:58 the ``--record`` run
  below ran beside its last stages).
  ``SIGNOFF PASS nerite_rts: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels`` (lock 2 of 2; goals 5 of 5 with the die area
  36,632 um2; record 20 of 20 against runs/signoff.csv, which commit
  4c00871 took from the first build of these scripts).
- Own checks: 16 chains (4,738 flops) shift, no unknown control output
  after any reset order on the synthesized and the final netlist,
  utilization 52.1% placed and 53.4% final, SLVT 5.2% of 52,684 final
  cells (4.7% at global placement), drop at 1.25 times peak power VDD
  1.06%, VSS 1.20% (both at the SRAM clock tap buffer
  ``clkbuf_sram_tap_1``), worst SRAM supply pin 0.57% (``VSS`` of scene
  table 0).
- Hand-off: collected in build/handoff with the late and early models of
  each corner; ``make model-compare`` put every port edge of both models
  0.42 to 0.50 ps pessimistic against flat timing at every corner, and
  ``make handoff-check`` read both modes' SDC back in OpenSTA at every
  corner within 0.35 ps of the sign-off slack
  (runs/timing_model_compare.rst).

Wall time per stage:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 70
   * - floorplan, power grid
     - 20
   * - scan insertion
     - 190
   * - global placement
     - 450
   * - clock tree
     - 190
   * - global and detailed route
     - 2,972
   * - ECO
     - 100
   * - fill, extraction, final checks
     - 160
   * - GDS
     - 110
   * - views (abstract, three base Liberty models, two SDC)
     - 151
   * - sign-off run, own checks, hand-off
     - 2,457

Slack from the sign-off run, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +9.8
     - +68.2
     - +97.0
   * - func
     - hold
     - +24.9
     - +19.9
     - +10.4
   * - shift
     - setup
     - +3,177.7
     - +3,236.8
     - +3,265.5
   * - shift
     - hold
     - +24.9
     - +19.9
     - +10.4

The worst setup path at every corner is ``dac_tready`` to
``u_dac_streamer.dac_out_data[0]``, the southernmost DAC output register,
at the end of the ready input's enable net along the east edge; the
worst hold path at FF is a scan shift path into the formatter.

The sign-off tool's verdict lines (build/make_signoff.log)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 39 s
  PASS  size         2 of 2 items passed, 40 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 57 s
  PASS  coverage     3 of 3 items passed, 94 s
  PASS  bench        16 of 16 items passed, 97 s
  PASS  equiv        6 of 6 items passed, 204 s
  PASS  placement    4 of 4 items passed, 208 s
  PASS  electrical   13 of 13 items passed, 230 s
  PASS  parasitics   3 of 3 items passed, 231 s
  PASS  slack        42 of 42 items passed, 232 s
  PASS  corners      11 of 11 items passed, 233 s
  PASS  crossings    6 of 6 items passed, 236 s
  PASS  lvs          7 of 7 items passed, 352 s
  PASS  grid         7 of 7 items passed, 378 s
  PASS  exceptions   3 of 3 items passed, 417 s
  PASS  constrained  19 of 19 items passed, 417 s
  PASS  clocks       16 of 16 items passed, 417 s
  PASS  sdc          21 of 21 items passed, 418 s
  PASS  gatesim      24 of 24 items passed, 650 s
  PASS  macros       11 of 11 items passed, 680 s
  PASS  power        4 of 4 items passed, 740 s
  PASS  routing      6 of 6 items passed, 921 s
  PASS  ir           2 of 2 items passed, 1015 s
  PASS  drc          3 of 3 items passed, 1203 s
  PASS  rtl          7 of 7 items passed, 1238 s
  PASS  mutants      2 of 2 items passed, 1262 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       3 of 3 items passed, 52 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS nerite_rts: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Other figures of the sign-off run: clock slew 26.2 ps at TT, port
registers of ``core_clk`` within 42.3 ps of the mean at SS (limit
47.2 ps; the farthest is ``u_chirp_sequencer.trigger_sample``, the
trigger's first register), mean ``core_clk`` latency 273.4 ps at SS,
power 41.44 mW at TT on the render window, 21.61 mW of it the macros,
static drop 0.96% at that power (limit 2.4%), cell area 6,792.3 um2, wire
length 392,260 um, 0 router violations, DRC and LVS pass. The own clock
figures give ``core_clk`` insertion 211.6 to 342.7 ps at SS (skew 131.1 ps
with the SRAM pins).

What differed from clean_rebuild_2 (release 1.0):

- Synthesis sorts the design after ``splitnets``: another netlist, of
  47,358 cells by the sign-off count (47,795), which placed at WNS
  -8.6 ps (-36.8 ps).
- The DAC output registers stand level with their pins (131 of 132),
  so ``dac_tready`` fans out along the whole east edge. After detailed
  routing its path to the southernmost register set the worst setup
  slack; in the first build of these scripts (build/flow, commit
  1e30da4) it read -4.3 ps after the ECO and -4.0 ps at sign-off, the
  only failing endpoint. Repair at global route now aims 10 ps above
  zero (commit 2886c9b): +8.8 ps there, -1.4 ps once detailed-routed,
  +7.4 ps after 36 Vt swaps in the ECO, +9.8 ps at sign-off. Setup at SS
  is 1.3 ps below release 1.0's +11.1 ps, and the outputs' setup at SS
  rose from +34.3 to +81.5 ps (flat port timing, the hand-off tables).
- Hold at FF +10.4 ps (+11.8), at SS +24.9 ps (+36.8).
- Final cells 52,684 (53,591), SLVT 5.2% (4.3%); power 41.44 mW
  (41.40); drop at 1.25 times peak power VDD 1.06% and VSS 1.20% (0.94%
  and 0.98%), now worst at the SRAM clock tap buffer in the middle of the
  bank band; port registers within 42.3 ps of the mean (10.4 ps).
- The hand-off holds six Liberty models (a late and an early one per
  corner) in place of three.

Record and release on clean_rebuild_3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the clone, on the same build:
``signoff run signoff/nerite_rts.toml -D flow=build/flow --record --out
build/signoff/record`` (started 12:58, beside the run's own checks and
hand-off) ended with ``SIGNOFF PASS nerite_rts: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record`` after 1,560 s and
renewed runs/signoff.csv (committed as 0453096); then
``signoff run signoff/nerite_rts.toml -D flow=build/flow --release --out
build/signoff/release`` ended with ``SIGNOFF PASS nerite_rts: 30 passed;
not applicable: frozen, antenna, rebuilt, levels`` after 1,230 s, its
report marked as a release with no check left unrun (verdict lines in
doc/release_notes.rst).

Run release_1_2_3ch: release 1.2, ``nerite_rts``, not signed off
------------------------------------------------------------------

- Commit 83be5a4, cloned into /var/cache/nerite/rel13/3ch/nerite with the
  locked limits beside it, an empty build folder and an empty home folder;
  ``make signoff THREADS=8 LEVEL=nerite_rts`` as one command, started
  21:16:33 UTC on 27 December 2026, beside run ``release_1_2_4ch``.
  Netlist 1_synth.v md5 b6853df1...; global placement components md5
  74d2f6f5... (flow/release_1_2_nerite_rts.md5). Global route 21:54,
  detailed route 22:03 to 23:10 with 0 violations, ECO (26 Vt swaps)
  23:11.
- The own clock check, run by hand on the first final database of this
  build (23:14), read 61.5 to 63.9 ps at SS at the six leaf buffers of
  ``clknet_4_3__leaf_u_render_engine.render_clk``, a BUFx12 at (40.2,
  45.8) um that drives them at x 3.4 to 13.1 um; the net routed 103.0 um
  (65.8 um on M5, 35.6 um on M6). The command was stopped then.
- The clone checked out commit d3e73d2, which added the clock step on the
  routed layout, and ran ``make signoff ... -o build/flow/7_eco.odb`` from
  the ECO database (no file that the earlier stages read differs between
  the two commits). The step listed this net and ``clknet_far_1`` (56.3 ps
  at SS), placed two buffers, and its incremental detailed route stopped
  after 45 minutes, in its third iteration, with DRT-1231 (no access point
  for the scan input of ``u_host_side.u_scene_loader.shadow_chirps[6]`` at
  (8.5, 75.6) um, on a net that the step did not touch). No database was
  written.
- The clone then checked out commit 047da20, whose flow is that of commit
  83be5a4 again, and ran ``make signoff ... -o build/flow/7_eco.odb``
  from 01:36: finish, GDS and views from the same ECO database; its own
  sign-off run was stopped at once for the runs below. Final DEF md5
  44d5fdf2b313609dad99d872d26d7088.
- Sign-off from a fresh clone of commit 047da20 with the locked limits
  beside it, its build folder holding only a link to the build above:
  ``signoff run signoff/nerite_rts.toml -D flow=build/flow -j 8 --record
  --only`` (the checks that give the recorded figures) wrote the 20
  figures of runs/signoff.csv (``SIGNOFF PARTIAL``, 19 passed, 732 s);
  then ``signoff run signoff/nerite_rts.toml -D flow=build/flow -j 8
  --release`` ended ``SIGNOFF PASS nerite_rts: 30 passed; not applicable:
  frozen, antenna, rebuilt, levels`` after about 1,730 s, its report
  marked as a release with no check unrun:

  ::

      PASS  lock         3 of 3 items passed, 0 s
      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      N/A   antenna      the kit has no antenna rules
      PASS  size         2 of 2 items passed, 72 s
      PASS  structure    6 of 6 items passed, 85 s
      PASS  design       14 of 14 items passed, 94 s
      PASS  bench        16 of 16 items passed, 133 s
      PASS  coverage     3 of 3 items passed, 166 s
      PASS  equiv        6 of 6 items passed, 195 s
      PASS  placement    4 of 4 items passed, 227 s
      PASS  electrical   13 of 13 items passed, 233 s
      PASS  parasitics   3 of 3 items passed, 234 s
      PASS  slack        42 of 42 items passed, 236 s
      PASS  corners      11 of 11 items passed, 236 s
      PASS  grid         7 of 7 items passed, 298 s
      PASS  crossings    6 of 6 items passed, 302 s
      PASS  lvs          7 of 7 items passed, 435 s
      PASS  macros       11 of 11 items passed, 542 s
      PASS  constrained  19 of 19 items passed, 556 s
      PASS  clocks       16 of 16 items passed, 556 s
      PASS  exceptions   3 of 3 items passed, 556 s
      PASS  sdc          21 of 21 items passed, 557 s
      PASS  power        4 of 4 items passed, 791 s
      PASS  routing      6 of 6 items passed, 1251 s
      PASS  ir           2 of 2 items passed, 1302 s
      PASS  gatesim      24 of 24 items passed, 1332 s
      PASS  rtl          7 of 7 items passed, 1528 s
      PASS  drc          3 of 3 items passed, 1605 s
      PASS  mutants      2 of 2 items passed, 1660 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       3 of 3 items passed, 64 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS nerite_rts: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- Own checks in that clone: 16 chains (4,738 flops) shift; no unknown
  control output after any reset order on the synthesized and the final
  netlist; reset reach passes; every clock gate inside its times;
  ``power_mw`` 41.41 mW against at most 42.35 mW; utilization 52.1% at global placement and 53.8% final; SLVT
  5.0% of 53,410 final cells (4.7% at global placement); drop at 1.25 times peak power VDD 0.92% and VSS 0.96% (at the SRAM clock feed buffers near (176.1, 86.0) um), worst SRAM supply pin 0.56% (``VSS`` of scene table 0; ``make ir-report`` on the release run; the drop reading of ``make figures`` ran before that run's drop results existed and was run again after it).
  Clock check: **fails** at SS, the six leaf buffers above at 61.5 to
  63.9 ps over the 57 ps asked (register and macro pins 40.7 ps); at FF
  the same buffers read 57.4 ps, under 60 ps; ``core_clk`` insertion
  291.3 to 358.0 ps at SS over 4,547 clock pins.
- Figures of the record run: setup slack +21.8 ps at SS, +89.8 ps at TT,
  +117.1 ps at FF; hold +30.4, +20.0 and +9.3 ps (at FF a lane's write
  data into an SRAM input); shift setup +3,191.8 ps at SS. Power
  41.41 mW at TT on the render window (4.83 mW of it the clock tree);
  static drop 0.73% (VDD) and 0.77% (VSS) at that power (limit 2.4%);
  port registers of ``core_clk`` within 27.4 ps of the mean at SS; clock
  slew 31.3 ps at TT; 47,516 synthesized cells; cell area 6,936.8 um2;
  wire length 402,200 um; hold buffers at global route 3,906 HB4xp67
  (398.6 um2).
- Hand-off: collected in build/handoff by ``make handoff`` in the build's
  clone, with ``SIGNOFF_OUT`` set to the release run's folder; ``make
  model-compare`` put every port edge of both models 0.42 to 0.50 ps
  pessimistic against flat timing at every corner, and ``make
  handoff-check`` read both modes' SDC back within 2 ps of the sign-off
  slack. Manifest: runs/handoff_manifest.rst and runs/pins.csv.

Run release_1_2_3ch_clock_step: release 1.2, ``nerite_rts``, signed off
-----------------------------------------------------------------------

- The build of run ``release_1_2_3ch`` (commit 83be5a4) up to its ECO
  database, 7_eco.odb (md5 10ca6430...), which the clock step of commit
  cf7d6d4 takes. The step's measure on that database, the same code as at
  commit d3e73d2, had listed ``clknet_4_3__leaf_u_render_engine.render_clk``
  (six leaf buffers, 61.5 to 63.9 ps at SS) and ``clknet_far_1`` (one leaf
  buffer, 56.3 ps).
- flow/clock_eco_apply.tcl as committed in cf7d6d4 (run from a copy whose
  only difference is the path of flow/corners.tcl), 8 threads, in
  /var/cache/nerite/s19/trial, 03:17 to 04:19 UTC on 28 December 2026.
  It hung a BUFx12, ``clkbuf_eco_1``, at (6.84, 47.84) um on
  ``clknet_4_2__leaf_u_render_engine.render_clk`` (same tree depth, its
  nearest load 5.6 um away) for the six leaf buffers, and moved
  ``clkbuf_far_1`` from (40.16, 63.85) um to the north-west corner of
  the halo of ``u_spectrum_a_even`` (19.33, 87.51) um. On global-route
  parasitics the touched nets' worst load pins read 12.0 to 38.0 ps at
  SS. Every one of 54,436 signal nets then lost its wire and was routed
  again from its guides: 12,300 violations after iteration 0, 1,445,
  857, 29, and 0 after iteration 4; 58 minutes of detailed routing, peak
  25.5 GB. The step's measure on the new 7_clock.odb lists no net:
  worst clock load pin 47.4 ps at SS.
- A fresh clone of commit cf7d6d4 with the locked limits beside it, its
  build folder holding copies of that build's stages and the new
  7_clock.odb: ``make gds views macro-views LEVEL=nerite_rts THREADS=8
  -o build/flow/7_clock.odb`` from 04:32 (finish, GDS and views). Final
  DEF md5 31087d4d5bbe98420d6cab5c98eaec9f; 53,411 final cells (one
  more than run ``release_1_2_3ch``).
- Sign-off in that clone: ``signoff run signoff/nerite_rts.toml -D
  flow=build/flow -j 8 --record --only`` (the checks that give the
  recorded figures) wrote the 20 figures of runs/signoff.csv (``SIGNOFF
  PARTIAL``, 19 passed, 601 s); then ``signoff run signoff/nerite_rts.toml
  -D flow=build/flow -j 8 --release`` ended ``SIGNOFF PASS nerite_rts:
  30 passed; not applicable: frozen, antenna, rebuilt, levels`` after
  about 1,740 s, its report marked as a release with no check unrun
  (verdict lines in doc/release_notes.rst).
- Own checks in that clone: 16 chains (4,738 flops) shift; no unknown
  control output after any reset order on the synthesized and the final
  netlist; reset reach passes; every clock gate inside its times;
  ``power_mw`` 41.42 mW against at most 42.35 mW; utilization 52.1% at
  global placement and 53.8% final; SLVT 5.0% of 53,411 final cells;
  drop at 1.25 times peak power VDD 0.92% and VSS 0.96% (at the SRAM
  clock feed buffers near (176.1, 86.0) um), worst SRAM supply pin 0.56%
  (``VSS`` of scene table 0). Clock check passes in both modes: worst
  tree pin 47.4 ps at SS (``clkbuf_4_7__f_u_render_engine.render_clk/A``)
  and 36.3 ps at FF, register and macro pins 40.4 ps at SS; ``core_clk``
  insertion 290.7 to 359.6 ps at SS over 4,547 clock pins.
- Figures of the release run: setup slack +20.8 ps at SS, +88.2 ps at TT,
  +116.1 ps at FF; hold +28.4, +18.2 and +9.2 ps (at FF a lane's write
  data into an SRAM input); shift setup +3,190.8 ps at SS. Power 41.42 mW
  at TT on the render window (4.84 mW of it the clock tree); static drop
  0.74% (VDD) and 0.77% (VSS) at that power (limit 2.4%); port registers
  of ``core_clk`` within 28.8 ps of the mean at SS; clock slew 31.8 ps at
  TT; 47,516 synthesized cells; cell area 6,937 um2; wire length
  402,158 um.
- Hand-off: ``make handoff`` in that clone, with the release run's
  drop results, power and activity. Its first two starts began the
  clock-tree stage again, since the clone's flow files were newer than
  the copied stages (``-o`` does not reach make's inner calls); each was
  stopped before it wrote a file (5_cts.odb kept md5 74911b53...), the
  stages' dates were set in order with ``make -t``, and ``make handoff``
  ran through: ``make model-compare`` put every port edge of both models
  0.42 to 0.50 ps pessimistic against flat timing at every corner, and
  ``make handoff-check`` read both modes' SDC back within 2 ps of the
  sign-off slack. Manifest: runs/handoff_manifest.rst and runs/pins.csv;
  drop report runs/ir_report.rst (``make ir-report``); layout picture
  runs/layout.png.

Run release_1_2_4ch: release 1.2, ``nerite_rts4``
--------------------------------------------------

- Commit 83be5a4 (the scene-path RTL on the flow of the power recovery),
  cloned into /var/cache/nerite/rel13/4ch/nerite with the locked limits
  in the folder beside the clone, an empty build folder and an empty home
  folder; ``make signoff THREADS=8 LEVEL=nerite_rts4`` as one command,
  started 21:16:33 UTC on 27 December 2026, beside the build of
  ``nerite_rts`` (run ``release_1_2_3ch``). To keep the two detailed
  routes apart in memory, this build's routing process was stopped from
  22:08 to 23:10 (after global routing) and from 23:23 to 23:34; its
  detailed route ended at 00:40. Netlist 1_synth.v md5
  0ca04855...; global placement components md5 83fadc4b...
  (flow/release_1_2_nerite_rts4.md5, which ``make release-check``
  reproduces in the project's checkout and in continuous integration);
  final DEF md5 a24901b785511a6925c9680f7c1e9c7a.
- The build reached its own sign-off run at 00:58. That run was stopped
  at once, with the own checks and hand-off of the same command, so that
  the runs below could use the machine; the build's stages were all
  complete. The clock step that commit d3e73d2 put into the flow, and
  commit 047da20 took out again, lists no net on this build's ECO
  database (worst clock load pin 46.5 ps at SS against its 52 ps), so
  with it the build would have been the same.
- Sign-off from a fresh clone of commit ea7e40e (the bench with
  ``test=core_reset``'s second part) with the locked limits beside it,
  its build folder holding only a link to the build above:
  ``signoff run signoff/nerite_rts4.toml -D
  flow=build/nerite_rts4/flow -j 8 --record --only`` (the checks that
  give the recorded figures) wrote the 20 figures of runs/signoff.csv
  (``SIGNOFF PARTIAL``, 19 passed, 964 s); then ``signoff run
  signoff/nerite_rts4.toml -D flow=build/nerite_rts4/flow -j 8
  --release`` ended ``SIGNOFF PASS nerite_rts4: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels`` after 1,850 s, its
  report marked as a release with no check unrun:

  ::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  bench        16 of 16 items passed, 91 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  placement    4 of 4 items passed, 375 s
    PASS  grid         7 of 7 items passed, 477 s
    PASS  parasitics   3 of 3 items passed, 634 s
    PASS  electrical   13 of 13 items passed, 635 s
    PASS  slack        42 of 42 items passed, 639 s
    PASS  corners      11 of 11 items passed, 639 s
    PASS  lvs          7 of 7 items passed, 651 s
    PASS  power        4 of 4 items passed, 813 s
    PASS  clocks       16 of 16 items passed, 1213 s
    PASS  constrained  19 of 19 items passed, 1213 s
    PASS  sdc          21 of 21 items passed, 1214 s
    PASS  exceptions   3 of 3 items passed, 1214 s
    PASS  routing      6 of 6 items passed, 1336 s
    PASS  macros       11 of 11 items passed, 1353 s
    PASS  ir           2 of 2 items passed, 1377 s
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  rtl          7 of 7 items passed, 1703 s
    PASS  mutants      2 of 2 items passed, 1741 s
    PASS  drc          3 of 3 items passed, 1763 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 77 s
    PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS nerite_rts4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- Own checks (``make own-checks`` in that clone, all passed): 16 chains
  (5,660 flops) shift; no unknown control output after any reset order
  on the synthesized and the final netlist; reset reach passes; every
  clock gate inside its times; ``power_mw`` 45.87 mW against at most
  45.89 mW; utilization 52.3% at global placement and 54.2% final; SLVT
  5.8% of 65,153 final cells (5.1% at global placement); drop at 1.25
  times peak power VDD 1.07% and VSS 1.07% (at the SRAM clock feed
  buffers near (89.6, 86.1) um), worst SRAM supply pin 0.45% (``VSS`` of
  scene table 0); clock check: register and macro pins 38.3 ps at SS and
  21.4 ps at FF, tree pins 46.5 ps at SS and 35.4 ps at FF
  (``u_core.u_render_engine.u_render_gate.u_cell/CLK``), none over 57 ps
  at SS or 60 ps at FF; ``core_clk`` insertion 322.2 to 399.2 ps at SS
  over 5,469 clock pins.
- Figures of the release run: setup slack +16.7 ps at SS, +80.1 ps at
  TT, +112.1 ps at FF; hold +25.4, +15.8 and +10.7 ps; shift setup
  +3,186.7 ps at SS; worst setup and hold paths from ``dac_tready`` to
  the DAC output registers. Power 45.87 mW at TT on the first 269 cycles
  of transform stage 5 (4.65 mW of it the clock tree); static drop
  0.86% per rail at that power (limit 2.4%); port registers of
  ``core_clk`` within 36.8 ps of the mean at SS (limit 47.2 ps); clock
  slew 27.0 ps at TT; 57,766 synthesized cells; cell area 8,461.8 um2;
  wire length 500,114 um; 0 router violations; DRC and LVS pass;
  coverage 99.85% of lines and 99.67% of branches; mutants 27 of 30 and
  20 of 20.
- Hand-off: collected in build/nerite_rts4/handoff by ``make handoff
  LEVEL=nerite_rts4`` in the build's clone, with ``SIGNOFF_OUT`` set to
  the release run's folder (the build's own sign-off run had been
  stopped); ``make model-compare`` put every port edge of both models
  0.42 to 0.50 ps pessimistic against flat timing at every corner, and
  ``make handoff-check`` read both modes' SDC back in OpenSTA at every
  corner within 2 ps of the sign-off slack. Outline, pins, bumps and the
  checksum of every hand-off file: runs/nerite_rts4/handoff_manifest.rst
  and runs/nerite_rts4/pins.csv, written from this build by
  scripts/handoff_manifest.py.

Run release_1_1_3ch: release 1.1, ``nerite_rts``
-------------------------------------------------

- Commit dcb9367, the release commit of 1.1, cloned into
  /var/cache/nerite/rel11/r3/repo with the locked limits in the folder
  beside the clone, an empty build folder and an empty home folder;
  ``make signoff THREADS=8 LEVEL=nerite_rts`` as one command, started
  01:32:46 UTC on 27 December 2026. Commits after f06ceb9, whose scripts
  built run ``tree_slew_3ch`` in the project's checkout, change only
  documents, run records and one comment in flow/cts.tcl.
- Netlist: build/flow/1_synth.v md5 b0aff517282cdb29d1849d50cd54137b,
  release 1.0.1's; 4_place.odb, 5_cts.odb and 6_groute.odb byte-identical
  to run ``tree_slew_3ch``'s, and the final DEF byte-identical to that
  run's: md5 a118c445c9a35d081c17a8ad426ab415. It differs from
  clean_rebuild_3's final DEF (785fd357...) because of the clock-tree
  change alone: both runs start from the same netlist and the same global
  placement (``make release-check``), and run ``tree_compare_1_0_1``
  showed that, before the clock-tree change, the current scripts build a
  clock-tree database byte-identical to release 1.0.1's
  (runs/release_tree_compare.rst). The SPEF differs from
  ``tree_slew_3ch``'s only in its ``*DATE`` line, and the final netlist
  (final.v, md5 1a278335...) is the same; the GDS differs in bytes and
  was not compared further (GDSII records carry the time of writing).
- Result: exit status 0 after 5,923 s (1 h 39 min).
  ``SIGNOFF PASS nerite_rts: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels`` (lock 2 of 2; goals 5 of 5 with the die area
  36,632 um2; record 22 of 22 against runs/signoff.csv as renewed from
  ``tree_slew_3ch``).
- Own checks: 16 chains (4,738 flops) shift, no unknown control output
  after any reset order on the synthesized and the final netlist, every
  clock gate and scene-table read inside its times, utilization 52.1%
  placed and 53.7% final, SLVT 5.1% of 53,298 final cells (4.7% at
  global placement), drop at 1.25 times peak power VDD 1.22% and VSS
  1.20% (both at the SRAM clock feed buffers at (85.428, 86.130) um),
  worst SRAM supply pin 0.60% (``VSS`` of scene table 0). Clock check in
  both modes: register and macro pins 29.9 ps at SS and 20.4 ps at FF,
  tree pins 47.3 ps at SS and 38.9 ps at FF
  (``clkbuf_4_7__f_u_render_engine.render_clk/A``), none over 60 ps;
  ``core_clk`` insertion 286.1 to 365.2 ps at SS over 4,547 clock pins.
- Hand-off: collected in build/handoff with the late and early models of
  each corner; ``make model-compare`` put every port edge of both models
  0.42 to 0.50 ps pessimistic against flat timing at every corner, and
  ``make handoff-check`` read both modes' SDC back in OpenSTA at every
  corner within 0.07 ps of the sign-off slack. Outline, pins, bumps and
  the checksum of every hand-off file: runs/handoff_manifest.rst and
  runs/pins.csv, written from this build by scripts/handoff_manifest.py.

Wall time per stage, from the time each stage's output appeared:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 1.0
   * - floorplan, power grid, scan, global placement
     - 10.9
   * - clock tree
     - 3.4
   * - global route
     - 11.5
   * - detailed route
     - 34.1
   * - ECO, fill, extraction, GDS
     - 5.3
   * - views
     - 5.0
   * - sign-off run, own checks, hand-off
     - 27.7

Slack from the sign-off run, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +16.2
     - +73.9
     - +101.1
   * - func
     - hold
     - +33.3
     - +22.4
     - +11.7
   * - shift
     - setup
     - +3,183.9
     - +3,242.7
     - +3,270.5
   * - shift
     - hold
     - +29.5
     - +19.6
     - +11.7

The worst setup path at SS is ``dac_tready`` to
``u_dac_streamer.dac_out_data[1]``, at FF to ``dac_out_data[0]``; the
worst hold path at FF is ``chirp_trigger`` to the trigger's first
register, ``u_chirp_sequencer.trigger_sample``.

Other figures of the sign-off run: clock slew 23.3 ps at TT, port
registers of ``core_clk`` within 19.4 ps of the mean at SS (limit
47.2 ps), mean ``core_clk`` latency 310.0 ps at SS, power 44.65 mW at TT
on the render window (8.06 mW of it the clock, 21.62 mW the macros),
static drop 0.98% at that power (limit 2.4%), cell area 6,912.3 um2, wire
length 394,314 um, 0 router violations, DRC and LVS pass.

Record and release on release_1_1_3ch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the clone, on the same build, on 4 threads each while
``nerite_rts4``'s build ran beside them:
``signoff run signoff/nerite_rts.toml -D flow=build/flow -j 4 --record
--out build/signoff_rec`` ended with ``SIGNOFF PASS nerite_rts: 29
passed; not applicable: frozen, antenna, rebuilt, levels, record`` after
1,576 s and rewrote runs/signoff.csv with the same bytes (the figures
equal those of ``tree_slew_3ch``, from which the committed rows came);
then ``signoff run signoff/nerite_rts.toml -D flow=build/flow -j 4
--release --out build/signoff_rel`` ended with ``SIGNOFF PASS
nerite_rts: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
after 1,626 s, record 22 of 22, its report marked as a release
(``"release": true``) with no check left unrun (verdict lines in
doc/release_notes.rst).

Run release_1_1_4ch: release 1.1, ``nerite_rts4``
--------------------------------------------------

- Commit dcb9367, the same release commit, cloned into
  /var/cache/nerite/rel11/r4/repo with the locked limits in the folder
  beside the clone, an empty build folder and an empty home folder;
  ``make signoff THREADS=8 LEVEL=nerite_rts4`` as one command, started
  03:11:29 UTC on 27 December 2026, once run ``release_1_1_3ch`` had
  ended (its ``--record`` and ``--release`` runs, on 4 threads, ran beside
  this build).
- Netlist: build/nerite_rts4/flow/1_synth.v md5
  1d00171340ebbe47458ae4be2b661161, the same as runs ``first_pass_4ch``,
  ``clean_rebuild_4ch`` and ``tree_slew_4ch``; 4_place.odb, 5_cts.odb and
  6_groute.odb byte-identical to ``tree_slew_4ch``'s, and the final DEF
  byte-identical to that run's: md5 f4e0513567a648c122367ba6701c39cf
  (final.v md5 7bf4db5f...). Every figure of the sign-off report equals
  ``tree_slew_4ch``'s but the bench's run time.
- Result: exit status 0 after 7,118 s (1 h 59 min).
  ``SIGNOFF PASS nerite_rts4: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels`` (lock 2 of 2; goals 5 of 5 items, the four locked
  goals with the die area 39,260.2 um2; record 22 of 22 against
  runs/signoff.csv as renewed from ``tree_slew_4ch``).
- Own checks: 16 chains (5,660 flops: 363 or 364 on ``core_clk``, 207 on
  ``host_clk``) shift, no unknown control output after any reset order
  on the synthesized and the final netlist, every clock gate and
  scene-table read inside its times, utilization 52.3% placed and 54.0%
  final, SLVT 5.6% of 64,631 final cells (5.1% at global placement),
  drop at 1.25 times the power of the stage-5 window VDD 1.12% and VSS
  1.21% (at the SRAM clock feed buffers at (89.640, 86.130) um), worst
  SRAM supply pin 0.47% (``VSS`` of scene table 0). Clock check in both
  modes: register and macro pins 37.5 ps at SS and 24.3 ps at FF, tree
  pins 58.8 ps at SS and 49.5 ps at FF
  (``u_core.u_render_engine.u_render_gate.u_cell/CLK``), none over
  60 ps; ``core_clk`` insertion 302.7 to 387.1 ps at SS over 5,469 clock
  pins.
- Hand-off: collected in build/nerite_rts4/handoff with the late and early
  models of each corner, the drop results, drop report and activity of
  the stage-5 window; ``make model-compare`` put every port edge of both
  models 0.42 to 0.50 ps pessimistic against flat timing at every
  corner, and ``make handoff-check`` read both modes' SDC back in OpenSTA
  at every corner within 0.27 ps of the sign-off slack. Outline, pins,
  bumps and the checksum of every hand-off file:
  runs/nerite_rts4/handoff_manifest.rst and runs/nerite_rts4/pins.csv,
  written from this build by scripts/handoff_manifest.py.

Wall time per stage, from the time each stage's output appeared:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 1.3
   * - floorplan, power grid, scan, global placement
     - 11.8
   * - clock tree
     - 3.8
   * - global route
     - 17.3
   * - detailed route
     - 41.3
   * - ECO, fill, extraction, GDS
     - 6.3
   * - views
     - 6.0
   * - sign-off run, own checks, hand-off
     - 30.8

Slack from the sign-off run, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +14.0
     - +96.3
     - +129.6
   * - func
     - hold
     - +19.0
     - +10.8
     - +2.5
   * - shift
     - setup
     - +3,184.0
     - +3,266.3
     - +3,299.6
   * - shift
     - hold
     - +19.0
     - +10.8
     - +2.5

The worst setup path at SS is ``dac_tready`` to
``u_core.u_dac_streamer.dac_out_data[122]``; the worst hold path at FF is
``chirp_trigger`` to ``u_core.u_chirp_sequencer.trigger_sample``, the
trigger's first register, whose clock arrives later with the new tree
(runs/clock_tree_slew.rst).

Other figures of the sign-off run: clock slew 28.9 ps at TT, port
registers of ``core_clk`` within 29.4 ps of the mean at SS (limit
47.2 ps), mean ``core_clk`` latency 319.3 ps at SS, power 48.60 mW at TT
on the first half of transform stage 5 (7.33 mW of it the clock,
21.52 mW the macros), static drop 0.97% at that power (limit 2.4%), cell
area 8,406.7 um2, wire length 506,630 um, 0 router violations, DRC and
LVS pass.

Record and release on release_1_1_4ch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the clone, on the same build, on 4 threads each, one after the other
(the continuous-integration run below ran beside them):
``signoff run signoff/nerite_rts4.toml -D flow=build/nerite_rts4/flow
-j 4 --record --out build/signoff_rec`` ended with ``SIGNOFF PASS
nerite_rts4: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record`` after 1,653 s and rewrote runs/signoff.csv with the same
bytes; then ``signoff run signoff/nerite_rts4.toml -D
flow=build/nerite_rts4/flow -j 4 --release --out build/signoff_rel``
ended with ``SIGNOFF PASS nerite_rts4: 30 passed; not applicable: frozen,
antenna, rebuilt, levels`` after 2,064 s, goals 5 of 5 items, record 22
of 22, its report marked as a release (``"release": true``) with no check
left unrun (verdict lines in doc/release_notes.rst).

Continuous integration beside the release runs: ``make ci THREADS=4`` on
a clean clone of commit ba85a41 (the release commit with this record's
first part, the hand-off manifest script and documents), with an empty
home folder and nothing in the environment but the path, the home folder,
the temporary folder and the platform's location, passed in 1,031 s
(17.2 minutes), both levels side by side.

Lock, goals and continuous integration
--------------------------------------

The locked limits, with the frozen outline as the goal ``die_area_um2``
(36,600 to 36,665 um2), are committed in signoff/nerite_rts.limits.toml.
In the project's own checkout, ``signoff run signoff/nerite_rts.toml
--only lock,bench,placement,goals`` on the release build passed: lock 2
of 2 (the committed limits equal the locked ones), goals 5 of 5 with a
die of 36,632 um2. (``--only lock,goals`` alone fails, since the goals
need figures that only the bench and placement checks measure.)

.ci/run installs make, gzip and util-linux from Debian and NumPy from
PyPI (requirements.txt), checks the installed design tools, and runs
``make ci THREADS=4``. On clean clones of commits c8d75cb, 7e20768 and
ec4791b, run with an empty home folder and an empty temporary folder and
nothing else in the environment but the path and the tool locations, it
passed in 17.4, 16.5 and 17.9 minutes.

Run clean_rebuild_4ch: the four-channel derivative
--------------------------------------------------

- Commit 9262680, cloned into /var/cache/nerite/s15/clean4/repo with the
  locked limits in the folder beside the clone, an empty build folder and
  an empty home folder; ``make signoff THREADS=8 LEVEL=nerite_rts4`` as one
  command, started 17:19:01 UTC. Later commits change only documents, run
  records and the own clock check's report (scripts/report_clocks.tcl of
  commit d06541c is the one that ran here).
- Netlist: build/nerite_rts4/flow/1_synth.v md5
  1d00171340ebbe47458ae4be2b661161, the same bytes as run
  ``first_pass_4ch`` in the project's checkout, and the final DEF
  byte-identical to that run's (md5 48679730...).
- Result: exit status 0 after 7,779 s (2 h 10 min).
  ``SIGNOFF PASS nerite_rts4: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels`` (lock 2 of 2; goals 3 of 3, as no die-area goal is
  locked for this level yet; record 20 of 20 against the row that
  ``first_pass_4ch`` wrote). Setup +9.2 ps and hold +9.6 ps, power
  45.76 mW, port registers within 40.8 ps of the mean, exactly as in run
  ``first_pass_4ch``.
- Own checks: 16 chains (5,660 flops) shift, no unknown control output
  after any reset order on the synthesized and the final netlist, clock
  slew at the register and macro clock pins 33.3 ps at SS and 24.9 ps at FF
  in both modes, drop report passed.
- Hand-off: collected in build/nerite_rts4/handoff with the late and early
  models of each corner; ``make model-compare`` put every port edge of
  both models 0.42 to 0.50 ps pessimistic against flat timing at every
  corner, and ``make handoff-check`` read both modes' SDC back in OpenSTA
  at every corner within 0.42 ps of the sign-off slack.

Wall time per stage, from the time each stage's output appeared:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 1.3
   * - floorplan, power grid, scan, global placement
     - 13.6
   * - clock tree
     - 3.6
   * - global route
     - 17.3
   * - detailed route
     - 46.6
   * - ECO, fill, extraction, GDS
     - 7.2
   * - views
     - 6.0
   * - sign-off run, own checks, hand-off
     - 34.1
