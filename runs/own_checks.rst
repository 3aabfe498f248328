Own checks
==========

The project's own checks cover what ``signoff`` does not measure. You run
them with ``make own-checks``, or one at a time with ``make check-scan``,
``make check-reset``, ``make check-reset-reach``, ``make
check-reset-reach-netlist``, ``make bench-extra``, ``make
bench-extra-gates`` and ``make figures`` (flow/checks.mk). Each script prints
its progress, keeps its logs in build/checks/, and exits non-zero on a miss
or when it cannot run.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it checks
   * - ``check-scan``
     - scripts/scan_shift.sh
     - Verilator shift of all 16 chains on the netlist with scan, cells
       modelled from the SS Liberty of every Vt. Each output must match its
       input after exactly the listed length, with the SDFH inversion, and
       every flop must hold the bit that its place in the chain list gives.
   * - ``check-reset``
     - scripts/reset_xcheck.sh
     - Icarus run of the synthesized netlist (and the final one once it
       exists) from all-unknown state, with the resets in three orders. No
       control output may be unknown after a reset of every domain behind it.
   * - ``check-reset-reach``
     - scripts/reset_reach.ys.tcl, scripts/reset_reach.py
     - The level's RTL flattened and mapped to single-bit gates by Yosys,
       without optimization. Each reset port and its synchronizer asserted,
       ``test_mode`` and ``scan_en`` low, every other input and register
       unknown, the gates evaluated in three-valued logic. A register with
       no constant next value in reset fails where the reset reaches its
       own data or enable logic; one behind a clock gate that the reset
       opens fails where it runs or is read on another clock; an SRAM write
       input fails where the reset reaches it (section Reset reach).
   * - ``check-reset-reach-netlist``
     - scripts/reset_reach_netlist.ys.tcl, scripts/reset_reach.py
     - The same evaluation on the level's synthesized netlist (1_synth.v,
       which must exist) and on its final netlist (final.v) once it exists.
       Yosys reads the SS Liberty of the LVT and SLVT cells without
       ``-lib``, so each cell becomes the gates of its functions and each
       flop the flop of its ff group, and flattens the netlist into them.
       The clock gates and SRAM macros stay black boxes. Scan flops load
       their D input, since ``scan_en`` is low. A cell that the check does
       not know stops it with exit 2.
   * - ``bench-extra``
     - tb/run_bench.sh
     - The testbench runs that the sign-off tool's limit of twelve leaves
       out, on the level's RTL, now ``test=core_reset_late`` (section Bench
       runs outside sign-off).
   * - ``bench-extra-gates``
     - scripts/bench_extra_gates.sh
     - The same runs on the synthesized and final netlists, with the
       testbench binaries that the sign-off run's gate-level simulation
       built and its four starts (three random, all ones), each start's
       command line that of its ``core_reset`` run with the test name
       changed. Every run must end in BENCH PASS; a missing binary or start
       fails.
   * - ``figures``
     - scripts/report_figures.tcl, scripts/report_clocks.tcl
     - Utilization, SLVT share (25% at most), static drop per rail and at the
       worst SRAM supply pin at 1.25 times peak power (3% of 0.7 V at most),
       and clock insertion delay, skew and slew for each clock, mode and
       corner.

The SDC files set no clock-path transition limit. The clock figures still
read the slew at every pin of every clock net in each mode at the slow and
fast corners, and hold every one of them to the specification's 60 ps:
the registers' and macros' clock pins and the tree's inner pins (buffers,
gates and the SRAM feed buffers), since the tree is built under
``set_max_transition 60 -clock_path`` to meet it at the slow corner. The
reading was added at commit d06541c, with the inner pins only reported;
they are judged from commit eeacd4e. On the release layout of
``nerite_rts`` (run ``clean_rebuild_3``) the check fails: 32.7 ps at the
registers at SS, but 136.8 ps at an inner pin and 42 inner pins over the
limit (run record Clock-tree slew at every pin).

