Clock insertion and the worst setup paths
=========================================

What costs setup margin at SS, read from the clock tree, and what was
changed in flow/cts.tcl and flow/eco.tcl because of it.

Method
------

``scripts/clock_paths.tcl`` reads a final database, the SS cells, the
sign-off tool's SS parasitics and its effective functional constraints
(``timing/func/SS/effective.sdc`` of a sign-off output folder), so that its
slack equals the sign-off run's, and lists the worst setup paths of
``core_clk`` with the clock network expanded: launch and capture insertion
as reported (late derate on the launch, early on the capture), the clock
reconvergence credit, and the last clock buffer that launch and capture
share. It was run as::

    FINAL_DB=build/flow5/6_final.odb \
    SPEF=build/signoff/nerite_rts/parasitics/SS.spef \
    SDC=build/signoff/nerite_rts/timing/func/SS/effective.sdc \
    openroad -exit scripts/clock_paths.tcl

The tree below each buffer was listed from the same session.

The ten worst paths of the signed-off layout of the frozen RTL
---------------------------------------------------------------

Run ``final_rtl_freeze`` (build/flow5), slack in ps at SS. The first
worst slack equals the sign-off run's (+1.9 ps).

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - launch
     - capture
     - credit
   * - 1.9
     - ``dac_tready``
     - ``dac_out_data[33]``
     - 313.2
     - 285.7
     - 0.0
   * - 3.0
     - ``dac_tready``
     - ``dac_out_data[89]``
     - 313.2
     - 286.7
     - 0.0
   * - 3.6
     - ``dac_tready``
     - ``dac_out_data[32]``
     - 313.2
     - 285.2
     - 0.0
   * - 3.6
     - ``dac_tready``
     - ``dac_out_data[29]``
     - 313.2
     - 286.6
     - 0.0
   * - 3.8
     - ``dac_tready``
     - ``dac_out_data[95]``
     - 313.2
     - 286.1
     - 0.0
   * - 4.0
     - ``dac_out_data[10]``
     - ``dac_tdata[10]``
     - 331.0
     - 313.2
     - 0.0
   * - 4.1
     - ``dac_out_data[19]``
     - ``dac_tdata[19]``
     - 330.7
     - 313.2
     - 0.0
   * - 4.7
     - ``dac_tready``
     - ``dac_out_data[86]``
     - 313.2
     - 286.2
     - 0.0
   * - 4.7
     - ``dac_tready``
     - ``dac_out_data[88]``
     - 313.2
     - 286.0
     - 0.0
   * - 4.9
     - ``dac_tready``
     - ``dac_out_data[87]``
     - 313.2
     - 286.7
     - 0.0

All ten are DAC port paths. A port's budget counts from the register
nearest the mean clock arrival (``u_render_engine.read_word[32]``, in the
render engine's gated branch), so the input's launch and the output's
capture are that register's insertion, 313.2 ps late-derated (298 ps
without derate). The DAC output registers are in the streamer's gated branch.
The two clock paths share only the port and the root buffer, and a
budget taken from a reference pin earns no reconvergence credit, so the
5% derate applies to both whole insertions: about 0.05 x (298 + 301) =
30 ps on each of these paths, more than ten times the margin.

Where the insertion comes from
------------------------------

The two clock paths of the worst path, in ps (reference register late,
DAC register early):

.. list-table::
   :header-rows: 1

   * - stage
     - reference register
     - DAC output register
   * - port wire (pin on the north edge at x = 116.5 um, root at the core centre, 66 um)
     - 21.7
     - 18.6
   * - root buffer ``clkbuf_0_core_clk``
     - 38.6
     - 34.2
   * - first level and balancing delay buffers
     - 30.2 + 29.8
     - 33.2 + 31.0 + 38.0
   * - clock gate (render, stream)
     - 27.8
     - 32.8
   * - the gate's own tree
     - 31.9 + 39.4 + 92.9
     - 27.3 + 35.7 + 33.1

- Root position: the pin plan puts ``core_clk`` on the north edge; the
  tree builder puts its root at the core centre, 66 um away, about 20 ps.
