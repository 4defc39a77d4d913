`timescale 1ns/1ps

module fill_pair_tb;

  import wwmc_pkg::*;

  localparam int NET = NUM_TILES;
  localparam int ROWS = 256;
  localparam int BEATS = 12;          // offered in each trial
  localparam int TRACKED = 4;         // the beat that the reset is timed from
  localparam int CONTENDERS = 4;      // tile requesters reading the target
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 40;
  localparam int STALL_CYCLES = 2000;
  localparam int MARGIN = 2;          // offsets swept past the later word write

  typedef enum {OLD, NEW, OTHER} word_state_t;

  // CLOCK AND RESETS
  logic                 clk = 0;
  logic                 column_rst_n = 0;
  logic [NUM_TILES-1:0] tile_rst_n = '0;
  logic                 scan_mode = 0;
  int                   cycle = 0;      // the cycle that the next edge ends
  bit                   watching = 0;   // set once every register has seen a reset
  int                   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // NETWORK PINS
  logic                      net_req_valid = 0;
  wire                       net_req_ready;
  logic                      net_req_write = 1;
  logic [BEAT_ADDR_BITS-1:0] net_req_addr = '0;
  logic [2*WORD_BITS-1:0]    net_req_data = '0;
  wire                       net_rsp_valid;
  wire  [2*WORD_BITS-1:0]    net_rsp_data;

  // CROSSBAR LANES
  logic [NUM_TILES-1:0]                 tile_req_valid = '0;
  logic [NUM_TILES*COL_ADDR_BITS-1:0]   tile_req_addr = '0;
  wire                                  net_word_valid;
  wire  [COL_ADDR_BITS-1:0]             net_word_addr;
  wire                                  net_word_write;
  wire  [WORD_BITS-1:0]                 net_word_data;
  wire  [NUM_TILES:0]                   gather_req_credit;
  wire  [NUM_TILES:0]                   gather_rsp_valid;
  wire  [(NUM_TILES+1)*WORD_BITS-1:0]   gather_rsp_data;

  wire  [NUM_TILES-1:0]                 fill_req_valid;
  wire  [NUM_TILES-1:0]                 fill_req_write;
  wire  [NUM_TILES*TILE_ADDR_BITS-1:0]  fill_req_addr;
  wire  [NUM_TILES*WORD_BITS-1:0]       fill_req_data;
  wire  [NUM_TILES-1:0]                 fill_rsp_valid;
  wire  [NUM_TILES*WORD_BITS-1:0]       fill_rsp_data;

  // COLUMN SIDE
  // The column's core_up follows its aligned reset, and NET_CTRL.enable is
  // held at 1.
  net_port u_net_port (
    .clk,
    .rst_n(column_rst_n),
    .core_up(column_rst_n),
    .net_enable(1'b1),
    .net_req_valid,
    .net_req_ready,
    .net_req_write,
    .net_req_addr,
    .net_req_data,
    .net_rsp_valid,
    .net_rsp_ready(1'b1),
    .net_rsp_data,
    .word_req_valid(net_word_valid),
    .word_req_write(net_word_write),
    .word_req_addr(net_word_addr),
    .word_req_data(net_word_data),
    .word_req_credit(gather_req_credit[NET]),
    .word_rsp_valid(gather_rsp_valid[NET]),
    .word_rsp_data(gather_rsp_data[NET*WORD_BITS +: WORD_BITS]),
    .fill_beat(),
    .drain_beat()
  );

  // scan_mode is joined by name through .* because the crossbar and fill
  // port of the unpaired case have no such port.
  gather_crossbar u_crossbar (
    .clk,
    .rst_n(column_rst_n),
    .gather_req_valid({net_word_valid, tile_req_valid}),
    .gather_req_addr({net_word_addr, tile_req_addr}),
    .net_word_write,
    .net_word_data,
    .gather_req_credit,
    .gather_rsp_valid,
    .gather_rsp_data,
    .fill_req_valid,
    .fill_req_write,
    .fill_req_addr,
    .fill_req_data,
    .fill_rsp_valid,
    .fill_rsp_data,
    .*
  );

  // TILE SIDE
  logic [WORD_BITS-1:0] memory [NUM_TILES][NUM_BANKS][ROWS];
  int                   writes [NUM_TILES][NUM_BANKS][ROWS];
  int                   written_at [NUM_TILES][NUM_BANKS][ROWS];

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
    wire  [NUM_BANKS-1:0]       bank_request;
    wire                        write;
    wire  [ROW_BITS-1:0]        row;
    wire  [WORD_BITS-1:0]       write_data;
    logic [NUM_BANKS-1:0][63:0] read_data;

    fill_port u_fill (
      .clk,
      .rst_n(tile_rst_n[k]),
      .req_valid(fill_req_valid[k]),
      .req_write(fill_req_write[k]),
      .req_address(fill_req_addr[k*TILE_ADDR_BITS +: TILE_ADDR_BITS]),
      .req_data(fill_req_data[k*WORD_BITS +: WORD_BITS]),
      .rsp_valid(fill_rsp_valid[k]),
      .rsp_data(fill_rsp_data[k*WORD_BITS +: WORD_BITS]),
      .bank_request,
      .write,
      .row,
      .write_data,
      .read_data,
      .*
    );

    // BANKS
    // The fill port wins its bank in every cycle that it asks, so the model
    // takes the access at the edge. A read returns in the next cycle, as the
    // macro's does.
    always @(posedge clk) begin
      if (watching && $isunknown({bank_request, bank_request != '0 && write})) begin
        $error("tile %0d: bank request %b, write %b in cycle %0d", k, bank_request, write, cycle);
        errors++;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_request[b] === 1'b1 && write) begin
          memory[k][b][row] <= write_data;
          writes[k][b][row] <= writes[k][b][row] + 1;
          written_at[k][b][row] <= cycle;
        end
        if (bank_request[b] === 1'b1 && !write) begin
          read_data[b] <= memory[k][b][row];
        end
      end
    end
  end

  // PAIRS AT THE FILL PINS
  // An even word write at a tile's fill pins must be followed by the odd
  // word write of its beat in the next cycle, also across the resets.
  logic [NUM_TILES-1:0]      even_sent = '0;
  logic [TILE_ADDR_BITS-1:0] even_address [NUM_TILES];
  int                        pairs = 0;
  int                        split_pairs = 0;

  always @(posedge clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      logic                      valid;
      logic [TILE_ADDR_BITS-1:0] address;
      valid = fill_req_valid[k] === 1'b1 && fill_req_write[k] === 1'b1;
      address = fill_req_addr[k*TILE_ADDR_BITS +: TILE_ADDR_BITS];
      if (watching && even_sent[k]) begin
        if (valid && address == (even_address[k] | 1'b1)) begin
          pairs++;
        end else begin
          $error("tile %0d: even word 0x%03h at the fill pins in cycle %0d, then no odd word", k, even_address[k], cycle - 1);
          split_pairs++;
        end
      end
      even_sent[k] <= valid && !address[0];
      even_address[k] <= address;
    end
  end

  // BEATS AND WORDS
  int trial = 0;
  int accepted_at [BEATS];
  int accept_offset [NUM_TILES][2];   // tracked beat's accept in a trial without reset
  int span [2];                       // latest odd word write after that accept

  function automatic string skew_name(int skew);
    if (skew < 0)
      return $sformatf("%0d cycle before the column's", -skew);
    if (skew > 0)
      return $sformatf("%0d cycle after the column's", skew);
    return "with the column's";
  endfunction

  function automatic logic [BEAT_ADDR_BITS-1:0] beat_address(int target, int beat);
    return {3'(target), 9'(37 * beat + 11 * trial + 5)};
  endfunction

  function automatic logic [2*WORD_BITS-1:0] beat_data(int beat);
    return {16'hbea7, 16'(trial), 16'(beat), 16'd1, 16'hbea7, 16'(trial), 16'(beat), 16'd0};
  endfunction

  function automatic logic [WORD_BITS-1:0] old_word(int k, int b, int r);
    return {16'h01d0, 16'(trial), 8'(k), 8'(b), 16'(r)};
  endfunction

  // Tile from the column word address's top bits, bank from bits [1:0] and
  // row from bits [9:2] of the tile word address.
  function automatic void word_place(logic [BEAT_ADDR_BITS-1:0] beat, bit upper, output int k, output int b, output int r);
    logic [COL_ADDR_BITS-1:0] address;
    address = {beat, upper};
    k = address[COL_ADDR_BITS-1:TILE_ADDR_BITS];
    b = address[1:0];
    r = address[TILE_ADDR_BITS-1:2];
  endfunction

  function automatic word_state_t word_state(int target, int beat, bit upper);
    int k, b, r;
    word_place(beat_address(target, beat), upper, k, b, r);
    if (memory[k][b][r] === old_word(k, b, r))
      return OLD;
    if (memory[k][b][r] === beat_data(beat)[upper*WORD_BITS +: WORD_BITS])
      return NEW;
    return OTHER;
  endfunction

  function automatic int word_written_at(int target, int beat, bit upper);
    int k, b, r;
    word_place(beat_address(target, beat), upper, k, b, r);
    return written_at[k][b][r];
  endfunction

  // TRIAL
  // The network offers BEATS fills to the target, back to back. With a
  // reset, the column's core reset is low from reset_cycle for RESET_CYCLES
  // and every tile's from reset_cycle + skew. Contenders read the target on
  // their credits while the column and their own tile are out of reset.
  int stream_start;
  int requests_sent;

  task automatic run_trial(input int target, input bit contended, input bit with_reset,
                           input int reset_offset, input int skew);
    int next;
    int now;
    int reset_cycle;
    int quiet;
    bit column_down;
    bit tiles_down;
    int credits [NUM_TILES];
    bit contender [NUM_TILES];
    int spread;

    // EVERYTHING IN RESET
    @(negedge clk);
    column_rst_n = 0;
    tile_rst_n = '0;
    net_req_valid = 0;
    tile_req_valid = '0;
    repeat (4) @(negedge clk);
    for (int k = 0; k < NUM_TILES; k++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int r = 0; r < ROWS; r++) begin
          memory[k][b][r] = old_word(k, b, r);
          writes[k][b][r] = 0;
          written_at[k][b][r] = -1;
        end
    for (int i = 0; i < BEATS; i++)
      accepted_at[i] = -1;
    for (int k = 0; k < NUM_TILES; k++) begin
      credits[k] = XBAR_BUFFER_DEPTH;
      contender[k] = 0;
    end
    for (int i = 1; i <= CONTENDERS; i++)
      contender[(target + i) % NUM_TILES] = contended;
    column_rst_n = 1;
    tile_rst_n = '1;
    watching = 1;
    repeat (4) @(negedge clk);

    // STREAM
    // Inputs change at the falling edge, and a transfer is judged 100 ps
    // later, once net_req_ready has followed the column's reset.
    stream_start = cycle + 1;
    reset_cycle = stream_start + reset_offset;
    next = 0;
    quiet = 0;
    spread = trial;
    requests_sent = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      now = cycle;
      column_down = with_reset && now >= reset_cycle && now < reset_cycle + RESET_CYCLES;
      tiles_down = with_reset && now >= reset_cycle + skew && now < reset_cycle + skew + RESET_CYCLES;
      column_rst_n = !column_down;
      tile_rst_n = {NUM_TILES{!tiles_down}};
      net_req_valid = next < BEATS;
      net_req_addr = beat_address(target, next);
      net_req_data = beat_data(next);

      // CONTENDERS
      // The crossbar's buffers and credits clear at the edge that ends a
      // reset cycle, so every credit is back after it.
      for (int k = 0; k < NUM_TILES; k++) begin
        bit send;
        if (column_down)
          credits[k] = XBAR_BUFFER_DEPTH;
        else if (gather_req_credit[k])
          credits[k]++;
        if (credits[k] > XBAR_BUFFER_DEPTH) begin
          $error("tile requester %0d holds %0d credits, more than %0d", k, credits[k], XBAR_BUFFER_DEPTH);
          errors++;
        end
        send = contender[k] && next < BEATS && credits[k] > 0 && !column_down && !tiles_down;
        tile_req_valid[k] = send;
        if (send) begin
          spread = spread * 1103515245 + 12345;
          tile_req_addr[k*COL_ADDR_BITS +: COL_ADDR_BITS] = {3'(target), 10'(spread >>> 16)};
          credits[k]--;
          requests_sent++;
        end
      end

      #0.1;
      if (net_req_valid && net_req_ready) begin
        accepted_at[next] = now;
        next++;
      end
      if (next == BEATS)
        quiet++;
      if (now - stream_start > STALL_CYCLES) begin
        $error("trial %0d: %0d of %0d beats accepted after %0d cycles", trial, next, BEATS, STALL_CYCLES);
        errors++;
        break;
      end
    end
    @(negedge clk);
    net_req_valid = 0;
    tile_req_valid = '0;
    @(negedge clk);
  endtask

  // MEMORY CHECK
  // Words outside the stream must keep their old data and every word is
  // written at most once. A beat counts as caught when it was accepted
  // before both resets ended and not both of its words were written before
  // the first reset began. A caught beat must hold both old or both new
  // words, and every other beat both new words.
  int caught_beats [2][3];
  int whole_beats [2][3];
  int dropped_beats [2][3];
  int half_beats [2][3];
  int resets [2][3];
  string target_kind [2] = '{"free", "contended"};

  task automatic check_memory(input int target, input bit contended, input bit with_reset,
                              input int reset_offset, input int skew);
    bit in_stream [NUM_TILES][NUM_BANKS][ROWS];
    int first_reset;
    int last_release;
    int stray;

    first_reset = stream_start + reset_offset + (skew < 0 ? skew : 0);
    last_release = stream_start + reset_offset + (skew > 0 ? skew : 0) + RESET_CYCLES;
    for (int i = 0; i < BEATS; i++) begin
      word_state_t even;
      word_state_t odd;
      bit caught;
      int k, b, r;

      for (int upper = 0; upper < 2; upper++) begin
        word_place(beat_address(target, i), upper, k, b, r);
        in_stream[k][b][r] = 1;
        if (writes[k][b][r] > 1) begin
          $error("trial %0d: word %0d of beat 0x%03h written %0d times", trial, upper, beat_address(target, i), writes[k][b][r]);
          errors++;
        end
      end

      even = word_state(target, i, 0);
      odd = word_state(target, i, 1);
      caught = with_reset && accepted_at[i] >= 0 && accepted_at[i] < last_release
               && !(word_written_at(target, i, 0) inside {[0:first_reset-1]}
                    && word_written_at(target, i, 1) inside {[0:first_reset-1]});
      if (caught)
        caught_beats[contended][skew+1]++;
      if (even == OTHER || odd == OTHER) begin
        $error("trial %0d: beat 0x%03h holds data of neither the fill nor the bank", trial, beat_address(target, i));
        errors++;
      end else if (even != odd) begin
        $error("half beat 0x%03h in tile %0d, accepted %0d cycles before the column's reset: even word %s, odd word %s (target %s, tile reset %s)",
               beat_address(target, i), target, stream_start + reset_offset - accepted_at[i], even.name(), odd.name(),
               target_kind[contended], skew_name(skew));
        errors++;
        if (with_reset)
          half_beats[contended][skew+1]++;
      end else if (even == OLD && !caught) begin
        $error("trial %0d: beat 0x%03h accepted in cycle %0d was lost", trial, beat_address(target, i), accepted_at[i] - stream_start);
        errors++;
      end else if (caught && even == NEW) begin
        whole_beats[contended][skew+1]++;
      end else if (caught) begin
        dropped_beats[contended][skew+1]++;
      end
    end

    stray = 0;
    for (int k = 0; k < NUM_TILES; k++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int r = 0; r < ROWS; r++)
          if (!in_stream[k][b][r] && (memory[k][b][r] !== old_word(k, b, r) || writes[k][b][r] != 0))
            stray++;
    if (stray > 0) begin
      $error("trial %0d: %0d words outside the stream were written", trial, stray);
      errors++;
    end
  endtask

  // SWEEP
  // Each target and kind of traffic is first run without a reset, which
  // times the tracked beat's accept and word writes. The resets are then
  // swept from that accept to MARGIN cycles past the later write.
  initial begin
    int last_offset;
    int target;

    for (int contended = 0; contended < 2; contended++) begin
      int first_write;
      int reads;
      first_write = STALL_CYCLES;
      reads = 0;
      span[contended] = 0;
      for (int k = 0; k < NUM_TILES; k++) begin
        int even_write;
        int odd_write;
        run_trial(k, contended, 0, 0, 0);
        check_memory(k, contended, 0, 0, 0);
        accept_offset[k][contended] = accepted_at[TRACKED] - stream_start;
        even_write = word_written_at(k, TRACKED, 0) - accepted_at[TRACKED];
        odd_write = word_written_at(k, TRACKED, 1) - accepted_at[TRACKED];
        if (even_write < 0 || odd_write < 0) begin
          $error("target %0d, %s: the tracked beat was not written without a reset", k, target_kind[contended]);
          errors++;
        end
        first_write = even_write < first_write ? even_write : first_write;
        span[contended] = odd_write > span[contended] ? odd_write : span[contended];
        reads += requests_sent;
        trial++;
      end
      $display("FILL_PAIR target %s: words written %0d to %0d cycles after the accept, %0d reads by other requesters",
               target_kind[contended], first_write, span[contended], reads);
    end

    target = 0;
    for (int contended = 0; contended < 2; contended++) begin
      last_offset = span[contended] + MARGIN;
      for (int skew = -1; skew <= 1; skew++) begin
        for (int offset = 0; offset <= last_offset; offset++) begin
          run_trial(target, contended, 1, accept_offset[target][contended] + offset, skew);
          check_memory(target, contended, 1, accept_offset[target][contended] + offset, skew);
          resets[contended][skew+1]++;
          target = (target + 1) % NUM_TILES;
          trial++;
        end
      end
    end

    // SUMMARY
    for (int contended = 0; contended < 2; contended++)
      for (int skew = -1; skew <= 1; skew++)
        $display("FILL_PAIR target %s, tile reset %s: %0d resets, %0d beats caught, %0d whole, %0d dropped, %0d half",
                 target_kind[contended], skew_name(skew), resets[contended][skew+1], caught_beats[contended][skew+1],
                 whole_beats[contended][skew+1], dropped_beats[contended][skew+1], half_beats[contended][skew+1]);
    begin
      int all_resets;
      int all_caught;
      int all_half;
      all_resets = 0;
      all_caught = 0;
      all_half = 0;
      foreach (resets[c, s]) begin
        all_resets += resets[c][s];
        all_caught += caught_beats[c][s];
        all_half += half_beats[c][s];
      end
      if (all_caught == 0) begin
        $error("no reset caught a beat in flight");
        errors++;
      end
      if (errors == 0 && split_pairs == 0)
        $display("FILL_PAIR PASS: %0d resets caught %0d beats, every one whole or dropped, and %0d word pairs reached the fill pins unsplit",
                 all_resets, all_caught, pairs);
      else
        $display("FILL_PAIR FAIL: %0d half beats, %0d split pairs at the fill pins, %0d other errors, %0d beats caught by %0d resets",
                 all_half, split_pairs, errors - all_half, all_caught, all_resets);
    end
    $finish;
  end

endmodule