Every check takes the level from ``LEVEL`` (``make own-checks
LEVEL=nerite_rts4``), with its logs in build/nerite_rts4/checks. The
four-channel level's results are in the run record First full pass of
nerite_rts4, section Own checks.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan
     - netlist from 4_place.odb with the scan input of flop 100 of chain 3
       tied low
     - chain 3 fails, 160 output errors and 103 flops out of place
   * - scan
     - the same netlist with flops 50 and 51 of chain 7 swapped in the
       stitching
     - chain 7 fails with no output error and 2 flops out of place
   * - scan
     - a chain list written by a later scan run than the placed database
     - all 16 chains fail with right outputs and 77 to 158 flops out of place
   * - reset
     - 1_synth.v with the D input of ``u_dac_streamer.dac_out_valid`` taken
       from its own QN, so that no reset reaches it
     - ``dac_tvalid`` unknown after every core reset, in all three orders
   * - SLVT share
     - a copy of 4_place.odb with every third LVT cell swapped to SLVT
     - 33.3% (17,417 of 52,253 cells), over 25%
   * - clock slew
     - ``CLOCK_SLEW_LIMIT_PS=25`` on the first pass of ``nerite_rts4``
     - 350 register and macro clock pins over 25 ps at SS, ``CLOCKS FAIL``
   * - clock slew at every tree pin
     - the final database of release 1.0.1 (run ``clean_rebuild_3``),
       limit 60 ps
     - 42 inner pins over 60 ps at SS, worst 136.8 ps at
       ``clkbuf_leaf_10_u_render_engine.render_clk/A``; 27 at FF;
       ``CLOCKS FAIL`` in both modes
   * - static drop
     - ``IR_LIMIT_PCT=1.0``
     - VDD 1.28% and VSS 1.18%, over 1.0%
   * - static drop
     - a voltage file with one value replaced by ``n/a``, and one without
       the SRAM rows
     - cannot read the line, and no SRAM supply pin
   * - utilization
     - 4_place.odb cut to its first megabyte
     - cannot read the database
   * - clocks
     - shift mode with ``scan_en`` held at 1 by the SDC
     - 4,138 ``core_clk`` and 64 ``host_clk`` clock pins without an arrival,
       because OpenSTA passes no edge through a clock gate whose test pin is
       held at 1 (the script now frees ``scan_en`` for the clock trace)
   * - clocks
     - ``MODE=capture``
     - no such SDC
   * - reset reach
     - the RTL of commit c175fcb, whose held commit fields load on an enable
       that holds ``!host_rst``
     - 58 registers fail (the 29 held fields of each scene table),
       ``host_rst_n reaches ... (its own data or enable logic)``, exit 1
   * - reset reach
     - tests/cases/reset_reach/held_enable.sv and gate_read_across.sv
       (``make test-reset-reach``, in continuous integration)
     - 4 registers fail in each, exit 1; cleared.sv passes, exit 0
   * - reset reach, netlist
     - tests/cases/reset_reach/held_enable_cells.v (two SDFHx1 whose load
       enable holds the synchronized reset) and gate_read_across_cells.v
       (two DFFHQNx1 behind an ICGx1 that the reset opens, read on another
       clock), netlists of ASAP7 cells (``make test-reset-reach``)
     - 2 registers fail in each, exit 1; cleared_cells.v passes, exit 0;
       latch_cells.v, with a DHLx1 latch, stops with exit 2
   * - reset reach, netlist
     - a scratch copy of the synthesized netlist of ``nerite_rts`` in which
       ``held_chirps[0][0]`` of the scene handshake keeps its value while
       ``host_rst`` is high (an AO22x1 and two inverters in front of its D)
     - 1 register fails, ``host_rst_n reaches
       u_host_side.u_scene_handshake.held_chirps[0][0]$_DFFE_PP_ (its own
       data or enable logic)``, exit 1
   * - reset reach, netlist
     - a build folder without 1_synth.v
     - ``FAIL: no netlist``, non-zero exit
   * - bench runs outside sign-off, netlists
     - the sign-off tool's gate-level simulation (``--only gatesim``) of
       release 1.1's synthesized netlist (RTL of commit dcb9367, ``make
       synth``, md5 b0aff517...), built with the testbench of commit
       7d29918; no final database in that folder
     - ``core_reset_late`` fails from all four starts (``BENCH FAIL
       test=core_reset_late at core edge 71144 host edge 26207``) and the
       missing final binary fails, exit 1
   * - bench runs outside sign-off, netlists
     - a folder that holds no gate-level simulation
     - ``FAIL: no bench binary`` for both netlists, exit 1

