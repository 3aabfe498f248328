Power recovery, release 1.2
===========================

Release 1.1 signs both levels off, but its clock tree and its hold repair
cost power that the function does not need. The specification's
power-recovery target is each level's standard-cell power at least 10%
below release 1.1's on the same locked testbench and workload:
``power_mw`` of the sign-off power check at TT on the sign-off window at
most 42.35 mW for ``nerite_rts`` (release 1.1: 44.65) and 45.89 mW for
``nerite_rts4`` (release 1.1: 48.60), every other target of release 1.1
kept. This record gives the breakdown of release 1.1's power, each change
with its cause and the tools' lines, and the result per level. Figures
name the run that made them; what was not run is said so.

Release 1.1 rebuilt
-------------------

Both levels were built again from the release 1.1 scripts (commit
9883807) in fresh build folders, ``make finish THREADS=8`` and ``make
finish THREADS=8 LEVEL=nerite_rts4`` (runs ``baseline_1_1_3ch`` and
``baseline_1_1_4ch``). ``baseline_1_1_3ch``'s final DEF has md5
a118c445c9a35d081c17a8ad426ab415, byte-identical to release 1.1's
(``release_1_1_3ch``). ``baseline_1_1_4ch``'s has md5 f4e0513567a648c122367ba6701c39cf, byte-identical to release 1.1's (``release_1_1_4ch``).

The sign-off power check then ran alone on each final database::

    signoff run signoff/nerite_rts.toml -D flow=build/flow --only power -j 4 --out <folder>

For ``baseline_1_1_3ch``::

    PASS  power        4 of 4 items passed, 293 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 45432.3 to 45686 ns of the run's 92872.3
    figures: power_mw=44.649

release 1.1's figure to the last digit. For ``baseline_1_1_4ch`` the check passed (4 of 4 items, 337 s, activity counted from 43961.2 to 44214.9 ns) with ``figures: power_mw=48.596``, release 1.1's 48.60 mW.

Breakdown of release 1.1
------------------------

scripts/power_breakdown.tcl reads a stage's database at TT as the sign-off
power check does (LVT and SLVT cells, the SRAMs' Liberty copies without
power groups, the functional constraints with propagated clocks), the
parasitics that the power check extracted (its ``parasitics/TT.spef``) and
the activity that it counted on its window (``activity/activity.tcl``, one
line a pin of the gate-level run), and adds the power of each instance
into its group: clock-tree buffers (buffers and inverters that drive a
clock net), clock gates, registers, hold buffers (named ``hold*`` by the
repair), combinational logic, and other cells (ties, taps, fill). It
prints leakage by Vt, and the switching power of the register and
clock-gate clock pins' own capacitance, which is a share of the tree
buffers' switching power (the timer books a net's switching power to its
driver). It fails where the groups do not add up to the design's total.

Its total on ``baseline_1_1_3ch``, 22.973 mW, lies 0.052 mW under the
sign-off check's standard-cell power (44.649 less the SRAMs' 21.624 mW,
23.025 mW), and on ``baseline_1_1_4ch``, 27.044 mW, 0.036 mW under it
(48.596 less 21.516 mW, 27.080 mW); the sign-off check reads copies of the sequential Liberty
files and the RVT files as well, which the breakdown does not. Its
registers' 7.257 and 7.729 mW equal the check's ``sequential_power_mw``.

Release 1.1's power at TT on each level's sign-off window, by group
(internal, switching and leakage power in mW; run ``baseline_1_1_3ch``
on its render window, ``baseline_1_1_4ch`` on its stage-5 window):

