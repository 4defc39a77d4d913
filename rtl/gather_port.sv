// Gather port: remote reads into the column crossbar and their in-order responses.
module gather_port
  import wwmc_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(LOAD_FIFO_DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // LOAD ENGINES
  input  logic [1:0]                request,
  input  logic [1:0][12:0]          address,
  input  logic [1:0][SLOT_BITS-1:0] slot,
  output logic [1:0]                grant,

  // RESPONSE WRITES
  output logic [1:0]                write,
  output logic [SLOT_BITS-1:0]      write_slot,
  output logic [63:0]               write_data,

  // PINS
  output logic                      req_valid,
  output logic [12:0]               req_address,
  input  logic                      req_credit,
  input  logic                      rsp_valid,
  input  logic [63:0]               rsp_data
);

  // Every outstanding request holds an unfilled slot of a load FIFO, so the
  // order queue never holds more than both FIFOs together.
  localparam int QUEUE_DEPTH = 2 * LOAD_FIFO_DEPTH;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_BITS = $clog2(XBAR_BUFFER_DEPTH + 1);

  logic                   credit_q;
  logic [CREDIT_BITS-1:0] credits;
  logic                   prefer_second;
  logic                   spend;
  logic                   have_credit;
  logic                   rsp_valid_q;

  logic [SLOT_BITS:0]     queue [QUEUE_DEPTH];   // engine and slot of each request, newest first
  logic [QUEUE_BITS:0]    queue_count;
  logic [SLOT_BITS:0]     oldest;
  logic                   pending;
  logic                   pop;
  logic                   spend_clk;             // request address and order queue

  // REQUEST ARBITRATION
  // A credit just registered at the pin can be spent in the same cycle, which
  // keeps the crossbar's credit loop at four cycles.
  assign have_credit = (credits != '0) | credit_q;
  assign grant[0] = have_credit & request[0] & (!request[1] | !prefer_second);
  assign grant[1] = have_credit & request[1] & (!request[0] | prefer_second);
  assign spend = grant[0] | grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_second <= 1'b0;
    end else if (spend) begin
      prefer_second <= grant[0];
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= CREDIT_BITS'(XBAR_BUFFER_DEPTH);
    end else begin
      credit_q <= req_credit;
      credits <= credits + CREDIT_BITS'(credit_q) - CREDIT_BITS'(spend);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= spend;
    end
  end

  // Only a spent credit loads the request address and the order queue, so
  // both take a clock gated on it and need no enable of their own.
  clock_gate u_spend_gate (
    .clk         (clk),
    .enable      (spend),
    .test_enable (scan_en),
    .gated_clk   (spend_clk)
  );

  always_ff @(posedge spend_clk) begin
    req_address <= grant[1] ? address[1] : address[0];
  end

  // ORDER QUEUE
  // Every request shifts the queue by one entry, which keeps the oldest at
  // queue_count - 1 and gives no entry a write enable.
  always_ff @(posedge spend_clk) begin
    queue[0] <= {grant[1], grant[1] ? slot[1] : slot[0]};
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      queue[i] <= queue[i-1];
    end
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_count == (QUEUE_BITS + 1)'(i + 1)) begin
        oldest = queue[i];
      end
    end
  end

  assign pending = queue_count != '0;
  assign pop = rsp_valid_q & pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + (QUEUE_BITS + 1)'(spend) - (QUEUE_BITS + 1)'(pop);
    end
  end

  // RESPONSE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      write_data <= rsp_data;
    end
  end

  assign write[0] = pop & !oldest[SLOT_BITS];
  assign write[1] = pop & oldest[SLOT_BITS];
  assign write_slot = oldest[SLOT_BITS-1:0];

endmodule