Figures on the signed-off layout
--------------------------------

``make own-checks BUILD_DIR=build/flow5`` after the whole sign-off run of
the frozen RTL (run ``final_rtl_freeze``, runs/back_end_whole_run.rst),
with the drop results of that sign-off run. Every check passed (exit 0).

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan
     - build/flow5/final.v and its chain list
     - pass: 16 chains, 4,738 flops (14 of 302, 1 of 303, ``host_clk`` 207)
   * - reset
     - build/flow5/1_synth.v and final.v
     - pass in all three orders on both
   * - utilization
     - 4_place.odb, 6_final.odb
     - 52.3% at global placement, 53.6% on the final layout
   * - SLVT share
     - 4_place.odb, 6_final.odb
     - 4.2% placed (2,037 of 48,442 cells), 4.4% final (2,380 of 53,523)
   * - static drop at 1.25 times peak power
     - the sign-off ir results at the workload's 38.8 mW, times 1.25
     - VDD 7.00 mV (1.00%), VSS 7.28 mV (1.04%), worst SRAM supply pin
       3.55 mV (0.51%, VSS of scene table 0); limit 3%

Clock figures on the extracted final layout. The pins counted are the
register clock pins that OpenSTA lists (``all_registers -clock_pins``),
the SRAM clock pins among them, which the tree feeds apart, so the spread
is wider than the sign-off tool's skew. Shift mode gave the same figures
as the functional mode.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - mean (ps)
     - skew (ps)
     - clock pins
   * - ``core_clk``
     - slow
     - 224.3 to 402.5
     - 311.1
     - 178.3
     - 4,547
   * - ``core_clk``
     - fast
     - 142.4 to 230.1
     - 184.3
     - 87.7
     - 4,547
   * - ``host_clk``
     - slow
     - 160.1 to 187.9
     - 168.9
     - 27.8
     - 219
   * - ``host_clk``
     - fast
     - 94.1 to 108.1
     - 98.8
     - 14.0
     - 219

The sign-off tool's own clock figures on the same layout are a mean
insertion of 290.0 ps for ``core_clk`` at SS, a skew of 125.4 ps and a
clock slew of 32.4 ps at TT (runs/signoff.csv holds the recorded subset).

Figures of the release 1.1 runs
-------------------------------

``make signoff`` of runs ``release_1_1_3ch`` and ``release_1_1_4ch``
(commit dcb9367, runs/clean_rebuild.rst) ran ``make own-checks`` on each
build after its sign-off run, with that run's drop results. Every check
passed on both levels.

.. list-table::
   :header-rows: 1

   * - check
     - ``nerite_rts``
     - ``nerite_rts4``
   * - scan
     - pass: 16 chains, 4,738 flops
     - pass: 16 chains, 5,660 flops
   * - reset
     - pass in all three orders on 1_synth.v and final.v
     - the same
   * - clock gates (RTL)
     - pass: no edge outside the gates' times, 30 scene-table reads in
       the render's slots
     - pass, the same check at four channels
   * - utilization
     - 52.1% at global placement, 53.7% on the final layout
     - 52.3%, 54.0%
   * - SLVT share
     - 4.7% placed (2,269 of 47,792 cells), 5.1% final (2,741 of 53,298)
     - 5.1% placed (2,987 of 58,670), 5.6% final (3,651 of 64,631)
   * - static drop at 1.25 times the sign-off window's power
     - at 44.65 mW (render): VDD 8.56 mV (1.22%), VSS 8.43 mV (1.20%),
       worst SRAM supply pin 4.17 mV (0.60%); limit 3%
     - at 48.60 mW (stage 5): VDD 7.82 mV (1.12%), VSS 8.47 mV (1.21%),
       worst SRAM supply pin 3.27 mV (0.47%)
   * - clock slew, register and macro pins, SS and FF, both modes
     - 29.9 and 20.4 ps over 4,768 pins
     - 37.5 and 24.3 ps over 5,690 pins
   * - clock slew, tree buffers and gates, SS and FF, both modes
     - 47.3 and 38.9 ps over 1,819 pins, none over 60 ps
     - 58.8 and 49.5 ps over 2,098 pins, none over 60 ps
   * - ``core_clk`` insertion at SS, mean, skew
     - 286.1 to 365.2 ps, 332.2 ps, 79.1 ps over 4,547 clock pins
     - 302.7 to 387.1 ps, 342.2 ps, 84.4 ps over 5,469 clock pins
   * - ``host_clk`` insertion at SS, mean, skew
     - 193.0 to 218.7 ps, 200.5 ps, 25.7 ps over 219 clock pins
     - 218.0 to 237.9 ps, 223.9 ps, 19.9 ps over 219 clock pins

