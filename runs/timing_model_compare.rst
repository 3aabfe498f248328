Hand-off constraints and timing model against the flat layout
=============================================================

The hand-off set was built from the layout of the whole sign-off run
(build/flow5, RTL of commit 1f481c7, flow scripts of commit abf3f1f),
copied to build/hv, with flow/views.tcl and the scripts of the commit that
adds this record. The sign-off figures are those of the same run, from
the sign-off tool's report and runs/signoff.csv. Every run used 4
threads::

  make handoff BUILD_DIR=build/hv HANDOFF_DIR=build/hv_handoff THREADS=4 \
    -o build/hv/6_final.odb -o build/hv/6_final.spef -o build/hv/6_final.gds
  make model-compare BUILD_DIR=build/hv HANDOFF_DIR=build/hv_handoff THREADS=4

The ``-o`` options keep make from rebuilding the copied layout, because
build/hv holds no earlier checkpoints. ``make handoff`` ends with
``make handoff-check``, which keeps its logs in build/hv_handoff_check.
``make model-compare`` writes its table to
build/hv_handoff_model/model_compare.txt. The runs without derates and
with the driving cell below were one-off runs of the same script on
edited copies of the constraints and the model.

Constraints read back
---------------------

Each mode's constraints are read in a session with all three corners
loaded, so that ``at_mean_arrival`` picks one register near the mean
clock arrival at every corner, and ``write_sdc`` writes them with each
budget as a number against that register's clock pin. Both modes took
``u_transform.g_lane[0].g_used.u_lane.odd_write_data[25]$_SDFF_PP0_/CLK``
for ``core_clk`` and
``u_host_side.u_scene_handshake.u_sync_owned_1.stage2$_SDFF_PP1_/CLK``
for ``host_clk``. The files source nothing.

scripts/handoff_sdc_check.tcl reads each file in a fresh ``sta`` session
with the hand-off netlist and SPEF and the kit's LVT and SLVT Liberty of
one corner plus the two macro views. It fails on a missing file or figure,
on a ``source``, ``include`` or ``read_sdc`` line, on any message from
``read_sdc``, on a ``check_setup`` report that is not empty, and on a
worst slack more than 2 ps from the sign-off run's. The 2 ps cover the flow's extraction
against the sign-off tool's own, and one reference register for three
corners where sign-off picks one per corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - func
     - slow
     - 2.28 ps
     - 1.89 ps
     - 26.33 ps
     - 26.33 ps
   * - func
     - typical
     - 76.27 ps
     - 76.47 ps
     - 22.40 ps
     - 22.40 ps
   * - func
     - fast
     - 114.18 ps
     - 114.21 ps
     - 13.45 ps
     - 13.45 ps
   * - shift
     - slow
     - 3,172.28 ps
     - 3,171.89 ps
     - 23.88 ps
     - 22.71 ps
   * - shift
     - typical
     - 3,246.27 ps
     - 3,246.47 ps
     - 20.42 ps
     - 20.21 ps
   * - shift
     - fast
     - 3,284.18 ps
     - 3,284.20 ps
     - 13.45 ps
     - 13.45 ps

The largest difference is 1.17 ps (shift hold at slow). The worst of all,
2.28 ps of setup and 13.45 ps of hold, stands beside 1.887 ps and
13.454 ps in runs/signoff.csv.

Shift mode needs one change to the kit's Liberty. OpenSTA passes no clock
edge through an ICG whose SE pin is held at 1, and shift mode holds
``scan_en`` at 1. With the kit's files, the mean clock arrival was taken
over the ungated registers only, and the shift file referred its core
budgets to ``u_transform.u_control.butterfly[2]$_SDFFE_PP0P_/CLK``. Read
back with the kit's files, that file left 7,542 endpoints unconstrained at
the slow corner (setup 3,251.4 ps, hold 43.1 ps), and read with the copies
below it was still 8.1 ps (setup) and 3.6 ps (hold) from sign-off.
flow/views.tcl and the check therefore read, in shift mode only, copies
of the sequential cell libraries without the enable condition on the
gate's CLK to GCLK fall arc (scripts/clock_gate_liberty.tcl, written at
run time, tables unchanged). The functional mode reads the kit's files.
Chip integration needs the same copies to time the block in shift mode.

Seen to fail:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - functional file with ``source /opt/signoff/sdc.tcl`` after
       ``current_design``
     - ``FAIL .../nerite_rts_func.sdc:8 reads another file``, at each
       corner, then ``readback_func_slow.txt does not exist`` in the
       comparison, exit 2
   * - functional file with ``core_clock`` for ``core_clk`` in the
       ``chirp_trigger`` input delay
     - ``Warning 351: nerite_rts_func.sdc line 19, clock 'core_clock' not
       found.`` and ``FAIL read_sdc ... printed messages``, exit 2
   * - ``HANDOFF_TOLERANCE_PS=0.1``
     - seven rows over 0.1 ps, ``FAIL read-back slack differs from
       sign-off``, exit 2

Timing model against the flat layout
------------------------------------

scripts/model_compare.tcl times five port groups at each corner three
ways in ``sta``:

- flat: the hand-off netlist and SPEF with the functional hand-off
  constraints
- numeric: the same netlist with the budgets written as numbers, each
  reference register's late clock arrival added to a setup budget and its
  early one to a hold budget, and the exceptions on inner cells and the
  SRAM derates left out
- model: a wrapper that holds ``nerite_rts`` as one cell of the corner's
  timing model, with the numeric budgets

The numeric side matched the flat one within 0.05 ps in every entry (the
script checks this), so the model column differs from the flat one only
by the model. Every input, the clocks too, keeps the SDC's BUFx4 driving
cell. The model is written without it, so the wrapper counts the drive
delay once, as the flat run does (16.6 ps at the ``core_clk`` pin at slow).

Worst slack, in ps. A positive difference means that the model is
optimistic.

.. list-table::
   :header-rows: 1

   * - corner
     - group
     - setup, flat
     - setup, model
     - difference
     - hold, flat
     - hold, model
     - difference
   * - slow
     - host stream inputs
     - 963.5
     - 984.5
     - +20.9
     - 40.1
     - 56.6
     - +16.5
   * - slow
     - ``host_tready``
     - 1,063.8
     - 1,058.2
     - -5.7
     - 127.8
     - 269.7
     - +141.9
   * - slow
     - ``chirp_trigger``
     - 358.4
     - 374.2
     - +15.8
     - 45.6
     - 71.6
     - +26.1
   * - slow
     - ``dac_tready``
     - 3.6
     - 26.8
     - +23.1
     - 52.0
     - 77.2
     - +25.2
   * - slow
     - DAC outputs
     - 2.3
     - -3.9
     - -6.2
     - 135.7
     - 157.3
     - +21.6
   * - typical
     - host stream inputs
     - 1,083.7
     - 1,100.7
     - +17.1
     - 29.7
     - 38.2
     - +8.5
   * - typical
     - ``host_tready``
     - 1,160.2
     - 1,154.5
     - -5.7
     - 88.8
     - 192.1
     - +103.3
   * - typical
     - ``chirp_trigger``
     - 407.9
     - 421.1
     - +13.2
     - 35.5
     - 52.8
     - +17.2
   * - typical
     - ``dac_tready``
     - 76.3
     - 95.2
     - +18.9
     - 36.8
     - 53.8
     - +17.0
   * - typical
     - DAC outputs
     - 95.5
     - 92.6
     - -2.9
     - 90.7
     - 107.4
     - +16.7
   * - fast
     - host stream inputs
     - 1,144.4
     - 1,159.4
     - +15.0
     - 19.3
     - 24.7
     - +5.4
   * - fast
     - ``host_tready``
     - 1,213.6
     - 1,208.1
     - -5.5
     - 66.1
     - 146.6
     - +80.5
   * - fast
     - ``chirp_trigger``
     - 432.1
     - 444.1
     - +12.0
     - 28.2
     - 40.9
     - +12.7
   * - fast
     - ``dac_tready``
     - 114.2
     - 130.7
     - +16.5
     - 25.9
     - 38.1
     - +12.2
   * - fast
     - DAC outputs
     - 146.8
     - 145.1
     - -1.8
     - 65.7
     - 79.1
     - +13.3

Three causes account for the differences.

- ``write_timing_model`` sets every derate aside while it measures, so
  the model has no 5% OCV derate (a model written with the derates
  cleared was identical). The wrapper's derate scales the model's delay
  arcs but not its setup and hold arcs, so the input groups are 12 to
  23 ps optimistic in setup and 5 to 26 ps in hold. With the
  ``set_timing_derate`` lines removed from both sides' constraints, the
  input differences fell to -4.5 to +5.5 ps at slow.
- Each output gets only its latest clock-to-output delay, which hold
  checks then use too. Hold at the outputs is optimistic by 13 to 22 ps
  on the DAC outputs and by 81 to 142 ps on ``host_tready``, whose
  shortest path is far shorter than its longest. With the derates
  removed it remained (+149.4 and +22.7 ps at slow).
- Without derates the model was up to 5.9 ps pessimistic in setup at the
  outputs and 4.5 ps at the inputs, at slow. The model's clock insertion
  is measured with an ideal edge at the clock port, and the top's load is
  put on each output driver as a lumped capacitance. These were not
  separated further.

A model written at slow from the full functional constraints, driving
cell included, counted the clock port's BUFx4 twice. Against the model as built, output setup was 25 to 26 ps
worse and output hold 22 to 23 ps better, input setup 13 to 19 ps better
and input hold 15 to 20 ps worse, which confirms that flow/views.tcl must
write the model without it.

The first two causes are limits of ``write_timing_model`` that the
project does not correct. flow/views.tcl now states them, and the
typical-only SRAM timing, in each library's ``comment`` attribute. You
should use the model for planning and time the block's ports with the
hand-off netlist and SPEF, which read back as above in plain OpenSTA.
The model is written for the functional mode only. The port paths in
these tables pass through no SRAM, but the slacks read back in the first
table include SRAM paths, which rest on the macros' typical view and are
estimates.
