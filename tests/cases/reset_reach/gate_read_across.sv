// Reset-reach case that must fail: a register without a reset behind a
// clock gate that the reset opens, read by a register on another clock
module reset_reach_case (
  input  logic       clk,
  input  logic       other_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       load,
  input  logic [3:0] d,
  output logic [3:0] q
);
  logic       rst;
  logic       gated_clk;
  logic [3:0] held;
  reset_sync u_reset_sync (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst(rst));
  clock_gate u_gate (.clk(clk), .enable(load || rst), .test_enable(scan_en), .gated_clk(gated_clk));
  always_ff @(posedge gated_clk) begin
    held <= d;
  end
  always_ff @(posedge other_clk) begin
    q <= held;
  end
endmodule
