First full pass of nerite_rts4
==============================

Run ``first_pass_4ch`` took the four-channel derivative from synthesis to
a whole sign-off run, the project's own checks and the hand-off set, in the
build folder build/nerite_rts4/flow of the project's checkout, on 8
threads. The flow scripts were those of commit 87ee904 with the outline of
commit 85322a4, which later commits do not change for this level. The back
end ran as::

   make finish LEVEL=nerite_rts4 THREADS=8
   make signoff LEVEL=nerite_rts4 THREADS=8

and the record was written afterwards on the same build by::

   signoff run signoff/nerite_rts4.toml -D flow=build/nerite_rts4/flow --record

Verdicts
--------

The whole run of ``make signoff`` ended::

   SIGNOFF FAIL nerite_rts4 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Its only failure was the record check::

   error run: runs/signoff.csv has no row for nerite_rts4: run once with --record, and commit it

The own checks and the hand-off passed (``SCAN PASS``, ``XCHECK PASS``,
``FIGURES PASS``, ``CLOCKS PASS`` in both modes at both corners,
``IR REPORT PASS``, ``Hand-off constraints: PASS``), so ``make signoff``
failed on the sign-off run alone. The run with ``--record`` on the same
build (1,392 s on 6 threads) ended::

   SIGNOFF PASS nerite_rts4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - class
     - failed
     - cause
     - what followed
   * - sign-off record
     - 1
     - a new level has no row in runs/signoff.csv
     - ``--record`` wrote it (commit 9262680)
   * - timing, clocks, electrical, constraints
     - 0
     -
     -
   * - layout (placement, routing, DRC, LVS, grid, drop)
     - 0
     -
     -
   * - function (bench, coverage, mutants, gate level, equivalence)
     - 0
     -
     -
   * - own checks (scan, reset, figures, clocks, drop report)
     - 0
     -
     -

Results against release 1.0.1
-----------------------------

The ``nerite_rts`` column is run ``clean_rebuild_3``, the release build.
Power and drop rest on the SRAM macros' specified figures and typical-only
views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nerite_rts4``, ``first_pass_4ch``
     - ``nerite_rts``, ``clean_rebuild_3``
   * - synthesized cells (sign-off count)
     - 57,778
     - 47,358
   * - final cells with taps, tree and repair
     - 63,735
     - 52,684
   * - die
     - 241.542 x 162.540 um, 39,260.2 um2
     - 233.118 x 157.140 um, 36,632.2 um2
   * - utilization, global placement and final
     - 52.3%, 53.6%
     - 52.1%, 53.4%
   * - setup slack at SS, TT, FF
     - +9.2, +91.1, +124.6 ps
     - +9.8, +68.2, +97.0 ps
   * - hold slack at SS, TT, FF (worst mode)
     - +28.6, +17.6, +9.6 ps
     - +24.9, +19.9, +10.4 ps
   * - port registers from the mean clock arrival (limit 47.2 ps)
     - 40.8 ps
     - 42.3 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 27.3 ps
     - 26.2 ps
   * - mean ``core_clk`` insertion at SS
     - 287.1 ps
     - 273.4 ps
   * - SLVT share, final
     - 7.5% (4,781 of 63,735)
     - 5.2% (2,735 of 52,684)
   * - wire length
     - 502,431 um
     - 392,264 um
   * - router violations, DRC
     - 0, 0 (85 of 425 windows)
     - 0, 0 (77 of 384 windows)
   * - power at TT, peak window
     - 45.76 mW (21.80 of it SRAM)
     - 41.44 mW (21.61 of it SRAM)
   * - drop at 1.25 times peak power, VDD and VSS
     - 1.03%, 1.02%
     - 1.06%, 1.20%
   * - drop at the worst SRAM supply pin
     - 0.51%
     - 0.57%
   * - DAC rate, trigger latency
     - 100.046 MS/s, 4 cycles
     - 100.046 MS/s, 4 cycles

The worst setup path at SS runs, as at three channels, from ``dac_tready``
to a DAC output register, here ``dac_out_data[124]`` near the north end of
the east edge (+9.2 ps). The worst hold path is in shift mode at FF, from
``scan_in[14]`` to a lane 3 register (+9.6 ps). The
lanes, which set the worst path at global placement (-14.9 ps in lane 1),
were repaired at the clock tree and global route: setup 0.0 ps after the
tree's repair, +5.3 ps at global route, -5.4 ps detailed-routed and +9.5 ps
after 12 Vt swaps in the ECO. The port registers of ``core_clk`` stayed
within 40.8 ps of the mean, although the lanes' branch that sets the mean
grew by about a fifth (5,469 clock pins against 4,547).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains, 5,660 flops, every chain shifts
   * - reset, four-state
     - no unknown control output after any reset order, on 1_synth.v and final.v
   * - SLVT share
     - 5.1% at global placement, 7.5% final (limit 25%)
   * - utilization
     - 52.3% at global placement, 53.6% final
   * - ``core_clk`` insertion at SS and FF
     - 225.5 to 357.8 ps (mean 308.1) and 144.2 to 210.9 ps (mean 182.4), 5,469 clock pins
   * - ``host_clk`` insertion at SS and FF
     - 169.1 to 184.3 ps and 99.8 to 110.3 ps, 219 clock pins
   * - clock slew at register and macro clock pins
     - 33.3 ps at SS, 24.9 ps at FF, in both modes (limit 60 ps)
   * - drop at 1.25 times peak power
     - VDD 1.03%, VSS 1.02%, worst SRAM supply pin 0.51% (runs/nerite_rts4/ir_report.rst)

