// Reset-reach netlist case that must fail: two scan flops without a
// reset whose load enable holds the synchronized reset
module reset_reach_case (clk, rst_n, test_mode, scan_en, scan_in, load, d, q);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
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
  wire rst_inv;
  wire enable;
  wire enable_n;
  wire [1:0] next;
  wire [1:0] q_n;

  // Synchronize the reset, and hand it to the tester in test mode
  TIEHIx1_ASAP7_75t_L u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (.CLK(clk), .D(one), .QN(stage1_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (.CLK(clk), .D(stage1), .QN(stage2_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_rst_n_inv (.A(rst_n), .Y(rst_n_inv));
  INVx1_ASAP7_75t_L u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_L u_rst_mux (.A1(test_mode), .A2(rst_n_inv), .B1(test_mode_n), .B2(stage2_n), .Y(rst));

  // Load while not in reset
  INVx1_ASAP7_75t_L u_rst_inv (.A(rst), .Y(rst_inv));
  AND2x2_ASAP7_75t_L u_enable (.A(load), .B(rst_inv), .Y(enable));
  INVx1_ASAP7_75t_L u_enable_inv (.A(enable), .Y(enable_n));

  // Hold or load each bit
  AO22x1_ASAP7_75t_L u_next_0 (.A1(enable), .A2(d[0]), .B1(enable_n), .B2(q[0]), .Y(next[0]));
  SDFHx1_ASAP7_75t_L u_held_0 (.CLK(clk), .D(next[0]), .SE(scan_en), .SI(scan_in), .QN(q_n[0]));
  INVx1_ASAP7_75t_L u_q_inv_0 (.A(q_n[0]), .Y(q[0]));
  AO22x1_ASAP7_75t_L u_next_1 (.A1(enable), .A2(d[1]), .B1(enable_n), .B2(q[1]), .Y(next[1]));
  SDFHx1_ASAP7_75t_L u_held_1 (.CLK(clk), .D(next[1]), .SE(scan_en), .SI(q_n[0]), .QN(q_n[1]));
  INVx1_ASAP7_75t_L u_q_inv_1 (.A(q_n[1]), .Y(q[1]));
endmodule
