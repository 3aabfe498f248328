Static drop at 1.25 times peak power
====================================

These figures come from the static drop results of the whole sign-off run in
build/signoff/nerite_rts4, on the layout build/nerite_rts4/flow/6_final.odb,
and were written by ``make ir-report`` (scripts/ir_report.py) at commit
ea7e40e. The sign-off power check measured 45.87 mW at TT in mode ``func``
on the bench run ``test=workload``, with activity counted from 43961.2 to
44214.9 ns (the bench's stage5_start_ns to stage5_end_ns). The activity file
is build/signoff/nerite_rts4/activity/activity.tcl. The power includes 21.51
mW of the macros, the specification's SRAM figures, so it is an estimate.

The sign-off ir check solved each rail at that power, with the instances'
currents as sinks and the bump feed points of the configuration as ideal
sources. A static solve is linear in the sink currents, so the drop at 1.25
times the power (57.33 mW) is the solved drop multiplied by 1.25. Every
figure below is scaled that way. The limit is 3% of 0.7 V, 21 mV. The
generator stops with an error, and writes nothing, on a missing file, an
unreadable line or a missing figure (Power of the windows of one sustained
chirp, Seen to fail).

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - worst SRAM supply pin
     - where
   * - ``VDD``
     - 7.48 mV (1.07%)
     - ``clkbuf_sram_9``, M1, (89.640, 86.130) um
     - 2.78 mV (0.40%)
     - ``u_core.u_spectrum_a_odd.u_macro`` pin ``VDD``, M4, (78.722, 44.064) um
   * - ``VSS``
     - 7.50 mV (1.07%)
     - ``clkbuf_sram_pad_9_2``, M1, (89.397, 85.860) um
     - 3.13 mV (0.45%)
     - ``u_core.u_host_side.u_scene_table_0.u_macro`` pin ``VSS``, M4, (6.340, 145.680) um

The voltage files give one row for each instance's supply terminal, at the
point where the solver joins it to the grid, and label every row with the
lowest routing layer (M1). A standard cell's terminal is its M1 rail. For an
SRAM the layer above is that of its supply pins in the macro's LEF.

Drop at each SRAM supply pin, at 1.25 times the power:

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - ``VDD``
     - ``VSS``
   * - ``u_core.u_frame_a_even.u_macro``
     - ``fakeram_256x128``
     - 2.15 mV
     - 2.39 mV
   * - ``u_core.u_frame_a_odd.u_macro``
     - ``fakeram_256x128``
     - 2.63 mV
     - 2.20 mV
   * - ``u_core.u_frame_b_even.u_macro``
     - ``fakeram_256x128``
     - 2.53 mV
     - 2.27 mV
   * - ``u_core.u_frame_b_odd.u_macro``
     - ``fakeram_256x128``
     - 2.24 mV
     - 2.13 mV
   * - ``u_core.u_host_side.u_scene_table_0.u_macro``
     - ``fakeregfile_64x64``
     - 1.99 mV
     - 3.13 mV
   * - ``u_core.u_host_side.u_scene_table_1.u_macro``
     - ``fakeregfile_64x64``
     - 1.95 mV
     - 2.57 mV
   * - ``u_core.u_spectrum_a_even.u_macro``
     - ``fakeram_256x128``
     - 1.96 mV
     - 2.31 mV
   * - ``u_core.u_spectrum_a_odd.u_macro``
     - ``fakeram_256x128``
     - 2.78 mV
     - 2.25 mV
   * - ``u_core.u_spectrum_b_even.u_macro``
     - ``fakeram_256x128``
     - 2.55 mV
     - 2.19 mV
   * - ``u_core.u_spectrum_b_odd.u_macro``
     - ``fakeram_256x128``
     - 2.46 mV
     - 2.35 mV

The maps show the worst drop of each rail's terminals within each pixel,
from 0 (dark blue) to 7.50 mV (yellow) on both rails, with the colour bar
below. North is up. White dots are the rail's feed points, the red cross is
its worst point, and grey areas have no terminal (mostly the SRAM macros).

.. figure:: ir_VDD.png

   ``VDD`` drop at 1.25 times peak power

.. figure:: ir_VSS.png

   ``VSS`` drop at 1.25 times peak power