The clock slew figures come from scripts/report_clocks.tcl as extended at
commit d06541c, run on this layout after the pass. It also reports the
tree's inner pins, which the specification does not limit: their worst is
106.3 ps at SS at the input of the buffer beside an SRAM clock pin, the
end of the long feed wire from its tap buffer (99.5 ps at FF). The
release layout of ``nerite_rts`` has 136.8 ps at an inner pin. Sign-off's
electrical check holds these pins to Liberty's limits and passed.

Peak-power window at four channels
----------------------------------

At three channels the render window, where the render, the transform's
last stage and the streaming overlap, was the highest of the chirp, only
about 1.4% above the first half of stage 5 (run record Power of the windows
of one sustained chirp). The same measurement was repeated on this build
at commit 4a584bf, 13 windows of chirp 8 of the sustained run, each a
``signoff run --only power`` on a copy of the configuration that differs
only in the window, 4 threads, 4 to 5 minutes a window::

   make window-power LEVEL=nerite_rts4 THREADS=4 EXTRA_WINDOWS=stage5head:2602:2871

Power at TT in mode ``func``, in mW, with the specification's SRAM
figures (estimates). Edges count from the chirp's trigger edge T.

.. list-table::
   :header-rows: 1

   * - window
     - edges from T
     - total
     - SRAM
     - clock
     - transform
     - render
   * - stage 0
     - 2 to 522
     - 38.64
     - 21.36
     - 4.58
     - 9.48
     - 0.02
   * - stage 3
     - 1,562 to 2,082
     - 45.03
     - 21.48
     - 4.58
     - 14.19
     - 0.02
   * - stage 4
     - 2,082 to 2,602
     - 45.41
     - 21.50
     - 4.58
     - 14.41
     - 0.02
   * - stage 5
     - 2,602 to 3,122
     - 45.67
     - 21.50
     - 4.58
     - 14.57
     - 0.02
   * - first half of stage 5
     - 2,602 to 2,871
     - 45.83
     - 21.51
     - 4.58
     - 14.68
     - 0.02
   * - stage 8
     - 4,162 to 4,682
     - 42.84
     - 21.68
     - 5.24
     - 9.58
     - 2.03
   * - render, the sign-off window
     - 4,162 to 4,431
     - 45.76
     - 21.80
     - 5.69
     - 9.66
     - 3.88
   * - streaming alone
     - 4,682 to 5,429
     - 24.99
     - 21.24
     - 1.77
     - 0.45
     - 0.02
   * - whole period
     - 2 to 5,429
     - 40.37
     - 21.45
     - 4.26
     - 10.53
     - 0.21

The render window agrees with the sign-off run (45.755 mW). At four
channels it is no longer the highest: the first half of stage 5 is 0.07 mW
(0.15%) above it, because the fourth lane adds to every transform stage,
and the render adds the same fourth channel only within its 269 cycles.
The stages not listed lie between stage 0 and stage 5. The sign-off
configuration of ``nerite_rts4`` still takes the bench's render window, so
its power and drop figures stand 0.15% below the chirp's highest window.

The power and drop checks were run again on the highest window, with the
window's copy of the configuration::

   signoff run build/nerite_rts4/window_power/stage5head/nerite_rts4.toml --only power,ir \
     -D flow=build/nerite_rts4/flow -j 4 --out build/signoff/ir_stage5head_4ch

Both passed: 45.83 mW, and a worst drop of 6.06 mV (0.87%) at that power,
so 1.08% at 1.25 times it (limit 3%), against 0.82% and 1.03% on the
render window. The drop rises by 5% where the power rises by 0.15%, so
the current is spread differently in the two windows. The two drop maps
were not compared, so where the extra drop lies was not read. The own
drop report could not
be made from this partial run, since scripts/ir_report.py needs the
placement check's result in the same report, so its per-rail and SRAM-pin
figures for this window were not made.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis to global placement (with the floorplan drop estimate)
     - about 20
   * - clock tree and its repair
     - 4
   * - global route with repair
     - 18
   * - detailed route (0 violations after 5 iterations, 29.4 GB peak)
     - 51
   * - ECO, fill, extraction, GDS
     - 14
   * - views (abstract, three Liberty models, two resolved SDCs)
     - 9
   * - sign-off run, own checks, hand-off
     - 35

What was not run or stays open
------------------------------

- The die-area goal of ``nerite_rts4`` is not locked yet, so the goals
  check judged the DAC rate and the trigger latency only.
- The lanes are not in channel order from west to east (run record Lane
  order at global placement of nerite_rts4).
- DRC ran on 85 of the die's 425 windows, as the tool draws them.
- The SRAM macros are abstract views with typical-only Liberty, so SRAM
  timing, power and the drop at their pins are estimates.
