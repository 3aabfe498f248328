Nerite-RTS release notes
========================

Release 1.2
-----------

Release 1.2 holds both levels, ``nerite_rts`` and ``nerite_rts4``. It
mends two faults of the scene path that release 1.1 shares at both levels,
and it builds the layout with the flow of the power recovery (run record
Power recovery, release 1.2). What changed, and why:

- **A core reset discards a 0-target scene that waits for a table.** A
  0-target scene is committed when its header is taken, but it waited for
  a table in the receiver's scene-wait state, which a core reset held
  through the reset and the clearing; release 1.1 then committed it after
  the clearing and streamed its frames. The receiver now drops such a
  scene while the core is not ready (rtl/host_rx.sv). ``test=core_reset``
  shows it at both levels, and fails on release 1.1's RTL.
- **A host reset at the commit edge lands a scene whole or not at all.**
  The load enable of each table's 29 held fields held the synchronized
  host reset, which rises at any time against ``host_clk``, so the request
  could load while some held bits kept the previous commit's values. The
  fields now load whenever a commit starts for their table, on registered
  terms alone (rtl/scene_handshake.sv). ``make check-reset-reach``, a new
  own check in continuous integration, fails any register without a reset
  whose data or enable an asynchronous reset reaches; it fails on release
  1.1's RTL (58 held fields) and passes now at both levels.
- **The clock tree is sized to its loads.** Each leaf cluster has a BUFx4,
  each level above the leaves one size for the whole level (BUFx6f to
  BUFx12), and the SRAM feeds' delay buffers are BUFx4; every judgment of
  the clock-tree stage follows a full delay update, and a session of its
  own reads every tree pin afresh.
- **Hold is repaired with the kit's delay cells**, HB1xp67 to HB4xp67,
  freed for hold repair alone, at margins of 20 ps at the clock tree and
  24 ps at global route.
- **The clock check asks for 3 ps to spare at SS**: 57 ps at SS, 60 ps at
  FF, at every pin of every clock net.
- **A clock step on the routed layout** (``make clock-eco``) gives the
  slow loads of any clock net that detailed routing took far round a
  buffer of their own, placed so that no wire crosses an SRAM, and routes
  every net again from its guides. In ``nerite_rts`` one render tree net
  had gone round an SRAM, since the tracks over the macros were full, and
  its six leaf buffers read 61.5 to 63.9 ps at SS; after the step the
  worst clock-tree pin reads 47.4 ps.
- **A power target is checked.** ``make check-power`` fails where a
  level's ``power_mw`` passes 42.35 mW (``nerite_rts``) or 45.89 mW
  (``nerite_rts4``).
- **The pending list is locked.** The locked files are the limits of both
  levels and tb/pending; the testbench files are the project's. The
  bench keeps its twelve runs: ``test=core_reset`` runs the zero-scene
  scenario as its second part.

- RTL and flow: commit 83be5a4 built both levels' layouts up to the ECO
  stage, and ``nerite_rts4``'s to the end. Commit cf7d6d4 added the clock
  step, which ran on ``nerite_rts``'s ECO database, and finished that
  level; on ``nerite_rts4`` the step lists no net and leaves the build
  as it was. Later commits change documents, run records and the window
  power script.
- ``nerite_rts4`` is **signed off**, by run ``release_1_2_4ch``
  (runs/clean_rebuild.rst): a fresh clone of commit 83be5a4 ran ``make
  signoff THREADS=8 LEVEL=nerite_rts4``; on that build, from a clone of
  commit ea7e40e, ``signoff run ... --record`` wrote its figures and
  ``signoff run signoff/nerite_rts4.toml -D flow=build/nerite_rts4/flow
  -j 8 --release`` passed (1,850 s), its report marked as a release with
  no check unrun:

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

  Every own check passed, the hand-off set was collected and read back,
  and its manifest is runs/nerite_rts4/handoff_manifest.rst. A fresh
  clone of commit 57ad07b ran the whole ``make signoff THREADS=8
  LEVEL=nerite_rts4`` from empty folders to the same final DEF byte for
  byte, SIGNOFF PASS, every own check and the hand-off read back (run
  ``signoff_1_2_4ch_clean``), on whose build ``signoff run ...
  --release`` printed ``SIGNOFF PASS nerite_rts4: 30 passed``.
