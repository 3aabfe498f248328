// Nerite-RTS testbench

// Design under test and its channel count, from the bench defines
`ifndef NERITE_DUT
`define NERITE_DUT nerite_rts
`endif
`ifndef NERITE_CHANNELS
`define NERITE_CHANNELS 3
`endif

module nerite_rts_tb;

  // Times in ns
  timeunit 1ns;
  timeprecision 1ps;

  // Case file sizes
  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int MAX_CHIRPS = 1024;

  // Chirp shape; lanes at and above the built channels are always 0
  localparam int WORDS = 512;
  localparam int LANES = 4;
  localparam int BUILT_CHANNELS = `NERITE_CHANNELS;
  localparam logic [LANES-1:0] BUILT_LANES = LANES'((1 << BUILT_CHANNELS) - 1);
  localparam int CHIRP_PERIOD = 5427;
  localparam int RENDER_START = 4162;
  // The render's busy span with full 64-target scenes on every channel ends
  // here; from RENDER_START to it the render, the transform's last stage and
  // the streamer all run, the highest-power window of the chirp.
  localparam int RENDER_END = 4431;
  // The first 269 cycles of the transform's stage 5, the same length as the
  // render window: at four channels the lanes draw most here, and this is
  // the highest-power window of the chirp (runs/window_power.rst).
  localparam int STAGE5_START = 2602;
  localparam int STAGE5_END = 2871;

  // Host clock and drive timing
  localparam real HOST_PERIOD_NS = 2.56;
  localparam real DRIVE_DELAY_NS = 0.1;

  // The host side sees a core reset at the second host edge after the
  // reset's first core edge, the last edge that can still take a word, and
  // host_tready is low from the next one (Nerite-RTS interface, Resets)
  localparam int CORE_RESET_SEEN_EDGES = 2;
  localparam int CLEARING_CYCLES = 256;

  // Report limits
  localparam int SHOW_DIFFERENCES = 4;
  localparam longint NEVER = -64'sd1000000;

  // Stimulus opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HOST_WORD = 8'h01;
  localparam logic [7:0] OP_HOST_RESET = 8'h02;
  localparam logic [7:0] OP_TRIGGER = 8'h10;
  localparam logic [7:0] OP_CORE_RESET = 8'h11;
  localparam logic [7:0] OP_READY = 8'h12;

  // Expected record kinds
  localparam logic [7:0] RECORD_HEADER = 8'hC0;
  localparam logic [7:0] RECORD_END = 8'hE0;

  // Ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SLOW = 3;

  // Ports; both resets start high so that the time-0 reset is a falling edge
  // that asynchronous reset flops see even from a random start
  logic         host_clk = 1'b0;
  logic         host_rst_n = 1'b1;
  logic [63:0]  host_tdata = '0;
  logic         host_tvalid = 1'b0;
  logic         host_tlast = 1'b0;
  logic         host_tready;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         chirp_trigger = 1'b0;
  logic [127:0] dac_tdata;
  logic         dac_tvalid;
  logic         dac_tlast;
  logic [1:0]   dac_tuser;
  logic         dac_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
    .dac_tready   (dac_tready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Case files
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] expected [EXPECTED_DEPTH];
  string        test_name;
  string        case_folder;
  real          core_period_ns;
  bit           setup_done = 1'b0;
  bit           failed = 1'b0;
  bit           finished = 1'b0;

  // Stimulus records by group
  int host_word_list [$];
  int host_reset_list [$];
  int trigger_list [$];
  int core_reset_list [$];
  int ready_list [$];

  // Expected chirps
  int          chirp_count;
  int          chirp_record [MAX_CHIRPS];
  longint      chirp_time [MAX_CHIRPS];
  logic [23:0] chirp_flags [MAX_CHIRPS];

  // Results per chirp
  int     delivered [MAX_CHIRPS];
  longint first_transfer [MAX_CHIRPS];
  bit     chirp_paced_ok [MAX_CHIRPS];

  // Run length in core edges
  longint end_edge;
  longint last_edge;

  // Edge counters: index of the last rising edge
  longint core_edge = -1;
  longint host_edge = -1;

  // Host driver state
  int  host_word_pointer = 0;
  int  host_reset_pointer = 0;
  bit  host_word_taken = 1'b0;
  int  host_words_taken = 0;
  longint host_quiet_first = NEVER;
  longint host_quiet_last = NEVER;
  longint host_checks_from = 64'sh7fffffffffffffff;

  // Core driver state
  int  trigger_pointer = 0;
  int  core_reset_pointer = 0;
  int  ready_pointer = 0;
  int  ready_mode = READY_HIGH;
  int  ready_interval = 1;
  longint ready_start = 0;
  logic [31:0] ready_state = 32'd1;
  bit  core_reset_pulse = 1'b0;
  longint core_checks_from = 64'sh7fffffffffffffff;

  // Core reset as seen by the host side
  longint core_reset_seen_edge = 64'sh7fffffffffffffff;
  real    core_reset_release_ns = -1.0e9;

  // DAC port history
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic [127:0] previous_data;
  logic         previous_last;
  logic [1:0]   previous_user;

  // Chirp scheduler
  int     chirp = 0;
  int     word = 0;
  longint last_transfer = NEVER;
  int     paced_latency = -1;
  int     paced_chirps = 0;
  int     transfers = 0;

  // Lanes with data in the case, and nonzero words by lane at the port
  logic [LANES-1:0] case_lanes = '0;
  int               lane_words [LANES];

  // Differences per candidate
  int           difference_count [2];
  int           difference_word [2][SHOW_DIFFERENCES];
  logic [127:0] difference_got [2][SHOW_DIFFERENCES];
  logic [127:0] difference_expected [2][SHOW_DIFFERENCES];
  logic [1:0]   difference_user [2][SHOW_DIFFERENCES];

  // Record fields
  function automatic logic [7:0] opcode_of(logic [127:0] record);
    return record[127:120];
  endfunction

  function automatic longint time_of(logic [127:0] record);
    return longint'(record[119:88]);
  endfunction

  function automatic longint argument_of(logic [127:0] record);
    return longint'(record[87:64]);
  endfunction

  // Later and earlier of two edges
  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint earlier(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // Slot of word n within its chirp
  function automatic longint slot(longint trigger_edge, int n);
    return trigger_edge + 3 + (53 * n) / 5;
  endfunction

  // Edge times in ns
  function automatic real core_rise_ns(longint n);
    return (real'(n) + 0.5) * core_period_ns;
  endfunction

  function automatic real host_rise_ns(longint n);
    return (real'(n) + 0.5) * HOST_PERIOD_NS;
  endfunction

  // First host edge after a time in ns
  function automatic longint host_edge_after_ns(real ns);
    longint n;
    n = longint'($floor(ns / HOST_PERIOD_NS - 0.5)) + 1;
    return (n < 0) ? 0 : n;
  endfunction

  // Lanes of a DAC word that are not zero
  function automatic logic [LANES-1:0] lanes_of(logic [127:0] value);
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = value[32 * lane +: 32] != '0;
    end
    return lanes;
  endfunction

  // Stop on the first failure
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", message);
      $display("BENCH FAIL test=%s at core edge %0d host edge %0d", test_name, core_edge + 1, host_edge + 1);
      $finish;
    end
  endtask

  // Read plusargs and case files
  initial begin : setup
    int handle;
    int index;
    longint last_core;
    longint last_host;
    longint host_in_core;
    longint end_record_edge;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end

    // Take the cases made for the built channel count
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = (BUILT_CHANNELS == 3) ? "tests/cases" : $sformatf("tests/cases/channels%0d", BUILT_CHANNELS);
    end
    $display("BENCH test=%s dut=%s channels=%0d period_ns=%0.4f cases=%s",
             test_name, `"`NERITE_DUT`", BUILT_CHANNELS, core_period_ns, case_folder);
    if (BUILT_CHANNELS < 1 || BUILT_CHANNELS > LANES) begin
      fail($sformatf("NERITE_CHANNELS is %0d; the DAC word has lanes for 1 to %0d", BUILT_CHANNELS, LANES));
    end

    // Check that both files exist before reading them
    handle = $fopen({case_folder, "/", test_name, "/stimulus.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", case_folder, "/", test_name, "/stimulus.hex"});
    end else begin
      $fclose(handle);
    end
    handle = $fopen({case_folder, "/", test_name, "/expected.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", case_folder, "/", test_name, "/expected.hex"});
    end else begin
      $fclose(handle);
    end

    // Clear both arrays so that a missing end record reads as zero
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected[i] = '0;
    end
    if (!failed) begin
      $readmemh({case_folder, "/", test_name, "/stimulus.hex"}, stimulus);
      $readmemh({case_folder, "/", test_name, "/expected.hex"}, expected);
    end

    // Sort stimulus records into groups
    last_core = 0;
    last_host = 0;
    index = 0;
    while (!failed && index < STIMULUS_DEPTH && opcode_of(stimulus[index]) != OP_END) begin
      case (opcode_of(stimulus[index]))
        OP_HOST_WORD: begin
          host_word_list.push_back(index);
          last_host = later(last_host, time_of(stimulus[index]));
        end
        OP_HOST_RESET: begin
          host_reset_list.push_back(index);
          last_host = later(last_host, time_of(stimulus[index]) + argument_of(stimulus[index]));
        end
        OP_TRIGGER, OP_CORE_RESET: begin
          if (opcode_of(stimulus[index]) == OP_TRIGGER) begin
            trigger_list.push_back(index);
          end else begin
            core_reset_list.push_back(index);
          end
          last_core = later(last_core, time_of(stimulus[index]) + argument_of(stimulus[index]));
        end
        OP_READY: begin
          ready_list.push_back(index);
          last_core = later(last_core, time_of(stimulus[index]));
        end
        default: begin
          fail($sformatf("stimulus record %0d has unknown opcode %02h", index, opcode_of(stimulus[index])));
        end
      endcase
      index++;
    end
    if (!failed && index == STIMULUS_DEPTH) begin
      fail("stimulus has no end record");
    end
    end_record_edge = failed ? 0 : time_of(stimulus[index]);

    // Find the chirp headers
    chirp_count = 0;
    index = 0;
    while (!failed && index < EXPECTED_DEPTH && opcode_of(expected[index]) != RECORD_END) begin
      if (opcode_of(expected[index]) != RECORD_HEADER) begin
        fail($sformatf("expected record %0d is not a chirp header: %032h", index, expected[index]));
      end else if (chirp_count == MAX_CHIRPS) begin
        fail("expected holds too many chirps");
      end else begin
        chirp_record[chirp_count] = index;
        chirp_time[chirp_count] = time_of(expected[index]);
        chirp_flags[chirp_count] = expected[index][87:64];
        if (expected[index][71:68] != 4'd1 && expected[index][71:68] != 4'd2) begin
          fail($sformatf("chirp %0d has %0d candidates", chirp_count, expected[index][71:68]));
        end
        if (chirp_count > 0 && chirp_time[chirp_count] <= chirp_time[chirp_count - 1]) begin
          fail($sformatf("chirp %0d is not in trigger order", chirp_count));
        end
        for (int i = 1; i <= WORDS * int'(expected[index][71:68]) && index + i < EXPECTED_DEPTH; i++) begin
          case_lanes |= lanes_of(expected[index + i]);
        end
        index += 1 + WORDS * int'(expected[index][71:68]);
        chirp_count++;
      end
    end
    if (!failed && index >= EXPECTED_DEPTH) begin
      fail("expected has no end record");
    end

    // Check that the case was made for the built channel count
    if (!failed && case_lanes != BUILT_LANES) begin
      fail($sformatf("%s/%s has data in lanes %b, but a build of %0d channels needs data in lanes %b exactly",
                     case_folder, test_name, case_lanes, BUILT_CHANNELS, BUILT_LANES));
    end

    // Run until the last event or chirp has had a whole period
    host_in_core = longint'(host_rise_ns(last_host) / core_period_ns) + 1;
    end_edge = later(last_core, host_in_core);
    end_edge = later(end_edge, (chirp_count > 0) ? chirp_time[chirp_count - 1] : 0);
    end_edge = later(end_edge + CHIRP_PERIOD + 64, end_record_edge);
    last_edge = end_edge + 2 * CHIRP_PERIOD;
    $display("BENCH case: %0d host words, %0d host resets, %0d triggers, %0d core resets, %0d ready changes, %0d chirps, %0d core edges",
             host_word_list.size(), host_reset_list.size(), trigger_list.size(), core_reset_list.size(),
             ready_list.size(), chirp_count, end_edge);

    // Apply the records of time 0
    for (int n = 0; n < MAX_CHIRPS; n++) begin
      delivered[n] = 0;
      first_transfer[n] = NEVER;
      chirp_paced_ok[n] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane] = 0;
    end
    difference_count[0] = 0;
    difference_count[1] = 0;
    drive_host(-1);
    drive_core(-1);
    setup_done = !failed;
  end

  // Stop a run that hangs
  initial begin : watchdog
    wait (setup_done);
    #(core_rise_ns(last_edge + 64));
    fail($sformatf("watchdog: run not finished by core edge %0d", last_edge + 64));
  end

  // Core clock, drive after each edge, sample before the next
  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_rise_ns(core_edge + 1) - $realtime);
      core_clk = 1'b1;
      core_edge++;
      #(DRIVE_DELAY_NS);
      drive_core(core_edge);
      #(core_rise_ns(core_edge) + core_period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
      sample_core(core_edge + 1);
    end
  end

  // Host clock, drive after each edge, sample before the next
  initial begin : host_clock
    wait (setup_done);
    forever begin
      #(host_rise_ns(host_edge + 1) - $realtime);
      host_clk = 1'b1;
      host_edge++;
      #(DRIVE_DELAY_NS);
      drive_host(host_edge);
      #(host_rise_ns(host_edge) + HOST_PERIOD_NS / 2.0 - $realtime);
      host_clk = 1'b0;
      sample_host(host_edge + 1);
    end
  end

  // Drive host words and host resets after host edge k
  task automatic drive_host(longint k);
    logic [127:0] record;

    // Host reset
    if (host_reset_pointer < host_reset_list.size()) begin
      record = stimulus[host_reset_list[host_reset_pointer]];
      if (k == time_of(record) - 1) begin
        host_rst_n = 1'b0;
      end
      if (k == time_of(record) - 1 + argument_of(record)) begin
        host_rst_n = 1'b1;
        host_quiet_first = k + 1;
        host_quiet_last = k + 4;
        host_checks_from = earlier(host_checks_from, k + 4);
        host_reset_pointer++;
      end
    end

    // Host words, in file order, each held until taken
    if (host_word_taken) begin
      host_word_pointer++;
      host_word_taken = 1'b0;
    end
    if (host_word_pointer < host_word_list.size()
        && time_of(stimulus[host_word_list[host_word_pointer]]) - 1 <= k) begin
      record = stimulus[host_word_list[host_word_pointer]];
      host_tvalid = 1'b1;
      host_tdata = record[63:0];
      host_tlast = record[64];
    end else begin
      host_tvalid = 1'b0;
      host_tlast = 1'b0;
    end
  endtask

  // Drive triggers, core resets and DAC ready after core edge e
  task automatic drive_core(longint e);
    logic [127:0] record;
    longint offset;

    // Trigger
    if (trigger_pointer < trigger_list.size()) begin
      record = stimulus[trigger_list[trigger_pointer]];
      if (e == time_of(record) - 1 + argument_of(record) && e >= time_of(record) - 1) begin
        chirp_trigger = 1'b0;
        trigger_pointer++;
      end else if (e == time_of(record) - 1) begin
        chirp_trigger = 1'b1;
      end
    end

    // Core reset
    if (core_reset_pointer < core_reset_list.size()) begin
      record = stimulus[core_reset_list[core_reset_pointer]];
      if (e == time_of(record) - 1) begin
        core_rst_n = 1'b0;
        core_reset_pulse = 1'b1;
        core_reset_seen_edge = host_edge_after_ns(core_rise_ns(e + 1)) + CORE_RESET_SEEN_EDGES - 1;
        core_reset_release_ns = 1.0e18;
      end
      if (e == time_of(record) - 1 + argument_of(record)) begin
        core_rst_n = 1'b1;
        core_reset_release_ns = $realtime;
        core_checks_from = earlier(core_checks_from, e + 4);
        core_reset_pointer++;
      end
    end

    // Ready mode change, first applied at edge time
    if (ready_pointer < ready_list.size()) begin
      record = stimulus[ready_list[ready_pointer]];
      if (e == time_of(record) - 1) begin
        ready_mode = int'(record[71:64]);
        ready_interval = int'(record[79:72]);
        ready_start = time_of(record);
        ready_state = (record[31:0] == 32'd0) ? 32'd1 : record[31:0];
        ready_pointer++;
      end
    end

    // Ready for edge e + 1
    case (ready_mode)
      READY_HIGH: dac_tready = 1'b1;
      READY_LOW: dac_tready = 1'b0;
      READY_RANDOM: begin
        // Step xorshift32 once a cycle and use its low bit
        ready_state ^= ready_state << 13;
        ready_state ^= ready_state >> 17;
        ready_state ^= ready_state << 5;
        dac_tready = ready_state[0];
      end
      READY_SLOW: begin
        offset = e + 1 - ready_start;
        dac_tready = (ready_interval <= 1) || (offset % longint'(ready_interval) == 0);
      end
      default: begin
        fail($sformatf("unknown ready mode %0d", ready_mode));
      end
    endcase
  endtask

  // Check the host port as sampled at host edge k
  task automatic sample_host(longint k);
    real edge_ns;

    if (failed || finished) return;
    edge_ns = host_rise_ns(k);

    // Host reset holds ready low at once
    if (!host_rst_n && host_tready !== 1'b0) begin
      fail($sformatf("host_tready is %b at host edge %0d while host_rst_n is low", host_tready, k));
    end

    // Ready stays low for 4 cycles after the host reset ends
    if (k >= host_quiet_first && k <= host_quiet_last && host_tready !== 1'b0) begin
      fail($sformatf("host_tready is %b at host edge %0d, %0d cycles after the host reset ended",
                     host_tready, k, k - host_quiet_first + 1));
    end

    // Core reset and clearing hold ready low, seen through a synchronizer
    if (k > core_reset_seen_edge
        && edge_ns <= core_reset_release_ns + CLEARING_CYCLES * core_period_ns
        && host_tready !== 1'b0) begin
      fail($sformatf("host_tready is %b at host edge %0d during core reset or clearing", host_tready, k));
    end

    // No unknown ready after reset
    if (k >= host_checks_from && $isunknown(host_tready)) begin
      fail($sformatf("host_tready is unknown at host edge %0d", k));
    end

    // Count a transfer
    host_word_taken = host_tvalid && host_tready === 1'b1 && host_rst_n;
    if (host_word_taken) begin
      host_words_taken++;
    end
  endtask

  // Check the DAC port as sampled at core edge e
  task automatic sample_core(longint e);
    bit in_reset;
    longint next_slot;
    bit expect_valid;

    if (failed || finished) return;
    in_reset = !core_rst_n || core_reset_pulse;
    core_reset_pulse = 1'b0;

    // No unknown control or data after reset
    if (e >= core_checks_from) begin
      if ($isunknown(dac_tvalid) || $isunknown(dac_tlast) || $isunknown(dac_tuser) || $isunknown(dac_tdata)) begin
        fail($sformatf("unknown DAC output at core edge %0d: valid %b last %b user %b data %032h",
                       e, dac_tvalid, dac_tlast, dac_tuser, dac_tdata));
      end
    end

    // Core reset drops valid at once and cuts the chirp on the port
    if (in_reset) begin
      if (dac_tvalid !== 1'b0) begin
        fail($sformatf("dac_tvalid is %b at core edge %0d during core reset", dac_tvalid, e));
      end
      if (chirp < chirp_count && word > 0) begin
        finish_chirp("core reset");
      end else if (chirp < chirp_count && chirp_time[chirp] < e) begin
        fail($sformatf("chirp %0d (T %0d) is listed, but a core reset at edge %0d came before its first word",
                       chirp, chirp_time[chirp], e));
      end
      last_transfer = NEVER;
      previous_valid = 1'b0;
      previous_data = dac_tdata;
      previous_last = dac_tlast;
      previous_user = dac_tuser;
      return;
    end

    // Hold valid, data and sideband until the transfer
    if (previous_valid === 1'b1 && previous_ready !== 1'b1) begin
      if (dac_tvalid !== 1'b1) begin
        fail($sformatf("dac_tvalid fell at core edge %0d before its word was taken", e));
      end else if (dac_tdata !== previous_data || dac_tlast !== previous_last || dac_tuser !== previous_user) begin
        fail($sformatf("DAC word changed at core edge %0d before it was taken: %032h last %b user %b, was %032h last %b user %b",
                       e, dac_tdata, dac_tlast, dac_tuser, previous_data, previous_last, previous_user));
      end
    end

    // Keep the last word and its sideband on the port between words
    if (e >= core_checks_from && dac_tvalid === 1'b0
        && (dac_tdata !== previous_data || dac_tlast !== previous_last || dac_tuser !== previous_user)) begin
      fail($sformatf("DAC word changed at core edge %0d while dac_tvalid is low: %032h last %b user %b, was %032h last %b user %b",
                     e, dac_tdata, dac_tlast, dac_tuser, previous_data, previous_last, previous_user));
    end

    // Remember this edge's port
    previous_valid = dac_tvalid;
    previous_ready = dac_tready;
    previous_data = dac_tdata;
    previous_last = dac_tlast;
    previous_user = dac_tuser;
    if (failed) return;

    // Move on past a chirp that the next launch cuts
    while (chirp + 1 < chirp_count) begin
      next_slot = later(slot(chirp_time[chirp], word), last_transfer);
      if (next_slot < chirp_time[chirp + 1] + 3) begin
        break;
      end
      if (word == 0) begin
        fail($sformatf("chirp %0d (T %0d) is listed, but chirp %0d (T %0d) cuts it before its first word",
                       chirp, chirp_time[chirp], chirp + 1, chirp_time[chirp + 1]));
        return;
      end
      finish_chirp("next trigger");
      if (failed) return;
    end

    // Word of the current chirp is on the port from the edge after its slot
    expect_valid = 1'b0;
    next_slot = 0;
    if (chirp < chirp_count) begin
      next_slot = later(slot(chirp_time[chirp], word), last_transfer);
      expect_valid = e > next_slot;
    end
    if (dac_tvalid !== expect_valid) begin
      if (chirp >= chirp_count) begin
        fail($sformatf("DAC word offered at core edge %0d after the last expected chirp (%0d chirps): data %032h user %b last %b",
                       e, chirp_count, dac_tdata, dac_tuser, dac_tlast));
      end else if (expect_valid) begin
        fail($sformatf("chirp %0d (T %0d) word %0d is not on the port at core edge %0d; it is due after edge %0d",
                       chirp, chirp_time[chirp], word, e, next_slot));
      end else begin
        fail($sformatf("chirp %0d (T %0d) word %0d is on the port at core edge %0d, before its slot ends at edge %0d",
                       chirp, chirp_time[chirp], word, e, next_slot));
      end
      return;
    end

    // Check a transfer
    if (expect_valid && dac_tready) begin
      check_word(e);
      if (failed) return;
      last_transfer = e;
      transfers++;
      word++;
      if (word == WORDS) begin
        finish_chirp("complete");
      end
    end

    // End the run
    if (e >= end_edge && (chirp >= chirp_count || e >= last_edge)) begin
      finish_run(e);
    end
  endtask

  // Compare one DAC word with the candidates of the current chirp
  task automatic check_word(longint e);
    logic [23:0]  flags;
    int           candidates;
    logic [127:0] wanted;
    logic [1:0]   wanted_user;
    longint       paced_edge;

    flags = chirp_flags[chirp];
    candidates = int'(flags[7:4]);

    // Chirp start and last markers
    if (dac_tuser[0] !== (word == 0)) begin
      fail($sformatf("chirp %0d word %0d at core edge %0d has dac_tuser[0] = %b", chirp, word, e, dac_tuser[0]));
      return;
    end
    if (dac_tlast !== (word == WORDS - 1)) begin
      fail($sformatf("chirp %0d word %0d at core edge %0d has dac_tlast = %b", chirp, word, e, dac_tlast));
      return;
    end

    // Lanes at and above the built channels carry 0
    if ((lanes_of(dac_tdata) & ~BUILT_LANES) != '0) begin
      fail($sformatf("chirp %0d word %0d at core edge %0d has a nonzero lane at or above channel %0d: %032h",
                     chirp, word, e, BUILT_CHANNELS, dac_tdata));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane] += int'(lanes_of(dac_tdata)[lane]);
    end

    // Exact schedule of a paced chirp
    if (word == 0) begin
      first_transfer[chirp] = e;
    end
    if (flags[1]) begin
      paced_edge = chirp_time[chirp] + 4 + (53 * word) / 5;
      if (e != paced_edge) begin
        fail($sformatf("paced chirp %0d (T %0d) word %0d transferred at core edge %0d, not at %0d",
                       chirp, chirp_time[chirp], word, e, paced_edge));
        return;
      end
    end

    // Data and frame marker against each candidate
    for (int c = 0; c < candidates; c++) begin
      wanted = expected[chirp_record[chirp] + 1 + c * WORDS + word];
      wanted_user = 2'b00;
      if (word == 0) begin
        wanted_user = {(c == 0) ? flags[0] : flags[3], 1'b1};
      end
      if (dac_tdata !== wanted || dac_tuser[1] !== wanted_user[1]) begin
        if (difference_count[c] < SHOW_DIFFERENCES) begin
          difference_word[c][difference_count[c]] = word;
          difference_got[c][difference_count[c]] = dac_tdata;
          difference_expected[c][difference_count[c]] = wanted;
          difference_user[c][difference_count[c]] = dac_tuser;
        end
        difference_count[c]++;
      end
    end

    // Give up once every candidate has enough differences to show
    if (difference_count[0] >= SHOW_DIFFERENCES && (candidates == 1 || difference_count[1] >= SHOW_DIFFERENCES)) begin
      report_differences();
    end
  endtask

  // Print the first differing words and fail
  task automatic report_differences();
    int candidates;

    candidates = int'(chirp_flags[chirp][7:4]);
    for (int c = 0; c < candidates; c++) begin
      for (int i = 0; i < difference_count[c] && i < SHOW_DIFFERENCES; i++) begin
        $display("  chirp %0d candidate %0d word %0d: got %032h user %b, expected %032h marker %b, lanes differing %b",
                 chirp, c, difference_word[c][i], difference_got[c][i], difference_user[c][i],
                 difference_expected[c][i], (c == 0) ? chirp_flags[chirp][0] : chirp_flags[chirp][3],
                 lanes_of(difference_got[c][i] ^ difference_expected[c][i]));
      end
    end
    fail($sformatf("chirp %0d (T %0d) does not match: %0d differing words against candidate 0%s",
                   chirp, chirp_time[chirp], difference_count[0],
                   (candidates == 2) ? $sformatf(", %0d against candidate 1", difference_count[1]) : ""));
  endtask

  // Close the current chirp and print its line
  task automatic finish_chirp(string how);
    logic [23:0] flags;
    int          latency;
    int          matched;
    string       pacing;
    string       ending;

    flags = chirp_flags[chirp];
    delivered[chirp] = word;

    // A cut chirp needs truncation allowed
    if (word < WORDS && !flags[2]) begin
      fail($sformatf("chirp %0d (T %0d) ended after %0d words (%s), but truncation is not allowed",
                     chirp, chirp_time[chirp], word, how));
      return;
    end

    // Some candidate matches every delivered word
    matched = -1;
    for (int c = int'(flags[7:4]) - 1; c >= 0; c--) begin
      if (difference_count[c] == 0) begin
        matched = c;
      end
    end
    if (matched < 0) begin
      report_differences();
      return;
    end

    // Latency of a paced chirp is the same every time
    latency = int'(first_transfer[chirp] - chirp_time[chirp]);
    if (flags[1]) begin
      if (paced_latency >= 0 && latency != paced_latency) begin
        fail($sformatf("paced chirp %0d has trigger latency %0d, earlier paced chirps %0d", chirp, latency, paced_latency));
        return;
      end
      paced_latency = latency;
      paced_chirps++;
      chirp_paced_ok[chirp] = (word == WORDS);
    end
    pacing = "held";
    if (flags[1]) begin
      pacing = "paced";
    end
    ending = "";
    if (word < WORDS) begin
      ending = {" cut by ", how};
    end
    $display("chirp %0d T %0d words %0d latency %0d %s%s candidate %0d marker %b: pass",
             chirp, chirp_time[chirp], word, latency, pacing, ending, matched, (matched == 0) ? flags[0] : flags[3]);

    // Next chirp
    chirp++;
    word = 0;
    difference_count[0] = 0;
    difference_count[1] = 0;
  endtask

  // Final checks, figures and verdict
  task automatic finish_run(longint e);
    int first;
    int last;
    int best_first;
    int best_last;
    int middle;
    real window_us;
    real msps;

    // The chirp still on the port at the end
    if (chirp < chirp_count && word > 0) begin
      finish_chirp("end of run");
      if (failed) return;
    end
    if (chirp < chirp_count) begin
      fail($sformatf("%0d of %0d expected chirps never arrived; the first missing is chirp %0d (T %0d)",
                     chirp_count - chirp, chirp_count, chirp, chirp_time[chirp]));
      return;
    end
    finished = 1'b1;
    $display("BENCH summary: %0d chirps, %0d DAC words, %0d paced chirps, %0d of %0d host words taken, %0d core edges",
             chirp_count, transfers, paced_chirps, host_words_taken, host_word_list.size(), e);
    $display("BENCH lanes: nonzero words %0d %0d %0d %0d in lanes 0 to 3",
             lane_words[0], lane_words[1], lane_words[2], lane_words[3]);

    // Trigger latency of the paced chirps
    if (paced_chirps > 0) begin
      $display("FIGURE trigger_latency_cycles %0d", paced_latency);
    end

    // Sustained window: the longest run of whole paced chirp periods
    if (test_name == "workload") begin
      best_first = -1;
      best_last = -2;
      first = 0;
      while (first + 1 < chirp_count) begin
        last = first - 1;
        while (last + 2 < chirp_count && chirp_paced_ok[last + 1]) begin
          last++;
        end
        if (last - first > best_last - best_first) begin
          best_first = first;
          best_last = last;
        end
        first = (last >= first) ? last + 1 : first + 1;
      end
      if (best_first < 0) begin
        fail("workload has no whole paced chirp period to measure");
        return;
      end
      window_us = real'(chirp_time[best_last + 1] - chirp_time[best_first]) * core_period_ns / 1000.0;
      msps = real'(WORDS * (best_last - best_first + 1)) / window_us;
      middle = (best_first + best_last) / 2;
      $display("BENCH sustained window: chirps %0d to %0d, %0.3f us", best_first, best_last, window_us);
      $display("FIGURE dac_msps %0.3f", msps);
      $display("FIGURE peak_start_ns %0.3f", core_rise_ns(chirp_time[middle] + RENDER_START));
      $display("FIGURE peak_end_ns %0.3f", core_rise_ns(chirp_time[middle] + RENDER_END));
      $display("FIGURE stage5_start_ns %0.3f", core_rise_ns(chirp_time[middle] + STAGE5_START));
      $display("FIGURE stage5_end_ns %0.3f", core_rise_ns(chirp_time[middle] + STAGE5_END));
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
