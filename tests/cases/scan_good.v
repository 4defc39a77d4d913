module tile (clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gated_clk;
 wire leaf_clk;
 wire s0;
 wire s1;
 wire s2;
 wire s3;
 wire s4;
 wire s5;
 wire s6;
 wire s7;
 wire d0;

 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(s0));
 SDFHx1_ASAP7_75t_L \core.a$_DFF_P_  (.CLK(clk),
    .D(d0),
    .QN(s1),
    .SE(scan_en),
    .SI(s0));
 ICGx1_ASAP7_75t_R \core.u_gate.u_cell  (.CLK(clk),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \core.b$_DFF_P_  (.CLK(gated_clk),
    .D(s1),
    .QN(s2),
    .SE(scan_en),
    .SI(s1));
 INVx1_ASAP7_75t_SL repeater (.A(s2),
    .Y(s3));
 SDFHx1_ASAP7_75t_L \core.c$_DFF_P_  (.CLK(clk),
    .D(s2),
    .QN(d0),
    .SE(scan_en),
    .SI(s3));
 BUFx4_ASAP7_75t_L clock_leaf (.A(clk),
    .Y(leaf_clk));
 SDFHx1_ASAP7_75t_L \core.d$_DFF_P_  (.CLK(leaf_clk),
    .D(s7),
    .QN(s6),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \core.e$_DFF_P_  (.CLK(leaf_clk),
    .D(s6),
    .QN(s7),
    .SE(scan_en),
    .SI(s6));
 SDFHx1_ASAP7_75t_L \ring.a$_DFF_P_  (.CLK(ring_clk),
    .D(s5),
    .QN(s4),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \ring.b$_DFF_P_  (.CLK(ring_clk),
    .D(s4),
    .QN(s5),
    .SE(scan_en),
    .SI(s4));
 TAPCELL_ASAP7_75t_L tap0 ();
 assign scan_out[0] = d0;
 assign scan_out[1] = s7;
 assign scan_out[2] = s5;
endmodule
