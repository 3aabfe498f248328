Power of the windows of one sustained chirp
===========================================

The sign-off power check counts activity from the bench's ``peak_start_ns``
to ``peak_end_ns``. In the signed-off run they marked stage 8 of a chirp in
the middle of the sustained workload, where the render starts together with
the transform's last stage (specification, Peak activity). This run
measured that choice.
The same check was run on every window of the same chirp: the nine
transform stages, the render, streaming alone and the whole period.

Each window is a ``signoff run --only power`` on a copy of the sign-off
configuration in which only ``[power] from_ns`` and ``to_ns`` differ. The
activity therefore comes from the same gate-level run of the final netlist
as at sign-off (bench run ``test=workload``, seed 1, ``core_clk`` at
0.943 ns), and the power is taken at TT in mode ``func`` with the
specification's SRAM figures, so every figure is an estimate. The layout is
build/flow5, the signed-off run ``final_rtl_freeze``, and the windows were
run at commit 6aa4aab on 4 threads, about 4 minutes each::

  make window-power BUILD_DIR=build/flow5 THREADS=4 \
    WINDOW_OUT=build/signoff/ipr_window_power WINDOW_CONFIGS=build/ipr/window_power

The window ``stage5head`` was added later with
``WINDOWS=stage5head EXTRA_WINDOWS=stage5head:2602:2871``, and the table
was then collected from all runs with ``COLLECT_ONLY=1``. Each window's
activity file is build/signoff/ipr_window_power/NAME/activity/activity.tcl,
and windows.csv in that folder holds the table with every power figure of
the check.

Windows
-------

Chirp 8 lies in the middle of the sustained run (chirps 0 to 16), and its
trigger is sampled at core edge T = 44,016. Core edge n rises at
(n + 0.5) x 0.943 ns, as in the bench. Stage s takes the 520 cycles from
edge T + 2 + 520s (specification, Chirp schedule). The render window ends
at edge T + 4,431, where the render engine's busy flag fell in an RTL
simulation of the workload run (64 targets, 269 cycles). Streaming alone
runs from the end of stage 8 to the start of the next chirp's stage 0. The
check counts every toggle after ``from_ns`` up to and including ``to_ns``.

.. list-table::
   :header-rows: 1

   * - window
     - edges from T
     - from (ns)
     - to (ns)
     - power (mW)
     - macros
     - clock
     - transform
     - render
     - streamer
   * - stage 0
     - 2 to 522
     - 41,509.445
     - 41,999.805
     - 35.05
     - 21.33
     - 3.77
     - 7.22
     - 0.01
     - 1.24
   * - stage 1
     - 522 to 1,042
     - 41,999.805
     - 42,490.165
     - 36.85
     - 21.35
     - 3.77
     - 8.60
     - 0.01
     - 1.23
   * - stage 2
     - 1,042 to 1,562
     - 42,490.165
     - 42,980.525
     - 38.64
     - 21.39
     - 3.77
     - 9.93
     - 0.01
     - 1.23
   * - stage 3
     - 1,562 to 2,082
     - 42,980.525
     - 43,470.885
     - 39.78
     - 21.41
     - 3.77
     - 10.74
     - 0.01
     - 1.24
   * - stage 4
     - 2,082 to 2,602
     - 43,470.885
     - 43,961.245
     - 40.07
     - 21.43
     - 3.77
     - 10.91
     - 0.01
     - 1.23
   * - stage 5
     - 2,602 to 3,122
     - 43,961.245
     - 44,451.605
     - **40.23**
     - 21.43
     - 3.77
     - 10.99
     - 0.01
     - 1.24
   * - stage 6
     - 3,122 to 3,642
     - 44,451.605
     - 44,941.965
     - 38.67
     - 21.43
     - 3.77
     - 9.68
     - 0.01
     - 1.23
   * - stage 7
     - 3,642 to 4,162
     - 44,941.965
     - 45,432.325
     - 35.84
     - 21.43
     - 3.78
     - 7.29
     - 0.02
     - 1.23
   * - stage 8
     - 4,162 to 4,682
     - 45,432.325
     - 45,922.685
     - 38.73
     - 21.54
     - 4.36
     - 7.31
     - 1.89
     - 1.23
   * - render (in stage 8)
     - 4,162 to 4,431
     - 45,432.325
     - 45,685.993
     - **41.39**
     - 21.61
     - 4.77
     - 7.37
     - 3.60
     - 1.24
   * - stage 5, first 269 cycles (``stage5head``)
     - 2,602 to 2,871
     - 43,961.245
     - 44,214.912
     - 40.35
     - 21.43
     - 3.77
     - 11.08
     - 0.01
     - 1.24
   * - streaming alone
     - 4,682 to 5,429
     - 45,922.685
     - 46,627.106
     - 24.80
     - 21.24
     - 1.63
     - 0.41
     - 0.02
     - 1.22
   * - whole period
     - 2 to 5,429
     - 41,509.445
     - 46,627.106
     - 36.36
     - 21.39
     - 3.54
     - 7.99
     - 0.19
     - 1.22
   * - sign-off window (bench figures)
     - 4,162 to 4,680
     - 45,432.325
     - 45,920.800
     - 38.79
     - 21.55
     - 4.38
     - 7.33
     - 1.89
     - 1.24

