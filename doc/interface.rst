Nerite-RTS interface
====================

Nerite-RTS takes scene lists and configuration from a host over an
AXI4-Stream port on ``host_clk``, renders every target of the current scene
into a range spectrum for each receive channel, turns each chirp's spectrum
into 512 baseband samples with an inverse FFT, and streams the samples to the
DAC lane tiles over a second AXI4-Stream port on ``core_clk``. A chirp is
started by each accepted rising edge of ``chirp_trigger``. This document gives
what you see at the ports and in the registers, bit for bit, so that you can
drive and check the block from it.

Levels
------

The parameter ``CHANNELS`` sets the number of receive channels (2 to 4),
and two blocks are built from the same RTL, both in release 1.1.
``nerite_rts`` (also release 1.0.1) has ``CHANNELS = 3``, so bits 127 to
96 of ``dac_tdata`` are always 0.
``nerite_rts4`` is the four-channel derivative, in which all four 32-bit
lanes of ``dac_tdata`` carry samples. At the ports the two levels differ
only in the DAC word.

.. list-table::
   :header-rows: 1

   * - level
     - ``CHANNELS``
     - ``dac_tdata`` carries
     - bits 127 to 96
   * - ``nerite_rts``
     - 3
     - channels 0 to 2
     - always 0
   * - ``nerite_rts4``
     - 4
     - channels 0 to 3
     - channel 3

The port list, widths, directions and clocks, the packets and registers,
the chirp timing, the markers, the arithmetic and the resets are the same
for both levels, and everything in this document applies to both. The pin
positions on the die differ (Nerite-RTS integration notes, Four-channel
level).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``host_clk``
     - 1
     - in
     -
     - host clock, 390.625 MHz, asynchronous to ``core_clk``
   * - ``host_rst_n``
     - 1
     - in
     - async
     - host domain reset, active low
   * - ``host_tdata``
     - 64
     - in
     - ``host_clk``
     - host stream word
   * - ``host_tvalid``
     - 1
     - in
     - ``host_clk``
     - host stream valid
   * - ``host_tlast``
     - 1
     - in
     - ``host_clk``
     - last word of a packet
   * - ``host_tready``
     - 1
     - out
     - ``host_clk``
     - host stream ready
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.06 GHz (943 ps)
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core domain reset, active low
   * - ``chirp_trigger``
     - 1
     - in
     - ``core_clk``
     - chirp trigger from the timing block, rising edge
   * - ``dac_tdata``
     - 128
     - out
     - ``core_clk``
     - one sample of every channel
   * - ``dac_tvalid``
     - 1
     - out
     - ``core_clk``
     - DAC stream valid
   * - ``dac_tlast``
     - 1
     - out
     - ``core_clk``
     - last sample of a chirp
   * - ``dac_tuser``
     - 2
     - out
     - ``core_clk``
     - bit 0: first sample of a chirp, bit 1: first sample of a frame
   * - ``dac_tready``
     - 1
     - in
     - ``core_clk``
     - DAC stream ready
   * - ``scan_en``
     - 1
     - in
     - shift clocks
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - 1
     - in
     - shift clocks
     - test mode, 0 in functional use
   * - ``scan_in``
     - 16
     - in
     - shift clocks
     - scan chain inputs (chains 0 to 14 on ``core_clk``, 15 on ``host_clk``)
   * - ``scan_out``
     - 16
     - out
     - shift clocks
     - scan chain outputs

Both streams follow AXI4-Stream: a word is transferred at a rising edge of
its clock at which valid and ready are both sampled high. Once the block
raises ``dac_tvalid`` it keeps the word and its sideband signals stable until
the transfer. While ``dac_tvalid`` is low, ``dac_tdata``, ``dac_tlast`` and
``dac_tuser`` keep the values of the last word offered, or zero after a core
reset. The block never waits for ``host_tvalid`` before raising
``host_tready``.

In functional use ``scan_en`` and ``test_mode`` must be held at 0, and the
values on ``scan_in`` are ignored. ``scan_out`` then carries no defined value.

Host packets
------------

The host sends packets. Each packet starts with a header word and ends with
the word that carries ``host_tlast``. Bit 63 is 1 in every header word and 0
in every other word, so that the receiver can always tell a header from a
body word.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63
     - header mark
     - 1
   * - 62:60
     - type
     - 1 = scene, 2 = configuration, any other value is malformed
   * - 59:7
     - reserved
     - ignored
   * - 6:0
     - word count
     - number of body words: 0 to 64 for a scene, 1 to 8 for a
       configuration packet

