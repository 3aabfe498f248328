Clock tree of nerite_rts after the move to level settings
==========================================================

The move of every level-dependent value into flow/levels/ (commit 87ee904)
must leave the back end of ``nerite_rts`` exactly as released in 1.0.1.
``make release-check`` proves the netlist and the global placement in
continuous integration; this run compares the database after the clock
tree and its repair, the last stage before routing.

Run ``tree_compare_1_0_1``
--------------------------

Two fresh clones of main, one at commit abce86f (the level settings, before
any change to the clock tree) and one at commit 4c00871 (the commit of
release 1.0.1's clean rebuild, clean_rebuild_3), each with an empty build
folder and an empty home folder, ran side by side::

    make cts THREADS=4

Both built synthesis, floorplan, power grid, scan, placement and the clock
tree stage with its repair. Each stage database was then written out as
DEF by ``read_db`` and ``write_def`` in OpenROAD.

.. list-table::
   :header-rows: 1

   * - file
     - abce86f
     - 4c00871
   * - build/flow/1_synth.v
     - b0aff517282cdb29d1849d50cd54137b
     - b0aff517282cdb29d1849d50cd54137b
   * - build/flow/4_place.odb
     - d530b14d8592070dca32c3f241f31565
     - d530b14d8592070dca32c3f241f31565
   * - build/flow/4_place.odb as DEF
     - dafbeec92879dd13ed1a23cb2d71e3e3
     - dafbeec92879dd13ed1a23cb2d71e3e3
   * - build/flow/5_cts.odb
     - 8516d955bc6e421be53090f545b969fb
     - 8516d955bc6e421be53090f545b969fb
   * - build/flow/5_cts.odb as DEF
     - b55da6323bf11985411f842f2a421b77
     - b55da6323bf11985411f842f2a421b77

The clock-tree databases are byte-identical, and so are the lines that
the stage prints (clock arrivals, SRAM clock arrivals and slack per
corner). Before repair: mean ``core_clk`` insertion 300.6 ps at SS,
registers -25.5 to +33.7 ps from it, setup WNS -38.0 ps and hold WNS
-58.6 ps at SS. After repair: setup WNS -1.8 ps at SS (estimated from
placement), hold WNS +24.8 ps at SS and +16.7 ps at FF.

What this does not cover: routing, the ECO and finishing stages were not
run from abce86f, so its final DEF was not compared with
clean_rebuild_3's (md5 785fd357...). Row D2 of the design review table
cites this comparison of the clock-tree databases.