- Clock gates: every unit has its own gate (lanes, render, streamer,
  formatter, sequencer frame and spectrum, scene handshake and host
  receiver). Each gate gets a tree of its own, and the tree builder pads
  the smaller branches with delay buffers (15 in chains of up to five) up
  to the largest, the lanes' gate with 2,318 registers under five buffer
  levels. The lanes set the insertion; the other branches wait for them.
- The macro band: the eight bank macros fill the south edge, so the
  render and lane logic sits above them and the streamer at the east
  edge. The stream gate (205, 64 um) is fed from a delay buffer at
  (164, 88 um).
- Wire layers: the tree is routed on M5 to M7 and estimated at M5 during
  the build; the largest single stage (92.9 ps) is a render leaf behind a
  buffer that drives 14 leaves over 40 fF of wire.
- The SRAM clock pins: they are detached before the tree is built and
  hung afterwards on the tree buffer whose arrival suits them. The chosen
  buffers were mostly on the balancing chains, and the feed wires (46 to
  207 um) loaded those chains. Every gated branch below a loaded chain
  came late: at the signed-off layout the formatter's 202 registers read
  388 to 402 ps, the sequencer's and the scene handshake's 356 to 382 ps,
  against a mean of 311 ps (own figure, registers -39 to +85 ps of the
  mean at the clock-tree stage).

The ten worst paths of the clean rebuilds
------------------------------------------

Run clean_rebuild_1 (commit d24f655, the tree as signed off), same
script on its build folder and sign-off output, slack in ps at SS:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - launch
     - capture
   * - 3.4
     - ``dac_tready``
     - ``dac_out_data[124]``
     - 307.5
     - 262.4
   * - 3.9
     - ``dac_tready``
     - ``dac_out_data[38]``
     - 307.5
     - 261.3
   * - 4.8
     - ``dac_tready``
     - ``dac_out_data[62]``
     - 307.5
     - 261.6
   * - 5.0
     - ``dac_tready``
     - ``dac_out_data[67]``
     - 307.5
     - 262.8
   * - 5.2
     - ``dac_tready``
     - ``dac_out_data[122]``
     - 307.5
     - 261.2
   * - 5.3
     - ``dac_tready``
     - ``dac_out_data[69]``
     - 307.5
     - 263.0
   * - 5.6
     - ``dac_tready``
     - ``dac_out_data[126]``
     - 307.5
     - 262.6
   * - 5.8
     - ``dac_tready``
     - ``dac_out_data[17]``
     - 307.5
     - 261.2
   * - 5.9
     - ``dac_tready``
     - ``dac_out_data[68]``
     - 307.5
     - 261.5
   * - 5.9
     - ``dac_tready``
     - ``dac_out_data[76]``
     - 307.5
     - 262.3

All ten are again the ready input to the DAC output registers, with no
reconvergence credit; the DAC registers sat about 17 ps before the
reference register (276 ps against 293 ps without derate).

Run clean_rebuild_2 (commit 99c65b0, feeds from copies), slack in ps at
SS:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - launch
     - capture
     - credit
   * - 11.1
     - ``u_lane.second_word[16]`` (lane 0)
     - ``u_lane.difference_imag[15]``
     - 315.0
     - 263.1
     - 25.8
   * - 12.3
     - ``u_lane.difference_real[6]`` (lane 1)
     - ``u_lane.real_minus[1][20]``
     - 307.4
     - 264.3
     - 25.8
   * - 13.1
     - ``dac_tready``
     - ``dac_out_data[122]``
     - 304.5
     - 263.3
     - 0.0
   * - 13.2
     - ``dac_tready``
     - ``dac_out_data[123]``
     - 304.5
     - 263.2
     - 0.0
   * - 13.5
     - ``dac_tready``
     - ``dac_out_data[39]``
     - 304.5
     - 264.2
     - 0.0
   * - 13.6
     - ``dac_tready``
     - ``dac_out_data[35]``
     - 304.5
     - 265.1
     - 0.0
   * - 14.1
     - ``dac_tready``
     - ``dac_out_data[45]``
     - 304.5
     - 263.6
     - 0.0
   * - 14.5
     - ``dac_tready``
     - ``dac_out_data[1]``
     - 304.5
     - 264.2
     - 0.0
   * - 14.7
     - ``u_chirp_sequencer.transform_bank``
     - ``u_formatter.frame_odd_write_data[43]``
     - 310.5
     - 293.4
     - 0.0
   * - 15.0
     - ``u_lane.second_word[16]`` (lane 0)
     - ``u_lane.difference_imag[16]``
     - 315.0
     - 262.9
     - 25.8

