`timescale 1ns/1ps

module shift_tb;

  import wwmc_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;

  // SHIFT CLOCK
  // One 100 MHz clock drives clk and ring_clk, as in the scan check. It starts
  // high, so that rising edge k comes at k periods and its bit is driven on
  // the falling edge before it.
  logic shift_clk = 1;
  always #(SHIFT_PERIOD_NS / 2) shift_clk = ~shift_clk;

  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // DESIGN
  // Resets are held high, scan_en and scan_mode high, and every other input
  // low, as a tester holds them through shift.
`ifdef POWER_COLUMN
  column dut (
    .clk             (shift_clk),
    .ring_clk        (shift_clk),
    .rst_n           (1'b1),
    .ring_rst_n      (1'b1),
    .arr_ld0_valid   (),
    .arr_ld0_data    (),
    .arr_ld0_credit  ('0),
    .arr_ld1_valid   (),
    .arr_ld1_data    (),
    .arr_ld1_credit  ('0),
    .arr_st_valid    ('0),
    .arr_st_index    ('0),
    .arr_st_data     ('0),
    .arr_st_credit   (),
    .arr_tile_ready  (),
    .arr_array_ready ('0),
    .net_req_valid   (1'b0),
    .net_req_ready   (),
    .net_req_write   (1'b0),
    .net_req_addr    ('0),
    .net_req_data    ('0),
    .net_rsp_valid   (),
    .net_rsp_ready   (1'b0),
    .net_rsp_data    (),
    .ring_in_valid   (1'b0),
    .ring_in_ready   (),
    .ring_in_write   (1'b0),
    .ring_in_target  ('0),
    .ring_in_addr    ('0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_status (),
    .ring_out_data   (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  tile dut (
    .clk               (shift_clk),
    .ring_clk          (shift_clk),
    .rst_n             (1'b1),
    .ring_rst_n        (1'b1),
    .arr_ld0_valid     (),
    .arr_ld0_data      (),
    .arr_ld0_credit    (1'b0),
    .arr_ld1_valid     (),
    .arr_ld1_data      (),
    .arr_ld1_credit    (1'b0),
    .arr_st_valid      (1'b0),
    .arr_st_index      (1'b0),
    .arr_st_data       (64'd0),
    .arr_st_credit     (),
    .arr_tile_ready    (),
    .arr_array_ready   (1'b0),
    .gather_req_valid  (),
    .gather_req_addr   (),
    .gather_req_credit (1'b0),
    .gather_rsp_valid  (1'b0),
    .gather_rsp_data   (64'd0),
    .fill_req_valid    (1'b0),
    .fill_req_write    (1'b0),
    .fill_req_addr     (10'd0),
    .fill_req_data     (64'd0),
    .fill_rsp_valid    (),
    .fill_rsp_data     (),
    .ring_in_valid     (1'b0),
    .ring_in_write     (1'b0),
    .ring_in_tile      (3'd0),
    .ring_in_addr      (6'd0),
    .ring_in_data      (32'd0),
    .ring_in_taken     (1'b0),
    .ring_out_valid    (),
    .ring_out_write    (),
    .ring_out_tile     (),
    .ring_out_addr     (),
    .ring_out_data     (),
    .ring_out_taken    (),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .tile_id           (3'd0)
  );
`endif

  // PATTERN
  // The scan check's 0011, repeated on every chain. It first fills the
  // longest chain and its margin, and then runs for the window, where every
  // scan flop toggles once in two cycles.
  function automatic bit pattern(int cycle);
    return ((cycle - 1) % 4) >= 2;
  endfunction

  // WINDOW
  // The simulator records activity from rising edge fill_cycles on, which
  // comes at fill_cycles periods, and the run ends at rising edge
  // fill_cycles + window_cycles.
  int fill_cycles;
  int window_cycles;
  int toggles [SCAN_CHAINS];
  int unknowns [SCAN_CHAINS];
  logic [SCAN_CHAINS-1:0] previous;
  int failures = 0;

  initial begin
    if (!$value$plusargs("fill_cycles=%d", fill_cycles)
        || !$value$plusargs("window_cycles=%d", window_cycles)) begin
      $fatal(1, "POWER FAIL: +fill_cycles=N and +window_cycles=N are required");
    end
    if (fill_cycles < 1 || window_cycles < 100) begin
      $fatal(1, "POWER FAIL: the fill needs a cycle and the window 100 or more");
    end

    // SHIFT
    // Bit k is driven on the falling edge before rising edge k. Each chain's
    // output after a rising edge of the window is read on the falling edge
    // after it.
    for (int k = 1; k <= fill_cycles + window_cycles; k++) begin
      @(negedge shift_clk);
      if (k > fill_cycles + 1) begin
        foreach (toggles[c]) begin
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
          end else if (k > fill_cycles + 2 && scan_out[c] !== previous[c]) begin
            toggles[c]++;
          end
        end
      end
      previous = scan_out;
      scan_in = {SCAN_CHAINS{pattern(k)}};
    end
    #(SHIFT_PERIOD_NS / 2);
    if ($realtime != (fill_cycles + window_cycles) * SHIFT_PERIOD_NS) begin
      $error("POWER FAIL: the window ends at %0.3f ns, not at rising edge %0d", $realtime, fill_cycles + window_cycles);
    end

    // CHECK
    // A full chain shows the pattern at its output, so that it toggles once
    // in every two cycles of the window and is never unknown.
    foreach (toggles[c]) begin
      if (unknowns[c] > 0 || toggles[c] < window_cycles / 2 - 2 || toggles[c] > window_cycles / 2 + 1) begin
        failures++;
        $display("POWER chain %0d: %0d unknown samples and %0d toggles in %0d cycles", c, unknowns[c], toggles[c], window_cycles);
      end
    end
    if (failures > 0) begin
      $error("POWER FAIL: %0d of %0d chains did not shift the pattern through the window", failures, SCAN_CHAINS);
    end else begin
      $display("POWER PASS: shift window of %0d cycles at %0.1f ns from %0.1f ns, after %0d cycles of fill, %0d chains toggling once in two cycles",
               window_cycles, SHIFT_PERIOD_NS, fill_cycles * SHIFT_PERIOD_NS, fill_cycles, SCAN_CHAINS);
    end
    $finish;
  end

endmodule
