// Reset unknown-state testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
  logic         chirp_trigger = 1'b0;
  wire          host_tready;
  wire  [127:0] dac_tdata;
  wire          dac_tvalid;
  wire          dac_tlast;
  wire  [1:0]   dac_tuser;
  wire  [15:0]  scan_out;

  // Hold the level's top (NERITE_DUT) in functional mode with the ports quiet
  `NERITE_DUT dut (
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .host_tdata   (64'd0),
    .host_tvalid  (1'b0),
    .host_tlast   (1'b0),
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

  // Run both clocks at their functional periods
  always #0.4715 core_clk = !core_clk;
  always #1.28 host_clk = !host_clk;

  bit core_known = 1'b0;
  bit host_known = 1'b0;
  bit checking = 1'b0;
  int unknown = 0;
  int valid_cycles = 0;
  int ready_cycles = 0;
  string order;
  string phase;

  // Check the core's control outputs once the core has been reset
  always @(negedge core_clk) begin
    if (checking && core_known && ^{dac_tvalid, dac_tlast, dac_tuser} === 1'bx) begin
      if (unknown < 10) $display("%t %s: dac_tvalid %b dac_tlast %b dac_tuser %b", $realtime, phase, dac_tvalid, dac_tlast, dac_tuser);
      unknown++;
    end
    if (checking && dac_tvalid === 1'b1) valid_cycles++;
  end

  // Check host_tready once both domains have been reset, since it follows the core's state
  always @(negedge host_clk) begin
    if (checking && core_known && host_known && host_tready === 1'bx) begin
      if (unknown < 10) $display("%t %s: host_tready %b", $realtime, phase, host_tready);
      unknown++;
    end
    if (checking && host_tready === 1'b1) ready_cycles++;
  end

  // Reset one domain or both for 8 host cycles, then run past the bank clearing and one trigger
  task automatic apply_reset(input string which);
    if (which != "core" && which != "host" && which != "both") $fatal(1, "unknown reset '%s'", which);
    phase = {which, " reset"};
    $display("%t %s", $realtime, phase);
    checking = 1'b0;
    valid_cycles = 0;
    ready_cycles = 0;
    if (which != "host") core_rst_n = 1'b0;
    if (which != "core") host_rst_n = 1'b0;
    repeat (8) @(posedge host_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    if (which != "host") core_known = 1'b1;
    if (which != "core") host_known = 1'b1;
    checking = 1'b1;
    repeat (320) @(negedge core_clk);
    chirp_trigger = 1'b1;
    repeat (2) @(negedge core_clk);
    chirp_trigger = 1'b0;
    repeat (100) @(negedge core_clk);
    $display("%t %s: dac_tvalid high %0d cycles, host_tready high %0d cycles", $realtime, phase, valid_cycles, ready_cycles);
  endtask

  // Apply the resets in the order given, from all-unknown state
  initial begin
    $timeformat(-9, 1, " ns", 9);
    if (!$value$plusargs("order=%s", order)) order = "both,core,host";
    $display("Resets in order %s", order);
    #5;
    for (int start = 0; start < order.len(); ) begin
      int stop;
      stop = start;
      while (stop < order.len() && order[stop] != ",") stop++;
      apply_reset(order.substr(start, stop - 1));
      start = stop + 1;
    end
    if (unknown != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
