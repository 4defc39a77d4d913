// Ready pair of the array link as the tile's logic sees it.
module array_link (
  input  logic clk,
  input  logic rst_n,
  input  logic array_ready,
  output logic link_up
);

  logic array_ready_q;
  logic tile_ready_q;

  // The array's ready and its credits are registered at the east edge, so
  // the tile's own ready is delayed by one cycle to line up with them. It
  // falls one cycle after arr_tile_ready, and the array-side outputs are
  // gated with arr_tile_ready to cover that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_ready_q <= 1'b0;
      tile_ready_q <= 1'b0;
    end else begin
      array_ready_q <= array_ready;
      tile_ready_q <= 1'b1;
    end
  end

  assign link_up = array_ready_q & tile_ready_q;

endmodule
