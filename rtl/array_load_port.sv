// Array load port: link credits and the east-edge output register.
module array_load_port
  import wwmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        tile_ready,

  // PINS
  output logic        valid,
  output logic [63:0] data,
  input  logic        credit,

  // LOAD FIFO
  input  logic        feeds_engine,
  input  logic        head_ready,
  input  logic [63:0] head_data,
  output logic        send,
  output logic        pop,
  output logic        flush
);

  localparam int CREDIT_BITS = $clog2(ARRAY_BUFFER_WORDS + 1);

  logic                   credit_q;
  logic                   credit_seen;
  logic [CREDIT_BITS-1:0] initial_credits;   // credits seen since the link came up, up to the buffer size
  logic                   initial_done;
  logic [CREDIT_BITS-1:0] link_credits;
  logic                   valid_q;

  // CREDIT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit;
    end
  end

  assign credit_seen = credit_q & link_up;
  assign initial_done = initial_credits == CREDIT_BITS'(ARRAY_BUFFER_WORDS);

  // The first credits after the link comes up fill the array's buffer and
  // free no slot. Every later credit is a pop.
  assign pop = credit_seen & initial_done;
  assign flush = !link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= '0;
    end else if (!link_up) begin
      initial_credits <= '0;
    end else if (credit_seen && !initial_done) begin
      initial_credits <= initial_credits + 1'b1;
    end
  end

  // LINK CREDITS
  assign send = link_up & !feeds_engine & head_ready & ((link_credits != '0) | credit_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credits <= '0;
    end else if (!link_up) begin
      link_credits <= '0;
    end else begin
      link_credits <= link_credits + CREDIT_BITS'(credit_seen) - CREDIT_BITS'(send);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      data <= head_data;
    end
  end

  // A word goes out only after a cycle with the link up at the pins, so a
  // one-cycle drop of the array's ready cannot pass a word already written off.
  assign valid = valid_q & link_up & tile_ready;

endmodule
