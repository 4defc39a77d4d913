`timescale 1ns/1ps

module order_queue_tb;

  import wwmc_pkg::*;

  localparam int SLOT_BITS = $clog2(LOAD_FIFO_DEPTH);
  localparam int DEPTH = 2 * LOAD_FIFO_DEPTH;

  logic                      clk = 0;
  logic                      rst_n = 0;
  logic [1:0]                request = '0;
  logic [1:0][12:0]          address = '0;
  logic [1:0][SLOT_BITS-1:0] slot = '0;
  wire  [1:0]                grant;
  wire  [1:0]                write;
  wire  [SLOT_BITS-1:0]      write_slot;
  wire  [63:0]               write_data;
  wire                       req_valid;
  wire  [12:0]               req_address;
  logic                      req_credit = 0;
  logic                      rsp_valid = 0;
  logic [63:0]               rsp_data = '0;

  bit overfill = 0;
  int outstanding = 0;

  always #0.5 clk = ~clk;

  gather_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .request     (request),
    .address     (address),
    .slot        (slot),
    .grant       (grant),
    .write       (write),
    .write_slot  (write_slot),
    .write_data  (write_data),
    .req_valid   (req_valid),
    .req_address (req_address),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data)
  );

  // CROSSBAR STAND-IN
  // Every request gets its buffer credit back at once, and responses come
  // only when the sequence below sends them.
  always @(posedge clk) begin
    req_credit <= req_valid;
    if (grant != 2'b00)
      outstanding++;
    if (write != 2'b00)
      outstanding--;
  end

  // Both engines request until count requests are granted.
  task automatic issue(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      request = 2'b11;
      slot = {SLOT_BITS'(sent % LOAD_FIFO_DEPTH), SLOT_BITS'(sent % LOAD_FIFO_DEPTH)};
      #0.1;
      if (grant != 2'b00)
        sent++;
    end
    @(negedge clk);
    request = '0;
  endtask

  task automatic respond(int count);
    repeat (count) begin
      @(negedge clk);
      rsp_valid = 1;
      rsp_data = 64'(count);
    end
    @(negedge clk);
    rsp_valid = 0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    overfill = $test$plusargs("overfill");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);

    // FULL, THEN EMPTY
    issue(overfill ? DEPTH + 1 : DEPTH);
    repeat (8) @(posedge clk);
    respond(outstanding);

    if (dut.u_order_queue_check.failures > 0)
      $display("ORDER_QUEUE FAIL: %0d assertion failures", dut.u_order_queue_check.failures);
    else if (outstanding != 0)
      $display("ORDER_QUEUE ERROR: %0d requests left outstanding", outstanding);
    else
      $display("ORDER_QUEUE PASS: the queue held %0d entries and emptied", overfill ? DEPTH + 1 : DEPTH);
    $finish;
  end

endmodule
