DAC output registers: middle rows or level with their pins
==========================================================

flow/floorplan.tcl fences the 132 DAC output registers of
``u_dac_streamer`` into a 10 um strip along the east edge and places them
before global placement, each level with the port that it drives. In
release 1.0 its search followed one inverter or buffer from the register,
but the netlist has two cells there: the flops have only QN, so an
inverter, and then a feed-through buffer (for example
``dac_out_data[5]``: QN, ``_4291_`` INVx1, ``_4207_`` BUFx2,
``dac_tdata[5]``). Only ``dac_tlast``, whose port net has no feed-through
buffer, was found, and the other 131 registers fell back to the middle
rows.

Commit 1e30da4 makes the search follow up to four single-input INV or BUF
cells to the port. It prints ``Fenced instances placed level with a port:
131, in the middle rows: 1``; the one left is ``dac_out_valid``, which
reaches ``dac_tvalid`` through a NOR2 (valid and not reset), and the
middle rows (78.6 um) are level with that pin (79.7 um) anyway.

Measurement
-----------

Both arrangements were placed from one netlist (build/dac_syn/1_synth.v,
md5 1c08da24993c62c873df537814903d50, synthesized before the sort fix of
runs/synthesis_repeat.rst), copied into two build folders:

- A: the release 1.0 flow/floorplan.tcl (middle rows), then
  ``make place BUILD_DIR=build/dacA THREADS=4``;
- B: the corrected script (level with the pins), then
  ``make place BUILD_DIR=build/dacB THREADS=4``.

scripts/dac_stage_slack.tcl read each 4_place.odb with the flow's own
timing at global placement (SS libraries, constraints/nerite_rts_flow.sdc,
placement parasitics, ideal clocks). It fails on a missing database, an
empty fence or an empty path set; on ``PLACED_DB=build/dacB/no_such.odb``
it printed ``MISS build/dacB/no_such.odb does not exist`` and exited 1.

.. list-table::
   :header-rows: 1

   * - figure at SS, global placement
     - A, middle rows
     - B, level with pins
   * - fenced registers, y range
     - 72.09 to 85.05 um
     - 4.05 to 152.82 um
   * - setup, ``dac_tready`` to the registers
     - -27.5 ps
     - -9.4 ps
   * - hold, ``dac_tready`` to the registers
     - +94.8 ps
     - +95.8 ps
   * - setup, registers to ``dac_*``
     - +23.9 ps
     - +120.1 ps
   * - hold, registers to ``dac_*``
     - +104.9 ps
     - +94.3 ps
   * - design setup WNS
     - -27.5 ps (a ``dac_tready`` path)
     - -53.0 ps (lane 0, ``imag_product[33]``)
   * - design setup TNS
     - -435.1 ps
     - -219.9 ps
   * - TNS at the fenced registers
     - -339.4 ps, 28 endpoints
     - -14.8 ps, 4 endpoints
   * - TNS in ``u_transform``
     - -95.7 ps, 14 endpoints
     - -205.1 ps, 13 endpoints
   * - half-perimeter wire of the register outputs through their
       inverters and buffers, summed
     - 10,470.6 um
     - 2,879.0 um

The wire sum includes each register's feedback to its own input
multiplexer. In A the packed registers needed long wires on their D side
with buffers up to BUFx24 and one more level of fanout from
``dac_tready``.

Decision
--------

B, registers level with their pins: it is better on both DAC port paths
at SS (18.1 ps from ``dac_tready``, 96.2 ps to the pins) and on TNS. B's
worse WNS is a multiplier path in lane 0, far from the east strip, which
differs between any two global placements; it was left to the flow's
repair. The release 1.0.1 run builds with B (runs/clean_rebuild.rst).
