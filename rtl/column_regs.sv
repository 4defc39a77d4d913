// The column's own configuration and status registers, on the core clock.
module column_regs
  import wwmc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic strobe,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [31:0] data,
  output logic [31:0] read_data,
  output logic net_enable,
  input  logic net_fill_beat,
  input  logic net_drain_beat
);

  logic write_strobe;
  logic scratch_clk;
  logic [31:0] scratch;
  logic net_ctrl_clk;
  logic [15:0] applied;
  logic [15:0] fill_beats;
  logic [15:0] drain_beats;

  assign write_strobe = strobe & write;

  // SHADOW REGISTERS
  // The gates are also open while reset_n is low, so that the registers take their reset values.
  clock_gate u_scratch_gate (
    .clk,
    .enable((write_strobe & (addr == COL_REG_SCRATCH)) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    scratch <= reset_n ? data : 32'd0;
  end

  clock_gate u_net_ctrl_gate (
    .clk,
    .enable((write_strobe & (addr == COL_REG_NET_CTRL)) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(net_ctrl_clk)
  );

  always_ff @(posedge net_ctrl_clk) begin
    net_enable <= reset_n ? data[0] : 1'b1;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      applied <= 16'd0;
    end else if (write_strobe) begin
      applied <= applied + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_beats <= 16'd0;
    end else if (net_fill_beat) begin
      fill_beats <= fill_beats + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_beats <= 16'd0;
    end else if (net_drain_beat) begin
      drain_beats <= drain_beats + 16'd1;
    end
  end

  // READ
  always_comb begin
    read_data = 32'd0;
    case (addr)
      COL_REG_SCRATCH: read_data = scratch;
      COL_REG_APPLIED: read_data = {16'd0, applied};
      COL_REG_NET_CTRL: read_data = {31'd0, net_enable};
      COL_REG_NET_COUNT: read_data = {drain_beats, fill_beats};
      COL_REG_ID: read_data = COLUMN_ID;
      default: read_data = 32'd0;
    endcase
  end

endmodule
