// Host stream receiver

module host_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] host_tdata,
  input  logic        host_tvalid,
  input  logic        host_tlast,
  output logic        host_tready,
  input  logic        core_ready,
  input  logic        table_available,
  input  logic        commit_busy,
  output logic        table_claim,
  output logic [63:0] word_data,
  output logic        target_write,
  output logic [5:0]  target_address,
  output logic        scene_commit,
  output logic [6:0]  scene_count,
  output logic        config_open,
  output logic        config_write,
  output logic        config_apply
);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_DISCARD,
    STATE_SCENE_WAIT,
    STATE_SCENE_BODY,
    STATE_COMMIT,
    STATE_CONFIG_BODY
  } state_t;

  state_t      state;
  state_t      state_next;
  state_t      drop_state;
  logic        ready;
  logic        ready_next;
  logic [2:0]  hold_count;
  logic        take;
  logic [5:0]  word_index;
  logic [5:0]  last_index;
  logic        word_last;
  logic        header_mark;
  logic [2:0]  header_type;
  logic [6:0]  header_count;
  logic        scene_header;
  logic        config_header;
  logic [3:0]  config_address;
  logic [15:0] config_value;
  logic        config_legal;
  logic        target_write_next;
  logic        scene_commit_next;
  logic        config_open_next;
  logic        config_write_next;
  logic        config_apply_next;
  logic        word_clk;

  // Gate ready with the reset at once
  assign host_tready = ready && core_ready && !rst;

  assign take = host_tvalid && host_tready;

  // Decode header fields
  assign header_mark = host_tdata[63];
  assign header_type = host_tdata[62:60];
  assign header_count = host_tdata[6:0];
  assign scene_header = (header_type == 3'd1) && (header_count <= 7'd64);
  assign config_header = (header_type == 3'd2) && (header_count >= 7'd1) && (header_count <= 7'd8);

  // Check configuration words
  assign config_address = host_tdata[51:48];
  assign config_value = host_tdata[15:0];

  always_comb begin
    case (config_address)
      4'd0:    config_legal = (config_value[15:11] == '0) && (config_value[10:0] != '0) && !(config_value[10] && (config_value[9:0] != '0));
      4'd1:    config_legal = (config_value[15:9] == '0);
      4'd2:    config_legal = (config_value[15:2] == '0);
      default: config_legal = 1'b0;
    endcase
  end

  assign word_last = (word_index == last_index);

  // Claim a table when one is free
  assign table_claim = (state == STATE_SCENE_WAIT) && table_available;

  // End a dropped packet here or at its tlast
  always_comb begin
    if (host_tlast) begin
      drop_state = STATE_HEADER;
    end else begin
      drop_state = STATE_DISCARD;
    end
  end

  // Step the packet parser
  always_comb begin
    state_next = state;
    target_write_next = 1'b0;
    scene_commit_next = 1'b0;
    config_open_next = 1'b0;
    config_write_next = 1'b0;
    config_apply_next = 1'b0;

    case (state)
      STATE_HEADER: begin
        if (take) begin
          if (!header_mark) begin
            state_next = drop_state;
          end else if (scene_header) begin
            if ((header_count == '0) == host_tlast) begin
              state_next = STATE_SCENE_WAIT;
            end else begin
              state_next = drop_state;
            end
          end else if (config_header && !host_tlast) begin
            state_next = STATE_CONFIG_BODY;
            config_open_next = 1'b1;
          end else begin
            state_next = drop_state;
          end
        end
      end

      STATE_DISCARD: begin
        if (take && host_tlast) begin
          state_next = STATE_HEADER;
        end
      end

      STATE_SCENE_WAIT: begin
        if ((scene_count == '0) && !core_ready) begin
          // A core reset discards a 0-target scene, which its header committed
          state_next = STATE_HEADER;
        end else if (table_available) begin
          if (scene_count == '0) begin
            state_next = STATE_COMMIT;
            scene_commit_next = 1'b1;
          end else begin
            state_next = STATE_SCENE_BODY;
          end
        end
      end

      STATE_SCENE_BODY: begin
        if (take) begin
          if (header_mark || (word_last != host_tlast)) begin
            state_next = drop_state;
          end else if (word_last) begin
            state_next = STATE_COMMIT;
            target_write_next = 1'b1;
            scene_commit_next = 1'b1;
          end else begin
            target_write_next = 1'b1;
          end
        end
      end

      STATE_COMMIT: begin
        if (!commit_busy) begin
          state_next = STATE_HEADER;
        end
      end

      STATE_CONFIG_BODY: begin
        if (take) begin
          if (header_mark || !config_legal || (word_last != host_tlast)) begin
            state_next = drop_state;
          end else if (word_last) begin
            state_next = STATE_HEADER;
            config_write_next = 1'b1;
            config_apply_next = 1'b1;
          end else begin
            config_write_next = 1'b1;
          end
        end
      end

      default: begin
        state_next = STATE_HEADER;
      end
    endcase
  end

  // Open the port only in states that take words
  always_comb begin
    case (state_next)
      STATE_HEADER:      ready_next = 1'b1;
      STATE_DISCARD:     ready_next = 1'b1;
      STATE_SCENE_BODY:  ready_next = 1'b1;
      STATE_CONFIG_BODY: ready_next = 1'b1;
      default:           ready_next = 1'b0;
    endcase
  end

  // Hold ready low after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 3'd4;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  // Register state and strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HEADER;
      ready <= 1'b0;
      target_write <= 1'b0;
      scene_commit <= 1'b0;
      config_open <= 1'b0;
      config_write <= 1'b0;
      config_apply <= 1'b0;
    end else begin
      state <= state_next;
      ready <= ready_next && (hold_count == '0);
      target_write <= target_write_next;
      scene_commit <= scene_commit_next;
      config_open <= config_open_next;
      config_write <= config_write_next;
      config_apply <= config_apply_next;
    end
  end

  // Count body words
  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
      last_index <= '0;
      scene_count <= '0;
      target_address <= '0;
    end else if (take) begin
      if (state == STATE_HEADER) begin
        word_index <= '0;
        last_index <= header_count[5:0] - 6'd1;
        scene_count <= header_count;
      end else begin
        word_index <= word_index + 6'd1;
      end
      target_address <= word_index;
    end
  end

  // Gate the word register
  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (take || rst),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  // Capture each word taken
  always_ff @(posedge word_clk) begin
    if (rst) begin
      word_data <= '0;
    end else begin
      word_data <= host_tdata;
    end
  end

endmodule
