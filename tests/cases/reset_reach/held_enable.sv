// Reset-reach case that must fail: a register without a reset whose load
// enable holds the synchronized reset, as a commit's held fields would
module reset_reach_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       load,
  input  logic [3:0] d,
  output logic [3:0] q
);
  logic rst;
  reset_sync u_reset_sync (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst(rst));
  always_ff @(posedge clk) begin
    if (load && !rst) begin
      q <= d;
    end
  end
endmodule
