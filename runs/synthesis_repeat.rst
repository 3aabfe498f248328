Synthesis that repeats in any folder
====================================

Release 1.0 synthesized one netlist again and again in one folder, but a
checkout in another folder gave another netlist of the same size, and so
another layout (runs/clean_rebuild.rst, Reproducibility). This record
gives the cause, the fix in flow/synth.tcl and the check that ``make ci``
now runs.

Where two runs part
-------------------

A run in the same folder with one 3,000-byte environment variable added
gave another 1_synth.v than a run without it (md5 ef6317a5... against
1c08da24...; a second run without it gave 1c08da24... again). So the
working folder counts only through the size of the process environment,
which holds its path (``PWD``), and the run depends on where things lie in
memory, since address randomization is already off (``setarch -R``).

A copy of flow/synth.tcl that writes the design (``write_rtlil``) after
each step was run both ways. The dumps after ``read_slang``,
``hierarchy``, the keep-hierarchy attributes and both halves of
``synth`` were byte-identical; the first that differed was the one after
``chformal -remove; splitnets; rename -wire; opt -purge``. Dumps after
each of those four commands put the difference at ``splitnets``: the
same 55,594 wires in another order.

Yosys's splitnets (passes/cmds/splitnets.cc) keeps the wires to split in
a ``std::map`` keyed by the wire's pointer, and creates the new one-bit
wires in that map's order, which is the order of the old wires' addresses.
Later passes (``opt``, ``dfflibmap``, ``abc``) then met the wires and
cells in that order, and the netlist followed the addresses.

Fix
---

flow/synth.tcl runs Yosys's ``sort`` (wires, cells and the rest in name
order) after each ``splitnets``. No setting, path or link stands in for
it.

Synthesis of the working tree with the fix, each run with
``YOSYS_MAX_THREADS=1 setarch -R yosys -c flow/synth.tcl`` as the Makefile
gives it:

.. list-table::
   :header-rows: 1

   * - folder
     - 1_synth.v md5
   * - /work/main (build/s5_a)
     - b0aff517282cdb29d1849d50cd54137b
   * - /work/main with the 3,000-byte variable (build/s5_b)
     - b0aff517282cdb29d1849d50cd54137b
   * - /tmp/nerite-synth-check-in-tmp/repo
     - b0aff517282cdb29d1849d50cd54137b
   * - /var/cache/nerite/s4/a_much_longer_folder_name_for_the_second_checkout/repo
     - b0aff517282cdb29d1849d50cd54137b

The netlist has 47,368 cells before flattening (synth_units.txt); without
the fix the same RTL gave 47,805 in one folder, so sorting changed the
order in which later passes optimize, and with it the netlist.

The check in make ci
--------------------

``make synth-repeat`` (a step of ``make ci``) copies the Makefile,
design.json, rtl/ and flow/ into /tmp/nerite-synth-repeat/second-folder,
runs ``make synth`` there and compares the two 1_synth.v files byte for
byte. It fails on a synthesis error and on any difference.

Run on the working tree with the fix::

   Synthesis repeats: /work/main/build/s5_a/1_synth.v and
   /tmp/nerite-synth-repeat-pass/second-folder/build/flow/1_synth.v are
   equal, md5 b0aff517282cdb29d1849d50cd54137b

Seen to fail, in a copy whose flow/synth.tcl had the two ``sort`` lines
taken out (the cause put back), run from /var/cache/nerite/s4/failcase::

   65682c65682
   <     .B2(\u_chirp_sequencer._148_ ),
   FAIL synthesis in /tmp/nerite-synth-repeat-failcase/second-folder gave
   another netlist than build/flow/1_synth.v
   make: *** [Makefile:44: synth-repeat] Error 1

Placement of the netlist in other folders
-----------------------------------------

The same netlist (md5 b0aff517...) was synthesized and placed by
``make`` in three folders: /work/main (build/flow, 8 threads), a clean
clone for continuous integration under /var/cache/nerite/ci6 (``make ci``,
4 threads, commit 1e30da4) and the release run's clean clone under
/var/cache/nerite/clean3 (``make signoff THREADS=8``, commit 4c00871; the
placement scripts are the same in both commits). scripts/compare_placement.sh
compared each clone's 4_place.odb with /work/main's:

::

   cells: 53298 and 53298; only in the first 0, only in the second 0
   common cells with another master: 0; placed elsewhere: 0
   identical

Both comparisons printed these lines. The clock tree stage of the release
run then read the same slack as /work/main's build (setup -1.8 ps, TNS
-4.3 ps, hold +24.8 ps at SS after its repair).