- ``nerite_rts`` is **signed off**, by run ``release_1_2_3ch_clock_step``
  (runs/clean_rebuild.rst): the build of run ``release_1_2_3ch`` (a
  fresh clone of commit 83be5a4) up to its ECO database, the clock step
  of commit cf7d6d4 on it, and finish, GDS and views in a fresh clone of
  commit cf7d6d4. In that clone ``signoff run ... --record`` wrote its
  figures and ``signoff run signoff/nerite_rts.toml -D flow=build/flow -j
  8 --release`` passed (about 1,740 s), its report marked as a release
  with no check unrun:

  ::

      N/A   frozen       the configuration freezes nothing
      PASS  lock         3 of 3 items passed, 0 s
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  size         2 of 2 items passed, 39 s
      N/A   antenna      the kit has no antenna rules
      PASS  structure    6 of 6 items passed, 56 s
      PASS  design       14 of 14 items passed, 95 s
      PASS  bench        16 of 16 items passed, 99 s
      PASS  equiv        6 of 6 items passed, 114 s
      PASS  coverage     3 of 3 items passed, 147 s
      PASS  placement    4 of 4 items passed, 179 s
      PASS  crossings    6 of 6 items passed, 268 s
      PASS  grid         7 of 7 items passed, 294 s
      PASS  electrical   13 of 13 items passed, 386 s
      PASS  parasitics   3 of 3 items passed, 389 s
      PASS  slack        42 of 42 items passed, 391 s
      PASS  corners      11 of 11 items passed, 392 s
      PASS  lvs          7 of 7 items passed, 402 s
      PASS  macros       11 of 11 items passed, 713 s
      PASS  exceptions   3 of 3 items passed, 806 s
      PASS  clocks       16 of 16 items passed, 807 s
      PASS  constrained  19 of 19 items passed, 807 s
      PASS  sdc          21 of 21 items passed, 807 s
      PASS  power        4 of 4 items passed, 836 s
      PASS  gatesim      24 of 24 items passed, 1098 s
      PASS  ir           2 of 2 items passed, 1207 s
      PASS  routing      6 of 6 items passed, 1214 s
      PASS  drc          3 of 3 items passed, 1524 s
      PASS  mutants      2 of 2 items passed, 1583 s
      PASS  rtl          7 of 7 items passed, 1666 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       3 of 3 items passed, 72 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS nerite_rts: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  Every own check passed, the clock check (worst tree pin 47.4 ps at SS)
  and the power target (41.42 mW against 42.35) among them; the hand-off
  set was collected and read back, and its manifest is
  runs/handoff_manifest.rst. Run ``release_1_2_3ch``, the same build
  finished without the clock step, passed the sign-off tool too but
  failed the clock check (63.9 ps at SS), and is not released. A fresh
  clone of commit c47d3d3 with empty folders rebuilt the same final DEF
  byte for byte with ``make gds`` (run ``rebuild_1_2_3ch``), and a fresh
  clone of commit d6b875e ran the whole ``make signoff THREADS=8
  LEVEL=nerite_rts`` from empty folders to the same final DEF, SIGNOFF
  PASS, every own check and the hand-off read back (run
  ``signoff_1_2_3ch_clean``), on whose build ``signoff run ... --release``
  printed ``SIGNOFF PASS nerite_rts: 30 passed``.

Figures of the two runs (the README's table of targets gives each against
its target):

.. list-table::
   :header-rows: 1

   * - figure
     - ``nerite_rts``, run ``release_1_2_3ch_clock_step``
     - ``nerite_rts4``, run ``release_1_2_4ch``
   * - setup slack at SS, TT, FF
     - +20.8, +88.2, +116.1 ps
     - +16.7, +80.1, +112.1 ps
   * - hold slack at SS, TT, FF
     - +28.4, +18.2, +9.2 ps
     - +25.4, +15.8, +10.7 ps
   * - worst clock-tree pin at SS (57 ps asked, limit 60 ps)
     - 47.4 ps
     - 46.5 ps
   * - port registers of ``core_clk`` from the mean at SS (limit 47.2 ps)
     - 28.8 ps
     - 36.8 ps
   * - power at TT on the sign-off window (target)
     - 41.42 mW (42.35 mW)
     - 45.87 mW (45.89 mW)
   * - clock tree's share of that power
     - 4.84 mW
     - 4.65 mW
   * - cells, synthesized and final
     - 47,516 and 53,411
     - 57,766 and 65,153
   * - final DEF, md5
     - 31087d4d5bbe98420d6cab5c98eaec9f
     - a24901b785511a6925c9680f7c1e9c7a

