module tile (clk,
    rst_n,
    arr_ld0_valid,
    gather_req_valid);
 input clk;
 input rst_n;
 output arr_ld0_valid;
 output gather_req_valid;

 wire clknet_0;
 wire gated_clk;
 wire rst_buffered;
 wire next_data;
 wire queue_0;
 wire queue_1;
 wire word_0;
 wire word_held;

 BUFx2_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_R \u_store_fifo.g_slot[0].u_gate.u_cell  (.CLK(clknet_0),
    .ENA(queue_1),
    .SE(1'b0),
    .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_L \u_gather.queue[0][0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(next_data),
    .QN(queue_0));
 DFFHQNx1_ASAP7_75t_L \u_gather.queue[0][1]$_DFFE_PP_  (.CLK(clknet_0),
    .D(next_data),
    .QN(queue_1));
 SDFHx1_ASAP7_75t_L \u_store_fifo.g_slot[0].word[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(queue_0),
    .SE(1'b0),
    .SI(queue_1),
    .QN(word_0));
 NAND2xp5_ASAP7_75t_L _1_ (.A(queue_0),
    .B(rst_buffered),
    .Y(next_data));
 BUFx2_ASAP7_75t_L input1 (.A(rst_n),
    .Y(rst_buffered));
 BUFx2_ASAP7_75t_L hold1 (.A(word_0),
    .Y(word_held));
 BUFx2_ASAP7_75t_L output1 (.A(word_held),
    .Y(arr_ld0_valid));
 FILLER_ASAP7_75t_L FILLER_0_1 ();
 assign gather_req_valid = queue_1;
endmodule