Figures of the release 1.0.1 run
--------------------------------

``make signoff`` of run ``clean_rebuild_3`` (commit 4c00871,
runs/clean_rebuild.rst) ran ``make own-checks`` on its build after the
sign-off run, with that run's drop results. Every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - pass: 16 chains, 4,738 flops
   * - reset
     - pass in all three orders on 1_synth.v and final.v
   * - utilization
     - 52.1% at global placement, 53.4% on the final layout
   * - SLVT share
     - 4.7% placed (2,269 of 47,792 cells), 5.2% final (2,735 of 52,684)
   * - static drop at 1.25 times peak power
     - at the render window's 41.44 mW: VDD 7.43 mV (1.06%) and VSS
       8.43 mV (1.20%), both at the SRAM clock tap buffer
       ``clkbuf_sram_tap_1``; worst SRAM supply pin 3.98 mV (0.57%, VSS of
       scene table 0); limit 3%

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - mean (ps)
     - skew (ps)
     - clock pins
   * - ``core_clk``
     - slow
     - 211.6 to 342.7
     - 293.9
     - 131.1
     - 4,547
   * - ``core_clk``
     - fast
     - 132.7 to 224.2
     - 175.2
     - 91.5
     - 4,547
   * - ``host_clk``
     - slow
     - 163.2 to 175.5
     - 167.3
     - 12.3
     - 219
   * - ``host_clk``
     - fast
     - 96.4 to 104.9
     - 99.4
     - 8.6
     - 219

The sign-off tool's own figures on that layout: mean ``core_clk``
latency 273.4 ps at SS, clock slew 26.2 ps at TT, port registers within
42.3 ps of the mean (limit 47.2 ps).

Figures of the release 1.0 run
------------------------------

``make signoff`` of run ``clean_rebuild_2`` (commit 99c65b0,
runs/clean_rebuild.rst) ran ``make own-checks`` on its build after the
sign-off run, with that run's drop results. Every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan
     - pass: 16 chains, 4,738 flops (14 of 302, 1 of 303, ``host_clk`` 207)
   * - reset
     - pass in all three orders on 1_synth.v and final.v
   * - utilization
     - 52.4% at global placement, 53.6% on the final layout
   * - SLVT share
     - 4.2% placed (2,038 of 48,896 cells), 4.3% final (2,324 of 53,591)
   * - static drop at 1.25 times peak power
     - at the render window's 41.40 mW: VDD 6.55 mV (0.94%), VSS 6.87 mV
       (0.98%), worst SRAM supply pin 3.96 mV (0.57%, VSS of scene table 0);
       limit 3%

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - mean (ps)
     - skew (ps)
     - clock pins
   * - ``core_clk``
     - slow
     - 222.3 to 348.1
     - 304.5
     - 125.8
     - 4,547
   * - ``core_clk``
     - fast
     - 141.3 to 205.3
     - 181.1
     - 64.0
     - 4,547
   * - ``host_clk``
     - slow
     - 160.9 to 177.2
     - 166.2
     - 16.3
     - 219
   * - ``host_clk``
     - fast
     - 94.7 to 106.3
     - 98.5
     - 11.5
     - 219

The sign-off tool's own figures on that layout: mean ``core_clk``
insertion 283.7 ps at SS, skew 73.4 ps, clock slew 27.5 ps at TT.

Clock-gate check
----------------

The mutation draws of both levels left survivors that hold a clock gate
open in ``func`` mode. In ``nerite_rts`` (run with ``--out
build/signoff/mut3_1``) these were mutant 15, the render gate's enable
stuck at 1 at its cell, and mutant 21, the lanes' reset term stuck at 1 in
the lane gate's enable. In ``nerite_rts4`` (``--out build/signoff/mut4_1``)
they were mutant 13, ``scan_en`` inverted at the test enable of the lane
gate, and mutant 21, the lanes' reset term stuck at 1 in the formatter
gate's enable. The registers behind an open gate run between jobs and
change no output, so no testbench run can catch these faults, but clock
gating is required. The same holds for the scene table read enable stuck at
1 (mutant 19 of ``nerite_rts``, mutant 18 of ``nerite_rts4``).

