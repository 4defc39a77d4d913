// Bank whose write enable is not held in shift, for the scan hold case.
module bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & !scan_en)
  );

endmodule