- ``make window-power`` on both release layouts measured every window of
  a sustained chirp with the sign-off power check: each level's sign-off
  window is still its highest, 1.00 mW above the next in ``nerite_rts``
  and 0.16 mW in ``nerite_rts4`` (run record Window power, section
  Release 1.2).
- tb/pending is empty.

Known limitations
~~~~~~~~~~~~~~~~~

- The clock step mends, after routing, the nets that the clock-tree
  stage's buffers in the channels between SRAMs leave to go round one;
  the stage itself still places them there.
- ``nerite_rts4`` meets its power target by 0.02 mW.
- The SRAM macros are the kit's abstract views with a typical-only
  Liberty view; the timing models are exact at the hand-off's driving
  cell and load; the drop figures hold only for the bump array that the
  integration notes describe (as in release 1.1).


Release 1.1
-----------

Release 1.1 holds both levels: ``nerite_rts`` (three receive channels)
and the four-channel derivative ``nerite_rts4``, each signed off by a
clean ``make signoff`` of its own from one release commit. The RTL is
that of release 1.0.1, frozen at commit 1f481c7; ``nerite_rts4`` wraps
it at four channels (rtl/nerite_rts4.sv). What changed since release
1.0.1, and why:

- **The clock tree meets 60 ps of slew at every pin.** The tree is built
  under ``set_max_transition 60 -clock_path``, so the limit holds at the
  tree's own buffers, gates and SRAM feed buffers as well as at the clock
  pins. Release 1.0.1 met it only at the clock pins: 136.8 ps at SS at a
  leaf buffer of the render's tree, whose last H-tree level spread 13
  buffers over 131.6 um of wire, and up to 106.3 ps at an SRAM feed
  buffer in ``nerite_rts4``'s build of that time, fed over 170.9 um.
  flow/cts.tcl now builds with a fanout limit of 8, buffers and repeats
  each clock port's wire, gives far loads a buffer halfway (a copy of
  their driver where they are tree buffers, so their arrival stays) and
  repeats each SRAM feed every 40 um, taking it near the macro with delay
  buffers beside it. The project's clock check now fails on any
  clock-net pin over 60 ps (runs/clock_tree_slew.rst). This changes
  ``nerite_rts``'s clock tree and routing, so it is signed off again; its
  netlist and global placement stay those of release 1.0.1, which
  ``make release-check`` proves in continuous integration.
- **The derivative is part of the release.** ``nerite_rts4`` (configuration
  signoff/nerite_rts4.toml) has its own outline, a locked die-area goal of
  39,225 to 39,295 um2 for its 241.542 x 162.540 um die, its own pin
  positions and bump origin (integration notes, Four-channel level), and
  its own sign-off power window: the first 269 cycles of transform stage
  5, its chirp's highest (45.83 mW against 45.76 mW for the render window
  before the tree changed). The bench marks that window with
  ``stage5_start_ns`` and ``stage5_end_ns``.
- **Clock gates are checked.** ``make check-gates`` simulates each
  level's RTL and fails on any edge that a clock gate passes outside the
  times in the specification's section Clock gates, or on a scene-table
  read outside the render's slots. It catches the gate and scene-table
  mutants that no output shows; the other surviving mutants are listed
  with their reasons in the specification's verification plan.
- **The level settings leave the released level unchanged.** Built from
  the level settings, ``nerite_rts``'s clock-tree database is
  byte-identical to one built from release 1.0.1's commit (run
  ``tree_compare_1_0_1``).
- **Each level's hand-off set has a manifest.** scripts/handoff_manifest.py
  writes the outline, the pin table, the bump array and the MD5 checksum
  of every hand-off file from a build (runs/handoff_manifest.rst,
  runs/nerite_rts4/handoff_manifest.rst).

- Release commit: dcb9367. Later commits change only documents, run
  records and the manifest script, which reads a finished build.