Macros and clock are the check's ``macro_power_mw`` and ``clock_power_mw``.
Transform, render and streamer are the sums over the instances of
``u_transform``, ``u_render_engine`` and ``u_dac_streamer`` in the check's
instance table.

The sign-off window gave 38.788 mW, the figure of the whole sign-off run,
so the copies measure what the sign-off check measures. The whole period's
36.36 mW equals the cycle-weighted mean of the nine stages and streaming
alone.

Result
------

**Stage 8 is not the highest transform stage.** Stages 3, 4 and 5 all draw
more, and stage 5 is the highest at 40.23 mW, 3.9% above stage 8's
38.73 mW. The lanes draw 10.99 mW in stage 5 and 7.31 mW in stage 8,
where every write-back is zero.

The highest window of the chirp is the render's, the first 269 cycles of
stage 8, at 41.39 mW. That is 6.7% above the 38.79 mW of the sign-off
window, which averages the render with the 249 cycles of stage 8 after it.
The render adds 3.6 mW and opens its clock gate (clock 4.77 mW against
3.77 mW in the other stages). Over the same 269 cycles, the start of
stage 5 gives 40.35 mW, so the render window is still the highest at equal
length. The peak-power window was therefore moved to the render's span,
edges T + 4,162 to T + 4,431 of a sustained chirp, which the bench's
``peak_start_ns`` and ``peak_end_ns`` now mark. The whole sign-off run and
the drop report have not yet been repeated with it.

The drop was measured once at that window, with
``signoff run --only placement,power,ir`` on the render window's copy of
the configuration (output in build/signoff/ipr_render_ir, 9 minutes), and
the drop report generator run on its results. At 1.25 times 41.39 mW
(51.73 mW):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - worst SRAM supply pin
     - at the sign-off window
   * - ``VDD``
     - 6.99 mV (1.00%), ``clkbuf_sram_1``
     - 2.77 mV (0.40%), ``u_spectrum_a_odd.u_macro``
     - 7.00 mV and 2.70 mV
   * - ``VSS``
     - 7.27 mV (1.04%), ``clkbuf_sram_1``
     - 4.03 mV (0.57%), ``u_host_side.u_scene_table_0.u_macro``
     - 7.28 mV and 3.55 mV

The worst point stays at the SRAM clock buffer, whose current is the same
in every window, while the scene table's ``VSS`` pin rises by 0.47 mV
because the render reads that table. Every figure is inside the 3% limit.

Not run: chirps other than chirp 8, windows shorter than the render's,
and the drop at any window but the render's and the sign-off one. The
check leaves glitch power out, since the activity comes from a run
without cell delays.

Release 1.2
-----------

