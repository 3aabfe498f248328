Nerite-RTS implementation plan
==============================

Nerite-RTS is the signal path of a radar sensor tester, built as one flat
ASAP7 block named ``nerite_rts``. It stands in for the radar's receive front
end at baseband. A host loads scenes of up to 64 targets over a 64-bit
AXI4-Stream port on ``host_clk``. For every chirp, the block renders each
target into a 512-bin range spectrum for every receive channel, turns the
spectrum into 512 baseband samples with an inverse FFT, and streams the
samples to the DAC lane tiles at 100 MS/s on ``core_clk``. Each accepted
rising edge of ``chirp_trigger`` starts a chirp.

What you see at the ports and in the registers, including the packet
formats, the DAC word, the chirp timing and the arithmetic, is given in
Nerite-RTS interface. This document follows it and does not repeat it.

Data flow
---------

Data moves from west to east, both through the units and across the die.
The host receiver parses packets on ``host_clk``, and the loader writes the
targets of a scene into whichever of the two scene tables the core has
released. A committed scene and a copy of the configuration registers cross
to the core through the scene handshake. At a frame boundary the render
engine adopts the most recently committed scene.

Within each chirp period the core runs three jobs at once, each on its own
bank. The render engine reads the scene table and adds every target into a
spectrum bank. The butterfly lanes, one per channel, transform the spectrum
rendered in the period before. During the transform's last stage the
formatter rounds the result into a frame bank. The DAC streamer plays the
frame bank that the formatter filled in the period before. The render
therefore works two chirps ahead of the port.

Every setting that belongs to a chirp travels with it in a bank tag, so that
no job reads the live configuration or the sequencer's counters. The render
writes the spectrum tag of its bank when it starts (empty, frame start, stage
scaling and output shift). The transform writes the frame tag (empty and
frame start) during its last stage, and the streamer takes the frame tag of
its bank at launch.

Units
~~~~~

The parameter ``CHANNELS`` sets the number of butterfly lanes and the
channels that the render computes. Each unit is one module in its own file.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``host_rx``
     - ``host_clk``
     - AXI4-Stream receiver, packet parser, length and type checks
   * - ``scene_loader``
     - ``host_clk``
     - writes targets into the free scene table, holds the configuration
       registers, commits a scene with a copy of the configuration
   * - ``scene_handshake``
     - both
     - table ownership, commit crossing and configuration copy crossing
   * - ``chirp_sequencer``
     - ``core_clk``
     - trigger acceptance, chirp and frame counters, bank roles and tags,
       clearing after reset
   * - ``render_engine``
     - ``core_clk``
     - phase and I/Q of every channel for each target, one read-modify-write
       of the bin's word
   * - ``fft_control``
     - ``core_clk``
     - stage and butterfly sequencing, bank addresses, twiddle index, stage
       scaling
   * - ``twiddle_rom``
     - ``core_clk``
     - twiddle factors of the 512-point transform, shared by every lane
   * - ``butterfly_lane``
     - ``core_clk``
     - one per channel, radix-2 butterfly with a complex multiplier,
       scaling and saturation at every stage
   * - ``formatter``
     - ``core_clk``
     - rounds and saturates the last stage to 16-bit I/Q, writes the frame
       bank
   * - ``dac_streamer``
     - ``core_clk``
     - frame bank reads, sample pacing, markers and the DAC output stage
   * - ``bank_select``
     - ``core_clk``
     - one copy of the period parity for one group of bank multiplexers,
       eight in the top
   * - wrappers
     -
     - ``spectrum_ram``, ``frame_ram``, ``scene_ram``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``

The top ``nerite_rts`` instantiates ``host_side``, ``transform``, the
sequencer, the render engine and the streamer, and holds the core reset
synchronizer, the bank select copies and the bank multiplexers. ``host_side`` groups the host
domain units with the two scene tables, and ``transform`` groups the
control, the twiddle table, the lanes and the formatter.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - ports and clocks
     - word
   * - scene tables
     - ``fakeregfile_64x64``
     - 2
     - write on ``host_clk``, read on ``core_clk``
     - one target
   * - spectrum banks A and B
     - ``fakeram_256x128``
     - 4, two a bank
     - one port on ``core_clk``
     - one bin of every channel
   * - frame banks A and B
     - ``fakeram_256x128``
     - 4, two a bank
     - one port on ``core_clk``
     - one DAC word

Spectrum and frame words use the layout of the DAC word (Nerite-RTS
interface, DAC word and markers), and channels at or above ``CHANNELS`` are
written as 0.

Each bank is split by parity. Bin or sample i (9 bits) of a bank lies in the
even macro when the XOR of its 9 bits is 0 and in the odd macro when it is 1,
at address i[8:1]. The two bins of a radix-2 butterfly differ in one bit, so
they always lie in different macros, and a lane reads both in one cycle.
Consecutive samples do not always alternate macros (samples 1 and 2 both lie
in the odd macro), so the streamer must handle back-to-back reads of one
macro when it catches up after backpressure.

A 256x128 macro has one port and no write mask, and its read data is defined
only in the cycle after the read edge. Every unit captures read data in a
register in that cycle, with nothing but the bank multiplexer in between.

The bank multiplexers in the top take their select from eight copies of the
sequencer's period parity (``bank_select``), one for each spectrum macro's
inputs and one for each read-data multiplexer of the render and the
transform. A single parity register would drive about 1,100 select inputs
across the die. Each copy resets and toggles with the parity, and an
assertion in the top checks at every edge that all eight equal it.
The kit's ``fakeregfile_64x64`` model has the wrong ports and the kit's
``fakeram`` model ORs its writes, so the project supplies its own simulation
models of both. The macros have only a typical Liberty view, so every SRAM
timing figure in this document carries a 10% derate and is an estimate.

Chirp schedule
--------------

Edges are counted from T, the edge at which the trigger of period k is
sampled (Nerite-RTS interface, Chirp timing). The next period starts no
earlier than T + 5,427.

.. list-table::
   :header-rows: 1

   * - job in period k
     - bank
     - edges from T
     - budget
   * - stream chirp k
     - frame bank k mod 2
     - T + 4 to T + 5,420
     - 512 words, word n at T + 4 + floor(53n/5)
   * - transform chirp k + 1
     - spectrum bank (k + 1) mod 2, in place
     - T + 2 to T + 4,681
     - 9 stages x 520 = 4,680 cycles, 86.2% of the period
   * - format chirp k + 1
     - frame bank (k + 1) mod 2
     - T + 4,162 to T + 4,681
     - the transform's last stage
   * - render chirp k + 2
     - spectrum bank k mod 2
     - from T + 4,162
     - 4 cycles a target, at most 64 x 4 = 256 cycles plus the pipeline

