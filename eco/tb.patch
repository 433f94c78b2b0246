--- a/tb/keelung_bpu_tb.sv
+++ b/tb/keelung_bpu_tb.sv
@@ -143,10 +143,13 @@
   int          event_next = 0;
 
   task automatic load_case(string name);
+    string folder = "tests/cases";
     string path;
     int word;
-    path = {"tests/cases/", name, ".hex"};
+    void'($value$plusargs("cases=%s", folder));
+    path = {folder, "/", name, ".hex"};
     for (int i = 0; i < 65536; i++) case_words[i] = '0;
+    block_first.delete();
     $readmemh(path, case_words);
     if (case_words[0] != 64'h4B42505543415345) fail({"case file missing or unreadable: ", path});
     branch_count = int'(case_words[1]);
@@ -291,6 +294,8 @@
   int          p_ret [PMAX];
   int          p_prev [PMAX];
   int          p_decoded [PMAX];
+  logic [15:0] p_history [PMAX];
+  bit          p_history_known [PMAX];
 
   int taken_count = 0;
   int last_taken = -1;
@@ -326,6 +331,8 @@
   int          er_seq [RMAX];
   bit          er_required [RMAX];
   bit          er_designated [RMAX];
+  logic [15:0] er_history [RMAX];
+  bit          er_history_known [RMAX];
 
   // Expected mispredicts
   bit          em_valid [RMAX];
@@ -333,6 +340,8 @@
   logic [8:0]  em_tag [RMAX];
   logic [47:0] em_target [RMAX];
   bit          em_designated [RMAX];
+  logic [15:0] em_history [RMAX];
+  bit          em_history_known [RMAX];
 
   // Queue entries in allocation order
   bit          allocated [64];
@@ -447,6 +456,7 @@
         er_seq[i] = seq;
         er_required[i] = required;
         er_designated[i] = designated;
+        er_history_known[i] = 1'b0;
         return i;
       end
     fail("too many expected redirects");
@@ -470,6 +480,17 @@
     return 1'b0;
   endfunction
 
+  // Global history that a redirect restores, from the block that caused it
+  logic [15:0] restart_history = '0;
+  bit          restart_history_known = 1'b0;
+  int          last_committed_seq = -1;
+
+  function automatic void set_redirect_history(int r, logic [15:0] history, bit known);
+    if (r < 0) return;
+    er_history[r] = history;
+    er_history_known[r] = known;
+  endfunction
+
   function automatic bit redirect_expected_near(int when);
     for (int i = 0; i < RMAX; i++)
       if (er_valid[i] && er_kind[i] <= 1 && er_cycle[i] >= when - 4 && er_cycle[i] <= when + 3) return 1'b1;
@@ -551,6 +572,8 @@
           n_replaced++;
         end
         present_entry = er_slot[chosen];
+        restart_history = er_history[chosen];
+        restart_history_known = er_history_known[chosen];
         if (er_kind[chosen] == 2) n_overrides++;
         er_valid[chosen] = 1'b0;
         // Older expectations in this window lose to the one presented
@@ -687,6 +710,16 @@
     p_decoded[seq] = -1;
     p_entry[seq] = 3'd0;
     if (!ic_ptr_restart && last_taken >= 0) p_succ_seq[last_taken] = seq;
+    if (ic_ptr_restart) begin
+      p_history[seq] = restart_history;
+      p_history_known[seq] = restart_history_known;
+    end else if (p_prev[seq] >= 0) begin
+      int k = p_prev[seq];
+      p_history[seq] = {p_history[k][14:0], ic_ptr_addr[13:5] != p_block[k][8:0] + 9'd1};
+      p_history_known[seq] = p_history_known[k];
+    end else begin
+      p_history_known[seq] = 1'b0;
+    end
 
     // Drained runs take exactly the pointers the model took
     if (drained) begin
@@ -775,6 +808,7 @@
         for (int i = 0; i < RMAX; i++) if (em_valid[i]) live = 1'b0;
         p_exit_dropped[k] = 1'b1;
         r = add_redirect(3, cycle + 1, cycle + 8, '0, 3'd0, k, live, 1'b0);
+        set_redirect_history(r, {p_history[k][14:0], 1'b0}, p_history_known[k]);
         if (r >= 0) er_wait_seq[r] = seq;
         // Once k has been executed the redirect to the rest of k is off the path
         if (live && (drained || (p_decoded[k] >= 0 && p_decoded[k] < c_process))) after_badway = 1'b1;
@@ -842,11 +876,14 @@
       bit jumps = p_succ_kind[seq] == 2'd0 && p_succ_sf[seq] != p_block[seq][8:0] + 9'd1;
       if (dec_taken_mask != 0 && !jumps) fail("taken exit with a sequential successor pointer");
       if (dec_taken_mask == 0 && jumps)
-        void'(add_redirect(2, cycle + 1, cycle + 1, p_block[seq] + 43'd1, 3'd0, seq,
-                           !redirect_expected_near(cycle) && cycle > flush_cycle + 2, 1'b0));
+        set_redirect_history(add_redirect(2, cycle + 1, cycle + 1, p_block[seq] + 43'd1, 3'd0, seq,
+                                          !redirect_expected_near(cycle) && cycle > flush_cycle + 2, 1'b0),
+                             {p_history[seq][14:0], 1'b0}, p_history_known[seq]);
     end else if (dec_taken_mask == 0) begin
-      void'(add_redirect(2, cycle + 1, cycle + 1, p_block[seq] + 43'd1, 3'd0, seq, 1'b0, 1'b0));
+      set_redirect_history(add_redirect(2, cycle + 1, cycle + 1, p_block[seq] + 43'd1, 3'd0, seq, 1'b0, 1'b0),
+                           {p_history[seq][14:0], 1'b0}, p_history_known[seq]);
     end
+    watch_frozen_lookup(seq);
 
     // A block in F3 while a flush was being registered was dropped by it
     if (cycle <= flush_cycle + 2) return;
@@ -899,8 +936,8 @@
       if (em_valid[i] && em_cycle[i] == cycle && em_tag[i] == ex_mispredict_tag) begin
         found = 1'b1;
         em_valid[i] = 1'b0;
-        void'(add_redirect(0, cycle + 1, cycle + 1, em_target[i][47:5], em_target[i][4:2], -1, 1'b1,
-                           em_designated[i]));
+        set_redirect_history(add_redirect(0, cycle + 1, cycle + 1, em_target[i][47:5], em_target[i][4:2], -1,
+                                          1'b1, em_designated[i]), em_history[i], em_history_known[i]);
       end
     if (!found) begin
       fail($sformatf("ex_mispredict_valid with tag %h that no resolution mispredicted", ex_mispredict_tag));
@@ -1068,7 +1105,7 @@
     end
   endtask
 
-  task automatic expect_mispredict(logic [8:0] tag, logic [47:0] target, bit designated);
+  task automatic expect_mispredict(logic [8:0] tag, logic [47:0] target, bit designated, int d = -1, bit taken = 1'b0);
     for (int j = 0; j < RMAX; j++)
       if (!em_valid[j]) begin
         em_valid[j] = 1'b1;
@@ -1076,6 +1113,12 @@
         em_tag[j] = tag;
         em_target[j] = target;
         em_designated[j] = designated;
+        em_history_known[j] = 1'b0;
+        if (d >= 0) begin
+          int seq = c_seq[d];
+          em_history[j] = {p_history[seq][14:0], taken && target[13:5] != p_block[seq][8:0] + 9'd1};
+          em_history_known[j] = p_history_known[seq];
+        end
         return;
       end
     fail("too many expected mispredicts");
@@ -1107,7 +1150,7 @@
         c_last_sent[rs_block[i]] = cycle;
         n_resolutions++;
         quiet_since = cycle;
-        if (rs_mispredict[i]) expect_mispredict(rs_tag[i], rs_target[i], rs_designated[i]);
+        if (rs_mispredict[i]) expect_mispredict(rs_tag[i], rs_target[i], rs_designated[i], rs_block[i], rs_taken[i]);
 
         // An earlier slot held back behind a later one keeps its distance from it
         if (rs_follower[i] >= 0) begin
@@ -1218,6 +1261,7 @@
         void'(allocation_order.pop_front());
       end
       c_state[d] = 3;
+      last_committed_seq = c_seq[d];
       c_commit++;
       n_commits++;
       quiet_since = cycle;
@@ -1260,7 +1304,13 @@
     for (int i = 0; i < 64; i++) allocated[i] = 1'b0;
     allocation_order.delete();
     next_index = -1;
-    void'(add_redirect(1, cycle + 3, cycle + 3, target[47:5], target[4:2], -1, 1'b1, 1'b1));
+    if (last_committed_seq < 0)
+      set_redirect_history(add_redirect(1, cycle + 3, cycle + 3, target[47:5], target[4:2], -1, 1'b1, 1'b1), '0, 1'b1);
+    else
+      set_redirect_history(add_redirect(1, cycle + 3, cycle + 3, target[47:5], target[4:2], -1, 1'b1, 1'b1),
+                           {p_history[last_committed_seq][14:0],
+                            target[13:5] != p_block[last_committed_seq][8:0] + 9'd1},
+                           p_history_known[last_committed_seq]);
     if (drained) begin
       if (e_flush >= expect_flushes) fail("more flushes than the model expects");
       else begin
@@ -1374,6 +1424,7 @@
     c_process = c_count;
     c_commit = c_count;
     last_taken = -1;
+    last_committed_seq = -1;
     next_index = -1;
     prev_valid = 1'b0;
     prev_taken = 1'b0;
@@ -2302,6 +2353,399 @@
     check_idle_after_drain();
   endtask
 
+  // Frozen tables: lookups. The same block, way, entry slot, predecode and
+  // global history must get the same mask and successor pointer.
+
+  localparam logic [2:0] MODE_FROZEN = 3'b110;
+
+  bit          lookups_recorded = 1'b0;
+  bit          lookups_after_exit = 1'b0;
+  int          record_from = 0;
+  int          exit_commits = 0;
+  logic [7:0]  lookup_mask [logic [71:0]];
+  logic [13:0] lookup_next [logic [71:0]];
+  logic [1:0]  lookup_spacing [logic [71:0]];
+  bit          exit_rows [logic [8:0]];
+  int          n_frozen_lookups = 0;
+  int          n_repeated_lookups = 0;
+  int          n_unknown_history = 0;
+  int          n_taken_masks = 0;
+  logic [42:0] loop_block = '0;
+  int          loop_return = -100;
+  int          n_loop_pairs = 0;
+  int          n_loop_taken = 0;
+  int          n_loop_mixed = 0;
+  int          n_exit_lookups = 0;
+  logic [42:0] watch_block = '0;
+  logic [8:0]  watch_next_sf = '0;
+  int          n_watch_decodes = 0;
+  int          n_watch_predicted = 0;
+  bit          watch_first_predicted = 1'b0;
+
+  function automatic void compare_lookup(logic [71:0] key, int seq, logic [13:0] next, string when);
+    if (lookup_mask[key] != dec_taken_mask)
+      fail($sformatf("%s lookup of %h way %0d slot %0d history %h: mask %b, frozen %b", when, p_block[seq],
+                     p_rway[seq], p_entry[seq], p_history[seq], dec_taken_mask, lookup_mask[key]));
+    if (next[13] && lookup_next[key][13] && next != lookup_next[key])
+      fail($sformatf("%s lookup of %h way %0d history %h: successor kind %0d sf %h way %0d, frozen kind %0d sf %h way %0d",
+                     when, p_block[seq], p_rway[seq], p_history[seq], next[12:11], next[10:2], next[1:0],
+                     lookup_next[key][12:11], lookup_next[key][10:2], lookup_next[key][1:0]));
+  endfunction
+
+  // A loop instance returned within two cycles of the one before can take
+  // that instance's local history by bypass, one six or more cycles after it
+  // cannot. Both kinds must agree while frozen.
+  function automatic void watch_frozen_lookup(int seq);
+    logic [71:0] key;
+    logic [13:0] next;
+    logic [1:0] spacing = 2'b00;
+    int k = p_prev[seq];
+    if (p_block[seq] == loop_block) begin
+      if (dec_taken_mask != 0) n_loop_taken++;
+      if (k >= 0 && p_block[k] == loop_block && p_take[seq] == p_take[k] + 1 && p_decoded[k] >= 0) n_loop_pairs++;
+      if (p_ret[seq] - loop_return <= 2) spacing = 2'b10;
+      else if (p_ret[seq] - loop_return >= 6) spacing = 2'b01;
+      loop_return = p_ret[seq];
+    end
+    if (p_block[seq] == watch_block && p_succ_known[seq]) begin
+      bit predicted = p_succ_kind[seq] == 2'd0 && p_succ_sf[seq] == watch_next_sf;
+      if (n_watch_decodes == 0) watch_first_predicted = predicted;
+      n_watch_decodes++;
+      if (predicted) n_watch_predicted++;
+    end
+    if (lookups_recorded && dec_taken_mask != 0) n_taken_masks++;
+    if (!lookups_recorded && !lookups_after_exit) return;
+    if (p_take[seq] <= record_from) return;
+    if (!p_history_known[seq]) begin
+      n_unknown_history++;
+      return;
+    end
+    key = {p_block[seq], p_rway[seq], p_entry[seq], predecode_of(p_block[seq]), p_history[seq]};
+    next = p_succ_known[seq] ? {1'b1, p_succ_kind[seq], p_succ_sf[seq], p_succ_way[seq]} : '0;
+
+    // Until the first commit after the exit, the first lookup of each block reads the frozen tables
+    if (lookups_after_exit) begin
+      if (n_commits == exit_commits && !exit_rows.exists(p_block[seq][8:0]) && lookup_mask.exists(key)) begin
+        compare_lookup(key, seq, next, "first after the exit:");
+        n_exit_lookups++;
+      end
+      exit_rows[p_block[seq][8:0]] = 1'b1;
+      return;
+    end
+
+    n_frozen_lookups++;
+    if (!lookup_mask.exists(key)) begin
+      lookup_mask[key] = dec_taken_mask;
+      lookup_next[key] = next;
+      lookup_spacing[key] = spacing;
+      return;
+    end
+    n_repeated_lookups++;
+    if (spacing != 0 && (lookup_spacing[key] & ~spacing) != 0) n_loop_mixed++;
+    lookup_spacing[key] |= spacing;
+    compare_lookup(key, seq, next, "frozen");
+    if (!lookup_next[key][13]) lookup_next[key] = next;
+  endfunction
+
+  task automatic record_lookups(bit on);
+    lookups_recorded = on;
+    record_from = cycle;
+  endtask
+
+  function automatic void watch_ring(logic [42:0] block, logic [8:0] next_sf);
+    watch_block = block;
+    watch_next_sf = next_sf;
+    n_watch_decodes = 0;
+    n_watch_predicted = 0;
+  endfunction
+
+  // Frozen tables: program
+
+  // Sets of the cache that no block of the case's program, its neighbours
+  // or its targets use
+  function automatic logic [7:0] free_set(int after);
+    bit used [256];
+    for (int i = 0; i < 256; i++) used[i] = 1'b0;
+    for (int i = 0; i < branch_count; i++) begin
+      for (int j = -3; j <= 3; j++) used[8'((branch_block[i] + 43'(j)) >> 1)] = 1'b1;
+      used[branch_target[i][13:6]] = 1'b1;
+    end
+    used[program_start[13:6]] = 1'b1;
+    for (int i = after + 1; i < 256; i++) if (!used[i]) return 8'(i);
+    fail("no free cache set for the frozen-table blocks");
+    return '0;
+  endfunction
+
+  task automatic add_branch(logic [42:0] block, int slot, logic [42:0] target, logic [63:0] pattern, int period);
+    block_first[block] = branch_count;
+    branch_block[branch_count] = block;
+    branch_slot[branch_count] = 3'(slot);
+    branch_period[branch_count] = period;
+    branch_target[branch_count] = byte_address(target, 3'd0);
+    branch_pattern[branch_count] = pattern;
+    branch_runs[branch_count] = 0;
+    branch_count++;
+  endtask
+
+  task automatic run_block(logic [42:0] block, int cycles);
+    drain(3000);
+    flush_to(block);
+    run_cycles(cycles);
+  endtask
+
+  // Ring status while the core is held: transfer pending, not idle
+  task automatic check_held_status(string when);
+    ring_status();
+    if (!ring_read[3] || ring_read[4] || !ring_read[5])
+      fail($sformatf("ring status %b %s: a transfer must wait while the core is held", ring_read[6:0], when));
+  endtask
+
+  // Tournament with the tables frozen. A one-block loop A -> A (way 0) is
+  // trained first, then A2 -> A2 (way 2), which shares A's local history and
+  // alternates. A's history freezes at ...1010, whose local counter predicts
+  // taken, while that of ...0101 predicts not taken, so a bypass of the
+  // first instance's new history to the second shows as an override.
+  task automatic test_freeze();
+    logic [7:0] loop_set;
+    logic [7:0] ring_set;
+    logic [33:0] tag = program_start[47:14];
+    logic [42:0] alternate;
+    logic [42:0] ring_a;
+    logic [42:0] ring_b;
+    int alternate_branch;
+    int predicted_before;
+    int masks_before;
+    int badways_before;
+    int refetch_before;
+    int mispredicts_before;
+    int reset_cycle;
+    int tries;
+
+    loop_set = free_set(16);
+    ring_set = free_set(int'(loop_set));
+    loop_block = {tag + 34'd12, loop_set, 1'b0};
+    alternate = {tag + 34'd14, loop_set, 1'b0};
+    ring_a = {tag + 34'd13, ring_set, 1'b0};
+    ring_b = {tag + 34'd13, free_set(int'(ring_set)), 1'b0};
+    add_branch(loop_block, 7, loop_block, 64'd1, 1);
+    add_branch(loop_block + 43'd1, 7, loop_block, 64'd1, 1);
+    alternate_branch = branch_count;
+    add_branch(alternate, 7, alternate, 64'b01, 2);
+    add_branch(alternate + 43'd1, 7, alternate, 64'd1, 1);
+    add_branch(ring_a, 3, ring_b, 64'd1, 1);
+    add_branch(ring_b, 6, ring_a, 64'd1, 1);
+    $display("freeze: loop %h, alternate %h (set %h), ring %h %h", loop_block, alternate, loop_set, ring_a, ring_b);
+    cache_valid[loop_set][0] = 1'b1;
+    cache_tag[loop_set][0] = loop_block[42:9];
+    cache_valid[loop_set][2] = 1'b1;
+    cache_tag[loop_set][2] = alternate[42:9];
+
+    // Training in mode 0
+    random_traffic();
+    cache_event_interval = 0;
+    start_program();
+    run_cycles(3000);
+    run_block(loop_block, 400);
+    run_block(alternate, 1500);
+    drain(3000);
+    tries = 0;
+    while (branch_runs[alternate_branch] % 2 != 0 && !failed) begin
+      if (++tries > 40) fail("the alternating block did not stop after a not-taken exit");
+      hold_takes = 1'b0;
+      run_cycles(1 + tries % 3);
+      drain(3000);
+    end
+    flush_to(program_start[47:5]);
+    run_cycles(800);
+
+    // Into code 3 with fetch and commits held. The request waits until every
+    // allocated entry has committed, and so for the table writes they cause.
+    hold_takes = 1'b1;
+    commit_budget = 0;
+    run_cycles(20);
+    if (allocation_order.size() == 0) fail("no entry allocated when commits were held");
+    ring_write_mode(MODE_FROZEN);
+    for (int i = 0; i < 3; i++) begin
+      run_cycles(40);
+      ring_status();
+      if (!ring_read[3] || ring_read[4])
+        fail($sformatf("ring status %b with commits held: the mode transfer must wait", ring_read[6:0]));
+    end
+    commit_budget = -1;
+    drain(3000);
+    ring_wait_transfer(50);
+    if (ring_read[2:0] != MODE_FROZEN || !ring_read[4])
+      fail($sformatf("ring status %b after the transfer into 110", ring_read[6:0]));
+    record_lookups(1'b1);
+
+    // Frozen traffic with bad ways, refetch flushes and mispredicts
+    badways_before = n_badways;
+    refetch_before = n_refetch_flushes;
+    mispredicts_before = n_mispredicts;
+    hold_takes = 1'b0;
+    cache_event_interval = 60;
+    flush_interval = 400;
+    run_cycles(6000);
+    cache_event_interval = 0;
+    flush_interval = 0;
+    $display("freeze: %0d bad ways, %0d refetch flushes, %0d mispredicts in frozen traffic",
+             n_badways - badways_before, n_refetch_flushes - refetch_before, n_mispredicts - mispredicts_before);
+    if (n_badways == badways_before) fail("no bad way while frozen");
+    if (n_refetch_flushes == refetch_before) fail("no refetch flush while frozen");
+
+    // One-block loop, back to back and then one instance at a time
+    n_loop_pairs = 0;
+    n_loop_taken = 0;
+    run_block(loop_block, 600);
+    for (int i = 0; i < 40; i++) begin
+      hold_takes = 1'b1;
+      run_cycles(8);
+      hold_takes = 1'b0;
+      run_cycles(1);
+    end
+    run_cycles(200);
+    $display("freeze: one-block loop, %0d instances decoded taken, %0d taken in the cycle after the one before",
+             n_loop_taken, n_loop_pairs);
+    if (n_loop_pairs < 100) fail("the one-block loop did not run back to back while frozen");
+
+    // Untrained ring: its pointer must stay invalid
+    watch_ring(ring_a, ring_b[8:0]);
+    run_block(ring_a, 600);
+    if (n_watch_decodes < 10 || n_watch_predicted != 0)
+      fail($sformatf("untrained block %h decoded %0d times while frozen, %0d with a predicted successor",
+                     ring_a, n_watch_decodes, n_watch_predicted));
+
+    // The loop again, so that the last committed block is a loop instance
+    run_block(loop_block, 300);
+    drain(3000);
+    record_lookups(1'b0);
+    $display("freeze: %0d lookups recorded over %0d inputs, %0d repeated, %0d unknown global histories",
+             n_frozen_lookups, lookup_mask.num(), n_repeated_lookups, n_unknown_history);
+    $display("freeze: %0d loop lookups compared between back-to-back and spaced instances", n_loop_mixed);
+    if (n_repeated_lookups < 1000) fail("too few repeated lookups while frozen");
+    if (n_loop_mixed < 10) fail("too few loop lookups compared between back-to-back and spaced instances");
+
+    // Out of code 3: the first lookups still give the frozen outcomes, then training resumes
+    exit_commits = n_commits;
+    exit_rows.delete();
+    lookups_after_exit = 1'b1;
+    set_mode(3'b000);
+    run_cycles(300);
+    lookups_after_exit = 1'b0;
+    if (n_exit_lookups == 0) fail("no lookup after the exit repeated a frozen input");
+    watch_ring(ring_a, ring_b[8:0]);
+    run_block(ring_a, 1000);
+    $display("freeze: after the exit, %0d first lookups matched the frozen tables, ring block predicted %0d of %0d",
+             n_exit_lookups, n_watch_predicted, n_watch_decodes);
+    if (watch_first_predicted) fail("ring block predicted in its first lookup after leaving code 3");
+    if (n_watch_predicted == 0) fail("ring block not predicted after leaving code 3");
+
+    // BIST in code 3 leaves every row zero, and the mode stays
+    drain(3000);
+    set_mode(MODE_FROZEN);
+    lookup_mask.delete();
+    lookup_next.delete();
+    lookup_spacing.delete();
+    allow_hold = 1'b1;
+    run_bist(5000);
+    check_bist_pass();
+    wait_fetch(2000);
+    ring_status();
+    if (ring_read[2:0] != MODE_FROZEN || ring_read[3])
+      fail($sformatf("ring status %b after BIST in code 3", ring_read[6:0]));
+    predicted_before = n_predicted;
+    masks_before = n_taken_masks;
+    record_lookups(1'b1);
+    run_block(loop_block, 800);
+    run_block(ring_a, 800);
+    record_lookups(1'b0);
+    if (n_predicted != predicted_before || n_taken_masks != masks_before)
+      fail($sformatf("%0d predicted pointers and %0d taken masks from empty frozen tables",
+                     n_predicted - predicted_before, n_taken_masks - masks_before));
+    release_bist(3000);
+
+    // Out of code 3 again: training starts from empty tables
+    drain(3000);
+    set_mode(3'b000);
+    expect_line_predictor(1'b1, 1500);
+
+    // 110 written while BIST holds the core loads before fetch restarts,
+    // so the empty tables stay frozen
+    fork
+      run_bist(5000);
+      begin
+        wait (!rt_ready);
+        run_cycles(20);
+        ring_write_mode(MODE_FROZEN);
+        check_held_status("during BIST");
+      end
+    join
+    check_bist_pass();
+    wait_fetch(2000);
+    ring_wait_transfer(50);
+    if (ring_read[2:0] != MODE_FROZEN) fail($sformatf("ring reads mode %b after a write during BIST", ring_read[2:0]));
+    predicted_before = n_predicted;
+    run_cycles(1500);
+    if (n_predicted != predicted_before) fail("predicted pointer after 110 was written during BIST");
+    release_bist(3000);
+
+    // 110 written during the clear pass after a core reset likewise
+    core_reset(4);
+    reset_cycle = cycle;
+    ring_write_mode(MODE_FROZEN);
+    if (cycle < reset_cycle + 110) check_held_status("during the clear pass");
+    wait_fetch(400);
+    ring_wait_transfer(50);
+    if (ring_read[2:0] != MODE_FROZEN)
+      fail($sformatf("ring reads mode %b after a write during the clear pass", ring_read[2:0]));
+    predicted_before = n_predicted;
+    run_cycles(1500);
+    if (n_predicted != predicted_before) fail("predicted pointer after 110 was written during the clear pass");
+    check_idle_after_drain();
+
+    // The model's code-3 cases, each from power-up
+    run_case("freeze_mix");
+    run_case("freeze_move");
+    run_case("freeze_global");
+  endtask
+
+  // Back to the drained runs' bench state, then one case as +test=mix does it
+  task automatic run_case(string name);
+    if (failed) return;
+    hold_takes = 1'b1;
+    abort_fetch();
+    allow_hold = 1'b0;
+    resolve_min = 1;
+    resolve_spread = 0;
+    commit_gap = 3;
+    commit_spread = 0;
+    commit_budget = -1;
+    commit_lag = 0;
+    flush_interval = 0;
+    cache_event_interval = 0;
+    stall_percent = 0;
+    hit_latency_spread = 0;
+    miss_latency_spread = 0;
+    return_hold_percent = 0;
+    hold_takes = 1'b0;
+    taken_count = 0;
+    c_count = 0;
+    c_process = 0;
+    c_commit = 0;
+    event_next = 0;
+    n_commits = 0;
+    n_badways = 0;
+    n_overrides = 0;
+    e_pointer = 0;
+    e_decode = 0;
+    e_mispredict = 0;
+    e_flush = 0;
+    clear_state();
+    load_case(name);
+    $display("freeze: case %s", name);
+    test_drained();
+  endtask
+
   task automatic summary();
     $display("summary: %0d pointers taken (%0d predicted), %0d blocks decoded, %0d commits, %0d resolutions", n_taken,
              n_predicted, n_decodes, n_commits, n_resolutions);
@@ -2332,6 +2776,7 @@
     case (test)
       "mix", "global", "move": case_name = test;
       "random", "conflicts", "resets": case_name = (seed % 2 == 1) ? "random1" : "random2";
+      "freeze": case_name = "random1";
       default: case_name = "workload";
     endcase
     void'($value$plusargs("case=%s", case_name));
@@ -2348,6 +2793,7 @@
       "bist_fault": test_bist_fault();
       "resets": test_resets();
       "reset_sweep": test_reset_sweep();
+      "freeze": test_freeze();
       default: fail({"unknown test ", test});
     endcase
 
