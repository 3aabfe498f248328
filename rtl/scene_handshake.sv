// Scene ownership and commit crossing

module scene_handshake (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // Host side
  input  logic        commit_start,
  input  logic        commit_table,
  input  logic [6:0]  commit_count,
  input  logic [10:0] commit_chirps,
  input  logic [8:0]  commit_scaling,
  input  logic [1:0]  commit_shift,
  input  logic [1:0]  table_write,
  output logic        host_core_ready,
  output logic [1:0]  table_free,
  output logic [1:0]  table_busy,

  // Core side
  input  logic        core_ready,
  input  logic        scene_adopt,
  output logic        scene_pending,
  output logic [6:0]  scene_count,
  output logic [10:0] scene_chirps,
  output logic [8:0]  scene_scaling,
  output logic [1:0]  scene_shift,
  output logic        scene_table
);

  // Host side state
  logic [1:0]  request;
  logic [1:0]  request_rise;
  logic [1:0]  held_load;
  logic [1:0]  acknowledge_seen;
  logic [1:0]  owned_seen;
  logic [6:0]  held_count   [2];
  logic [10:0] held_chirps  [2];
  logic [8:0]  held_scaling [2];
  logic [1:0]  held_shift   [2];

  // Core side state
  logic [1:0]  request_seen;
  logic [1:0]  acknowledge;
  logic [1:0]  capture;
  logic        capture_any;
  logic        capture_table;
  logic [1:0]  owned;
  logic [1:0]  owned_next;
  logic        active_valid;
  logic        active_table;
  logic        offered_pending;
  logic        offered_table;
  logic        ready_level;
  logic        adopt_take;
  logic        active_valid_next;
  logic        active_table_next;
  logic        pending_next;
  logic        table_next;
  logic        scene_clk;

  // Register the ready level so that only a flop feeds its synchronizer
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready_level <= 1'b0;
    end else begin
      ready_level <= core_ready;
    end
  end

  // Synchronize core levels into the host domain
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_core_ready (
    .clk(host_clk),
    .rst(host_rst),
    .d  (ready_level),
    .q  (host_core_ready)
  );

  // Read tables as core owned until the synchronizers refill
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_sync_owned_0 (
    .clk(host_clk),
    .rst(host_rst),
    .d  (owned[0]),
    .q  (owned_seen[0])
  );

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_sync_owned_1 (
    .clk(host_clk),
    .rst(host_rst),
    .d  (owned[1]),
    .q  (owned_seen[1])
  );

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_acknowledge_0 (
    .clk(host_clk),
    .rst(host_rst),
    .d  (acknowledge[0]),
    .q  (acknowledge_seen[0])
  );

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_acknowledge_1 (
    .clk(host_clk),
    .rst(host_rst),
    .d  (acknowledge[1]),
    .q  (acknowledge_seen[1])
  );

  // Raise a request only while the core is ready
  assign request_rise[0] = commit_start && !commit_table && host_core_ready && !host_rst;
  assign request_rise[1] = commit_start && commit_table && host_core_ready && !host_rst;

  // Drop a request on acknowledge, withdraw it while the core is not ready
  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      request <= '0;
    end else begin
      request <= (request_rise | (request & ~acknowledge_seen)) & {2{host_core_ready}};
    end
  end

  // Load a table's held fields whenever a commit starts for it
  // The enable comes from registers alone: an asynchronously asserted host
  // reset reaches the request register and no held field, so a commit at
  // the reset edge lands whole or not at all. The core reads the fields
  // only after a request rises, and a commit starts only for a free table.
  assign held_load[0] = commit_start && !commit_table;
  assign held_load[1] = commit_start && commit_table;

  // Hold the committed fields for the core
  // These registers have no reset: the core never reads them before a load.
  always_ff @(posedge host_clk) begin
    for (int t = 0; t < 2; t++) begin
      if (held_load[t]) begin
        held_count[t] <= commit_count;
        held_chirps[t] <= commit_chirps;
        held_scaling[t] <= commit_scaling;
        held_shift[t] <= commit_shift;
      end
    end
  end

  // Report each table to the loader
  assign table_busy = request | acknowledge_seen;
  assign table_free = ~owned_seen & ~table_busy;

  // Synchronize requests into the core domain
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_request_0 (
    .clk(core_clk),
    .rst(core_rst),
    .d  (request[0]),
    .q  (request_seen[0])
  );

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_request_1 (
    .clk(core_clk),
    .rst(core_rst),
    .d  (request[1]),
    .q  (request_seen[1])
  );

  // Take a new request once, only while the core is ready
  assign capture[0] = request_seen[0] && !acknowledge[0] && core_ready;
  assign capture[1] = request_seen[1] && !acknowledge[1] && core_ready && !capture[0];
  assign capture_any = capture[0] || capture[1];
  assign capture_table = capture[1];

  // Follow each request with its acknowledge
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= '0;
    end else begin
      acknowledge <= request_seen & (acknowledge | capture);
    end
  end

  // Remember the scene offered in the previous cycle
  // The render registers scene_adopt and takes the fields at the same edge,
  // so the pulse refers to the scene that was pending one cycle earlier. A
  // newer commit taken at that edge stays pending.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      offered_pending <= 1'b0;
      offered_table <= 1'b0;
    end else begin
      offered_pending <= scene_pending;
      offered_table <= scene_table;
    end
  end

  // Adopt the offered scene at a frame boundary
  assign adopt_take = scene_adopt && offered_pending;
  assign active_valid_next = active_valid || adopt_take;
  assign active_table_next = adopt_take ? offered_table : active_table;
  assign pending_next = capture_any || (scene_pending && !(adopt_take && (scene_table == offered_table)));
  assign table_next = capture_any ? capture_table : scene_table;

  // Own the active and pending tables, and a replaced one for one more cycle
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      owned_next[t] = (active_valid_next && (active_table_next == t[0])) ||
                      (pending_next && (table_next == t[0])) ||
                      (scene_pending && (scene_table == t[0]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scene_pending <= 1'b0;
      scene_table <= 1'b0;
      active_valid <= 1'b0;
      active_table <= 1'b0;
      owned <= '0;
    end else begin
      scene_pending <= pending_next;
      scene_table <= table_next;
      active_valid <= active_valid_next;
      active_table <= active_table_next;
      owned <= owned_next;
    end
  end

  // Gate the scene fields
  clock_gate u_scene_gate (
    .clk        (core_clk),
    .enable     (capture_any || core_rst),
    .test_enable(scan_en),
    .gated_clk  (scene_clk)
  );

  // Take the held fields of the captured table
  always_ff @(posedge scene_clk) begin
    if (core_rst) begin
      scene_count <= '0;
      scene_chirps <= '0;
      scene_scaling <= '0;
      scene_shift <= '0;
    end else begin
      scene_count <= held_count[capture_table];
      scene_chirps <= held_chirps[capture_table];
      scene_scaling <= held_scaling[capture_table];
      scene_shift <= held_shift[capture_table];
    end
  end

  // Check that the host never writes a table the core owns
  always_ff @(posedge host_clk) begin
    if (!host_rst) begin
      assert (!(table_write[0] && owned[0]))
        else $error("host wrote table 0 while the core owns it");
      assert (!(table_write[1] && owned[1]))
        else $error("host wrote table 1 while the core owns it");
      assert ((request & held_load) == '0)
        else $error("held fields reloaded during a request");
    end
  end

  // Check that the core takes only a table it does not own
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert ((capture & owned) == '0)
        else $error("core took a request for a table it owns");
    end
  end

endmodule
