Nerite-RTS plan review
======================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Rows R1 to R14 are the faults that the review
could show, each with its failing case. Rows S1 to S4 come from a second
reading of the plan against Nerite-RTS interface. Every fix is now part of
Nerite-RTS implementation plan, and the section names in parentheses refer to
it. No requirement was eased.

The last column gives the test or run that covers each row in release 1.0.1,
which is built with three channels. A bench run is named by its test, such as
``test=backpressure``, and Nerite-RTS implementation plan, Verification plan,
describes each one. Every run compares each DAC word and its markers with the
reference model, and the loop assertions are active in every run. Run
``clean_rebuild_3`` is the sign-off run of the release. It passed all twelve
bench runs on the RTL, and on the synthesized and the final netlist from three
random start states and from all ones. Its faults check planted each loop
assertion wrong and saw the bench fail. Its figures are those of the run
record *Clean rebuilds: make signoff as one command*, section *Run
clean_rebuild_3: release 1.0.1*. Other run records are cited by their
titles.

Eleven rows are covered. R3, R4, R5, R6, R8, R11 and S3 are covered only in
part, and their cells say what is missing. Every row has at least a partial
test or run. Every bench run also passes at four channels on the derivative
``nerite_rts4``, and no bench run has two channels.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - **Port two chirps behind its scene.** With 4 chirps a frame and
       scenes in bins 20 and 100, the port's second frame carried two chirps
       of each scene, and every chirp had the Doppler phase of chirp m - 2.
     - serious
     - In period k the render works on chirp k + 2, the transform on k + 1
       and the streamer on k. A scene is adopted at the render's frame
       boundary, and the first two triggers after a reset stream empty
       chirps (Chirp schedule).
     - **Covered.** ``test=workload`` alternates two 64-target scenes with
       random bins and phase steps in frames of 4 chirps over four frames.
       The model plays the render of trigger k at trigger k + 2 and two
       empty chirps after every reset, and the bench compares every word,
       ``dac_tuser`` and ``dac_tlast`` with it. ``test=adoption`` adds
       commits close to a frame boundary.
   * - R2
     - **Jobs read live settings.** A change of stage scaling between frames
       made the old frame's last chirp 8 times too large and put the frame
       marker on its third chirp.
     - serious
     - Every spectrum and frame bank carries a tag with its chirp's
       settings, and no job reads the live configuration (Data flow).
     - **Covered.** ``test=config`` changes the chirps per frame (1 to
       1,024), the stage scaling and the output shift inside frames and
       between them, and writes one register twice in a packet. The bench
       checks every chirp's words, which carry its gain, and its frame
       marker.
   * - R3
     - **Render updates per channel.** Channel 1 read the bin word before
       channel 0 wrote it back, and each write carried stale channels, so
       only one channel's sum survived. At 2 channels, two targets in one bin
       2 cycles apart lost an addend.
     - serious
     - One read-modify-write of the whole bin word per target in a 4-cycle
       slot, with a read-to-write loop of at most 3 cycles and an assertion
       on it (Render).
     - **Covered in part.** ``test=bins`` plays 64 targets in bin 100, whose
       sums saturate, and 32 pairs of consecutive targets in one bin, bit
       for bit against the model. The render loop assertion requires each
       write exactly 3 cycles after the read of its word. The fault
       ``render_loop_check`` makes it expect 2 cycles and fails the bench
       (run record *Loop assertions seen to fail*, and the faults check of
       ``clean_rebuild_3``). The same runs pass at four channels on
       ``nerite_rts4``, whose render slot is full (run ``first_pass_4ch``
       and continuous integration), so only the row's case at 2 channels is
       not simulated.
   * - R4
     - **Lane schedule for odd loops only.** With a lane loop of 8, the
       write-back of butterfly 0 met the read of butterfly 4 on both macros
       in every even cycle, although the assertion allowed 8.
     - moderate
     - Reads and writes alternate in blocks of L cycles, which works for any
       L up to 8. The assertion checks that each write lands exactly L
       cycles after its read (Transform).
     - **Covered in part.** In every run the lane loop assertion in
       ``fft_control`` requires each write-back on either macro exactly
       L = 7 cycles after the read of its address, and a second assertion
       requires that no read and write-back meet in one cycle. The fault
       ``lane_loop_check`` makes the first expect 6 cycles and fails every
       bench run (run record *Loop assertions seen to fail*, and the faults
       check of ``clean_rebuild_3``). L is fixed at 7 in the RTL, so the
       row's case at L = 8 is not simulated. The wrong L was planted in the
       assertion, not in the schedule.
   * - R5
     - **Host reset during a commit.** With ``host_rst_n`` just after the
       commit request, the core took the cleared count at about 29% of clock
       phases. After the reset the host side's copy of table ownership read
       free for two cycles.
     - serious
     - The commit fields sit in registers that no reset clears and that load
       whenever a commit starts. The ownership synchronizers reset to "core
       owns", and ``host_tready`` stays low through the 7th host edge after
       the release (Resets).
     - **Covered in part.** ``test=host_reset`` and ``test=host_commit``
       assert ``host_rst_n`` for its minimum of 4 host cycles, from 0 to 9
       host cycles after a scene's last word at one core phase, and 1 to 3
       cycles after it at other phases. Every chirp must match the model
       with the scene landed whole or not at all. A known scene sent as soon
       as the ready rules allow after the reset must land, and
       ``host_tready`` must stay low for 4 host cycles after the release. A
       write into the rendered table would show only in the words of the
       chirps rendered from it. Resets 10 to 12 host cycles after the last
       word, which the model still allows to stop the commit, are not run.
   * - R6
     - **Ports and gated registers in reset.** With ``host_rst_n`` asserted
       in a packet, ``host_tready`` still read 1 at the next edge and the
       word was lost. With ``core_rst_n`` and ``dac_tready`` low, the valid
       register stayed 1 behind its closed gate.
     - serious
     - ``host_tready`` and ``dac_tvalid`` are gated by the synchronizer
       output, every clock gate's enable includes the synchronized reset,
       and each reset has a minimum length (Resets).
     - **Covered in part.** ``test=host_reset`` cuts a packet with
       ``host_rst_n`` while the next word stays offered. ``test=core_reset``
       asserts ``core_rst_n`` in a chirp held back by ``dac_tready`` low, and
       both resets together in a packet. Those resets last their minimum
       length (4 host cycles, and 11 core cycles for the core). The bench
       requires ``host_tready`` low while ``host_rst_n`` is low, ``dac_tvalid``
       low in every cycle of a core reset, ``host_tready`` low through the
       core's reset and clearing, and a trigger at the release edge to be
       ignored. The four-state reset simulation and the gate-level runs
       passed in ``clean_rebuild_3``. The resets at time 0 are the only ones
       that act on a random start state, and they last 24 core cycles and 8
       host cycles, so no run applies a reset of minimum length to a random
       state. A trigger in the first cycle after the clearing is not run,
       because the model keeps triggers out of the span from 200 to 400
       cycles after the release.
   * - R7
     - **Transform wraps on a legal scene.** Full-scale targets in bins 64
       and 320 at 45 and 225 degrees gave a halved (a - b)W of 46,340, which
       wrapped to -19,196.
     - moderate
     - Every stage's write-back saturates, in addition to the configured
       scaling (Transform).
     - **Covered.** ``test=bins`` plays two full-scale targets in each of
       bins 64 and 320 at 45 and 225 degrees, with stage scaling 0x1FF, 0x000
       and 0x1FE, bit for bit against the model. The model saturates stage 0
       of this scene at each of the three settings, so a wrap would change
       the words.
   * - R8
     - **Macro power counted twice.** The kit Liberty's clock pin energy
       added about 3 mW a 256x128 macro and 4 mW a 64x64 macro to the
       specified figures, so peak power read 107 mW instead of 75 mW.
     - serious
     - The power run reads copies of the macro Liberty views without power
       groups, so the specified SRAM power stands alone (Power grid).
     - **Covered in part.** The power check of ``clean_rebuild_3`` read
       copies of the macro views without their internal and leakage power
       groups and measured 41.44 mW on the render window, 21.61 mW of it the
       macros. That is 0.41 mW above the 21.2 mW of the specified figures
       that the row asks for. The macro power moves with the window, from
       21.24 mW while the streamer runs alone to 21.61 mW in the render
       (run record *Power of the windows of one sustained chirp*), and no
       record explains the difference.
   * - R9
     - **Stock grid too weak, rails unlike.** With 7 or 8 bumps a rail at
       about 19 mA each, the kit's measured case scales to a drop of 3.7 to
       5.2%. On a centred array the rail with no corner bump has its worst
       point about 40% worse than the other rail's.
     - serious
     - M8 and M9 are wide straps over most of their layers, sized first for
       the rail without corner bumps. The array's origin is stated in the
       integration notes, and the drop is estimated at the first floorplan
       (Power grid).
     - **Covered.** At the first floorplan ``analyze_power_grid`` gave
       1.01% on ``VDD`` (8 bumps with the corners) and 0.86% on ``VSS``
       (7 bumps) at the estimated 76 mW, against 2.4% (run record *Power
       grid drop estimate at the first floorplan*). In ``clean_rebuild_3``
       the ir check passed with 0.96% at peak power. At 1.25 times peak
       power the drop is 1.06% on ``VDD``, 1.20% on ``VSS`` and 0.57% at the
       worst SRAM supply pin (run record *Static drop at 1.25 times peak
       power*). Nerite-RTS integration notes, Power grid and bumps, state the
       array's origin. The figures rest on the specified SRAM power, so they
       are estimates.
   * - R10
     - **Macro band wider than the outline.** With the scene tables in the
       band and the halos outside the channels, the band needed 246 um in a
       232 um core.
     - moderate
     - The scene tables moved to the north-west, the halos lie inside the
       12 um channels and the pairs stand back to back, which gives a band
       of about 182 um. The width is checked before the outline is fixed
       (Floorplan).
     - **Covered.** Continuous integration runs the floorplan check after
       global placement. It holds the utilization to 52% within 2 points,
       the macros to R0 or MY, the halos, the 12 um channels, the pairs back
       to back and the pin sides, and it failed with 25 misses on a
       database with one macro turned. The band came out 181.76 um wide in a
       228.9 um core, whose width the 52% target set (run record *Global
       placement of the full RTL*, section *Floorplan*).
   * - R11
     - **Lanes packed too tightly.** 4,420 um2 of lane and transform logic in
       6,640 um2 of the band gave 67% local density before hold repair and
       the clock tree.
     - moderate
     - The lanes spread over the spectrum pairs and the first frame pair at
       about 57% local density, and the transform control moved east
       (Floorplan).
     - **Covered in part.** No run measures the local density of the lanes,
       and the picture at global placement draws no standard cells (run
       record *Global placement of the full RTL*, section *Not checked
       here*). The
       final layout picture of ``clean_rebuild_3`` shows the lanes spread
       over most of the logic band, and the transform control in its west
       half, over the spectrum pairs, where Nerite-RTS implementation plan,
       Floorplan, now puts it. The 57% density is not measured.
   * - R12
     - **Trigger latency varies under backpressure.** With ``dac_tready``
       low from cycle 5,420 to 5,440, the next chirp's first word came 14
       cycles after its trigger.
     - moderate
     - The latency is constant while the DAC has taken the previous chirp's
       last word by the launch slot. Under longer backpressure the first
       word waits, as AXI4-Stream requires, and the latency figure comes only
       from runs in which the DAC keeps pace (Streamer).
     - **Covered.** ``test=backpressure`` holds ``dac_tready`` low from
       cycle 5,420 to 5,440 after a trigger, the row's own case, and the
       bench checks the valid timing and data of every word against the
       outcome that the model gives. In every run each paced chirp must take
       its words exactly in their slots with one latency, which was 4 cycles
       in all twelve runs. The goals on it (at most 6 cycles, spread 0)
       passed in ``clean_rebuild_3``.
   * - R13
     - **Samples assumed to alternate macros.** Samples 1 and 2 both lie in
       the odd macro, so a streamer catching up at one word a cycle reads
       one macro twice in a row.
     - moderate
     - The claim is removed, and the streamer handles back-to-back reads of
       one macro (Memories).
     - **Covered.** ``test=backpressure`` stalls the port for 700 cycles and
       then lets it take a word every cycle. The bench expects the next word
       in the cycle after each transfer until the chirp is back in its
       slots, and compares every word with the model. The catch-up reads
       consecutive samples that lie in one macro.
   * - R14
     - **Hold buffers left out of the area.** About five buffers on each of
       about 1,260 timed SRAM inputs were not in the budget.
     - minor
     - Added to the budget as area, not as synthesized cells (Size budget).
     - **Covered.** The run table gives the area at global placement, after
       the clock tree and after global route, for example 18,522, 18,875 and
       18,903 um2 for the runs with the fenced registers. In
       ``clean_rebuild_3`` the utilization rose from 52.1% at global
       placement to 53.4% on the final layout, hold repair included (run
       record *Own checks*, section *Figures of the release 1.0.1 run*).
   * - S1
     - **Peak window on a sparse spectrum.** Had the render run at the start
       of a period, every job would have overlapped only in stage 0, where
       at most 64 of the 512 bins are non-zero. The lanes would have toggled
       little there, and the peak power would have read low.
     - serious
     - The render starts with stage 8, so the peak window has every unit
       and every bank active on dense data (Peak activity, Settled cases).
     - **Covered.** Every window of one sustained chirp was measured on the
       layout of run ``final_rtl_freeze`` (run record *Power of the windows of
       one sustained chirp*). The render window in stage 8 drew the most,
       41.39 mW, against 40.23 mW for stage 5 and 40.35 mW for the first
       269 cycles of stage 5. The power and ir checks of ``clean_rebuild_3``
       used the render window, at 41.44 mW and a drop of 0.96%. The windows
       were compared on that one chirp and not on the release layout.
   * - S2
     - **Tail of a cut packet taken as a packet.** After ``host_rst_n`` in
       the middle of a packet, the receiver could take the first word of the
       tail as a header and commit target words as a scene.
     - serious
     - Header words carry bit 63 set and body words carry it clear, so the
       tail is discarded up to its ``host_tlast`` (Settled cases).
     - **Covered.** ``test=host_reset`` cuts a scene after 11 words with
       ``host_rst_n``, and the first word of its tail would read as a scene
       header of the right count if bit 63 were ignored. ``test=packets``
       sends runs of words without a header mark, one of them with a
       well-formed packet inside. A false commit would change the chirps
       that follow.
   * - S3
     - **Core reset during a commit.** Whether the scene survived depended
       on whether the core had seen the request, which depends on the phase
       of the two clocks, so no test could expect one outcome.
     - serious
     - A core reset discards every committed scene. The host side withdraws
       its requests while the core clears, and the core ignores requests
       until the clearing ends. A seen commit lands whole only across a
       host reset (Settled cases).
     - **Covered in part.** ``test=core_reset`` resets the core 1, 2, 3, 4
       and 7 host cycles after a scene's last word, and both domains
       together in a packet. The model discards every committed scene, and
       the bench requires ``host_tready`` low until the clearing ends. Each
       delay is run once, at one core phase, and delays of 0, 5 and 6 host
       cycles are not run.
   * - S4
     - **Cut point of a delayed chirp.** The plan cut the old chirp at the
       word on the port when the trigger came but launched the new chirp
       3 edges later, so a word raised in between was both kept and dropped.
     - moderate
     - The old chirp ends at the new launch edge T' + 3. Words raised on the
       port by edge T' + 2 are delivered, and later ones are dropped
       (Settled cases).
     - **Covered.** ``test=backpressure`` stalls a chirp across the next
       trigger, stalls from word 510 so that word 511 is dropped, and lets a
       slow DAC fall behind until it is cut. The bench requires every word
       raised by edge T' + 2 to be delivered and moves to the new chirp at
       T' + 3.

