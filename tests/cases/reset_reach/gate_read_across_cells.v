// Reset-reach netlist case that must fail: flops without a reset behind a
// clock gate that the reset opens, read by flops on another clock
module reset_reach_case (clk, other_clk, rst_n, test_mode, scan_en, load, d, q);
  input clk;
  input other_clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input load;
  input [1:0] d;
  output [1:0] q;
  wire one;
  wire stage1;
  wire stage1_n;
  wire stage2_n;
  wire rst_n_inv;
  wire test_mode_n;
  wire rst;
  wire gate_enable;
  wire gated_clk;
  wire [1:0] held_n;
  wire [1:0] held;
  wire [1:0] q_n;

  // Synchronize the reset, and hand it to the tester in test mode
  TIEHIx1_ASAP7_75t_L u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (.CLK(clk), .D(one), .QN(stage1_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (.CLK(clk), .D(stage1), .QN(stage2_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_rst_n_inv (.A(rst_n), .Y(rst_n_inv));
  INVx1_ASAP7_75t_L u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_L u_rst_mux (.A1(test_mode), .A2(rst_n_inv), .B1(test_mode_n), .B2(stage2_n), .Y(rst));

  // Load behind a clock gate that the reset opens
  OR2x2_ASAP7_75t_L u_gate_enable (.A(load), .B(rst), .Y(gate_enable));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_held_0 (.CLK(gated_clk), .D(d[0]), .QN(held_n[0]));
  INVx1_ASAP7_75t_L u_held_inv_0 (.A(held_n[0]), .Y(held[0]));
  DFFHQNx1_ASAP7_75t_L u_held_1 (.CLK(gated_clk), .D(d[1]), .QN(held_n[1]));
  INVx1_ASAP7_75t_L u_held_inv_1 (.A(held_n[1]), .Y(held[1]));

  // Read on the other clock
  DFFHQNx1_ASAP7_75t_L u_q_0 (.CLK(other_clk), .D(held[0]), .QN(q_n[0]));
  INVx1_ASAP7_75t_L u_q_inv_0 (.A(q_n[0]), .Y(q[0]));
  DFFHQNx1_ASAP7_75t_L u_q_1 (.CLK(other_clk), .D(held[1]), .QN(q_n[1]));
  INVx1_ASAP7_75t_L u_q_inv_1 (.A(q_n[1]), .Y(q[1]));
endmodule
