// Reset-reach netlist case that must pass: the reset clears the scan flops
// that it reaches, a flop without a reset loads on a registered enable, and
// flops without a reset behind a clock gate that the reset opens are read
// on the reset's own clock
module reset_reach_case (clk, rst_n, test_mode, scan_en, scan_in, load, d, q, p, h);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  input load;
  input [1:0] d;
  output [1:0] q;
  output p;
  output [1:0] h;
  wire one;
  wire stage1;
  wire stage1_n;
  wire stage2_n;
  wire rst_n_inv;
  wire test_mode_n;
  wire rst;
  wire rst_inv;
  wire load_n;
  wire [1:0] kept;
  wire [1:0] next;
  wire [1:0] q_n;
  wire load_next;
  wire load_reg;
  wire load_reg_n;
  wire load_reg_inv;
  wire p_next;
  wire p_n;
  wire clk_inv;
  wire clk_tree;
  wire gate_enable;
  wire gated_clk;
  wire gated_clk_inv;
  wire gated_clk_tree;
  wire [1:0] h_n;

  // Synchronize the reset, and hand it to the tester in test mode
  TIEHIx1_ASAP7_75t_L u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (.CLK(clk), .D(one), .QN(stage1_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (.CLK(clk), .D(stage1), .QN(stage2_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_rst_n_inv (.A(rst_n), .Y(rst_n_inv));
  INVx1_ASAP7_75t_L u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_L u_rst_mux (.A1(test_mode), .A2(rst_n_inv), .B1(test_mode_n), .B2(stage2_n), .Y(rst));
  INVx1_ASAP7_75t_L u_rst_inv (.A(rst), .Y(rst_inv));

  // Clear or load each bit of q
  INVx1_ASAP7_75t_L u_load_inv (.A(load), .Y(load_n));
  AO22x1_ASAP7_75t_L u_kept_0 (.A1(load), .A2(d[0]), .B1(load_n), .B2(q[0]), .Y(kept[0]));
  AND2x2_ASAP7_75t_L u_next_0 (.A(rst_inv), .B(kept[0]), .Y(next[0]));
  SDFHx1_ASAP7_75t_L u_cleared_0 (.CLK(clk), .D(next[0]), .SE(scan_en), .SI(scan_in), .QN(q_n[0]));
  INVx1_ASAP7_75t_L u_q_inv_0 (.A(q_n[0]), .Y(q[0]));
  AO22x1_ASAP7_75t_L u_kept_1 (.A1(load), .A2(d[1]), .B1(load_n), .B2(q[1]), .Y(kept[1]));
  AND2x2_ASAP7_75t_L u_next_1 (.A(rst_inv), .B(kept[1]), .Y(next[1]));
  SDFHx1_ASAP7_75t_L u_cleared_1 (.CLK(clk), .D(next[1]), .SE(scan_en), .SI(q_n[0]), .QN(q_n[1]));
  INVx1_ASAP7_75t_L u_q_inv_1 (.A(q_n[1]), .Y(q[1]));

  // Register the load, cleared by the reset
  AND2x2_ASAP7_75t_L u_load_next (.A(rst_inv), .B(load), .Y(load_next));
  SDFHx1_ASAP7_75t_L u_load_reg (.CLK(clk), .D(load_next), .SE(scan_en), .SI(q_n[1]), .QN(load_reg_n));
  INVx1_ASAP7_75t_L u_load_reg_inv (.A(load_reg_n), .Y(load_reg));
  INVx1_ASAP7_75t_L u_load_reg_n_inv (.A(load_reg), .Y(load_reg_inv));

  // Load p on the registered enable, through a clock tree of two inverters
  INVx2_ASAP7_75t_L u_clk_inv (.A(clk), .Y(clk_inv));
  INVx2_ASAP7_75t_L u_clk_tree (.A(clk_inv), .Y(clk_tree));
  AO22x1_ASAP7_75t_L u_p_next (.A1(load_reg), .A2(d[0]), .B1(load_reg_inv), .B2(p), .Y(p_next));
  SDFHx1_ASAP7_75t_L u_p (.CLK(clk_tree), .D(p_next), .SE(scan_en), .SI(load_reg_n), .QN(p_n));
  INVx1_ASAP7_75t_L u_p_inv (.A(p_n), .Y(p));

  // Load h behind a clock gate that the reset opens
  OR2x2_ASAP7_75t_L u_gate_enable (.A(load), .B(rst), .Y(gate_enable));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_tree), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clk));
  INVx2_ASAP7_75t_L u_gated_clk_inv (.A(gated_clk), .Y(gated_clk_inv));
  INVx2_ASAP7_75t_L u_gated_clk_tree (.A(gated_clk_inv), .Y(gated_clk_tree));
  SDFHx1_ASAP7_75t_L u_h_0 (.CLK(gated_clk_tree), .D(d[0]), .SE(scan_en), .SI(p_n), .QN(h_n[0]));
  INVx1_ASAP7_75t_L u_h_inv_0 (.A(h_n[0]), .Y(h[0]));
  SDFHx1_ASAP7_75t_L u_h_1 (.CLK(gated_clk_tree), .D(d[1]), .SE(scan_en), .SI(h_n[0]), .QN(h_n[1]));
  INVx1_ASAP7_75t_L u_h_inv_1 (.A(h_n[1]), .Y(h[1]));
endmodule
