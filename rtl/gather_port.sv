// Gather port: remote reads into the column crossbar and their in-order responses.
module gather_port
  import wwmc_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(LOAD_FIFO_DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,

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

  logic [SLOT_BITS:0]     queue [QUEUE_DEPTH];   // engine and slot of each request
  logic [QUEUE_BITS-1:0]  push_index;
  logic [QUEUE_BITS-1:0]  pop_index;
  logic [QUEUE_BITS:0]    queue_count;
  logic                   pending;
  logic                   pop;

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

  always_ff @(posedge clk) begin
    if (spend) begin
      req_address <= grant[1] ? address[1] : address[0];
    end
  end

  // ORDER QUEUE
  always_ff @(posedge clk) begin
    if (spend) begin
      queue[push_index] <= {grant[1], grant[1] ? slot[1] : slot[0]};
    end
  end

  assign pending = queue_count != '0;
  assign pop = rsp_valid_q & pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_index <= '0;
      pop_index <= '0;
      queue_count <= '0;
    end else begin
      if (spend) begin
        push_index <= (push_index == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : push_index + 1'b1;
      end
      if (pop) begin
        pop_index <= (pop_index == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : pop_index + 1'b1;
      end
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

  assign write[0] = pop & !queue[pop_index][SLOT_BITS];
  assign write[1] = pop & queue[pop_index][SLOT_BITS];
  assign write_slot = queue[pop_index][SLOT_BITS-1:0];

endmodule