Review of the four-channel derivative
-------------------------------------

The plan's section on the four-channel derivative ``nerite_rts4`` was
reviewed in the same way, against the requirements, the rest of the plan
and release 1.0.1. Four faults could be shown, and each is fixed in the
plan. The last column names what covers each now.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - D1
     - **No RTL top for the derivative.** ``nerite_rts`` has
       ``CHANNELS`` = 3, a design file cannot override a parameter, and the
       bench instantiated ``nerite_rts`` with three channels. A wrapper
       adds ``u_core.`` to every path, so the crossing names and the unit
       counts no longer matched.
     - serious
     - rtl/nerite_rts4.sv wraps one ``nerite_rts`` at ``CHANNELS`` = 4 as
       ``u_core``, listed only in the derivative's design file. Its paths
       carry the prefix, units are counted one level down, and the bench
       takes its DUT and channel count from each design file's bench
       defines.
     - **Covered.** Run ``first_pass_4ch`` passed design, bench (12 runs at
       four channels) and crossings (6 of 6, with the ``u_core.`` names) in
       its whole sign-off run, and continuous integration runs design and
       bench of both levels. The unit counts of both levels stand side by
       side in the run record *Trial synthesis and the channel count*.
   * - D2
     - **Release guarded only at synthesis.** Floorplan, synthesis, views,
       model comparison and power sources named ``nerite_rts`` and its
       outline as literals. The release's +9.8 ps margin had moved by more
       than that with post-synthesis changes alone, so a rounding step could
       fail it with the same netlist.
     - serious
     - One settings file per level, read by the Makefile and every flow
       script, with the release's entries equal to its literals.
     - **Covered.** ``make release-check``, part of continuous
       integration, compares nerite_rts's 1_synth.v and the cells of its
       global placement with the checksums of the release build, and
       failed on a checksum changed by one digit. On the release layout the
       own checks, model comparison, hand-off read-back, drop report, power
       sources and layout picture gave the recorded results byte for byte.
       Run ``tree_compare_1_0_1`` built ``nerite_rts`` to its clock-tree
       database from commit abce86f (the level settings, before the clock
       tree changed) and from commit 4c00871 (release 1.0.1): the two
       databases are byte-identical (md5 8516d955...), as are their
       placements (run record Clock tree of nerite_rts after the move to
       level settings). Routing and the later stages were not rebuilt from
       abce86f, so its final DEF was not compared with
       ``clean_rebuild_3``'s. Release 1.1's build of ``nerite_rts`` (run
       ``release_1_1_3ch``) starts from the same netlist and global
       placement and differs from ``clean_rebuild_3`` from the clock tree
       on, by the clock-tree change.
   * - D3
     - **CI and machine time for two levels not budgeted.** One level's CI
       took 17 to 22 minutes, and two sign-off builds side by side need about
       53 GB on a 47 GB machine.
     - moderate
     - The two levels' CI chains run side by side, and the two sign-off
       builds run one after the other.
     - **Covered.** ``.ci/run`` on a clean clone of commit 85322a4 with an
       empty home folder passed in 19.0 minutes, beside a detailed routing
       run. Detailed routing of ``nerite_rts4`` peaked at 29.4 GB (run
       ``first_pass_4ch``), and the README tells you to run the two sign-off
       builds one after the other.
   * - D4
     - **"One socket takes either block" is false.** The larger die spreads
       the 133 east pins from 1.127 to about 1.174 um pitch and moves the
       bump origin, so a top built for one block misses the other's pins
       and bumps.
     - moderate
     - Claim removed. The levels share the port list and pin order, and
       each has its own outline, pin table and bump origin in the
       integration notes.
     - **Covered.** The integration notes, Four-channel level, give both
       levels' pins and bump origins from their placed DEFs. The hand-off
       LEF of ``first_pass_4ch`` has the die 241.542 x 162.540 um and
       ``dac_tready`` at y 83.628 um, against 233.118 x 157.140 um and
       80.844 um in the release's. Each level's drop was solved at its own
       bump origin.

