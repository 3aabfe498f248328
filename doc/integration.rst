Nerite-RTS integration notes
============================

Nerite-RTS is hardened as one flat ASAP7 block named ``nerite_rts``. The
block contains its standard cells, ten SRAM macros, its own clock trees and
its own power grid up to M9, and you place it in the chip as a single macro.
Its ports and their behaviour are given in Nerite-RTS interface, and the
derivation of its floorplan, grid and budgets in Nerite-RTS implementation
plan. These notes give what you need at the top level.

Release 1.2 holds both levels, and both are signed off: ``nerite_rts``
by run ``release_1_2_3ch_clock_step`` and ``nerite_rts4`` by run
``release_1_2_4ch`` (runs/clean_rebuild.rst). In each, every check of the
sign-off tool passed in a release run, the project's own checks passed,
and the hand-off set was built and read back. Every figure below names the
run that made it. The outline,
pins, bumps and the checksum of every hand-off file of each level are
listed in its hand-off manifest, written from the release build by
scripts/handoff_manifest.py: runs/handoff_manifest.rst with runs/pins.csv
for ``nerite_rts``, runs/nerite_rts4/handoff_manifest.rst with
runs/nerite_rts4/pins.csv for ``nerite_rts4``.

Release 1.2 changes the scene path at both levels (Nerite-RTS interface,
Resets): a core reset now discards a 0-target scene that waits for a table,
and a host reset at the edge where a commit starts lands the scene whole or
not at all. Its clock tree is sized for power, so its layout, timing, power
and hand-off files differ from release 1.1's (commit dcb9367); its pins,
outline, bumps and port budgets do not change. The mean ``core_clk``
insertion at SS and the power at TT on each level's sign-off window are
306.8 ps and 41.42 mW for ``nerite_rts`` (release 1.1: 310.0 ps, 44.65 mW)
and 333.8 ps and 45.87 mW for ``nerite_rts4`` (319.3 ps, 48.60 mW), so a
top built around release 1.1's views must take release 1.2's.

A second block, ``nerite_rts4``, is built from the same RTL with four
receive channels (Nerite-RTS implementation plan, Four-channel
derivative) and is released with 1.2. It has the same ports in the same
order on the same edges, but its own outline, pin positions and bump
origin, so a top-level floorplan made for one block does not take the
other. The section Four-channel level gives the two side by side; the
tables of drop, insertion delay and scan chains give both levels, and
elsewhere these notes describe ``nerite_rts``.

Outline
-------

The outline is fixed at RTL freeze (commit 1f481c7), with its south-west
corner at the origin:

.. list-table::
   :header-rows: 1

   * - item
     - width
     - height
     - area
   * - die
     - 233.118 um
     - 157.140 um
     - 36,632.2 um2
   * - core
     - 228.798 um
     - 152.820 um
     - 34,964.9 um2

The die adds a margin of 2.16 um on every side of the core. The frozen
netlist's cells, with taps and scan flops at global placement, and the ten
macros fill 52.3% of the core (run ``place_rtl_freeze``); in run
``clean_rebuild_2`` they fill 52.4% at global placement and 53.6% in the
final layout, with the tree, repair and tie cells. flow/floorplan.tcl states
these numbers and prints the utilization that a netlist would give. In
release 1.2 (run ``release_1_2_3ch_clock_step``) they fill 52.1% at
global placement and 53.8% in the final layout.

Pins
----

