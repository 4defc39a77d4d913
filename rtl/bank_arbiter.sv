// Per-bank arbiter: the fill port first, then the engines round robin.
module bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fill_request,
  input  logic [2:0] engine_request,
  output logic [2:0] engine_grant
);

  logic [2:0] first;      // one-hot engine that leads the order
  logic [2:0] eligible;

  // ROUND ROBIN
  assign eligible = fill_request ? 3'b000 : engine_request;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      engine_grant[e] = eligible[e] & (first[e] | (first[(e + 2) % 3] & !eligible[(e + 2) % 3]) | (first[(e + 1) % 3] & !eligible[(e + 1) % 3] & !eligible[(e + 2) % 3]));
    end
  end

  // After engine e is granted, the order starts at e+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 3'b001;
    end else if (engine_grant != 3'b000) begin
      first <= {engine_grant[1:0], engine_grant[2]};
    end
  end

endmodule
