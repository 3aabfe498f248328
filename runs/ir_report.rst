Static drop at 1.25 times peak power
====================================

These figures come from the static drop results of the whole sign-off run in
build/signoff/nerite_rts, on the layout build/flow/6_final.odb, and were
written by ``make ir-report`` (scripts/ir_report.py) at commit cf7d6d4. The
sign-off power check measured 41.42 mW at TT in mode ``func`` on the bench
run ``test=workload``, with activity counted from 45432.3 to 45686 ns (the
bench's peak_start_ns to peak_end_ns). The activity file is
build/signoff/nerite_rts/activity/activity.tcl. The power includes 21.62 mW
of the macros, the specification's SRAM figures, so it is an estimate.

The sign-off ir check solved each rail at that power, with the instances'
currents as sinks and the bump feed points of the configuration as ideal
sources. A static solve is linear in the sink currents, so the drop at 1.25
times the power (51.77 mW) is the solved drop multiplied by 1.25. Every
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
     - 6.46 mV (0.92%)
     - ``clkbuf_sram_pad_1_3``, M1, (176.121, 86.130) um
     - 2.76 mV (0.39%)
     - ``u_spectrum_a_odd.u_macro`` pin ``VDD``, M4, (74.510, 44.064) um
   * - ``VSS``
     - 6.70 mV (0.96%)
     - ``clkbuf_sram_pad_1_2``, M1, (176.121, 85.860) um
     - 3.92 mV (0.56%)
     - ``u_host_side.u_scene_table_0.u_macro`` pin ``VSS``, M4, (6.340, 139.200) um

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
   * - ``u_frame_a_even.u_macro``
     - ``fakeram_256x128``
     - 2.24 mV
     - 2.55 mV
   * - ``u_frame_a_odd.u_macro``
     - ``fakeram_256x128``
     - 2.40 mV
     - 2.25 mV
   * - ``u_frame_b_even.u_macro``
     - ``fakeram_256x128``
     - 2.45 mV
     - 2.51 mV
   * - ``u_frame_b_odd.u_macro``
     - ``fakeram_256x128``
     - 2.01 mV
     - 2.09 mV
   * - ``u_host_side.u_scene_table_0.u_macro``
     - ``fakeregfile_64x64``
     - 1.69 mV
     - 3.92 mV
   * - ``u_host_side.u_scene_table_1.u_macro``
     - ``fakeregfile_64x64``
     - 2.30 mV
     - 3.35 mV
   * - ``u_spectrum_a_even.u_macro``
     - ``fakeram_256x128``
     - 2.30 mV
     - 2.68 mV
   * - ``u_spectrum_a_odd.u_macro``
     - ``fakeram_256x128``
     - 2.76 mV
     - 2.63 mV
   * - ``u_spectrum_b_even.u_macro``
     - ``fakeram_256x128``
     - 2.46 mV
     - 2.50 mV
   * - ``u_spectrum_b_odd.u_macro``
     - ``fakeram_256x128``
     - 2.30 mV
     - 2.62 mV

The maps show the worst drop of each rail's terminals within each pixel,
from 0 (dark blue) to 6.70 mV (yellow) on both rails, with the colour bar
below. North is up. White dots are the rail's feed points, the red cross is
its worst point, and grey areas have no terminal (mostly the SRAM macros).

.. figure:: ir_VDD.png

   ``VDD`` drop at 1.25 times peak power

.. figure:: ir_VSS.png

   ``VSS`` drop at 1.25 times peak power