``make check-gates`` (scripts/clock_gate_check.sh with
tests/clock_gate_tb.sv) was added for them. It builds the RTL of the level
in ``LEVEL`` with Verilator, the kit's clock gate modelled as a latch that
opens while the clock is low, and watches every gated clock and both scene
table macros' read enables inside the block. A gate must pass no edge
outside the times that the specification's Clock gates section gives, some
edge within them, one edge for each host word or commit where the table
says so, and at least two edges in each reset of its domain. A missing
tool or file, a failed build, a simulation that stops early or a log
without ``GATES PASS`` as its last line fails the check. ``make own-checks`` runs it after
``check-reset``, and continuous integration runs it after the function
checks of each level (``CI_STEPS_nerite_rts`` and
``CI_STEPS_nerite_rts4`` in the Makefile).

Both levels passed, each in 12.5 to 16.6 s (``/usr/bin/time`` on two runs
of ``make check-gates`` and of ``make check-gates LEVEL=nerite_rts4``), of
which the simulation takes 0.1 s and the Verilator build the rest. Both
print the same counts::

   6 accepted triggers, 5 whole chirps, 2749 DAC words, 23 host words, 3 scenes committed
   host word register 23 edges in its windows, 0 outside them, at least 6 in each reset
   scene fields       3 edges in its windows, 0 outside them, at least 13 in each reset
   spectrum tags      517 edges in its windows, 0 outside them, at least 14 in each reset
   frame tags         5 edges in its windows, 0 outside them, at least 13 in each reset
   render             190 edges in its windows, 0 outside them, at least 13 in each reset
   lanes              25368 edges in its windows, 0 outside them, at least 14 in each reset
   formatter          2580 edges in its windows, 0 outside them, at least 13 in each reset
   streamer           29094 edges in its windows, 0 outside them, at least 14 in each reset
   scene table reads  30 in the render's slots, 0 outside them
   GATES PASS
   clock_gate_check: PASS on nerite_rts4

The edge times in the specification's table were read from the first runs
of this check, which print each gate's first and last edge in every
period, and agree with the chirp schedule. The transform writes its frame
tag at T + 4,676, so the lanes and the formatter stop 5 edges before the
end of stage 8 at T + 4,681.

The check was seen to fail on a scratch copy of the RTL outside the
repository, with the formatter gate's enable stuck at 1::

   cp -r rtl /tmp/nerite_gate_fault/
   sed -i "s/(final_stage || rst)/(final_stage || 1'b1)/" /tmp/nerite_gate_fault/rtl/transform.sv
   LEVEL=nerite_rts4 GATE_RTL_DIR=/tmp/nerite_gate_fault/rtl CHECKS_DIR=/tmp/nerite_gate_fault/checks scripts/clock_gate_check.sh

::

   GATE formatter: edge 31 passed while it must be closed (T = -1, core release 27)
   formatter          2580 edges in its windows, 33021 outside them, at least 15 in each reset
   GATES FAIL: 1 faults
   clock_gate_check: FAIL on nerite_rts4, see /tmp/nerite_gate_fault/checks/clock_gates/clock_gate.log (simulation exit 0, last line 'GATES FAIL: 1 faults')

The script exited with 1. Scratch copies with the other survivors, and one
more fault, each failed it in the same way:

.. list-table::
   :header-rows: 1

   * - level
     - fault in the scratch copy
     - result
   * - ``nerite_rts``
     - render gate enable tied to 1 (mutant 15)
     - render: 35,411 edges outside its windows
   * - ``nerite_rts``
     - ``busy || 1'b1`` at the lane gate's enable (mutant 21)
     - lanes: 10,233 edges outside
   * - ``nerite_rts``
     - read of scene table 0 tied to 1 in ``host_side`` (mutant 19)
     - scene table reads: 35,498 outside the render's slots
   * - ``nerite_rts4``
     - ``!scan_en`` at the lane gate's test enable (mutant 13)
     - lanes: 10,233 edges outside
   * - ``nerite_rts4``
     - ``ren_in`` of scene table 0's macro tied to 1 (mutant 18)
     - scene table reads: 35,498 outside the render's slots
   * - ``nerite_rts``
     - lane gate's enable without the reset term
     - lanes: 0 edges in the core reset, at least 2 needed