The DAC ready paths read 13.1 ps against 3.4 ps in run 1. The DAC
registers' capture (263 to 265 ps early-derated) stayed level with run
1's and the reference register's launch fell by 3 ps, so most of the gain
lies in the data path, from this run's placement and its ECO (17 SLVT
swaps); the two were not separated. The worst paths are now also
inside the lanes, where launch and capture share the lanes' gate and the
first level of its tree (25.8 ps of credit), and one sequencer-to-formatter
path.

Changes tried at the clock-tree stage
-------------------------------------

Each was run on the frozen placement (build/flow5/4_place.odb) with the
committed clock-tree script changed in one respect, on 4 threads, and
judged at the end of the clock-tree stage (placement parasitics, SS and
FF, after the stage's own repair). "Before repair" is the slack with the
tree built and the port budgets set.

.. list-table::
   :header-rows: 1

   * - tree
     - mean insertion SS
     - registers from the mean
     - DAC output stage
     - setup before repair
     - hold buffers
     - setup / hold SS after repair
     - hold FF after repair
     - cell area
   * - as signed off (clusters of 16 in 30 um, feeds on the tree's nets)
     - 314.3
     - -39.3 to +84.5
     - +19.2 to +23.4
     - -46.0
     - 3,093
     - -1.7 / +23.1
     - +10.6
     - 18,621
   * - clusters of 30 in 50 um
     - 318.2
     - -58.7 to +55.5
     - -8.6 to -4.5
     - -70.9
     - 2,693
     - -0.3 / +17.5
     - +13.0
     - 18,553
   * - clusters of 30 in 50 um, feeds only on nets with no gate below
     - 301.1
     - -41.6 to +112.5
     - -10.2 to -6.0
     - -124.9
     - 6,164
     - -4.6 / +23.7
     - +12.0
     - 18,809
   * - feeds from a copy of the tree buffer (kept)
     - 306.5
     - -31.5 to +38.0
     - +2.5 to +6.7
     - -62.5
     - 2,585
     - -2.7 / +29.1
     - +12.5
     - 18,585

Larger clusters did not remove a level: the insertion rose, the spread
widened and 20 lane registers needed their own clock buffer for slew.
Feeding the SRAMs only from branches without a gate left them the
ungated register tree alone, which lies west of x = 110 um: the feeds
became long, the SRAMs were clocked up to 85 ps late and hold repair
doubled. Both were dropped.

Kept: each SRAM feed is a copy of the chosen tree buffer, placed beside
it on the same input net, so that the long feed wire loads a net of its
own and the branches below the chain keep the tree builder's balance.
The late branches came back (registers within -32 to +38 ps of the
mean), the mean insertion fell by 8 ps, hold repair needed 508 fewer
buffers, and hold slack rose by 6 ps at SS and 2 ps at FF, for 1 ps less
setup at this stage. The DAC output stage lost the 20 ps that the loaded
chain had given it by chance: the ready input's path lost it and the
outputs gained it; the stage's repair made up the input side. The stage
stays within 30 ps of the mean at both corners, inside the port register
bound.

ECO swap target
---------------

The ECO swaps LVT cells on failing setup paths to their SLVT twins, with
no new wiring. Asked for 2 ps, it stopped at +2.3 ps on build/flow5 and
sign-off read +1.9 ps; the worst path still held two LVT buffers. Asked
for 10 ps on the same routed layout (build/eco_try), it swapped 162 cells
(96 before) and reached +6.8 ps at SS with hold unchanged (+23.9 ps SS,
+13.5 ps FF); no LVT cell was left on the paths under 10 ps. The target
is now 10 ps.
