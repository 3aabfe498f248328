// Reset-reach case that must pass: the reset clears the register that it
// reaches, and the register without a reset loads on registered terms
module reset_reach_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       load,
  input  logic [3:0] d,
  output logic [3:0] q,
  output logic [3:0] p
);
  logic rst;
  logic load_reg;
  reset_sync u_reset_sync (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst(rst));
  always_ff @(posedge clk) begin
    if (rst) begin
      q <= '0;
      load_reg <= 1'b0;
    end else begin
      load_reg <= load;
      if (load) begin
        q <= d;
      end
    end
  end
  always_ff @(posedge clk) begin
    if (load_reg) begin
      p <= d;
    end
  end
endmodule
