module clock_case (clk,
    ring_clk,
    enable,
    scan_en,
    data_in);
  input clk;
  input ring_clk;
  input enable;
  input scan_en;
  input data_in;

  wire clk_root;
  wire clk_left;
  wire clk_right;
  wire clk_gated;
  wire ring_leaf;

  BUFx4f_ASAP7_75t_L u_root (.A(clk),
    .Y(clk_root));
  BUFx4f_ASAP7_75t_L u_left (.A(clk_root),
    .Y(clk_left));
  BUFx4f_ASAP7_75t_L u_right (.A(clk_root),
    .Y(clk_right));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_right),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk_left),
    .D(data_in),
    .QN());
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk_left),
    .D(data_in),
    .QN());
  DFFHQNx1_ASAP7_75t_L u_flop2 (.CLK(clk_right),
    .D(data_in),
    .QN());
  DFFHQNx1_ASAP7_75t_L u_flop3 (.CLK(clk_gated),
    .D(data_in),
    .QN());
  BUFx2_ASAP7_75t_L u_ring_buffer (.A(ring_clk),
    .Y(ring_leaf));
  DFFHQNx1_ASAP7_75t_L u_ring_flop0 (.CLK(ring_leaf),
    .D(data_in),
    .QN());
  DFFHQNx1_ASAP7_75t_L u_ring_flop1 (.CLK(ring_leaf),
    .D(data_in),
    .QN());
  clock_block u_block (.clk(clk_right),
    .d(data_in),
    .q());
endmodule