- Signed off by runs ``release_1_1_3ch`` and ``release_1_1_4ch``
  (runs/clean_rebuild.rst): for each level a fresh clone of commit
  dcb9367 in a folder of its own, with the locked limits beside it and
  empty build and home folders, ran ``make signoff THREADS=8`` (with
  ``LEVEL=nerite_rts`` and ``LEVEL=nerite_rts4``) as one command, one
  after the other. Each ended with ``SIGNOFF PASS`` and 30 checks passed,
  its own checks passed (the clock slew at every tree pin included), and
  it built and read back its hand-off set. On each build,
  ``signoff run ... --record`` and then ``signoff run ... --release``
  passed; the release runs printed the verdict lines below. Each tool
  report marks its run as a release with no check left unrun.

  ``nerite_rts``, ``signoff run signoff/nerite_rts.toml -D flow=build/flow
  --release`` (1,626 s on 4 threads):

  ::

      PASS  lock         2 of 2 items passed, 0 s
      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      PASS  size         2 of 2 items passed, 33 s
      PASS  structure    6 of 6 items passed, 36 s
      N/A   antenna      the kit has no antenna rules
      PASS  design       14 of 14 items passed, 58 s
      PASS  lvs          7 of 7 items passed, 214 s
      PASS  placement    4 of 4 items passed, 248 s
      PASS  crossings    6 of 6 items passed, 265 s
      PASS  grid         7 of 7 items passed, 284 s
      PASS  equiv        6 of 6 items passed, 371 s
      PASS  electrical   13 of 13 items passed, 409 s
      PASS  parasitics   3 of 3 items passed, 410 s
      PASS  slack        42 of 42 items passed, 411 s
      PASS  corners      11 of 11 items passed, 411 s
      PASS  constrained  19 of 19 items passed, 563 s
      PASS  clocks       16 of 16 items passed, 563 s
      PASS  exceptions   3 of 3 items passed, 563 s
      PASS  sdc          21 of 21 items passed, 563 s
      PASS  macros       11 of 11 items passed, 598 s
      PASS  routing      6 of 6 items passed, 759 s
      PASS  coverage     3 of 3 items passed, 760 s
      PASS  power        4 of 4 items passed, 820 s
      PASS  bench        16 of 16 items passed, 875 s
      PASS  gatesim      24 of 24 items passed, 1106 s
      PASS  ir           2 of 2 items passed, 1164 s
      PASS  rtl          7 of 7 items passed, 1211 s
      PASS  drc          3 of 3 items passed, 1466 s
      PASS  mutants      2 of 2 items passed, 1551 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       3 of 3 items passed, 66 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS nerite_rts: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  ``nerite_rts4``, ``signoff run signoff/nerite_rts4.toml -D
  flow=build/nerite_rts4/flow --release`` (2,064 s on 4 threads):

  ::

      PASS  lock         2 of 2 items passed, 0 s
      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      PASS  size         2 of 2 items passed, 27 s
      N/A   antenna      the kit has no antenna rules
      PASS  structure    6 of 6 items passed, 35 s
      PASS  design       14 of 14 items passed, 53 s
      PASS  crossings    6 of 6 items passed, 61 s
      PASS  equiv        6 of 6 items passed, 65 s
      PASS  placement    4 of 4 items passed, 75 s
      PASS  lvs          7 of 7 items passed, 216 s
      PASS  grid         7 of 7 items passed, 231 s
      PASS  bench        16 of 16 items passed, 304 s
      PASS  electrical   13 of 13 items passed, 504 s
      PASS  parasitics   3 of 3 items passed, 507 s
      PASS  slack        42 of 42 items passed, 508 s
      PASS  corners      11 of 11 items passed, 508 s
      PASS  coverage     3 of 3 items passed, 509 s
      PASS  macros       11 of 11 items passed, 520 s
      PASS  power        4 of 4 items passed, 708 s
      PASS  exceptions   3 of 3 items passed, 915 s
      PASS  clocks       16 of 16 items passed, 915 s
      PASS  constrained  19 of 19 items passed, 915 s
      PASS  sdc          21 of 21 items passed, 915 s
      PASS  ir           2 of 2 items passed, 994 s
      PASS  routing      6 of 6 items passed, 1056 s
      PASS  rtl          7 of 7 items passed, 1366 s
      PASS  gatesim      24 of 24 items passed, 1487 s
      PASS  drc          3 of 3 items passed, 1925 s
      PASS  mutants      2 of 2 items passed, 1971 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       3 of 3 items passed, 82 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS nerite_rts4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures of the two release runs (the README's table of targets gives
each against its target):

