Clock-tree slew at every pin
============================

The specification limits the clock slew to 60 ps, and the tree is built
under ``set_max_transition 60 -clock_path``, so the limit holds at every
pin of the tree, not only at the registers: tree buffers, clock gates, the
buffers that feed the SRAM clock pins, and every clock pin, at every corner
and in both modes. The first passes of both levels met it at the registers
and macro clock pins but not inside the tree. This record gives the cause,
read off the layouts and the tools' lines, the change to flow/cts.tcl, and
the result per level.

Before the change
-----------------

scripts/report_clocks.tcl, changed to judge every pin of every clock net
(commit eeacd4e), ran on the final databases of the release 1.0.1 build
(run ``clean_rebuild_3``) and of the first four-channel build (run
``clean_rebuild_4ch``, whose final DEF is byte-identical to
``first_pass_4ch``'s), with parasitics extracted from the routed layout as
in ``make figures``::

    LEVEL=nerite_rts FINAL_DB=<clean_rebuild_3>/build/flow/6_final.odb \
      CHECKS_DIR=<scratch> MODE=func CORNER=slow \
      openroad -no_init -no_splash -exit -threads 2 scripts/report_clocks.tcl

It failed on both, in both modes and at both corners (``CLOCKS FAIL``, exit
status 1). This is the check seen to fail on the release database:

.. list-table::
   :header-rows: 1

   * - layout
     - mode, corner
     - worst register or macro pin
     - worst tree pin
     - tree pins over 60 ps
   * - release 1.0.1 (``nerite_rts``)
     - func and shift, SS
     - 32.7 ps
     - 136.8 ps at ``clkbuf_leaf_10_u_render_engine.render_clk/A``
     - 42 of 903
   * - release 1.0.1
     - func and shift, FF
     - 24.1 ps
     - 134.1 ps, the same pin
     - 27 of 903
   * - ``clean_rebuild_4ch`` (``nerite_rts4``)
     - func and shift, SS
     - 33.3 ps
     - 106.3 ps at ``clkbuf_sram_7/A``
     - 23 of 1,037
   * - ``clean_rebuild_4ch``
     - func and shift, FF
     - 24.9 ps
     - 99.5 ps at ``clkbuf_sram_5/A``
     - 7 of 1,037

Cause
-----

Four kinds of net carried the slow pins. Wire lengths and layers are read
from the final DEF; slews are the check's at SS.

1. **SRAM feed wires.** Each SRAM clock pin was fed by a buffer beside the
   macro from a copy of the tree buffer whose arrival came nearest its
   target, wherever that buffer stood. The clock-tree log of
   ``first_pass_4ch`` chose, for example::

       SRAM u_core.u_host_side.u_scene_table_0.u_macro/rclk fed from delaynet_3_core_clk 217.2 um away, estimated 307.0 ps against 297.9

   In the routed layout ``clknet_sram_tap_5`` runs 214.7 um (M6 150.5 um,
   M5 63.3 um) from the copy at (163.3, 93.2) to the buffer beside the scene
   table at (12.6, 157.1), and ``clknet_sram_tap_7`` 170.9 um (M6 137.7 um,
   M5 33.0 um): 105.6 and 106.3 ps at the far buffer's input. In release
   1.0.1 ``clknet_sram_tap_7`` runs 182.8 um (M6 153.1 um). A BUFx12 drives
   such a wire unrepeated, and the wire's own resistance sets the edge at
   its far end.

2. **The last level of each H-tree.** The tree builder stops dividing a
   region once it holds at most 15 loads::

       [INFO CTS-0019]  Total number of sinks after clustering: 24.
       [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

   (``core_clk_regs`` of ``first_pass_4ch``), so each of its two last nets
   drives 12 or 13 loads (leaf buffers and the tree builder's dummy loads)
   spread over about 60 by 60 um:
   ``clknet_1_1_0_core_clk_regs`` read 90.9 ps at
   ``clkbuf_leaf_15_core_clk_regs/A``. In release 1.0.1,
   ``clknet_2_0_0_u_render_engine.render_clk`` runs 131.6 um (M5 82.0 um,
   M6 48.3 um) to 13 leaf buffers along the west edge, 136.8 ps at the
   farthest. The lanes' and the streamer's last levels read up to 55.9 and
   58.2 ps.

3. **The clock ports' wires.** The constraints drive each clock port with
   a BUFx4, and ``host_clk`` enters at the south end of the west edge, far
   from its tree's root: 68.7 ps at ``clkbuf_0_host_clk/A``, with the copies
   of two SRAM feeds on the same net.

4. **Far loads.** Even with smaller last levels (item 2 of the fix), a few
   nets reach one load far away: the streamer's clock gate 58 um from the
   buffer of the gates' tree in ``nerite_rts4`` (58.9 ps estimated), and a
   leaf buffer 83 um from its driver in ``nerite_rts``'s register branch
   (98.0 ps estimated).

Fix
---

flow/cts.tcl (commits eeacd4e and f06ceb9):

- The tree builder runs with ``set_max_fanout 8``, so each H-tree divides
  once more and no last-level net drives more than 8 buffers; its sink
  clustering takes the same limit, so each leaf buffer drives at most 8
  registers. The limit is lifted before repair, so signal nets are
  repaired as before. This doubles the clock buffers (486 to 1,056 BUFx12
  cells in ``nerite_rts4``, 423 to 918 in ``nerite_rts``).
- Each clock port drives a BUFx12 at its pin, repeated every 40 um towards
  the middle of its loads.
- Each group of loads whose slew, estimated from placement at SS, passes
  50 ps and that lies 25 um or more from its driver gets a buffer halfway.
  For a group of tree buffers under a tree buffer the new buffer is a copy
  of the driver on the driver's own input, so the group keeps its number of
  buffers and its arrival; a gate or register gets a repeater after the
  driver. In the trials a repeater for the leaf buffers of ``nerite_rts``'s
  register branch put the trigger's first register 38.9 ps after the mean
  at SS, against 14.6 ps with the copy. Inside one OpenROAD session the
  timer read back a moved load's slew from before the move (58.9 ps at the
  streamer's gate after its repeater, 16.7 ps in a fresh session), so a
  moved load is judged only once.
- Each SRAM feed is repeated every 40 um, and up to four buffers beside
  the macro make up the delay of a near feed. The feed is chosen by its
  estimated arrival against the target (15 ps before the registers' mean)
  plus 0.1 ps for each um of distance, so a near feed wins where the
  arrival allows it. The delays used in that estimate (35 ps for the
  buffer beside the macro, 25 ps a repeater, 24 ps a delay buffer,
  0.3 ps/um of wire) were fitted to the arrivals that the tree stage
  reported in the trials.

Trials of the tree stage alone ran from each level's global placement of
the builds above with the script in its state at each step
(``CTS_TREE_ONLY=1``, 4 threads). Slews are estimated from placement at
SS, port registers are those of the functional port paths, their spread
from the mean at SS:

.. list-table::
   :header-rows: 1

   * - step
     - worst tree pin, nerite_rts4
     - worst tree pin, nerite_rts
     - port registers, nerite_rts4 and nerite_rts
   * - the tree of ``first_pass_4ch`` (its clock-tree database)
     - 202.0 ps, ``clkbuf_sram_5/A``
     - not read
     - not read
   * - SRAM feeds repeated and made up near the macro
     - 83.5 ps, last level of ``core_clk_regs`` (12 loads)
     - not run
     - not read
   * - and the port buffered, fanout limit 10
     - 65.8 ps, ``host_clk`` port wire
     - not run
     - not read
   * - fanout limit 8, port buffered
     - 57.6 ps, gates' tree (4 loads)
     - not run
     - not read
   * - and the port wire repeated
     - 58.9 ps, the streamer's gate
     - 98.0 ps, a leaf buffer 83 um from its driver
     - not read, +0.7 to +29.9 ps
   * - the same with ``-distance_between_buffers 40``
     - 63.7 ps, ``host_clk_regs`` root driving 32 buffers
     - not run
     - not read
   * - fanout limit 8 with far loads repeated after their driver
     - 48.1 ps
     - 46.4 ps
     - +3.9 to +24.4 ps, +0.4 to +38.9 ps
   * - far tree buffers served by a copy of their driver (taken)
     - 48.1 ps
     - 46.5 ps
     - +3.9 to +24.4 ps, +0.6 to +14.6 ps
   * - no fanout limit, far loads repeated or copied
     - 90.8 ps, root of ``core_clk_regs``
     - 104.0 ps
     - not read

With ``-distance_between_buffers 60`` the render's root drove 32 buffers
at 141.3 ps. ``-macro_clustering_size 2 -macro_clustering_max_diameter 30``
changed nothing. Without the fanout limit, the last-level nets stay slow
near their drivers, where a repeater does not help: the fanout limit is
the fix for item 2, and the far-load step only mends the few nets that
remain. The last trial ran before the single judging of moved loads.

The whole clock-tree stage with its repair then ran in the same way
(commit f06ceb9, 4 threads), estimated from placement after repair:

.. list-table::
   :header-rows: 1

   * - level
     - worst tree pin
     - clock buffers
     - setup at SS
     - hold at SS, FF
     - port registers from the mean, SS
   * - ``nerite_rts4``
     - 49.7 ps, the render's gate
     - 1,005
     - -0.1 ps
     - +39.5 ps, +15.2 ps
     - +4.7 to +25.9 ps
   * - ``nerite_rts``
     - 48.1 ps, a render leaf buffer
     - 863
     - -0.1 ps
     - +33.2 ps, +16.4 ps
     - +0.3 to +13.7 ps

After the change
----------------

Each level was built from its unchanged global placement with the scripts
of commit f06ceb9 in the project's build folders, with ``make signoff
THREADS=8`` and ``make signoff THREADS=8 LEVEL=nerite_rts4`` one after the
other (runs ``tree_slew_3ch`` and ``tree_slew_4ch``, 1 h 33 min and
2 h 04 min). Both sign-off runs passed every check but the record, which
failed on the power of the new tree and on the two new bench figures
(``stage5_start_ns``, ``stage5_end_ns``); ``signoff run ... --record`` on
each build then ended with ``SIGNOFF PASS`` (29 passed, record not
applicable) and renewed runs/signoff.csv. The own checks, the clock check
at every pin included, and the hand-off read-back passed on both.

Clock slew from the own clock check on the extracted routed layouts, the
same in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - worst register or macro pin, before and after
     - worst tree pin, before
     - worst tree pin, after
   * - ``nerite_rts``
     - SS
     - 32.7 ps, 29.9 ps
     - 136.8 ps (42 pins over 60 ps)
     - 47.3 ps at ``clkbuf_4_7__f_u_render_engine.render_clk/A``
   * - ``nerite_rts``
     - FF
     - 24.1 ps, 20.4 ps
     - 134.1 ps (27 over)
     - 38.9 ps, the same pin
   * - ``nerite_rts4``
     - SS
     - 33.3 ps, 37.5 ps
     - 106.3 ps (23 over)
     - 58.8 ps at ``u_core.u_render_engine.u_render_gate.u_cell/CLK``
   * - ``nerite_rts4``
     - FF
     - 24.9 ps, 24.3 ps
     - 99.5 ps (7 over)
     - 49.5 ps, the same pin

The rest, before (release 1.0.1's ``clean_rebuild_3`` and
``clean_rebuild_4ch``) and after, from the sign-off runs unless named.
SRAM clock arrivals are the flow's at SS after finishing, against the mean
of the same clock's registers:

.. list-table::
   :header-rows: 1

   * - figure
     - ``nerite_rts`` before
     - ``nerite_rts`` after
     - ``nerite_rts4`` before
     - ``nerite_rts4`` after
   * - SRAM ``core_clk`` pins from the mean (finish stage, SS)
     - -61.8 to -1.9 ps
     - -23.9 to +2.1 ps
     - -61.6 to +10.4 ps
     - -16.6 to +3.3 ps
   * - SRAM ``host_clk`` pins from the mean
     - -30.2 and -13.1 ps
     - -3.1 and -10.0 ps
     - -28.0 and -24.1 ps
     - -2.2 and -9.1 ps
   * - mean ``core_clk`` insertion at SS (sign-off)
     - 293.9 ps (own check)
     - 310.0 ps
     - 308.1 ps (own check)
     - 319.3 ps
   * - port registers from the mean, worst (limit 47.2 ps)
     - 42.3 ps
     - 19.4 ps
     - 40.8 ps
     - 29.4 ps
   * - setup slack at SS, FF
     - +9.8, +97.0 ps
     - +16.2, +101.1 ps
     - +9.2, +124.6 ps
     - +14.0, +129.6 ps
   * - hold slack at SS, FF
     - +24.9, +10.4 ps
     - +33.3, +11.7 ps
     - +28.6, +9.6 ps
     - +19.0, +2.5 ps
   * - hold buffers in the final netlist
     - 3,827
     - 3,945
     - 3,971
     - 4,285
   * - BUFx12 cells (clock tree and feeds)
     - 423
     - 918
     - 486
     - 1,056
   * - placed cells
     - 52,684
     - 53,298
     - 63,735
     - 64,631
   * - power at TT on the sign-off window
     - 41.44 mW (render)
     - 44.65 mW (render)
     - 45.76 mW (render)
     - 48.60 mW (stage 5)
   * - clock power (part of the above)
     - not recorded
     - 8.06 mW
     - not recorded
     - 7.33 mW

The SRAM clocks now arrive within 24 ps of their registers' mean, the port
registers sit nearer the mean in both levels, and setup at SS gained 6.4
and 4.8 ps. The cost is power: the doubled leaf buffers and the feeds add
3.2 mW (7.7%) to ``nerite_rts`` and about 2.8 mW to ``nerite_rts4`` (whose
window also moved). Hold at FF in ``nerite_rts4`` fell to +2.5 ps, from
``chirp_trigger`` to the trigger's first register, whose clock now arrives
later.

Weaknesses
----------

- The worst tree pin of ``nerite_rts4`` has 1.2 ps to the limit: the
  render's clock gate, which the far-load step left at 49.7 ps estimated,
  read 58.8 ps routed. The placement estimate read up to 18% low here, so
  the step's 50 ps target does not keep 10% of margin everywhere.
- Inside one OpenROAD session the timer read back the slew of a load moved
  by odb from before the move; the step works round it by judging each
  load once, and does not recheck the moved loads before the repair.
- Hold at FF in ``nerite_rts4`` has 2.5 ps of margin.
- The figures after the change come from builds in the project's folders.
  The release builds of 1.1 from clean clones of commit dcb9367 (runs
  ``release_1_1_3ch`` and ``release_1_1_4ch``, runs/clean_rebuild.rst)
  wrote byte-identical final DEFs and the same sign-off figures.