Scene packet
~~~~~~~~~~~~

A scene packet carries 0 to 64 target words, one target each, in scene
order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - reserved
     - 0
   * - 62:49
     - angle step
     - phase step per channel, a 14-bit fraction of a turn
   * - 48:35
     - Doppler step
     - phase step per chirp, a 14-bit fraction of a turn
   * - 34:21
     - start phase
     - a 14-bit fraction of a turn
   * - 20:9
     - amplitude
     - unsigned, 0 to 4,095
   * - 8:0
     - range bin
     - 0 to 511

A well-formed scene packet is committed when its last word is taken. The
commit takes the scene together with a copy of the configuration registers
as they stand at that moment. A scene with 0 targets is a valid scene and
produces chirps whose samples are all zero, with the usual markers.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Each body word writes one register.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - reserved
     - 0
   * - 62:52
     - reserved
     - ignored
   * - 51:48
     - address
     - register address, see below
   * - 47:16
     - reserved
     - ignored
   * - 15:0
     - value
     - new register value

The writes of a configuration packet take effect together when its last word
is taken, and only if the whole packet is well formed. Writes to one address
within a packet are applied in order, so the last one wins.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The registers sit in the host domain and cannot be read back. They reach the
core only as the copy taken by a scene commit, so a change takes effect with
the next committed scene, at the frame boundary where the core adopts that
scene.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits used
     - reset value
     - legal values
   * - 0
     - ``CHIRPS_PER_FRAME``
     - 10:0
     - 64
     - 1 to 1,024
   * - 1
     - ``STAGE_SCALING``
     - 8:0
     - 0x1FF
     - any; bit s halves the result of transform stage s
   * - 2
     - ``OUTPUT_SHIFT``
     - 1:0
     - 0
     - 0 to 3; right shift with rounding in the formatter

A value with a 1 in a bit above the bits used, a ``CHIRPS_PER_FRAME`` of 0 or
above 1,024, or an address above 2 makes the packet malformed.

Malformed packets
~~~~~~~~~~~~~~~~~

A malformed packet is dropped whole: it commits no scene and changes no
register. A packet is malformed when any of these holds:

- its header has a type other than 1 or 2, or a word count out of range,
- ``host_tlast`` comes on a word before the last one that the count gives,
- the word that the count gives as the last has ``host_tlast`` low,
- a body word has bit 63 set,
- a configuration word breaks the register rules above,
- the word taken where a header is expected has bit 63 at 0.

For every kind, the receiver discards words up to and including the first
word with ``host_tlast`` at or after the word that makes the packet
malformed, which may be that word itself. This also covers the rest of a
packet that was cut by ``host_rst_n``: the next header is found by its bit
63, and the tail of the old packet is never taken as a new one.

Host flow control
~~~~~~~~~~~~~~~~~

The block holds ``host_tready`` low:

- while ``host_rst_n`` is asserted (at once, without waiting for an edge),
  and through the 7th ``host_clk`` edge after its release, counting the
  first edge after the release as the first, so that the first word can be
  taken at the 8th (one edge later where the release falls too close to an
  edge for the synchronizer),
- while the core is in reset or is clearing its banks after a reset, as seen
  through a synchronizer on the host side (Resets gives the edges),
- after it takes a scene header, until a scene table is free,
- after it takes the last word of a scene packet, until that scene has been
  handed to the core.

A configuration packet never waits for a table itself, but one sent behind a
waiting scene waits with it.

Scene tables and adoption
-------------------------

There are two scene tables. At any time the core owns at most two scenes:
the active one, which it renders, and a pending one, which waits for the
next frame boundary. The host side writes only a table that the core has
released. With no active scene, a newer commit replaces the pending scene,
and the replaced scene's table is released. When both tables are taken, the
next scene packet waits after its header, with ``host_tready`` low, until the
core adopts the pending scene and releases the table of the scene it leaves.

The render adopts a scene only at its own frame boundary, that is, before
rendering chirp 0 of a frame. Without an active scene, every render start is
a frame boundary. At each frame boundary it adopts the most recently
committed scene, if one is pending, with the configuration copied at that
scene's commit. Without a new scene it renders the active scene again, frame
after frame. A scene whose last word was taken at least 40 ns before a render
start at a frame boundary is adopted at that start, unless it is a 0-target
scene that still waits for a table then. One taken later is adopted there or
at the next frame boundary. A 0-target scene that arrives while both tables
are taken waits for a table like any other scene, and is adopted at the frame
boundary after the one that releases a table.

