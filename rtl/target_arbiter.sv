// Round-robin grant of one crossbar target among the buffer heads.
module target_arbiter #(
  parameter int REQUESTERS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] behind_last;  // requesters above the last grant
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] masked_grant;
  logic [REQUESTERS-1:0] plain_grant;
  logic [REQUESTERS-1:0] behind_next;

  function automatic logic [REQUESTERS-1:0] lowest(input logic [REQUESTERS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      lowest[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
  endfunction

  // GRANT
  always_comb begin
    masked = request & behind_last;
    masked_grant = lowest(masked);
    plain_grant = lowest(request);
    if (|masked) begin
      grant = masked_grant;
    end else begin
      grant = plain_grant;
    end
  end

  // PRIORITY
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      behind_next[i] = passed;
      passed = passed | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_last <= '0;
    end else if (|grant) begin
      behind_last <= behind_next;
    end
  end

endmodule
