module tile (clk,
    rst_n,
    scan_en,
    scan_mode,
    data_in,
    data_out,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input data_in;
 output data_out;
 output scan_out;

 wire tie_low;
 wire clk_a;
 wire clk_b;
 wire a;
 wire b;
 wire sync0;

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 BUFx2_ASAP7_75t_L scan_buffer (.A(tie_low),
    .Y(scan_out));
 ICGx1_ASAP7_75t_R gate_a (.CLK(clk),
    .ENA(rst_n),
    .SE(tie_low),
    .GCLK(clk_a));
 ICGx1_ASAP7_75t_R gate_b (.CLK(clk),
    .ENA(scan_en),
    .SE(scan_en),
    .GCLK(clk_b));
 DFFHQNx1_ASAP7_75t_L reg_a (.CLK(clk_a),
    .D(data_in),
    .QN(a));
 DFFHQNx1_ASAP7_75t_L reg_b (.CLK(clk_b),
    .D(a),
    .QN(b));
 DFFHQNx1_ASAP7_75t_L \u_sync.stage[0]  (.CLK(clk),
    .D(b),
    .QN(sync0));
 DFFHQNx1_ASAP7_75t_L \u_sync.stage[1]  (.CLK(clk),
    .D(sync0),
    .QN(data_out));
endmodule
