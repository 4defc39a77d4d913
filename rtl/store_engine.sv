// Store stream engine: pairs each data word of the store FIFO with its address.
module store_engine
  import wwmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CONTROL
  input  engine_cfg_t      cfg,
  input  logic             start,
  input  logic             stop,
  output logic             issuing,
  output logic             drained,
  output logic [31:0]      issued,

  // INDEX SOURCES
  output logic [1:0]       index_wanted,     // load0 FIFO, load1 FIFO
  input  logic             index_offered,
  input  logic [1:0][15:0] index_words,
  output logic             index_take,

  // STORE DATA
  input  logic             data_offered,
  input  logic [63:0]      data_word,
  output logic             data_take,

  // ADDRESS REGISTER
  output logic [3:0]       bank_request,
  output logic [7:0]       access_row,
  output logic [63:0]      access_data,
  input  logic             granted
);

  logic [1:0]  source_select;
  logic        next_valid;
  logic [9:0]  next_address;
  logic        issue;

  // Source values 1 to 3 all name load1.
  assign source_select = (cfg.source == SOURCE_LOAD0) ? 2'b01 : 2'b10;

  /* verilator lint_off PINCONNECTEMPTY */
  address_generator #(
    .SOURCES      (2),
    .ADDRESS_BITS (10)
  ) u_generator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .source_select (source_select),
    .start         (start),
    .stop          (stop),
    .indirect      (),
    .issuing       (issuing),
    .issued        (issued),
    .index_wanted  (index_wanted),
    .index_offered (index_offered),
    .index_words   (index_words),
    .index_take    (index_take),
    .next_valid    (next_valid),
    .address       (next_address),
    .issue         (issue)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ISSUE
  assign issue = next_valid & data_offered & !stop & ((bank_request == 4'b0000) | granted);
  assign data_take = issue;

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request <= 4'b0000;
    end else if (issue) begin
      bank_request <= 4'b0001 << next_address[1:0];
    end else if (granted) begin
      bank_request <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_row <= next_address[9:2];
      access_data <= data_word;
    end
  end

  assign drained = !issuing & (bank_request == 4'b0000);

endmodule