.. list-table::
   :header-rows: 1

   * - figure
     - ``nerite_rts``, run ``release_1_1_3ch``
     - ``nerite_rts4``, run ``release_1_1_4ch``
   * - setup slack at SS, TT, FF
     - +16.2, +73.9, +101.1 ps
     - +14.0, +96.3, +129.6 ps
   * - hold slack at SS, TT, FF
     - +33.3, +22.4, +11.7 ps
     - +19.0, +10.8, +2.5 ps
   * - worst clock-tree pin at SS (limit 60 ps)
     - 47.3 ps
     - 58.8 ps
   * - port registers of ``core_clk`` from the mean at SS (limit 47.2 ps)
     - 19.4 ps
     - 29.4 ps
   * - power at TT on the sign-off window
     - 44.65 mW (render)
     - 48.60 mW (first half of transform stage 5)
   * - drop at 1.25 times that power, VDD and VSS
     - 1.22%, 1.20%
     - 1.12%, 1.21%
   * - cells, synthesized and final
     - 47,358 and 53,298
     - 57,778 and 64,631
   * - utilization, global placement and final
     - 52.1%, 53.7%
     - 52.3%, 54.0%
   * - final DEF, md5
     - a118c445c9a35d081c17a8ad426ab415
     - f4e0513567a648c122367ba6701c39cf

- signoff/pending is empty.

Hand-off set
~~~~~~~~~~~~

``make signoff`` (or ``make handoff`` after it) writes each level's set
into build/handoff (``nerite_rts``) or build/nerite_rts4/handoff
(``nerite_rts4``, every file named ``nerite_rts4``). The files and their
producers are those of release 1.0.1 below; the activity and drop results
of ``nerite_rts4`` are those of its own sign-off window. The MD5 checksum
and size of every file of both release sets are in the hand-off
manifests.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM macros are the kit's abstract views with a typical-only Liberty
  view. SRAM timing at SS and FF, SRAM power and the drop at the SRAM pins
  are estimates; the macros' GDS cells are empty.
- The timing models are exact, less their 0.5 ps guard, at the hand-off's
  driving cell (BUFx4 on every input and clock port) and load (5 fF); at
  other conditions see release 1.0.1's limitation below.
- The drop figures hold only for the bump array over each block that the
  integration notes describe.
- The new tree costs power: 3.2 mW at TT in ``nerite_rts`` against
  release 1.0.1, and about 2.8 mW in ``nerite_rts4`` against its build
  before the change (runs/clock_tree_slew.rst).
- ``nerite_rts4``'s worst tree pin, the render's clock gate, has 1.2 ps
  to the 60 ps limit, and its hold at FF 2.5 ps (``chirp_trigger`` to the
  trigger's first register). Both pass.
- Setup margin at SS is +16.2 ps (``nerite_rts``) and +14.0 ps
  (``nerite_rts4``), set by the DAC ready input's paths to the DAC output
  registers.
- Sign-off's DRC ran on a subset of each die's windows, as the tool draws
  them; LVS traces metal and vias to the cells' pins (the kit has no LVS
  deck).

Release 1.0.1
-------------

Release 1.0.1 is the same hard block, with the RTL frozen at commit
1f481c7, built by the flow scripts of commit 4c00871 and signed off. It
changes how the block is built and what is handed off, not what it does.

What changed, and why:

- Synthesis repeats in any folder. Yosys's ``splitnets`` made its one-bit
  wires in the order of the old wires' addresses, which moved with the
  size of the process environment and so with the working folder's path;
  flow/synth.tcl now runs ``sort`` after it, and ``make ci`` synthesizes
  again in a second folder and compares the bytes (``make synth-repeat``,
  runs/synthesis_repeat.rst). Release 1.0 signed off from one folder, but a
  checkout elsewhere synthesized another netlist.
