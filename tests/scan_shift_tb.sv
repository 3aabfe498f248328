// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Take the chain lengths, inversion and flop peeks written from the chain list
  `include "scan_chains.svh"

  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         host_tready;
  wire [127:0] dac_tdata;
  wire         dac_tvalid;
  wire         dac_tlast;
  wire  [1:0]  dac_tuser;

  // Hold the level's top (NERITE_DUT) in shift mode, with the resets released and the ports quiet
  `NERITE_DUT dut (
    .host_clk     (host_clk),
    .host_rst_n   (1'b1),
    .host_tdata   (64'd0),
    .host_tvalid  (1'b0),
    .host_tlast   (1'b0),
    .host_tready  (host_tready),
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .chirp_trigger(1'b0),
    .dac_tdata    (dac_tdata),
    .dac_tvalid   (dac_tvalid),
    .dac_tlast    (dac_tlast),
    .dac_tuser    (dac_tuser),
    .dac_tready   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int longest;
  int shifts;
  int peek_at;
  int errors [CHAINS];
  int misplaced [CHAINS];
  int failed;

  // Give bit t of a chain's pattern, 0 before the first
  function automatic logic pattern(int chain, int t);
    logic [31:0] x;
    if (t < 0) return 1'b0;
    x = t * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[0];
  endfunction

  // Compare one flop with the bit that should have reached it
  // Position 0 is the flop next to scan_in; each inverting stage flips the bit.
  function automatic void check_flop(int chain, int position, int shifted, logic value, string name);
    logic expected;
    expected = pattern(chain, shifted - 1 - position) ^ (INVERTING[chain] & ((position + 1) % 2 == 1));
    if (value !== expected) begin
      if (misplaced[chain] == 0) begin
        $display("chain %0d: flop %0d (%s) holds %b after %0d shifts, expected %b", chain, position, name, value, shifted, expected);
      end
      misplaced[chain]++;
    end
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      errors[chain] = 0;
      misplaced[chain] = 0;
    end
    shifts = 2 * longest + 16;
    peek_at = longest + 8;
    $display("Shifting %0d bits through %0d chains, longest %0d", shifts, CHAINS, longest);

    // Shift the patterns, one bit a chain per clock
    for (int edge_count = 0; edge_count < shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_count);
      end
      #5;
      core_clk = 1'b1;
      host_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      host_clk = 1'b0;

      // Compare each output with its input delayed by the chain's length
      for (int chain = 0; chain < CHAINS; chain++) begin
        int back;
        logic expected;
        back = edge_count + 1 - LENGTH[chain];
        if (back < 0) continue;
        expected = pattern(chain, back) ^ (INVERTING[chain] & (LENGTH[chain] % 2 == 1));
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain], edge_count + 1, expected);
          end
          errors[chain]++;
        end
      end

      // Read every flop once all chains are full
      if (edge_count + 1 == peek_at) begin
        $display("Reading %0d flops after %0d shifts", FLOPS, peek_at);
        check_flops(peek_at);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || misplaced[chain] != 0) begin
        failed++;
        $display("chain %0d: FAIL, %0d flops, %0d output errors, %0d flops out of place", chain, LENGTH[chain], errors[chain], misplaced[chain]);
      end else begin
        $display("chain %0d: pass, %0d flops", chain, LENGTH[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, FLOPS);
    end
    $finish;
  end

endmodule