After a core reset the core owns no scene. Until a scene is adopted, every
chirp is empty.

Chirp timing
------------

Let the edge at which the block first samples ``chirp_trigger`` high, after
sampling it low, be edge T. The trigger is accepted if the core is out of
reset, has finished clearing, and no trigger was accepted in the 5,426 edges
before T. A core reset clears this spacing. Any other rising edge is ignored
and not remembered. In reset the block samples ``chirp_trigger`` as low, so a
trigger held high until after the clearing is ignored until it falls and
rises again. Each accepted trigger starts one chirp period at the port and in
the core.

Within the period that trigger T starts, the block streams one chirp of 512
samples. Word n (0 to 511) of the chirp is offered so that, with
``dac_tready`` held high, it is transferred exactly at edge

    H(n) = T + 4 + floor(53 n / 5).

The first word is therefore transferred at edge T + 4 (the trigger latency, 4
cycles), and word 511 at edge T + 5,420. ``dac_tvalid`` is high for one cycle
per word while the DAC keeps pace.

When ``dac_tready`` is low, the block holds the word on the port and offers
each later word as soon as both its slot and the previous transfer allow.
Precisely, word n is raised on the port after edge

    V(n) = max(T + 3 + floor(53 n / 5), H(n - 1)),

with H(-1) taken as minus infinity, and is transferred at the first edge
after V(n) at which ``dac_tready`` is high. Behind schedule the block offers
one word per cycle until it catches up.

