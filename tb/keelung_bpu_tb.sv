// Keelung-BPU top-level testbench: cache, core, ring and TAP around the dut
module keelung_bpu_tb;

  // Queue entries as the plan sets them, or another size with +biq_entries=N
  int BIQ = 56;
  localparam int PMAX = 1 << 16;
  localparam int QUIET = 8;

  // Clocks and resets

  real period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial forever #2.0 ring_clk = ~ring_clk;
  initial forever #10.0 tck = ~tck;

  // Ports

  logic        ic_ptr_valid;
  logic [1:0]  ic_ptr_kind;
  logic [47:5] ic_ptr_addr;
  logic [1:0]  ic_ptr_way;
  logic        ic_ptr_restart;
  logic        ic_stall = 1'b0;
  logic        ic_rsp_valid = 1'b0;
  logic        ic_rsp_badway = 1'b0;
  logic [47:5] ic_rsp_addr = '0;
  logic [1:0]  ic_rsp_way = '0;
  logic [7:0]  ic_rsp_predecode = '0;
  logic [2:0]  ic_rsp_entry = '0;

  logic        ex0_valid = 1'b0;
  logic [8:0]  ex0_tag = '0;
  logic        ex0_taken = 1'b0;
  logic [47:0] ex0_target = '0;
  logic        ex1_valid = 1'b0;
  logic [8:0]  ex1_tag = '0;
  logic        ex1_taken = 1'b0;
  logic [47:0] ex1_target = '0;
  logic        ex_mispredict_valid;
  logic [8:0]  ex_mispredict_tag;

  logic        rt_commit_valid = 1'b0;
  logic [5:0]  rt_commit_tag = '0;
  logic        rt_flush_valid = 1'b0;
  logic [47:0] rt_flush_target = '0;
  logic        rt_flush_refetch = 1'b0;
  logic        rt_ready;

  logic        dec_valid;
  logic [8:0]  dec_tag;
  logic [7:0]  dec_taken_mask;

  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;

  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;

  logic [15:0] scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_out;

  keelung_bpu dut (.*);

  // Run control

  string test = "workload";
  string case_name = "";
  int seed = 1;
  bit drained = 1'b0;
  bit failed = 1'b0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d, test %s)", reason, cycle, test);
      failed = 1'b1;
      $finish;
    end
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : ($urandom % limit);
  endfunction

  // Program, cache events and expected streams from the case file

  logic [63:0] case_words [0:65535];
  int branch_count;
  int event_count;
  logic [47:0] program_start;
  int expect_pointers;
  int expect_decodes;
  int expect_mispredicts;
  int expect_flushes;
  int expect_badways;
  int expect_commits;
  int expect_overrides;
  int switch_commits;
  logic [2:0] switch_mode;
  int switch_lag;
  logic [42:0] local_loop_block;
  int move_commits;
  logic [2:0] move_mode;
  int move_lag;
  logic [42:0] move_block;
  logic [42:0] pair_loop_block;
  int pointer_base;
  int decode_base;
  int mispredict_base;
  int flush_base;

  logic [42:0] branch_block [0:1023];
  logic [2:0]  branch_slot [0:1023];
  logic [47:0] branch_target [0:1023];
  logic [63:0] branch_pattern [0:1023];
  int          branch_period [0:1023];
  int          branch_runs [0:1023];
  int          block_first [logic [42:0]];

  int          event_commits [0:63];
  logic [63:0] event_word [0:63];
  int          event_next = 0;

  task automatic load_case(string name);
    string path;
    int word;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < 65536; i++) case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0] != 64'h4B42505543415345) fail({"case file missing or unreadable: ", path});
    branch_count = int'(case_words[1]);
    program_start = case_words[2][47:0];
    event_count = int'(case_words[3]);
    expect_pointers = int'(case_words[4]);
    expect_decodes = int'(case_words[5]);
    expect_mispredicts = int'(case_words[6]);
    expect_flushes = int'(case_words[7]);
    expect_badways = int'(case_words[8]);
    expect_commits = int'(case_words[9]);
    expect_overrides = int'(case_words[10]);
    switch_commits = int'(case_words[11]);
    switch_mode = case_words[12][2:0];
    switch_lag = int'(case_words[12][15:8]);
    local_loop_block = case_words[13][42:0];
    move_commits = int'(case_words[14][31:0]);
    move_mode = case_words[14][34:32];
    move_lag = int'(case_words[14][47:40]);
    move_block = case_words[15][47:5];
    pair_loop_block = case_words[16][42:0];
    word = 17;
    for (int i = 0; i < branch_count; i++) begin
      branch_block[i] = case_words[word][42:0];
      branch_slot[i] = case_words[word + 1][2:0];
      branch_period[i] = int'(case_words[word + 1][15:8]);
      branch_target[i] = case_words[word + 2][47:0];
      branch_pattern[i] = case_words[word + 3];
      branch_runs[i] = 0;
      if (!block_first.exists(branch_block[i])) block_first[branch_block[i]] = i;
      word += 4;
    end
    for (int i = 0; i < event_count; i++) begin
      event_commits[i] = int'(case_words[word]);
      event_word[i] = case_words[word + 1];
      word += 2;
    end
    pointer_base = word;
    decode_base = pointer_base + expect_pointers;
    mispredict_base = decode_base + expect_decodes;
    flush_base = mispredict_base + expect_mispredicts;
  endtask

  function automatic logic [7:0] predecode_of(logic [42:0] block);
    logic [7:0] bits = '0;
    if (block_first.exists(block)) begin
      for (int i = block_first[block]; i < branch_count && branch_block[i] == block; i++)
        bits[branch_slot[i]] = 1'b1;
    end
    return bits;
  endfunction

  function automatic int branch_at(logic [42:0] block, int slot);
    if (block_first.exists(block)) begin
      for (int i = block_first[block]; i < branch_count && branch_block[i] == block; i++)
        if (int'(branch_slot[i]) == slot) return i;
    end
    return -1;
  endfunction

  function automatic bit next_outcome(int index);
    bit taken = branch_pattern[index][branch_runs[index] % branch_period[index]];
    branch_runs[index]++;
    return taken;
  endfunction

  // Cache model

  logic [33:0] cache_tag [0:255][0:3];
  bit          cache_valid [0:255][0:3];
  logic [1:0]  cache_victim [0:255];
  int          hit_latency_min = 2;
  int          hit_latency_spread = 0;
  int          miss_latency_min = 9;
  int          miss_latency_spread = 0;
  int          stall_percent = 0;
  int          return_hold_percent = 0;

  function automatic logic [1:0] cache_find(logic [42:0] block, output bit hit);
    logic [7:0] index = block[8:1];
    logic [33:0] tag = block[42:9];
    logic [1:0] way;
    hit = 1'b0;
    for (int w = 0; w < 4; w++)
      if (cache_valid[index][w] && cache_tag[index][w] == tag) begin
        hit = 1'b1;
        return 2'(w);
      end
    for (int w = 0; w < 4; w++)
      if (!cache_valid[index][w]) begin
        cache_valid[index][w] = 1'b1;
        cache_tag[index][w] = tag;
        return 2'(w);
      end
    way = cache_victim[index];
    cache_victim[index] = way + 2'd1;
    cache_tag[index][way] = tag;
    return way;
  endfunction

  function automatic logic [2:0] entry_after(logic [42:0] previous, logic [42:0] block);
    if (block == previous + 43'd1) return 3'd0;
    if (block_first.exists(previous)) begin
      for (int i = block_first[previous]; i < branch_count && branch_block[i] == previous; i++)
        if (branch_target[i][47:5] == block) return branch_target[i][4:2];
    end
    return 3'd0;
  endfunction

  task automatic apply_cache_events(int commits);
    while (event_next < event_count && event_commits[event_next] <= commits) begin
      logic [63:0] w = event_word[event_next];
      cache_tag[w[51:44]][w[41:40]] = w[33:0];
      cache_valid[w[51:44]][w[41:40]] = w[52];
      event_next++;
    end
  endtask

  // Pointer records, by the order in which the cache took them

  logic [1:0]  p_kind [PMAX];
  logic [42:0] p_addr [PMAX];
  logic [1:0]  p_way [PMAX];
  logic [42:0] p_block [PMAX];
  logic [1:0]  p_rway [PMAX];
  logic [2:0]  p_entry [PMAX];
  bit          p_badway [PMAX];
  bit          p_wayless [PMAX];
  bit          p_returned [PMAX];
  bit          p_dropped [PMAX];
  bit          p_exit_dropped [PMAX];
  bit          p_succ_known [PMAX];
  int          p_idle_count [PMAX];
  logic [1:0]  p_succ_kind [PMAX];
  logic [8:0]  p_succ_sf [PMAX];
  logic [1:0]  p_succ_way [PMAX];
  int          p_succ_cycle [PMAX];
  int          p_succ_seq [PMAX];
  int          p_settle [PMAX];
  int          p_epoch [PMAX];
  int          p_take [PMAX];
  int          p_due [PMAX];
  int          p_ret [PMAX];
  int          p_prev [PMAX];
  int          p_decoded [PMAX];

  int taken_count = 0;
  int last_taken = -1;
  int epoch = 0;
  int last_due = 0;
  int pending [$];
  int returned [$];

  // Port state from the last cycle
  bit          prev_valid = 1'b0;
  bit          prev_taken = 1'b0;
  logic [1:0]  prev_kind;
  logic [42:0] prev_addr;
  logic [1:0]  prev_way;
  bit          prev_restart;
  logic [2:0]  present_entry = '0;
  bit          present_matched = 1'b0;
  int          quiet_since = 0;
  int          restart_presented_cycle = -1;
  bit          fetch_started = 1'b0;
  bit          port_checks = 1'b0;
  bit          hold_takes = 1'b0;

  // Expected redirects: 0 mispredict, 1 flush, 2 override, 3 bad way
  localparam int RMAX = 64;
  bit          er_valid [RMAX];
  int          er_kind [RMAX];
  int          er_cycle [RMAX];
  int          er_last [RMAX];
  int          er_wait_seq [RMAX];
  logic [42:0] er_block [RMAX];
  logic [2:0]  er_slot [RMAX];
  int          er_seq [RMAX];
  bit          er_required [RMAX];
  bit          er_designated [RMAX];

  // Expected mispredicts
  bit          em_valid [RMAX];
  int          em_cycle [RMAX];
  logic [8:0]  em_tag [RMAX];
  logic [47:0] em_target [RMAX];
  bit          em_designated [RMAX];

  // Queue entries in allocation order
  bit          allocated [64];
  int          committed_cycle [64];
  int          allocation_order [$];
  int          next_index = -1;

  // Core: decoded blocks
  int          c_seq [PMAX];
  logic [5:0]  c_index [PMAX];
  logic [2:0]  c_slot [PMAX];
  logic [7:0]  c_mask [PMAX];
  int          c_state [PMAX];
  int          c_ready [PMAX];
  int          c_last_sent [PMAX];
  int          c_decode_cycle [PMAX];
  int          c_count = 0;
  int          c_process = 0;
  int          c_commit = 0;
  logic [42:0] pc_block;
  logic [2:0]  pc_slot;
  bit          offpath = 1'b0;
  int          offpath_epoch = 0;
  bit          waiting_redirect = 1'b0;
  bit          after_badway = 1'b0;
  bit          flush_pending = 1'b0;
  bit          flush_refetch = 1'b0;
  int          flush_cycle = -100;

  // Resolutions waiting for their cycle
  localparam int SMAX = 256;
  bit          rs_valid [SMAX];
  int          rs_cycle [SMAX];
  logic [8:0]  rs_tag [SMAX];
  bit          rs_taken [SMAX];
  logic [47:0] rs_target [SMAX];
  bit          rs_mispredict [SMAX];
  int          rs_block [SMAX];
  bit          rs_designated [SMAX];
  int          rs_after [SMAX];
  int          rs_follower [SMAX];
  int          rs_junk_kind [SMAX];
  logic [8:0]  rs_junk_tag [SMAX];
  bit          rs_junk_taken [SMAX];
  logic [47:0] rs_junk_target [SMAX];
  int          rs_pending_block [PMAX];

  // Timing and traffic knobs
  int resolve_min = 1;
  int resolve_spread = 0;
  int commit_gap = 3;
  int commit_spread = 0;
  int commit_hold_until = 0;
  int commit_hold_from = -1;
  int commit_budget = -1;
  int commit_lag = 0;
  bit conflicts = 1'b0;
  logic [3:0] conflict_mask = 4'b1111;
  int flush_interval = 0;
  int cache_event_interval = 0;
  int badway_late = 0;
  bit wrap_badways = 1'b0;
  bit wrap_last_entry = 1'b1;
  bit badway_after_reread = 1'b0;
  int n_wrap_badways [2];
  int n_badways_before_f3 = 0;
  bit event_block_valid = 1'b0;
  logic [42:0] event_block;
  int n_junk = 0;
  int n_pairs = 0;
  int n_earlier_slot = 0;
  int n_unallocated = 0;

  // Counts
  int n_taken = 0;
  int n_predicted = 0;
  int n_decodes = 0;
  int n_mispredicts = 0;
  int n_overrides = 0;
  int n_flushes = 0;
  int n_badways = 0;
  int n_commits = 0;
  int n_resolutions = 0;
  int n_wayless_dec [0:7];
  int n_max_outstanding = 0;
  int n_max_allocated = 0;
  int n_restart_drops = 0;
  int n_late_returns = 0;
  int n_stalls = 0;
  int n_wrong_blocks = 0;
  int n_dropped_exits = 0;
  int n_refetch_flushes = 0;
  int n_bubble_checks = 0;
  int n_flush_with_commit = 0;
  int n_badway_delay_min = -1;
  int n_replaced = 0;
  int n_parks = 0;
  int n_reread_decodes = 0;
  int n_committed_mispredicts = 0;
  int last_mispredict_cycle = -1;
  int last_badway_cycle = -1;
  int n_badway_delay_max = -1;
  int e_pointer = 0;
  int e_decode = 0;
  int e_mispredict = 0;
  int e_flush = 0;

  function automatic int add_redirect(int kind, int when, int last, logic [42:0] block, logic [2:0] slot,
                                      int seq, bit required, bit designated);
    for (int i = 0; i < RMAX; i++)
      if (!er_valid[i]) begin
        er_valid[i] = 1'b1;
        er_kind[i] = kind;
        er_cycle[i] = when;
        er_last[i] = last;
        er_wait_seq[i] = -1;
        er_block[i] = block;
        er_slot[i] = slot;
        er_seq[i] = seq;
        er_required[i] = required;
        er_designated[i] = designated;
        return i;
      end
    fail("too many expected redirects");
    return -1;
  endfunction

  // A bad-way pointer whose line-predictor row was read again reaches F3
  // one cycle later for each idle cycle after its take, as a decode would.
  function automatic int redirect_last(int i);
    if (er_kind[i] == 3 && er_wait_seq[i] >= 0) return er_last[i] + p_idle_count[er_wait_seq[i]];
    return er_last[i];
  endfunction

  // The exit of k counts as dropped only once the predictor has acted on the
  // bad way after k, which row reads can hold back past k's resolution.
  bit hold_for_badway = 1'b0;

  function automatic bit badway_redirect_waiting(int seq);
    for (int i = 0; i < RMAX; i++)
      if (er_valid[i] && er_kind[i] == 3 && er_seq[i] == seq) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit redirect_expected_near(int when);
    for (int i = 0; i < RMAX; i++)
      if (er_valid[i] && er_kind[i] <= 1 && er_cycle[i] >= when - 4 && er_cycle[i] <= when + 3) return 1'b1;
    for (int i = 0; i < RMAX; i++)
      if (em_valid[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [47:0] byte_address(logic [42:0] block, logic [2:0] slot);
    return {block, slot, 2'b00};
  endfunction

  // Pointer port: protocol, redirects and the taking of pointers

  task automatic watch_pointer_port();
    bit is_new;
    bit replaced;
    bit matched;
    int chosen;

    if (!port_checks) begin
      prev_valid = 1'b0;
      return;
    end

    if (ic_ptr_valid) begin
      if (ic_ptr_kind == 2'd3) fail("ic_ptr_kind 3 driven");
      if (ic_ptr_restart != (ic_ptr_kind == 2'd2)) fail("ic_ptr_restart not exactly on redirect pointers");
      if (!fetch_started) fail("pointer presented before the first retire flush");
    end

    // A stalled pointer stays until taken or replaced by a redirect
    if (prev_valid && !prev_taken) begin
      if (!ic_ptr_valid) fail("stalled pointer withdrawn");
      else if (!ic_ptr_restart && (ic_ptr_kind != prev_kind || ic_ptr_addr != prev_addr || ic_ptr_way != prev_way))
        fail("stalled pointer changed without a restart");
    end

    is_new = ic_ptr_valid && (!prev_valid || prev_taken || ic_ptr_kind != prev_kind || ic_ptr_addr != prev_addr ||
                              ic_ptr_way != prev_way || ic_ptr_restart != prev_restart);

    // A redirect that replaces a stalled restart pointer with the same block
    // looks unchanged at the port, so it may answer a flush or mispredict.
    replaced = !is_new && ic_ptr_valid && ic_ptr_restart && prev_valid && !prev_taken;

    if (is_new && ic_ptr_restart) restart_presented_cycle = cycle;
    if ((is_new || replaced) && ic_ptr_restart) begin
      // Which event this redirect answers
      matched = 1'b0;
      chosen = -1;
      for (int pass = 0; pass < (replaced ? 2 : 4) && !matched; pass++)
        for (int i = 0; i < RMAX && !matched; i++)
          if (er_valid[i] && er_kind[i] == pass && cycle >= er_cycle[i] && cycle <= redirect_last(i)) begin
            if (pass == 3) begin
              int k = er_seq[i];
              if (p_decoded[k] >= 0 && c_mask[p_decoded[k]] != 0 && $clog2(c_mask[p_decoded[k]]) < 7) begin
                er_block[i] = p_block[k];
                er_slot[i] = 3'($clog2(c_mask[p_decoded[k]]) + 1);
              end else begin
                er_block[i] = p_block[k] + 43'd1;
                er_slot[i] = 3'd0;
              end
            end
            if (ic_ptr_addr == er_block[i]) begin
              matched = 1'b1;
              chosen = i;
              if (pass == 3) begin
                int delay = cycle - er_cycle[i] + 1;
                if (delay > n_badway_delay_max) n_badway_delay_max = delay;
                if (n_badway_delay_min < 0 || delay < n_badway_delay_min) n_badway_delay_min = delay;
              end
            end
          end
      if (!matched) begin
        if (!replaced) fail($sformatf("redirect to %h matches no mispredict, flush, override or bad way", ic_ptr_addr));
      end else begin
        if (replaced) begin
          restart_presented_cycle = cycle;
          n_replaced++;
        end
        present_entry = er_slot[chosen];
        if (er_kind[chosen] == 2) n_overrides++;
        er_valid[chosen] = 1'b0;
        // Older expectations in this window lose to the one presented
        for (int i = 0; i < RMAX; i++)
          if (er_valid[i] && er_kind[i] >= 2 && er_cycle[i] <= cycle) er_valid[i] = 1'b0;
        if (er_designated[chosen] && waiting_redirect) begin
          waiting_redirect = 1'b0;
          offpath_epoch = -1;
        end
      end
    end

    // Required redirects that did not come
    for (int i = 0; i < RMAX; i++)
      if (er_valid[i] && cycle >= redirect_last(i)) begin
        if (er_kind[i] <= 1 || (er_required[i] && !redirect_expected_near(cycle)))
          fail($sformatf("redirect of kind %0d to %h expected by cycle %0d did not come", er_kind[i], er_block[i],
                         redirect_last(i)));
        er_valid[i] = 1'b0;
      end

    // Idle cycles right after a take, each of which may be a line-predictor row read again
    if (last_taken >= 0 && !ic_ptr_valid && cycle == p_take[last_taken] + 1 + p_idle_count[last_taken]) begin
      p_idle_count[last_taken]++;
      if (badway_after_reread && p_idle_count[last_taken] == 1) evict_before_return(last_taken);
    end

    // Successor of the last taken pointer
    if (ic_ptr_valid && !ic_ptr_restart && last_taken >= 0 && !p_succ_known[last_taken] &&
        cycle > p_take[last_taken]) begin
      p_succ_known[last_taken] = 1'b1;
      p_succ_kind[last_taken] = ic_ptr_kind;
      p_succ_sf[last_taken] = ic_ptr_addr[13:5];
      p_succ_way[last_taken] = ic_ptr_way;
      p_succ_cycle[last_taken] = cycle;
      if (p_wayless[last_taken]) begin
        if (!p_returned[last_taken] || cycle < p_ret[last_taken] + 2)
          fail("successor of a wayless pointer presented before its way was returned");
        if (drained && cycle != p_ret[last_taken] + 2)
          fail($sformatf("wayless bubble: successor %0d cycles after the return, expected 2", cycle - p_ret[last_taken]));
        n_bubble_checks++;
      end else if (drained && cycle != p_take[last_taken] + 1) begin
        fail("successor of a pointer with a way not presented in the next cycle");
      end
      if (ic_ptr_kind == 2'd1) begin
        if (ic_ptr_addr[47:14] != '0 || ic_ptr_addr[13:5] != p_block[last_taken][8:0] + 9'd1)
          fail("sequential pointer does not name the block after the last one");
        if (ic_ptr_addr[5] && ic_ptr_way != p_rway[last_taken]) fail("sequential step within a line lost the way");
      end
      if (ic_ptr_kind == 2'd0 && ic_ptr_addr[47:14] != '0) fail("predicted pointer with upper address bits set");
      if (ic_ptr_kind == 2'd1 && !ic_ptr_addr[5] && ic_ptr_way != 2'd0) fail("sequential pointer into a new line with a way");
    end
    if (ic_ptr_valid && ic_ptr_kind == 2'd2 && ic_ptr_way != 2'd0) fail("redirect pointer with a way");

    if (is_new) quiet_since = cycle;
  endtask

  // With a commit lag, a drained core keeps its last resolved blocks
  // uncommitted until that many younger ones have been resolved
  function automatic bit lag_holds(int d);
    int younger = 0;
    if (!drained || commit_lag == 0 || flush_pending) return 1'b0;
    for (int e = d + 1; e < c_process; e++) if (c_state[e] == 1) younger++;
    return younger < commit_lag;
  endfunction

  // Returned blocks that an override dropped are never decoded, so pipelined runs
  // count the core idle after a quiet spell instead of waiting for them
  function automatic bit core_idle();
    if (pending.size() != 0) return 1'b0;
    if (drained && returned.size() != 0) return 1'b0;
    if (c_process != c_count) return 1'b0;
    for (int d = c_commit; d < c_count; d++)
      if (c_state[d] == 1 && !lag_holds(d)) return 1'b0;
    for (int i = 0; i < SMAX; i++) if (rs_valid[i]) return 1'b0;
    for (int i = 0; i < RMAX; i++) if (em_valid[i]) return 1'b0;
    for (int i = 0; i < RMAX; i++) if (er_valid[i]) return 1'b0;
    if (flush_pending) return 1'b0;
    if (drained && last_taken >= 0 && !p_badway[last_taken] && !p_dropped[last_taken] && p_decoded[last_taken] < 0)
      return 1'b0;
    return cycle - quiet_since >= (drained ? QUIET : 12);
  endfunction

  // Queue entry that a taken block will take, from the blocks ahead of it
  function automatic int entry_expected(int seq);
    int ahead = 0;
    if (p_decoded[seq] >= 0) return int'(c_index[p_decoded[seq]]);
    if (next_index < 0) return -1;
    foreach (returned[i]) begin
      if (returned[i] == seq) return (next_index + ahead) % BIQ;
      if (p_epoch[returned[i]] == epoch) ahead++;
    end
    foreach (pending[i]) begin
      if (pending[i] == seq) return (next_index + ahead) % BIQ;
      if (!p_badway[pending[i]]) ahead++;
    end
    return -1;
  endfunction

  function automatic bit badway_redirect_open();
    for (int i = 0; i < RMAX; i++) if (er_valid[i] && er_kind[i] == 3) return 1'b1;
    return 1'b0;
  endfunction

  // The line of a pointer with a way leaves that way after the take and
  // before the cache reads it, so the pointer returns a bad way. Made when the
  // cycle after the take is idle, which is when the pointer's line-predictor
  // row was read again and the block reaches F1 a cycle late, and only with
  // nothing else pending, so the block reaches F3 after its return. Every
  // other such pointer keeps its line, so that rows read again still delay
  // decodes as well.
  bit evict_turn = 1'b0;

  task automatic evict_before_return(int seq);
    logic [7:0] index = p_addr[seq][8:1];
    if (p_kind[seq] != 2'd0 || p_badway[seq] || p_returned[seq] || p_prev[seq] < 0 || p_epoch[seq] != epoch) return;
    if (!cache_valid[index][p_way[seq]] || cycle <= last_badway_cycle + 20 || badway_in_flight()) return;
    for (int i = 0; i < RMAX; i++) if (er_valid[i] || em_valid[i]) return;
    evict_turn = !evict_turn;
    if (!evict_turn) return;
    cache_valid[index][p_way[seq]] = 1'b0;
    p_badway[seq] = 1'b1;
    p_block[seq] = {34'd0, p_addr[seq][8:0]};
    p_entry[seq] = 3'd0;
  endtask

  function automatic bit badway_in_flight();
    foreach (pending[i]) if (p_badway[pending[i]]) return 1'b1;
    for (int i = 0; i < RMAX; i++) if (er_valid[i] && er_kind[i] == 3) return 1'b1;
    return 1'b0;
  endfunction

  task automatic decide_take();
    bit take;
    int seq;
    bit hit;
    int latency;

    take = ic_ptr_valid && port_checks && !hold_takes;
    if (take && drained) take = core_idle();
    if (take && !drained && stall_percent > 0 && random_below(100) < stall_percent) take = 1'b0;
    if (ic_ptr_valid && !take) n_stalls++;
    ic_stall = ic_ptr_valid && !take;
    prev_valid = ic_ptr_valid;
    prev_taken = take;
    prev_kind = ic_ptr_kind;
    prev_addr = ic_ptr_addr;
    prev_way = ic_ptr_way;
    prev_restart = ic_ptr_restart;
    if (!take) return;

    seq = taken_count++;
    if (ic_ptr_kind == 2'd0) n_predicted++;
    if (seq >= PMAX) fail("pointer record space exhausted");
    n_taken++;
    quiet_since = cycle;

    // A restart drops every pointer not yet returned
    if (ic_ptr_restart) begin
      foreach (pending[i]) begin
        p_dropped[pending[i]] = 1'b1;
        n_restart_drops++;
      end
      pending.delete();
      if (last_taken >= 0 && p_settle[last_taken] < 0) p_settle[last_taken] = cycle;
      epoch++;
      if (offpath_epoch < 0) offpath_epoch = epoch;
      last_due = cycle + 1;
    end

    p_kind[seq] = ic_ptr_kind;
    p_addr[seq] = ic_ptr_addr;
    p_way[seq] = ic_ptr_way;
    p_take[seq] = cycle;
    p_epoch[seq] = epoch;
    p_prev[seq] = ic_ptr_restart ? -1 : last_taken;
    p_badway[seq] = 1'b0;
    p_returned[seq] = 1'b0;
    p_dropped[seq] = 1'b0;
    p_exit_dropped[seq] = 1'b0;
    p_succ_known[seq] = 1'b0;
    p_idle_count[seq] = 0;
    p_succ_seq[seq] = -1;
    p_settle[seq] = -1;
    p_decoded[seq] = -1;
    p_entry[seq] = 3'd0;
    if (!ic_ptr_restart && last_taken >= 0) p_succ_seq[last_taken] = seq;

    // Drained runs take exactly the pointers the model took
    if (drained) begin
      if (e_pointer >= expect_pointers) fail("more pointers taken than the model expects");
      else begin
        logic [63:0] w = case_words[pointer_base + e_pointer];
        if (w[46:45] != ic_ptr_kind || w[42:0] != ic_ptr_addr || w[44:43] != ic_ptr_way)
          fail($sformatf("pointer %0d: kind %0d addr %h way %0d, model kind %0d addr %h way %0d", e_pointer,
                         ic_ptr_kind, ic_ptr_addr, ic_ptr_way, w[46:45], w[42:0], w[44:43]));
        e_pointer++;
      end
    end

    hit = 1'b1;
    case (ic_ptr_kind)
      2'd2: begin
        p_block[seq] = ic_ptr_addr;
        p_rway[seq] = cache_find(ic_ptr_addr, hit);
        p_entry[seq] = present_entry;
        p_wayless[seq] = 1'b1;
      end
      2'd1: begin
        if (p_prev[seq] < 0) fail("sequential pointer with no block before it");
        p_block[seq] = p_block[p_prev[seq]] + 43'd1;
        p_rway[seq] = cache_find(p_block[seq], hit);
        p_wayless[seq] = !ic_ptr_addr[5];
      end
      default: begin
        logic [7:0] index = ic_ptr_addr[13:6];
        p_wayless[seq] = 1'b0;
        // The line leaves its way just before this take when the block before
        // it is about to take the entry on one side of the queue's wrap, the
        // last entry and entry 0 in turn
        if (wrap_badways && !ic_ptr_restart && p_prev[seq] >= 0 && !p_badway[p_prev[seq]] &&
            cycle > last_badway_cycle + 40 && !badway_in_flight() &&
            entry_expected(p_prev[seq]) == (wrap_last_entry ? BIQ - 1 : 0)) begin
          cache_valid[index][ic_ptr_way] = 1'b0;
          wrap_last_entry = !wrap_last_entry;
        end
        if (!cache_valid[index][ic_ptr_way]) begin
          p_badway[seq] = 1'b1;
          p_block[seq] = {34'd0, ic_ptr_addr[13:5]};
        end else begin
          p_block[seq] = {cache_tag[index][ic_ptr_way], ic_ptr_addr[13:5]};
          p_entry[seq] = (p_prev[seq] >= 0) ? entry_after(p_block[p_prev[seq]], p_block[seq]) : 3'd0;
        end
        p_rway[seq] = ic_ptr_way;
      end
    endcase

    if (hit) latency = hit_latency_min + int'(random_below(hit_latency_spread + 1));
    else latency = miss_latency_min + int'(random_below(miss_latency_spread + 1));
    if (p_badway[seq]) latency += badway_late;
    if (latency > 2) n_late_returns++;
    p_due[seq] = (cycle + latency > last_due + 1) ? cycle + latency : last_due + 1;
    last_due = p_due[seq];
    pending.push_back(seq);
    if (pending.size() > n_max_outstanding) n_max_outstanding = pending.size();
    if (pending.size() > 4) fail("more than four pointers taken and not returned");
    last_taken = seq;
  endtask

  task automatic drive_return();
    int seq;
    ic_rsp_valid = 1'b0;
    ic_rsp_badway = 1'b0;
    // No return for an earlier pointer in the cycle a restart pointer is taken
    if (prev_taken && prev_restart) return;
    if (pending.size() == 0) return;
    seq = pending[0];
    if (cycle < p_due[seq]) return;
    if (!drained && return_hold_percent > 0 && random_below(100) < return_hold_percent) begin
      p_due[seq] = cycle + 1;
      return;
    end
    void'(pending.pop_front());
    p_returned[seq] = 1'b1;
    p_ret[seq] = cycle;
    quiet_since = cycle;
    ic_rsp_valid = 1'b1;
    ic_rsp_badway = p_badway[seq];
    ic_rsp_addr = p_badway[seq] ? {34'd0, p_addr[seq][13:5]} : p_block[seq];
    ic_rsp_way = p_rway[seq];
    ic_rsp_predecode = p_badway[seq] ? 8'd0 : predecode_of(p_block[seq]);
    ic_rsp_entry = p_entry[seq];
    if (p_prev[seq] >= 0) p_settle[p_prev[seq]] = cycle;
    if (p_badway[seq]) begin
      int k = p_prev[seq];
      n_badways++;
      last_badway_cycle = cycle;
      if (k < 0) fail("bad way on a pointer with no block before it");
      else if (p_epoch[seq] == epoch) begin
        // A redirect already decided for an older block drops this return
        bit live = restart_presented_cycle < p_take[seq] && cycle > flush_cycle + 3;
        int r;
        for (int i = 0; i < RMAX; i++) if (em_valid[i]) live = 1'b0;
        p_exit_dropped[k] = 1'b1;
        // A row read again holds this block back, so the return waits in its
        // record until the block reaches F3, unless an older bad way drops it
        if (live && p_idle_count[seq] > 0 && cycle < p_take[seq] + 2 + p_idle_count[seq] && !badway_redirect_open())
          n_badways_before_f3++;
        // k was decoded before this return, so its allocation has left the
        // allocation register and the predictor names k's entry from the tail
        if (live && p_decoded[k] >= 0 && c_decode_cycle[p_decoded[k]] < cycle && c_mask[p_decoded[k]] != 0) begin
          if (int'(c_index[p_decoded[k]]) == BIQ - 1) n_wrap_badways[0]++;
          if (c_index[p_decoded[k]] == 6'd0) n_wrap_badways[1]++;
        end
        r = add_redirect(3, cycle + 1, cycle + 8, '0, 3'd0, k, live, 1'b0);
        if (r >= 0) er_wait_seq[r] = seq;
        // Once k has been executed the redirect to the rest of k is off the path
        if (live && (drained || (p_decoded[k] >= 0 && p_decoded[k] < c_process))) after_badway = 1'b1;
      end
    end else begin
      returned.push_back(seq);
    end
  endtask

  // Decode port

  task automatic watch_decode();
    int seq;
    int d;
    logic [7:0] allowed;
    logic [5:0] index;

    if (!dec_valid || !port_checks) return;
    if (!fetch_started) fail("dec_valid before the first retire flush");
    while (returned.size() > 0 && p_epoch[returned[0]] < epoch) void'(returned.pop_front());
    if (returned.size() == 0) begin
      fail("dec_valid without a delivered block");
      return;
    end
    seq = returned.pop_front();
    d = c_count++;
    n_decodes++;
    quiet_since = cycle;
    index = dec_tag[8:3];
    p_decoded[seq] = d;
    c_seq[d] = seq;
    c_index[d] = index;
    c_slot[d] = dec_tag[2:0];
    c_mask[d] = dec_taken_mask;
    c_state[d] = 0;
    c_last_sent[d] = -1;
    c_decode_cycle[d] = cycle;

    if (dec_tag[2:0] != p_entry[seq])
      fail($sformatf("dec_tag slot %0d, block entered at slot %0d", dec_tag[2:0], p_entry[seq]));
    if ((dec_taken_mask & (dec_taken_mask - 8'd1)) != 0) fail("dec_taken_mask not one-hot");
    allowed = predecode_of(p_block[seq]) & (8'hFF << p_entry[seq]);
    if ((dec_taken_mask & ~allowed) != 0) fail("dec_taken_mask on a slot without a branch or before the entry slot");

    // Latency from the return. Every row read again repeats the block's F0 and shows as an idle cycle
    // after its take, so decode may come as late as four cycles after the take plus those idle cycles.
    if (!p_wayless[seq]) begin
      int latest = p_take[seq] + 4 + p_idle_count[seq];
      if (latest < p_ret[seq] + 2) latest = p_ret[seq] + 2;
      if (cycle < p_ret[seq] + 2 || cycle > latest)
        fail($sformatf("dec_valid %0d cycles after the return, expected 2 (%0d after the take, %0d idle cycles)",
                       cycle - p_ret[seq], cycle - p_take[seq], p_idle_count[seq]));
      if (cycle > p_ret[seq] + 2) n_reread_decodes++;
    end
    // A wayless block starts F1 when its way is selected, so a row read again delays it with its successor
    if (p_wayless[seq]) begin
      int latest = p_ret[seq] + 5;
      if (!drained && p_succ_known[seq] && p_succ_cycle[seq] + 3 > latest) latest = p_succ_cycle[seq] + 3;
      if (cycle < p_ret[seq] + 2 || cycle > latest)
        fail($sformatf("dec_valid of a wayless block %0d cycles after the return", cycle - p_ret[seq]));
      n_wayless_dec[(cycle - p_ret[seq] > 7) ? 7 : cycle - p_ret[seq]]++;
    end

    // Exit against the successor pointer, and the override it implies
    if (p_succ_known[seq]) begin
      bit jumps = p_succ_kind[seq] == 2'd0 && p_succ_sf[seq] != p_block[seq][8:0] + 9'd1;
      if (dec_taken_mask != 0 && !jumps) fail("taken exit with a sequential successor pointer");
      if (dec_taken_mask == 0 && jumps)
        void'(add_redirect(2, cycle + 1, cycle + 1, p_block[seq] + 43'd1, 3'd0, seq,
                           !redirect_expected_near(cycle) && cycle > flush_cycle + 2, 1'b0));
    end else if (dec_taken_mask == 0) begin
      void'(add_redirect(2, cycle + 1, cycle + 1, p_block[seq] + 43'd1, 3'd0, seq, 1'b0, 1'b0));
    end

    // A block in F3 while a flush was being registered was dropped by it
    if (cycle <= flush_cycle + 2) return;

    // Queue entries
    if (int'(index) >= BIQ) fail("dec_tag entry index out of range");
    if (allocated[index]) fail($sformatf("entry %0d allocated while still valid", index));
    if (next_index >= 0 && int'(index) != next_index)
      fail($sformatf("entry %0d allocated, expected %0d", index, next_index));
    allocated[index] = 1'b1;
    allocation_order.push_back(int'(index));
    next_index = (int'(index) + 1) % BIQ;
    if (allocation_order.size() > n_max_allocated) n_max_allocated = allocation_order.size();
    if (allocation_order.size() > BIQ) fail("more entries allocated than the queue holds");

    if (drained) begin
      if (e_decode >= expect_decodes) fail("more blocks decoded than the model expects");
      else begin
        logic [63:0] w = case_words[decode_base + e_decode];
        if (w[7:0] != dec_taken_mask || w[10:8] != dec_tag[2:0])
          fail($sformatf("block %0d: slot %0d mask %b, model slot %0d mask %b", e_decode, dec_tag[2:0],
                         dec_taken_mask, w[10:8], w[7:0]));
        if (!p_succ_known[seq] || p_succ_kind[seq] != w[33:32] || p_succ_sf[seq] != w[28:20] ||
            p_succ_way[seq] != w[30:29])
          fail($sformatf("block %0d (%h): successor kind %0d sf %h way %0d, model kind %0d sf %h way %0d", e_decode,
                         p_block[seq], p_succ_kind[seq], p_succ_sf[seq], p_succ_way[seq], w[33:32], w[28:20],
                         w[30:29]));
        e_decode++;
      end
    end
  endtask

  // Execute port results

  task automatic watch_mispredict();
    bit found = 1'b0;
    for (int i = 0; i < RMAX; i++)
      if (em_valid[i] && em_cycle[i] < cycle) begin
        fail($sformatf("mispredict of tag %h expected in cycle %0d did not come", em_tag[i], em_cycle[i]));
        em_valid[i] = 1'b0;
      end
    if (!port_checks) return;
    if (!ex_mispredict_valid) begin
      for (int i = 0; i < RMAX; i++)
        if (em_valid[i] && em_cycle[i] == cycle)
          fail($sformatf("mispredict of tag %h expected in this cycle did not come", em_tag[i]));
      return;
    end
    for (int i = 0; i < RMAX && !found; i++)
      if (em_valid[i] && em_cycle[i] == cycle && em_tag[i] == ex_mispredict_tag) begin
        found = 1'b1;
        em_valid[i] = 1'b0;
        void'(add_redirect(0, cycle + 1, cycle + 1, em_target[i][47:5], em_target[i][4:2], -1, 1'b1,
                           em_designated[i]));
      end
    if (!found) begin
      fail($sformatf("ex_mispredict_valid with tag %h that no resolution mispredicted", ex_mispredict_tag));
      return;
    end
    n_mispredicts++;
    last_mispredict_cycle = cycle;
    quiet_since = cycle;

    // Entries after the mispredicted one are freed. The entry itself may have
    // committed in the cycle after its resolution, which leaves none older.
    if (!allocated[ex_mispredict_tag[8:3]]) begin
      if (cycle - committed_cycle[ex_mispredict_tag[8:3]] > 2) fail("mispredict on an entry that is not allocated");
      foreach (allocation_order[i]) allocated[allocation_order[i]] = 1'b0;
      allocation_order.delete();
      n_committed_mispredicts++;
    end
    while (allocation_order.size() > 0 && allocation_order[allocation_order.size() - 1] != int'(ex_mispredict_tag[8:3])) begin
      allocated[allocation_order[allocation_order.size() - 1]] = 1'b0;
      void'(allocation_order.pop_back());
    end
    next_index = (int'(ex_mispredict_tag[8:3]) + 1) % BIQ;

    if (drained) begin
      if (e_mispredict >= expect_mispredicts) fail("more mispredicts than the model expects");
      else begin
        logic [63:0] w = case_words[mispredict_base + e_mispredict];
        if (w[2:0] != ex_mispredict_tag[2:0]) fail($sformatf("mispredict %0d at slot %0d, model slot %0d",
                                                              e_mispredict, ex_mispredict_tag[2:0], w[2:0]));
        e_mispredict++;
      end
    end
  endtask

  // Core: execute decoded blocks in order

  function automatic bit block_ready(int d);
    int seq = c_seq[d];
    if (c_mask[d] == 0) return 1'b1;
    if (!p_succ_known[seq]) return 1'b0;
    if (drained) return 1'b1;
    // A successor held on the port cannot come back with a bad way yet
    if (hold_takes && p_succ_seq[seq] < 0) return 1'b1;
    if (p_settle[seq] < 0) return 1'b0;
    return cycle >= p_settle[seq] + 4;
  endfunction

  function automatic int add_resolution(int when, logic [8:0] tag, bit taken, logic [47:0] target, bit mispredict,
                                        int d);
    for (int i = 0; i < SMAX; i++)
      if (!rs_valid[i]) begin
        rs_valid[i] = 1'b1;
        rs_cycle[i] = when;
        rs_tag[i] = tag;
        rs_taken[i] = taken;
        rs_target[i] = target;
        rs_mispredict[i] = mispredict;
        rs_block[i] = d;
        rs_designated[i] = 1'b1;
        rs_junk_kind[i] = 0;
        rs_after[i] = -1;
        rs_follower[i] = -1;
        return i;
      end
    fail("resolution buffer full");
    return -1;
  endfunction

  task automatic process_blocks();
    while (c_process < c_count) begin
      int d = c_process;
      int seq = c_seq[d];
      logic [42:0] block = p_block[seq];
      logic [2:0] entry = p_entry[seq];
      bit predicted_taken = c_mask[d] != 0;
      int exit_slot = predicted_taken ? $clog2(c_mask[d]) : 7;
      bit dropped = p_exit_dropped[seq];
      int last_send = cycle;
      bit mispredicted = 1'b0;
      int last_resolution = -1;
      int mispredict_slot = 0;
      logic [42:0] next_block = block + 43'd1;
      logic [2:0] next_slot = 3'd0;

      // Blocks fetched after a known wrong turn
      if (offpath) begin
        if (waiting_redirect || offpath_epoch < 0 || p_epoch[seq] < offpath_epoch) begin
          c_state[d] = 2;
          c_process++;
          continue;
        end
        offpath = 1'b0;
      end

      if (block != pc_block || entry != pc_slot) begin
        if (block[8:0] != pc_block[8:0] && !after_badway)
          fail($sformatf("fetch left the program path: block %h slot %0d, expected %h slot %0d",
                         block, entry, pc_block, pc_slot));
        n_wrong_blocks++;
        c_state[d] = 2;
        c_process++;
        offpath = 1'b1;
        waiting_redirect = 1'b1;
        flush_pending = 1'b1;
        flush_refetch = 1'b1;
        after_badway = 1'b0;
        continue;
      end
      after_badway = 1'b0;

      if (!block_ready(d)) break;
      if (predicted_taken && dropped) n_dropped_exits++;

      // Walk the fetched slots in program order
      for (int s = int'(entry); s <= exit_slot; s++) begin
        int b = branch_at(block, s);
        bit taken;
        logic [47:0] target;
        bit wrong;
        int when;
        if (b < 0) continue;
        taken = next_outcome(b);
        target = taken ? branch_target[b] : byte_address(block, 3'(s)) + 48'd4;
        if (taken)
          wrong = !(predicted_taken && !dropped && exit_slot == s &&
                    target[13:5] == p_succ_sf[seq]);
        else
          wrong = predicted_taken && !dropped && exit_slot == s;
        when = cycle + resolve_min + int'(random_below(resolve_spread + 1));
        if (when > last_send) last_send = when;
        last_resolution = add_resolution(when, {c_index[d], 3'(s)}, taken, target, wrong, d);
        rs_pending_block[d]++;
        if (taken || wrong || (predicted_taken && exit_slot == s)) begin
          next_block = target[47:5];
          next_slot = target[4:2];
          mispredicted = wrong;
          mispredict_slot = s;
          break;
        end
      end
      if (conflicts && last_resolution >= 0) inject_conflict(d, last_resolution, mispredicted, mispredict_slot, last_send);
      pc_block = next_block;
      pc_slot = next_slot;
      if (mispredicted) begin
        offpath = 1'b1;
        waiting_redirect = 1'b1;
      end
      c_state[d] = 1;
      c_ready[d] = last_send + commit_gap + int'(random_below(commit_spread + 1));
      c_process++;
    end
  endtask

  task automatic send_on_port(int port, logic [8:0] tag, bit taken, logic [47:0] target);
    if (port == 0) begin
      ex0_valid = 1'b1;
      ex0_tag = tag;
      ex0_taken = taken;
      ex0_target = target;
    end else begin
      ex1_valid = 1'b1;
      ex1_tag = tag;
      ex1_taken = taken;
      ex1_target = target;
    end
  endtask

  task automatic expect_mispredict(logic [8:0] tag, logic [47:0] target, bit designated);
    for (int j = 0; j < RMAX; j++)
      if (!em_valid[j]) begin
        em_valid[j] = 1'b1;
        em_cycle[j] = cycle + 2;
        em_tag[j] = tag;
        em_target[j] = target;
        em_designated[j] = designated;
        return;
      end
    fail("too many expected mispredicts");
  endtask

  // Up to two resolutions a cycle, on ports picked at random. A resolution with
  // a conflicting partner goes out only with both ports free.
  task automatic drive_resolutions();
    bit port_used [2];
    port_used[0] = 1'b0;
    port_used[1] = 1'b0;
    ex0_valid = 1'b0;
    ex1_valid = 1'b0;
    for (int i = 0; i < SMAX; i++)
      if (rs_valid[i] && rs_cycle[i] <= cycle) begin
        int port;
        if (rs_after[i] >= 0) continue;
        if (hold_for_badway && badway_redirect_waiting(c_seq[rs_block[i]])) continue;
        if (rs_junk_kind[i] != 0 && (port_used[0] || port_used[1])) continue;
        if (port_used[0] && port_used[1]) break;
        if (rs_junk_kind[i] == 2) port = 0;
        else if (port_used[0]) port = 1;
        else if (port_used[1]) port = 0;
        else port = drained ? rs_block[i] % 2 : int'(random_below(2));
        send_on_port(port, rs_tag[i], rs_taken[i], rs_target[i]);
        port_used[port] = 1'b1;
        rs_valid[i] = 1'b0;
        rs_pending_block[rs_block[i]]--;
        c_last_sent[rs_block[i]] = cycle;
        n_resolutions++;
        quiet_since = cycle;
        if (rs_mispredict[i]) expect_mispredict(rs_tag[i], rs_target[i], rs_designated[i]);

        // An earlier slot held back behind a later one keeps its distance from it
        if (rs_follower[i] >= 0) begin
          int f = rs_follower[i];
          rs_after[f] = -1;
          if (rs_cycle[f] < cycle + 3) rs_cycle[f] = cycle + 3;
          rs_follower[i] = -1;
        end

        // Partner on the other port, which the predictor must ignore
        if (rs_junk_kind[i] != 0) begin
          logic [8:0] junk_tag = rs_junk_tag[i];
          bit send = 1'b1;
          if (rs_junk_kind[i] == 3) begin
            int youngest = allocation_order.size() > 0 ? allocation_order[allocation_order.size() - 1] : -1;
            if (youngest < 0 || youngest == int'(rs_tag[i][8:3])) send = 1'b0;
            else junk_tag = {6'(youngest), 3'd0};
          end
          if (send) begin
            send_on_port(1 - port, junk_tag, rs_junk_taken[i], rs_junk_target[i]);
            port_used[1 - port] = 1'b1;
            n_junk++;
            n_pairs++;
          end
        end
      end

    // A resolution of an entry that is not allocated is ignored
    if (conflicts && !(port_used[0] && port_used[1]) && next_index >= 0 && allocation_order.size() < BIQ / 2 - 4 &&
        random_below(40) == 0) begin
      int unused_index = (random_below(2) == 0) ? (next_index + BIQ / 2) % BIQ : 63;
      if (!allocated[unused_index]) begin
        send_on_port(port_used[0] ? 1 : 0, {6'(unused_index), 3'(random_below(8))}, 1'b1, program_start);
        n_junk++;
        n_unallocated++;
      end
    end
  endtask

  // Requests that meet: partners and out-of-order resolutions of one entry
  task automatic inject_conflict(int d, int r, bit mispredicted, int slot, inout int last_send);
    int choice = int'(random_below(4));
    logic [47:0] junk_target = program_start;
    if (!conflict_mask[choice]) return;
    if (junk_target[13:5] == p_succ_sf[c_seq[d]]) junk_target = junk_target + 48'h40;
    if (choice == 0 && mispredicted && slot < 7) begin
      // Lower slot mispredicts with a wrong-path partner at a later slot
      rs_junk_kind[r] = 1;
      rs_junk_tag[r] = {c_index[d], 3'(slot + 1 + int'(random_below(7 - slot)))};
      rs_junk_taken[r] = 1'b1;
      rs_junk_target[r] = junk_target;
    end else if (choice == 1) begin
      // Same slot on both ports: port 0 counts
      rs_junk_kind[r] = 2;
      rs_junk_tag[r] = rs_tag[r];
      rs_junk_taken[r] = !rs_taken[r];
      rs_junk_target[r] = rs_taken[r] ? byte_address(p_block[c_seq[d]], rs_tag[r][2:0]) + 48'd4 : junk_target;
    end else if (choice == 2 && mispredicted) begin
      // Mispredicts on two entries: the older one wins
      rs_junk_kind[r] = 3;
      rs_junk_taken[r] = 1'b1;
      rs_junk_target[r] = junk_target;
    end else if (choice == 3 && mispredicted && slot < 7) begin
      // A later slot mispredicts first, then the earlier one. Busy ports can
      // delay the later slot, so the earlier one waits until it has gone out.
      int early = cycle + 1;
      int j;
      if (rs_cycle[r] < early + 3) rs_cycle[r] = early + 3;
      if (rs_cycle[r] > last_send) last_send = rs_cycle[r];
      j = add_resolution(early, {c_index[d], 3'(slot + 1)}, 1'b1, junk_target, 1'b1, d);
      rs_designated[j] = 1'b0;
      rs_after[r] = j;
      rs_follower[j] = r;
      rs_pending_block[d]++;
      n_earlier_slot++;
    end
  endtask

  task automatic drive_commit_and_flush();
    rt_commit_valid = 1'b0;
    rt_flush_valid = 1'b0;
    rt_flush_refetch = 1'b0;

    // Skip blocks that will never commit
    while (c_commit < c_process && c_state[c_commit] == 2) c_commit++;

    if (c_commit < c_process && c_state[c_commit] == 1 && rs_pending_block[c_commit] == 0 &&
        cycle >= c_ready[c_commit] && cycle > c_last_sent[c_commit] && cycle >= commit_hold_until &&
        !lag_holds(c_commit) && !(drained && commit_lag > 0 && cycle - quiet_since < QUIET) &&
        commit_budget != 0 && !(commit_hold_from >= 0 && cycle >= commit_hold_from)) begin
      int d = c_commit;
      rt_commit_valid = 1'b1;
      rt_commit_tag = c_index[d];
      if (commit_budget > 0) commit_budget--;

      // A resolution of the committing entry in the same cycle is ignored
      if (conflicts && random_below(4) == 0 && !(ex0_valid && ex1_valid)) begin
        bit taken = c_mask[d] == 0;
        logic [2:0] slot = (c_mask[d] != 0) ? 3'($clog2(c_mask[d])) : c_slot[d];
        send_on_port(ex0_valid ? 1 : 0, {c_index[d], slot}, taken, program_start);
        n_junk++;
      end
      if (allocation_order.size() == 0 || allocation_order[0] != int'(c_index[d]))
        fail($sformatf("commit of entry %0d is not the oldest allocated entry", c_index[d]));
      else begin
        allocated[c_index[d]] = 1'b0;
        committed_cycle[c_index[d]] = cycle;
        void'(allocation_order.pop_front());
      end
      c_state[d] = 3;
      c_commit++;
      n_commits++;
      quiet_since = cycle;
      apply_cache_events(n_commits);
    end

    // Refetch flush once every older block has committed
    while (c_commit < c_process && c_state[c_commit] == 2) c_commit++;
    if (flush_pending && c_commit == c_process && !core_work_pending()) begin
      if (rt_commit_valid) n_flush_with_commit++;
      issue_flush(byte_address(pc_block, pc_slot), flush_refetch);
    end
  endtask

  function automatic bit core_work_pending();
    for (int d = c_commit; d < c_process; d++) if (c_state[d] == 1) return 1'b1;
    for (int i = 0; i < SMAX; i++) if (rs_valid[i]) return 1'b1;
    for (int i = 0; i < RMAX; i++) if (em_valid[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic issue_flush(logic [47:0] target, bit refetch);
    // A resolution in the cycle of a flush is ignored
    if (conflicts && allocation_order.size() > 0 && !(ex0_valid && ex1_valid)) begin
      send_on_port(ex0_valid ? 1 : 0, {6'(allocation_order[0]), 3'd0}, 1'b1, program_start);
      n_junk++;
    end
    rt_flush_valid = 1'b1;
    rt_flush_target = target;
    rt_flush_refetch = refetch;
    flush_pending = 1'b0;
    flush_cycle = cycle;
    n_flushes++;
    if (refetch) n_refetch_flushes++;
    quiet_since = cycle;
    pc_block = target[47:5];
    pc_slot = target[4:2];
    offpath = 1'b1;
    waiting_redirect = 1'b1;
    for (int i = 0; i < 64; i++) allocated[i] = 1'b0;
    allocation_order.delete();
    next_index = -1;
    void'(add_redirect(1, cycle + 3, cycle + 3, target[47:5], target[4:2], -1, 1'b1, 1'b1));
    if (drained) begin
      if (e_flush >= expect_flushes) fail("more flushes than the model expects");
      else begin
        logic [63:0] w = case_words[flush_base + e_flush];
        if (w[47:0] != target || w[48] != refetch)
          fail($sformatf("flush %0d to %h refetch %0d, model %h refetch %0d", e_flush, target, refetch, w[47:0], w[48]));
        e_flush++;
      end
    end
  endtask

  // One cycle of the predictor environment, at the falling edge

  bit trace = 1'b0;

  task automatic environment_cycle();
    if (trace)
      $display("%0d ptr v%0d k%0d a%h w%0d r%0d | rsp v%0d bw%0d a%h | dec v%0d t%h m%b | mis v%0d t%h | rdy%0d", cycle,
               ic_ptr_valid, ic_ptr_kind, ic_ptr_addr, ic_ptr_way, ic_ptr_restart, ic_rsp_valid, ic_rsp_badway,
               ic_rsp_addr, dec_valid, dec_tag, dec_taken_mask, ex_mispredict_valid, ex_mispredict_tag, rt_ready);
    if (trace && (ex0_valid || ex1_valid || rt_commit_valid || rt_flush_valid))
      $display("%0d   sent ex0 v%0d t%h k%0d %h ex1 v%0d t%h k%0d %h commit v%0d t%0d flush v%0d %h r%0d", cycle - 1,
               ex0_valid, ex0_tag, ex0_taken, ex0_target, ex1_valid, ex1_tag, ex1_taken, ex1_target, rt_commit_valid,
               rt_commit_tag, rt_flush_valid, rt_flush_target, rt_flush_refetch);
    watch_decode();
    watch_mispredict();
    watch_pointer_port();
    decide_take();
    drive_return();
    process_blocks();
    drive_resolutions();
    drive_commit_and_flush();
  endtask

  // Every bench state array starts clear, also when the simulator fills it at random
  task automatic clear_state();
    for (int i = 0; i < PMAX; i++) rs_pending_block[i] = 0;
    for (int i = 0; i < 8; i++) n_wayless_dec[i] = 0;
    for (int i = 0; i < 64; i++) begin
      allocated[i] = 1'b0;
      committed_cycle[i] = -1000;
    end
    for (int i = 0; i < RMAX; i++) begin
      er_valid[i] = 1'b0;
      em_valid[i] = 1'b0;
    end
    for (int i = 0; i < SMAX; i++) rs_valid[i] = 1'b0;
    for (int i = 0; i < 256; i++) begin
      for (int w = 0; w < 4; w++) begin
        cache_valid[i][w] = 1'b0;
        cache_tag[i][w] = '0;
      end
      cache_victim[i] = 2'd0;
    end
  endtask


  // Cache events in pipelined runs: a program line leaves its way, and another
  // line or nothing takes its place
  task automatic random_cache_event();
    if (event_block_valid) line_event(event_block);
    else begin
      int b = int'(random_below(branch_count));
      if (branch_block[b][42:9] == program_start[47:14]) line_event(branch_block[b]);
    end
  endtask

  task automatic line_event(logic [42:0] block);
    logic [7:0] index = block[8:1];
    for (int w = 0; w < 4; w++)
      if (cache_valid[index][w] && cache_tag[index][w] == block[42:9]) begin
        int other = (w + 1 + int'(random_below(3))) % 4;
        if (random_below(2) == 0) begin
          cache_valid[index][w] = 1'b0;
        end else begin
          cache_valid[index][other] = 1'b1;
          cache_tag[index][other] = block[42:9];
          cache_tag[index][w] = block[42:9] + 34'd7;
        end
        return;
      end
  endtask

  // Hold, reset and restart of fetch

  bit environment_on = 1'b0;
  bit probe_requests = 1'b0;
  bit allow_hold = 1'b0;
  bit auto_restart = 1'b1;
  int last_commit_cycle = 0;
  int held_since = 0;
  int core_reset_cycle = -1;
  int ready_cycles = 0;
  int n_holds = 0;
  int hold_lengths [$];

  task automatic abort_fetch();
    pending.delete();
    returned.delete();
    allocation_order.delete();
    for (int i = 0; i < 64; i++) allocated[i] = 1'b0;
    for (int i = 0; i < RMAX; i++) begin
      er_valid[i] = 1'b0;
      em_valid[i] = 1'b0;
    end
    for (int i = 0; i < SMAX; i++) if (rs_valid[i]) begin
      rs_valid[i] = 1'b0;
      rs_pending_block[rs_block[i]]--;
    end
    for (int d = c_commit; d < c_count; d++) if (c_state[d] != 3) c_state[d] = 2;
    c_process = c_count;
    c_commit = c_count;
    last_taken = -1;
    next_index = -1;
    prev_valid = 1'b0;
    prev_taken = 1'b0;
    offpath = 1'b0;
    waiting_redirect = 1'b0;
    flush_pending = 1'b0;
    after_badway = 1'b0;
    fetch_started = 1'b0;
    port_checks = 1'b0;
    epoch++;
  endtask

  task automatic quiet_inputs();
    ic_stall = 1'b0;
    ic_rsp_valid = 1'b0;
    ic_rsp_badway = 1'b0;
    ex0_valid = 1'b0;
    ex1_valid = 1'b0;
    rt_commit_valid = 1'b0;
    rt_flush_valid = 1'b0;
    rt_flush_refetch = 1'b0;
  endtask

  always @(negedge clk) begin
    if (environment_on && !failed) begin
      if (fetch_started && !rt_ready) begin
        if (!allow_hold) fail("rt_ready fell during fetch");
        abort_fetch();
        held_since = cycle;
        n_holds++;
      end
      if (!fetch_started) begin
        quiet_inputs();
        if (probe_requests) begin
          // Requests in the first cycle after a reset, which must be ignored
          rt_flush_valid = 1'b1;
          rt_flush_target = program_start;
          rt_commit_valid = 1'b1;
          rt_commit_tag = '0;
          ex0_valid = 1'b1;
          ex0_tag = '0;
          ex0_taken = 1'b1;
          ex0_target = program_start;
          probe_requests = 1'b0;
        end
        if (rst_n && cycle - held_since > 2 && (core_reset_cycle < 0 || cycle - core_reset_cycle > 2) &&
            (ic_ptr_valid || dec_valid || ex_mispredict_valid))
          fail("predictor output active while it is held");
        if (rt_ready && rst_n && auto_restart) begin
          if (core_reset_cycle >= 0) begin
            ready_cycles = cycle - core_reset_cycle;
            if (ready_cycles < 131) fail($sformatf("rt_ready rose %0d cycles after rst_n, before the clear pass ended",
                                                   ready_cycles));
            core_reset_cycle = -1;
          end
          hold_lengths.push_back(cycle - held_since);
          fetch_started = 1'b1;
          port_checks = 1'b1;
          last_commit_cycle = cycle;
          issue_flush(byte_address(pc_block, pc_slot), 1'b0);
        end
      end else begin
        environment_cycle();
        if (flush_interval > 0 && !offpath && !flush_pending && random_below(flush_interval) == 0) begin
          offpath = 1'b1;
          waiting_redirect = 1'b1;
          flush_pending = 1'b1;
          flush_refetch = 1'b0;
        end
        if (cache_event_interval > 0 && random_below(cache_event_interval) == 0) random_cache_event();
        if (rt_commit_valid) last_commit_cycle = cycle;
        if (!hold_takes && commit_budget != 0 && commit_hold_from < 0 && cycle - last_commit_cycle > 3000)
          fail("no commit for 3000 cycles");
      end
    end
  end

  // rt_ready low in core reset, from the second edge on, since the port
  // reset reaches the output register through one clock edge
  int reset_low_cycles = 0;

  always @(negedge clk) begin
    reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;
    if (reset_low_cycles >= 2 && rt_ready !== 1'b0) fail("rt_ready not low while rst_n is low");
  end

  // Resets

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_reset_cycle = cycle;
  endtask

  task automatic ring_reset(int ring_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // trst_n rises while tms is high
  task automatic tap_reset_pin(realtime length);
    trst_n = 1'b0;
    tms = 1'b1;
    #(length);
    trst_n = 1'b1;
  endtask

  // Power-up: all three together, until every clock has given eight edges
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #(8 * 20.0 + 5.0);
    @(negedge clk);
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    rst_n = 1'b1;
    core_reset_cycle = cycle;
  endtask

  task automatic start_program();
    pc_block = program_start[47:5];
    pc_slot = program_start[4:2];
    held_since = cycle;
    environment_on = 1'b1;
    power_up();
    wait_fetch(2000);
  endtask

  task automatic wait_fetch(int limit);
    int waited = 0;
    while (!fetch_started && !failed) begin
      @(negedge clk);
      if (++waited > limit) fail("fetch did not restart");
    end
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Stop taking pointers and let the core commit everything in flight
  task automatic drain(int limit);
    int waited = 0;
    hold_takes = 1'b1;
    while (!failed && !(fetch_started && core_idle())) begin
      @(negedge clk);
      if (++waited > limit) begin
        int open_commits = 0;
        int open_resolutions = 0;
        int open_redirects = 0;
        for (int d = c_commit; d < c_count; d++) if (c_state[d] == 1) open_commits++;
        for (int i = 0; i < SMAX; i++) if (rs_valid[i]) open_resolutions++;
        for (int i = 0; i < RMAX; i++) if (er_valid[i] || em_valid[i]) open_redirects++;
        $display("drain: %0d pending returns, %0d blocks to process, %0d to commit, %0d resolutions",
                 pending.size(), c_count - c_process, open_commits, open_resolutions);
        $display("drain: %0d redirects, flush %0d, fetch %0d, quiet %0d", open_redirects, flush_pending,
                 fetch_started, cycle - quiet_since);
        fail("the core did not drain");
      end
    end
  endtask

  // Control ring

  logic [18:0] ring_read;

  task automatic ring_access(logic [18:0] write_value, bit update, bit capture);
    @(negedge ring_clk);
    ring_capture = capture;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int i = 0; i < 19; i++) begin
      ring_read[i] = ring_out;
      ring_in = write_value[i];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    if (update) begin
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
  endtask

  task automatic ring_status();
    ring_access('0, 1'b0, 1'b1);
  endtask

  task automatic ring_write_mode(logic [2:0] mode);
    ring_access({16'd0, mode}, 1'b1, 1'b1);
  endtask

  // Wait for the mode transfer to finish, letting the core go idle
  task automatic ring_wait_transfer(int limit);
    int tries = 0;
    do begin
      ring_status();
      if (++tries > limit) fail("mode transfer did not finish");
    end while (ring_read[3] && !failed);
  endtask

  // Ring edges since ring_rst_n rose
  int ring_edge = 0;
  int capture_edge = 0;
  int ring_edge_at_clk [2];

  always @(posedge ring_clk) begin
    ring_edge = ring_rst_n ? ring_edge + 1 : 0;
    if (ring_capture) capture_edge = ring_edge;
  end

  // Count at the last two clk edges
  always @(posedge clk) ring_edge_at_clk = '{ring_edge_at_clk[1], ring_edge};

  // A read whose capture is the first command from now, on the given ring edge
  task automatic ring_read_from(int capture_at);
    while (ring_edge < capture_at - 1) @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    if (capture_edge != capture_at)
      fail($sformatf("ring capture on edge %0d since ring_rst_n rose, meant for edge %0d", capture_edge, capture_at));

    // 18 shifts, so bit 18 is at ring_out after the last
    ring_in = 1'b0;
    for (int i = 0; i < 19; i++) begin
      ring_read[i] = ring_out;
      ring_shift = i < 18;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  // Ring reset at its minimum length, then a read with no command before it
  task automatic ring_reset_read(int capture_at);
    ring_reset(4);
    ring_read_from(capture_at);
  endtask

  // TAP, stepped on the falling edge of tck and sampled on the rising edge

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  bit tap_shifting = 1'b0;
  logic [63:0] tap_out;
  int tap_update_cycle;

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (!tap_shifting && trst_n && tdo !== 1'b0) fail("tdo not low outside a shift state");
  endtask

  task automatic tap_idle(int steps);
    bit unused;
    for (int i = 0; i < steps; i++) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // A scan from Run-Test/Idle and back. With pause_at set it rests in Pause
  // after that many bits, then resumes the shift or, at the end, updates.
  // An empty scan goes from Capture straight to Exit1.
  task automatic tap_shift(bit ir, int length, logic [63:0] data_in, int pause_at = 0);
    bit unused;
    bit out;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (ir) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(length == 0, 1'b0, unused);
    tap_shifting = 1'b1;
    tap_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], out);
      tap_out[i] = out;
      if (i == pause_at - 1) begin
        tap_shifting = 1'b0;
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        if (i < length - 1) tap_step(1'b0, 1'b0, unused);
        tap_shifting = i < length - 1;
      end
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_update_cycle = cycle;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    tap_shift(1'b1, 4, {60'd0, code});
    if (tap_out[3:0] != 4'b0101) fail($sformatf("instruction register captured %b, expected 0101", tap_out[3:0]));
  endtask

  task automatic tap_read_status();
    tap_instruction(IR_BIST_STATUS);
    tap_shift(1'b0, 14, '0);
  endtask

  task automatic tap_bist_request(bit level);
    tap_instruction(IR_BIST_START);
    tap_shift(1'b0, 1, {63'd0, level});
  endtask

  task automatic check_idcode();
    tap_shift(1'b0, 32, '0);
    if (tap_out[31:0] != 32'h14B42001) fail($sformatf("IDCODE %h", tap_out[31:0]));
  endtask

  // Macro order of the status registers
  function automatic int macro_index(string name);
    string names [11] = '{"u_lp_bank0", "u_lp_bank1", "u_lp_bank2", "u_lp_bank3", "u_lht0", "u_lht1", "u_lct",
                          "u_gct0", "u_gct1", "u_cht0", "u_cht1"};
    for (int i = 0; i < 11; i++) if (names[i] == name) return i;
    return -1;
  endfunction

  // Start BIST through the TAP and wait until the status shows done
  logic [13:0] bist_status;
  int bist_cycles;

  task automatic run_bist(int limit);
    int start;
    tap_bist_request(1'b1);
    start = tap_update_cycle;
    tap_instruction(IR_BIST_STATUS);
    do begin
      tap_shift(1'b0, 14, '0);
      if (cycle - start > limit) begin
        fail($sformatf("BIST not done %0d core cycles after the request", cycle - start));
        break;
      end
    end while (!tap_out[0] && !failed);
    bist_status = tap_out[13:0];
    bist_cycles = cycle - start;
    $display("bist: status %b seen %0d core cycles after the request", bist_status, bist_cycles);
  endtask

  task automatic release_bist(int limit);
    int start = cycle;
    tap_bist_request(1'b0);
    tap_instruction(IR_BIST_STATUS);
    do begin
      tap_shift(1'b0, 14, '0);
      if (cycle - start > limit) fail("BIST acknowledge did not fall");
    end while (tap_out[13] && !failed);
  endtask


  // Tests

  // A block whose local-history row no block taken lately can share, in
  // either way, so that no write can wait for a read of its row
  function automatic logic [42:0] park_block();
    bit used [128];
    for (int i = 0; i < 128; i++) used[i] = 1'b0;
    for (int seq = (taken_count > 256) ? taken_count - 256 : 0; seq < taken_count; seq++)
      used[{p_block[seq][8], p_block[seq][5:0]}] = 1'b1;
    if (prev_valid) used[{prev_addr[8], prev_addr[5:0]}] = 1'b1;
    for (int i = 0; i < 128; i++)
      if (!used[i]) return {program_start[47:14], i[6], 2'b00, i[5:0]};
    return program_start[47:5];
  endfunction

  task automatic check_idle_after_drain();
    drain(3000);
    run_cycles(200);
    ring_status();

    // A table write may wait behind the pointer held on the port, which keeps
    // the core busy. A flush to a block that shares no local-history row with
    // recent blocks replaces that pointer, and the core must then go idle.
    if (!ring_read[4] && ic_ptr_valid) begin
      logic [42:0] resume_block = pc_block;
      logic [2:0] resume_slot = pc_slot;
      n_parks++;
      pc_block = park_block();
      pc_slot = 3'd0;
      flush_refetch = 1'b0;
      flush_pending = 1'b1;
      drain(3000);
      run_cycles(50);
      ring_status();
      if (ring_read[4]) begin
        pc_block = resume_block;
        pc_slot = resume_slot;
        flush_pending = 1'b1;
        drain(3000);
      end
    end
    if (!ring_read[4]) begin
      string held = !ic_ptr_valid ? "no pointer" : ic_ptr_restart ? "a redirect pointer" :
                    "a predicted or sequential pointer";
      $display("idle check: last mispredict %0d, flush %0d, bad way %0d, restart presented %0d, now %0d",
               last_mispredict_cycle, flush_cycle, last_badway_cycle, restart_presented_cycle, cycle);
      fail({"ring reports the core busy with the queue empty and nothing taken, the port holding ", held});
    end
    hold_takes = 1'b0;
  endtask

  task automatic set_mode(logic [2:0] mode);
    ring_write_mode(mode);
    if (fetch_started) drain(3000);
    ring_wait_transfer(50);
    if (ring_read[2:0] != mode) fail($sformatf("ring reads mode %b after writing %b", ring_read[2:0], mode));
    hold_takes = 1'b0;
  endtask

  // The pointer held on the port while the mode changed may still be predicted
  task automatic expect_line_predictor(bit on, int cycles);
    int predicted_before;
    run_cycles(10);
    predicted_before = n_predicted;
    run_cycles(cycles);
    if (on && n_predicted == predicted_before) fail("no predicted pointer with the line predictor on");
    if (!on && n_predicted != predicted_before) fail("predicted pointer taken with the line predictor off");
  endtask

  task automatic check_bist_pass();
    if (!bist_status[0] || !bist_status[1] || bist_status[12:2] != 0 || !bist_status[13])
      fail($sformatf("BIST status %b, expected done, pass, no fail bit, acknowledge", bist_status));
    if (bist_cycles > 5000) fail("BIST took more than 5000 core cycles");
  endtask

  task automatic test_workload();
    int start_taken;
    int figure;
    resolve_min = 2;
    resolve_spread = 4;
    start_program();
    run_cycles(1600);
    start_taken = n_taken;
    $display("FIGURE trained_from_ns %0d", int'($realtime));
    run_cycles(2000);
    $display("FIGURE trained_to_ns %0d", int'($realtime));
    figure = ((n_taken - start_taken) * 1000) / 2000;
    $display("FIGURE fetch_blocks_per_kcycle %0d", figure);
    $display("workload: %0d blocks taken in 2000 cycles after 1600 cycles of training", n_taken - start_taken);
    check_idle_after_drain();
    workload_line_events();
    workload_local_loop();
    workload_pair_loop();
  endtask

  // Move fetch to a block off the path with a retire flush
  task automatic flush_to(logic [42:0] block);
    hold_takes = 1'b1;
    pc_block = block;
    pc_slot = 3'd0;
    flush_refetch = 1'b0;
    flush_pending = 1'b1;
    while (flush_pending && !failed) @(negedge clk);
    hold_takes = 1'b0;
  endtask

  // Local-history loop with the chooser on local only. Once trained, every
  // prediction of the loop comes from its own local histories, which share
  // one table row and are written while that row is read, and from records
  // that wait for late returns. Not-taken exits show as overrides.
  //
  // The always-taken blocks keep the local counters' write buffer full, and
  // a commit that finds it full loses its update, so a pattern counter can
  // stay untrained for a while: a few mispredicts are allowed. A history
  // that is lost or lands in the wrong field gives about fifty or more.
  localparam int LOOP_MISPREDICTS = 20;

  task automatic workload_local_loop();
    local_only_loop(local_loop_block, "local-history loop", LOOP_MISPREDICTS);
  endtask

  // A loop with the chooser on local only: training, then late returns and
  // then stalls, in which the mispredicts are counted
  task automatic local_only_loop(logic [42:0] block, string name, int limit);
    int mispredicts_before;
    int overrides_before;
    int late_before;
    set_mode(3'b010);
    flush_to(block);
    run_cycles(6000);
    mispredicts_before = n_mispredicts;
    overrides_before = n_overrides;
    late_before = n_late_returns;
    hit_latency_spread = 3;
    run_cycles(4000);
    stall_percent = 10;
    run_cycles(4000);
    stall_percent = 0;
    hit_latency_spread = 0;
    check_idle_after_drain();
    $display("workload: %s, %0d late returns, %0d overrides, %0d mispredicts", name,
             n_late_returns - late_before, n_overrides - overrides_before, n_mispredicts - mispredicts_before);
    if (n_mispredicts - mispredicts_before > limit)
      fail($sformatf("%0d mispredicts in the trained %s, at most %0d allowed", n_mispredicts - mispredicts_before,
                     name, limit));
    if (n_overrides - overrides_before < 100) fail({"too few not-taken exits in the ", name});
    set_mode(3'b000);
  endtask

  // Pair loop with the chooser on local only: x goes to y when taken and to
  // x + 1 when not, and both go back to x. After a taken exit x is read at
  // F1 while its last instance is two records older and has not yet written
  // its history, so only the bypass from that record gives x its history.
  // Stalls then let that instance write first at times. A lookup that misses
  // the bypass takes a history that lacks the last instance's bit, and a
  // history that depends on the timing moves x to counters that were never
  // trained for it.
  localparam int PAIR_MISPREDICTS = 20;

  task automatic workload_pair_loop();
    local_only_loop(pair_loop_block, "pair loop", PAIR_MISPREDICTS);
  endtask

  // Late bad ways on each side of the queue's wrap, and bad ways that wait in
  // their record in the one-block loop, that each part must reach
  localparam int WRAP_CYCLES = 6000;
  localparam int WRAP_BADWAYS = 20;
  localparam int RECORDED_BADWAYS = 10;

  task automatic workload_line_events();
    int badways_before;
    int dropped_before;
    int rereads_before;
    int recorded_before;
    int mispredicts_before = n_mispredicts;
    int overrides_before = n_overrides;
    int late_before = n_late_returns;

    // Late returns leave older blocks waiting while younger ones read their
    // counters. Every table has settled, so the lookup must still agree.
    hit_latency_spread = 3;
    run_cycles(3000);
    hit_latency_spread = 0;
    check_idle_after_drain();
    $display("workload: late returns, %0d late, %0d overrides, %0d mispredicts", n_late_returns - late_before,
             n_overrides - overrides_before, n_mispredicts - mispredicts_before);
    if (n_overrides != overrides_before || n_mispredicts != mispredicts_before)
      fail("override or mispredict in the trained loop with late returns");

    // Lines leave their ways under the trained loop, so bad ways land on
    // queue entries all round the circle, each followed by the taken
    // resolution of the dropped exit.
    badways_before = n_badways;
    dropped_before = n_dropped_exits;
    cache_event_interval = 25;
    run_cycles(12000);
    cache_event_interval = 0;
    check_idle_after_drain();
    $display("workload: ring, %0d bad ways, %0d exits dropped", n_badways - badways_before,
             n_dropped_exits - dropped_before);
    if (n_dropped_exits - dropped_before < 100) fail("too few dropped exits in the ring");

    // Bad ways on the entries either side of the queue's wrap. Each returns
    // two cycles late, after block k's decode, so k's allocation has left the
    // allocation register and the predictor must name k's entry from the
    // tail. Each dropped exit is resolved taken and must mispredict.
    dropped_before = n_dropped_exits;
    n_wrap_badways[0] = 0;
    n_wrap_badways[1] = 0;
    wrap_badways = 1'b1;
    badway_late = 2;
    run_cycles(WRAP_CYCLES);
    wrap_badways = 1'b0;
    badway_late = 0;
    check_idle_after_drain();
    $display("workload: queue wrap, %0d late bad ways on entry %0d and %0d on entry 0, %0d exits dropped",
             n_wrap_badways[0], BIQ - 1, n_wrap_badways[1], n_dropped_exits - dropped_before);
    if (n_wrap_badways[0] < WRAP_BADWAYS || n_wrap_badways[1] < WRAP_BADWAYS)
      fail($sformatf("too few late bad ways at the queue's wrap, at least %0d on each entry expected", WRAP_BADWAYS));

    // One-block loop: each of its commits writes the row that its next
    // pointer reads, so a bad way often meets a row read again. A pointer
    // whose row was read again also loses its line before the cache reads
    // it, so its bad way returns before the block reaches F3 and waits in
    // the block's record.
    badways_before = n_badways;
    rereads_before = n_reread_decodes;
    recorded_before = n_badways_before_f3;
    // the only branch of the workload case that targets its own block
    event_block_valid = 1'b0;
    for (int i = 0; i < branch_count; i++)
      if (branch_target[i][47:5] == branch_block[i]) begin
        if (event_block_valid) fail("more than one one-block loop in the workload case");
        event_block = branch_block[i];
        event_block_valid = 1'b1;
      end
    if (!event_block_valid) fail("no one-block loop in the workload case");
    event_block_valid = 1'b1;
    flush_to(event_block);
    hold_for_badway = 1'b1;
    badway_after_reread = 1'b1;
    cache_event_interval = 25;
    run_cycles(8000);
    cache_event_interval = 0;
    event_block_valid = 1'b0;
    badway_after_reread = 1'b0;
    // A bad way still held back by row reads keeps its resolution waiting
    // through the drain
    check_idle_after_drain();
    hold_for_badway = 1'b0;
    $display("workload: one-block loop, %0d bad ways (%0d held in their record by a row read), %0d blocks decoded late after a row read",
             n_badways - badways_before, n_badways_before_f3 - recorded_before, n_reread_decodes - rereads_before);
    if (n_badways - badways_before < 50) fail("too few bad ways in the one-block loop");
    if (n_badways_before_f3 - recorded_before < RECORDED_BADWAYS)
      fail($sformatf("too few bad ways held in their record by a row read, at least %0d expected", RECORDED_BADWAYS));
  endtask

  task automatic test_drained();
    drained = 1'b1;
    start_program();

    // Chooser mode and commit lag of the case's second part, from a settled core
    if (switch_commits > 0) begin
      while (n_commits < switch_commits && !failed) @(negedge clk);
      hold_takes = 1'b1;
      if (switch_mode != 3'b000) set_mode(switch_mode);
      commit_lag = switch_lag;
      hold_takes = 1'b0;
    end

    // Third part: every held block commits, then the mode and lag change and
    // a retire flush moves fetch to code off the first path
    if (move_commits > 0) begin
      while (n_commits < move_commits && !failed) @(negedge clk);
      hold_takes = 1'b1;
      commit_lag = 0;
      drain(3000);
      set_mode(move_mode);
      commit_lag = move_lag;
      flush_to(move_block);
    end
    while (n_commits < expect_commits && !failed) @(negedge clk);
    hold_takes = 1'b1;
    run_cycles(30);
    if (e_pointer != expect_pointers) fail($sformatf("%0d pointers taken, model %0d", e_pointer, expect_pointers));
    if (e_decode != expect_decodes) fail($sformatf("%0d blocks decoded, model %0d", e_decode, expect_decodes));
    if (e_mispredict != expect_mispredicts)
      fail($sformatf("%0d mispredicts, model %0d", e_mispredict, expect_mispredicts));
    if (e_flush != expect_flushes) fail($sformatf("%0d flushes, model %0d", e_flush, expect_flushes));
    if (n_badways != expect_badways) fail($sformatf("%0d bad ways, model %0d", n_badways, expect_badways));
    if (n_overrides != expect_overrides) fail($sformatf("%0d overrides, model %0d", n_overrides, expect_overrides));
  endtask

  task automatic random_traffic();
    stall_percent = 20;
    hit_latency_spread = 2;
    miss_latency_spread = 20;
    return_hold_percent = 10;
    resolve_min = 1;
    resolve_spread = 14;
    commit_gap = 1;
    commit_spread = 5;
    cache_event_interval = 300;
  endtask

  task automatic test_random();
    int length = 15000;
    int period = 0;
    void'($value$plusargs("cycles=%d", length));
    void'($value$plusargs("idle_every=%d", period));
    random_traffic();
    start_program();
    if (period > 0)
      for (int done_cycles = 0; done_cycles < length && !failed; done_cycles += period) begin
        run_cycles(period);
        check_idle_after_drain();
      end
    else run_cycles(length);
    check_idle_after_drain();
  endtask

  task automatic test_queue();
    int taken_before;
    resolve_min = 2;
    resolve_spread = 4;
    start_program();
    run_cycles(1600);

    // Commit held until the queue fills
    commit_budget = 0;
    run_cycles(300);
    if (n_max_allocated != BIQ) fail($sformatf("queue filled to %0d entries, expected %0d", n_max_allocated, BIQ));
    taken_before = n_taken;
    run_cycles(100);
    if (n_taken != taken_before) fail("pointer taken with the queue full");

    // One entry free at a time lets exactly one block in
    for (int i = 0; i < 4; i++) begin
      taken_before = n_taken;
      commit_budget = 1;
      run_cycles(60);
      if (n_taken != taken_before + 1)
        fail($sformatf("%0d pointers taken after one entry was freed", n_taken - taken_before));
    end
    commit_budget = -1;
    run_cycles(600);
    check_idle_after_drain();
  endtask

  task automatic test_conflicts();
    random_traffic();
    conflicts = 1'b1;
    flush_interval = 500;
    void'($value$plusargs("conflict_mask=%h", conflict_mask));
    start_program();
    run_cycles(15000);
    $display("conflicts: %0d ignored partners or probes, %0d sent as pairs, %0d later slots first", n_junk, n_pairs,
             n_earlier_slot);
    $display("conflicts: %0d flushes with a commit, %0d resolutions of unallocated entries", n_flush_with_commit,
             n_unallocated);
    if ((conflict_mask[2:0] != 0 && n_pairs == 0) || (conflict_mask[3] && n_earlier_slot == 0))
      fail("conflict cases not reached");
    check_idle_after_drain();
  endtask

  task automatic test_bist();
    logic [15:0] pattern = 16'hA5C3;
    int hold;
    resolve_min = 2;
    resolve_spread = 4;
    start_program();

    // TAP identification and bypass
    tap_idle(2);
    check_idcode();
    tap_instruction(IR_BYPASS);
    tap_shift(1'b0, 16, {48'd0, pattern});
    if (tap_out[0] != 1'b0 || tap_out[15:1] != pattern[14:0]) fail($sformatf("BYPASS shifted out %h", tap_out[15:0]));
    tap_instruction(4'b0110);
    tap_shift(1'b0, 16, {48'd0, pattern});
    if (tap_out[0] != 1'b0 || tap_out[15:1] != pattern[14:0]) fail("unlisted instruction is not BYPASS");
    tap_instruction(IR_IDCODE);
    check_idcode();

    // Scans that rest in Pause, and empty scans
    tap_shift(1'b0, 32, '0, 13);
    if (tap_out[31:0] != 32'h14B42001) fail($sformatf("IDCODE %h read with a pause", tap_out[31:0]));
    tap_shift(1'b0, 0, '0);
    check_idcode();
    tap_shift(1'b1, 4, {60'd0, IR_BYPASS}, 2);
    if (tap_out[3:0] != 4'b0101) fail($sformatf("instruction register captured %b in a paused scan", tap_out[3:0]));
    tap_shift(1'b0, 16, {48'd0, pattern}, 16);
    if (tap_out[0] != 1'b0 || tap_out[15:1] != pattern[14:0]) fail("BYPASS after a paused instruction scan");
    tap_shift(1'b1, 4, {60'd0, IR_IDCODE}, 4);
    check_idcode();
    tap_shift(1'b1, 0, '0);
    tap_shift(1'b0, 16, {48'd0, pattern});
    if (tap_out[0] != 1'b0 || tap_out[15:1] != pattern[14:0]) fail("captured instruction 0101 is not BYPASS");
    tap_instruction(IR_IDCODE);

    // Ring: status, and the mode bits written and read back
    ring_status();
    if (ring_read[2:0] != 3'b000 || ring_read[3] || ring_read[5] || ring_read[6] || ring_read[18:7] != 0)
      fail($sformatf("ring status %b after reset", ring_read));
    set_mode(3'b001);
    expect_line_predictor(1'b0, 1000);
    set_mode(3'b100);
    expect_line_predictor(1'b1, 1500);
    set_mode(3'b010);
    expect_line_predictor(1'b1, 800);
    set_mode(3'b000);

    // BIST in mid-traffic
    allow_hold = 1'b1;
    run_bist(5000);
    check_bist_pass();
    wait_fetch(2000);
    hold = hold_lengths[hold_lengths.size() - 1];
    $display("bist: predictor held for %0d cycles", hold);
    if (hold < 774 || hold > 780) fail($sformatf("predictor held %0d cycles by BIST, expected 774", hold));
    ring_status();
    if (!ring_read[6] || !ring_read[7] || ring_read[18:8] != 0) fail($sformatf("ring status %b after BIST", ring_read));
    run_cycles(1000);
    release_bist(3000);
    tap_read_status();
    if (!tap_out[0] || !tap_out[1]) fail("BIST result lost after the request was released");
    check_idle_after_drain();
  endtask

  task automatic test_bist_fault();
    string name = "";
    int bit_number = 0;
    int index;
    void'($value$plusargs("stuck_macro=%s", name));
    void'($value$plusargs("stuck_bit=%d", bit_number));
    index = macro_index(name);
    if (index < 0) fail({"+stuck_macro names no macro: ", name});
    auto_restart = 1'b0;
    allow_hold = 1'b1;
    pc_block = program_start[47:5];
    pc_slot = program_start[4:2];
    environment_on = 1'b1;
    power_up();
    run_cycles(200);

    // Done rises on the clk edge before rt_ready, and the ring's status
    // shows it from the fourth ring edge after. A capture on that edge must
    // carry the fail bits of this run, not what the ring held before it.
    tap_bist_request(1'b1);
    while (rt_ready && cycle < tap_update_cycle + 100) @(negedge clk);
    while (!rt_ready && cycle < tap_update_cycle + 5000) @(negedge clk);
    if (!rt_ready || cycle - tap_update_cycle < 774) fail("rt_ready did not mark the end of the BIST run");
    ring_read_from(ring_edge_at_clk[0] + 4);
    if (!ring_read[6] || ring_read[7] || ring_read[18:8] != 11'(1 << index))
      fail($sformatf("ring status %b in the first capture that can show BIST done", ring_read));
    release_bist(3000);

    // The ring is held in reset while done rises, and its first status
    // after the reset must show done with this run's fail bits.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    run_bist(5000);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_read_from(3);
    if (!ring_read[6] || ring_read[7] || ring_read[18:8] != 11'(1 << index))
      fail($sformatf("ring status %b in the first read after a ring reset over BIST done", ring_read));
    if (!bist_status[0] || bist_status[1]) fail($sformatf("BIST status %b with a stuck bit, expected fail", bist_status));
    if (bist_status[12:2] != 11'(1 << index))
      fail($sformatf("BIST fail bits %b, expected only %s (index %0d)", bist_status[12:2], name, index));
    run_cycles(100);
    ring_status();
    if (!ring_read[6] || ring_read[7] || ring_read[18:8] != 11'(1 << index))
      fail($sformatf("ring status %b after a failing BIST", ring_read));
  endtask

  // Each reset alone in mid-traffic, at its minimum length, and all together
  task automatic test_resets();
    bit early_one;
    random_traffic();
    allow_hold = 1'b0;
    start_program();
    run_cycles(1500);
    set_mode(3'b001);
    expect_line_predictor(1'b0, 500);

    // Ring reset alone: traffic and the core's mode carry on. Shifts on the
    // first two edges after it are ignored, those from the third act.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in = 1'b1;
    ring_shift = 1'b1;
    early_one = 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in = 1'b0;
    for (int i = 0; i < 19; i++) begin
      if (ring_out) early_one = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    if (early_one) fail("ring shifted in the first two cycles after its reset");
    ring_status();
    if (ring_read[2:0] != 3'b000 || ring_read[3]) fail($sformatf("ring status %b after ring reset", ring_read));
    expect_line_predictor(1'b0, 800);

    // TAP reset alone, with IDCODE read in the first cycle after it
    fork
      tap_reset_pin(20.0);
      run_cycles(20);
    join
    begin
      bit unused;
      tap_step(1'b0, 1'b0, unused);
      check_idcode();
    end
    expect_line_predictor(1'b0, 500);

    // Core reset alone: requests in the first cycle after it are ignored
    allow_hold = 1'b1;
    core_reset(4);
    probe_requests = 1'b1;
    wait_fetch(400);
    if (ready_cycles > 135) fail($sformatf("rt_ready rose %0d cycles after rst_n", ready_cycles));
    $display("resets: rt_ready %0d cycles after the core reset", ready_cycles);
    expect_line_predictor(1'b1, 3000);

    // All three together at their minimum lengths
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #20.0;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    core_reset_cycle = cycle;
    wait_fetch(400);
    tap_idle(1);
    check_idcode();
    ring_status();
    if (ring_read[2:0] != 0) fail("ring mode not cleared by its reset");
    run_cycles(1500);

    // After a completed BIST: mode holds, and no reset starts another run
    set_mode(3'b001);
    run_bist(5000);
    check_bist_pass();
    wait_fetch(2000);
    expect_line_predictor(1'b0, 800);
    allow_hold = 1'b0;
    tap_reset_pin(20.0);
    run_cycles(800);
    tap_idle(1);
    tap_read_status();
    if (!tap_out[0] || !tap_out[1] || tap_out[13]) fail($sformatf("TAP status %b after TAP reset", tap_out[13:0]));
    ring_reset(4);
    run_cycles(800);
    ring_status();
    if (!ring_read[6] || !ring_read[7]) fail($sformatf("ring status %b after ring reset", ring_read));
    expect_line_predictor(1'b0, 500);
    tap_bist_request(1'b1);
    allow_hold = 1'b1;
    run_cycles(100);
    core_reset(4);
    wait_fetch(400);
    if (ready_cycles > 135) fail($sformatf("BIST started by a core reset (rt_ready after %0d cycles)", ready_cycles));
    tap_read_status();
    if (tap_out[0]) fail("BIST done still shown after a core reset");
    release_bist(3000);
    check_idle_after_drain();
  endtask

  // Resets in each cycle of a transfer between clocks
  task automatic test_reset_sweep();
    int done_delay;
    auto_restart = 1'b0;
    allow_hold = 1'b1;
    pc_block = program_start[47:5];
    pc_slot = program_start[4:2];
    environment_on = 1'b1;
    power_up();
    run_cycles(200);

    // Core reset during a mode transfer
    for (int k = 0; k < 8 && !failed; k++) begin
      ring_write_mode(3'b101);
      run_cycles(k);
      core_reset(4);
      run_cycles(150);
      ring_wait_transfer(20);
      if (ring_read[2:0] != 3'b101) fail($sformatf("ring mode %b after a core reset in a transfer", ring_read[2:0]));
      set_mode(3'b000);
    end

    // Ring reset during a mode transfer
    for (int k = 0; k < 8 && !failed; k++) begin
      ring_write_mode(3'b101);
      run_cycles(k);
      ring_reset(4);
      run_cycles(12);
      ring_wait_transfer(20);
      if (ring_read[2:0] != 3'b000 && ring_read[2:0] != 3'b101)
        fail($sformatf("ring mode %b after a ring reset in a transfer of 101", ring_read[2:0]));
      set_mode(3'b000);
    end

    // Core reset in each cycle of the BIST start
    for (int k = 0; k < 8 && !failed; k++) begin
      tap_bist_request(1'b1);
      run_cycles(k);
      core_reset(4);
      run_cycles(140);
      if (!rt_ready) fail($sformatf("rt_ready low after a core reset %0d cycles into the BIST start", k));
      tap_read_status();
      if (tap_out[0]) fail("BIST done after a core reset during its start");
      release_bist(3000);
    end

    // Reference run, then core, TAP and ring resets around done
    tap_bist_request(1'b1);
    done_delay = 0;
    while (!rt_ready && done_delay < 2000) begin
      @(negedge clk);
      done_delay++;
    end
    while (rt_ready && done_delay < 2000) begin
      @(negedge clk);
      done_delay++;
    end
    done_delay = 0;
    while (!rt_ready && done_delay < 2000) begin
      @(negedge clk);
      done_delay++;
    end
    done_delay = cycle - tap_update_cycle;
    $display("reset sweep: rt_ready back %0d cycles after the BIST request", done_delay);
    release_bist(3000);
    for (int k = -3; k <= 3 && !failed; k++) begin
      tap_bist_request(1'b1);
      while (cycle < tap_update_cycle + done_delay + k) @(negedge clk);
      core_reset(4);
      run_cycles(140);
      if (!rt_ready) fail("rt_ready low after a core reset near BIST done");
      tap_read_status();
      if (tap_out[0]) fail("BIST done shown after a core reset near done");
      release_bist(3000);
    end
    for (int k = -3; k <= 3 && !failed; k++) begin
      tap_bist_request(1'b1);
      while (cycle < tap_update_cycle + done_delay + k * 6) @(negedge clk);
      if (k % 2 == 0) tap_reset_pin(20.0);
      else ring_reset(4);
      run_cycles(200);
      tap_idle(1);
      tap_read_status();
      if (!tap_out[0] || !tap_out[1]) fail($sformatf("TAP status %b after a reset near BIST done", tap_out[13:0]));
      ring_status();
      if (!ring_read[6] || !ring_read[7]) fail($sformatf("ring status %b after a reset near BIST done", ring_read));
      release_bist(3000);
    end

    // The predictor still works, with its mode back at 000
    auto_restart = 1'b1;
    resolve_min = 2;
    resolve_spread = 4;
    wait_fetch(100);
    expect_line_predictor(1'b1, 2500);

    // First commands after a ring reset
    ring_reset_captures();
    check_idle_after_drain();
  endtask

  // Captures on the first edge that takes commands after a ring reset, on
  // the edge that clears the ring's mode register
  task automatic ring_reset_captures();
    // Mode cleared by the reset
    for (int capture_at = 3; capture_at <= 4 && !failed; capture_at++) begin
      set_mode(3'b101);
      ring_reset_read(capture_at);
      if (ring_read[3:0] != 4'b0000)
        fail($sformatf("ring status %b on edge %0d after a ring reset over mode 101", ring_read, capture_at));
    end
    ring_status();
    if (ring_read[3:0] != 4'b0000) fail($sformatf("ring status %b after a ring reset over mode 101", ring_read));

    // Core mode kept
    expect_line_predictor(1'b0, 800);
    set_mode(3'b000);
    expect_line_predictor(1'b1, 1500);

    // BIST status read again
    allow_hold = 1'b1;
    run_bist(5000);
    check_bist_pass();
    wait_fetch(2000);
    for (int capture_at = 3; capture_at <= 4 && !failed; capture_at++) begin
      ring_reset_read(capture_at);
      if (!ring_read[6] || !ring_read[7] || ring_read[18:8] != 0 || ring_read[3:0] != 0)
        fail($sformatf("ring status %b on edge %0d after a ring reset over a passed BIST", ring_read, capture_at));
    end
    ring_status();
    if (!ring_read[6] || !ring_read[7] || ring_read[18:8] != 0)
      fail($sformatf("ring status %b after a ring reset over a passed BIST", ring_read));
    release_bist(3000);
  endtask

  task automatic test_ring_reset();
    resolve_min = 2;
    resolve_spread = 4;
    start_program();
    run_cycles(1500);
    ring_reset_captures();
    check_idle_after_drain();
  endtask

  task automatic summary();
    $display("summary: %0d pointers taken (%0d predicted), %0d blocks decoded, %0d commits, %0d resolutions", n_taken,
             n_predicted, n_decodes, n_commits, n_resolutions);
    $display("summary: %0d mispredicts, %0d overrides, %0d flushes (%0d refetch), %0d bad ways, %0d exits dropped",
             n_mispredicts, n_overrides, n_flushes, n_refetch_flushes, n_badways, n_dropped_exits);
    $display("summary: %0d stalls, %0d late returns, %0d returns dropped by restarts, %0d wrong blocks",
             n_stalls, n_late_returns, n_restart_drops, n_wrong_blocks);
    $display("summary: at most %0d pointers outstanding, %0d entries allocated; %0d wayless bubbles checked",
             n_max_outstanding, n_max_allocated, n_bubble_checks);
    $display("summary: wayless blocks decoded 2/3/4/5/6/7+ cycles after their return: %0d/%0d/%0d/%0d/%0d/%0d",
             n_wayless_dec[2], n_wayless_dec[3], n_wayless_dec[4], n_wayless_dec[5], n_wayless_dec[6],
             n_wayless_dec[7]);
    $display("summary: %0d holds of the predictor, last rt_ready %0d cycles after a core reset", n_holds, ready_cycles);
    $display("summary: bad-way redirects %0d to %0d cycles after the return", n_badway_delay_min, n_badway_delay_max);
    $display("summary: %0d stalled redirects replaced by the same block, %0d idle checks after a parking flush",
             n_replaced, n_parks);
    $display("summary: %0d blocks with a way decoded late after a line-predictor row was read again",
             n_reread_decodes);
    $display("summary: %0d mispredicts reported after their entry committed", n_committed_mispredicts);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("biq_entries=%d", BIQ));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    case (test)
      "mix", "global", "move": case_name = test;
      "random", "conflicts", "resets": case_name = (seed % 2 == 1) ? "random1" : "random2";
      default: case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    clear_state();
    load_case(case_name);

    case (test)
      "workload": test_workload();
      "mix", "global", "move": test_drained();
      "random": test_random();
      "queue": test_queue();
      "conflicts": test_conflicts();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "ring_reset": test_ring_reset();
      default: fail({"unknown test ", test});
    endcase

    summary();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog");
  end

endmodule
