  localparam int CAUGHT_BEATS = 8;
  localparam int MARKED_BEAT = 3;
  localparam int CAUGHT_WORD = 'h290;
  localparam int CONTENDED_WORD = 'h40;
  localparam int CONTENDERS = NUM_TILES - 1;
  localparam int CONTENDER_INDICES = 96;
  localparam int FREE_OFFSETS = 20;
  localparam int CONTENDED_OFFSETS = 12;

  // Every tile is the target in turn. In tile 1 the marked beat is 0x34b (words 0x696 and
  // 0x697, banks 2 and 3).
  function automatic int caught_beat(int target, int n);
    return column_address(target, CAUGHT_WORD + 2 * n) / 2;
  endfunction

  // The seven other tiles gather from the target's words that no fill touches, so that each
  // of them has a request at the target in every cycle.
  function automatic int contender(int target, int i);
    return (target + 1 + i) % NUM_TILES;
  endfunction

  task automatic start_contenders(int target);
    for (int i = 0; i < CONTENDERS; i++)
      gather_from(contender(target, i), CONTENDER_INDICES);
    @(negedge clk);
    for (int i = 0; i < CONTENDERS; i++)
      for (int n = 0; n < CONTENDER_INDICES; n++)
        arrays[contender(target, i)].send(1, {48'h0, 16'(column_address(target, CONTENDED_WORD + ((7 * contender(target, i) + n) & 63)))});
    repeat (20) @(posedge clk);
  endtask

  // FILL BEATS CAUGHT BY RST_N
  // Eight fills are accepted one every other cycle, and rst_n falls inside cycle offset + 1
  // after the one in which the marked beat is accepted. Each beat is then drained and must
  // hold both words of its old data or both of its new data. The network model judges each
  // word alone, so the pairing is checked here.
  task automatic fill_reset_once(int target, int offset, bit contended, logic [15:0] salt, ref int landed, ref int dropped);
    logic [127:0] old_data [CAUGHT_BEATS];
    logic [127:0] new_data [CAUGHT_BEATS];
    logic [127:0] drained [$];
    string where;
    int marked;
    bit collect;

    where = $sformatf("tile %0d %s", target, contended ? "with contention" : "without contention");
    if (contended)
      start_contenders(target);

    // FILLS
    marked = net_accepted + MARKED_BEAT + 1;
    for (int n = 0; n < CAUGHT_BEATS; n++) begin
      old_data[n] = memory.read_beat(caught_beat(target, n));
      new_data[n] = {word_pattern(2 * caught_beat(target, n) + 1, salt), word_pattern(2 * caught_beat(target, n), salt)};
      queue_beat(1, caught_beat(target, n), new_data[n]);
    end
    do begin
      @(posedge clk);
      #(0.01);
    end while (net_accepted < marked);
    if (contended)
      for (int i = 0; i < CONTENDERS; i++)
        if (arrays[contender(target, i)].words[1] == 0 || arrays[contender(target, i)].words[1] >= CONTENDER_INDICES)
          fail($sformatf("fill_reset: tile %0d was not gathering when beat %0h was accepted (%0d words)",
                         contender(target, i), caught_beat(target, MARKED_BEAT), arrays[contender(target, i)].words[1]));

    // RESET
    repeat (offset) @(posedge clk);
    #(phase());
    core_reset_watch(CORE_RESET_NS);
    wait_core_up();
    wait_network();

    // READBACK
    collect = 1;
    fork
      while (collect) begin
        @(posedge clk);
        if (net_rsp_valid === 1'b1 && net_rsp_ready)
          drained.push_back(net_rsp_data);
      end
      begin
        for (int n = 0; n < CAUGHT_BEATS; n++)
          queue_beat(0, caught_beat(target, n), 0);
        wait_network();
        collect = 0;
      end
    join
    if (drained.size() != CAUGHT_BEATS) begin
      fail($sformatf("fill_reset: %0d of %0d beats drained after rst_n in cycle %0d after beat %0h, %s",
                     drained.size(), CAUGHT_BEATS, offset + 1, caught_beat(target, MARKED_BEAT), where));
      return;
    end
    foreach (drained[n]) begin
      if (drained[n] === new_data[n])
        landed++;
      else if (drained[n] === old_data[n])
        dropped++;
      else
        fail($sformatf("fill_reset: rst_n in cycle %0d after beat %0h was accepted, %s: beat %0h drained as %h, old %h, new %h",
                       offset + 1, caught_beat(target, MARKED_BEAT), where, caught_beat(target, n), drained[n], old_data[n], new_data[n]));
      memory.write_beat(caught_beat(target, n), drained[n]);
    end
  endtask

  // The sign-off's run list splits the targets between two runs.
  task automatic test_fill_reset(int first = 0, int last = NUM_TILES - 1);
    int landed;
    int dropped;

    net_gap_percent = 0;
    net_ready_percent = 100;
    hold_arrays(0);
    for (int k = 0; k < NUM_TILES; k++)
      arrays[k].pop_percent = '{100, 100};
    for (int k = first; k <= last; k++) begin
      queue_fill(column_address(k, CONTENDED_WORD), 64, 16'hf1c0 + 16'(k), 0);
      for (int n = 0; n < CAUGHT_BEATS; n++)
        fill_beat(caught_beat(k, n), 16'hf1c7);
    end
    wait_network();

    for (int target = first; target <= last; target++) begin
      // TARGET FREE
      landed = 0;
      dropped = 0;
      for (int offset = 0; offset < FREE_OFFSETS; offset++)
        fill_reset_once(target, offset, 0, 16'hf200 + 16'(offset), landed, dropped);
      note($sformatf("fill_reset at tile %0d without contention: %0d beats landed, %0d dropped, over %0d resets",
                     target, landed, dropped, FREE_OFFSETS));

      // TARGET CONTENDED
      landed = 0;
      dropped = 0;
      for (int offset = 0; offset < CONTENDED_OFFSETS; offset++)
        fill_reset_once(target, offset, 1, 16'hf300 + 16'(offset), landed, dropped);
      note($sformatf("fill_reset at tile %0d with contention: %0d beats landed, %0d dropped, over %0d resets",
                     target, landed, dropped, CONTENDED_OFFSETS));
    end
  endtask