Transform
~~~~~~~~~

Stage s (0 to 8) occupies the 520 cycles from edge T + 2 + 520s. In each
stage the lanes run 256 butterflies. Each butterfly reads one word from each
macro of the bank in one cycle and writes both words back L cycles later, so
each macro port serves 256 reads and 256 writes, 512 cycles a stage. The
remaining 8 cycles let the last write-backs land before the next stage reads.

The lanes hold 16-bit I/Q in place. A radix-2 stage can grow a component by
up to 1 + sqrt(2), so every stage's write-back saturates, in addition to the
configured scaling.

The lane loop, from a read address at the macro to the write-back of the
same word, is L = 7 cycles and may be at most 8. Reads and writes alternate
in blocks of L cycles (L reads, then their L write-backs), so each port makes
at most one access a cycle for any L up to 8 and the stage stays within its
512 cycles. An assertion in ``fft_control`` checks that every write-back
lands exactly L cycles after its read.

Stage 8 hands its full-width results to the formatter and writes zeros back
to both bins of every butterfly. That leaves the bank clear for the render
of the next period, so no separate clearing pass is needed in normal
operation. After a core reset the sequencer clears all four spectrum macros
at once in 256 cycles and tags both spectrum banks and both frame banks
empty.

Render
~~~~~~

The render starts at edge T + 4,162, together with the transform's last
stage. Each target has a slot of 4 cycles at every ``CHANNELS`` value, in
which the render computes one channel's phase and I/Q a cycle. It then makes
one read-modify-write of the bin's 128-bit word with every channel in it,
because the macros have one port and no write mask. The loop from the read
to the write is at most 3 cycles (read, capture, saturating add, write), so a
target in the same bin as the one before reads the updated word. An
assertion in ``render_engine`` checks that bound. A full scene ends well
inside the 520 cycles of stage 8.

The render adopts a pending scene at its own frame boundary, when it starts
chirp 0 of a frame. That is two accepted triggers before the chirp reaches
the port, so the first two triggers after a core reset stream empty chirps.

Peak activity
~~~~~~~~~~~~~

From edge T + 4,162 the render writes one spectrum bank, the lanes run
stage 8 on the other, the formatter writes one frame bank and the streamer
reads the other. While the render runs, all eight 256x128 macros and every
unit are active at once, and the lanes work on dense data rather than on a
spectrum of at most 64 bins. The peak-power window of the sustained workload
is therefore the render of a chirp in the middle of that run, from edge
T + 4,162 to the render's end at T + 4,431 with full 64-target scenes.
Measured with the sign-off power check on build/flow5, that window draws
41.4 mW at TT, the whole of stage 8 38.7 mW and the highest other stage
(stage 5) 40.2 mW (runs/window_power.rst).

Streamer
~~~~~~~~

The streamer prefetches word 0 and launches it at T + 2, so it reaches the
output register at T + 3 and is transferred at T + 4. After that it paces
words to the slots in the table above, 5 words every 53 cycles, with the
last slot at T + 5,420. Under backpressure it falls behind and then offers
one word a cycle until it is back on its slots.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 943 ps (1.06 GHz at SS, 0.63 V, 100 C)
     - render, transform, formatter, streamer, every 256x128 macro, scene
       table read ports
   * - ``host_clk``
     - 2.56 ns (390.625 MHz), asynchronous to ``core_clk``
     - host receiver, loader, configuration registers, scene table write
       ports

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. Setup
is signed off at SS, and hold at SS and FF.

Resets
~~~~~~

``core_rst_n`` and ``host_rst_n`` are asserted asynchronously and released
through a two-stage ``reset_sync`` in their own domain. Every other register
uses the synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The enable of every clock gate includes its domain's
synchronized reset, so registers behind a closed gate still reset.
``host_tready`` and ``dac_tvalid`` are gated by the synchronizer output,
which asserts at once, so neither port completes a transfer while its domain
is in reset. What each reset does at the ports is given in Nerite-RTS
interface, Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``host_rst_n``
     - 4 ``host_clk`` cycles
     - gives every host register, including those behind a clock gate, at
       least two edges with the reset settled, and a cycle to spare
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles and 4 ``host_clk`` cycles
     - as for the host reset in the core domain, and the host side sees
       through its synchronizers that both tables have returned to it

The first edge after an asynchronous assertion may miss the reset, and a
clock gate opens under reset only at the next edge. Count the length at the
port, because in ``test_mode`` the synchronizer is bypassed and adds no
edges after the release.

The host side learns of a core reset from the core's ready level
(``ready_level`` in ``scene_handshake``), a register that the synchronized
core reset clears at the first ``core_clk`` edge of the reset. A two-stage
``sync_2ff`` on ``host_clk`` carries it across, and its output gates
``host_tready``, the loader's free tables and the commit request without a
further register. The host side therefore sees the reset at the second host
edge after that core edge, which is the rule given in Nerite-RTS interface,
Resets, and the testbench holds ``host_tready`` low from the next host edge.

The host side's ownership synchronizers reset to "core owns", and
``host_tready`` stays low through the 7th host edge after ``host_rst_n`` is
released (Nerite-RTS interface, Resets), so the host side reads the core's
ownership levels again before it writes a table. A commit is a four-phase
request and acknowledge per table. The commit fields sit in registers that
no reset clears and that load whenever a commit starts for their table,
with an enable from registers alone. A host reset asserted at the edge where
a commit starts can stop the request but not the load of the fields, so the
scene lands whole or not at all, and a commit that the core has seen
survives the reset whole.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``host_clk`` at the periods above
   * - ``shift``
     - 1
     - 1
     - both clocks at 10 ns (100 MHz) from the tester

Every clock gate takes ``scan_en`` on its test enable, so every scan
register shifts. In ``test_mode`` the reset ports drive the synchronized
resets directly, so the tester controls reset.

Clock gates
~~~~~~~~~~~

