// Network fill and drain port, the crossbar's ninth requester.
module net_port
  import wwmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      core_up,
  input  logic                      net_enable,

  // NETWORK
  input  logic                      net_req_valid,
  output logic                      net_req_ready,
  input  logic                      net_req_write,
  input  logic [BEAT_ADDR_BITS-1:0] net_req_addr,
  input  logic [2*WORD_BITS-1:0]    net_req_data,
  output logic                      net_rsp_valid,
  input  logic                      net_rsp_ready,
  output logic [2*WORD_BITS-1:0]    net_rsp_data,

  // CROSSBAR LANE
  output logic                      word_req_valid,
  output logic                      word_req_write,
  output logic [COL_ADDR_BITS-1:0]  word_req_addr,
  output logic [WORD_BITS-1:0]      word_req_data,
  input  logic                      word_req_credit,
  input  logic                      word_rsp_valid,
  input  logic [WORD_BITS-1:0]      word_rsp_data,

  // BEAT COUNTS
  output logic                      fill_beat,
  output logic                      drain_beat
);

  localparam int RSP_BEATS = 4;
  localparam int COUNT_BITS = 3;

  logic                      ready_q;
  logic                      ready_next;
  logic                      accept;
  logic                      delivered;

  logic                      beat_valid;
  logic                      beat_upper;  // odd word goes next
  logic                      beat_write;
  logic [BEAT_ADDR_BITS-1:0] beat_addr;
  logic [2*WORD_BITS-1:0]    beat_data;
  logic                      beat_valid_next;
  logic                      beat_upper_next;

  logic [COUNT_BITS-1:0]     credits;
  logic [COUNT_BITS-1:0]     credits_next;
  logic                      issue;
  logic                      last_word;

  logic [COUNT_BITS-1:0]     drains;      // accepted and not yet delivered
  logic [COUNT_BITS-1:0]     drains_next;

  logic [2*WORD_BITS-1:0]    slot [RSP_BEATS];
  logic [RSP_BEATS-1:0]      slot_full;
  logic [RSP_BEATS-1:0]      write_sel;   // slot taking the next word
  logic                      write_upper;
  logic [RSP_BEATS-1:0]      read_sel;

  // HANDSHAKES
  assign net_req_ready = core_up & ready_q;
  assign accept = net_req_valid & net_req_ready;
  assign delivered = net_rsp_valid & net_rsp_ready;

  // WORD ISSUE
  // A credit that arrives this cycle is spent at once to keep the credit loop
  // at four cycles.
  assign issue = beat_valid & ((credits != '0) | word_req_credit);
  assign last_word = issue & beat_upper;

  always_comb begin
    credits_next = credits;
    if (issue && !word_req_credit) begin
      credits_next = credits - 1'b1;
    end
    if (!issue && word_req_credit) begin
      credits_next = credits + 1'b1;
    end
  end

  always_comb begin
    beat_valid_next = beat_valid;
    beat_upper_next = beat_upper;
    if (last_word) begin
      beat_valid_next = 1'b0;
      beat_upper_next = 1'b0;
    end else if (issue) begin
      beat_upper_next = 1'b1;
    end
    if (accept) begin
      beat_valid_next = 1'b1;
      beat_upper_next = 1'b0;
    end
  end

  always_comb begin
    drains_next = drains;
    if (accept && !net_req_write && !delivered) begin
      drains_next = drains + 1'b1;
    end
    if (delivered && !(accept && !net_req_write)) begin
      drains_next = drains - 1'b1;
    end
  end

  // READY
  // Ready is registered, so it cannot look at the request's kind. It is
  // given only when a drain could be taken, which also holds back a fill
  // while four drained beats wait.
  always_comb begin
    ready_next = net_enable;
    if (beat_valid_next && !(beat_upper_next && credits_next != '0)) begin
      ready_next = 1'b0;
    end
    if (drains_next == COUNT_BITS'(RSP_BEATS)) begin
      ready_next = 1'b0;
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
      beat_upper <= 1'b0;
      credits <= COUNT_BITS'(XBAR_BUFFER_DEPTH);
      drains <= '0;
      word_req_valid <= 1'b0;
      fill_beat <= 1'b0;
      drain_beat <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat_valid <= beat_valid_next;
      beat_upper <= beat_upper_next;
      credits <= credits_next;
      drains <= drains_next;
      word_req_valid <= issue;
      fill_beat <= accept & net_req_write;
      drain_beat <= accept & !net_req_write;
    end
  end

  // BEAT REGISTER
  // Load on ready alone to keep the request pins off a wide enable. A ready
  // cycle is the last one in which the previous beat is read, so nothing is
  // lost when no request comes.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_write <= net_req_write;
      beat_addr <= net_req_addr;
      beat_data <= net_req_data;
    end
  end

  // WORD LANE
  always_ff @(posedge clk) begin
    word_req_write <= beat_write;
    word_req_addr <= {beat_addr, beat_upper};
    if (beat_upper) begin
      word_req_data <= beat_data[WORD_BITS +: WORD_BITS];
    end else begin
      word_req_data <= beat_data[WORD_BITS-1:0];
    end
  end

  // RESPONSE BUFFER
  always_ff @(posedge clk) begin
    for (int i = 0; i < RSP_BEATS; i++) begin
      if (word_rsp_valid && write_sel[i] && !write_upper) begin
        slot[i][WORD_BITS-1:0] <= word_rsp_data;
      end
      if (word_rsp_valid && write_sel[i] && write_upper) begin
        slot[i][WORD_BITS +: WORD_BITS] <= word_rsp_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      write_sel <= RSP_BEATS'(1);
      write_upper <= 1'b0;
      read_sel <= RSP_BEATS'(1);
    end else begin
      slot_full <= (slot_full | (write_sel & {RSP_BEATS{word_rsp_valid & write_upper}})) & ~(read_sel & {RSP_BEATS{delivered}});
      if (word_rsp_valid) begin
        write_upper <= !write_upper;
      end
      if (word_rsp_valid && write_upper) begin
        write_sel <= {write_sel[RSP_BEATS-2:0], write_sel[RSP_BEATS-1]};
      end
      if (delivered) begin
        read_sel <= {read_sel[RSP_BEATS-2:0], read_sel[RSP_BEATS-1]};
      end
    end
  end

  always_comb begin
    net_rsp_valid = 1'b0;
    net_rsp_data = '0;
    for (int i = 0; i < RSP_BEATS; i++) begin
      net_rsp_valid = net_rsp_valid | (read_sel[i] & slot_full[i]);
      net_rsp_data = net_rsp_data | ({2*WORD_BITS{read_sel[i]}} & slot[i]);
    end
  end

endmodule