A new accepted trigger at edge T' ends the old chirp at the new chirp's launch
edge T' + 3. Every old word raised on the port at or before edge T' + 2 is
delivered, and the one waiting on the port then completes its transfer. Old
words not yet raised by edge T' + 2 are dropped, and ``dac_tlast`` is not
sent unless word 511 was among the delivered words. The new chirp's word 0 is
raised after edge max(T' + 3, H) where H is the transfer of the last delivered
old word. The trigger latency is therefore exactly 4 cycles whenever the DAC
has taken the previous chirp's last word by edge T' + 3, which it always does
when it keeps pace. Under longer backpressure the first word waits for the
port, as AXI4-Stream requires.

Two chirps in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Within each period k the core renders chirp k + 2, transforms chirp k + 1 and
streams chirp k. The render of a period starts at edge T + 4,162, together
with the last stage of that period's transform. A scene adopted at the render
start of period k therefore first reaches the port in period k + 2. The first
two accepted triggers after a core reset always stream empty chirps.

DAC word and markers
--------------------

.. list-table::
   :header-rows: 1

   * - bits of ``dac_tdata``
     - content
   * - 32c + 15 : 32c
     - channel c, I, 16-bit two's complement
   * - 32c + 31 : 32c + 16
     - channel c, Q, 16-bit two's complement

Channels at or above ``CHANNELS`` are driven to 0.

.. list-table::
   :header-rows: 1

   * - signal
     - high on
   * - ``dac_tuser[0]``
     - word 0 of every chirp, empty ones included
   * - ``dac_tuser[1]``
     - word 0 of chirp 0 of a frame of an adopted scene
   * - ``dac_tlast``
     - word 511 of every chirp

An empty chirp carries 512 zero words, with ``dac_tuser[0]`` and
``dac_tlast`` as above and ``dac_tuser[1]`` low. Between transfers these
outputs hold as given in Ports, and they are never unknown after reset.

Signal processing
-----------------

The block's output is exactly the integer arithmetic below. The reference
model (model/) implements it and writes the expected words.

Render
~~~~~~

For chirp m of its frame (m counts from 0 to ``CHIRPS_PER_FRAME`` - 1), each
target t of the scene, in scene order, and each channel c:

- phase: p = (start + m x Doppler + c x angle) mod 2^14
- table index: i = ((p + 8) mod 2^14) >> 4, 10 bits
- tables: C[i] = floor(32767 cos(2 pi i / 1024) + 0.5) and
  S[i] = floor(32767 sin(2 pi i / 1024) + 0.5)
- contribution: dI = (A x C[i] + 2048) >> 12 and dQ = (A x S[i] + 2048) >> 12,
  where A is the amplitude and >> is an arithmetic shift (a floor)
- accumulation: bin ``range bin`` of channel c gets I = sat16(I + dI) and
  Q = sat16(Q + dQ), where sat16 clips to -32,768 to 32,767.

The spectrum starts at zero for every chirp. Two targets in one bin are both
added, in scene order, each addition saturating, so the sum depends on the
order only when it saturates.

Inverse transform
~~~~~~~~~~~~~~~~~

The transform is a 512-point radix-2 inverse FFT by decimation in frequency,
in place, in 9 stages s = 0 to 8, on each channel alike. Stage s pairs bins i
and i + h, where h = 2^(8 - s) and bit (8 - s) of i is 0. With twiddle index
t = (i mod h) x 2^s and

- Wr = floor(16384 cos(2 pi t / 512) + 0.5),
  Wi = floor(16384 sin(2 pi t / 512) + 0.5),

each butterfly computes, per component, from a (bin i) and b (bin i + h):

- x = a + b
- d = a - b
- yr = (dr Wr - di Wi + 8192) >> 14 and yi = (dr Wi + di Wr + 8192) >> 14
- scaling: where bit s of ``STAGE_SCALING`` is 1, every component v of x and
  y becomes (v + 1) >> 1
- stages 0 to 7 write sat16(x) back to bin i and sat16(y) to bin i + h.

Stage 8 (h = 1, W = 1) keeps its full width and passes x and y to the
formatter.

Formatter
~~~~~~~~~

With shift s = ``OUTPUT_SHIFT``, each component v of a stage 8 result becomes
sat16((v + r) >> s), with r = 2^(s - 1) for s > 0 and r = 0 for s = 0. The
result of bin position j is output sample n = bitreverse9(j).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles and 4 ``host_clk`` cycles (at least 10.3 ns
       at the nominal clocks)
     - ``dac_tvalid`` falls at once. The chirp on the port is dropped. All
       committed scenes are discarded (the active one, the pending one and a
       0-target scene that waits for a table), and both tables return to the
       host side. The host side sees the reset at the second ``host_clk``
       edge after the first ``core_clk`` edge of the reset (one edge later
       where the assertion falls too close to a ``core_clk`` edge, or that
       edge too close to a ``host_clk`` edge, for the synchronizer).
       Counted from the assertion, the second ``host_clk`` edge after the
       first ``core_clk`` edge is the second or third ``host_clk`` edge, at
       most one core cycle and two host cycles (6.1 ns at the nominal
       clocks) later. A word can still be taken at the edge at which the
       host side sees the reset, and a scene that it completes is discarded
       with the others. ``host_tready`` is low from the next edge. After
       release the core clears its spectrum banks for 256 cycles, during
       which triggers are ignored and ``host_tready`` stays low. Counting
       the first ``core_clk`` edge after the release as the first, a
       trigger first sampled high at the 259th edge or later can be
       accepted, and one sampled high earlier is ignored (one edge later
       where the release falls too close to an edge for the synchronizer).
       The host must send its scene again.
   * - ``host_rst_n``
     - 4 ``host_clk`` cycles
     - ``host_tready`` falls at once. A partial packet is dropped, and the
       configuration registers return to their reset values. The core keeps
       rendering its active scene. A commit that the core had already seen
       lands whole, and one that it had not seen is lost. ``host_tready``
       stays low through the 7th ``host_clk`` edge after the release,
       counting the first edge after the release as the first, so the first
       word can be taken at the 8th (one edge later where the release falls
       too close to an edge for the synchronizer).

Asserting both resets together has both effects. A transfer in the first
cycle after a reset ends is handled normally, apart from the ready rules
above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two targets in one bin
     - both are added in scene order, each addition saturating
   * - the host sends a scene while both tables are taken
     - the packet waits after its header, with ``host_tready`` low, until a
       frame boundary releases a table
   * - a configuration packet inside a frame
     - held in the registers, and applied with the next committed scene at
       that scene's frame boundary
   * - a trigger before 5,427 cycles have passed, or during reset or
       clearing
     - ignored
   * - a trigger while the DAC holds back the previous chirp
     - as in Chirp timing: the old chirp ends at the new launch edge
   * - ``host_rst_n`` in the middle of a packet
     - the packet is dropped, and the rest of it on the port is discarded
       up to its ``host_tlast``
   * - ``host_rst_n`` during a commit
     - the scene lands whole, or not at all, never in part
   * - ``core_rst_n`` during a commit
     - the scene is discarded with every other committed scene
   * - a transfer offered while its domain is in reset
     - never taken: ``host_tready`` and ``dac_tvalid`` are low from the
       assertion of the reset