Each unit gates the clock of the registers that wait between its jobs. A
gate passes an edge when its enable or its test enable is high in the low
phase before that edge, so in ``func`` mode the enable alone decides. Every
enable includes the domain's synchronized reset, so every gate is open in
its domain's reset. Outside reset a gate is open only at the edges in the
table and must be closed at every other edge, whatever the ports do.
Edges are counted from T, the edge that samples an accepted trigger, and n
is the number of targets of the scene rendered.

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - enable besides the reset
     - open outside reset
   * - ``u_host_rx.u_word_gate``
     - host word register
     - a word taken from the host stream
     - at each host edge that takes a word
   * - ``u_scene_handshake.u_scene_gate``
     - scene count and configuration on the core side
     - the core takes a commit
     - one edge for each committed scene, about 5 ns after its last word
   * - ``u_chirp_sequencer.u_spectrum_gate``
     - clearing counter, spectrum tags
     - clearing, spectrum tag write
     - the 256 edges of the clearing after a core reset, and T + 4,164
   * - ``u_chirp_sequencer.u_frame_gate``
     - frame tags
     - frame tag write
     - T + 4,676
   * - ``u_render_engine.u_render_gate``
     - render engine
     - render start, render busy
     - T + 4,162 to at most T + 4,175 + 4n
   * - ``u_transform.u_lane_gate``
     - butterfly lanes, twiddle register
     - transform busy
     - T + 3 to T + 4,676
   * - ``u_transform.u_formatter_gate``
     - formatter
     - last stage
     - T + 4,161 to T + 4,676
   * - ``u_dac_streamer.u_stream_gate``
     - streamer, DAC output stage
     - launch, chirp in progress, word on the port, capture of sample 0
     - T + 2 to the transfer of the chirp's last word, or to the reset or
       launch that cuts the chirp

The transform writes its frame tag at edge T + 4,676, inside the spare
cycles of stage 8, and the lanes, the formatter and the frame tags stop
there. The streamer captures sample 0 while the formatter writes it in
stage 8, which lies inside the chirp on the port. The scene tables are read
by the render alone, one word a target at edge T + 4,165 + 4t for target t,
so neither table's read enable is high at any other edge. The project's
clock-gate check holds both levels to this section (Verification plan).

Test
----

The design has full scan with 16 chains. Chains 0 to 14 run on
``core_clk`` and chain 15 on ``host_clk``. The chains are balanced within
each domain and stitched by location. No chain mixes clocks, so no lockup
latch is needed.

The synchronizer stages in ``reset_sync`` and ``sync_2ff`` are the only
registers left out of scan. Scan is inserted after global placement, so the RTL carries the scan
ports with ``scan_out`` tied low. ``scan_en`` and ``test_mode`` are left free
in the flow's own constraints, and the sign-off modes hold them by case
analysis.

Timing budgets
--------------

The external delays at the ports are the specification's limits. The budgets
inside the block follow from them after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - budget inside the block
     - derivation
   * - ``dac_tready`` to the 128 enables of the output stage
     - 302 ps
     - 943 - 613 - 28
   * - output stage to the ``dac_*`` pins
     - 302 ps
     - 943 - 613 - 28
   * - ``chirp_trigger`` to its input register
     - 538 ps
     - 943 - 377 - 28
   * - host stream to and from its registers
     - 1,382 ps
     - 2,560 - 1,150 - 28
   * - scan ports
     - 5,972 ps
     - 10,000 - 4,000 - 28
   * - SRAM clock to output, then a register beside the channel
     - 240 ps, estimate
     - 218 ps typical x 1.1
   * - lane loop
     - 7 cycles, at most 8
     - 8 spare cycles in each 520-cycle stage
   * - render loop
     - 3 cycles
     - 4-cycle slot a target
   * - trigger to first sample
     - 4 cycles, at most 6
     - constant while the DAC keeps pace

The SRAM figure is an estimate because the macro has only a typical view.

Floorplan
---------

The die is a rectangle of about 3:2. It is sized at RTL freeze so that the
standard cells, with taps and scan flops counted at global placement, plus
the macros fill 52% of the core. The first estimate, with 7,000 um2 of cells
and 11,704 um2 of macros, gives about 232 x 155 um.

Macros
~~~~~~

The eight 256x128 macros (16.72 x 84 um each) stand in one band along the
south edge, flush with the core edge. Their pins are M4 stubs on one
vertical edge, so they are placed in R0 or MY only. They form four facing
pairs, and each pair's pins face a shared channel of 12 um that contains the
2 um halos. The pairs stand back to back, so the band is about
4 x (2 x 16.72 + 12) = 182 um wide. From west to east the pairs are spectrum
even (A0, B0), spectrum odd (A1, B1), frame even and frame odd. The band and
the west and east regions set a lower bound on the die width, which you must
check before the outline is fixed.

The two scene tables stand in the north-west with their pins facing east,
beside the host receiver and loader and next to the west pins.

Logic
~~~~~

The logic band above the macros is about 70 um high and carries the traffic
from west to east. The render engine sits east of the scene tables. The
lanes, the twiddle table and the transform control spread over the band
above the spectrum pairs and the first frame pair, at about 57% local
density. The formatter and the streamer sit above the frame pairs. An east
strip about 10 um wide and the full height of the die is fenced for the DAC
output stage (the data, valid, last and user registers and their enable),
next to the east pins.

Signals are routed on M1 to M7, and M8 and M9 carry only power. The macros
block M1 to M4, and M5 to M7 pass over them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - host stream, ``host_clk``, ``host_rst_n``, ``chirp_trigger``
     - west
   * - DAC stream
     - east
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - north

On the east edge the pins run from south to north in the DAC tiles' lane
order:

- ``dac_tdata[0]`` to ``dac_tdata[63]``
- ``dac_tuser[0]``, ``dac_tuser[1]``, ``dac_tlast``, ``dac_tvalid``,
  ``dac_tready``
- ``dac_tdata[64]`` to ``dac_tdata[127]``

This order puts ``dac_tready`` at the middle of the 128 registers that it
enables.

Clock tree
----------

``core_clk`` enters at the middle of the north edge and ``host_clk`` on the
west edge. The core tree is built on M5 and above. Registers on port paths
must lie within 47 ps (5% of the period) of the clock's mean arrival at every
corner, so the branch to the east strip is balanced to the mean insertion
delay. The SRAM clock pins hang on the register tree and have no tree of
their own: each is fed by a buffer beside the macro from a copy of the
tree buffer whose arrival suits it, so that the feed wire loads no net of
the tree (runs/clock_tree.rst). Each unit's clock gate sits at the top of
its tree (lanes, render, formatter, streamer, frame and spectrum bank
control).