Faults in the scene path after release 1.1
------------------------------------------

Two faults of the scene path, shared by both levels, were shown on the RTL
of release 1.1 by working cases through the interface rules (Nerite-RTS
interface, Resets and Where requests meet). Both are fixed in the RTL and
the plan (Clocks, resets and modes).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - F1
     - **A 0-target scene that waits for a table survives a core reset.**
       With X active and A pending, a 0-target scene Z is taken and waits
       for a table; ``core_rst_n`` 200 cycles later. The receiver stayed in
       its scene-wait state through the reset and the clearing, since the
       core's ready level held ``table_available`` low, and committed Z
       after the clearing: the third chirp after the reset carried
       ``dac_tuser`` = 3 and Z's frames followed.
     - serious
     - The receiver drops a 0-target scene from its scene-wait state while
       the core is not ready, so it is discarded with every other
       committed scene.
     - **Covered.** ``test=core_reset``, second part, in the sign-off
       bench at both levels: the case above, then a 0-target header taken
       4.5 ns after a second core reset begins, with a table free. On the
       RTL of release 1.1 the run fails at chirp 35 at both levels, after
       the first of the two resets. ``test=core_reset_late`` runs the
       second alone from power-up, at the same edges. It passes on the
       current RTL and fails on that of release 1.1 at chirp 12 at both
       levels, the third chirp after the reset, whose first word carries
       ``dac_tuser`` = 3 (run record Own checks, Bench runs outside
       sign-off). It stands outside the sign-off bench, which takes twelve
       runs at most, and runs through ``make bench-extra`` in continuous
       integration and in ``make own-checks``, and on the synthesized
       and final netlists through ``make bench-extra-gates`` in ``make
       own-checks``, where it passed on both levels' release 1.2
       layouts and fails on release 1.1's synthesized netlist. It is not in
       the sign-off tool's coverage or mutants.
   * - F2
     - **A host reset at the commit edge can land a scene in part.** The
       held fields' load enable held ``!host_rst``, which rises
       asynchronously with ``host_rst_n``. At the edge where a commit
       starts the request could load while some held bits kept the previous
       commit's values, and the core adopted the mixture.
     - serious
     - The held fields load whenever a commit starts for their table, on
       registered terms alone, so the asynchronous reset reaches only the
       request register.
     - **Covered.** ``make check-reset-reach`` (own check, in continuous
       integration for both levels) fails any register without a reset
       whose data or enable an asynchronous reset reaches: on the RTL
       before the fix, the 58 held fields; on the current RTL, none.
       ``make check-reset-reach-netlist`` does the same on each level's
       synthesized netlist (and final netlist once built), and fails on a
       copy of ``nerite_rts``'s in which one held field keeps its value in
       reset. A
       zero-delay bench cannot show this fault.
