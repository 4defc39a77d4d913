// Fill port of the unpaired case: a core reset clears the input register at its first edge.
module fill_port (
  input  logic            clk,
  input  logic            rst_n,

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

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= req_valid;
    end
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