The windows were measured again on the release 1.2 layouts, whose clock
tree was rebuilt with sized buffers. The sign-off window is now the
configuration's ``[power] from_ns`` and ``to_ns``, read through the bench
figures that they name, so that ``nerite_rts4``'s window (the first 269
cycles of stage 5) is checked against its sign-off run as ``nerite_rts``'s
render window is.

``nerite_rts4``, run ``release_1_2_4ch``: ``make window-power
LEVEL=nerite_rts4 THREADS=4`` in the clone of that run's sign-off (commit
ea7e40e, with scripts/window_power.py as committed here), each window a
``signoff run --only power`` of 5 to 7 minutes on the release run's
gate-level workload run (chirp 8, T = edge 44,016). Power at TT in mW:

.. list-table::
   :header-rows: 1

   * - window
     - edges from T
     - power
     - macros
     - clock
     - transform
     - render
   * - stage 0
     - 2 to 522
     - 38.69
     - 21.36
     - 4.64
     - 9.44
     - 0.02
   * - stage 1
     - 522 to 1,042
     - 41.11
     - 21.39
     - 4.65
     - 11.28
     - 0.02
   * - stage 2
     - 1,042 to 1,562
     - 43.51
     - 21.45
     - 4.65
     - 13.06
     - 0.02
   * - stage 3
     - 1,562 to 2,082
     - 45.07
     - 21.48
     - 4.65
     - 14.16
     - 0.02
   * - stage 4
     - 2,082 to 2,602
     - 45.44
     - 21.50
     - 4.65
     - 14.38
     - 0.02
   * - stage 5
     - 2,602 to 3,122
     - 45.71
     - 21.51
     - 4.65
     - 14.53
     - 0.02
   * - stage 6
     - 3,122 to 3,642
     - 43.57
     - 21.51
     - 4.65
     - 12.81
     - 0.02
   * - stage 7
     - 3,642 to 4,162
     - 39.67
     - 21.50
     - 4.65
     - 9.65
     - 0.02
   * - stage 8
     - 4,162 to 4,682
     - 42.79
     - 21.69
     - 5.30
     - 9.62
     - 2.03
   * - render (in stage 8)
     - 4,162 to 4,431
     - 45.68
     - 21.81
     - 5.73
     - 9.70
     - 3.88
   * - streaming alone
     - 4,682 to 5,429
     - 24.98
     - 21.24
     - 1.79
     - 0.44
     - 0.02
   * - whole period
     - 2 to 5,429
     - 40.39
     - 21.45
     - 4.31
     - 10.52
     - 0.21
   * - sign-off window (first 269 cycles of stage 5)
     - 2,602 to 2,871
     - **45.87**
     - 21.51
     - 4.65
     - 14.64
     - 0.02

The sign-off window gave 45.867 mW, the figure of the release sign-off
run, and it is still the highest window of the chirp, 0.19 mW above the
render window and 0.16 mW above the whole of stage 5.

``nerite_rts``, run ``release_1_2_3ch_clock_step``: ``make window-power
LEVEL=nerite_rts THREADS=4`` in the clone of that run (commit cf7d6d4,
with scripts/window_power.py as committed here), then the window
``stage5head`` with ``WINDOWS=stage5head
EXTRA_WINDOWS=stage5head:2602:2871``, and the table collected with
``COLLECT_ONLY=1``; each window took 4 to 6 minutes on the release run's
gate-level workload run (chirp 8, T = edge 44,016). Power at TT in mW:

