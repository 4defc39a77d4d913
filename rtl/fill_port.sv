// Fill port: crossbar accesses to the banks, answered exactly three cycles later.
module fill_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_mode,

  // PINS
  input  logic            req_valid,
  input  logic            req_write,
  input  logic [9:0]      req_address,
  input  logic [63:0]     req_data,
  output logic            rsp_valid,
  output logic [63:0]     rsp_data,

  // BANKS
  output logic [3:0]      bank_request,
  output logic            write,
  output logic [7:0]      row,
  output logic [63:0]     write_data,
  input  logic [3:0][63:0] read_data
);

  logic       valid_q;
  logic       write_q;
  logic [9:0] address_q;
  logic       read_q;
  logic [1:0] read_bank_q;

  logic       pair_open;

  // INPUT REGISTER
  // The two word writes of a fill beat arrive in consecutive cycles, even word
  // first. An even write in the register opens the pair, and the odd word
  // behind it is taken even in the cycle in which the core enters reset, so
  // a reset keeps both words of a beat or neither. In scan mode a reset
  // clears the register on its first edge.
  assign pair_open = valid_q & write_q & !address_q[0] & !scan_mode;

  always_ff @(posedge clk) begin
    valid_q <= req_valid & (rst_n | pair_open);
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      write_q <= req_write;
      address_q <= req_address;
      write_data <= req_data;
    end
  end

  assign bank_request = valid_q ? 4'b0001 << address_q[1:0] : 4'b0000;
  assign write = write_q;
  assign row = address_q[9:2];

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_q <= valid_q & !write_q;
      rsp_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= address_q[1:0];
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rsp_data <= read_data[read_bank_q];
    end
  end

endmodule