Pins are placed at the die edge and spread evenly along their stretch of
it. The south edge has no pins, because the SRAM band stands along it.
runs/pins.csv lists every signal pin with its layer and centre, read
from the final DEF of run ``release_1_2_3ch_clock_step``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
   * - west
     - M4
     - from south to north: ``chirp_trigger``, ``host_clk``, ``host_rst_n``,
       ``host_tvalid``, ``host_tlast``, ``host_tready`` and
       ``host_tdata[0]`` to ``host_tdata[63]``, spread from 4 um above the core's
       south edge to 4 um below the lower scene table
   * - east
     - M4
     - from south to north: ``dac_tdata[0]`` to ``dac_tdata[63]``,
       ``dac_tuser[0]``, ``dac_tuser[1]``, ``dac_tlast``, ``dac_tvalid``,
       ``dac_tready`` and ``dac_tdata[64]`` to ``dac_tdata[127]``, spread from
       2 um above the core's south edge to 2 um below its north edge
   * - north
     - M5
     - from west to east: ``scan_in[15]``, ``scan_out[15]``, then ``scan_in[0]``,
       ``scan_out[0]`` to ``scan_in[6]``, ``scan_out[6]``, then
       ``test_mode``, ``scan_en``, ``core_clk`` at the middle of the edge,
       ``core_rst_n``, and ``scan_in[7]``, ``scan_out[7]`` to
       ``scan_in[14]``, ``scan_out[14]``

The east order is the lane order of the DAC tiles, with ``dac_tready`` in
the middle of the data registers that it enables. The DAC tiles sit across
the die from the block, so the DAC stream needs a long route at the top
level. Keep the lane order along the whole route, and note that the route in
both directions must fit in the outside budget of the DAC ports (see Clocks
and port budgets). Inside the block the DAC output registers are fenced into
a 10 um strip along the east edge. flow/floorplan.tcl places each
register level with the pin that it drives, following the inverter and
the feed-through buffer between them; 131 of the 132 stand level with
their pins, and ``dac_out_valid``, which reaches ``dac_tvalid`` through its
reset gate, stands in the middle rows, level with that pin. This was
decided by measurement at global placement on one netlist
(runs/dac_output_stage.rst): against all registers in the middle rows,
as release 1.0 had them, setup at SS from ``dac_tready`` to the registers
went from -27.5 to -9.4 ps and from the registers to the ``dac_*`` pins
from +23.9 to +120.1 ps. Sign-off timing includes the wires in both
directions.

Routing layers
--------------

Inside the block, signals are routed on M2 to M7 and the clock trees on M5
to M7, while M1 holds the cells' pins and rails, so the block's signals
occupy M1 to M7. M8 and M9 carry only the block's power mesh, which covers most of both
layers. The LEF abstract is written with every layer that the block uses
blocked over its whole area, so the top level can route no signal over the
block and must go around it. The only top-level connection over the block is
the supply, through the bumps onto the block's M9 straps, which are its
``VDD`` and ``VSS`` pins.

Power grid and bumps
--------------------

The grid of flow/pdn.tcl runs from the cell rails to the M8 and M9 mesh and
reaches each macro's supply pins on M4. It is designed for bumps on a 50 um
checkerboard directly over the block, with the array's origin at the die
centre. The south-west bump is ``VDD`` and the nets alternate in x and y,
so ``VDD`` gets the four corner bumps. Each bump is a 16 um pad, and the
script places as many columns and rows as fit with the whole pad on the die.
On the die of the frozen outline the array is as follows.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - array origin, the die centre
     - (116.559, 78.570) um
   * - south-west bump, ``VDD``
     - (16.559, 28.570) um
   * - array
     - 5 columns x 3 rows
   * - ``VDD`` bumps
     - 8, including all four corners
   * - ``VSS`` bumps
     - 7

The power grid run writes the bump locations that it used to
build/flow/bumps_VDD.vsrc and build/flow/bumps_VSS.vsrc. If the chip's bump
array over the block has a different origin or phase, the drop figures below
do not hold, and the block must be analysed again with your bumps.

The limit is 3% static drop per rail at 1.25 times the peak workload's
power, measured from ideal supplies at the block's bumps. Drops at the two
levels add, because the drop in the package, bumps and top-level grid comes
on top of the block's. The chip's budget must therefore be divided
between the levels, and the block's share agreed before it is signed off.