The sign-off tool's mutation check counts the testbench alone, so the
scores do not move. The final runs (``--out build/signoff/mut3_2`` and
``build/signoff/mut4_2``) drew the same mutants as the first ones:

.. list-table::
   :header-rows: 1

   * - level
     - survivors, all
     - survivors, control
     - score
     - caught by the clock-gate check
   * - ``nerite_rts``
     - 15, 19, 21, 31
     - 99
     - 86.7% (26 of 30), 95% (19 of 20)
     - 15, 19, 21
   * - ``nerite_rts4``
     - 10, 13, 18, 21
     - none
     - 86.7% (26 of 30), 100% (20 of 20)
     - 13, 18, 21

Mutants 31 (a bit of spectrum bank B's clearing word), 99 (the render's
phase valid stuck at 1) and 10 (a bit of the twiddle register's reset
value) change no output and hold no gate open, so the check does not see
them. The specification's verification plan gives the reason for each.
For mutant 10, a scratch build of the testbench at four channels with both
twiddle reset values at all ones passed the runs ``precision``,
``workload``, ``bank_clear``, ``core_reset`` and ``triggers``.

Not checked: the gates under ``dac_tready`` backpressure, with a chirp cut
by the next trigger, in ``shift`` mode, or with a render of other than six
targets. The render's window is the bound for six targets, so a render
gate that stays open a few edges too long with a longer scene would pass.
The check runs on the RTL only, not on a netlist.

Reset reach
-----------

Each reset port clears its synchronizer asynchronously, so the
synchronizer's output can reach logic at any time against the clock. A
register that the reset clears is in its reset value at the next edge
whatever that timing. A register without a reset whose enable or data the
reset reaches can load some bits and keep others at the edge where the
reset arrives. ``make check-reset-reach`` looks for such registers on the
level's RTL (table above). Three-valued logic can read a constant as
unknown, never the reverse, so a pass holds for every register.

Registers without a reset behind a clock gate whose enable holds the reset
pass where they run and are read on the reset's own clock. The gate's one
latch decides for all of them, so they load or hold together. The reset
then clears their whole domain and leaves them as arbitrary as at power-up,
which the bench covers with its random start. The check counts output
ports as read on the reset's own clock, which is true of this block: the
DAC stream is on ``core_clk``, and ``host_tready`` comes from ``host_clk``
registers that have a reset.

On the RTL of commit aa7bd3b both levels pass, each in about 15 s.
``host_rst_n`` reaches 159 registers, all of which it clears.
``core_rst_n`` reaches 4,676 registers in ``nerite_rts`` and 5,508 in
``nerite_rts4``. Of these, 1,456 and 1,552 have no reset and lie behind the
streamer, render and lane clock gates (643, 621 or 653, and 192 or 256),
read on ``core_clk`` alone. No SRAM write input is reached.

Synthesis keeps each register's function, in which the reset has no part
for a register without one, but it may restructure the gates, and scan
insertion, the clock tree and repair change them again. ``make
check-reset-reach-netlist`` therefore runs the same evaluation on the
level's mapped netlist: 1_synth.v, which must exist, and final.v where a
layout has been built. Yosys reads the kit's SS Liberty of both Vt
flavours without ``-lib``, so every combinational cell becomes the gates
of its ``function`` and every flop the flop of its ff group, with the
clock gates and SRAM macros as black boxes as in the RTL check. The
synchronizer flops are the kit's DFFASRHQNx1, whose set and clear logic
must hang on one reset port alone, and clocks are traced through the
tree's buffers and inverters. The check runs on one thread, after
``flow-ci`` in continuous integration for both levels and in ``make
own-checks``.

The figures below are from the check at commit 23332e8 on netlists built
in a clone of that commit with ``make synth``, whose 1_synth.v files are
those of release 1.2 (md5 b6853df1... for ``nerite_rts``, 0ca04855... for
``nerite_rts4``). The scan netlist was written from 3_scan.odb of the same
build with the cells without signal pins left out, as
scripts/scan_shift.sh does; it holds 4,738 SDFH scan flops. Times are
wall-clock on one thread, beside other runs, and include Yosys (28 s and
36 s on the two synthesized netlists).

