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
 wire [2:0] hop;
 wire [2:0] tile_out;
 wire h0;
 wire h1;
 wire c0;
 wire c1;
 wire c2;
 wire c3;
 wire c4;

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
    .scan_in({scan_in[2],
    h1,
    h0}),
    .scan_out(hop));
 BUFx2_ASAP7_75t_L hop_buffer (.A(hop[2]),
    .Y(c4));
 tile u_tile1 (.clk(trunk_clk),
    .ring_clk(trunk_ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({c4,
    hop[1:0]}),
    .scan_out(tile_out));
 SDFHx1_ASAP7_75t_L \spine.a$_DFF_P_  (.CLK(trunk_clk),
    .D(c1),
    .QN(h0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \spine.b$_DFF_P_  (.CLK(clk),
    .D(h0),
    .QN(h1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \spine.c$_DFF_P_  (.CLK(clk),
    .D(h1),
    .QN(c1),
    .SE(scan_en),
    .SI(tile_out[1]));
 SDFHx1_ASAP7_75t_L \spine.d$_DFF_P_  (.CLK(trunk_clk),
    .D(c1),
    .QN(c2),
    .SE(scan_en),
    .SI(c1));
 SDFHx1_ASAP7_75t_L \master.a$_DFF_P_  (.CLK(ring_clk),
    .D(c2),
    .QN(c3),
    .SE(scan_en),
    .SI(tile_out[2]));
 assign scan_out[0] = tile_out[0];
 assign scan_out[1] = c2;
 assign scan_out[2] = c3;
endmodule