Clock slew is at most 60 ps at the typical corner at the registers. The
tree is built under ``set_max_transition 60 -clock_path``, so that limit
holds at every pin of the tree (buffers, gates, the SRAM feed buffers and
every clock pin), at every corner and in both modes, and the tree meets it
at SS. Four steps of the clock-tree script serve it (run record Clock-tree
slew at every pin):

- the tree builder works with a fanout limit of 8, so that the last level
  of each H-tree spreads no more than 8 buffers, and each leaf cluster
  holds at most 8 registers,
- each clock port drives a buffer at its pin, repeated every 40 um towards
  the middle of its loads,
- a group of loads far from its driver, whose slew estimated at SS passes
  45 ps, gets a buffer halfway: a copy of the driver on the driver's own
  input where the group is tree buffers, so that their arrival stays, and
  a repeater otherwise; the step runs again once the SRAM feeds hang on
  the tree,
- each SRAM feed wire is repeated every 40 um, and buffers beside the
  macro make up the delay of a near feed, so that the feed is taken as
  near the macro as its arrival allows.

From release 1.2 the tree's buffers are sized to their loads, for power
(run record Power recovery, release 1.2). Each leaf cluster of at most 8
registers gets a BUFx4; each level of each tree above the leaves takes
one size, BUFx6f to BUFx12, the smallest with which every load of the
level reads at most 40 ps estimated at SS, so that every path through the
tree keeps one buffer of each size a level and the tree stays balanced;
the root, the clock ports' buffers and repeaters, the SRAM feeds'
repeaters and the buffer at each macro's clock pin are BUFx12, the feeds'
delay buffers BUFx4. Any tree net whose loads then read over 45 ps has its
driver sized up. Every judgment of the stage follows a full delay update,
and once the tree's edits are made a session of its own reads every tree
pin again from the written database, so that a slow pin is seen before
routing. The 45 ps estimate leaves the 18% by which routing raised the
slowest pin of release 1.1 under 57 ps at SS.

Detailed routing can still take a tree net far round where neither
estimate sees it. A tree buffer that stands in a channel between SRAMs
and drives loads on the far side of one needs a horizontal track over the
macro, where only M6 is free (the macros block M1 to M4) and the cells on
both sides use it; the net then goes round the macro. The clock step on
the routed layout (``make clock-eco``: flow/clock_eco.tcl,
flow/clock_eco_apply.tcl) mends such nets before finishing. It lists every
clock net with a load pin over 52 ps at SS on the extracted layout, and
gives each one buffer, of its driver's cell, for its slow pins:

- where another net of the same tree, at the same depth below the tree's
  root, has a load within 20 um of the slow pins' middle, the buffer
  stands at that middle and hangs on that net, so the slow loads lie one
  buffer deeper and the long wire is gone;
- else, where the straight line from the driver's own driver to the slow
  pins crosses macros, the buffer stands at the corner of the last one's
  halo on the pins' side, so that neither wire crosses a macro; the driver
  itself moves there when every load of the net is slow, and a copy of it
  on its input net takes the slow pins otherwise;
- else a copy of the driver stands halfway between the driver and the
  slow pins.

Only the new and moved cells are legalized. Incremental global routing
gives the touched nets new guides, and detailed routing then starts again
from every net's guides, since an incremental detailed route over the old
wires stopped with DRT-1231 on a pin that the step had not touched.
Without a listed net the routed database goes on unchanged.

The project's clock check measures the slew at every pin of every clock
net at SS and FF in both modes on the extracted layout, and fails on any
pin over 57 ps at SS or over 60 ps at FF (release 1.2 asks for 3 ps to
spare at SS).

Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67), which
the flow otherwise bars with the other weak cells, at margins that cover
the largest loss of hold slack at FF measured on release 1.1 from each
stage's estimate to the routed, extracted layout: 20 ps at the clock-tree
stage and 24 ps at global route, the SRAM inputs included.

Power grid
----------

The supply comes from bumps on a 50 um array over the block, alternating VDD
and VSS in a checkerboard and centred on the die. The integration notes
state the array's assumed origin. Each bump is modelled as source points on
the M9 straps under a 16 um pad.

M8 and M9 form a dense mesh of wide straps over most of both layers. Straps
on M5 to M7 connect down to the M1 and M2 rails, and M5 straps over each
macro reach its M4 supply pins. Via arrays between M6 and M9 use the cut
pitches that the DRC deck accepts. The grid is never thinned to fix
congestion or timing.

IR-drop budget
~~~~~~~~~~~~~~

The limit is 3% static drop per rail at 1.25 times the peak workload's power.
Static drop is linear in current, so the locked limit is 2.4% at the peak
workload's own power. At 1.25 times peak power you measure the worst drop on
each rail and the worst drop at an SRAM supply pin.

.. list-table::
   :header-rows: 1

   * - part
     - estimate at TT
   * - logic
     - 40 mW
   * - clock tree
     - 15 mW
   * - 256x128 macros
     - 8 x 2.5 = 20 mW
   * - 64x64 macros
     - 2 x 0.6 = 1.2 mW
   * - total
     - about 76 mW (2.1 W/mm2), or 95 mW at 1.25 times

The SRAM figures are the specification's (2.5 mW for a 256x128 macro and
0.6 mW for a 64x64 macro at one access per cycle), with every bank taken at
one access per cycle. The kit's Liberty views carry placeholder power of
about 3 mW a macro, so the power run reads copies of them with their power
groups removed, made at run time with the timing unchanged.

With 15 bumps on a 232 x 155 um die, each rail has 7 or 8 bumps, which carry
about 19 mA each at 1.25 times peak power. The 21 mV (3% of 0.7 V) must cover
the mesh, the vias down to M1 and the rails. On a centred array the rails
differ. One rail gets all four corner bumps, and the other has 7 bumps with
none near a corner, so the grid is sized first for that rail. The drop is
estimated with OpenROAD's ``analyze_power_grid`` at the first floorplan,
with the bumps as sources and the estimated power spread over the
placement, before the grid is fixed.

