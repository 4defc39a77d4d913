// Row and data register of the bank shift cases, which holds no scan flop.
module bank_shift_register (
  input  logic        clk,
  input  logic [71:0] D,
  output logic [71:0] Q
);

  always_ff @(posedge clk) begin
    Q <= D;
  end

endmodule
