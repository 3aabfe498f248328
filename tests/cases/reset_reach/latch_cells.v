// Reset-reach netlist case that must not run: a latch, which the check
// does not know, behind the synchronized reset
module reset_reach_case (clk, rst_n, test_mode, scan_en, d, q);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input d;
  output q;
  wire one;
  wire stage1;
  wire stage1_n;
  wire stage2_n;
  wire rst_n_inv;
  wire test_mode_n;
  wire rst;
  wire rst_inv;
  wire next;
  wire q_n;

  // Synchronize the reset, and hand it to the tester in test mode
  TIEHIx1_ASAP7_75t_L u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (.CLK(clk), .D(one), .QN(stage1_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (.CLK(clk), .D(stage1), .QN(stage2_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_rst_n_inv (.A(rst_n), .Y(rst_n_inv));
  INVx1_ASAP7_75t_L u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_L u_rst_mux (.A1(test_mode), .A2(rst_n_inv), .B1(test_mode_n), .B2(stage2_n), .Y(rst));
  INVx1_ASAP7_75t_L u_rst_inv (.A(rst), .Y(rst_inv));

  // Clear a flop, and latch its data
  AND2x2_ASAP7_75t_L u_next (.A(rst_inv), .B(d), .Y(next));
  DHLx1_ASAP7_75t_L u_latch (.CLK(clk), .D(next), .Q(q));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(next), .QN(q_n));
endmodule