The release run ``clean_rebuild_2`` measured 41.40 mW on the peak
workload's window at TT, 21.61 mW of it the macros' specified figures, and
a static drop of 0.94% on ``VDD`` and 0.98% on ``VSS`` at 1.25 times that
power, 0.57% at the worst SRAM supply pin (runs/ir_report.rst). The logic
and clock tree draw less than the estimate above, so the grid has margin.

Cell flavours
-------------

LVT is the main flavour and provides the flops and the clock buffers. SLVT
may make up at most 25% of the cells.

Size budget
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - cells at ``CHANNELS`` = 4
   * - butterfly lanes
     - 24,000
   * - render engine
     - 7,000
   * - twiddle table and transform control
     - 3,500
   * - host receiver, loader, configuration and crossings
     - 3,000
   * - DAC streamer and output stage
     - 2,500
   * - formatter
     - 1,500
   * - sequencer, clearing, clock gates and resets
     - 2,000
   * - total
     - about 43,500, about 50,000 with scan and repair

Hold repair adds about five buffers on each timed SRAM input (about 1,260
inputs). These count in the area but not in the synthesized cell count.

``CHANNELS`` may be 2, 3 or 4, with 4 planned. It is set at the first
synthesis to the value whose cell count comes nearest to 50,000. The chirp
rate and the DAC word stay the same at every value.

The trial synthesis (runs/trial_synthesis.rst) gave 57,710 cells at
``CHANNELS`` = 4 and 47,573 at ``CHANNELS`` = 3, before scan and repair.
Each lane came out at about 9,300 cells against the 6,000 budgeted, so
the built design has ``CHANNELS`` = 3, the count nearest to 50,000.

The table below gives the synthesized cells of both levels from the flow
at commit da15ae5, before scan and repair. Each SRAM macro counts as one
cell, and the units of ``nerite_rts4`` are counted one level below its
wrapper, so that the rows compare. The netlist of ``nerite_rts`` is that of
release 1.0.1, byte for byte (md5 b0aff517...), so its counts are those of
run ``clean_rebuild_3``.

.. list-table::
   :header-rows: 1

   * - unit
     - ``nerite_rts4``, ``CHANNELS`` = 4, run ``first_pass_4ch``
     - ``nerite_rts``, ``CHANNELS`` = 3, run ``clean_rebuild_3``
   * - ``u_transform`` (lanes, control, twiddle table, formatter)
     - 40,675
     - 31,023
   * - ``u_render_engine``
     - 8,006
     - 7,513
   * - ``u_dac_streamer``
     - 4,288
     - 4,288
   * - ``u_host_side`` (host domain units and scene tables)
     - 1,362
     - 1,367
   * - ``u_chirp_sequencer``
     - 281
     - 281
   * - ``g_parity_copy`` (the eight ``bank_select`` copies)
     - 32
     - 32
   * - ``u_core_reset``
     - 6
     - 6
   * - 256x128 macros
     - 8
     - 8
   * - top (bank multiplexers)
     - 3,130
     - 2,850
   * - total
     - 57,788
     - 47,368

The fourth channel adds 10,420 cells (22%), 9,652 of them in the
transform. ``nerite_rts4`` is 16% over the estimate of 50,000 before scan
and repair. The run record Trial synthesis and the channel count compares
these counts with the trial.

Settled cases
-------------

A second reading of the plan against Nerite-RTS interface settled four
cases.

The peak-power window is the render within stage 8. The render starts
together with the transform's last stage, so in a sustained chirp the
window from edge T + 4,162 to T + 4,431 has every unit and every bank
active, while the lanes work on dense data. A measurement of every window
of one chirp confirmed it as the highest (runs/window_power.rst).

A host reset in the middle of a packet cannot start a false packet. Header
words carry bit 63 set, so the tail of a cut packet is discarded up to its
``host_tlast`` and is never read as a new packet.

A core reset during a commit discards every committed scene. The host side
withdraws its requests while the core clears, and the core ignores requests
until the clearing ends. A commit that the core has seen lands whole only
across a ``host_rst_n``.

A new trigger ends a delayed chirp at the new chirp's launch edge T' + 3.
Words raised on the port by edge T' + 2 are delivered, and later ones are
dropped.

Verification plan
-----------------

