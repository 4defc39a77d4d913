// Reset synchronizer that asserts at once, releases on the clock and gives a copy aligned on both edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw reset, asserted asynchronously
  input  logic release_ok,   // on clk, holds the release back while low
  input  logic scan_mode,
  output logic reset_n,      // assertion and release on clk edges
  output logic up            // falls with rst_n, rises with reset_n
);

  logic [1:0] sync_stage;
  logic [1:0] align_stage;
  logic released;
  logic functional_up;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  assign released = sync_stage[1] & release_ok;

  // ALIGNMENT
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], released};
  end

  // OUTPUTS
  // Scan shift takes the raw reset so that every flop behind it is controllable from the pin.
  assign functional_up = released & align_stage[1];

  reset_bypass u_reset_bypass (
    .scan_mode,
    .test_reset_n(rst_n),
    .functional_reset_n(align_stage[1]),
    .reset_n
  );

  reset_bypass u_up_bypass (
    .scan_mode,
    .test_reset_n(rst_n),
    .functional_reset_n(functional_up),
    .reset_n(up)
  );

endmodule
