// Nerite-RTS four-channel top

module nerite_rts4 (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic [63:0]  host_tdata,
  input  logic         host_tvalid,
  input  logic         host_tlast,
  output logic         host_tready,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         chirp_trigger,
  output logic [127:0] dac_tdata,
  output logic         dac_tvalid,
  output logic         dac_tlast,
  output logic [1:0]   dac_tuser,
  input  logic         dac_tready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  nerite_rts #(
    .CHANNELS(4)
  ) u_core (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_tdata    (host_tdata),
    .host_tvalid   (host_tvalid),
    .host_tlast    (host_tlast),
    .host_tready   (host_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .chirp_trigger (chirp_trigger),
    .dac_tdata     (dac_tdata),
    .dac_tvalid    (dac_tvalid),
    .dac_tlast     (dac_tlast),
    .dac_tuser     (dac_tuser),
    .dac_tready    (dac_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