.. list-table::
   :header-rows: 1

   * - group
     - nerite_rts: cells
     - internal
     - switching
     - leakage
     - total
     - nerite_rts4: cells and total
   * - clock-tree buffers
     - 863 (all BUFx12)
     - 4.906
     - 2.812
     - 0.003
     - 7.721
     - 1,005 (all BUFx12): 7.153
   * - of which the register and clock-gate clock pins' capacitance
     -
     -
     - 1.294
     -
     - 1.294
     - 1.231
   * - clock gates
     - 8
     - 0.006
     - 0.003
     - 0.000
     - 0.009
     - 8: 0.006
   * - registers
     - 4,756
     - 6.686
     - 0.559
     - 0.012
     - 7.257
     - 5,678: 7.729
   * - hold buffers
     - 3,945 (all BUFx2)
     - 0.255
     - 0.106
     - 0.004
     - 0.365
     - 4,285 (all BUFx2): 0.406
   * - combinational logic
     - 43,431
     - 3.345
     - 4.195
     - 0.081
     - 7.621
     - 53,520: 11.750
   * - leakage of LVT cells
     -
     -
     -
     - 0.068
     -
     - 0.079
   * - leakage of SLVT cells
     -
     -
     -
     - 0.033
     -
     - 0.039
   * - standard cells
     - 53,003
     - 15.198
     - 7.675
     - 0.101
     - 22.973
     - 64,496: 27.044

The clock tree and the registers take two thirds of the standard cells'
power. Of the tree's 7.72 mW, 4.91 mW is the buffers' own internal power:
863 BUFx12, of which about 570 are leaf buffers that drive at most 8
registers each. The registers' 7.26 mW is almost all internal power,
which their clock pins draw at every edge; it follows the RTL's clocking
and is left as it is. The hold buffers draw 0.37 mW (1.6%), leakage 0.10
mW (0.4%). The target asks for 2.30 mW (``nerite_rts``) and 2.71 mW
(``nerite_rts4``): it lies in the tree.

Trials of the clock-tree stage
------------------------------

