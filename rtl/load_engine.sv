// Load stream engine: issue into the address register with a reserved FIFO slot.
module load_engine
  import wwmc_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(LOAD_FIFO_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           tile_id,

  // CONTROL
  input  engine_cfg_t          cfg,
  input  logic                 start,
  input  logic                 stop,
  output logic                 issuing,
  output logic                 drained,
  output logic [31:0]          issued,
  output logic                 feeds_engine,

  // INDEX SOURCES
  output logic [2:0]           index_wanted,     // load0 FIFO, load1 FIFO, store port
  input  logic                 index_offered,
  input  logic [2:0][15:0]     index_words,
  output logic                 index_take,

  // LOAD FIFO
  input  logic                 slot_free,
  input  logic [SLOT_BITS-1:0] slot,
  output logic                 reserve,
  input  logic                 local_done,
  input  logic                 remote_done,

  // ADDRESS REGISTER
  output logic [3:0]           bank_request,
  output logic                 gather_request,
  output logic [12:0]          access_address,
  output logic [SLOT_BITS-1:0] access_slot,
  input  logic                 granted
);

  localparam int FLIGHT_BITS = $clog2(LOAD_FIFO_DEPTH + 1);

  logic [2:0]             source_select;
  logic                   indirect;
  logic                   next_valid;
  logic [12:0]            next_address;
  logic                   issue;
  logic                   remote;
  logic                   access_valid;
  logic [FLIGHT_BITS-1:0] in_flight;   // issued and not yet written into the FIFO

  // Source values 2 and 3 both name the store port.
  assign source_select = (cfg.source == SOURCE_LOAD0) ? 3'b001 : (cfg.source == SOURCE_LOAD1) ? 3'b010 : 3'b100;

  address_generator u_generator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .source_select (source_select),
    .start         (start),
    .stop          (stop),
    .indirect      (indirect),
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeds_engine <= 1'b0;
    end else if (start) begin
      feeds_engine <= cfg.feeds_engine;
    end
  end

  // ISSUE
  // An access waiting for its bank or for a gather credit holds the address
  // register, and nothing issues behind it.
  assign access_valid = (bank_request != 4'b0000) | gather_request;
  assign issue = next_valid & slot_free & !stop & (!access_valid | granted);
  assign reserve = issue;
  assign remote = indirect & (next_address[12:10] != tile_id);

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request <= 4'b0000;
      gather_request <= 1'b0;
    end else if (issue) begin
      bank_request <= remote ? 4'b0000 : 4'b0001 << next_address[1:0];
      gather_request <= remote;
    end else if (granted) begin
      bank_request <= 4'b0000;
      gather_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_address <= next_address;
      access_slot <= slot;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + FLIGHT_BITS'(issue) - FLIGHT_BITS'(local_done) - FLIGHT_BITS'(remote_done);
    end
  end

  assign drained = !issuing & (in_flight == '0);

endmodule
