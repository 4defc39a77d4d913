module tile (arr_array_ready,
    arr_ld0_credit,
    arr_ld0_valid,
    arr_ld1_credit,
    arr_ld1_valid,
    arr_st_credit,
    arr_st_index,
    arr_st_valid,
    arr_tile_ready,
    clk,
    fill_req_valid,
    fill_req_write,
    fill_rsp_valid,
    gather_req_credit,
    gather_req_valid,
    gather_rsp_valid,
    ring_clk,
    ring_in_taken,
    ring_in_valid,
    ring_in_write,
    ring_out_taken,
    ring_out_valid,
    ring_out_write,
    ring_rst_n,
    rst_n,
    scan_en,
    scan_mode,
    arr_ld0_data,
    arr_ld1_data,
    arr_st_data,
    fill_req_addr,
    fill_req_data,
    fill_rsp_data,
    gather_req_addr,
    gather_rsp_data,
    ring_in_addr,
    ring_in_data,
    ring_in_tile,
    ring_out_addr,
    ring_out_data,
    ring_out_tile,
    scan_in,
    scan_out,
    tile_id);
 input arr_array_ready;
 input arr_ld0_credit;
 output arr_ld0_valid;
 input arr_ld1_credit;
 output arr_ld1_valid;
 output arr_st_credit;
 input arr_st_index;
 input arr_st_valid;
 output arr_tile_ready;
 input clk;
 input fill_req_valid;
 input fill_req_write;
 output fill_rsp_valid;
 input gather_req_credit;
 output gather_req_valid;
 input gather_rsp_valid;
 input ring_clk;
 input ring_in_taken;
 input ring_in_valid;
 input ring_in_write;
 output ring_out_taken;
 output ring_out_valid;
 output ring_out_write;
 input ring_rst_n;
 input rst_n;
 input scan_en;
 input scan_mode;
 output [63:0] arr_ld0_data;
 output [63:0] arr_ld1_data;
 input [63:0] arr_st_data;
 input [9:0] fill_req_addr;
 input [63:0] fill_req_data;
 output [63:0] fill_rsp_data;
 output [12:0] gather_req_addr;
 input [63:0] gather_rsp_data;
 input [5:0] ring_in_addr;
 input [31:0] ring_in_data;
 input [2:0] ring_in_tile;
 output [5:0] ring_out_addr;
 output [31:0] ring_out_data;
 output [2:0] ring_out_tile;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input [2:0] tile_id;

 wire addr0_n;
 wire addr1_n;
 wire write_d;
 wire write;
 wire shift_n;
 wire ring_a;
 wire ring_b;
 wire request_d0;
 wire request_d1;
 wire request_d2;
 wire request_d3;
 wire request0;
 wire request1;
 wire request2;
 wire request3;
 wire ce0;
 wire ce1;
 wire ce2;
 wire ce3;
 wire we0;
 wire we1;
 wire we2;
 wire we3;
 wire bank_clk;
 wire [71:0] register_q;
 wire [63:0] read_data0;
 wire [63:0] read_data1;
 wire [63:0] read_data2;
 wire [63:0] read_data3;

 INVx1_ASAP7_75t_L addr0_inv (.A(fill_req_addr[0]),
    .Y(addr0_n));
 INVx1_ASAP7_75t_L addr1_inv (.A(fill_req_addr[1]),
    .Y(addr1_n));
 INVx1_ASAP7_75t_L write_inv (.A(fill_req_write),
    .Y(write_d));
 NAND3xp33_ASAP7_75t_L request0_nand (.A(fill_req_valid),
    .B(addr1_n),
    .C(addr0_n),
    .Y(request_d0));
 NAND3xp33_ASAP7_75t_L request1_nand (.A(fill_req_valid),
    .B(addr1_n),
    .C(fill_req_addr[0]),
    .Y(request_d1));
 NAND3xp33_ASAP7_75t_L request2_nand (.A(fill_req_valid),
    .B(fill_req_addr[1]),
    .C(addr0_n),
    .Y(request_d2));
 NAND3xp33_ASAP7_75t_L request3_nand (.A(fill_req_valid),
    .B(fill_req_addr[1]),
    .C(fill_req_addr[0]),
    .Y(request_d3));
 SDFHx1_ASAP7_75t_L \u_fill.request[0]$_DFF_P_  (.CLK(clk),
    .D(request_d0),
    .QN(request0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_fill.request[1]$_DFF_P_  (.CLK(clk),
    .D(request_d1),
    .QN(request1),
    .SE(scan_en),
    .SI(request0));
 SDFHx1_ASAP7_75t_L \u_fill.request[2]$_DFF_P_  (.CLK(clk),
    .D(request_d2),
    .QN(request2),
    .SE(scan_en),
    .SI(request1));
 SDFHx1_ASAP7_75t_L \u_fill.request[3]$_DFF_P_  (.CLK(clk),
    .D(request_d3),
    .QN(request3),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_fill.write$_DFF_P_  (.CLK(clk),
    .D(write_d),
    .QN(write),
    .SE(scan_en),
    .SI(request3));
 SDFHx1_ASAP7_75t_L \ring.a$_DFF_P_  (.CLK(ring_clk),
    .D(ring_b),
    .QN(ring_a),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \ring.b$_DFF_P_  (.CLK(ring_clk),
    .D(ring_a),
    .QN(ring_b),
    .SE(scan_en),
    .SI(ring_a));
 bank_shift_register u_register (.clk(clk),
    .D({fill_req_addr[9:2], fill_req_data}),
    .Q(register_q));
 INVx1_ASAP7_75t_L hold_shift_inv (.A(scan_en),
    .Y(shift_n));
 AND2x2_ASAP7_75t_L hold_ce_and_0 (.A(request0),
    .B(shift_n),
    .Y(ce0));
 AND2x2_ASAP7_75t_L hold_we_and_0 (.A(write),
    .B(shift_n),
    .Y(we0));
 AND2x2_ASAP7_75t_L hold_ce_and_2 (.A(request2),
    .B(shift_n),
    .Y(ce2));
 AND2x2_ASAP7_75t_L hold_we_and_2 (.A(write),
    .B(shift_n),
    .Y(we2));
 AND2x2_ASAP7_75t_L hold_ce_and_3 (.A(request3),
    .B(shift_n),
    .Y(ce3));
 AND2x2_ASAP7_75t_L hold_we_and_3 (.A(write),
    .B(shift_n),
    .Y(we3));
 BUFx12f_ASAP7_75t_L clkbuf_bank (.A(clk),
    .Y(bank_clk));
 fakeram_256x64 \g_bank[0].u_bank.u_ram  (.rd_out(read_data0),
    .addr_in(register_q[71:64]),
    .we_in(we0),
    .wd_in(register_q[63:0]),
    .clk(bank_clk),
    .ce_in(ce0));
 fakeram_256x64 \g_bank[1].u_bank.u_ram  (.rd_out(read_data1),
    .addr_in(register_q[71:64]),
    .we_in(we1),
    .wd_in(register_q[63:0]),
    .clk(bank_clk),
    .ce_in(ce1));
 fakeram_256x64 \g_bank[2].u_bank.u_ram  (.rd_out(read_data2),
    .addr_in(register_q[71:64]),
    .we_in(we2),
    .wd_in(register_q[63:0]),
    .clk(bank_clk),
    .ce_in(ce2));
 fakeram_256x64 \g_bank[3].u_bank.u_ram  (.rd_out(read_data3),
    .addr_in(register_q[71:64]),
    .we_in(we3),
    .wd_in(register_q[63:0]),
    .clk(bank_clk),
    .ce_in(ce3));
 assign scan_out[0] = request2;
 assign scan_out[1] = write;
 assign scan_out[2] = ring_b;
 assign ce1 = request1;
 assign we1 = write;
endmodule