.. list-table::
   :header-rows: 1

   * - level and netlist
     - flops
     - reached by ``core_rst_n``
     - behind a gate that it opens
     - reached by ``host_rst_n``
     - fail
     - exit
     - time
   * - ``nerite_rts``, build/flow/1_synth.v
     - 4,752
     - 4,535
     - 1,412 (643, 577, 192)
     - 159
     - 0
     - 0
     - 44 s, 0.66 GB
   * - ``nerite_rts4``, build/nerite_rts4/flow/1_synth.v
     - 5,674
     - 5,457
     - 1,540 (643, 641, 256)
     - 159
     - 0
     - 0
     - 57 s, 0.78 GB
   * - ``nerite_rts``, netlist of 3_scan.odb
     - 4,752
     - 4,535
     - 1,412 (643, 577, 192)
     - 159
     - 0
     - 0
     - 36 s
   * - ``nerite_rts``, final.v of the signed-off layout of release 1.2
       (run ``release_1_2_3ch_clock_step``, final DEF md5 31087d4d...)
     - 4,752
     - 4,535
     - 1,412 (643, 577, 192)
     - 159
     - 0
     - 0
     - 62 s, 0.78 GB
   * - ``nerite_rts4``, final.v of the signed-off layout of release 1.2
       (run ``release_1_2_4ch``, final DEF md5 a24901b7...)
     - 5,674
     - 5,457
     - 1,540 (643, 641, 256)
     - 159
     - 0
     - 0
     - 51 s, 0.98 GB

The last two rows are ``make check-reset-reach-netlist
RESET_REACH_NETLISTS=<that build>/final.v`` (with ``LEVEL=nerite_rts4``
for the second) at commit 75749ba, on the final netlists with the clock
tree, the clock step's buffers, the hold buffers and the resized cells. The gated registers are those of the streamer, render and lane clock
gates, read on ``core_clk`` alone, and no SRAM write input is reached. The
mapped netlist of ``nerite_rts`` holds 4,752 of the 4,893 registers that
the RTL check counts, so fewer are reached there (4,535 against 4,676).

The netlist check does not cover the following. Each cell's logic is that of its
SS Liberty function. A cell of another Vt stops Yosys, and a cell whose
output has no function (other than the clock gates) or a latch stops the
script with exit 2. The clock gates' latch stays a black box, and the polarity
of a clock through inverters is not judged. As in the RTL check, only
function mode is evaluated (``test_mode`` and ``scan_en`` low), output
ports count as read on the reset's own clock, and timing, glitches and
the order in which the bits of a register see the reset are not part of
it.

Bench runs outside sign-off
---------------------------

``test=core_reset`` ends with two 0-target scenes that a core reset must
discard (design review row F1). On the RTL of release 1.1 it fails on the
first of them, so it could not show whether the second, a 0-target header
taken 4.5 ns after a core reset begins with a table free, fails there too.
``test=core_reset_late`` runs that second scenario alone, from power-up and
at the same edges: ``core_rst_n`` for 11 cycles from core edge 50,445 (the
bench drives it low 0.1 ns after edge 50,444) and the header at host edge
18,583, 4.50 ns later. That is the second host edge after the reset's first
core edge, the last at which the host side takes a word before it sees the
reset (Nerite-RTS interface, Resets). The sign-off tool takes twelve bench
runs at most, and the twelve are in use, so the run is not in design.json.
``make bench-extra`` runs it through tb/run_bench.sh, in continuous
integration at both levels and in ``make own-checks``.

The runs below are from the testbench, model and cases of commit 9085df1,
run in a clone before the reset-reach commits ahead of it were added
(those change no bench, model or RTL file), with the build folders of
the bench emptied first. Regenerating every case at both channel counts
(``python3 model/make_cases.py`` and ``--channels 4``) changed no file, and
``python3 model/check_model.py`` passed.

