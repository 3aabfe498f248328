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
