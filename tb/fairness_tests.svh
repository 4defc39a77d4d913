  // CROSSBAR FAIRNESS
  // Each phase names one target. Tiles gather from it on store-port indices while the
  // network port drains beats from it, and each of them keeps its crossbar input buffer
  // full. The words that each requester receives at the pins are counted over a window that
  // opens once every buffer has filled, and the phase ends when every word has arrived.
  localparam int SHARE_WORD = 'h2c0;
  localparam int SHARE_WARMUP = 100;
  localparam int SHARE_WINDOW = 480;
  localparam int SHARE_EXTRA = 16;     // words left to each requester as the window closes

  // With every head waiting, round robin grants each of n requesters once in every n cycles,
  // so its count at the pins can miss total/n only by the grants cut at the window's edges.
  // That is one word for a tile, and one beat of two words for the network port, whose
  // responses the bench sees whole. The limit is 3 words, 5% of a share of eight.
  localparam int SHARE_SLACK = 3;

  function automatic int share_words(bit [NUM_TILES-1:0] tiles);
    return (SHARE_WARMUP + SHARE_WINDOW) / ($countones(tiles) + 1) + SHARE_EXTRA;
  endfunction

  task automatic share_at(int target, bit [NUM_TILES-1:0] tiles);
    int contenders;
    int words;
    int opening [NUM_TILES + 1];
    int got [$];
    int total;
    int fair;
    int waited;
    bit done;
    string names [$];
    string line;

    contenders = $countones(tiles) + 1;
    words = share_words(tiles);

    // REQUESTERS
    @(negedge clk);
    for (int k = 0; k < NUM_TILES; k++)
      if (tiles[k])
        for (int n = 0; n < words; n++)
          arrays[k].send(1, {48'h5a4e_0000_0000 | 48'(n), 16'(column_address(target, SHARE_WORD + ((7 * k + n) & 63)))});
    for (int n = 0; n < words / 2; n++)
      queue_beat(0, column_address(target, SHARE_WORD + 2 * (n & 31)) / 2, 0);

    // WINDOW
    repeat (SHARE_WARMUP) @(posedge clk);
    for (int k = 0; k < NUM_TILES; k++)
      opening[k] = arrays[k].words[1];
    opening[NUM_TILES] = 2 * net_returned;
    repeat (SHARE_WINDOW) @(posedge clk);
    for (int k = 0; k < NUM_TILES; k++)
      if (tiles[k]) begin
        got.push_back(arrays[k].words[1] - opening[k]);
        names.push_back($sformatf("tile %0d", k));
      end
    got.push_back(2 * net_returned - opening[NUM_TILES]);
    names.push_back("network");

    // SHARES
    total = got.sum();
    fair = (total + contenders / 2) / contenders;
    line = "";
    foreach (got[r])
      line = {line, $sformatf(" %s %0.3f", names[r], real'(got[r]) / SHARE_WINDOW)};
    note($sformatf("fairness at tile %0d, %0d requesters, words per cycle:%s", target, contenders, line));
    foreach (got[r])
      if (got[r] < fair - SHARE_SLACK || got[r] > fair + SHARE_SLACK)
        fail($sformatf("fairness at tile %0d: %s got %0d of %0d words in %0d cycles, expected %0d (one in %0d) within %0d",
                       target, names[r], got[r], total, SHARE_WINDOW, fair, contenders, SHARE_SLACK));
    if (total < SHARE_WINDOW - contenders - 1)
      fail($sformatf("fairness at tile %0d: the target granted %0d words in %0d cycles", target, total, SHARE_WINDOW));

    // END OF THE PHASE
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = net_queue.size() == 0 && network.responses.size() == 0;
      for (int k = 0; k < NUM_TILES; k++)
        done &= arrays[k].idle(cycle);
    end while (!done && waited < contenders * words);
    if (!done)
      fail($sformatf("fairness at tile %0d: words still missing %0d cycles after the window", target, waited));
  endtask

  task automatic test_fairness();
    int targets [$];
    bit [NUM_TILES-1:0] requesting [$];
    int indices [NUM_TILES];
    engine_setup plan [NUM_TILES];

    hold_arrays(0);
    net_gap_percent = 0;
    net_ready_percent = 100;
    for (int k = 0; k < NUM_TILES; k++)
      queue_fill(column_address(k, SHARE_WORD), 64, 16'h5a4e, 0);
    wait_network();

    // PHASES
    // Every target with the seven other tiles, then tile 6 with tiles 1, 3 and 7.
    for (int t = 0; t < NUM_TILES; t++) begin
      targets.push_back(t);
      requesting.push_back(~(NUM_TILES'(1) << t));
    end
    targets.push_back(6);
    requesting.push_back(8'b1000_1010);

    // One gather stream per tile runs through every phase.
    indices = '{default: 0};
    foreach (requesting[p])
      for (int k = 0; k < NUM_TILES; k++)
        if (requesting[p][k])
          indices[k] += share_words(requesting[p]);
    for (int k = 0; k < NUM_TILES; k++) begin
      plan[k] = new();
      plan[k].gather(0, 2'd3, indices[k]);
      start_load(k, 1, plan[k]);
      arrays[k].clear_measurements();
    end

    foreach (targets[p])
      share_at(targets[p], requesting[p]);
    wait_streams(200, "fairness");
  endtask