.. list-table::
   :header-rows: 1

   * - command
     - RTL
     - result
   * - ``make bench-extra``
     - current
     - pass, 21.6 s with the Verilator build
   * - ``make bench-extra LEVEL=nerite_rts4``
     - current
     - pass, 24.3 s
   * - ``signoff run signoff/nerite_rts.toml --only design,bench -j 3``
     - current
     - design 14 of 14, bench 16 of 16 (the twelve runs)
   * - the same with signoff/nerite_rts4.toml
     - current
     - design 14 of 14, bench 16 of 16
   * - ``BENCH_RTL="..." make bench-extra``
     - release 1.1 (commit dcb9367, a worktree)
     - fails at chirp 12
   * - ``BENCH_RTL="..." make bench-extra LEVEL=nerite_rts4``
     - release 1.1
     - fails at chirp 12

``BENCH_RTL`` held the file list of the level's design file at commit
dcb9367, each path in that worktree. Both levels failed on the third chirp
after the reset, when the 0-target scene, committed after the clearing,
reached the port with its frame marker::

    chirp 11 T 60297 words 512 latency 4 paced candidate 0 marker 0: pass
      chirp 12 candidate 0 word 0: got 00000000000000000000000000000000 user 11, expected 00000000000000000000000000000000 marker 0, lanes differing 0000
    chirp 12 (T 65724) does not match: 1 differing words against candidate 0
    BENCH FAIL test=core_reset_late at core edge 71144 host edge 26207

On the same RTL ``test=core_reset`` fails at chirp 35, the third chirp after
the first of its two resets, and the other eleven runs pass with the
testbench of commit c746f36.

That commit made the testbench's check of ``host_tready`` during a core
reset exact. It held ``host_tready`` low only from five host periods after
the assertion (``CORE_RESET_SEEN_EDGES`` = 5). The RTL clears the core's
ready register at the reset's first core edge and passes it through a
two-stage synchronizer on ``host_clk`` straight to ``host_tready``, so the
check now starts at the host edge after the second one following that core
edge (``CORE_RESET_SEEN_EDGES`` = 2). Two scratch builds outside the
repository showed the bound:

.. list-table::
   :header-rows: 1

   * - scratch build
     - result
   * - testbench with ``CORE_RESET_SEEN_EDGES`` = 1, current RTL, runs
       ``core_reset``, ``core_reset_late``, ``triggers`` and ``bank_clear``
     - all four fail, ``core_reset_late`` with ``host_tready is 1 at host
       edge 18583 during core reset or clearing``, the edge that takes the
       header
   * - one more ``host_clk`` register after the ready level's synchronizer
       in scene_handshake.sv, testbench with the value 2, the same four
       runs
     - ``core_reset``, ``triggers`` and ``bank_clear`` fail, each one host
       edge later than above. ``core_reset_late`` passes, because the
       receiver holds ready low after the header and the scene is still
       discarded
   * - the same RTL, testbench of commit d6b875e (value 5)
     - all thirteen runs pass

On the netlists of ``nerite_rts``'s signed-off release 1.2 layout (run
``release_1_2_3ch_clock_step``, final DEF md5 31087d4d...), the sign-off
tool's gate-level simulation with the testbench of commit 7d29918 (``signoff
run signoff/nerite_rts.toml -D flow=<that build> --only gatesim -j 4 --out
...``, 455 s) passed 24 of 24 items: the twelve runs, with the exact
``host_tready`` check, on the synthesized and the final netlist from three
random starts and from all ones. ``scripts/bench_extra_gates.sh`` on that
run's binaries then passed ``core_reset_late`` from the same four starts on
both netlists (8 runs, 3.8 to 8.4 s each); ``make bench-extra-gates`` runs it
in ``make own-checks``. On ``nerite_rts4``'s signed-off release 1.2 layout
(run ``release_1_2_4ch``, final DEF md5 a24901b7...) the same two runs at
commit 75749ba gave the same verdicts: gatesim 24 of 24 (487 s), and
``core_reset_late`` passed from all four starts on both netlists (5.7 to
13.4 s each).

On the synthesized netlist of release 1.1 (RTL of commit dcb9367) the same
gate-level simulation fails ``core_reset`` from all four starts at chirp 35,
and the script fails ``core_reset_late`` from all four at host edge 26,207,
as on that RTL (Seen to fail).

Not run: ``core_reset_late`` under the sign-off tool's coverage or
mutants.
