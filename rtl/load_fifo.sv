// Load FIFO whose slots are reserved at issue and written on return, in any order.
module load_fifo
  import wwmc_pkg::*;
#(
  parameter int DEPTH = LOAD_FIFO_DEPTH,
  parameter int SLOT_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // RESERVATION
  input  logic                 reserve,
  output logic                 slot_free,
  output logic [SLOT_BITS-1:0] reserve_slot,

  // WRITE PORTS
  input  logic                 local_write,
  input  logic [SLOT_BITS-1:0] local_slot,
  input  logic [63:0]          local_data,
  input  logic                 remote_write,
  input  logic [SLOT_BITS-1:0] remote_slot,
  input  logic [63:0]          remote_data,

  // ARRAY CONSUMER
  output logic                 head_ready,
  output logic [63:0]          head_data,
  input  logic                 send,
  input  logic                 pop,
  input  logic                 flush,

  // ENGINE CONSUMER
  input  logic                 feeds_engine,
  input  logic [2:0]           index_wanted,
  output logic [2:0]           index_offered,
  output logic [15:0]          index_word,
  input  logic [2:0]           index_take
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [63:0]           words [DEPTH];
  logic [DEPTH-1:0]      filled;
  logic [DEPTH-1:0]      local_hit;
  logic [DEPTH-1:0]      remote_hit;
  logic [DEPTH-1:0]      slot_write;
  logic [DEPTH-1:0]      slot_clk;

  logic [SLOT_BITS-1:0]  send_slot;
  logic [COUNT_BITS-1:0] occupied;      // reserved and not yet freed
  logic [COUNT_BITS-1:0] sent;          // sent to the array and not yet popped
  logic                  release_one;
  logic                  engine_ready;
  logic                  take;
  logic                  advance;
  logic                  pop_free;

  // SLOT STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign local_hit[i] = local_write & (local_slot == SLOT_BITS'(i));
    assign remote_hit[i] = remote_write & (remote_slot == SLOT_BITS'(i));
    assign slot_write[i] = local_hit[i] | remote_hit[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [63:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= local_hit[i] ? local_data : remote_data;
    end

    assign words[i] = word;
  end

  // HEAD
  // A word being written into the head slot goes straight to the output
  // register, which the pin latencies count on.
  assign head_ready = filled[send_slot] | (local_write & (local_slot == send_slot)) | (remote_write & (remote_slot == send_slot));

  always_comb begin
    if (filled[send_slot]) begin
      head_data = words[send_slot];
    end else if (local_write && (local_slot == send_slot)) begin
      head_data = local_data;
    end else begin
      head_data = remote_data;
    end
  end

  // ENGINE CONSUMER
  // An engine takes only once the array has popped every word sent to it,
  // because slots are freed in order.
  assign engine_ready = feeds_engine & filled[send_slot] & (sent == '0);
  assign index_offered[0] = engine_ready & index_wanted[0];
  assign index_offered[1] = engine_ready & index_wanted[1] & !index_wanted[0];
  assign index_offered[2] = engine_ready & index_wanted[2] & !index_wanted[1] & !index_wanted[0];
  assign index_word = words[send_slot][15:0];
  assign take = (index_take & index_offered) != 3'b000;

  // POINTERS
  // Slots are freed in order behind the send pointer, so the counts alone
  // tell which slots are free.
  assign advance = send | take;
  assign pop_free = pop & (sent != '0);
  assign release_one = pop_free | take;
  assign slot_free = (occupied != COUNT_BITS'(DEPTH)) | pop_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_slot <= '0;
      send_slot <= '0;
    end else begin
      if (reserve) begin
        reserve_slot <= (reserve_slot == SLOT_BITS'(DEPTH - 1)) ? '0 : reserve_slot + 1'b1;
      end
      if (advance) begin
        send_slot <= (send_slot == SLOT_BITS'(DEPTH - 1)) ? '0 : send_slot + 1'b1;
      end
    end
  end

  // The link going down frees every word sent and not popped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      sent <= '0;
    end else begin
      if (release_one) begin
        occupied <= occupied + COUNT_BITS'(reserve) - 1'b1;
      end else if (flush) begin
        occupied <= occupied + COUNT_BITS'(reserve) - sent;
      end else begin
        occupied <= occupied + COUNT_BITS'(reserve);
      end
      if (flush) begin
        sent <= '0;
      end else begin
        sent <= sent + COUNT_BITS'(send) - COUNT_BITS'(pop_free);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        filled[i] <= (filled[i] | slot_write[i]) & !(advance && (send_slot == SLOT_BITS'(i)));
      end
    end
  end

endmodule
