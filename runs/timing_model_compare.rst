Hand-off constraints and timing models against the flat layout
==============================================================

Release 1.0.1
-------------

The tables come from run ``clean_rebuild_3`` (commit 4c00871,
runs/clean_rebuild.rst), whose ``make signoff`` ended with
``make handoff``: ``make model-compare`` wrote the late and early models
and gave the second table (build/handoff_model/model_compare.txt in the
run's clone), and ``make handoff-check`` gave the first. The sign-off
figures are that run's own.

Constraints read back
~~~~~~~~~~~~~~~~~~~~~

Worst slack of each mode and corner, read back in a fresh ``sta`` session
with the hand-off netlist and SPEF, against the sign-off run, in ps:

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
     - 9.42 ps
     - 9.77 ps
     - 24.87 ps
     - 24.87 ps
   * - func
     - typical
     - 67.86 ps
     - 68.15 ps
     - 19.90 ps
     - 19.90 ps
   * - func
     - fast
     - 97.09 ps
     - 96.98 ps
     - 10.40 ps
     - 10.39 ps
   * - shift
     - slow
     - 3,177.40 ps
     - 3,177.74 ps
     - 24.87 ps
     - 24.87 ps
   * - shift
     - typical
     - 3,236.46 ps
     - 3,236.76 ps
     - 19.90 ps
     - 19.90 ps
   * - shift
     - fast
     - 3,265.58 ps
     - 3,265.48 ps
     - 10.40 ps
     - 10.39 ps

The largest difference is 0.35 ps (setup at slow, both modes). The check's
failures on bad inputs were shown on release 1.0's hand-off (below);
it now also requires the six model files.

Late and early models
~~~~~~~~~~~~~~~~~~~~~

scripts/model_compare.tcl times every port, check and edge at each corner
in ``sta``, and five port groups from those:

- flat: the hand-off netlist and SPEF with the functional hand-off
  constraints and their derates;
- numeric: the same netlist with the budgets written as numbers against
  the reference registers' clock arrivals (it must match flat within
  0.05 ps at every port edge, or the run fails);
- base: a wrapper that holds ``nerite_rts`` as one cell of
  ``write_timing_model``'s view, with the numeric budgets, and the top's
  derate kept off that cell;
- bounds: the same wrapper with the late model read ``-max`` and the
  early model ``-min``.

scripts/model_bounds.py writes the two models from the base view and the
flat and base figures of each port edge (doc/integration.rst, Timing
models). The check fails if any port edge of the bounds is optimistic
against flat, or more than 10 ps pessimistic.

Worst slack per group, in ps; a negative difference (bounds minus flat)
is pessimistic:

.. list-table::
   :header-rows: 1

