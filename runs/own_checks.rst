Own checks
==========

The project's own checks cover what ``signoff`` does not measure. You run
them with ``make own-checks``, or one at a time with ``make check-scan``,
``make check-reset`` and ``make figures`` (flow/checks.mk). Each script prints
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
   * - ``figures``
     - scripts/report_figures.tcl, scripts/report_clocks.tcl
     - Utilization, SLVT share (25% at most), static drop per rail and at the
       worst SRAM supply pin at 1.25 times peak power (3% of 0.7 V at most),
       and clock insertion delay, skew and slew for each clock, mode and
       corner.

The SDC files set no clock-path transition limit. The clock figures still
read the slew at every pin of the clock tree in each mode at the slow and
fast corners, and hold the registers' and macros' clock pins to the
specification's 60 ps (at the typical corner in the specification, at
every corner here, since the tree is built to it at the slow corner). The
tree's inner pins are reported, not judged. This part was added at commit
d06541c. On the release layout of ``nerite_rts`` it read 32.7 ps at the
registers at SS, and 136.8 ps at an inner pin.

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
