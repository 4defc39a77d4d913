// Gather crossbar of the unpaired case: the two word writes of a beat compete apart, and a core reset clears every fill request.
module gather_crossbar
  import wwmc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // REQUESTERS
  input  logic [NUM_TILES:0]                     gather_req_valid,
  input  logic [(NUM_TILES+1)*COL_ADDR_BITS-1:0] gather_req_addr,
  input  logic                                   net_word_write,
  input  logic [WORD_BITS-1:0]                   net_word_data,
  output logic [NUM_TILES:0]                     gather_req_credit,
  output logic [NUM_TILES:0]                     gather_rsp_valid,
  output logic [(NUM_TILES+1)*WORD_BITS-1:0]     gather_rsp_data,

  // TARGETS
  output logic [NUM_TILES-1:0]                   fill_req_valid,
  output logic [NUM_TILES-1:0]                   fill_req_write,
  output logic [NUM_TILES*TILE_ADDR_BITS-1:0]    fill_req_addr,
  output logic [NUM_TILES*WORD_BITS-1:0]         fill_req_data,
  input  logic [NUM_TILES-1:0]                   fill_rsp_valid,
  input  logic [NUM_TILES*WORD_BITS-1:0]         fill_rsp_data
);

  // Each lane between a tile and the crossbar is one register-to-register hop,
  // from the tile's port register to a crossbar register. Legs run from under
  // 70 um (tiles 3 and 4) to about 420 um (tiles 0 and 7), and every one keeps
  // this single station because the response select needs one fill latency
  // for all pairs.

  localparam int REQUESTERS = NUM_TILES + 1;
  localparam int NET = NUM_TILES;
  localparam int TARGET_BITS = COL_ADDR_BITS - TILE_ADDR_BITS;
  localparam int NET_PAYLOAD_BITS = 1 + WORD_BITS + COL_ADDR_BITS;

  logic [REQUESTERS-1:0]       head_valid;
  logic [COL_ADDR_BITS-1:0]    head_addr [REQUESTERS];
  logic [NET_PAYLOAD_BITS-1:0] net_head;
  logic                        head_write;
  logic [WORD_BITS-1:0]        head_data;
  logic [REQUESTERS-1:0]       request [NUM_TILES];
  logic [REQUESTERS-1:0]       grant [NUM_TILES];
  logic [REQUESTERS-1:0]       pop;
  logic [TILE_ADDR_BITS-1:0]   fill_addr_next [NUM_TILES];
  logic [WORD_BITS-1:0]        write_data;
  logic [NUM_TILES-1:0]        station_valid;
  logic [NUM_TILES*WORD_BITS-1:0] station_data;

  // INPUT BUFFERS
  for (genvar r = 0; r < NUM_TILES; r++) begin : g_tile_buffer
    crossbar_input_buffer #(
      .WIDTH(COL_ADDR_BITS)
    ) u_buffer (
      .clk,
      .rst_n,
      .in_valid(gather_req_valid[r]),
      .in_payload(gather_req_addr[r*COL_ADDR_BITS +: COL_ADDR_BITS]),
      .credit(gather_req_credit[r]),
      .head_valid(head_valid[r]),
      .head_payload(head_addr[r]),
      .pop(pop[r])
    );
  end

  crossbar_input_buffer #(
    .WIDTH(NET_PAYLOAD_BITS)
  ) u_net_buffer (
    .clk,
    .rst_n,
    .in_valid(gather_req_valid[NET]),
    .in_payload({net_word_write, net_word_data, gather_req_addr[NET*COL_ADDR_BITS +: COL_ADDR_BITS]}),
    .credit(gather_req_credit[NET]),
    .head_valid(head_valid[NET]),
    .head_payload(net_head),
    .pop(pop[NET])
  );

  assign head_write = net_head[NET_PAYLOAD_BITS-1];
  assign head_data = net_head[COL_ADDR_BITS +: WORD_BITS];
  assign head_addr[NET] = net_head[COL_ADDR_BITS-1:0];

  // TARGET ARBITERS
  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        request[k][r] = head_valid[r] & (head_addr[r][COL_ADDR_BITS-1:TILE_ADDR_BITS] == TARGET_BITS'(k));
      end
    end
  end

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_target
    target_arbiter #(
      .REQUESTERS(REQUESTERS)
    ) u_arbiter (
      .clk,
      .rst_n,
      .request(request[k]),
      .grant(grant[k])
    );
  end

  // A head asks for one target only, so it is granted at most once.
  always_comb begin
    pop = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      pop = pop | grant[k];
    end
  end

  // FILL REQUEST REGISTERS
  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      fill_addr_next[k] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        fill_addr_next[k] = fill_addr_next[k] | ({TILE_ADDR_BITS{grant[k][r]}} & head_addr[r][TILE_ADDR_BITS-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= '0;
    end else begin
      for (int k = 0; k < NUM_TILES; k++) begin
        fill_req_valid[k] <= |grant[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      fill_req_write[k] <= grant[k][NET] & head_write;
      fill_req_addr[k*TILE_ADDR_BITS +: TILE_ADDR_BITS] <= fill_addr_next[k];
    end
  end

  // Only the network port writes, so one register holds its head's data for
  // all eight targets and a target ignores it on reads. It drives a trunk
  // north and south from the crossbar, no longer than the longest leg.
  always_ff @(posedge clk) begin
    write_data <= head_data;
  end

  assign fill_req_data = {NUM_TILES{write_data}};

  // RESPONSE STATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= '0;
    end else begin
      station_valid <= fill_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    station_data <= fill_rsp_data;
  end

  // RESPONSE SELECTS
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_response
    response_select u_select (
      .clk,
      .rst_n,
      .grant_valid(pop[r]),
      .grant_target(head_addr[r][COL_ADDR_BITS-1:TILE_ADDR_BITS]),
      .station_valid,
      .station_data,
      .rsp_valid(gather_rsp_valid[r]),
      .rsp_data(gather_rsp_data[r*WORD_BITS +: WORD_BITS])
    );
  end

endmodule
