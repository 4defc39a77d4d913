// Crossbar between the three engines, the fill port and the four banks.
module bank_crossbar
  import wwmc_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(LOAD_FIFO_DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // ARBITRATION
  input  logic [3:0]                fill_request,
  input  logic [3:0][2:0]           engine_grant,    // per bank, per engine
  output logic [2:0]                engine_granted,

  // ACCESSES
  input  logic                      fill_write,
  input  logic [7:0]                fill_row,
  input  logic [63:0]               fill_data,
  input  logic [1:0][7:0]           load_row,
  input  logic [1:0][SLOT_BITS-1:0] load_slot,
  input  logic [7:0]                store_row,
  input  logic [63:0]               store_data,

  // BANKS
  output logic [3:0]                bank_enable,
  output logic [3:0]                bank_write,
  output logic [3:0][7:0]           bank_row,
  output logic [3:0][63:0]          bank_write_data,
  input  logic [3:0][63:0]          bank_read_data,

  // RETURN REGISTERS
  output logic [1:0]                return_valid,
  output logic [1:0][SLOT_BITS-1:0] return_slot,
  output logic [1:0][63:0]          return_data
);

  logic [1:0]                read_valid;
  logic [1:0][3:0]           read_bank;
  logic [1:0][SLOT_BITS-1:0] read_slot;
  logic [1:0][63:0]          read_word;

  // ADDRESS AND WRITE DATA
  // No register sits between the arbiters and the banks: each SRAM samples
  // its access in the cycle it is granted.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_enable[b] = fill_request[b] | (engine_grant[b] != 3'b000);
    assign bank_write[b] = fill_request[b] ? fill_write : engine_grant[b][2];
    assign bank_write_data[b] = fill_request[b] ? fill_data : store_data;

    always_comb begin
      bank_row[b] = '0;
      if (fill_request[b]) begin
        bank_row[b] = fill_row;
      end else begin
        for (int e = 0; e < 2; e++) begin
          bank_row[b] = bank_row[b] | (engine_grant[b][e] ? load_row[e] : 8'h00);
        end
        bank_row[b] = bank_row[b] | (engine_grant[b][2] ? store_row : 8'h00);
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_granted
    assign engine_granted[e] = engine_grant[0][e] | engine_grant[1][e] | engine_grant[2][e] | engine_grant[3][e];
  end

  // READ DATA BACK
  // The bank and slot of each granted load read follow it by one cycle, when
  // the SRAM drives its word.
  for (genvar e = 0; e < 2; e++) begin : g_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[e] <= 1'b0;
        return_valid[e] <= 1'b0;
      end else begin
        read_valid[e] <= engine_granted[e];
        return_valid[e] <= read_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      if (engine_granted[e]) begin
        read_bank[e] <= {engine_grant[3][e], engine_grant[2][e], engine_grant[1][e], engine_grant[0][e]};
        read_slot[e] <= load_slot[e];
      end
    end

    always_comb begin
      read_word[e] = '0;
      for (int b = 0; b < 4; b++) begin
        read_word[e] = read_word[e] | (read_bank[e][b] ? bank_read_data[b] : 64'h0);
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid[e]) begin
        return_slot[e] <= read_slot[e];
        return_data[e] <= read_word[e];
      end
    end
  end

endmodule
