--- a/tb/sfb_tb.sv
+++ b/tb/sfb_tb.sv
@@ -465,7 +465,8 @@
     if (address >= 16'h100 && address < 16'h180)
       return 1;
     if (address >= 16'h1000 && address < 16'h2000)
-      return address[9:2] <= 8'h08 || address[9:2] == 8'h10 || address[9:2] == 8'h11;
+      return address[9:2] <= 8'h08 || address[9:2] == 8'h10 || address[9:2] == 8'h11 || address[9:2] == 8'h20
+             || address[9:2] inside {[8'h40:8'h5F]};
     return 0;
   endfunction
 
@@ -477,7 +478,7 @@
     if (address >= 16'h100 && address < 16'h180)
       return 1;
     if (address >= 16'h1000 && address < 16'h2000)
-      return address[9:2] <= 8'h08;
+      return address[9:2] <= 8'h08 || address[9:2] == 8'h20 || address[9:2] inside {[8'h40:8'h5F]};
     return 0;
   endfunction
 
@@ -2707,6 +2708,951 @@
                      predictor.front().stats[3][STAT_SWAP]));
   endtask
 
+  // signature match
+  localparam int WRITE_STEPS = 10;
+  localparam int MATCH_ANY = 0;
+  localparam int MATCH_PASS = 1;
+  localparam int MATCH_DROP = 2;
+  localparam int MATCH_NO_DROP = 3;
+  localparam int COMPARE_DELAY = 3;
+
+  typedef struct {
+    longint cycle;
+    int expected;
+    logic [63:0] signature;
+  } match_sent_t;
+
+  typedef struct {
+    longint cycle;
+    logic [63:0] signature;
+    bit mark;
+    bit drop;
+  } match_seen_t;
+
+  // q and p of one bin as the specification updates it
+  typedef struct {
+    int q;
+    int p;
+  } match_bin_t;
+
+  bit match_watch = 0;
+  match_sent_t match_sent[GROUPS][$];
+  match_seen_t match_seen[GROUPS][$];
+  int match_verdicts = 0;
+  int match_judged = 0;
+  int match_passes = 0;
+  int match_judged_before = 0;
+  int match_passes_before = 0;
+  logic [7:0] match_enable_now[GROUPS];
+  logic [63:0] match_entry_now[GROUPS][MATCH_ENTRIES];
+
+  always @(negedge clk) begin
+    #0.06;
+    if (match_watch)
+      match_check_verdicts();
+  end
+
+  task automatic match_check_verdicts();
+    for (int g = 0; g < GROUPS; g++) begin
+      match_sent_t sent;
+      bit wrong;
+      if (!vd_valid[g])
+        continue;
+      if (match_sent[g].size() == 0)
+        fail($sformatf("group %0d: verdict with no driven event waiting", g));
+      sent = match_sent[g].pop_front();
+      if (cycle - sent.cycle != LATENCY)
+        fail($sformatf("group %0d: verdict %0d cycles after the event of cycle %0d, %0d expected", g,
+                       cycle - sent.cycle, sent.cycle, LATENCY));
+      match_seen[g].push_back('{sent.cycle, sent.signature, vd_mark[g], vd_drop[g]});
+      match_verdicts++;
+      case (sent.expected)
+        MATCH_PASS: wrong = vd_mark[g] || vd_drop[g];
+        MATCH_DROP: wrong = !vd_drop[g] || vd_mark[g];
+        MATCH_NO_DROP: wrong = vd_drop[g];
+        default: wrong = 0;
+      endcase
+      if (wrong)
+        fail($sformatf("group %0d: event of cycle %0d signature %016h got mark %b drop %b, %0s expected", g, sent.cycle,
+                       sent.signature, vd_mark[g], vd_drop[g],
+                       sent.expected == MATCH_PASS ? "pass" : sent.expected == MATCH_DROP ? "drop" : "no drop"));
+      if (sent.expected != MATCH_ANY)
+        match_judged++;
+      if (sent.expected == MATCH_PASS)
+        match_passes++;
+    end
+  endtask
+
+  task automatic match_drive(stimulus_t stimulus[GROUPS], int expected[GROUPS]);
+    drive(stimulus);
+    for (int g = 0; g < GROUPS; g++)
+      if (stimulus[g].valid) begin
+        if (vd_ready !== 1'b1)
+          fail("event driven while vd_ready is low");
+        match_sent[g].push_back('{cycle, expected[g], stimulus[g].signature});
+      end
+  endtask
+
+  task automatic match_idle(int count);
+    stimulus_t none[GROUPS];
+    int any[GROUPS];
+    foreach (none[g]) begin
+      none[g] = '0;
+      any[g] = MATCH_ANY;
+    end
+    for (int i = 0; i < count; i++)
+      match_drive(none, any);
+  endtask
+
+  // every event driven has had its verdict
+  task automatic match_drain();
+    match_idle(LATENCY + 4);
+    for (int g = 0; g < GROUPS; g++)
+      if (match_sent[g].size() != 0)
+        fail($sformatf("group %0d: %0d events got no verdict", g, match_sent[g].size()));
+  endtask
+
+  function automatic bit match_hit(int g, logic [63:0] signature);
+    for (int n = 0; n < MATCH_ENTRIES; n++)
+      if (match_enable_now[g][n] && match_entry_now[g][n] == signature)
+        return 1;
+    return 0;
+  endfunction
+
+  // enqueue verdict under the drop setting
+  function automatic int match_outcome(int g, logic [63:0] signature);
+    return match_hit(g, signature) ? MATCH_PASS : MATCH_DROP;
+  endfunction
+
+  function automatic void match_forget();
+    for (int g = 0; g < GROUPS; g++) begin
+      match_enable_now[g] = 0;
+      foreach (match_entry_now[g][n])
+        match_entry_now[g][n] = 0;
+    end
+  endfunction
+
+  // table writes are queued; the expected table follows once they have settled
+  function automatic int match_post(int g, int number, logic [15:0] value);
+    if (number == REG_MATCH_ENABLE)
+      match_enable_now[g] = value[7:0];
+    else
+      match_entry_now[g][(number - REG_MATCH_SIGNATURE) / 4][16 * (number % 4) +: 16] = value;
+    return ahb_push(1, part_address(g, number), {16'h0, value});
+  endfunction
+
+  function automatic void match_load(int g, int n, logic [63:0] signature);
+    for (int k = 0; k < 4; k++)
+      void'(match_post(g, REG_MATCH_SIGNATURE + 4 * n + k, signature[16 * k +: 16]));
+  endfunction
+
+  task automatic match_enable_all(logic [15:0] values[GROUPS]);
+    for (int g = 0; g < GROUPS; g++)
+      void'(match_post(g, REG_MATCH_ENABLE, values[g]));
+    settle();
+  endtask
+
+  // MATCH_ENABLE and every MATCH_SIGNATURE slice of the chosen groups read back
+  task automatic match_readback(logic [GROUPS-1:0] chosen = '1);
+    int ids[GROUPS][$];
+    int numbers[$];
+    numbers.push_back(REG_MATCH_ENABLE);
+    for (int r = REG_MATCH_SIGNATURE; r < REG_MATCH_SIGNATURE + 4 * MATCH_ENTRIES; r++)
+      numbers.push_back(r);
+    for (int g = 0; g < GROUPS; g++)
+      if (chosen[g])
+        foreach (numbers[i])
+          ids[g].push_back(ahb_push(0, part_address(g, numbers[i]), 0));
+    settle();
+    for (int g = 0; g < GROUPS; g++)
+      foreach (ids[g][i]) begin
+        int r = numbers[i];
+        logic [31:0] expected;
+        if (r == REG_MATCH_ENABLE)
+          expected = {24'h0, match_enable_now[g]};
+        else
+          expected = {16'h0, match_entry_now[g][(r - REG_MATCH_SIGNATURE) / 4][16 * (r % 4) +: 16]};
+        if (!outcomes[ids[g][i]].done || outcomes[ids[g][i]].error || outcomes[ids[g][i]].rdata !== expected)
+          fail($sformatf("group %0d register 0x%02h read 0x%08h (error %b), 0x%08h expected", g, r,
+                         outcomes[ids[g][i]].rdata, outcomes[ids[g][i]].error, expected));
+      end
+  endtask
+
+  // every enqueue that no entry matches goes to an empty penalty box
+  task automatic match_drop_setting(int threshold = 0);
+    part_write_all(REG_THRESHOLD, 16'(threshold));
+    part_write_all(REG_FREEZE_TICKS, 0);
+    part_write_all(REG_P_INCREMENT, 16'hFFFF);
+    part_write_all(REG_P_DECREMENT, 16'hFFFF);
+    part_write_all(REG_BUCKET_DEPTH, 0);
+    settle();
+  endtask
+
+  // Each test starts from a core reset, so that it can follow any other test
+  // in a run.
+  task automatic match_begin();
+    if (match_watch)
+      match_drain();
+    settle();
+    match_core_reset(0, 0);
+    repeat (8) @(negedge hclk);
+    match_watch = 1;
+    for (int g = 0; g < GROUPS; g++)
+      match_seen[g].delete();
+    match_judged_before = match_judged;
+    match_passes_before = match_passes;
+  endtask
+
+  // drops the events in flight at a core reset
+  task automatic match_core_reset(bit fabric_too, bit core_first);
+    if (!fabric_too) begin
+      core_reset_pulse(MIN_RESET_NS);
+    end else begin
+      if (core_first)
+        rst_n = 0;
+      else
+        hresetn = 0;
+      #(1.3);
+      if (core_first)
+        hresetn = 0;
+      else
+        rst_n = 0;
+      #(MIN_RESET_NS);
+      fabric_release();
+      core_release();
+    end
+    for (int g = 0; g < GROUPS; g++)
+      match_sent[g].delete();
+    match_forget();
+    wait_ready();
+  endtask
+
+  // events on each entry's signature and on one unknown signature per group
+  task automatic match_probe_entries(int rounds);
+    for (int i = 0; i < rounds * (MATCH_ENTRIES + 1); i++) begin
+      stimulus_t stimulus[GROUPS];
+      int expected[GROUPS];
+      for (int g = 0; g < GROUPS; g++) begin
+        int n = i % (MATCH_ENTRIES + 1);
+        logic [63:0] signature = (n < MATCH_ENTRIES) ? match_entry_now[g][n] : {$urandom, $urandom};
+        stimulus[g] = enqueue(signature, $urandom % 2);
+        expected[g] = match_outcome(g, signature);
+      end
+      match_drive(stimulus, expected);
+    end
+    match_idle(1);
+  endtask
+
+  // entries one at a time, every bit of the compared signature, shared signatures
+  task automatic run_match_entries();
+    logic [63:0] entry[GROUPS][MATCH_ENTRIES];
+    logic [15:0] enables[GROUPS];
+    logic [15:0] shared_enables[$] = '{16'h0052, 16'h0002, 16'h0010, 16'h0040, 16'h00AD, 16'h00FF, 16'h0000};
+    logic [63:0] shared[GROUPS];
+    int flipped = 0;
+
+    match_begin();
+    match_drop_setting();
+
+    // Each stored bit is written as 1 and as 0, and the enable's bits 15:8 read
+    // as zero. One group is read back, since every partition is the same.
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int g = 0; g < GROUPS; g++) begin
+        for (int n = 0; n < MATCH_ENTRIES; n++) begin
+          if (pass == 0)
+            entry[g][n] = {$urandom, $urandom};
+          else
+            entry[g][n] = ~entry[g][n];
+          match_load(g, n, entry[g][n]);
+        end
+        enables[g] = (pass == 0) ? 16'($urandom) : ~enables[g];
+        void'(match_post(g, REG_MATCH_ENABLE, enables[g]));
+      end
+      settle();
+      match_readback(4'b0001 << (2 * pass));
+      match_probe_entries(2);
+    end
+
+    // entry n alone, then every entry but n
+    for (int n = 0; n < MATCH_ENTRIES; n++)
+      for (int mode = 0; mode < 2; mode++) begin
+        for (int g = 0; g < GROUPS; g++)
+          enables[g] = mode ? 16'(~(8'h01 << n)) : 16'(8'h01 << n);
+        match_enable_all(enables);
+        for (int i = -1; i < 64 + MATCH_ENTRIES; i++) begin
+          stimulus_t stimulus[GROUPS];
+          int expected[GROUPS];
+          for (int g = 0; g < GROUPS; g++) begin
+            logic [63:0] signature;
+            if (i < 0)
+              signature = entry[g][n];
+            else if (i < 64)
+              signature = entry[g][n] ^ (64'h1 << i);
+            else
+              signature = entry[g][i - 64];
+            stimulus[g] = enqueue(signature, $urandom % 2);
+            expected[g] = match_outcome(g, signature);
+            if (i >= 0 && i < 64 && expected[g] != MATCH_DROP)
+              fail($sformatf("group %0d: signature %016h with one bit changed is in the table", g, signature));
+          end
+          match_drive(stimulus, expected);
+          if (i >= 0 && i < 64)
+            flipped += GROUPS;
+        end
+        match_idle(1);
+      end
+
+    // one signature in several entries
+    for (int g = 0; g < GROUPS; g++) begin
+      shared[g] = {$urandom, $urandom};
+      foreach (entry[g][n])
+        if (n == 1 || n == 4 || n == 6) begin
+          entry[g][n] = shared[g];
+          match_load(g, n, shared[g]);
+        end
+    end
+    settle();
+    foreach (shared_enables[e]) begin
+      for (int g = 0; g < GROUPS; g++)
+        enables[g] = shared_enables[e];
+      match_enable_all(enables);
+      for (int i = 0; i < 6; i++) begin
+        stimulus_t stimulus[GROUPS];
+        int expected[GROUPS];
+        for (int g = 0; g < GROUPS; g++) begin
+          logic [63:0] signature = (i % 2 == 0) ? shared[g] : entry[g][(i / 2) * 3 % MATCH_ENTRIES];
+          stimulus[g] = (i == 5) ? dequeue(signature, generation_now(g)) : enqueue(signature, 1);
+          expected[g] = (i == 5) ? MATCH_PASS : match_outcome(g, signature);
+          if (i == 0 && (expected[g] == MATCH_PASS) != (shared_enables[e][1] || shared_enables[e][4] || shared_enables[e][6]))
+            fail("expected table out of step");
+        end
+        match_drive(stimulus, expected);
+      end
+      match_idle(1);
+    end
+    match_drain();
+    $display("match entries: %0d events with one signature bit changed, %0d verdicts judged directly", flipped,
+             match_judged - match_judged_before);
+  endtask
+
+  // statistics counters 0 to 6 of every group against their expected counts
+  task automatic match_statistics(int expected[7], string when);
+    int ids[GROUPS][7];
+    for (int g = 0; g < GROUPS; g++)
+      for (int k = 0; k < 7; k++)
+        ids[g][k] = ahb_push(0, stat_address(g, k), 0);
+    settle();
+    for (int g = 0; g < GROUPS; g++)
+      for (int k = 0; k < 7; k++)
+        if (outcomes[ids[g][k]].error || outcomes[ids[g][k]].rdata != expected[k])
+          fail($sformatf("group %0d statistics counter %0d is %0d %s, %0d expected", g, k, outcomes[ids[g][k]].rdata,
+                         when, expected[k]));
+  endtask
+
+  task automatic match_clear_statistics();
+    for (int g = 0; g < GROUPS; g++)
+      for (int k = 0; k < 7; k++)
+        void'(ahb_push(1, stat_address(g, k), 0));
+    settle();
+  endtask
+
+  // one flow's bins in both sets; with P_INCREMENT and P_DECREMENT at 0xFFFF
+  // p is either 0 or 0xFFFF
+  typedef struct {
+    bit dequeue;
+    bit matched;
+    int flow;
+  } match_step_t;
+
+  function automatic match_bin_t match_enqueue_bin(match_bin_t bin, int threshold, int increment);
+    match_bin_t next = bin;
+    if (next.q < 2047)
+      next.q++;
+    if (next.q > threshold)
+      next.p = (bin.p + increment > 16'hFFFF) ? 16'hFFFF : bin.p + increment;
+    return next;
+  endfunction
+
+  function automatic match_bin_t match_dequeue_bin(match_bin_t bin, int decrement);
+    match_bin_t next = bin;
+    if (bin.q == 1)
+      next.p = (bin.p < decrement) ? 0 : bin.p - decrement;
+    if (next.q > 0)
+      next.q--;
+    return next;
+  endfunction
+
+  // Flows 0 (F) and 1 (H) of each group are watched in both sets. Flow 2 (K)
+  // is a fresh flow that no entry holds.
+  match_bin_t match_flow[GROUPS][3][2];
+
+  // a plan is a string of pairs: e or d for an enqueue or a dequeue, upper case
+  // when the flow is in the table, then the flow number
+  task automatic match_steps(logic [63:0] flows[GROUPS][3], string plan, int threshold);
+    match_step_t steps[$];
+    for (int c = 0; c + 1 < plan.len(); c += 2) begin
+      match_step_t step;
+      step.dequeue = plan[c] == "d" || plan[c] == "D";
+      step.matched = plan[c] == "E" || plan[c] == "D";
+      step.flow = plan[c + 1] - "0";
+      steps.push_back(step);
+    end
+    foreach (steps[i]) begin
+      stimulus_t stimulus[GROUPS];
+      int expected[GROUPS];
+      for (int g = 0; g < GROUPS; g++) begin
+        sfb_partition part = predictor.front().parts[g];
+        int f = steps[i].flow;
+        int active = part.active;
+        if (steps[i].dequeue) begin
+          stimulus[g] = dequeue(flows[g][f], part.generation);
+          expected[g] = MATCH_PASS;
+        end else begin
+          stimulus[g] = enqueue(flows[g][f], 1);
+          expected[g] = MATCH_PASS;
+        end
+        if (match_hit(g, flows[g][f]) != steps[i].matched)
+          fail("expected table out of step");
+        if (!steps[i].matched)
+          for (int s = 0; s < 2; s++)
+            match_flow[g][f][s] = steps[i].dequeue ? match_dequeue_bin(match_flow[g][f][s], 16'hFFFF)
+                                                   : match_enqueue_bin(match_flow[g][f][s], threshold, 16'hFFFF);
+        if (!steps[i].dequeue && !steps[i].matched && match_flow[g][f][active].p == 16'hFFFF)
+          expected[g] = MATCH_DROP;
+      end
+      match_drive(stimulus, expected);
+    end
+    match_idle(1);
+  endtask
+
+  // a swap in every partition, timed by the verdicts of watch events
+  task automatic match_swap();
+    int swaps = predictor.front().stats[0][STAT_SWAP];
+    int guard = 0;
+    logic [63:0] watch[GROUPS];
+    for (int g = 0; g < GROUPS; g++)
+      watch[g] = fresh_signature(g);
+    reg_write(16'h008, 200);
+    reg_write(16'h004, 1);
+    while (predictor.front().stats[0][STAT_SWAP] == swaps || predictor.candidates.size() != 1) begin
+      stimulus_t stimulus[GROUPS];
+      int any[GROUPS];
+      for (int g = 0; g < GROUPS; g++) begin
+        stimulus[g] = enqueue(watch[g], 1);
+        any[g] = MATCH_ANY;
+      end
+      match_drive(stimulus, any);
+      if (++guard > 2000)
+        fail("no swap came");
+    end
+    match_idle(1);
+    reg_write(16'h004, 0);
+    match_idle(200);
+    for (int g = 0; g < GROUPS; g++)
+      if (predictor.front().parts[g].busy())
+        fail($sformatf("group %0d still busy after its swap", g));
+  endtask
+
+  // matched enqueues and dequeues: verdicts, counters, bins of both sets, bucket
+  task automatic run_match_events();
+    logic [63:0] flows[GROUPS][3];
+    logic [63:0] boxed[GROUPS];
+    logic [63:0] open_flow[GROUPS];
+    logic [15:0] enables[GROUPS];
+    int counts[7];
+    logic [31:0] value;
+    int threshold = 4;
+
+    match_begin();
+    match_drop_setting(threshold);
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int f = 0; f < 3; f++) begin
+        flows[g][f] = fresh_signature(g);
+        match_flow[g][f] = '{'{0, 0}, '{0, 0}};
+      end
+      match_load(g, (g + 1) % MATCH_ENTRIES, flows[g][0]);
+      match_load(g, (g + 5) % MATCH_ENTRIES, flows[g][1]);
+    end
+    settle();
+
+    // F held at q 3 by unmatched enqueues
+    match_steps(flows, "e0e0e0", threshold);
+    match_drain();
+    match_clear_statistics();
+
+    // matched enqueues and dequeues of F, matched dequeues of the empty H
+    for (int g = 0; g < GROUPS; g++)
+      enables[g] = 16'((8'h01 << ((g + 1) % MATCH_ENTRIES)) | (8'h01 << ((g + 5) % MATCH_ENTRIES)));
+    match_enable_all(enables);
+    match_steps(flows, "E0E0D0D1E0D0D1E0E0", threshold);
+    match_drain();
+    counts = '{5, 4, 5, 0, 0, 0, 0};
+    match_statistics(counts, "after matched events only");
+
+    // F goes on from q 3; the fresh K shows that an empty bin counts
+    for (int g = 0; g < GROUPS; g++)
+      enables[g] = 0;
+    match_enable_all(enables);
+    match_steps(flows, "e0e0d2e0", threshold);
+    match_drain();
+    counts = '{8, 5, 6, 0, 0, 2, 1};
+    match_statistics(counts, "after unmatched events");
+
+    // The standby set becomes active: F there must hold the unmatched events
+    // only. Draining it shows its exact occupancy.
+    match_swap();
+    match_steps(flows, "e0d0d0d0d0d0d0d0e0e0e0e0e0", threshold);
+    match_drain();
+    for (int g = 0; g < GROUPS; g++) begin
+      sfb_partition part = predictor.front().parts[g];
+      for (int l = 0; l < LEVELS; l++) begin
+        bin_t bin = part.occupancy(part.active, l, flows[g][0]);
+        if (bin.q != match_flow[g][0][part.active].q || bin.p != match_flow[g][0][part.active].p)
+          fail($sformatf("group %0d level %0d: model bin q %0d p %04h, the direct count gives q %0d p %04h", g, l,
+                         bin.q, bin.p, match_flow[g][0][part.active].q, match_flow[g][0][part.active].p));
+      end
+    end
+
+    // A matched flow in the penalty box takes no token. The bucket is set up
+    // while the partitions clear, so that no token is added during the test.
+    match_drain();
+    begin
+      logic [15:0] addresses[$];
+      logic [31:0] values[$];
+      for (int g = 0; g < GROUPS; g++) begin
+        addresses.push_back(part_address(g, REG_BUCKET_INTERVAL));
+        values.push_back(32'hFFFF);
+      end
+      configure_in_clear(addresses, values);
+      match_forget();
+    end
+    part_write_all(REG_BUCKET_DEPTH, 6);
+    part_write_all(REG_THRESHOLD, 0);
+    part_write_all(REG_FREEZE_TICKS, 0);
+    part_write_all(REG_P_INCREMENT, 16'hFFFF);
+    for (int g = 0; g < GROUPS; g++) begin
+      boxed[g] = fresh_signature(g);
+      open_flow[g] = fresh_signature(g);
+      match_load(g, 0, boxed[g]);
+    end
+    settle();
+    for (int i = 0; i < 2; i++) begin
+      stimulus_t stimulus[GROUPS];
+      int expected[GROUPS];
+      for (int g = 0; g < GROUPS; g++) begin
+        stimulus[g] = enqueue(boxed[g], 0);
+        expected[g] = MATCH_PASS;
+      end
+      match_drive(stimulus, expected);
+    end
+    match_drain();
+    for (int g = 0; g < GROUPS; g++)
+      enables[g] = 16'h0001;
+    match_enable_all(enables);
+    for (int g = 0; g < GROUPS; g++) begin
+      reg_read(part_address(g, REG_TOKENS), value);
+      if (value != 4)
+        fail($sformatf("group %0d holds %0d tokens after two penalty-box passes, 4 expected", g, value));
+    end
+    for (int i = 0; i < 12; i++) begin
+      stimulus_t stimulus[GROUPS];
+      int expected[GROUPS];
+      for (int g = 0; g < GROUPS; g++) begin
+        stimulus[g] = enqueue((i % 2 == 0) ? boxed[g] : open_flow[g], 0);
+        expected[g] = (i % 2 == 0 || i < 8) ? MATCH_PASS : MATCH_DROP;
+      end
+      match_drive(stimulus, expected);
+    end
+    match_drain();
+    for (int g = 0; g < GROUPS; g++) begin
+      reg_read(part_address(g, REG_TOKENS), value);
+      if (value != 0)
+        fail($sformatf("group %0d holds %0d tokens after four penalty-box passes, 0 expected", g, value));
+    end
+    $display("match events: %0d verdicts judged directly, %0d of them matched passes", match_judged - match_judged_before,
+             match_passes - match_passes_before);
+  endtask
+
+  // Matched and unmatched events back to back on the two bins of one word in
+  // every level of the active set: A and A2 share bins, B and B2 hold the
+  // other bin of each word. A2 and B2 are in the table.
+  task automatic run_match_same_word();
+    logic [63:0] flows[GROUPS][4];
+    match_bin_t word_bins[GROUPS][2];
+    int plan_length = 600;
+    int threshold = 2;
+    logic [15:0] step_size = 16'h5556;
+    logic [15:0] enables[GROUPS];
+    int drops = 0;
+    int gaps[GROUPS];
+
+    match_begin();
+    part_write_all(REG_THRESHOLD, 16'(threshold));
+    part_write_all(REG_FREEZE_TICKS, 0);
+    part_write_all(REG_P_INCREMENT, step_size);
+    part_write_all(REG_P_DECREMENT, step_size);
+    part_write_all(REG_BUCKET_DEPTH, 0);
+    settle();
+    for (int g = 0; g < GROUPS; g++) begin
+      sfb_partition part = predictor.front().parts[g];
+      logic [7:0] indexes[LEVELS];
+      logic [7:0] others[LEVELS];
+      for (int l = 0; l < LEVELS; l++) begin
+        indexes[l] = 8'($urandom);
+        others[l] = indexes[l] ^ 8'h01;
+      end
+      if (!signature_in(part, part.active, indexes, flows[g][0]) || !signature_in(part, part.active, indexes, flows[g][1])
+          || !signature_in(part, part.active, others, flows[g][2]) || !signature_in(part, part.active, others, flows[g][3])
+          || flows[g][0] == flows[g][1] || flows[g][2] == flows[g][3])
+        fail($sformatf("no signatures on one word for group %0d", g));
+      match_load(g, (3 * g) % MATCH_ENTRIES, flows[g][1]);
+      match_load(g, (3 * g + 5) % MATCH_ENTRIES, flows[g][3]);
+      enables[g] = 16'((8'h01 << ((3 * g) % MATCH_ENTRIES)) | (8'h01 << ((3 * g + 5) % MATCH_ENTRIES)));
+      word_bins[g] = '{'{0, 0}, '{0, 0}};
+      gaps[g] = 0;
+    end
+    match_enable_all(enables);
+
+    for (int i = 0; i < plan_length; i++) begin
+      stimulus_t stimulus[GROUPS];
+      int expected[GROUPS];
+      for (int g = 0; g < GROUPS; g++) begin
+        int f;
+        int side;
+        bit take_out;
+        stimulus[g] = '0;
+        expected[g] = MATCH_ANY;
+        if (gaps[g] > 0) begin
+          gaps[g]--;
+          continue;
+        end
+        if ($urandom % 4 == 0)
+          gaps[g] = 1 + $urandom % 3;
+        f = $urandom % 4;
+        side = f / 2;
+        take_out = word_bins[g][side].q > 1 + $urandom % 5;
+        if (take_out) begin
+          stimulus[g] = dequeue(flows[g][f], generation_now(g));
+          expected[g] = MATCH_PASS;
+          if (f % 2 == 0)
+            word_bins[g][side] = match_dequeue_bin(word_bins[g][side], step_size);
+        end else begin
+          stimulus[g] = enqueue(flows[g][f], 1);
+          expected[g] = MATCH_PASS;
+          if (f % 2 == 0) begin
+            word_bins[g][side] = match_enqueue_bin(word_bins[g][side], threshold, step_size);
+            expected[g] = (word_bins[g][side].p == 16'hFFFF) ? MATCH_DROP : MATCH_NO_DROP;
+            drops += expected[g] == MATCH_DROP;
+          end
+        end
+      end
+      match_drive(stimulus, expected);
+    end
+    match_drain();
+    for (int g = 0; g < GROUPS; g++) begin
+      sfb_partition part = predictor.front().parts[g];
+      for (int f = 0; f < 4; f += 2)
+        for (int l = 0; l < LEVELS; l++) begin
+          bin_t bin = part.occupancy(part.active, l, flows[g][f]);
+          if (bin.q != word_bins[g][f / 2].q || bin.p != word_bins[g][f / 2].p)
+            fail($sformatf("group %0d level %0d flow %0d: model bin q %0d p %04h, the direct count gives q %0d p %04h", g,
+                           l, f, bin.q, bin.p, word_bins[g][f / 2].q, word_bins[g][f / 2].p));
+        end
+    end
+    $display("match same word: %0d events per group planned, %0d penalty drops expected, %0d verdicts judged directly",
+             plan_length, drops, match_judged - match_judged_before);
+  endtask
+
+  // Table writes under traffic. An event accepted in cycle e is compared in
+  // cycle e+3 and sees a write once the write has landed, in a cycle between
+  // the address phase and the end of the transfer.
+  task automatic run_match_write();
+    logic [63:0] flows[GROUPS][2];
+    int entry[GROUPS];
+    logic [7:0] enable_after[GROUPS][WRITE_STEPS + 1];
+    logic [63:0] signature_after[GROUPS][WRITE_STEPS + 1];
+    longint first[GROUPS][WRITE_STEPS];
+    longint last[GROUPS][WRITE_STEPS];
+    bit writing = 1;
+    int windowed = 0;
+    int judged = 0;
+    longint after_first = -1;
+    longint before_last = -1;
+
+    match_begin();
+    match_drop_setting();
+    for (int g = 0; g < GROUPS; g++) begin
+      flows[g][0] = {$urandom, $urandom};
+      flows[g][1] = {$urandom, $urandom};
+      entry[g] = (2 * g + 3) % MATCH_ENTRIES;
+      match_load(g, entry[g], flows[g][0]);
+      enable_after[g][0] = 0;
+      signature_after[g][0] = flows[g][0];
+    end
+    settle();
+
+    fork
+      begin
+        for (int step = 0; step < WRITE_STEPS; step++)
+          for (int g = 0; g < GROUPS; g++) begin
+            int k = (g + 1) % 4;
+            logic [63:0] signature = signature_after[g][step];
+            logic [7:0] enable = enable_after[g][step];
+            int number;
+            logic [15:0] value;
+            int id;
+            case (step)
+              0, 8: enable = 8'h01 << entry[g];
+              1: signature[16 * k] = !signature[16 * k];
+              2: signature = flows[g][0];
+              3, 9: enable = 0;
+              default: signature[16 * (step - 4) +: 16] = flows[g][1][16 * (step - 4) +: 16];
+            endcase
+            if (step == 0 || step == 3 || step == 8 || step == 9) begin
+              number = REG_MATCH_ENABLE;
+              value = {8'h0, enable};
+            end else begin
+              number = REG_MATCH_SIGNATURE + 4 * entry[g] + ((step == 1 || step == 2) ? k : step - 4);
+              value = signature[16 * (number % 4) +: 16];
+            end
+            enable_after[g][step + 1] = enable;
+            signature_after[g][step + 1] = signature;
+            repeat ($urandom % 8) @(negedge clk);
+            id = match_post(g, number, value);
+            ahb_wait(id);
+            first[g][step] = outcomes[id].first;
+            last[g][step] = outcomes[id].last;
+            repeat (24) @(negedge clk);
+          end
+        writing = 0;
+      end
+      while (writing) begin
+        stimulus_t stimulus[GROUPS];
+        int any[GROUPS];
+        for (int g = 0; g < GROUPS; g++) begin
+          stimulus[g] = enqueue(flows[g][$urandom % 2], $urandom % 2);
+          any[g] = MATCH_ANY;
+        end
+        match_drive(stimulus, any);
+      end
+    join
+    match_drain();
+
+    // the table state each event saw, in order, as the windows allow
+    for (int g = 0; g < GROUPS; g++) begin
+      int reached = 0;
+      foreach (match_seen[g][i]) begin
+        match_seen_t seen = match_seen[g][i];
+        longint compared = seen.cycle + COMPARE_DELAY;
+        int low = 0;
+        int high = 0;
+        int found = -1;
+        for (int step = 0; step < WRITE_STEPS; step++) begin
+          low += last[g][step] < compared;
+          high += first[g][step] < compared;
+        end
+        if (low < reached)
+          low = reached;
+        for (int state = low; state <= high && found < 0; state++) begin
+          bit matched = enable_after[g][state][entry[g]] && signature_after[g][state] == seen.signature;
+          if (matched ? (!seen.mark && !seen.drop) : (seen.drop && !seen.mark))
+            found = state;
+        end
+        if (found < 0)
+          fail($sformatf("group %0d: event of cycle %0d (compared in cycle %0d) signature %016h got mark %b drop %b, which no table state from write %0d to %0d gives",
+                         g, seen.cycle, compared, seen.signature, seen.mark, seen.drop, low, high));
+        windowed += high > low;
+        judged++;
+        if (found > reached) begin
+          if (after_first < 0 || compared - first[g][found - 1] < after_first)
+            after_first = compared - first[g][found - 1];
+          if (before_last < 0 || last[g][found - 1] - compared < before_last)
+            before_last = last[g][found - 1] - compared;
+        end
+        match_judged++;
+        match_passes += !seen.mark && !seen.drop;
+        reached = found;
+      end
+      if (reached != WRITE_STEPS)
+        fail($sformatf("group %0d: the last events saw table state %0d of %0d", g, reached, WRITE_STEPS));
+    end
+    $display("match writes: %0d writes under traffic, %0d verdicts placed against the windows, %0d of them compared inside a window; a new value was first seen at least %0d cycles after the address phase and %0d before the end of the transfer",
+             WRITE_STEPS * GROUPS, judged, windowed, after_first, before_last);
+  endtask
+
+  // core reset clears the table, hresetn leaves it
+  task automatic match_fill_table(int first_entry, int count);
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int n = first_entry; n < first_entry + count; n++)
+        match_load(g, n % MATCH_ENTRIES, {$urandom, $urandom});
+      void'(match_post(g, REG_MATCH_ENABLE, 16'h0080 | 16'($urandom)));
+    end
+    settle();
+  endtask
+
+  task automatic run_match_reset();
+    int resets = 0;
+    match_begin();
+    match_drop_setting();
+    match_fill_table(0, MATCH_ENTRIES);
+    match_readback(4'b0001);
+    match_probe_entries(2);
+
+    // fabric reset under matched traffic
+    fork
+      begin
+        repeat (10) @(negedge clk);
+        fabric_reset_pulse(MIN_RESET_NS);
+      end
+      match_probe_entries(8);
+    join
+    resets++;
+    repeat (4) @(posedge hclk);
+    match_readback(4'b1000);
+    match_probe_entries(2);
+
+    // core reset alone, then both in either order, with matched events in flight
+    for (int kind = 0; kind < 3; kind++) begin
+      if (kind > 0) begin
+        match_drop_setting();
+        match_fill_table(3 * kind, 3);
+        match_probe_entries(1);
+      end
+      match_probe_entries(1);
+      match_core_reset(kind > 0, kind == 1);
+      resets++;
+      repeat (8) @(negedge hclk);
+      match_readback(4'b0010 << kind);
+      match_drop_setting();
+      for (int i = 0; i < 2 * MATCH_ENTRIES; i++) begin
+        stimulus_t stimulus[GROUPS];
+        int expected[GROUPS];
+        for (int g = 0; g < GROUPS; g++) begin
+          stimulus[g] = enqueue({$urandom, $urandom}, 1);
+          expected[g] = MATCH_DROP;
+        end
+        match_drive(stimulus, expected);
+      end
+      match_drain();
+    end
+    $display("match resets: %0d resets, %0d verdicts judged directly", resets, match_judged - match_judged_before);
+  endtask
+
+  // full rate on every group with matched flows among the traffic
+  task automatic run_match_rate();
+    int total = 2400;
+    longint events_before;
+    real time_before;
+    real events_per_ns;
+    int matched[GROUPS];
+    logic [15:0] enables[GROUPS] = '{16'h00FF, 16'h000F, 16'h00F0, 16'h00A5};
+    int chosen[MATCH_ENTRIES] = '{0, 1, 4, 5, 2, 3, 6, 7};
+
+    match_begin();
+    make_flows(300);
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int n = 0; n < MATCH_ENTRIES; n++)
+        match_load(g, n, flow_signature[g][chosen[n]]);
+      matched[g] = 0;
+    end
+    match_enable_all(enables);
+
+    events_before = accepted_events;
+    time_before = $realtime;
+    for (int i = 0; i < total; i++) begin
+      stimulus_t stimulus[GROUPS];
+      int expected[GROUPS];
+      for (int g = 0; g < GROUPS; g++) begin
+        queue_manager_event(g, 200, 40, stimulus[g]);
+        expected[g] = MATCH_ANY;
+        if (stimulus[g].dequeue || match_hit(g, stimulus[g].signature))
+          expected[g] = MATCH_PASS;
+        matched[g] += match_hit(g, stimulus[g].signature);
+      end
+      match_drive(stimulus, expected);
+    end
+    events_per_ns = real'(accepted_events - events_before) / ($realtime - time_before);
+    match_drain();
+    if (accepted_events - events_before != GROUPS * total)
+      fail($sformatf("%0d events accepted of %0d driven", accepted_events - events_before, GROUPS * total));
+    for (int g = 0; g < GROUPS; g++)
+      if (matched[g] < total / 25)
+        fail($sformatf("group %0d: only %0d matched events", g, matched[g]));
+    for (int g = 0; g < GROUPS; g++)
+      for (int k = 0; k < 8; k++)
+        read_checked(stat_address(g, k));
+    settle();
+    $display("match rate: %0.3f events/ns over %0d cycles, matched events per group %0d/%0d/%0d/%0d, every verdict 12 cycles after its event",
+             events_per_ns, total, matched[0], matched[1], matched[2], matched[3]);
+  endtask
+
+  // +test=match runs every test in turn. Each test has its own initial block,
+  // so that the simulator builds it as a function of its own, which keeps the
+  // compile time of the bench down.
+  string match_request = "";
+  int match_stage = -1;
+
+  function automatic bit match_chosen(int stage, string name);
+    return match_stage == stage && (match_request == "match" || match_request == name);
+  endfunction
+
+  initial
+    forever begin
+      wait (match_stage == 0);
+      if (match_chosen(0, "match_entries"))
+        run_match_entries();
+      match_stage = 1;
+    end
+
+  initial
+    forever begin
+      wait (match_stage == 1);
+      if (match_chosen(1, "match_events"))
+        run_match_events();
+      match_stage = 2;
+    end
+
+  initial
+    forever begin
+      wait (match_stage == 2);
+      if (match_chosen(2, "match_same_word"))
+        run_match_same_word();
+      match_stage = 3;
+    end
+
+  initial
+    forever begin
+      wait (match_stage == 3);
+      if (match_chosen(3, "match_write"))
+        run_match_write();
+      match_stage = 4;
+    end
+
+  initial
+    forever begin
+      wait (match_stage == 4);
+      if (match_chosen(4, "match_reset"))
+        run_match_reset();
+      match_stage = 5;
+    end
+
+  initial
+    forever begin
+      wait (match_stage == 5);
+      if (match_chosen(5, "match_rate"))
+        run_match_rate();
+      match_stage = 6;
+    end
+
+  task automatic run_match(string name);
+    match_request = name;
+    match_stage = 0;
+    wait (match_stage == 6);
+    match_drain();
+    finish($sformatf("signature match (%s): %0d verdicts of driven events, %0d judged directly, %0d of them matched passes",
+                     name, match_verdicts, match_judged, match_passes));
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2729,6 +3675,8 @@
       "reset_traffic": run_reset_traffic();
       "rehash": run_rehash();
       "rehash_stall": run_rehash_stall();
+      "match", "match_entries", "match_events", "match_same_word", "match_write", "match_reset", "match_rate":
+        run_match(test_name);
       default: fail({"unknown test ", test_name});
     endcase
   end