- The timing models are never optimistic at the hand-off conditions. Each
  corner has a late model (``read_liberty -max``, for setup) and an early
  one (``-min``, for hold), whose arcs are write_timing_model's moved to the
  routed block's own timing with the derates applied, per port, check and
  edge, plus a 0.5 ps guard (scripts/model_bounds.py, ``make
  model-compare``). Release 1.0's single model was up to 21.7 ps
  optimistic in input setup and 162.7 ps in ``host_tready`` hold
  (runs/timing_model_compare.rst, Release 1.0).
- The DAC output registers stand level with their pins. flow/floorplan.tcl
  now follows the inverter and the feed-through buffer to the port; at
  global placement on one netlist this measured better at SS than the
  middle rows of release 1.0, both from ``dac_tready`` (-9.4 against
  -27.5 ps) and to the pins (+120.1 against +23.9 ps)
  (runs/dac_output_stage.rst).
- Setup is repaired to 10 ps above zero at global route. The first build
  of these scripts, with the registers spread along the east edge, read
  -4.3 ps at SS after the ECO on one ``dac_tready`` path; detailed routing
  had moved that path by -5 ps from its global-route estimate.

- Release commit: 4c00871. The commits after it that followed release
  1.0.1 changed only documents and run records (runs/); those of the
  derivative and of release 1.1 change the scripts. Its build repeats bit for bit in another folder: the
  release run's clone synthesized the netlist of the project's checkout
  (md5 b0aff517...), placed it identically, and wrote a final DEF
  byte-identical to the project's own build of the same scripts.
- Signed off by run ``clean_rebuild_3`` (runs/clean_rebuild.rst): a fresh
  clone of commit 4c00871 in a folder of its own, with the locked limits
  beside it, ``make signoff THREADS=8`` as one command, which ended with
  ``SIGNOFF PASS nerite_rts: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels``, passing own checks, and the hand-off set built and
  read back. On that build,
  ``signoff run signoff/nerite_rts.toml -D flow=build/flow --record``
  renewed runs/signoff.csv, and then
  ``signoff run signoff/nerite_rts.toml -D flow=build/flow --release``
  printed the verdict lines below, in 1,230 s on 8 threads. The tool's
  report marks the run as a release with no check left unrun.

  ::

      PASS  lock         2 of 2 items passed, 0 s
      N/A   frozen       the configuration freezes nothing
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  size         2 of 2 items passed, 51 s
      PASS  design       14 of 14 items passed, 53 s
      PASS  structure    6 of 6 items passed, 61 s
      N/A   antenna      the kit has no antenna rules
      PASS  bench        16 of 16 items passed, 79 s
      PASS  coverage     3 of 3 items passed, 118 s
      PASS  equiv        6 of 6 items passed, 174 s
      PASS  placement    4 of 4 items passed, 244 s
      PASS  crossings    6 of 6 items passed, 260 s
      PASS  electrical   13 of 13 items passed, 306 s
      PASS  parasitics   3 of 3 items passed, 310 s
      PASS  corners      11 of 11 items passed, 311 s
      PASS  slack        42 of 42 items passed, 312 s
      PASS  lvs          7 of 7 items passed, 346 s
      PASS  grid         7 of 7 items passed, 384 s
      PASS  exceptions   3 of 3 items passed, 491 s
      PASS  constrained  19 of 19 items passed, 492 s
      PASS  clocks       16 of 16 items passed, 492 s
      PASS  sdc          21 of 21 items passed, 492 s
      PASS  power        4 of 4 items passed, 669 s
      PASS  macros       11 of 11 items passed, 802 s
      PASS  gatesim      24 of 24 items passed, 828 s
      PASS  routing      6 of 6 items passed, 912 s
      PASS  ir           2 of 2 items passed, 1016 s
      PASS  rtl          7 of 7 items passed, 1046 s
      PASS  drc          3 of 3 items passed, 1125 s
      PASS  mutants      2 of 2 items passed, 1173 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       3 of 3 items passed, 47 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS nerite_rts: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- Setup slack at SS +9.8 ps, TT +68.2 ps, FF +97.0 ps; hold +24.9, +19.9
  and +10.4 ps; power 41.44 mW on the render window; drop at 1.25 times
  peak power VDD 1.06%, VSS 1.20%, worst SRAM supply pin 0.57%. The
  README's table of targets gives every figure of the run.
- signoff/pending is empty.

Hand-off set
~~~~~~~~~~~~

