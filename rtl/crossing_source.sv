// Request side of a four-phase handshake that carries one register access into another clock domain.
module crossing_source (
  input  logic clk,
  input  logic clear_n,             // aligned reset of either domain
  input  logic start,
  input  logic start_write,
  input  logic [5:0] start_addr,
  input  logic [31:0] start_data,
  output logic request,
  output logic held_write,
  output logic [5:0] held_addr,
  output logic [31:0] held_data,
  input  logic acknowledge,         // from the target domain
  input  logic [31:0] response,     // from the target domain, held while acknowledge is high
  output logic busy,
  output logic done,
  output logic [31:0] response_held
);

  logic acknowledge_sync;
  logic idle;

  // ACKNOWLEDGE SYNCHRONIZER
  sync_cell u_acknowledge_sync (
    .clk,
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign busy = request | acknowledge_sync;
  assign idle = ~busy;
  assign done = request & acknowledge_sync & clear_n;

  // REQUEST
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      request <= 1'b0;
    end else if (done) begin
      request <= 1'b0;
    end else if (start && idle) begin
      request <= 1'b1;
    end
  end

  // HELD COMMAND
  // Loaded only while request is low, so the target never samples a changing word.
  always_ff @(posedge clk) begin
    if (start && idle) begin
      held_write <= start_write;
      held_addr <= start_addr;
      held_data <= start_data;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (done) begin
      response_held <= response;
    end
  end

endmodule