Each idea was judged from the stage that it changes: the clock-tree stage
alone, from each level's unchanged global placement of the rebuilt
release 1.1 (``CTS_TREE_ONLY=1`` for the tree alone, or the whole stage
with its repair), in a trial folder, on 3 or 4 threads. Slews are
estimated from placement at SS; the spread is each register's clock
arrival less the mean at SS. Power is the breakdown above at TT on the
stage's database with wires estimated from placement, with the activity
that the sign-off power check counted on the window for that netlist (the
check, run alone on a copy of the stage's database, writes the activity
before it stops at the unrouted layout's extraction). Power at this stage
lies under the routed figure (release 1.1: 22.871 against 22.973 mW in
``nerite_rts``, 26.645 against 27.044 mW in ``nerite_rts4``).

.. list-table::
   :header-rows: 1

   * - trial
     - level
     - clock buffers
     - worst tree pin
     - registers from the mean
     - clock-tree power
     - result
   * - release 1.1 (rebuilt), after repair
     - nerite_rts
     - 863 BUFx12
     - 48.1 ps
     - -19.6 to +22.7 ps
     - 7.833 mW (whole stage: 22.871 mW)
     - reference
   * - every tree buffer downsized after the tree, leaves first, to the
       smallest size whose loads read 45 ps (T1)
     - nerite_rts
     - 752 BUFx2, 57 BUFx3, 7 BUFx4, 2 BUFx6f
     - 118.6 ps, 634 pins over 45 ps
     - -69.9 to +57.4 ps
     - not read
     - rejected: the buffers were judged before the SRAM feeds' copies
       loaded their nets and before the levels above them slowed their
       inputs, and the sizes differed from leaf to leaf, which unbalanced
       the tree
   * - the tree builder gives each leaf cluster a BUFx4
       (``-sink_clustering_buffer``), BUFx12 above (T5)
     - nerite_rts
     - 570 BUFx4, 300 BUFx12
     - 43.9 ps
     - -34.5 to +40.1 ps
     - 5.307 mW (whole stage: 20.056 mW)
     - taken
   * - and every level above the leaves built with BUFx6f
       (``-tree_buf``, T3)
     - nerite_rts
     - 570 BUFx4, 80 BUFx6f, 4 BUFx8, 240 BUFx12
     - 80.5 ps at a far load's copy
     - -45.4 to +73.0 ps
     - not read
     - rejected
   * - leaf BUFx4, then each level of each tree above the leaves sized
       to one size for the level, BUFx6f to BUFx10, where its loads read
       at most 40 ps (T9)
     - nerite_rts
     - 570 BUFx4, 186 BUFx6f, 8 BUFx8, 13 BUFx10, 94 BUFx12
     - 44.2 ps
     - -36.0 to +43.1 ps
     - 4.903 mW, against 5.299 mW for T5 on the same activity (tree only)
     - taken
   * - the same with BUFx4 among the level sizes (T11)
     - nerite_rts, nerite_rts4
     - 746 BUFx4 ..., 821 BUFx4 ...
     - 44.3, 44.9 ps
     - -29.0 to +41.1, -44.0 to +57.1 ps
     - 4.746 and 4.544 mW, against 4.903 and 4.573 mW
     - not taken: 0.03 mW in nerite_rts4, whose insertion rose from 357
       to 382 ps at SS
   * - the SRAM feeds' delay buffers and the buffer at the macro's clock
       pin as BUFx4 (T12)
     - nerite_rts4
     - 716 BUFx4 ...
     - 44.9 ps
     - SRAM clocks 352.6 to 381.1 ps against a mean of 356.9 ps
     - 4.452 mW, against 4.573 mW
     - rejected: the BUFx4 at the macro's clock pin clocked the SRAMs up
       to 35 ps later, after the registers
   * - the delay buffers alone as BUFx4 (T13)
     - nerite_rts4, nerite_rts
     - 706 BUFx4, 230 BUFx6f, 7 BUFx8, 4 BUFx10, 70 BUFx12; 584 BUFx4,
       186 BUFx6f, 8 BUFx8, 13 BUFx10, 80 BUFx12
     - 44.9, 44.2 ps
     - SRAM clocks 4 to 33 ps (nerite_rts4) and 5 to 18 ps (nerite_rts)
       before the mean
     - not read
     - taken
   * - release 1.1 (rebuilt), after repair
     - nerite_rts4
     - 1,005 BUFx12
     - 49.7 ps, the render's clock gate
     - -17.4 to +26.5 ps
     - 7.243 mW (whole stage: 26.645 mW)
     - reference
   * - leaf BUFx4 (T5)
     - nerite_rts4
     - 680 BUFx4, 337 BUFx12
     - 43.3 ps
     - -33.1 to +60.0 ps
     - 4.934 mW (whole stage: 24.135 mW)
     - taken
   * - leaf BUFx4 and the levels sized before the SRAM feeds were hung
       (T7)
     - nerite_rts4
     - 680 BUFx4, 258 BUFx6f, 4 BUFx8, 1 BUFx10, 91 BUFx12
     - 132.6 ps at far loads' copies
     - not read
     - not read
     - rejected: the copies that the far-load step then made of the
       weaker drivers, placed far away, slowed the nets above them; the
       levels are sized once every other edit is made
   * - leaf BUFx4, levels sized last, whole stage with hold repair at
       20 ps (T10)
     - nerite_rts4
     - 680 BUFx4, 230 BUFx6f, 7 BUFx8, 4 BUFx10, 96 BUFx12
     - 44.9 ps
     - -42.9 to +66.5 ps
     - 4.581 mW (whole stage: 23.833 mW)
     - taken

With the tree of T10 and the delay buffers of T13, the clock-tree stage
of ``nerite_rts4`` estimates 2.8 mW under release 1.1 against the 2.71 mW
that the target asks: the least margin of the two levels.

Judging the tree in the stage
-----------------------------

Release 1.1's far-load step judged each moved load only once, because the
timer had read a moved load's slew from before the move. The trials above
found what was stale. In trial T4 of ``nerite_rts4`` the far-load step,
run a second time after the SRAM feeds, repeated nothing, while the
render's clock gate read 45.71 ps in the judgment at the end of the
stage and in a fresh session. The same step with one line added at the
start of its round, which read that net's pins first, read 45.71 ps at
the gate in the round (trial dbg_4ch):

    DEBUG round 1 u_core.u_render_engine.u_render_gate.u_cell/CLK 45.71
    DEBUG change round 1 net clknet_1_0_0_core_clk groups 1

So the value that the loop read for a pin depended on which pins it had
read before, after ``estimate_parasitics -placement`` and
``sta::delays_invalid``. A probe on the finished tree (scripts/
tree_stale_probe.tcl, which disconnects and reconnects a load through odb
and hangs a new buffer on the net, as the stage's edits do) read the
session and a fresh session alike after each refresh (44.09 ps with the
SRAM feed's copy off the net, 45.71 with it, 46.71 with one more copy), so
the wire estimates and the invalidation alone are not at fault. What these
runs show is that after odb edits the incremental update that one pin's
read sets off could leave that pin with a value from before the edits,
depending on the reads before it; the probe did not reproduce it with its
few reads, and the timer's source was not read to name the exact step.
The stage now follows the estimate and the invalidation with a full
delay update before every judgment (``sta::find_delays``, in
``refresh_timing`` of flow/cts.tcl); with it, the second far-load pass
repeated the gate (T5):

    Clock net clknet_1_0_0_core_clk: 1 far loads repeated by clkbuf_far_6, 37.9 um from the driver

The same trial found a second fault: the far-load step named its buffers
from a count that started again at each call, and a second call stopped
on a net name that the first had made (``invalid command name "NULL"``
from ``odb::dbNet_create``). The names now count on across calls.

After the tree's own edits the stage writes its database and judges every
tree pin in a session of its own (flow/tree_judge.tcl): it reads the
database, estimates the wires from placement as the stage does, and
prints the worst pin, every pin over the 45 ps target, and the pins whose
slew differs most from the stage's own reading. Each trial from T2 on
printed ``Tree pins read apart: none, every pin within 0.05 ps of the
session``; T1 printed 634 pins over the target, before routing.

Hold repair
-----------

Release 1.1 repaired hold with BUFx2 chains: the stock dont_use pattern
``*xp*`` bars the kit's delay cells HB1xp67 to HB4xp67 with the weak
cells. flow/corners.tcl now frees the LVT delay cells for
``repair_timing -hold`` alone (``repair_hold``) and bars them again
after it; the repair takes the buffer with the most delay per area, which
is HB4xp67. No other repair sees them. Hold binds at FF: at SS 19 and 6
endpoints of ``baseline_1_1_3ch`` lay within 40 ps of zero in the
clock-tree and global-route estimates, against 6,730 and 6,002 at FF. The repair runs with both corners
loaded and so repairs each endpoint at the corner where it is worst,
which is FF.

Each stage's margin is derived from the change of each endpoint's hold
slack at FF from that stage's estimate to the routed, extracted layout of
``baseline_1_1_3ch`` (scripts/hold_endpoints.tcl at the clock-tree stage
with wires from placement, at the global-route stage with global routing
run again with the stage's settings, and on the final database with its
SPEF; scripts/hold_margin.py compares every endpoint within 40 ps of zero
in the estimate)::

    == CTS estimate vs routed
    Hold change at FF, 6730 endpoints within 40 ps of zero in the estimate: worst -19.5 ps (u_host_side.u_scene_handshake.scene_chirps[1]$_SDFF_PP0_/SI: +31.4 to +11.9), 0.1% -12.7, 1% -5.5, median +0.1 ps
    == global route estimate vs routed
    Hold change at FF, 6002 endpoints within 40 ps of zero in the estimate: worst -23.5 ps (u_host_side.u_scene_handshake.scene_chirps[1]$_SDFF_PP0_/SI: +35.4 to +11.9), 0.1% -14.8, 1% -8.6, median -0.9 ps

The SRAM inputs alone lost at most 12.1 ps from the clock-tree estimate
and 17.6 ps from the global-route estimate. ``baseline_1_1_4ch``, read
the same way once its build had ended, lost more at a few scan inputs::

    == CTS estimate vs routed
    Hold change at FF, 7994 endpoints within 40 ps of zero in the estimate: worst -24.2 ps (u_core.u_transform.g_lane[2].g_used.u_lane.first_word[9]$_DFF_P_/SI: +31.0 to +6.8), 0.1% -11.1, 1% -5.3, median +0.2 ps
    == global route estimate vs routed
    Hold change at FF, 7041 endpoints within 40 ps of zero in the estimate: worst -27.8 ps (u_core.u_transform.g_lane[2].g_used.u_lane.first_word[9]$_DFF_P_/SI: +34.7 to +6.8), 0.1% -14.0, 1% -8.1, median -0.9 ps

with its SRAM inputs at -11.8 and -17.8 ps, and two endpoints past
-18.4 ps at global route (-27.8 and -24.1 ps). The margins below were set from
``nerite_rts``'s figures before these were read; two endpoints of
``nerite_rts4`` lost more than the 24 ps margin at global route in
release 1.1, both with more slack than the margin at that stage. A
margin that covers them (28 ps) was not tried: it buys more delay cells
at every endpoint for two, and the release builds' hold at FF decides
(below). The margins now cover the
largest loss: 20 ps at the clock-tree stage (release 1.1: 18) and 24 ps at
global route (release 1.1: 20, and 43 ps at the SRAM inputs through a
23 ps hold uncertainty on the macros' clock pins, which goes). Release
1.1's round figures were not over the measured loss; the saving comes
from the cells, not from the margin.

.. list-table:: Hold buffers at the clock-tree stage and after global route
   :header-rows: 1

   * - run
     - clock-tree stage
     - after global route
   * - ``baseline_1_1_3ch`` (release 1.1)
     - 2,784 BUFx2, 203.0 um2, 0.266 mW
     - 3,945 BUFx2, 287.6 um2, 0.365 mW (final)
   * - trial T5, ``nerite_rts`` (margins 18 and 20 ps, SRAM inputs 43 ps)
     - 2,352 HB4xp67, 240.0 um2, 0.159 mW
     - 3,169 HB4xp67 and 4 BUFx4, 323.8 um2, 0.217 mW
   * - ``baseline_1_1_4ch`` (release 1.1)
     - 2,931 BUFx2, 213.7 um2, 0.273 mW
     - 4,285 BUFx2, 312.4 um2, 0.406 mW (final)
   * - trial T5, ``nerite_rts4`` (margins 18 and 20 ps)
     - 2,520 HB4xp67, 257.2 um2, 0.166 mW
     - 3,371 HB4xp67 and 1 BUFx4, 344.1 um2, not read
   * - trial T10, ``nerite_rts4`` (margin 20 ps)
     - 3,262 HB4xp67, 332.9 um2, 0.223 mW
     - not run

At the clock-tree stage each delay cell replaced about 1.2 BUFx2 and drew
about 70% of the power of one: the hold buffers' power fell by 40%, for
18% more area. In trial T5 of ``nerite_rts`` one scan input lost 13.5 ps between
the repair at global route (which ended at +20.0 ps at FF) and the
report after legalization (+6.5 ps at FF); the routed layout decides
whether the delay cells' placement costs hold, below.

Pin access of the delay cells: checked on the routed layouts of the
release builds below (detailed routing's violations, the sign-off DRC).

Sizing for power
----------------

``repair_timing -recover_power 100`` after the setup repair at global
route (trial T6 of ``nerite_rts``, from T5's clock-tree database)
resized 2,072 cells and cut 0.4% of the area::

    [INFO RSZ-0141] Resized 2072 instances.
    Slack slow: setup WNS 4.3 ps, TNS 0.0 ps, hold WNS 11.2 ps

The standard cells' power after global route fell from 20.209 to
20.156 mW (0.053 mW, of which 0.010 mW SLVT leakage), while setup at SS after the
route stage's repair fell from +8.6 to +2.0 ps. It was not taken: it
costs setup margin that the ECO stage would buy back with SLVT swaps, for
0.3% of the power.

Candidate builds
----------------

The changes above stand at commit 5e15837. Each level was built from a
fresh clone of that commit, with the locked files beside it and empty
build and home folders, on 8 threads (runs ``rc2_3ch``, ``make signoff``,
and ``rc2_4ch``, the same steps with the sign-off run recording its
figures). They are candidate builds, not release runs: runs/signoff.csv
at that commit holds release 1.1's figures, so the sign-off tool's record
check fails on the new power by design, and the figures must be recorded
and committed before a release build can pass.

``nerite_rts`` (run ``rc2_3ch``, 1 h 56 min, beside the other level's
build)::

    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 41.37, recorded as 44.649 (within 0.893)
    SIGNOFF FAIL nerite_rts (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every other check passed, DRC and LVS with the delay cells included, and
the detailed router ended with no violation, so the delay cells' pins were
reached on this layout. The own checks:

    Power target nerite_rts: power_mw 41.37 mW against at most 42.35 mW: PASS (0.98 mW below)
    clock slew func slow: registers and macros worst 42.2 ps at u_transform.g_lane[1].g_used.u_lane.twiddle_cosine[13]$_SDFF_PP0_/CLK over 4768 pins, 0 over 57 ps
    clock slew func slow: tree buffers and gates worst 65.7 ps at clkbuf_leaf_100_u_render_engine.render_clk/A over 1835 pins, 6 over 57 ps
    CLOCKS FAIL: 6 misses
    clock slew func fast: tree buffers and gates worst 58.7 ps at clkbuf_leaf_100_u_render_engine.render_clk/A over 1835 pins, 0 over 60 ps

(the same in mode shift), so ``make figures`` and the own checks failed.
Scan shift, reset, clock gates, the layout figures (drop at 1.25 times
peak: VDD 0.94%, VSS 1.01%, worst SRAM pin 0.57%) and the hand-off
(timing models within 0.42 to 0.50 ps pessimistic, hand-off constraints
read back within 2 ps of sign-off) passed. The power target is met with 0.98 mW to spare:
the standard cells draw 19.75 mW against release 1.1's 23.03 mW, 14.2%
less. The clock slew is not: six leaf buffers of the render's tree, all
loads of one net, read 63.7 to 65.7 ps at SS, over the 57 ps asked and
over the 60 ps limit.

The cause, read off the layout: ``clknet_4_1__leaf_u_render_engine.render_clk``
is driven by a BUFx12 at (39.5, 54.5) um and feeds seven leaf buffers
(and a dummy load) at the west edge, 25 to 31 um west and 16 to 26 um
south of it. Its wire was estimated at 10.2 fF, with 35.4 ps at the far
leaf; routed it runs 102.7 um (M5 69.8 um, M6 28.7 um) with 2,393 ohm in
its extracted resistors and 16.2 fF in all, and reads 65.7 ps. Over all
948 tree pins the routed slew was 0.94 times the estimate at the median
and 1.06 times at the 95th percentile; this net alone read 1.88 times.
Global routing, run again on the candidate's global-route database with
the stage's settings, read the same pin at 35.4 ps, and no tree pin over
47.0 ps: the long route is made in detailed routing, so neither estimate
that the flow judges before it can see it. Release 1.1's layouts had no
such net (worst tree pin 47.3 and 58.8 ps routed). A stronger driver on
the same wires does not mend it: with the candidate's extracted
parasitics the far leaf read 63.2 ps with the driver as BUFx12 SLVT,
61.6 ps as BUFx16f, 59.4 ps as BUFx24 and 58.5 ps as BUFx24 SLVT, since
the wire's own resistance sets the edge. A fix has to act on
the routed layout, for example a clock step in the ECO that puts a
repeater near the far loads of any tree net over 57 ps, with an
incremental detailed route of the touched nets, or keep the router from lengthening
clock nets; neither was built or run in this session. Why the router
took 102.7 um for this net was not read further.

``nerite_rts4`` (run ``rc2_4ch``: the flow in 1 h 50 min, then the
sign-off run with ``--record`` in 1,467 s, on 8 threads)::

    PASS  power        4 of 4 items passed, 687 s
    SIGNOFF PASS nerite_rts4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and its own checks::

    Power target nerite_rts4: power_mw 45.65 mW against at most 45.89 mW: PASS (0.24 mW below)
    clock slew func slow: tree buffers and gates worst 49.8 ps at clkbuf_3_4_0_core_clk_regs/A over 2122 pins, 0 over 57 ps
    clock slew func fast: tree buffers and gates worst 35.3 ps at clkbuf_6_21_0_u_core.u_transform.g_lane[0].g_used.u_lane.clk/A over 2122 pins, 0 over 60 ps

with scan shift, reset, clock gates and the figures passing. The record
check is not applicable in a recording run; the recorded figures
(``power_mw`` 45.6522, setup +16.17 ps, hold +11.84 ps) stay in that
clone and are not committed, since the clock fix that ``nerite_rts``
needs will change the tree of both levels. The ECO stage swapped 76 cells
to SLVT for setup (+0.6 to +16.2 ps at SS). Over all 1,089 tree pins the
routed slew was 0.96 times the placement estimate at the median, 1.07
times at the 95th percentile and at most 1.26 times. The standard cells
draw 24.14 mW against release 1.1's 27.08 mW, 10.9% less, 0.24 mW under
the target: the narrowest margin of this work.

Before and after
----------------

Release 1.1 (``release_1_1_3ch`` and ``release_1_1_4ch``, and their
rebuilds ``baseline_1_1_3ch`` and ``baseline_1_1_4ch`` for the breakdown)
against the candidate builds. Power at TT on each level's sign-off
window, from the sign-off power check and, by group, from
scripts/power_breakdown.tcl on that check's parasitics and activity;
slews from the own clock check on the extracted routed layout; setup,
hold and drop from the sign-off run and the own checks; port registers
from the finishing stage's report at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - nerite_rts, release 1.1
     - nerite_rts, ``rc2_3ch``
     - nerite_rts4, release 1.1
     - nerite_rts4, ``rc2_4ch``
   * - ``power_mw`` (target)
     - 44.65
     - 41.37 (at most 42.35)
     - 48.60
     - 45.65 (at most 45.89)
   * - standard cells, sign-off check
     - 23.03 mW
     - 19.75 mW (-14.2%)
     - 27.08 mW
     - 24.14 mW (-10.9%)
   * - clock-tree buffers
     - 7.721 mW
     - 4.747 mW
     - 7.153 mW
     - 4.386 mW
   * - of which register and clock-gate clock pins
     - 1.294 mW
     - 1.294 mW
     - 1.231 mW
     - 1.231 mW
   * - clock gates
     - 0.009 mW
     - 0.009 mW
     - 0.006 mW
     - 0.006 mW
   * - registers
     - 7.257 mW
     - 7.262 mW
     - 7.729 mW
     - 7.741 mW
   * - hold buffers
     - 0.365 mW
     - 0.275 mW
     - 0.406 mW
     - 0.340 mW
   * - combinational logic
     - 7.621 mW
     - 7.417 mW
     - 11.750 mW
     - 11.627 mW
   * - leakage, LVT and SLVT
     - 0.068, 0.033 mW
     - 0.064, 0.032 mW
     - 0.079, 0.039 mW
     - 0.073, 0.039 mW
   * - clock buffers by size
     - 863 BUFx12
     - 584 BUFx4, 186 BUFx6f, 8 BUFx8, 13 BUFx10, 80 BUFx12
     - 1,005 BUFx12
     - 706 BUFx4, 230 BUFx6f, 7 BUFx8, 4 BUFx10, 70 BUFx12
   * - hold buffers and their area
     - 3,945 BUFx2, 287.6 um2
     - 4,009 HB4xp67, 409.2 um2
     - 4,285 BUFx2, 312.4 um2
     - 4,570 HB4xp67 and 1 BUFx4, 466.5 um2
   * - worst tree pin, routed, SS and FF
     - 47.3, 38.9 ps
     - 65.7, 58.7 ps (6 pins over 57 ps at SS)
     - 58.8, 49.5 ps
     - 49.8, 35.3 ps
   * - setup at SS (sign-off)
     - +16.2 ps
     - +13.4 ps
     - +14.0 ps
     - +16.2 ps
   * - hold at FF (sign-off)
     - +11.7 ps
     - +4.65 ps
     - +2.5 ps
     - +11.8 ps
   * - port registers from the mean, SS
     - -5.0 to +19.4 ps
     - -4.5 to +25.2 ps
     - -4.3 to +29.4 ps
     - -25.5 to +18.1 ps
   * - mean core_clk insertion, SS
     - 310.0 ps
     - 305.1 ps
     - 319.3 ps
     - 335.2 ps
   * - drop at 1.25 times peak: VDD, VSS, worst SRAM pin
     - 1.22%, 1.20%, 0.60%
     - 0.94%, 1.01%, 0.57%
     - 1.12%, 1.21%, 0.47%
     - 1.11%, 1.10%, 0.46%

The hold buffers' area grew by 42% in ``nerite_rts`` for 25% less of
their power: the margin of 24 ps at global route (release 1.1: 20, and
43 at the SRAM inputs) put 950 delay cells there, and the final hold at
FF (+4.65 ps, at the SRAM inputs) is lower than release 1.1's +11.7 ps.

Release builds
--------------

The flow of commit 5e15837 built release 1.2 with the scene-path RTL
(commit 83be5a4; runs ``release_1_2_3ch`` and ``release_1_2_4ch``, run
record Clean rebuilds, sections of those runs). ``nerite_rts4`` met the
power target (45.87 mW against 45.89) and every check, and is signed off.
``nerite_rts`` met the power target (41.41 mW against 42.35) and failed
the own clock check again in the same way as ``rc2_3ch``: one leaf net of
the render's tree, a BUFx12 at (40.2, 45.8) um driving six leaf buffers
at x 3.4 to 13.1 um, routed 103.0 um (65.8 um on M5, 35.6 um on M6), for
61.5 to 63.9 ps at SS. A first clock step on the routed layout placed a
copy of the driver halfway to those buffers, but its incremental
detailed route stopped with DRT-1231 on an untouched pin after 45
minutes. The clock step of commit cf7d6d4 hung a buffer for them on a
neighbouring net of the same tree, moved one far repeater of
``core_clk``'s tree past the same SRAM, and routed every net again from
its guides; the finished layout (run ``release_1_2_3ch_clock_step``)
passed the sign-off tool and every own check, at 41.42 mW, with its
worst clock-tree pin at 47.4 ps at SS, and is signed off.

Not run or not met
------------------

- The clock-tree stage still places tree buffers in the channels between
  SRAMs for loads on the far side of one; the clock step mends the nets
  that then go round after routing, not their cause.
- Hold repair with both corners loaded repairs each endpoint where it is
  worst (FF); a repair at FF alone was not tried.
