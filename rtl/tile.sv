// Hardened tile of the stream memory column.
module tile
  import wwmc_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  // ARRAY PORTS
  output logic        arr_ld0_valid,
  output logic [63:0] arr_ld0_data,
  input  logic        arr_ld0_credit,
  output logic        arr_ld1_valid,
  output logic [63:0] arr_ld1_data,
  input  logic        arr_ld1_credit,
  input  logic        arr_st_valid,
  input  logic        arr_st_index,
  input  logic [63:0] arr_st_data,
  output logic        arr_st_credit,
  output logic        arr_tile_ready,
  input  logic        arr_array_ready,

  // GATHER PORT
  output logic        gather_req_valid,
  output logic [12:0] gather_req_addr,
  input  logic        gather_req_credit,
  input  logic        gather_rsp_valid,
  input  logic [63:0] gather_rsp_data,

  // FILL PORT
  input  logic        fill_req_valid,
  input  logic        fill_req_write,
  input  logic [9:0]  fill_req_addr,
  input  logic [63:0] fill_req_data,
  output logic        fill_rsp_valid,
  output logic [63:0] fill_rsp_data,

  // CONFIGURATION RING
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [2:0]  ring_in_tile,
  input  logic [5:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_taken,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [2:0]  ring_out_tile,
  output logic [5:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        ring_out_taken,

  // TEST AND STRAPS
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,  // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [2:0]  tile_id
);

  localparam int SLOT_BITS = $clog2(LOAD_FIFO_DEPTH);
  localparam int STORE_COUNT_BITS = $clog2(STORE_FIFO_DEPTH + 1);

  // CONTROL
  ring_frame_t                ring_in;
  ring_frame_t                ring_out;
  logic                       core_rst_n;
  logic                       core_up;
  engine_cfg_t [2:0]          engine_cfg;
  logic [2:0]                 engine_start;
  logic [2:0]                 engine_stop;
  logic [2:0]                 engine_issuing;
  logic [2:0]                 engine_drained;
  logic [2:0][31:0]           engine_issued;
  logic                       link_up;

  // ENGINES
  logic [2:0][2:0]            index_wanted;     // per engine: load0 FIFO, load1 FIFO, store port
  logic [2:0]                 index_offered;
  logic [2:0]                 index_take;
  logic [1:0]                 feeds_engine;
  logic [1:0][3:0]            load_bank_request;
  logic [1:0]                 gather_request;
  logic [1:0][12:0]           load_address;
  logic [1:0][SLOT_BITS-1:0]  load_slot;
  logic [1:0]                 load_granted;
  logic [3:0]                 store_bank_request;
  logic [7:0]                 store_row;
  logic [63:0]                store_data;
  logic                       store_data_offered;
  logic [63:0]                store_data_word;
  logic                       store_data_take;
  logic [1:0]                 store_index_wanted;

  // LOAD FIFOS
  logic [1:0][2:0]            fifo_index_offered;
  logic [1:0][15:0]           fifo_index_word;
  logic [1:0]                 slot_free;
  logic [1:0][SLOT_BITS-1:0]  reserve_slot;
  logic [1:0]                 reserve;
  logic [1:0]                 head_ready;
  logic [1:0][63:0]           head_data;
  logic [1:0]                 send;
  logic [1:0]                 pop;
  logic [1:0]                 flush;

  // STORE PATH
  logic                       store_accept;
  logic                       store_word_index;
  logic [63:0]                store_word_data;
  logic [STORE_COUNT_BITS-1:0] store_count;
  logic [1:0]                 store_index_offered;
  logic [15:0]                store_index_word;

  // BANKS
  logic [3:0]                 fill_bank_request;
  logic                       fill_write;
  logic [7:0]                 fill_row;
  logic [63:0]                fill_data;
  logic [3:0][2:0]            engine_grant;
  logic [2:0]                 bank_granted;
  logic [3:0]                 bank_enable;
  logic [3:0]                 bank_write;
  logic [3:0][7:0]            bank_row;
  logic [3:0][63:0]           bank_write_data;
  logic [3:0][63:0]           bank_read_data;
  logic [1:0]                 return_valid;
  logic [1:0][SLOT_BITS-1:0]  return_slot;
  logic [1:0][63:0]           return_data;

  // GATHER
  logic [1:0]                 gather_grant;
  logic [1:0]                 gather_write;
  logic [SLOT_BITS-1:0]       gather_write_slot;
  logic [63:0]                gather_write_data;

  // RING AND CONTROL
  assign ring_in.valid = ring_in_valid;
  assign ring_in.write = ring_in_write;
  assign ring_in.tile = ring_in_tile;
  assign ring_in.addr = ring_in_addr;
  assign ring_in.data = ring_in_data;
  assign ring_in.taken = ring_in_taken;

  assign ring_out_valid = ring_out.valid;
  assign ring_out_write = ring_out.write;
  assign ring_out_tile = ring_out.tile;
  assign ring_out_addr = ring_out.addr;
  assign ring_out_data = ring_out.data;
  assign ring_out_taken = ring_out.taken;

  assign scan_out = '0;

  tile_control u_control (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .tile_id        (tile_id),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .core_rst_n     (core_rst_n),
    .core_up        (core_up),
    .engine_cfg     (engine_cfg),
    .engine_start   (engine_start),
    .engine_stop    (engine_stop),
    .engine_issuing (engine_issuing),
    .engine_drained (engine_drained),
    .engine_issued  (engine_issued)
  );

  // ARRAY LINK
  // arr_tile_ready falls as the core logic enters reset, two clk cycles after
  // rst_n asserts, and rises when that logic is released.
  assign arr_tile_ready = core_up;

  array_link u_link (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .array_ready (arr_array_ready),
    .link_up     (link_up)
  );

  // STREAM ENGINES
  assign index_offered[0] = fifo_index_offered[0][0] | fifo_index_offered[1][0] | store_index_offered[0];
  assign index_offered[1] = fifo_index_offered[0][1] | fifo_index_offered[1][1] | store_index_offered[1];
  assign index_offered[2] = fifo_index_offered[0][2] | fifo_index_offered[1][2];

  for (genvar e = 0; e < 2; e++) begin : g_load
    load_engine u_engine (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .tile_id        (tile_id),
      .cfg            (engine_cfg[e]),
      .start          (engine_start[e]),
      .stop           (engine_stop[e]),
      .issuing        (engine_issuing[e]),
      .drained        (engine_drained[e]),
      .issued         (engine_issued[e]),
      .feeds_engine   (feeds_engine[e]),
      .index_wanted   (index_wanted[e]),
      .index_offered  (index_offered[e]),
      .index_words    ({store_index_word, fifo_index_word[1], fifo_index_word[0]}),
      .index_take     (index_take[e]),
      .slot_free      (slot_free[e]),
      .slot           (reserve_slot[e]),
      .reserve        (reserve[e]),
      .local_done     (return_valid[e]),
      .remote_done    (gather_write[e]),
      .bank_request   (load_bank_request[e]),
      .gather_request (gather_request[e]),
      .access_address (load_address[e]),
      .access_slot    (load_slot[e]),
      .granted        (load_granted[e])
    );

    assign load_granted[e] = bank_granted[e] | gather_grant[e];
  end

  store_engine u_store_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg            (engine_cfg[ENGINE_STORE]),
    .start          (engine_start[ENGINE_STORE]),
    .stop           (engine_stop[ENGINE_STORE]),
    .issuing        (engine_issuing[ENGINE_STORE]),
    .drained        (engine_drained[ENGINE_STORE]),
    .issued         (engine_issued[ENGINE_STORE]),
    .index_wanted   (store_index_wanted),
    .index_offered  (index_offered[ENGINE_STORE]),
    .index_words    ({fifo_index_word[1], fifo_index_word[0]}),
    .index_take     (index_take[ENGINE_STORE]),
    .data_offered   (store_data_offered),
    .data_word      (store_data_word),
    .data_take      (store_data_take),
    .bank_request   (store_bank_request),
    .access_row     (store_row),
    .access_data    (store_data),
    .granted        (bank_granted[ENGINE_STORE])
  );

  assign index_wanted[ENGINE_STORE] = {1'b0, store_index_wanted};

  // LOAD FIFOS AND PORTS
  for (genvar f = 0; f < 2; f++) begin : g_load_port
    load_fifo u_fifo (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .reserve       (reserve[f]),
      .slot_free     (slot_free[f]),
      .reserve_slot  (reserve_slot[f]),
      .local_write   (return_valid[f]),
      .local_slot    (return_slot[f]),
      .local_data    (return_data[f]),
      .remote_write  (gather_write[f]),
      .remote_slot   (gather_write_slot),
      .remote_data   (gather_write_data),
      .head_ready    (head_ready[f]),
      .head_data     (head_data[f]),
      .send          (send[f]),
      .pop           (pop[f]),
      .flush         (flush[f]),
      .feeds_engine  (feeds_engine[f]),
      .index_wanted  ({index_wanted[2][f], index_wanted[1][f], index_wanted[0][f]}),
      .index_offered (fifo_index_offered[f]),
      .index_word    (fifo_index_word[f]),
      .index_take    (index_take)
    );
  end

  array_load_port u_ld0_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_up      (link_up),
    .tile_ready   (core_up),
    .valid        (arr_ld0_valid),
    .data         (arr_ld0_data),
    .credit       (arr_ld0_credit),
    .feeds_engine (feeds_engine[0]),
    .head_ready   (head_ready[0]),
    .head_data    (head_data[0]),
    .send         (send[0]),
    .pop          (pop[0]),
    .flush        (flush[0])
  );

  array_load_port u_ld1_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_up      (link_up),
    .tile_ready   (core_up),
    .valid        (arr_ld1_valid),
    .data         (arr_ld1_data),
    .credit       (arr_ld1_credit),
    .feeds_engine (feeds_engine[1]),
    .head_ready   (head_ready[1]),
    .head_data    (head_data[1]),
    .send         (send[1]),
    .pop          (pop[1]),
    .flush        (flush[1])
  );

  // STORE PORT AND FIFO
  array_store_port u_st_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .link_up    (link_up),
    .tile_ready (core_up),
    .valid      (arr_st_valid),
    .index      (arr_st_index),
    .data       (arr_st_data),
    .credit     (arr_st_credit),
    .count      (store_count),
    .accept     (store_accept),
    .word_index (store_word_index),
    .word_data  (store_word_data)
  );

  store_fifo u_store_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .accept        (store_accept),
    .word_index    (store_word_index),
    .word_data     (store_word_data),
    .count         (store_count),
    .data_offered  (store_data_offered),
    .data_word     (store_data_word),
    .data_take     (store_data_take),
    .index_wanted  ({index_wanted[1][2], index_wanted[0][2]}),
    .index_offered (store_index_offered),
    .index_word    (store_index_word),
    .index_take    (index_take[1:0])
  );

  // FILL PORT
  fill_port u_fill (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .req_valid    (fill_req_valid),
    .req_write    (fill_req_write),
    .req_address  (fill_req_addr),
    .req_data     (fill_req_data),
    .rsp_valid    (fill_rsp_valid),
    .rsp_data     (fill_rsp_data),
    .bank_request (fill_bank_request),
    .write        (fill_write),
    .row          (fill_row),
    .write_data   (fill_data),
    .read_data    (bank_read_data)
  );

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .fill_request   (fill_bank_request[b]),
      .engine_request ({store_bank_request[b], load_bank_request[1][b], load_bank_request[0][b]}),
      .engine_grant   (engine_grant[b])
    );

    bank u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .row        (bank_row[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  bank_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fill_request    (fill_bank_request),
    .engine_grant    (engine_grant),
    .engine_granted  (bank_granted),
    .fill_write      (fill_write),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .load_row        ({load_address[1][9:2], load_address[0][9:2]}),
    .load_slot       (load_slot),
    .store_row       (store_row),
    .store_data      (store_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .return_valid    (return_valid),
    .return_slot     (return_slot),
    .return_data     (return_data)
  );

  // GATHER PORT
  gather_port u_gather (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .request     (gather_request),
    .address     (load_address),
    .slot        (load_slot),
    .grant       (gather_grant),
    .write       (gather_write),
    .write_slot  (gather_write_slot),
    .write_data  (gather_write_data),
    .req_valid   (gather_req_valid),
    .req_address (gather_req_addr),
    .req_credit  (gather_req_credit),
    .rsp_valid   (gather_rsp_valid),
    .rsp_data    (gather_rsp_data)
  );

endmodule