.. list-table::
   :header-rows: 1

   * - window
     - edges from T
     - power
     - macros
     - clock
     - transform
     - render
   * - stage 0
     - 2 to 522
     - 35.11
     - 21.33
     - 3.89
     - 7.23
     - 0.02
   * - stage 1
     - 522 to 1,042
     - 36.91
     - 21.35
     - 3.89
     - 8.62
     - 0.02
   * - stage 2
     - 1,042 to 1,562
     - 38.70
     - 21.39
     - 3.89
     - 9.96
     - 0.02
   * - stage 3
     - 1,562 to 2,082
     - 39.84
     - 21.41
     - 3.89
     - 10.78
     - 0.02
   * - stage 4
     - 2,082 to 2,602
     - 40.12
     - 21.43
     - 3.89
     - 10.95
     - 0.02
   * - stage 5
     - 2,602 to 3,122
     - 40.30
     - 21.43
     - 3.89
     - 11.04
     - 0.02
   * - stage 6
     - 3,122 to 3,642
     - 38.73
     - 21.43
     - 3.89
     - 9.72
     - 0.02
   * - stage 7
     - 3,642 to 4,162
     - 35.84
     - 21.43
     - 3.89
     - 7.32
     - 0.02
   * - stage 8
     - 4,162 to 4,682
     - 38.78
     - 21.55
     - 4.44
     - 7.32
     - 1.87
   * - render (in stage 8), the sign-off window
     - 4,162 to 4,431
     - **41.42**
     - 21.62
     - 4.84
     - 7.39
     - 3.57
   * - stage 5, first 269 cycles (``stage5head``)
     - 2,602 to 2,871
     - 40.42
     - 21.43
     - 3.89
     - 11.13
     - 0.02
   * - streaming alone
     - 4,682 to 5,429
     - 24.95
     - 21.24
     - 1.82
     - 0.41
     - 0.02
   * - whole period
     - 2 to 5,429
     - 36.43
     - 21.39
     - 3.66
     - 8.02
     - 0.19

The render window gave 41.419 mW, the figure of the release sign-off run,
and it is still the highest window of the chirp, 1.00 mW above the first
269 cycles of stage 5 and 1.12 mW above the whole of stage 5. Both
levels therefore keep their sign-off windows. The first table above is of
an earlier layout (run ``final_rtl_freeze``) and is not compared here.

Seen to fail
------------

Both generators stop with a non-zero exit and write no table or report on
bad input. Each case below was run once on copies of the results in
build/ipr/bad/.

.. list-table::
   :header-rows: 1

   * - generator
     - bad input
     - result
   * - ``make ir-report``
     - ``VDD.voltage.csv`` with the voltage of line 200,000 replaced by
       ``n/a``
     - ``FAIL: .../VDD.voltage.csv line 200000: cannot read
       'FILLER_433_884,VDD,M1,49.9500,119.0700,n/a'``
   * - ``make ir-report``
     - ``VSS.voltage.csv`` missing
     - ``FAIL: .../VSS.voltage.csv does not exist``
   * - ``make ir-report``
     - ``report.json`` without ``power_mw``
     - ``FAIL: .../report.json has no figure power_mw``
   * - ``make ir-report``
     - ``VSS.voltage.csv`` without the SRAM rows
     - ``FAIL: ... has no SRAM supply pin of u_frame_a_even.u_macro, ...``
   * - ``make ir-report``
     - ``BUILD_DIR=build/flow4`` against the results of build/flow5
     - ``FAIL: the sign-off run in build/signoff/nerite_rts read
       build/flow5/6_final.odb, not a database of build/flow4``
   * - ``make ir-report``
     - ``IR_LIMIT_PCT=1.0``
     - ``MISS VSS worst 1.04% is over 1.0%``, report written, exit 1
   * - ``make window-power``
     - a bench log whose ``peak_start_ns`` is one cycle late
     - ``FAIL: peak_start_ns 45433.268 is not edge T + 4162 of chirp 8``
   * - ``make window-power``
     - ``nerite_rts4``'s release run, with the script taking the bench's
       render window as the sign-off window (before it read the
       configuration's window)
     - ``FAIL: the sign-off window (render) gives 45.684 mW here and
       45.867 mW in build/signoff/nerite_rts4``
   * - ``make window-power``
     - a window's ``report.json`` without ``power_mw``, and a log whose
       counted window starts 1 ns late
     - ``FAIL: .../report.json has no figure power_mw``, and
       ``FAIL: stage0: activity counted from 41510.4 to 41999.8 ns, not
       41509.445 to 41999.805``
