Lane order at global placement of nerite_rts4
=============================================

The first implementation plan placed the four butterfly lanes of
``nerite_rts4`` in channel order from west to east over the spectrum pairs
and the first frame pair; the plan has since left the order to the placer
(Outcome). The floorplan script places no lane, and neither did it for
``nerite_rts``, so the order is the global placer's. This record gives the
order that it chose and two tries at imposing channel order, judged at
global placement.

Each lane reads its 32 bits of every spectrum word from all four spectrum
macros, and all lanes share the twiddle table, so no lane has a nearer
place than another. The placer orders them by their other connections.

What the placer chose
---------------------

Run ``first_pass_4ch`` (commit 85322a4, flow/place.tcl, 8 threads) and the
release build of ``nerite_rts`` (run ``clean_rebuild_3``). The figure is the
mean x of each lane's cells, read from 4_place.odb.

.. list-table::
   :header-rows: 1

   * - level
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - order, west to east
   * - ``nerite_rts4``
     - 138.0 um
     - 58.8 um
     - 129.7 um
     - 159.5 um
     - 1, 2 and 0 mixed, 3
   * - ``nerite_rts``
     - 115.6 um
     - 69.4 um
     - 162.5 um
     -
     - 1, 0, 2

Lanes 0 and 2 of ``nerite_rts4`` share the middle of the band (mean y 120.6
and 120.4 um). Neither level has its lanes in channel order.

Seeding the lanes in channel order
----------------------------------

Both tries (scripts/lane_seed_trial.tcl, 4 threads) started from the scan
stage's database, moved every lane cell to a random point in its own column
over the band (x from the west edge of spectrum A even to the east edge of
frame B even, 34.1 um a lane, y from 2 um above the macros to the core
top), and ran the timing-driven global placement of flow/place.tcl with
``-skip_initial_place``, so that the quadratic start did not undo the
order. Run ``lane_seed_box`` seeded the middle 60% of each column in x and
y, run ``lane_seed_column`` the whole column. A third try with four
INCLUSIVE regions stopped in the placer::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The regions' overflow stayed at 233% from the start, with 8 bins a region.

.. list-table::
   :header-rows: 1

   * - run
     - lane mean x, lanes 0 to 3 (um)
     - final overflow
     - WNS (ps)
     - TNS (ps)
   * - ``first_pass_4ch``
     - 138.0, 58.8, 129.7, 159.5
     - 0.0998, converged
     - -14.9
     - -27.9
   * - ``lane_seed_box``
     - 63.0, 99.5, 144.2, 177.7
     - 0.197, reverted
     - -13.1
     - -42.2
   * - ``lane_seed_column``
     - 61.9, 93.3, 148.1, 182.9
     - 0.195, reverted
     - -12.4
     - -64.3

Both seeded runs put the lanes in channel order, but spread them east over
the second frame pair, and neither converged. The placer reported::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  302 overflow: 0.195 HPWL: 398057439

and handed on its snapshot with about twice the overflow at which the flow
stops, so legalization has to move more cells. Setup at global placement
was within 2.5 ps of the unseeded run, and TNS was worse.

Outcome
-------

The seeding was not taken into the flow, because it bought no timing and
left the placement unconverged. ``nerite_rts4`` keeps the placer's order
(lane 1 in the west, lanes 2 and 0 together in the middle, lane 3 in the
east). The plan no longer asks for channel order: each lane touches its
32 bits of every spectrum and frame word, so no order shortens a wire, and
the specification leaves the order to the placer.

The seeded runs repeat with scripts/lane_seed_trial.tcl on a level's scan
database, for example::

   LEVEL=nerite_rts4 BUILD_DIR=build/nerite_rts4/flow THREADS=4 \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SEED_SPREAD=column \
     SEED_OUT=build/nerite_rts4/lane_seed openroad -exit scripts/lane_seed_trial.tcl

The region try was made by hand and its script was not kept.