The self-checking testbench is written from this document and Nerite-RTS
interface, not from the RTL. The reference model in ``model/`` implements
the arithmetic of Nerite-RTS interface, Signal processing, and gives the
words that the testbench expects at the DAC port. Every run checks every
DAC word and marker against the model and ends with ``BENCH PASS`` only when
nothing differed.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - Sustained triggers at the minimum interval with full 64-target
       scenes on every channel, and two scenes of different bins and phase
       steps over several frames. It prints ``FIGURE dac_msps`` and
       ``FIGURE trigger_latency_cycles``, and marks the peak-power window,
       the render of a sustained chirp (T + 4,162 to T + 4,431, where the
       render, the transform's stage 8 and the streamer all run), with
       ``peak_start_ns`` and ``peak_end_ns``. Of the chirp's windows it
       draws the most power at three channels (runs/window_power.rst). It
       also marks the first 269 cycles of stage 5 (T + 2,602 to T + 2,871)
       with ``stage5_start_ns`` and ``stage5_end_ns``, the highest window
       at four channels (Four-channel derivative).
   * - ``config``
     - Configuration packets inside a frame, and changes of stage scaling,
       output shift and chirps per frame between frames. Each chirp's gain
       and markers must change only at the frame boundary where the next
       committed scene is adopted.
   * - ``bins``
     - 64 targets in one bin, consecutive targets in one bin, and saturation
       in the render and in the transform stages, including full-scale
       targets in bins 64 and 320 at 45 and 225 degrees.
   * - ``packets``
     - Every malformed packet of Nerite-RTS interface, Malformed packets,
       scenes of 0 and 64 targets, and a scene sent while both tables are
       taken. No malformed packet may commit a scene or change a register.
   * - ``host_reset``
     - ``host_rst_n`` at its minimum length in the middle of a packet and in
       each host cycle of a commit at several core phases, with a word
       offered in the assertion cycle and one in the first cycle that the
       ready rules allow. The tail of a cut packet must be discarded, a
       scene must land whole or not at all, and the rendered table must
       never be written.
   * - ``core_reset``
     - ``core_rst_n`` at its minimum length in the middle of a chirp with
       ``dac_tready`` low, during a commit in each host cycle, and together
       with ``host_rst_n``. The run checks that the scene is discarded,
       triggers are ignored while the core clears, the first two chirps are
       empty and a trigger in the first cycle after clearing is accepted.
       Both resets are then applied as at power-up, and ``core_rst_n`` at
       its minimum length comes 200 cycles after a scene of 0 targets was
       taken while both tables were taken, so that it waits after its
       header, and again as a scene of 0 targets is taken with a table
       free, 4.5 ns after the reset begins and before the host side sees
       it. Both scenes must be discarded with every other committed scene.
       Each chirp after these resets is empty until a scene sent after the
       reset is adopted, and no scene follows the second reset.
   * - ``core_reset_late``
     - The second reset of ``core_reset``'s second part alone, from
       power-up, at the same edges: one scene active and the other table
       free, ``core_rst_n`` at its minimum length from core edge 50,445,
       and a 0-target header at host edge 18,583, 4.5 ns after the reset
       begins. That is the second host edge after the reset's first core
       edge, the last at which the host side takes a word before it sees
       the reset. The scene must be discarded, and every chirp after the
       reset is empty.
   * - ``backpressure``
     - ``dac_tready`` patterns, long stalls followed by catch-up at one word
       a cycle, and a new trigger while the old chirp is held back. The run
       checks the cut point at T' + 3 and that the latency stays constant
       whenever the DAC keeps pace.
   * - ``host_commit``
     - ``host_rst_n`` from 5 to 9 host cycles after a scene's last word, and
       from 1 to 3 cycles after it at two more core phases. The scene must
       land whole or not at all, and a known scene sent after the reset
       must always land.
   * - ``adoption``
     - Scenes committed 60 ns before a render start at a frame boundary,
       where they must be adopted, and from 36 ns before it to 4 ns after
       it, where either frame boundary is allowed.
   * - ``triggers``
     - Triggers 5,426 and 5,427 edges apart, triggers during reset and
       clearing, a trigger held high and a one-cycle pulse. Every accepted
       trigger must give exactly 512 words at the stated latency.
   * - ``precision``
     - Three frames of two chirps whose 64 targets each put one stage 0
       rotation product of one lane exactly on its rounding tie, or one
       below it, in one chirp, over every lane and both components, with
       dr, di or dr + di odd. ``STAGE_SCALING`` is 0x000, or 0x001
       with the tie at bit 15, the output shift is 0, and no stage
       saturates, so an error of one in a twiddle product of any lane
       reaches the DAC words.
   * - ``bank_clear``
     - ``core_rst_n`` at its minimum length while spectrum bank B holds a
       rendered chirp, during its last transform stage, while the render
       fills it, and during the first transform after clearing, besides the
       reset at power-up. After each reset a scene of six small targets is
       played in two-chirp frames with ``STAGE_SCALING`` 0x000 and output
       shift 0, so that one unit left in any bin of either bank would change
       the DAC words. The first chirps rendered into bank A and bank B after
       each reset must match the model.

The sign-off tool takes a bench of at most twelve runs, so
``core_reset_late`` stands outside its list. ``make bench-extra`` runs it
at the level in ``LEVEL`` through tb/run_bench.sh, and continuous
integration and ``make own-checks`` run it at both levels. ``make
bench-extra-gates`` runs it on the synthesized and final netlists with the
testbench binaries and the four starts of the sign-off tool's gate-level
simulation (part of ``make own-checks``). The sign-off tool's coverage and
mutants do not include it.

The lane loop assertion in ``fft_control`` and the render loop assertion in
``render_engine`` are active in every run. Each must be seen to fail once on
a wrong loop length in a scratch build, and that build's record is kept in
``runs/``.

Mutation testing draws single-bit faults in the RTL, and some run must fail
on each. These faults change no output, so no run can catch them:

- a clock gate held open in ``func`` mode by its enable stuck at 1, by the
  reset term of its enable stuck at 1 or by its test enable inverted (drawn
  at the render's, the lanes' and the formatter's gates): the registers
  behind the gate then also run between jobs, but every job refills its
  pipeline from its own reads before it uses a result, so only power
  changes. Between transforms the lanes' capture selects are low, and the
  macro enables come from ``fft_control`` on the ungated clock. The
  formatter's frame enables follow ``format_valid``, which is high only in
  stage 8. The render's macro enables follow its step register, which only
  an issued target fills, and only the render start sets ``issuing``.
  Clock gating is required, so the clock-gate check below fails on each of
  these faults,
- a bit of the zero word that clears spectrum bank B after a core reset
  stuck at 1: bank B is the transform's bank in the first period after
  reset, and its tag is empty, so the streamer plays zeros for it. The last
  stage of that transform writes zeros back to every bin, and the render
  first uses the bank in the second period. Only bank A needs the clearing,
  because the render adds the first targets after a reset into it. The
  clearing drives all four macros from one address counter in the 256
  cycles that bank A takes in any case, so bank B is cleared with it, but
  no output depends on its content. Run ``bank_clear`` resets the core
  while bank B holds data and passes with this fault. A scratch build that
  also keeps the first transform from writing zeros fails it,
- the read enable of a scene table stuck at 1: the table is then read in
  every cycle, but the render takes its data only in the cycle after its
  own read, so only power changes. The clock-gate check fails on it,
- the render's phase valid (``|step[8:5]``) stuck at 1: the channel
  contributions are then also written between targets, but the channel
  count repeats every four cycles as the targets do, so each extra write
  lands after the addition that uses the register or before the next
  target's own write,
- a bit of the reset value of the twiddle register (``twiddle_rom``)
  inverted: the register sits behind the lanes' gate, which stays closed
  from the end of the reset to edge T + 3 of the first transform. At that
  edge the register loads the table word of the first read, and the lanes'
  factor registers load the reset value. The lanes multiply it at T + 4
  with the difference left from before the transform, and the product
  reaches the write-back registers at T + 7, while the macros read at
  T + 8, so it is never written. The first write-back, at T + 9, carries
  the read of T + 2, multiplied at T + 5 with the factors loaded at T + 4.
  Later transforms start from the register's last table word. A scratch
  build with both reset values at all ones passes the runs ``precision``,
  ``workload``, ``bank_clear``, ``core_reset`` and ``triggers`` at four
  channels.

Sign-off runs the same testbench on the synthesized and final netlists,
from three random start states and from all ones, which covers the resets
at their minimum length from a random state. Three short scripts of the
project cover the rest. A scan shift simulation shifts a pattern through
every chain of the scan-inserted netlist in ``shift`` mode and checks it at
each ``scan_out``. A four-state simulation in Icarus checks that no control
output (``host_tready``, ``dac_tvalid``, ``dac_tlast`` and ``dac_tuser``) is
unknown after reset.

The clock-gate check (``make check-gates``, scripts/clock_gate_check.sh)
simulates the RTL of the level in ``LEVEL`` with Verilator, watching every
gated clock and both scene table read enables inside the block. It applies
both resets together at power-up, then a configuration and a scene of six
targets, a trigger during the clearing, two periods at the minimum
interval, an early trigger, a gap of 8,000 edges with a second scene, two
more periods, ``core_rst_n`` alone in the transform, ``host_rst_n`` alone,
and two periods of a third scene, with each later reset at its minimum
length. It fails on any edge that a gate passes outside its times in Clock
gates, on a scene table read outside the render's slots, on a gate that
passes fewer than two edges in a reset of its domain or none in its times,
and on a host word or commit without its edge. Continuous integration runs
it at both levels, so at three and four channels.

RTL freeze
----------

The RTL is frozen at commit 1f481c7. From then on an RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.

The outline is fixed at freeze. The frozen netlist's cells, with taps and
scan flops, at global placement, and the ten macros fill 52.3% of the core
(run ``place_rtl_freeze``, build/flow5):

.. list-table::
   :header-rows: 1

   * - item
     - width
     - height
     - area
   * - core
     - 228.798 um
     - 152.820 um
     - 34,964.9 um2, sides 1.497:1
   * - die
     - 233.118 um
     - 157.140 um
     - 36,632.2 um2

The die adds a 2.16 um margin on every side. flow/floorplan.tcl states the
outline as numbers and still prints the utilization that the netlist would
give, so that a later netlist shows how far it has moved from 52%.

Four-channel derivative
-----------------------

The product is specified for four receive channels. ``nerite_rts``
(releases 1.0.1 and 1.1) builds ``CHANNELS`` = 3, because three channels came nearest to the estimate of
50,000 cells at the trial synthesis (Size budget). The level
``nerite_rts4`` builds the same RTL at ``CHANNELS`` = 4 as a second block
beside ``nerite_rts``, with an outline of its own; release 1.1 holds
both. ``nerite_rts`` keeps release 1.0.1's RTL, netlist and global
placement (release 1.1 rebuilds its clock tree and routing), and the
sections above describe it.

Names
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ``nerite_rts`` (releases 1.0.1 and 1.1)
     - ``nerite_rts4``
   * - level and top module
     - ``nerite_rts``
     - ``nerite_rts4``
   * - RTL top
     - rtl/nerite_rts.sv, ``CHANNELS`` = 3
     - rtl/nerite_rts4.sv, a wrapper with one instance ``u_core`` of
       ``nerite_rts`` at ``CHANNELS`` = 4
   * - design file
     - design.json
     - designs/nerite_rts4.json
   * - sign-off configuration
     - signoff/nerite_rts.toml
     - signoff/nerite_rts4.toml, including signoff/nerite_rts4.limits.toml
   * - settings file
     - flow/levels/nerite_rts.mk
     - flow/levels/nerite_rts4.mk
   * - build folder
     - build/flow
     - build/nerite_rts4/flow
   * - instance paths
     - as in this document
     - the same paths under ``u_core.``

Only the derivative's design file lists the wrapper, and the build of
``nerite_rts`` never reads it. The settings file of a level holds every
value that differs between the levels: the top, the instance prefix, the
design file, the configuration, the build folders and the core outline. The
Makefile and every flow script read it, and both levels are built by the
same scripts. The entries for ``nerite_rts`` are the values of release
1.0.1. At commit da15ae5 its netlist and its global placement still have
the checksums recorded from the release build, which ``make release-check``
compares.

What stays the same
~~~~~~~~~~~~~~~~~~~

No unit of ``nerite_rts`` changes, and the wrapper is the only new RTL
file. The ports, their order and edges, the clocks and their periods, the
modes, the port budgets, the uncertainty and derates and the ``FIGURE``
names of the bench are those of ``nerite_rts``. Both levels read the same
constraint files. The derivative's limits are those of ``nerite_rts``
except the die-area goal: each level has its own for its own outline, for
``nerite_rts4`` a die of 241.542 x 162.540 um, 39,260.2 um2, held between
39,225 and 39,295 um2 by its locked limits.

Each level's sign-off power window is its chirp's highest. At three
channels that is the render window (T + 4,162 to T + 4,431). At four
channels the first 269 cycles of the transform's stage 5 (T + 2,602 to
T + 2,871, the bench's ``stage5_start_ns`` and ``stage5_end_ns``) draw
45.83 mW against 45.76 mW for the render window (run ``first_pass_4ch``),
because the fourth lane adds more in stage 5 than the render adds in
stage 8. ``nerite_rts4``'s configuration takes that window for power, drop
and the IR report.
The chirp schedule does not change. The transform still takes 9 stages of
520 cycles, the streamer keeps its slots and the trigger latency stays at 4
cycles.

What differs
~~~~~~~~~~~~

The parameter adds the fourth butterfly lane, the fourth channel of the
render's slot and the fourth lane of the formatter. The render's 4-cycle
slot is then full, with one channel a cycle, and its 3-cycle loop from read
to write is unchanged. All four 32-bit lanes of ``dac_tdata`` carry samples
(Nerite-RTS interface, Levels). The memories are the same, because the
spectrum and frame words already held four channels.

The netlist has 57,788 cells before scan and repair against 47,368 for
``nerite_rts`` (Size budget). Scan insertion in run ``first_pass_4ch``
swapped 5,660 flops and stitched the same 16 chains, 15 of 363 or 364
flops on ``core_clk`` and one of 207 on ``host_clk``.

The testbench and the reference model run at four channels from cases of
their own in tests/cases/channels4/, written by
``python3 model/make_cases.py --channels 4``. The bench cannot override a
parameter, so it takes its DUT module and channel count from the bench
defines ``NERITE_DUT`` and ``NERITE_CHANNELS`` of each design file. The
function checks of the sign-off tool passed at four channels, at commit
3cf7671::

   signoff run signoff/nerite_rts4.toml --only lock,design,bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - check
     - target
     - ``nerite_rts4``
   * - bench
     - every run passes
     - all 12 runs (16 of 16 items)
   * - DAC rate, sustained workload
     - 100 MS/s
     - 100.046 MS/s
   * - trigger to first sample
     - at most 6 cycles, constant
     - 4 cycles in all 205 paced chirps
   * - coverage
     - 90% of lines and branches
     - 99.85% of lines, 99.67% of branches
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 86.7% (26 of 30), 100% (20 of 20)

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of ``nerite_rts``. The core is about 3:2, and
the netlist's cells, with scan flops and taps at global placement, plus the
ten macros fill 52% of it. The first floorplan of run ``first_pass_4ch``
sized the core from the netlist (7,177.1 um2 of cells, 413.6 um2 more for
scan flops, 204.9 um2 of taps and 11,704 um2 of macros) at an estimated
52.0%. Its global placement gave 52.3%, and the outline was fixed there.
flow/levels/nerite_rts4.mk states it as numbers.

.. list-table::
   :header-rows: 1

   * - item
     - ``nerite_rts4``, run ``first_pass_4ch``
     - ``nerite_rts``, RTL freeze
   * - core
     - 237.222 x 158.220 um, 37,533.3 um2, sides 1.499:1
     - 228.798 x 152.820 um, 34,964.9 um2, sides 1.497:1
   * - die, 2.16 um margin
     - 241.542 x 162.540 um, 39,260.2 um2
     - 233.118 x 157.140 um, 36,632.2 um2
   * - utilization at global placement
     - 52.3%
     - 52.3% (run ``place_rtl_freeze``)

The floorplan is that of ``nerite_rts``, found by the same queries on the
larger outline. The eight 256x128 macros stand in the same band along the
south edge, in the same order and orientations, the scene tables stand in
the north-west, and the DAC output stage is fenced in the east strip, where
131 of its 132 registers stand level with their pins. The pins keep their
edges and order and spread over the longer edges. Their positions therefore
differ from those of ``nerite_rts`` (Nerite-RTS integration notes,
Four-channel level).

The bumps form the same 50 um checkerboard, centred on the larger die at
(120.771, 81.270) um. The array still has 5 columns and 3 rows, with 8
``VDD`` bumps, including the four corners, and 7 ``VSS`` bumps. The drop
estimate at the first floorplan of run ``first_pass_4ch`` spread the plan's
76.2 mW over the placement and fed each rail at its bumps with
``analyze_power_grid``. The figures are estimates, because the load is the
plan's and the macros have abstract views.

.. list-table::
   :header-rows: 1

   * - rail
     - ``nerite_rts4``
     - ``nerite_rts``, the same estimate on its frozen outline
     - limit
   * - ``VDD``
     - 6.10 mV (0.87%)
     - 6.54 mV (0.93%)
     - 16.8 mV (2.4%)
   * - ``VSS``
     - 5.52 mV (0.79%)
     - 6.55 mV (0.94%)
     - 16.8 mV (2.4%)

At global placement of run ``first_pass_4ch``, with ideal clocks at SS,
the worst setup slack was -14.9 ps, against -8.6 ps for the netlist of
``nerite_rts`` (run ``dev_1_0_1_place``). The worst paths by group were a
lane 1 nibble product (-14.9 ps), ``dac_tready`` to the DAC output
registers (-1.5 ps) and the DAC output registers to their pins (+113.6 ps),
as scripts/dac_stage_slack.tcl reads them.

The floorplan places no lane: the global placer sets their order along the
logic band. Each lane reads its 32 bits of every spectrum word from all
four spectrum macros and writes its 32 bits of every frame word, so no
order of the lanes brings one nearer its data than another or shortens a
wire, and the plan asks for none. The placer put lane 1 in the west, lanes
2 and 0 together over the middle and lane 3 in the east. Seeding each lane
in its own column in channel order left the placer unconverged at about
twice the usual overflow, with no gain in setup (run record Lane order at
global placement of nerite_rts4), which is why the flow keeps the placer's
order.

First full pass
~~~~~~~~~~~~~~~

Run ``first_pass_4ch`` built the derivative from synthesis to GDS and ran
``make signoff LEVEL=nerite_rts4`` on it. The sign-off run failed only its
record check, as a new level must before its first ``--record``, and the
own checks and the hand-off passed. ``signoff run
signoff/nerite_rts4.toml --record`` on the same build passed all 29
checks. Setup slack at SS was +9.2 ps, from ``dac_tready`` to a DAC output
register, and hold slack +9.6 ps at FF in shift mode. The port registers of
``core_clk`` stayed within 40.8 ps of the mean clock arrival (limit
47.2 ps). The power at TT on the bench's peak window was 45.76 mW, and the
drop at 1.25 times that power was 1.03% on ``VDD`` and 1.02% on ``VSS``.
The run record First full pass of nerite_rts4 gives every figure beside
those of release 1.0.1. A fresh clone of commit 9262680 then rebuilt the
derivative with ``make signoff LEVEL=nerite_rts4`` as one command (run
``clean_rebuild_4ch``), which ended with ``SIGNOFF PASS nerite_rts4: 30
passed`` and the same final DEF, byte for byte. Release 1.1 signs the
derivative off with the clock tree under 60 ps at every pin and its
sign-off window on transform stage 5: a fresh clone of commit dcb9367
ran ``make signoff THREADS=8 LEVEL=nerite_rts4`` as one command (run
``release_1_1_4ch``), which ended with ``SIGNOFF PASS nerite_rts4: 30
passed``, setup +14.0 ps at SS and hold +2.5 ps at FF, power 48.60 mW on
that window, and the run record Clean rebuilds gives its figures.

Building it
~~~~~~~~~~~

Every make target takes the level from ``LEVEL``, which defaults to
``nerite_rts``::

   make <target> LEVEL=nerite_rts4

For example, ``make place LEVEL=nerite_rts4`` runs the flow through global
placement, and ``make signoff LEVEL=nerite_rts4`` builds every stage in
build/nerite_rts4/flow and runs the same checks as ``make signoff`` does
for ``nerite_rts``. The bench alone runs with
``LEVEL=nerite_rts4 tb/run_bench.sh``. ``make ci`` runs both levels side by
side, and ``make release-check`` compares each level's netlist and global
placement with the checksums of its release 1.2 build. Detailed
routing of ``nerite_rts`` alone takes about 24 GB of memory. On a machine
with less than about 50 GB, run the two levels' full builds one after the
other.