Every port edge (808 a corner: 68 inputs and 133 outputs with setup and
hold on both edges, and the two reset inputs' setup on both edges), model
minus flat slack::

   slow     every port edge: model minus flat slack from -0.50 to -0.42 ps
   typical  every port edge: model minus flat slack from -0.50 to -0.44 ps
   fast     every port edge: model minus flat slack from -0.50 to -0.49 ps

So both models equal flat timing less the 0.5 ps guard everywhere, within
0.08 ps; the two reset inputs' falling edge, which the base view leaves
out and the bounds copy from the rising edge, is where the 0.08 ps comes
from. Against flat timing the base view was 7.0 to 27.2 ps optimistic in
setup in every group (most at the DAC outputs at slow), 5.2 to 40.1 ps
in hold apart from ``host_tready`` (most at the DAC outputs at slow), and
103.1 to 187.1 ps in ``host_tready`` hold.

Seen to fail, on the release 1.0 layout (the hand-off of run
``clean_rebuild_2``, bounds written by the same scripts):

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``MODEL_PESSIMISM_PS=0.1``
     - 2,454 ``MISS`` lines, ``FAIL 2454 entries outside 0 to 0.1 ps of
       pessimism``, exit 1
   * - the base view's figures at slow in place of the bounds'
     - 818 ``MISS`` lines, first ``MISS slow host_inputs setup: bounding
       models 1004.51 ps against flat 983.92 ps``, exit 1
   * - a figure line ``host_tdata[3] setup rise 12.x`` in the flat file
     - ``FAIL .../ports_flat_slow.txt:5: cannot read 'host_tdata[3] setup
       rise 12.x'`` from scripts/model_bounds.py, and the same line from
       the table step, exit 1

Other driving cells and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds are moved to flat timing at the hand-off's driving cell
(BUFx4_ASAP7_75t_L on every input, the clock ports too) and load (5 fF on
every output). How far they hold elsewhere was probed at the slow corner
on the release 1.0 layout (the hand-off of run ``clean_rebuild_2`` with
bounds written by scripts/model_bounds.py from its base model): the
functional constraints were edited in a copy, the flat and model steps of
scripts/model_compare.tcl were run on it, and the bounds were not
rewritten. Model minus flat slack per port edge, in ps (positive is
optimistic):

.. list-table::
   :header-rows: 1

   * - change
     - inputs, setup
     - inputs, hold
     - outputs, setup
     - outputs, hold
   * - none (the hand-off conditions)
     - -0.50 to -0.42
     - -0.50
     - -0.50
     - -0.50
   * - 15 fF on every output
     - -0.50 to -0.42
     - -0.50
     - +0.92 to +5.27 (``host_tready`` +5.3)
     - -3.89 to -0.21
   * - BUFx2 on the two clock ports
     - -4.65 to -0.42
     - +4.67 to +5.80
     - +4.67 to +5.80
     - -4.65 to -4.18
   * - BUFx2 on the data inputs
     - -1.66 to +1.20
     - -1.83 to +0.73
     - -0.50
     - -0.50

A slower clock edge at the clock port makes the block's insertion longer
in flat timing, which the models' scalar constraints and load-indexed
delays cannot follow; a heavier load slows the output drivers more than
write_timing_model's slope, which carries no derate, says. These are listed as
limitations in the release notes: for other conditions, rerun
``make model-compare`` with the top's driving cells and loads in the
functional constraints, which rewrites the bounds for them.

Release 1.0
-----------

The tables below come from run ``clean_rebuild_2`` (commit 99c65b0,
runs/clean_rebuild.rst): ``make signoff`` ended with ``make handoff``,
whose read-back check (``make handoff-check``) gave the first table, and
``make model-compare THREADS=4`` on the same build folder gave the second
(build/handoff_model/model_compare.txt in the run's clone). The model
then handed off was ``write_timing_model``'s view, which release 1.0.1
keeps only as the base of its bounds. The sign-off figures are that run's
own, from the sign-off tool's report.

The method was first tried on a copy of the layout of final_rtl_freeze
(build/flow5); the causes below, the runs without derates and the model
with the driving cell, were measured there, by one-off runs of the same
scripts on edited copies of the constraints and the model.

Constraints read back
~~~~~~~~~~~~~~~~~~~~~

Each mode's constraints are read in a session with all three corners
loaded, so that ``at_mean_arrival`` picks one register near the mean
clock arrival at every corner, and ``write_sdc`` writes them with each
budget as a number against that register's clock pin. In run
``clean_rebuild_2`` both modes took
``u_transform.g_lane[1].g_used.u_lane.odd_write_data[18]$_SDFF_PP0_/CLK``
for ``core_clk`` and
``u_host_side.u_scene_handshake.held_count[1][3]$_DFFE_PP_/CLK`` for
``host_clk``. The files source nothing.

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
     - 11.05 ps
     - 11.05 ps
     - 36.78 ps
     - 36.78 ps
   * - func
     - typical
     - 92.49 ps
     - 92.49 ps
     - 20.33 ps
     - 20.33 ps
   * - func
     - fast
     - 131.83 ps
     - 131.61 ps
     - 11.79 ps
     - 11.79 ps
   * - shift
     - slow
     - 3,182.94 ps
     - 3,183.09 ps
     - 28.73 ps
     - 29.04 ps
   * - shift
     - typical
     - 3,262.49 ps
     - 3,262.50 ps
     - 20.29 ps
     - 20.28 ps
   * - shift
     - fast
     - 3,301.83 ps
     - 3,301.61 ps
     - 11.79 ps
     - 11.79 ps

The largest difference is 0.31 ps (shift hold at slow).

Shift mode needs one change to the kit's Liberty, found on build/flow5.
OpenSTA passes no clock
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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
delay once, as the flat run does (16.6 ps at the ``core_clk`` pin at slow
on build/flow5).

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
     - 983.9
     - 1,004.5
     - +20.6
     - 36.8
     - 51.2
     - +14.4
   * - slow
     - ``host_tready``
     - 1,023.2
     - 1,017.0
     - -6.2
     - 143.8
     - 306.5
     - +162.7
   * - slow
     - ``chirp_trigger``
     - 351.8
     - 367.3
     - +15.5
     - 58.4
     - 84.0
     - +25.5
   * - slow
     - ``dac_tready``
     - 12.9
     - 34.6
     - +21.7
     - 50.9
     - 74.5
     - +23.6
   * - slow
     - DAC outputs
     - 34.3
     - 27.8
     - -6.5
     - 105.5
     - 144.6
     - +39.1
   * - typical
     - host stream inputs
     - 1,098.9
     - 1,115.8
     - +16.9
     - 25.9
     - 34.2
     - +8.3
   * - typical
     - ``host_tready``
     - 1,126.3
     - 1,120.1
     - -6.2
     - 100.0
     - 224.5
     - +124.6
   * - typical
     - ``chirp_trigger``
     - 396.1
     - 410.0
     - +13.9
     - 48.2
     - 65.4
     - +17.2
   * - typical
     - ``dac_tready``
     - 92.5
     - 109.4
     - +16.9
     - 31.9
     - 47.4
     - +15.6
   * - typical
     - DAC outputs
     - 118.7
     - 112.8
     - -5.9
     - 70.0
     - 98.8
     - +28.9
   * - fast
     - host stream inputs
     - 1,157.3
     - 1,172.2
     - +14.9
     - 15.9
     - 21.4
     - +5.5
   * - fast
     - ``host_tready``
     - 1,180.0
     - 1,173.9
     - -6.1
     - 74.5
     - 178.5
     - +104.0
   * - fast
     - ``chirp_trigger``
     - 419.5
     - 431.8
     - +12.3
     - 39.9
     - 52.9
     - +12.9
   * - fast
     - ``dac_tready``
     - 131.8
     - 146.6
     - +14.7
     - 20.8
     - 32.0
     - +11.2
   * - fast
     - DAC outputs
     - 165.7
     - 160.3
     - -5.4
     - 49.5
     - 72.3
     - +22.8

Three causes account for the differences.

- ``write_timing_model`` sets every derate aside while it measures, so
  the model has no 5% OCV derate (a model written with the derates
  cleared was identical). The wrapper's derate scales the model's delay
  arcs but not its setup and hold arcs, so the input groups are 12 to
  22 ps optimistic in setup and 5 to 26 ps in hold (run
  ``clean_rebuild_2``). With the ``set_timing_derate`` lines removed from
  both sides' constraints, the input differences fell to -4.5 to +5.5 ps
  at slow (build/flow5).
- Each output gets only its latest clock-to-output delay, which hold
  checks then use too. Hold at the outputs is optimistic by 23 to 39 ps
  on the DAC outputs and by 104 to 163 ps on ``host_tready``, whose
  shortest path is far shorter than its longest (run
  ``clean_rebuild_2``). With the derates removed it remained (+149.4 and
  +22.7 ps at slow, build/flow5).
- Without derates the model was up to 5.9 ps pessimistic in setup at the
  outputs and 4.5 ps at the inputs, at slow (build/flow5); with them, the
  outputs read 5 to 7 ps pessimistic in setup (run ``clean_rebuild_2``). The model's clock insertion
  is measured with an ideal edge at the clock port, and the top's load is
  put on each output driver as a lumped capacitance. These were not
  separated further.

On build/flow5, a model written at slow from the full functional
constraints, driving cell included, counted the clock port's BUFx4 twice. Against the model as built, output setup was 25 to 26 ps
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
