module column (clk,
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

 wire trunk_clk;
 wire trunk_ring_clk;
 wire [2:0] tile_out;
 wire a_q;
 wire b_q;
 wire c_q;
 wire m_q;

 BUFx4_ASAP7_75t_L clock_trunk (.A(clk),
    .Y(trunk_clk));
 BUFx4_ASAP7_75t_L ring_clock_trunk (.A(ring_clk),
    .Y(trunk_ring_clk));
 tile u_tile0 (.clk(trunk_clk),
    .ring_clk(trunk_ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(tile_out));
 SDFHx1_ASAP7_75t_L \spine.a$_DFF_P_  (.CLK(trunk_clk),
    .D(b_q),
    .QN(a_q),
    .SE(scan_en),
    .SI(tile_out[0]));
 SDFHx1_ASAP7_75t_L \spine.b$_DFF_P_  (.CLK(trunk_clk),
    .D(a_q),
    .QN(b_q),
    .SE(scan_en),
    .SI(a_q));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(b_q),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \spine.c$_DFF_P_  (.CLK(trunk_clk),
    .D(c_q),
    .QN(c_q),
    .SE(scan_en),
    .SI(tile_out[1]));
 SDFHx1_ASAP7_75t_L \master.a$_DFF_P_  (.CLK(trunk_ring_clk),
    .D(m_q),
    .QN(m_q),
    .SE(scan_en),
    .SI(tile_out[2]));
 INVx1_ASAP7_75t_L scan_out_inverter_2 (.A(m_q),
    .Y(scan_out[2]));
 assign scan_out[0] = c_q;
endmodule
