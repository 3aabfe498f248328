Static drop at 1.25 times peak power
====================================

These figures come from the static drop results of the whole sign-off run in
build/signoff/nerite_rts, on the layout build/flow/6_final.odb, and were
written by ``make ir-report`` (scripts/ir_report.py) at commit dcb9367. The
sign-off power check measured 44.65 mW at TT in mode ``func`` on the bench
run ``test=workload``, with activity counted from 45432.3 to 45686 ns (the
bench's peak_start_ns to peak_end_ns). The activity file is
build/signoff/nerite_rts/activity/activity.tcl. The power includes 21.62 mW
of the macros, the specification's SRAM figures, so it is an estimate.

The sign-off ir check solved each rail at that power, with the instances'
currents as sinks and the bump feed points of the configuration as ideal
sources. A static solve is linear in the sink currents, so the drop at 1.25
times the power (55.81 mW) is the solved drop multiplied by 1.25. Every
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
     - 8.56 mV (1.22%)
     - ``clkbuf_sram_9``, M1, (85.428, 86.130) um
     - 2.81 mV (0.40%)
     - ``u_spectrum_a_odd.u_macro`` pin ``VDD``, M4, (74.510, 44.064) um
   * - ``VSS``
     - 8.43 mV (1.20%)
     - ``clkbuf_sram_9``, M1, (85.428, 85.860) um
     - 4.17 mV (0.60%)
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
     - 2.29 mV
     - 2.58 mV
   * - ``u_frame_a_odd.u_macro``
     - ``fakeram_256x128``
     - 2.43 mV
     - 2.29 mV
   * - ``u_frame_b_even.u_macro``
     - ``fakeram_256x128``
     - 2.49 mV
     - 2.56 mV
   * - ``u_frame_b_odd.u_macro``
     - ``fakeram_256x128``
     - 2.06 mV
     - 2.16 mV
   * - ``u_host_side.u_scene_table_0.u_macro``
     - ``fakeregfile_64x64``
     - 1.74 mV
     - 4.17 mV
   * - ``u_host_side.u_scene_table_1.u_macro``
     - ``fakeregfile_64x64``
     - 2.42 mV
     - 3.55 mV
   * - ``u_spectrum_a_even.u_macro``
     - ``fakeram_256x128``
     - 2.39 mV
     - 2.77 mV
   * - ``u_spectrum_a_odd.u_macro``
     - ``fakeram_256x128``
     - 2.81 mV
     - 2.69 mV
   * - ``u_spectrum_b_even.u_macro``
     - ``fakeram_256x128``
     - 2.52 mV
     - 2.58 mV
   * - ``u_spectrum_b_odd.u_macro``
     - ``fakeram_256x128``
     - 2.36 mV
     - 2.67 mV

The maps show the worst drop of each rail's terminals within each pixel,
from 0 (dark blue) to 8.56 mV (yellow) on both rails, with the colour bar
below. North is up. White dots are the rail's feed points, the red cross is
its worst point, and grey areas have no terminal (mostly the SRAM macros).

.. figure:: ir_VDD.png

   ``VDD`` drop at 1.25 times peak power

.. figure:: ir_VSS.png

   ``VSS`` drop at 1.25 times peak power
