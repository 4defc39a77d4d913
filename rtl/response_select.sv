// Fixed-latency response select for one crossbar requester.
module response_select
  import wwmc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // GRANT
  input  logic                           grant_valid,
  input  logic [COL_ADDR_BITS-TILE_ADDR_BITS-1:0] grant_target,

  // TARGET RESPONSE STATIONS
  input  logic [NUM_TILES-1:0]           station_valid,
  input  logic [NUM_TILES*WORD_BITS-1:0] station_data,

  // REQUESTER LANE
  output logic                           rsp_valid,
  output logic [WORD_BITS-1:0]           rsp_data
);

  localparam int TARGET_BITS = COL_ADDR_BITS - TILE_ADDR_BITS;

  // A grant in cycle g loads the target's fill_req register, so the request is
  // at the tile's pins in g+1 and its data at fill_rsp in g+1+FILL_LATENCY.
  // The response station loads it in that cycle and the select takes it from
  // the station one cycle later, in g+2+FILL_LATENCY.
  localparam int SELECT_DELAY = FILL_LATENCY + 2;

  logic [SELECT_DELAY-1:0] pending_valid;
  logic [TARGET_BITS-1:0]  pending_target [SELECT_DELAY];
  logic [NUM_TILES-1:0]    select;
  logic                    valid_next;
  logic [WORD_BITS-1:0]    data_next;

  // GRANT RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[SELECT_DELAY-2:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    pending_target[0] <= grant_target;
    for (int i = 1; i < SELECT_DELAY; i++) begin
      pending_target[i] <= pending_target[i-1];
    end
  end

  // SELECT
  always_comb begin
    valid_next = 1'b0;
    data_next = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      select[k] = pending_valid[SELECT_DELAY-1] & (pending_target[SELECT_DELAY-1] == TARGET_BITS'(k));
      valid_next = valid_next | (select[k] & station_valid[k]);
      data_next = data_next | ({WORD_BITS{select[k]}} & station_data[k*WORD_BITS +: WORD_BITS]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= data_next;
  end

endmodule
