// Configuration and status registers of a tile, on the core clock.
module tile_regs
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
  input  logic [2:0] tile_id,
  output engine_cfg_t [2:0] engine_cfg,
  output logic [2:0] engine_start,
  output logic [2:0] engine_stop,
  input  logic [2:0] engine_issuing,
  input  logic [2:0] engine_drained,
  input  logic [2:0][31:0] engine_issued
);

  logic write_strobe;
  logic [2:0][31:0] engine_read;
  logic [2:0] start_next;
  logic [2:0] stop_next;
  logic [15:0] applied;
  logic scratch_clk;
  logic [31:0] scratch;

  assign write_strobe = strobe & write;

  // ENGINE REGISTERS
  // Each register has its own clock gate. The gate is also open while reset_n is low,
  // so that the register takes its reset value.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : engine
    localparam logic [5:0] BLOCK = 6'(8 * e);

    logic [4:0] load;
    logic [4:0] register_clk;
    logic [6:0] ctrl;
    logic [12:0] base;
    logic [2:0][31:0] level;
    logic load_ctrl;

    assign load_ctrl = write_strobe & (addr == BLOCK + REG_CTRL);
    assign load[0] = load_ctrl;
    assign load[1] = write_strobe & (addr == BLOCK + REG_BASE);
    assign load[2] = write_strobe & (addr == BLOCK + REG_LEVEL0);
    assign load[3] = write_strobe & (addr == BLOCK + REG_LEVEL1);
    assign load[4] = write_strobe & (addr == BLOCK + REG_LEVEL2);

    for (genvar r = 0; r < 5; r++) begin : gate
      clock_gate u_gate (
        .clk,
        .enable(load[r] | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(register_clk[r])
      );
    end

    always_ff @(posedge register_clk[0]) begin
      ctrl <= reset_n ? data[6:0] : 7'd0;
    end

    always_ff @(posedge register_clk[1]) begin
      base <= reset_n ? data[12:0] : 13'd0;
    end

    for (genvar n = 0; n < 3; n++) begin : level_register
      logic [31:0] value;

      always_ff @(posedge register_clk[2 + n]) begin
        value <= reset_n ? data : 32'd0;
      end

      assign level[n] = value;
    end

    assign engine_cfg[e] = '{
      enable: ctrl[0],
      indirect: ctrl[1],
      source: ctrl[3:2],
      scale: ctrl[5:4],
      feeds_engine: ctrl[6],
      base: base,
      count0: level[0][15:0],
      count1: level[1][15:0],
      count2: level[2][15:0],
      stride0: level[0][31:16],
      stride1: level[1][31:16],
      stride2: level[2][31:16]
    };

    // Start only from an idle engine. A CTRL write to a running engine is stored and does not restart it.
    assign start_next[e] = load_ctrl & data[0] & ~engine_issuing[e];
    assign stop_next[e] = load_ctrl & ~data[0];

    // ENGINE READ
    always_comb begin
      engine_read[e] = 32'd0;
      case (addr[2:0])
        REG_CTRL[2:0]: engine_read[e] = {25'd0, ctrl[6:1], engine_issuing[e]};
        REG_BASE[2:0]: engine_read[e] = {19'd0, base};
        REG_LEVEL0[2:0]: engine_read[e] = level[0];
        REG_LEVEL1[2:0]: engine_read[e] = level[1];
        REG_LEVEL2[2:0]: engine_read[e] = level[2];
        REG_STATUS[2:0]: engine_read[e] = {30'd0, engine_drained[e], engine_issuing[e]};
        REG_ISSUED[2:0]: engine_read[e] = engine_issued[e];
        default: engine_read[e] = 32'd0;
      endcase
    end
  end

  // START AND STOP PULSES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_start <= 3'd0;
      engine_stop <= 3'd0;
    end else begin
      engine_start <= start_next;
      engine_stop <= stop_next;
    end
  end

  // SCRATCH
  clock_gate u_scratch_gate (
    .clk,
    .enable((write_strobe & (addr == REG_SCRATCH)) | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    scratch <= reset_n ? data : 32'd0;
  end

  // APPLIED WRITES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      applied <= 16'd0;
    end else if (write_strobe) begin
      applied <= applied + 16'd1;
    end
  end

  // READ
  always_comb begin
    read_data = 32'd0;
    case (addr)
      REG_TILE_INFO: read_data = {29'd0, tile_id};
      REG_APPLIED: read_data = {16'd0, applied};
      REG_SCRATCH: read_data = scratch;
      default: begin
        if (addr[5:3] < 3'(NUM_ENGINES)) begin
          read_data = engine_read[addr[4:3]];
        end
      end
    endcase
  end

endmodule
