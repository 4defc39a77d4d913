`timescale 1ns/1ps

module idle_tb;

  import wwmc_pkg::*;

  // CLOCKS AND RESETS
  // The workload's clocks, and the reset lengths of the interface.
  localparam real CLK_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam real CORE_RESET_NS = 80.0;
  localparam real RING_RESET_NS = 40.0;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // The halves are 555 and 556 ps, since the time step of 1 ps would round
  // both up and stretch the period to 1.112 ns.
  always begin
    #0.555 clk = 1;
    #0.556 clk = 0;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // DESIGN
  // Every input is held at its idle value: no valid, no credit, no
  // configuration frame, and the array's ready high as on a link that is up.
`ifdef POWER_COLUMN
  wire [NUM_TILES-1:0]           arr_ld0_valid;
  wire [NUM_TILES-1:0]           arr_ld1_valid;
  wire [NUM_TILES-1:0]           arr_st_credit;
  wire [NUM_TILES-1:0]           arr_tile_ready;
  wire                           net_req_ready;
  wire                           net_rsp_valid;
  wire                           ring_in_ready;
  wire                           ring_out_valid;
  wire [SCAN_CHAINS-1:0]         scan_out;

  column dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .arr_ld0_valid   (arr_ld0_valid),
    .arr_ld0_data    (),
    .arr_ld0_credit  ('0),
    .arr_ld1_valid   (arr_ld1_valid),
    .arr_ld1_data    (),
    .arr_ld1_credit  ('0),
    .arr_st_valid    ('0),
    .arr_st_index    ('0),
    .arr_st_data     ('0),
    .arr_st_credit   (arr_st_credit),
    .arr_tile_ready  (arr_tile_ready),
    .arr_array_ready ('1),
    .net_req_valid   (1'b0),
    .net_req_ready   (net_req_ready),
    .net_req_write   (1'b0),
    .net_req_addr    ('0),
    .net_req_data    ('0),
    .net_rsp_valid   (net_rsp_valid),
    .net_rsp_ready   (1'b1),
    .net_rsp_data    (),
    .ring_in_valid   (1'b0),
    .ring_in_ready   (ring_in_ready),
    .ring_in_write   (1'b0),
    .ring_in_target  ('0),
    .ring_in_addr    ('0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_status (),
    .ring_out_data   (),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  wire [4*NUM_TILES+1:0] transfers = {arr_ld0_valid, arr_ld1_valid, arr_st_credit, net_rsp_valid, ring_out_valid};
  wire [NUM_TILES:0] readies = {arr_tile_ready, net_req_ready};
`else
  wire                   arr_ld0_valid;
  wire                   arr_ld1_valid;
  wire                   arr_st_credit;
  wire                   arr_tile_ready;
  wire                   gather_req_valid;
  wire                   fill_rsp_valid;
  wire                   ring_out_valid;
  wire [SCAN_CHAINS-1:0] scan_out;

  tile dut (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .arr_ld0_valid     (arr_ld0_valid),
    .arr_ld0_data      (),
    .arr_ld0_credit    (1'b0),
    .arr_ld1_valid     (arr_ld1_valid),
    .arr_ld1_data      (),
    .arr_ld1_credit    (1'b0),
    .arr_st_valid      (1'b0),
    .arr_st_index      (1'b0),
    .arr_st_data       (64'd0),
    .arr_st_credit     (arr_st_credit),
    .arr_tile_ready    (arr_tile_ready),
    .arr_array_ready   (1'b1),
    .gather_req_valid  (gather_req_valid),
    .gather_req_addr   (),
    .gather_req_credit (1'b0),
    .gather_rsp_valid  (1'b0),
    .gather_rsp_data   (64'd0),
    .fill_req_valid    (1'b0),
    .fill_req_write    (1'b0),
    .fill_req_addr     (10'd0),
    .fill_req_data     (64'd0),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_data     (),
    .ring_in_valid     (1'b0),
    .ring_in_write     (1'b0),
    .ring_in_tile      (3'd0),
    .ring_in_addr      (6'd0),
    .ring_in_data      (32'd0),
    .ring_in_taken     (1'b0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (),
    .ring_out_tile     (),
    .ring_out_addr     (),
    .ring_out_data     (),
    .ring_out_taken    (),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .tile_id           (3'd0)
  );

  wire [5:0] transfers = {arr_ld0_valid, arr_ld1_valid, arr_st_credit, gather_req_valid, fill_rsp_valid, ring_out_valid};
  wire [0:0] readies = arr_tile_ready;
`endif

  // WINDOW
  // The simulator records activity from window_from_ns on, and the run ends
  // after exactly window_cycles periods of clk.
  int window_from_ns;
  int window_cycles;
  real window_end_ns;
  int samples = 0;
  int faults = 0;

  task automatic fault(string message);
    faults++;
    if (faults <= 20) begin
      $display("POWER %s at %0.3f ns", message, $realtime);
    end
  endtask

  // Valid outputs and credits must stay low and every ready high, because a
  // tile or column without configuration has nothing to send.
  always @(negedge clk) begin
    if ($realtime > window_from_ns && $realtime < window_end_ns) begin
      samples++;
      if ($isunknown(transfers) || transfers != '0) begin
        fault($sformatf("transfer outputs %b in the idle window", transfers));
      end
      if ($isunknown(readies) || readies != '1) begin
        fault($sformatf("ready outputs %b in the idle window", readies));
      end
    end
  end

  initial begin
    if (!$value$plusargs("window_from_ns=%d", window_from_ns)
        || !$value$plusargs("window_cycles=%d", window_cycles)) begin
      $fatal(1, "POWER FAIL: +window_from_ns=NS and +window_cycles=N are required");
    end
    if (window_from_ns < CORE_RESET_NS || window_from_ns < RING_RESET_NS || window_cycles < 1000) begin
      $fatal(1, "POWER FAIL: the window must start after both resets and last 1000 cycles or more");
    end
    window_end_ns = window_from_ns + window_cycles * CLK_PERIOD_NS;

    fork
      #(CORE_RESET_NS) rst_n = 1;
      #(RING_RESET_NS) ring_rst_n = 1;
    join
    #(window_end_ns - CORE_RESET_NS);

    if (samples < window_cycles - 2) begin
      $error("POWER FAIL: %0d of %0d cycles sampled", samples, window_cycles);
    end else if (faults > 0) begin
      $error("POWER FAIL: %0d idle cycles with traffic or unknown outputs", faults);
    end else begin
      $display("POWER PASS: idle window of %0d clk cycles from %0d ns to %0.3f ns, no transfer at any port",
               window_cycles, window_from_ns, window_end_ns);
    end
    $finish;
  end

endmodule
