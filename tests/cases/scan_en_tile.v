module tile (clk, ring_clk, scan_en, scan_mode, data_in, scan_in, data_out, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input scan_mode;
 input data_in;
 input scan_in;
 output data_out;
 output scan_out;

 wire enable;
 wire gated_clk;
 wire first_q;
 wire second_q;
 wire ring_q;

 BUFx4_ASAP7_75t_L enable_root (.A(scan_en), .Y(enable));
 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(data_in), .SE(enable), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .SE(enable), .SI(scan_in), .QN(first_q));
 SDFHx1_ASAP7_75t_L second (.CLK(gated_clk), .D(first_q), .SE(enable), .SI(first_q), .QN(second_q));
 SDFHx1_ASAP7_75t_L ring (.CLK(ring_clk), .D(first_q), .SE(enable), .SI(second_q), .QN(ring_q));
 BUFx4_ASAP7_75t_L data_buffer (.A(second_q), .Y(data_out));
 BUFx4_ASAP7_75t_L scan_buffer (.A(ring_q), .Y(scan_out));
endmodule
