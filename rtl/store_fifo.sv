// Store FIFO of array words with their index sideband, in arrival order.
module store_fifo
  import wwmc_pkg::*;
#(
  parameter int DEPTH = STORE_FIFO_DEPTH,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // STORE PORT
  input  logic                  accept,
  input  logic                  word_index,
  input  logic [63:0]           word_data,
  output logic [COUNT_BITS-1:0] count,

  // STORE ENGINE
  output logic                  data_offered,
  output logic [63:0]           data_word,
  input  logic                  data_take,

  // LOAD ENGINES
  input  logic [1:0]            index_wanted,
  output logic [1:0]            index_offered,
  output logic [15:0]           index_word,
  input  logic [1:0]            index_take
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [64:0]           words [DEPTH];   // index sideband in bit 64
  logic [DEPTH-1:0]      slot_clk;
  logic [INDEX_BITS-1:0] write_slot;
  logic [INDEX_BITS-1:0] read_slot;
  logic [64:0]           head;
  logic                  head_valid;
  logic                  take;

  // STORAGE
  // Every accepted word is written, also one that is taken in the cycle it
  // arrives. The write enable then depends on the input register alone.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (write_slot == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [64:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= {word_index, word_data};
    end

    assign words[i] = word;
  end

  // HEAD
  // With the FIFO empty the head is the store-port register itself.
  assign head = (count == '0) ? {word_index, word_data} : words[read_slot];
  assign head_valid = (count != '0) | accept;

  assign data_offered = head_valid & !head[64];
  assign data_word = head[63:0];

  assign index_offered[0] = head_valid & head[64] & index_wanted[0];
  assign index_offered[1] = head_valid & head[64] & index_wanted[1] & !index_wanted[0];
  assign index_word = head[15:0];

  assign take = data_take | ((index_take & index_offered) != 2'b00);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_slot <= (write_slot == INDEX_BITS'(DEPTH - 1)) ? '0 : write_slot + 1'b1;
      end
      if (take) begin
        read_slot <= (read_slot == INDEX_BITS'(DEPTH - 1)) ? '0 : read_slot + 1'b1;
      end
      count <= count + COUNT_BITS'(accept) - COUNT_BITS'(take);
    end
  end

endmodule
