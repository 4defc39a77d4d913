// Target side of the four-phase handshake, which takes one register access into its own clock domain.
module crossing_target (
  input  logic clk,
  input  logic clear_n,             // aligned reset of either domain
  input  logic up,                  // both domains out of reset, falls at once
  input  logic request,             // from the source domain
  input  logic held_write,          // from the source domain, held while request is high
  input  logic [5:0] held_addr,
  input  logic [31:0] held_data,
  output logic strobe,              // one cycle, the command below is valid
  output logic command_write,
  output logic [5:0] command_addr,
  output logic [31:0] command_data,
  input  logic [31:0] response,     // read value in the strobe cycle
  output logic acknowledge,
  output logic [31:0] response_held
);

  logic request_sync;
  logic capture;

  // REQUEST SYNCHRONIZER
  sync_cell u_request_sync (
    .clk,
    .d(request),
    .q(request_sync)
  );

  assign capture = request_sync & ~acknowledge & ~strobe & clear_n;

  // COMMAND CAPTURE
  always_ff @(posedge clk) begin
    if (capture) begin
      command_write <= held_write;
      command_addr <= held_addr;
      command_data <= held_data;
    end
  end

  // STROBE
  // Only this flop samples the asynchronous fall of up. If it misses the capture, the
  // capture repeats on the next cycle from the same held command.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= capture & up;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      acknowledge <= 1'b0;
    end else if (strobe) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // RESPONSE
  // Loaded in the strobe cycle while acknowledge is still low.
  always_ff @(posedge clk) begin
    if (strobe) begin
      response_held <= response;
    end
  end

endmodule