``make signoff`` (or ``make handoff`` after it) writes the set into
build/handoff. Against release 1.0, the three Liberty models are replaced
by six.

.. list-table::
   :header-rows: 1

   * - file
     - producer
   * - nerite_rts.gds
     - flow/gds.py (``make gds``): the routed DEF merged with the kit's
       cell layouts in KLayout
   * - nerite_rts.lef
     - flow/views.tcl (``make views``), OpenROAD ``write_abstract_lef``
   * - nerite_rts_<corner>_late.lib, nerite_rts_<corner>_early.lib for
       slow, typical and fast
     - scripts/model_bounds.py (``make model-compare``, inside
       ``make handoff``) from flow/views.tcl's ``write_timing_model`` view
       of each corner, written in its own session
   * - nerite_rts_func.sdc, nerite_rts_shift.sdc
     - flow/views.tcl, OpenSTA ``write_sdc`` of the mode's constraints on
       the final layout
   * - nerite_rts.v
     - flow/finish.tcl (``make finish``)
   * - nerite_rts.spef
     - flow/finish.tcl, OpenROAD extraction with the kit's rules and the
       platform's per-cut via resistance
   * - ir/
     - the sign-off tool's static drop analysis
   * - ir_report.rst, ir_VDD.png, ir_VSS.png
     - scripts/ir_report.py (``make ir-report``)
   * - power/, activity/activity.tcl
     - the sign-off tool's power run and its activity on the peak window

doc/integration.rst tells how to use each, and which model serves which
analysis.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM macros are the kit's abstract views with a typical-only Liberty
  view. SRAM timing at SS and FF, SRAM power and the drop at the SRAM pins
  are estimates; the macros' GDS cells are empty.
- The timing models are exact, less their 0.5 ps guard, at the hand-off's
  driving cell (BUFx4 on every input and clock port) and load (5 fF). On
  the release 1.0 layout, a BUFx2 on the clock ports left them up to
  5.8 ps optimistic (input hold, output setup), 15 fF loads up to 5.3 ps
  (``host_tready`` setup), and BUFx2 on the data inputs up to 1.2 ps
  (runs/timing_model_compare.rst). For other conditions, rerun
  ``make model-compare`` with the top's driving cells and loads in the
  functional constraints.
- The drop figures hold only for the bump array over the block that the
  integration notes describe.
- Shift mode in plain OpenSTA needs run-time copies of the kit's
  sequential Liberty files (scripts/clock_gate_liberty.tcl).
- Setup margin at SS is +9.8 ps, set by the DAC ready input's path to the
  southernmost DAC output register, at the end of an enable net that runs
  along the whole east edge (runs/clean_rebuild.rst).
- Sign-off's DRC ran on 77 of the die's 384 windows, as the tool draws
  them; LVS traces metal and vias to the cells' pins (the kit has no LVS
  deck).

Release 1.0
-----------

Release 1.0 is the hard block ``nerite_rts``: the frozen RTL of commit
1f481c7 (three receive channels), built to a routed ASAP7 layout by the
flow scripts of commit 99c65b0 and signed off.

- Release commit: 99c65b0. The commits after it up to b83fc81 change
  only documents and run records (runs/); release 1.0.1 changes the
  scripts. Release 1.0 is built by checking out 99c65b0 and running
  ``make signoff``. Its synthesis repeats only within one folder (Known
  limitations), so a checkout elsewhere may reach a different netlist of
  the same size and must be signed off again.
