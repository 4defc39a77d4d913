// Array store port: the input register and store credits.
module array_store_port
  import wwmc_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(STORE_FIFO_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_up,
  input  logic                  tile_ready,

  // PINS
  input  logic                  valid,
  input  logic                  index,
  input  logic [63:0]           data,
  output logic                  credit,

  // STORE FIFO
  input  logic [COUNT_BITS-1:0] count,
  output logic                  accept,
  output logic                  word_index,
  output logic [63:0]           word_data
);

  logic                  valid_q;
  logic                  credit_q;
  logic                  give;
  logic [COUNT_BITS-1:0] outstanding;   // credits given and not yet used by a word

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      word_index <= index;
      word_data <= data;
    end
  end

  // A word sent while the link is down is dropped.
  assign accept = valid_q & link_up;

  // CREDITS
  // Every entry is either held in the FIFO, credited to the array, or still
  // to be credited, so a credit goes out while the first two leave room.
  assign give = link_up & ((count + outstanding) < COUNT_BITS'(STORE_FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= give;
      if (!link_up) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + COUNT_BITS'(give) - COUNT_BITS'(accept);
      end
    end
  end

  // As for load words, a credit goes out only after a cycle with the link up.
  assign credit = credit_q & link_up & tile_ready;

endmodule
