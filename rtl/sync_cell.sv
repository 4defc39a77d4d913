// Two-flop synchronizer for a level that comes from another clock domain.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], d};
  end

  assign q = stage[1];

endmodule