- Signed off by run ``clean_rebuild_2`` (runs/clean_rebuild.rst): a fresh
  clone of commit 99c65b0, ``make signoff THREADS=8`` as one command,
  which ended with ``SIGNOFF PASS nerite_rts: 29 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels`` and passing own checks, and
  built and read back the hand-off set. On that build,
  ``signoff run signoff/nerite_rts.toml -D flow=build/flow --record``
  wrote runs/signoff.csv, and then
  ``signoff run signoff/nerite_rts.toml -D flow=build/flow --release``
  printed the verdict lines below (the lock check's line, which had no
  lock to compare in the clone, left out), in 1,154 s on 8 threads. The
  tool's report marks the run as a release with no check left unrun.

  ::

      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      PASS  size         2 of 2 items passed, 43 s
      PASS  structure    6 of 6 items passed, 50 s
      N/A   antenna      the kit has no antenna rules
      PASS  design       14 of 14 items passed, 72 s
      PASS  bench        16 of 16 items passed, 81 s
      PASS  placement    4 of 4 items passed, 94 s
      PASS  equiv        6 of 6 items passed, 107 s
      PASS  coverage     3 of 3 items passed, 107 s
      PASS  crossings    6 of 6 items passed, 155 s
      PASS  grid         7 of 7 items passed, 233 s
      PASS  electrical   13 of 13 items passed, 280 s
      PASS  parasitics   3 of 3 items passed, 284 s
      PASS  slack        42 of 42 items passed, 286 s
      PASS  corners      11 of 11 items passed, 287 s
      PASS  lvs          7 of 7 items passed, 311 s
      PASS  constrained  19 of 19 items passed, 515 s
      PASS  clocks       16 of 16 items passed, 515 s
      PASS  exceptions   3 of 3 items passed, 516 s
      PASS  sdc          21 of 21 items passed, 516 s
      PASS  power        4 of 4 items passed, 518 s
      PASS  macros       11 of 11 items passed, 580 s
      PASS  ir           2 of 2 items passed, 809 s
      PASS  routing      6 of 6 items passed, 843 s
      PASS  gatesim      24 of 24 items passed, 896 s
      PASS  drc          3 of 3 items passed, 1047 s
      PASS  rtl          7 of 7 items passed, 1061 s
      PASS  mutants      2 of 2 items passed, 1081 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       3 of 3 items passed, 63 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS nerite_rts: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

- signoff/pending is empty.

Hand-off set
~~~~~~~~~~~~

``make signoff`` (or ``make handoff`` after it) writes the set into
build/handoff.

.. list-table::
   :header-rows: 1

   * - file
     - producer
   * - nerite_rts.gds
     - flow/gds.py (``make gds``): the routed DEF merged with the kit's
       cell layouts in KLayout
   * - nerite_rts.lef
     - flow/views.tcl (``make views``), OpenROAD ``write_abstract_lef``
   * - nerite_rts_slow.lib, nerite_rts_typical.lib, nerite_rts_fast.lib
     - flow/views.tcl, OpenROAD ``write_timing_model``, one session per
       corner
   * - nerite_rts_func.sdc, nerite_rts_shift.sdc
     - flow/views.tcl, OpenSTA ``write_sdc`` of the mode's constraints on
       the final layout
   * - nerite_rts.v
     - flow/finish.tcl (``make finish``)
   * - nerite_rts.spef
     - flow/finish.tcl, OpenROAD extraction with the kit's rules and the
       platform's per-cut via resistance
   * - ir/
     - the sign-off tool's static drop analysis
   * - ir_report.rst, ir_VDD.png, ir_VSS.png
     - scripts/ir_report.py (``make ir-report``)
   * - power/, activity/activity.tcl
     - the sign-off tool's power run and its activity on the peak window

doc/integration.rst tells how to use each.

Figures
~~~~~~~

The README's table of targets gives the measured figures of run
``clean_rebuild_2``.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM macros are the kit's abstract views with a typical-only Liberty
  view. SRAM timing at SS and FF, SRAM power and the drop at the SRAM pins
  are estimates; the macros' GDS cells are empty.
- The timing models carry no on-chip-variation derate and only the latest
  clock-to-output of each output; their input setup and hold and their
  output hold are optimistic against flat timing
  (runs/timing_model_compare.rst). Sign off the top with the netlist and
  SPEF.
- The drop figures hold only for the bump array over the block that the
  integration notes describe.
- Shift mode in plain OpenSTA needs run-time copies of the kit's
  sequential Liberty files (scripts/clock_gate_liberty.tcl).
- The DAC output registers stand in the middle rows of their fence, not
  level with their pins (doc/integration.rst, Pins).
- Setup margin at SS is +11.1 ps, set by paths inside the butterfly lanes
  and by the DAC ready input's path to the 132 DAC output registers
  (runs/clock_tree.rst).
- Synthesis repeats in one folder, but a checkout in another folder may
  give another netlist of the same size, and so a different layout.
- Sign-off's DRC ran on 77 of the die's 384 windows, as the tool draws
  them; LVS traces metal and vias to the cells' pins (the kit has no LVS
  deck).
