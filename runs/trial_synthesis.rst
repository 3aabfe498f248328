Trial synthesis and the channel count
=====================================

The full RTL at commit 0ab3588 was synthesized twice with flow/synth.tcl
(Yosys, LVT cells at the SS corner, ABC mapped for 943 ps), once at each
channel count, to set ``CHANNELS`` as the specification asks. Counts are
cells per top-level instance as flow/synth.tcl writes them in
synth_units.txt, macros counted as one cell each.

.. list-table::
   :header-rows: 1

   * - unit
     - ``CHANNELS`` = 4
     - ``CHANNELS`` = 3
   * - transform (lanes, control, twiddle table, formatter)
     - 40,063
     - 30,800
   * - render engine
     - 7,957
     - 7,359
   * - DAC streamer
     - 4,622
     - 4,622
   * - host side
     - 1,425
     - 1,425
   * - chirp sequencer
     - 294
     - 294
   * - top (bank multiplexers)
     - 3,335
     - 3,059
   * - total
     - 57,710
     - 47,573

Each butterfly lane came out at about 9,300 cells, against 6,000 in the
plan's budget, because the 17 x 16 complex rotation is split into nibble
products to meet 943 ps. At four channels the count is 15% over the
estimate of 50,000 before scan and repair, and at three it is 5% under.
``CHANNELS`` is therefore set to 3, which keeps the chirp rate and the DAC
word, and drives bits 127 to 96 of ``dac_tdata`` to 0.

After the change the reference model was set to three channels, the cases
were written again by ``python3 model/make_cases.py``, and
``signoff run signoff/nerite_rts.toml --only design,bench`` passed all ten
runs with a trigger latency of 4 cycles and 100.05 MS/s.

Both levels with the current flow
---------------------------------

At commit da15ae5 the current flow/synth.tcl synthesized both levels:
``nerite_rts`` at three channels and ``nerite_rts4`` at four (run
``first_pass_4ch``). For ``nerite_rts4`` the script counts the units one
level below the wrapper ``u_core``, so its rows compare with those of
``nerite_rts`` and of the trial. The netlist of ``nerite_rts`` is that of
release 1.0.1 and of run ``clean_rebuild_3``, byte for byte (md5
b0aff517...).

The script's own lines, synth_units.txt of ``nerite_rts4``::

    g_parity_copy                 32
    top                         3130
    u_chirp_sequencer            281
    u_core_reset                   6
    u_dac_streamer              4288
    u_frame_a_even                 1
    u_frame_a_odd                  1
    u_frame_b_even                 1
    u_frame_b_odd                  1
    u_host_side                 1362
    u_render_engine             8006
    u_spectrum_a_even              1
    u_spectrum_a_odd               1
    u_spectrum_b_even              1
    u_spectrum_b_odd               1
    u_transform                40675
    total                      57788

.. list-table::
   :header-rows: 1

   * - unit
     - ``nerite_rts4``, da15ae5
     - ``nerite_rts``, da15ae5
     - trial at 4, 0ab3588
     - trial at 3, 0ab3588
   * - transform
     - 40,675
     - 31,023
     - 40,063
     - 30,800
   * - render engine
     - 8,006
     - 7,513
     - 7,957
     - 7,359
   * - DAC streamer
     - 4,288
     - 4,288
     - 4,622
     - 4,622
   * - host side
     - 1,362
     - 1,367
     - 1,425
     - 1,425
   * - chirp sequencer
     - 281
     - 281
     - 294
     - 294
   * - bank select copies (``g_parity_copy``)
     - 32
     - 32
     - not in the RTL
     - not in the RTL
   * - core reset synchronizer and the eight 256x128 macros
     - 14
     - 14
     - not listed
     - not listed
   * - top (bank multiplexers)
     - 3,130
     - 2,850
     - 3,335
     - 3,059
   * - total
     - 57,788
     - 47,368
     - 57,710
     - 47,573

The fourth channel now adds 10,420 cells, against 10,137 in the trial. Of
them, 9,652 are in the transform, which gains the fourth butterfly lane and
the formatter's fourth lane, 493 in the render engine and 280 in the top's
bank multiplexers. The streamer, the sequencer and the bank select copies
do not change, and the host side differs by 5 cells. The trial's listed
rows add up to 14 cells less than its totals at both counts, as many as the
current table lists for the core reset synchronizer and the macros.

Against the trial, ``nerite_rts4`` has 78 cells more and ``nerite_rts`` 205
fewer. Between the two, among other changes, the lanes got their own
twiddle registers, the bank select copies were added, and synthesis now
maps with LVT and SLVT cells for 780 ps, keeps the state machines' encoding
and sorts the design after ``splitnets``. At four channels the count is 16%
over the estimate of 50,000 before scan and repair, and well inside the
ceiling of 100,000 in the derivative's limits.

Scan, repair and the final count of ``nerite_rts4`` come later in its
flow and are not part of this record.
