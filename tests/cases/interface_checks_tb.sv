`timescale 1ns/1ps

module interface_checks_tb;

  import wwmc_pkg::*;

  localparam int SLOT_BITS = $clog2(LOAD_FIFO_DEPTH);

  logic clk = 0;
  logic rst_n = 0;

  bit pop_unsent = 0;
  bit start_busy = 0;

  always #0.5 clk = ~clk;

  // LOAD FIFO
  logic                 reserve = 0;
  wire                  slot_free;
  wire  [SLOT_BITS-1:0] reserve_slot;
  logic                 local_write = 0;
  logic [SLOT_BITS-1:0] local_slot = '0;
  wire                  head_ready;
  wire  [63:0]          head_data;
  logic                 send = 0;
  logic                 pop = 0;
  wire  [2:0]           index_offered;
  wire  [15:0]          index_word;

  load_fifo fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .reserve       (reserve),
    .slot_free     (slot_free),
    .reserve_slot  (reserve_slot),
    .local_write   (local_write),
    .local_slot    (local_slot),
    .local_data    (64'h0123_4567_89ab_cdef),
    .remote_write  (1'b0),
    .remote_slot   ('0),
    .remote_data   ('0),
    .head_ready    (head_ready),
    .head_data     (head_data),
    .send          (send),
    .pop           (pop),
    .flush         (1'b0),
    .feeds_engine  (1'b0),
    .index_wanted  (3'b000),
    .index_offered (index_offered),
    .index_word    (index_word),
    .index_take    (3'b000)
  );

  // CROSSING SOURCE
  logic        start = 0;
  wire         request;
  wire         held_write;
  wire  [5:0]  held_addr;
  wire  [31:0] held_data;
  logic        acknowledge = 0;
  wire         busy;
  wire         done;
  wire  [31:0] response_held;

  crossing_source source (
    .clk           (clk),
    .clear_n       (rst_n),
    .start         (start),
    .start_write   (1'b1),
    .start_addr    (6'h1f),
    .start_data    (32'h5a5a_0001),
    .request       (request),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_data     (held_data),
    .acknowledge   (acknowledge),
    .response      (32'h0),
    .busy          (busy),
    .done          (done),
    .response_held (response_held)
  );

  // The target stand-in acknowledges a request and lets go once it falls.
  always @(posedge clk)
    acknowledge <= request;

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1;
    @(negedge clk);
    signal = 0;
  endtask

  initial begin
    pop_unsent = $test$plusargs("pop_unsent");
    start_busy = $test$plusargs("start_busy");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (2) @(posedge clk);

    // ONE WORD SENT AND POPPED
    pulse(reserve);
    @(negedge clk);
    local_slot = reserve_slot - 1'b1;
    pulse(local_write);
    pulse(send);
    repeat (2) @(posedge clk);
    pulse(pop);
    if (pop_unsent)
      pulse(pop);

    // ONE TRANSFER, STARTED WHILE IDLE
    repeat (2) @(posedge clk);
    pulse(start);
    if (start_busy) begin
      @(posedge clk);
      pulse(start);
    end
    repeat (12) @(posedge clk);

    if (fifo.u_load_fifo_check.failures + source.u_crossing_source_check.failures > 0)
      $display("INTERFACE_CHECKS FAIL: %0d pops with nothing sent, %0d starts while busy",
               fifo.u_load_fifo_check.failures, source.u_crossing_source_check.failures);
    else if (busy !== 1'b0)
      $display("INTERFACE_CHECKS ERROR: the crossing is still busy");
    else
      $display("INTERFACE_CHECKS PASS: a word sent and popped, and a transfer started while idle");
    $finish;
  end

endmodule
