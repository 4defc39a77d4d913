// Request buffer of one crossbar requester, returned to it by credits.
module crossbar_input_buffer
  import wwmc_pkg::*;
#(
  parameter int WIDTH = COL_ADDR_BITS
) (
  input  logic             clk,
  input  logic             rst_n,

  // REQUESTER LANE
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_payload,
  output logic             credit,

  // HEAD
  output logic             head_valid,
  output logic [WIDTH-1:0] head_payload,
  output logic             next_valid,   // an entry waits behind the head
  input  logic             pop
);

  localparam int DEPTH = XBAR_BUFFER_DEPTH;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] full;
  logic [DEPTH-1:0] write_sel;  // one-hot, next free entry
  logic [DEPTH-1:0] read_sel;   // one-hot, head entry

  // ENTRY STORAGE
  // The lane lands through one mux only, because it arrives at the end of a
  // long leg. A free entry is written every cycle whatever in_valid says,
  // which is safe because the requester's credits keep it free.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_sel[i] && !full[i]) begin
        entry[i] <= in_payload;
      end
    end
  end

  // HEAD
  always_comb begin
    head_valid = 1'b0;
    head_payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_valid = head_valid | (read_sel[i] & full[i]);
      head_payload = head_payload | ({WIDTH{read_sel[i]}} & entry[i]);
    end
  end

  assign next_valid = |({read_sel[DEPTH-2:0], read_sel[DEPTH-1]} & full);

  // POINTERS AND CREDIT
  // The credit is registered at the pop, so the requester can spend it again
  // four cycles after it first spent it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_sel <= DEPTH'(1);
      read_sel <= DEPTH'(1);
      credit <= 1'b0;
    end else begin
      full <= (full | (write_sel & {DEPTH{in_valid}})) & ~(read_sel & {DEPTH{pop}});
      if (in_valid) begin
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
      credit <= pop;
    end
  end

endmodule
