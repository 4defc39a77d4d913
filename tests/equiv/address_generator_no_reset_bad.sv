// Three-level affine walk and indirect index stage of one stream engine.
module address_generator
  import wwmc_pkg::*;
#(
  parameter int SOURCES = 3,   // load0 FIFO, load1 FIFO and, for a load engine, the store port
  parameter int ADDRESS_BITS = 13
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // CONTROL
  /* verilator lint_off UNUSEDSIGNAL */
  input  engine_cfg_t                   cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SOURCES-1:0]            source_select,
  input  logic                          start,
  input  logic                          stop,
  output logic                          indirect,
  output logic                          issuing,
  output logic [31:0]                   issued,

  // INDEX SOURCES
  output logic [SOURCES-1:0]            index_wanted,
  input  logic                          index_offered,
  input  logic [SOURCES-1:0][15:0]      index_words,
  output logic                          index_take,

  // NEXT ACCESS
  output logic                          next_valid,
  output logic [ADDRESS_BITS-1:0]       address,
  input  logic                          issue
);

  // STREAM SETTINGS
  // Copied at start, so that register writes during a stream wait for the
  // next one. Affine addresses wrap at 1,024 words, so only the low stride
  // bits are kept.
  logic [SOURCES-1:0]            source;
  logic [1:0]                    scale;
  logic [9:0]                    stride0;
  logic [9:0]                    stride1;
  logic [9:0]                    stride2;
  logic [15:0]                   reload0;
  logic [15:0]                   reload1;
  logic                          reload0_last;      // count0 is one
  logic                          reload1_last;

  // WALK STATE
  logic [15:0]                   remaining0;        // iterations left at level 0, this one included
  logic [15:0]                   remaining1;
  logic [15:0]                   remaining2;
  logic                          wrap0;             // remaining0 is one
  logic                          wrap1;
  logic                          wrap2;
  logic [ADDRESS_BITS-1:0]       next_address;      // the scaled index, in indirect mode
  logic [9:0]                    level1_origin;
  logic [ADDRESS_BITS-1:0]       level2_origin;     // the base, in indirect mode
  logic                          more;              // indices left to take
  logic                          walk_enable;
  logic                          walk_clk;          // addresses and issue count

  logic                          empty;
  logic                          last;
  logic                          step;
  logic [15:0]                   selected_index;
  logic [ADDRESS_BITS-1:0]       scaled_index;
  logic [9:0]                    sum0;
  logic [9:0]                    sum1;
  logic [9:0]                    sum2;

  // START
  assign empty = (cfg.count0 == '0) | (cfg.count1 == '0) | (cfg.count2 == '0);

  always_ff @(posedge clk) begin
    if (start) begin
      source <= source_select;
      scale <= cfg.scale;
      stride0 <= cfg.stride0[9:0];
      stride1 <= cfg.stride1[9:0];
      stride2 <= cfg.stride2[9:0];
      reload0 <= cfg.count0;
      reload1 <= cfg.count1;
      reload0_last <= cfg.count0 == 16'd1;
      reload1_last <= cfg.count1 == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      indirect <= 1'b0;
      next_valid <= 1'b0;
      more <= 1'b0;
    end else if (start) begin
      indirect <= cfg.indirect;
      next_valid <= !cfg.indirect & !empty;
      more <= cfg.indirect & !empty;
    end else if (stop) begin
      next_valid <= 1'b0;
      more <= 1'b0;
    end else begin
      if (indirect) begin
        next_valid <= index_take | (next_valid & !issue);
      end else if (issue && last) begin
        next_valid <= 1'b0;
      end
      if (index_take && last) begin
        more <= 1'b0;
      end
    end
  end

  assign issuing = next_valid | more;

  // LOOP COUNTERS
  // An affine stream steps on each issue, an indirect one on each index taken.
  // The wrap flags are kept in registers to keep the count compare off the
  // issue path.
  assign last = wrap0 & wrap1 & wrap2;
  assign step = indirect ? index_take : issue;

  always_ff @(posedge clk) begin
    if (start) begin
      remaining0 <= cfg.count0;
      remaining1 <= cfg.count1;
      remaining2 <= cfg.count2;
      wrap0 <= cfg.count0 == 16'd1;
      wrap1 <= cfg.count1 == 16'd1;
      wrap2 <= cfg.count2 == 16'd1;
    end else if (step) begin
      if (!wrap0) begin
        remaining0 <= remaining0 - 1'b1;
        wrap0 <= remaining0 == 16'd2;
      end else if (!wrap1) begin
        remaining0 <= reload0;
        wrap0 <= reload0_last;
        remaining1 <= remaining1 - 1'b1;
        wrap1 <= remaining1 == 16'd2;
      end else if (!wrap2) begin
        remaining0 <= reload0;
        wrap0 <= reload0_last;
        remaining1 <= reload1;
        wrap1 <= reload1_last;
        remaining2 <= remaining2 - 1'b1;
        wrap2 <= remaining2 == 16'd2;
      end
    end
  end

  // ADDRESSES
  assign sum0 = next_address[9:0] + stride0;
  assign sum1 = level1_origin + stride1;
  assign sum2 = level2_origin[9:0] + stride2;

  always_comb begin
    selected_index = '0;
    for (int s = 0; s < SOURCES; s++) begin
      selected_index = selected_index | (source[s] ? index_words[s] : 16'h0000);
    end
  end

  assign scaled_index = selected_index[ADDRESS_BITS-1:0] << scale;

  // The base is added on the way into the address register, to keep the
  // adder off the path from the source FIFO's head.
  assign address = indirect ? level2_origin + next_address : next_address;

  // ADDRESS AND COUNT CLOCK
  // Opened by every term that loads an address or the issue count, reset
  // included, since the count clears in reset.
  assign walk_enable = start | index_take | issue;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (start) begin
      next_address <= ADDRESS_BITS'(cfg.base[9:0]);
      level1_origin <= cfg.base[9:0];
      level2_origin <= cfg.base[ADDRESS_BITS-1:0];
    end else if (index_take) begin
      next_address <= scaled_index;
    end else if (issue && !indirect) begin
      if (!wrap0) begin
        next_address <= ADDRESS_BITS'(sum0);
      end else if (!wrap1) begin
        next_address <= ADDRESS_BITS'(sum1);
        level1_origin <= sum1;
      end else begin
        next_address <= ADDRESS_BITS'(sum2);
        level1_origin <= sum2;
        level2_origin[9:0] <= sum2;
      end
    end
  end

  // INDEX TAKE
  assign index_wanted = more ? source : '0;
  assign index_take = index_offered & !stop & (!next_valid | issue);

  // ISSUE COUNT
  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (start) begin
      issued <= '0;
    end else if (issue) begin
      issued <= issued + 1'b1;
    end
  end

endmodule
