// Clock-gate idle testbench

`timescale 1ns/1ps

// Level top and the path of its nerite_rts instance
`ifndef NERITE_DUT
`define NERITE_DUT nerite_rts
`endif
`ifndef NERITE_CORE
`define NERITE_CORE dut
`endif

module clock_gate_tb;

  // Chirp schedule in core edges from the accepted trigger T
  localparam int CHIRP_PERIOD = 5427;
  localparam int CLEARING_CYCLES = 256;
  localparam int SCENE_TARGETS = 6;

  // Edges from T, or from a reset's release, in which each gate may pass
  // an edge; every other edge outside reset must be held back
  localparam int LANE_FIRST = 3;
  localparam int LANE_LAST = 4676;
  localparam int FORMAT_FIRST = 4161;
  localparam int FORMAT_LAST = 4676;
  localparam int RENDER_FIRST = 4162;
  localparam int RENDER_LAST = 4162 + 4 * SCENE_TARGETS + 13;
  localparam int TABLE_READ_FIRST = 4165;
  localparam int TABLE_READ_LAST = 4165 + 4 * (SCENE_TARGETS - 1);
  localparam int SPECTRUM_TAG_FIRST = 4164;
  localparam int SPECTRUM_TAG_LAST = 4164;
  localparam int FRAME_TAG_FIRST = 4676;
  localparam int FRAME_TAG_LAST = 4676;
  localparam int CLEAR_LAST = CLEARING_CYCLES + 3;
  localparam int STREAM_FIRST = 2;
  localparam int STREAM_AFTER_LAST = 0;
  localparam int COMMIT_LAST_NS = 12;

  // Watched items
  localparam int ITEMS = 9;
  localparam int HOST_WORD = 0;
  localparam int SCENE_FIELDS = 1;
  localparam int SPECTRUM_TAGS = 2;
  localparam int FRAME_TAGS = 3;
  localparam int RENDER = 4;
  localparam int LANES = 5;
  localparam int FORMATTER = 6;
  localparam int STREAMER = 7;
  localparam int TABLE_READS = 8;

  logic         core_clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
  logic [63:0]  host_tdata = '0;
  logic         host_tvalid = 1'b0;
  logic         host_tlast = 1'b0;
  logic         chirp_trigger = 1'b0;
  wire          host_tready;
  wire  [127:0] dac_tdata;
  wire          dac_tvalid;
  wire          dac_tlast;
  wire  [1:0]   dac_tuser;
  wire  [15:0]  scan_out;

  // Hold the level's top in functional mode with the DAC always ready
  `NERITE_DUT dut (
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .host_tdata   (host_tdata),
    .host_tvalid  (host_tvalid),
    .host_tlast   (host_tlast),
    .host_tready  (host_tready),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .chirp_trigger(chirp_trigger),
    .dac_tdata    (dac_tdata),
    .dac_tvalid   (dac_tvalid),
    .dac_tlast    (dac_tlast),
    .dac_tuser    (dac_tuser),
    .dac_tready   (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Gated clocks and the scene table read enables
  wire host_word_clk = `NERITE_CORE.u_host_side.u_host_rx.u_word_gate.gated_clk;
  wire scene_fields_clk = `NERITE_CORE.u_host_side.u_scene_handshake.u_scene_gate.gated_clk;
  wire spectrum_tags_clk = `NERITE_CORE.u_chirp_sequencer.u_spectrum_gate.gated_clk;
  wire frame_tags_clk = `NERITE_CORE.u_chirp_sequencer.u_frame_gate.gated_clk;
  wire render_clk = `NERITE_CORE.u_render_engine.u_render_gate.gated_clk;
  wire lanes_clk = `NERITE_CORE.u_transform.u_lane_gate.gated_clk;
  wire formatter_clk = `NERITE_CORE.u_transform.u_formatter_gate.gated_clk;
  wire streamer_clk = `NERITE_CORE.u_dac_streamer.u_stream_gate.gated_clk;
  wire table_0_read = `NERITE_CORE.u_host_side.u_scene_table_0.u_macro.ren_in;
  wire table_1_read = `NERITE_CORE.u_host_side.u_scene_table_1.u_macro.ren_in;

  // Run both clocks at their functional periods
  always #0.4715 core_clk = !core_clk;
  always #1.28 host_clk = !host_clk;

  string names [ITEMS] = '{"host word register", "scene fields", "spectrum tags", "frame tags", "render",
                          "lanes", "formatter", "streamer", "scene table reads"};

  // Edge counts: inside the windows, outside them, and the fewest in a reset
  int  open_edges [ITEMS];
  int  stray_edges [ITEMS];
  int  reset_edges [ITEMS];
  int  fewest_in_reset [ITEMS];
  int  first_offset [ITEMS];
  int  last_offset [ITEMS];
  int  strays_shown [ITEMS];

  // Core state as the specification gives it
  longint core_edge = -1;
  longint host_edge = -1;
  longint trigger_edge = -1;
  longint core_release_edge = -1;
  bit     core_in_reset = 1'b1;
  longint core_reset_end = -1;
  bit     host_in_reset = 1'b1;
  longint host_reset_end = -1;
  bit     chirp_streaming = 1'b0;
  longint stream_end_edge = -1;
  real    commit_ns [$];
  int     commits = 0;
  int     triggers = 0;
  int     transfers = 0;
  int     dac_words = 0;
  int     whole_chirps = 0;
  int     cut_chirps = 0;
  bit     host_taken = 1'b0;
  logic [2:0] packet_type = 3'd0;
  int     failures = 0;

  // Print the edge span of each gate in the period that ends
  task automatic report_period(string why);
    if (trigger_edge < 0) return;
    $display("  period T = %0d (%s):", trigger_edge, why);
    for (int item = SCENE_FIELDS; item < ITEMS; item++) begin
      if (first_offset[item] <= last_offset[item]) begin
        $display("    %-18s edges at T + %0d to T + %0d", names[item], first_offset[item], last_offset[item]);
      end
      first_offset[item] = 1 << 30;
      last_offset[item] = -(1 << 30);
    end
  endtask

  // Record one passed edge of an item
  task automatic count_edge(int item, bit allowed, bit in_reset, longint at);
    if (in_reset) begin
      reset_edges[item]++;
    end else if (allowed) begin
      open_edges[item]++;
      if (item != HOST_WORD && trigger_edge >= 0) begin
        if (at - trigger_edge < first_offset[item]) first_offset[item] = int'(at - trigger_edge);
        if (at - trigger_edge > last_offset[item]) last_offset[item] = int'(at - trigger_edge);
      end
    end else begin
      stray_edges[item]++;
      if (strays_shown[item] < 3) begin
        $display("GATE %s: edge %0d passed while it must be closed (T = %0d, core release %0d)",
                 names[item], at, trigger_edge, core_release_edge);
        strays_shown[item]++;
      end
    end
  endtask

  // Window of the period started at T
  function automatic bit in_period(longint at, int first, int last);
    return trigger_edge >= 0 && at >= trigger_edge + first && at <= trigger_edge + last;
  endfunction

  // Whether a commit is crossing to the core
  function automatic bit commit_crossing();
    foreach (commit_ns[i]) begin
      if ($realtime >= commit_ns[i] && $realtime <= commit_ns[i] + COMMIT_LAST_NS) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Count the edges of both clocks
  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge host_clk) host_edge <= host_edge + 1;

  // Sample the core gates just after each core edge
  always @(posedge core_clk) begin
    #0.2;
    begin
      bit in_reset;
      bit clearing;
      in_reset = core_in_reset || (core_edge <= core_reset_end);
      clearing = core_release_edge >= 0 && core_edge <= core_release_edge + CLEAR_LAST;
      if (scene_fields_clk) count_edge(SCENE_FIELDS, commit_crossing(), in_reset, core_edge);
      if (spectrum_tags_clk) count_edge(SPECTRUM_TAGS, clearing || in_period(core_edge, SPECTRUM_TAG_FIRST, SPECTRUM_TAG_LAST), in_reset, core_edge);
      if (frame_tags_clk) count_edge(FRAME_TAGS, in_period(core_edge, FRAME_TAG_FIRST, FRAME_TAG_LAST), in_reset, core_edge);
      if (render_clk) count_edge(RENDER, in_period(core_edge, RENDER_FIRST, RENDER_LAST), in_reset, core_edge);
      if (lanes_clk) count_edge(LANES, in_period(core_edge, LANE_FIRST, LANE_LAST), in_reset, core_edge);
      if (formatter_clk) count_edge(FORMATTER, in_period(core_edge, FORMAT_FIRST, FORMAT_LAST), in_reset, core_edge);
      if (streamer_clk) count_edge(STREAMER, (trigger_edge >= 0 && core_edge >= trigger_edge + STREAM_FIRST)
                                             && (chirp_streaming || core_edge <= stream_end_edge + STREAM_AFTER_LAST),
                                   in_reset, core_edge);
    end
  end

  // Sample what the macros and the DAC port see at the next core edge
  always @(negedge core_clk) begin
    bit in_reset;
    in_reset = core_in_reset || (core_edge + 1 <= core_reset_end);
    if (table_0_read === 1'b1 || table_1_read === 1'b1) begin
      count_edge(TABLE_READS, in_period(core_edge + 1, TABLE_READ_FIRST, TABLE_READ_LAST), in_reset, core_edge + 1);
    end
    if (!in_reset && dac_tvalid === 1'b1) begin
      dac_words++;
      if (dac_tlast === 1'b1) begin
        whole_chirps++;
        chirp_streaming = 1'b0;
        stream_end_edge = core_edge + 1;
      end
    end
  end

  // Sample the host gate just after each host edge
  always @(posedge host_clk) begin
    bit in_reset;
    #0.2;
    in_reset = host_in_reset || (host_edge <= host_reset_end);
    if (host_word_clk) count_edge(HOST_WORD, host_taken, in_reset, host_edge);
  end

  // Note a transfer on the host stream at the next host edge
  always @(negedge host_clk) begin
    host_taken = host_tvalid && host_tready === 1'b1 && host_rst_n;
    if (host_taken) transfers++;
    if (host_taken && host_tdata[63]) packet_type = host_tdata[62:60];
    if (host_taken && host_tlast && !host_tdata[63] && packet_type == 3'd1) begin
      commit_ns.push_back($realtime + 1.28);
      commits++;
    end
  end

  // Raise a one-cycle trigger that edge at samples, one that the block
  // must accept or one that it must ignore
  task automatic trigger_at(longint at, bit accepted);
    do begin
      @(posedge core_clk);
      #0.1;
    end while (core_edge < at - 1);
    chirp_trigger = 1'b1;
    @(posedge core_clk);
    #0.1;
    chirp_trigger = 1'b0;
    if (accepted) begin
      report_period("next trigger");
      trigger_edge = at;
      chirp_streaming = 1'b1;
      triggers++;
      $display("%t trigger at core edge %0d, accepted", $realtime, at);
    end else begin
      $display("%t trigger at core edge %0d, to be ignored", $realtime, at);
    end
  endtask

  // Wait until just after a core edge
  task automatic core_until(longint at);
    do begin
      @(posedge core_clk);
      #0.1;
    end while (core_edge < at);
  endtask

  // Send one host word, held until taken
  task automatic host_word(logic [63:0] data, bit last);
    @(posedge host_clk);
    #0.1;
    host_tdata = data;
    host_tvalid = 1'b1;
    host_tlast = last;
    do @(posedge host_clk); while (!host_taken);
    #0.1;
    host_tvalid = 1'b0;
    host_tlast = 1'b0;
  endtask

  // Send a scene of SCENE_TARGETS small targets
  task automatic send_scene(int seed);
    host_word({1'b1, 3'd1, 53'd0, 7'(SCENE_TARGETS)}, 1'b0);
    for (int t = 0; t < SCENE_TARGETS; t++) begin
      host_word({1'b0, 14'(37 * t + seed), 14'(101 * t), 14'(1000 * t + seed), 12'(200 + 300 * t), 9'(16 + 40 * t + seed)},
                t == SCENE_TARGETS - 1);
    end
    $display("%t scene %0d sent", $realtime, seed);
  endtask

  // Send a configuration packet of two chirps a frame
  task automatic send_configuration();
    host_word({1'b1, 3'd2, 53'd0, 7'd1}, 1'b0);
    host_word({1'b0, 11'd0, 4'd0, 32'd0, 16'd2}, 1'b1);
  endtask

  // Assert the core reset for a number of core cycles
  task automatic core_reset(int cycles);
    report_period("core reset");
    core_until(core_edge + 1);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    for (int item = SCENE_FIELDS; item < ITEMS; item++) begin
      reset_edges[item] = 0;
    end
    if (chirp_streaming) cut_chirps++;
    trigger_edge = -1;
    chirp_streaming = 1'b0;
    stream_end_edge = -1;
    commit_ns.delete();
    core_until(core_edge + cycles);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_end = core_edge + 3;
    core_release_edge = core_edge;
    $display("%t core reset released after core edge %0d", $realtime, core_edge);
    core_until(core_edge + 4);
    check_reset_edges("core reset", SCENE_FIELDS, STREAMER);
  endtask

  // Assert the host reset for a number of host cycles
  task automatic host_reset(int cycles);
    @(posedge host_clk);
    #0.1;
    host_rst_n = 1'b0;
    host_in_reset = 1'b1;
    reset_edges[HOST_WORD] = 0;
    repeat (cycles) @(posedge host_clk);
    #0.1;
    host_rst_n = 1'b1;
    host_in_reset = 1'b0;
    host_reset_end = host_edge + 3;
    $display("%t host reset released after host edge %0d", $realtime, host_edge);
    repeat (4) @(posedge host_clk);
    check_reset_edges("host reset", HOST_WORD, HOST_WORD);
  endtask

  // Every gate of the domain must have opened during its reset
  task automatic check_reset_edges(string which, int first, int last);
    for (int item = first; item <= last; item++) begin
      if (reset_edges[item] < fewest_in_reset[item]) fewest_in_reset[item] = reset_edges[item];
      if (reset_edges[item] < 2) begin
        $display("GATE %s: %0d edges in the %s, at least 2 needed", names[item], reset_edges[item], which);
        failures++;
      end
    end
  endtask

  // Apply the sequence and judge each gate
  initial begin
    longint start;
    longint first;

    $timeformat(-9, 1, " ns", 10);
    for (int item = 0; item < ITEMS; item++) begin
      open_edges[item] = 0;
      stray_edges[item] = 0;
      strays_shown[item] = 0;
      reset_edges[item] = 0;
      fewest_in_reset[item] = 1 << 30;
      first_offset[item] = 1 << 30;
      last_offset[item] = -(1 << 30);
    end
    $display("Clock-gate check of %s", `"`NERITE_DUT`");

    // Reset both domains, then send a scene while a trigger comes in the clearing
    #3;
    host_rst_n = 1'b0;
    core_reset(24);
    host_rst_n = 1'b1;
    host_in_reset = 1'b0;
    host_reset_end = host_edge + 3;
    check_reset_edges("power-up reset", HOST_WORD, HOST_WORD);
    start = core_release_edge;
    fork
      begin
        send_configuration();
        send_scene(1);
      end
      trigger_at(start + 100, 1'b0);
    join

    // Run two periods at the minimum interval, an early trigger, a gap with
    // a new scene, and two more periods
    first = start + 1200;
    trigger_at(first, 1'b1);
    trigger_at(first + CHIRP_PERIOD, 1'b1);
    trigger_at(first + CHIRP_PERIOD + 3000, 1'b0);
    send_scene(2);
    trigger_at(first + CHIRP_PERIOD + 8000, 1'b1);
    trigger_at(first + 2 * CHIRP_PERIOD + 8000, 1'b1);

    // Reset the core alone in the transform, then the host alone, and
    // play the scene sent again
    core_until(first + 2 * CHIRP_PERIOD + 10000);
    core_reset(11);
    start = core_release_edge;
    core_until(start + 600);
    host_reset(4);
    send_scene(3);
    first = start + 1200;
    trigger_at(first, 1'b1);
    trigger_at(first + CHIRP_PERIOD, 1'b1);
    core_until(first + 2 * CHIRP_PERIOD + 1500);
    report_period("end");

    // Judge every gate
    $display("%0d accepted triggers, %0d whole chirps, %0d DAC words, %0d host words, %0d scenes committed",
             triggers, whole_chirps, dac_words, transfers, commits);
    for (int item = 0; item < ITEMS; item++) begin
      if (item == TABLE_READS) begin
        $display("%-18s %0d in the render's slots, %0d outside them", names[item], open_edges[item], stray_edges[item]);
      end else begin
        $display("%-18s %0d edges in its windows, %0d outside them, at least %0d in each reset",
                 names[item], open_edges[item], stray_edges[item], fewest_in_reset[item]);
      end
      if (stray_edges[item] != 0) failures++;
      if (open_edges[item] == 0) begin
        $display("GATE %s: never opened in its windows", names[item]);
        failures++;
      end
    end
    if (open_edges[HOST_WORD] != transfers) begin
      $display("GATE host word register: %0d edges for %0d host words", open_edges[HOST_WORD], transfers);
      failures++;
    end
    if (open_edges[SCENE_FIELDS] != commits) begin
      $display("GATE scene fields: %0d edges for %0d commits", open_edges[SCENE_FIELDS], commits);
      failures++;
    end
    if (whole_chirps + cut_chirps != triggers) begin
      $display("GATE check: %0d whole chirps and %0d cut by a reset for %0d accepted triggers", whole_chirps, cut_chirps, triggers);
      failures++;
    end
    if (failures == 0) begin
      $display("GATES PASS");
    end else begin
      $display("GATES FAIL: %0d faults", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #60000;
    $display("GATES FAIL: watchdog");
    $finish;
  end

endmodule