.. list-table::
   :header-rows: 1

   * - rail or pin
     - ``nerite_rts``
     - ``nerite_rts4``
   * - ``VDD``
     - 6.46 mV (0.92%)
     - 7.48 mV (1.07%)
   * - ``VSS``
     - 6.70 mV (0.96%)
     - 7.50 mV (1.07%)
   * - worst SRAM supply pin (``VSS`` of scene table 0)
     - 3.92 mV (0.56%)
     - 3.13 mV (0.45%)

These figures come from the sign-off tool's static drop results of the
release runs of runs ``release_1_2_3ch_clock_step`` and
``release_1_2_4ch``, scaled to 1.25 times the power of each level's
sign-off window at TT: 41.42 mW
for ``nerite_rts`` on the render window, 45.87 mW for ``nerite_rts4`` on
the first half of transform stage 5 (runs/ir_report.rst and
runs/nerite_rts4/ir_report.rst, written by ``make ir-report``, which also
give each rail's worst point, every SRAM pin and a drop map). Each window
is its level's highest of a sustained chirp on the release 1.2 layout
(run record *Power of the windows of one sustained chirp*, section
Release 1.2). The worst point of each rail is at the SRAM clock feed buffers in the bank
band (about (176.1, 86.0) um in ``nerite_rts`` and (89.6, 86.1) um in
``nerite_rts4``). The sign-off tool feeds each rail at the M9 straps
under its bumps (the [power] sources of each level's configuration). The
SRAM figures rest on abstract macro views.

SRAM power
~~~~~~~~~~

The drop analysis takes 2.5 mW for each 256x128 macro and 0.6 mW for each
64x64 macro, at one access per cycle. The kit's Liberty views of the macros
carry placeholder power groups, so the sign-off power run reads copies of
them without power groups, with timing unchanged. Make writes the copies
into build/views with scripts/strip_macro_power.py before sign-off, and
signoff/nerite_rts.limits.toml adds the specified figures. If you run your
own power analysis over the block, read the same copies, or the macros are
counted twice.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional period
   * - ``core_clk``
     - middle of the north edge
     - 943 ps
   * - ``host_clk``
     - west edge
     - 2.56 ns, asynchronous to ``core_clk``

Both clocks run at 10 ns in shift mode. Each port has an outside budget,
which is the maximum external delay that the top level may use. The minimum
external delay is 0 on every port. Both are counted from the mean arrival of
the port's clock at the block's registers, not from the clock pin, so at the
top level the block's insertion delay moves the reference.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside budget, func
     - outside budget, shift
   * - ``dac_tdata``, ``dac_tvalid``, ``dac_tlast``, ``dac_tuser``,
       ``dac_tready``
     - ``core_clk``
     - 613 ps
     - 6.5 ns
   * - ``chirp_trigger``
     - ``core_clk``
     - 377 ps
     - 4.0 ns
   * - ``host_tdata``, ``host_tvalid``, ``host_tlast``, ``host_tready``
     - ``host_clk``
     - 1,150 ps
     - 4.5 ns
   * - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to
       ``scan_out[14]``
     - ``core_clk``
     - 377 ps
     - 4.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``host_clk``
     - 1,024 ps
     - 4.0 ns

The budgets are set in constraints/nerite_rts_func.sdc and
constraints/nerite_rts_shift.sdc. ``scan_en`` and ``test_mode`` are held
constant in each mode and change only between shift cycles.

The mean insertion delays below are the sign-off tool's, from each port
to the registers, on the extracted final layouts of runs
``release_1_2_3ch_clock_step`` and ``release_1_2_4ch``; they are the same
in both modes. At SS the port registers of ``core_clk`` lie within 28.8 ps
(``nerite_rts``) and 36.8 ps (``nerite_rts4``) of the mean, against the
specification's 47.2 ps.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - slow
     - typical
     - fast
   * - ``nerite_rts``
     - ``core_clk``
     - 306.8 ps
     - 224.9 ps
     - 178.3 ps
   * - ``nerite_rts``
     - ``host_clk``
     - 177.8 ps
     - 132.9 ps
     - 107.7 ps
   * - ``nerite_rts4``
     - ``core_clk``
     - 333.8 ps
     - 244.8 ps
     - 194.0 ps
   * - ``nerite_rts4``
     - ``host_clk``
     - 197.2 ps
     - 147.2 ps
     - 118.9 ps

Resets
------

``core_rst_n`` and ``host_rst_n`` are asserted asynchronously and released
through a synchronizer in their own clock domain. You can drive them
without timing them to either clock, but each must stay asserted for at
least its minimum length (Nerite-RTS interface, Resets): ``core_rst_n``
4 ``core_clk`` cycles and 4 ``host_clk`` cycles (10.3 ns at the nominal
clocks), ``host_rst_n`` 4 ``host_clk`` cycles (10.24 ns). After
``core_rst_n`` rises the core clears its spectrum banks for 256 cycles and
ignores triggers up to the edge given in Nerite-RTS interface, Resets.
Inside the block, the path from each reset pin is bounded by one period of
its own clock and has no hold check. In ``test_mode`` the synchronizers are
bypassed and the reset pins drive the resets directly.

The core adopts scenes and releases scene tables only at render starts,
which follow accepted triggers. With ``chirp_trigger`` stopped, a scene sent
while both tables are taken therefore holds the host stream, configuration
packets included, until triggers resume or a reset (Nerite-RTS interface,
Host flow control).

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - constraints
   * - ``func``
     - 0
     - 0
     - constraints/nerite_rts_func.sdc
   * - ``shift``
     - 1
     - 1
     - constraints/nerite_rts_shift.sdc

In functional use you must hold ``scan_en`` and ``test_mode`` at 0. Scan
shifts at 100 MHz: both clocks run at 10 ns in shift mode, and the shift
constraints time every port against that period. The
block has 16 scan chains, inserted after global placement and stitched by
location. No chain mixes clocks, so no chain has a lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ``nerite_rts``, flops
     - ``nerite_rts4``, flops
   * - 0 to 14
     - ``core_clk``
     - 302 (14 chains) or 303 (1 chain)
     - 363 or 364
   * - 15
     - ``host_clk``
     - 207
     - 207

The lengths are from the scan shift check on the final netlists of runs
``release_1_2_3ch_clock_step`` and ``release_1_2_4ch``, which shifted a pattern
through all 4,738 and 5,660 flops. Each chain's last flop reaches its ``scan_out``
through an AND gate with ``scan_en`` and a buffer, so ``scan_out`` is 0 in
functional mode. The
scan run writes build/flow/scan_chains.txt, which lists each chain's flops
in shift order. Every stage inverts the shifted bit, because the scan flop
has only an inverted output, so a chain of odd length delivers the
complement of its input.

Hand-off views
--------------

Every view is built from the checkout by make and written under build/flow.
``make signoff`` ends with ``make handoff``, which empties build/handoff,
collects the set there under the block's name, and reads it back
(``make handoff-check``); for ``nerite_rts4`` the folder is
build/nerite_rts4/handoff and the files are named ``nerite_rts4``. The
release sets are those of runs ``release_1_2_3ch_clock_step`` and
``release_1_2_4ch`` (runs/clean_rebuild.rst), release 1.2, each collected
by ``make handoff`` from its build with the release sign-off run's drop
results, power and activity, and read back. The size and
MD5 checksum of every file of each set are in the level's hand-off
manifest (runs/handoff_manifest.rst, runs/nerite_rts4/handoff_manifest.rst).

The MD5 checksums of the release sets' views, from the two manifests. The
GDS and SPEF carry the time they were written, so a rebuild of the same
commit gives them other bytes. The LEF views are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - file, after the level's name
     - ``nerite_rts``
     - ``nerite_rts4``
   * - .gds
     - ``31e5a86f26e1fab13aecda87488be3a4``
     - ``2a9c3ec04879a05ee181a1588fc3e5dc``
   * - .lef
     - ``954a8b939ef62ecab01780a79e32d846``
     - ``73daf188b2f22388393c6dd5544bf433``
   * - .v
     - ``3237beb857ed06b82fb05be2ef252bb1``
     - ``3fd0400c323af11f43b269c4d6ae3e3c``
   * - .spef
     - ``6762222e9c3eb2b5441112d0f7fe3094``
     - ``a98933ec5f0cb0c38d9d0771dbc466d1``
   * - _func.sdc
     - ``f1dc54146de8e22f50cf76be4d35fcb0``
     - ``4fafc2071891cbf330949ee516247a67``
   * - _shift.sdc
     - ``2a560d4b514c0ebe7f2edc9150d24de9``
     - ``15996d55d9088546fd761678c1c2a143``
   * - _slow_late.lib
     - ``3d461a917ab545c9088e51310df82995``
     - ``b31ffbf91111b93c925905273239acbc``
   * - _slow_early.lib
     - ``5de1f0f9f5b1114356797f09ca7dfb4c``
     - ``9e379b3cac9a55ae585ecabfe5444d45``
   * - _typical_late.lib
     - ``10472fed2dcffc28f3c4696e96c1c429``
     - ``70b85a4b0f199166b164cb9b46886bb3``
   * - _typical_early.lib
     - ``1ff05b41c6cd9ad7af77182426ce34cd``
     - ``da6dae52c8c6c2884cbd8430990ae17d``
   * - _fast_late.lib
     - ``40842bea569fe7449c656abb55d11fda``
     - ``a9fd3bf6522adba24b38019e87a2e47a``
   * - _fast_early.lib
     - ``5c5012bfa460716a1f32bfbe3e3dffda``
     - ``bfa60343756cffcad617238c48a28bf4``

The files of the set, named here for ``nerite_rts``:

.. list-table::
   :header-rows: 1

   * - file in build/handoff
     - what it is
     - made by
   * - nerite_rts.gds
     - layout, cells merged (the SRAMs are empty abstracts)
     - ``make gds`` (flow/gds.py)
   * - nerite_rts.lef
     - abstract: pins, and every used layer blocked over the block
     - ``make views`` (flow/views.tcl)
   * - nerite_rts_slow_late.lib, nerite_rts_typical_late.lib,
       nerite_rts_fast_late.lib
     - late timing model at SS, TT and FF, for setup at the top
       (``read_liberty -max``)
     - ``make model-compare`` (scripts/model_bounds.py), inside
       ``make handoff``
   * - nerite_rts_slow_early.lib, nerite_rts_typical_early.lib,
       nerite_rts_fast_early.lib
     - early timing model at SS, TT and FF, for hold at the top
       (``read_liberty -min``)
     - ``make model-compare``, inside ``make handoff``
   * - nerite_rts_func.sdc, nerite_rts_shift.sdc
     - each mode's constraints, resolved: every budget a number, no file
       sourced
     - ``make views``
   * - nerite_rts.v
     - final netlist, without fill and tap cells
     - ``make finish`` (flow/finish.tcl)
   * - nerite_rts.spef
     - parasitics of the final layout, one set for all corners
     - ``make finish``
   * - ir/
     - the sign-off tool's static drop results per rail (voltages and
       currents at every node)
     - the sign-off run
   * - ir_report.rst, ir_VDD.png, ir_VSS.png
     - drop at 1.25 times peak power per rail and at the worst SRAM supply
       pin, with a drop map of each rail
     - ``make ir-report`` (scripts/ir_report.py), inside ``make handoff``
   * - power/, activity/activity.tcl
     - the sign-off power run on the peak window, and the switching
       activity that it and the drop analysis used
     - the sign-off run

Timing models
~~~~~~~~~~~~~

Each corner has two Liberty models of the block for functional mode:

.. list-table::
   :header-rows: 1

   * - analysis at the top
     - file
     - how to read it
   * - setup, at SS, TT or FF
     - nerite_rts_<corner>_late.lib
     - ``read_liberty -max``, with the same corner's early model read
       ``-min``
   * - hold, at SS, TT or FF
     - nerite_rts_<corner>_early.lib
     - ``read_liberty -min``
   * - sign-off of the top
     - nerite_rts.v with nerite_rts.spef and nerite_rts_func.sdc
     - flat, as the block was signed off

The models hold the block's own on-chip-variation derates. Keep the top's
derate off the block's instance, for example
``set_timing_derate -cell_delay -early 1.0 [get_cells u_block]`` (u_block
being the instance, as in the comparison's wrapper) and the
same with ``-late``, or the derate counts twice. Give the block's clock
ports an ideal clock edge at the pin and propagated clocks at the top: the
arcs include the block's insertion delay.

How they are made. flow/views.tcl writes a base model per corner with
``write_timing_model``, each in its own session with only that corner's
cell libraries loaded (with several loaded, the fast model would take the
slow corner's clock-to-output). That base model sets the derates aside and
keeps only the latest clock-to-output of each output, so against flat
timing of run ``clean_rebuild_3`` it was up to 27.2 ps optimistic in
setup and 187.1 ps in ``host_tready`` hold; it stays in the build folder.
``make model-compare`` then times every port, check (setup, hold) and edge
(rise, fall) twice with the same budgets: on the routed netlist with its
SPEF and the hand-off derates, and on the base model in a wrapper.
scripts/model_bounds.py moves each arc by the difference and a guard of
0.5 ps: setup and hold constraints up, the late model's clock-to-output
delays up, the early model's down. Where the base model has a constraint
for one edge of a port only (the two reset inputs, rise only), the other
edge gets a copy of that table, moved by its own difference. The clock
tree path figures take the 1.05 and 0.95 derates. The same run then times
the ports with the two new models and fails if any port edge is
optimistic or more than 10 ps pessimistic against flat timing.

Limits:

- The moved values are exact, less the guard, at the hand-off's driving
  cell (BUFx4_ASAP7_75t_L on every input) and load (5 fF on every
  output). The tables keep the base model's slope over transition and
  load, which carries no derate, so at another load the late delay can be
  short by about 5% of the change in delay that the load makes.
- The SRAM macros have only a typical Liberty view, used at every corner,
  so their part of every arc is an estimate.
- Each model has one arc per port and edge: a top path to an input is
  checked against the block's worst register behind that input.

runs/timing_model_compare.rst gives the comparison per port group and
corner.

Constraints
~~~~~~~~~~~

nerite_rts_func.sdc and nerite_rts_shift.sdc are ``write_sdc`` of
constraints/nerite_rts_func.sdc and constraints/nerite_rts_shift.sdc, read
on the final layout with all three corners loaded. The port budgets are
given as numbers against one register's clock pin, the register nearest
the clock's mean arrival at every corner, so they read in OpenSTA alone.
``make handoff-check`` reads each in a fresh ``sta`` session with the
netlist and SPEF at each corner and requires every worst slack within 2 ps
of the sign-off run of the same layout.

OpenSTA passes no clock edge through a clock gate whose test input is
held at 1, which is what shift mode does with ``scan_en``. To time shift
mode in OpenSTA, read the kit's sequential Liberty files through
scripts/clock_gate_liberty.tcl, which writes run-time copies in which the
clock gate's clock arc has no enable condition, and nothing else changes.
Functional mode reads the kit's files as they are.

Four-channel level
------------------

``nerite_rts4`` is hardened as a block of its own. Its ports, pin order,
edges and layers, clocks, modes, port budgets and scan ports are those of
``nerite_rts``, and all four lanes of ``dac_tdata`` carry samples
(Nerite-RTS interface, Levels). Its outline was fixed at the first global
placement of its netlist (run ``first_pass_4ch``), and the floorplan places
the pins and bumps on the larger die by the same rules. Most pins and every
bump therefore stand elsewhere, so plan the top for the level that it
uses.

The table gives positions in um from the die's south-west corner, pin
centres for pins. They are read from the final DEF and the bump files of
each level's release 1.2 build (runs ``release_1_2_3ch_clock_step`` and
``release_1_2_4ch``), as listed in the two hand-off manifests; they equal
those read earlier from ``nerite_rts``'s placed DEF of release 1.0.1's
global placement and from run ``first_pass_4ch``.

.. list-table::
   :header-rows: 1

   * - item
     - ``nerite_rts``
     - ``nerite_rts4``
   * - die
     - 233.118 x 157.140 um
     - 241.542 x 162.540 um
   * - core
     - 228.798 x 152.820 um
     - 237.222 x 158.220 um
   * - east pins (M4), x
     - 233.022
     - 241.446
   * - east pin pitch
     - 1.128 mean (steps of 1.104 and 1.152)
     - 1.168 mean (steps of 1.152 and 1.200)
   * - ``dac_tdata[0]``, y
     - 4.140
     - 4.140
   * - ``dac_tready``, y
     - 80.844
     - 83.628
   * - ``dac_tdata[127]``, y
     - 152.988
     - 158.364
   * - ``chirp_trigger`` (M4, west), y
     - 6.156
     - 6.156
   * - host pins, ``host_clk`` to ``host_tdata[63]``, y
     - 7.404 to 93.180
     - 7.500 to 99.660
   * - west pin pitch
     - 1.261 mean (steps of 1.248 and 1.296)
     - 1.355 mean (steps of 1.344 and 1.392)
   * - ``core_clk`` (M5, north), x
     - 116.556
     - 120.780
   * - north pins, ``scan_in[15]`` to ``scan_out[14]``, x
     - 12.012 to 215.292
     - 12.012 to 223.500
   * - north pin pitch
     - 5.808
     - 6.043 mean (steps of 6.000 and 6.048)
   * - bump array origin, the die centre
     - (116.559, 78.570)
     - (120.771, 81.270)
   * - south-west bump, ``VDD``
     - (16.559, 28.570)
     - (20.771, 31.270)
   * - bumps
     - 5 x 3, 8 ``VDD`` and 7 ``VSS``
     - 5 x 3, 8 ``VDD`` and 7 ``VSS``

Its scan chains have the same clocks and ports, with 5,660 flops (Modes
and scan). Its drop and insertion delays are in the tables above, from
its release build; its hand-off set is in build/nerite_rts4/handoff,
with the checksums in runs/nerite_rts4/handoff_manifest.rst. Its
sign-off window for power and drop is the first half of transform stage
5 (``stage5_start_ns`` to ``stage5_end_ns`` of the bench), where
``nerite_rts`` uses the render window; the activity in its hand-off set
is that window's.

Open items
----------

The pending list, tb/pending, is empty. These limits of the views and
of the evidence stay (Nerite-RTS release notes, Known limitations):

- The SRAM macros have only a typical Liberty view and abstract layouts,
  so SRAM timing at SS and FF, SRAM power and the drop at their pins are
  estimates, and their GDS cells are empty.
- The timing models are exact at the hand-off's driving cell and load
  only; elsewhere their slope carries no derate (Timing models above).
- The drop figures hold only for the bump array described above; with the
  chip's own bumps the block must be analysed again.
- Setup margin at SS is +20.8 ps in ``nerite_rts`` and +16.7 ps in
  ``nerite_rts4``, set by the DAC ready input's path to the DAC output
  registers (runs ``release_1_2_3ch_clock_step`` and ``release_1_2_4ch``).
- Hold margin at FF is +9.2 ps in ``nerite_rts`` (a lane's write data into
  an SRAM input) and +10.7 ps in ``nerite_rts4`` (``dac_tready`` to the
  DAC output registers, with an outside delay of 0).
- ``nerite_rts4`` meets its power target by 0.02 mW (45.87 against
  45.89 mW at TT).
