8-slot derivative testbench: PARAMS 0x40E8, slots 6 and 7 committed, squashed and returned, all eight slots of every core in use and in commit order

--- a/tb/ntx_ref_model.sv
+++ b/tb/ntx_ref_model.sv
@@ -11,7 +11,8 @@
   localparam int DROPPING = 2;
   localparam int PORT_CREDITS = 4;
   localparam int MESH_CREDITS = 14;
-  localparam logic [31:0] PARAMS_BASE = 32'((PORT_CREDITS << 12) | (MESH_CREDITS << 4));
+  localparam int SLOTS_PER_CORE = 8;
+  localparam logic [31:0] PARAMS = 32'((PORT_CREDITS << 12) | (MESH_CREDITS << 4) | SLOTS_PER_CORE);
   localparam int COMMIT_RETURN = 0;
   localparam int SQUASH_RETURN = 1;
   localparam logic [31:0] ID = 32'h4E54_5842;
@@ -42,7 +43,15 @@
   int optional_returns [CORES][8];
   int squashes [CORES][8];
   int late_deadline [CORES][8];
-  bit slot_sent [CORES][8];
+
+  // Slot activity over the run
+  int messages_sent [CORES][8];
+  int commits_taken [CORES][8];
+  int squashes_taken [CORES][8];
+  int commit_returns [CORES][8];
+  int squash_returns [CORES][8];
+  int held_peak [CORES];
+  int queue_peak [CORES];
 
   // Return order
   return_t returns [CORES][8][$];
@@ -171,12 +180,19 @@
     least_slack = 1000;
     for (int id = 0; id < RING; id++)
       msg_core[id] = -1;
-    for (int c = 0; c < CORES; c++)
+    for (int c = 0; c < CORES; c++) begin
+      held_peak[c] = 0;
+      queue_peak[c] = 0;
       for (int s = 0; s < 8; s++) begin
-        slot_sent[c][s] = 0;
+        messages_sent[c][s] = 0;
+        commits_taken[c][s] = 0;
+        squashes_taken[c][s] = 0;
+        commit_returns[c][s] = 0;
+        squash_returns[c][s] = 0;
         for (int w = 0; w < 8; w++)
           word[c][s][w] = 64'h0;
       end
+    end
     reset();
   endfunction
 
@@ -269,6 +285,7 @@
           msg_squash_index[id] = -1;
           msg_drop_ready[id] = -1;
           owe(c, s, COMMIT_RETURN, id, index);
+          commits_taken[c][s]++;
           state[c][s] = COMMITTED;
           length[c][s] = w + 1;
           current[c][s] = id;
@@ -286,6 +303,7 @@
       end
       2'd2: begin
         squashes[c][s]++;
+        squashes_taken[c][s]++;
         if (state[c][s] == OPEN) begin
           mask[c][s] = 8'h00;
           owed[c][s]++;
@@ -351,6 +369,10 @@
           contended_returns++;
       end
       entry = returns[c][s].pop_front();
+      if (entry.kind == COMMIT_RETURN)
+        commit_returns[c][s]++;
+      else
+        squash_returns[c][s]++;
 
       // A drop owes both returns of its slot at once, so the squash's is due from the next cycle
       if (entry.kind == COMMIT_RETURN && entry.id >= 0 && msg_dropped[entry.id] && returns[c][s].size() > 0
@@ -438,10 +460,29 @@
     end
   endfunction
 
+  // Count the slots that a core has given up and the commits that wait in its queue
+  function void measure(input int c);
+    int held;
+    int queued;
+    held = 0;
+    for (int s = 0; s < 8; s++)
+      if (owed[c][s] > 0)
+        held++;
+    queued = 0;
+    for (int i = 0; i < queue[c].size(); i++)
+      if (!msg_dropped[queue[c][i]])
+        queued++;
+    if (held > held_peak[c])
+      held_peak[c] = held;
+    if (queued > queue_peak[c])
+      queue_peak[c] = queued;
+  endfunction
+
   // Check return deadlines
   function void tick();
     for (int c = 0; c < CORES; c++) begin
       front_drops(c);
+      measure(c);
       for (int s = 0; s < 8; s++)
         for (int i = 0; i < returns[c][s].size(); i++)
           return_ready(c, s, i);
@@ -537,7 +578,7 @@
     msg_head_cycle[id] = cycle;
     heads++;
     round_robin(c);
-    slot_sent[c][msg_slot[id]] = 1;
+    messages_sent[c][msg_slot[id]]++;
     s = msg_slot[id];
     if (state[c][s] == COMMITTED && current[c][s] == id) begin
       state[c][s] = OPEN;
@@ -602,10 +643,8 @@
           fail($sformatf("ID reads %h, expected %h", value, ID));
       end
       16'h004: begin
-        if (value[31:4] !== PARAMS_BASE[31:4] || value[3:0] < 6 || value[3:0] > 8)
-          fail($sformatf("PARAMS reads %h, expected %h to %h", value, PARAMS_BASE | 32'd6, PARAMS_BASE | 32'd8));
-        else if (params_known && value[3:0] != slots)
-          fail($sformatf("PARAMS changed to %h", value));
+        if (value !== PARAMS)
+          fail($sformatf("PARAMS reads %h, expected %h", value, PARAMS));
         else if (!params_known) begin
           params_known = 1;
           slots = value[3:0];
--- a/tb/ntx_tb.sv
+++ b/tb/ntx_tb.sv
@@ -11,6 +11,7 @@
 module ntx_tb;
 
   localparam int CORES = 16;
+  localparam int SLOTS_PER_CORE = 8;
   localparam int PORT_CREDITS = 4;
   localparam int MESH_CREDITS = 14;
   localparam logic [1:0] WRITE = 2'd0;
@@ -97,6 +98,8 @@
   bit log_heads;
   int valid_cycles;
   int core_heads [CORES];
+  int head_slots [CORES][$];
+  bit log_order;
   logic [MESH_CREDITS:0] valid_history;
   bit window_watch;
   int window_peak;
@@ -240,6 +243,8 @@
         core_heads[mesh_side[4:1]]++;
         if (log_heads)
           head_log.push_back(cycle);
+        if (log_order)
+          head_slots[mesh_side[4:1]].push_back(mesh_side[7:5]);
       end
     end
     if (mesh_stop.got_tail) begin
@@ -434,6 +439,49 @@
       cfg_read(16'h040 + 4 * c, value);
   endtask
 
+  // Check that every slot of every core sent a message and was returned, and that every slot was
+  // squashed in some core, or in every core if asked
+  task automatic check_slot_use(input string what, input bit squashed_by_all);
+    string sent_text;
+    string squash_text;
+    string return_text;
+    sent_text = "";
+    squash_text = "";
+    return_text = "";
+    for (int s = 0; s < SLOTS_PER_CORE; s++) begin
+      int sent;
+      int squashes;
+      int squash_returns;
+      int returns;
+      sent = 0;
+      squashes = 0;
+      squash_returns = 0;
+      returns = 0;
+      for (int c = 0; c < CORES; c++) begin
+        if (model.messages_sent[c][s] == 0)
+          fail($sformatf("%s: core %0d slot %0d sent no message", what, c, s));
+        if (model.commit_returns[c][s] == 0)
+          fail($sformatf("%s: core %0d slot %0d was never returned after a commit", what, c, s));
+        if (squashed_by_all && model.squashes_taken[c][s] == 0)
+          fail($sformatf("%s: core %0d slot %0d was never squashed", what, c, s));
+        if (squashed_by_all && model.squash_returns[c][s] == 0)
+          fail($sformatf("%s: core %0d slot %0d was never returned after a squash", what, c, s));
+        sent += model.messages_sent[c][s];
+        squashes += model.squashes_taken[c][s];
+        squash_returns += model.squash_returns[c][s];
+        returns += model.commit_returns[c][s] + model.squash_returns[c][s];
+      end
+      if (squashes == 0 || squash_returns == 0)
+        fail($sformatf("%s: slot %0d was squashed %0d times and returned after %0d squashes", what, s, squashes, squash_returns));
+      sent_text = {sent_text, $sformatf(" %0d", sent)};
+      squash_text = {squash_text, $sformatf(" %0d", squashes)};
+      return_text = {return_text, $sformatf(" %0d", returns)};
+    end
+    $display("%s: messages by slot%s", what, sent_text);
+    $display("%s: squashes by slot%s", what, squash_text);
+    $display("%s: returns by slot%s", what, return_text);
+  endtask
+
   task automatic finish_run();
     drain(3000, "end of run");
     check_counters();
@@ -482,6 +530,7 @@
     real cycles_per_message;
     int start;
     int messages;
+    int sent_before [CORES][8];
     $display("workload: 16 ports, eight-word messages in random word order, loop 5");
     mesh_stop.loop = 5;
     mesh_stop.spread = 0;
@@ -491,6 +540,7 @@
     step(300);
     log_heads = 1;
     start = cycle;
+    sent_before = model.messages_sent;
     $display("FIGURE workload_start_ns %0.1f", $realtime);
     for (int part = 1; part <= 4; part++) begin
       step(600);
@@ -509,6 +559,16 @@
     $display("FIGURE cycles_per_message %0.2f", cycles_per_message);
     if (cycles_per_message > 2.0)
       fail($sformatf("%0.3f cycles per message, the goal is 2.0", cycles_per_message));
+
+    // Check that every core kept all its slots busy
+    for (int c = 0; c < CORES; c++) begin
+      if (model.held_peak[c] < SLOTS_PER_CORE)
+        fail($sformatf("workload: core %0d had at most %0d slots committed at once, expected %0d", c, model.held_peak[c], SLOTS_PER_CORE));
+      for (int s = 0; s < SLOTS_PER_CORE; s++)
+        if (model.messages_sent[c][s] == sent_before[c][s])
+          fail($sformatf("workload: core %0d sent nothing from slot %0d in the measured window", c, s));
+    end
+    $display("workload: every core sent from all %0d slots, with all of them committed at once", SLOTS_PER_CORE);
   endtask
 
   task automatic test_latency();
@@ -683,12 +743,12 @@
     end
     drain(3000, "random");
     for (int c = 0; c < CORES; c++) begin
-      if (cores.busy_peak[c] < model.slots)
-        fail($sformatf("core %0d never had all %0d slots in use (peak %0d)", c, model.slots, cores.busy_peak[c]));
-      for (int s = 0; s < model.slots; s++)
-        if (!model.slot_sent[c][s])
-          fail($sformatf("core %0d slot %0d never carried a message", c, s));
+      if (cores.busy_peak[c] < SLOTS_PER_CORE)
+        fail($sformatf("core %0d never had all %0d slots in use (peak %0d)", c, SLOTS_PER_CORE, cores.busy_peak[c]));
+      if (model.held_peak[c] < SLOTS_PER_CORE)
+        fail($sformatf("core %0d never had all %0d slots committed or squashed at once (peak %0d)", c, SLOTS_PER_CORE, model.held_peak[c]));
     end
+    check_slot_use("random", 0);
   endtask
 
   task automatic check_errors(input int c, input int expected);
@@ -751,7 +811,27 @@
         cores.send(c, c % model.slots, 1 + c % 8);
       drain(300, "errors");
     end else begin
-      $display("errors: SLOTS_PER_CORE is 8, so no slot lies above it");
+      $display("errors: SLOTS_PER_CORE is 8, so stores to slots 6 and 7 are taken");
+
+      // Send a message from slots 6 and 7 of every core, commit first
+      for (int c = 0; c < CORES; c++)
+        for (int t = 6; t < model.slots; t++) begin
+          cores.push(c, COMMIT, t, 0, random64());
+          cores.push(c, WRITE, t, 0, random64());
+        end
+      settle();
+      for (int c = 0; c < CORES; c++)
+        check_errors(c, expected[c]);
+      drain(300, "errors");
+
+      // Squash the same slots once free, so that each owes one return
+      for (int c = 0; c < CORES; c++)
+        for (int t = 6; t < model.slots; t++)
+          cores.push(c, SQUASH, t, 0, random64());
+      settle();
+      for (int c = 0; c < CORES; c++)
+        check_errors(c, expected[c]);
+      drain(300, "errors");
     end
 
     $display("errors: writes and commit dropped by a committed, incomplete slot");
@@ -1225,6 +1305,7 @@
     sender.order_check = 1;
     drain(300, "free");
     expect_register(16'h00C, 32'd6, "DROP_COUNT");
+    check_slot_use("free", 1);
   endtask
 
   task automatic test_starve();
@@ -1368,16 +1449,75 @@
     $display("slots: %0d core messages out", model.core_messages);
   endtask
 
+  task automatic test_commit_order();
+    int order [CORES][8];
+    int length [CORES][8];
+    $display("slots: every slot of every core committed ahead of its words, words of the last commit first");
+    set_order(1, 100);
+    mesh_stop.loop = 5;
+    for (int round = 0; round < 2; round++) begin
+      // Commit the slots of each core in a shuffled order
+      for (int c = 0; c < CORES; c++) begin
+        for (int i = 0; i < model.slots; i++)
+          order[c][i] = i;
+        for (int i = model.slots - 1; i > 0; i--) begin
+          int j;
+          int held;
+          j = below(i + 1);
+          held = order[c][i];
+          order[c][i] = order[c][j];
+          order[c][j] = held;
+        end
+        for (int i = 0; i < model.slots; i++) begin
+          length[c][i] = 1 + below(8);
+          cores.push(c, COMMIT, order[c][i], length[c][i] - 1, random64());
+        end
+        head_slots[c].delete();
+      end
+      log_order = 1;
+      wait_quiet(200, "slots");
+      step(10);
+      for (int c = 0; c < CORES; c++)
+        if (model.queue_peak[c] < SLOTS_PER_CORE)
+          fail($sformatf("slots: core %0d had at most %0d commits queued, expected %0d", c, model.queue_peak[c], SLOTS_PER_CORE));
+
+      // Store the words in reverse commit order
+      for (int c = 0; c < CORES; c++)
+        for (int i = model.slots - 1; i >= 0; i--)
+          cores.write_words(c, order[c][i], length[c][i]);
+      drain(600, "slots");
+      log_order = 0;
+
+      // Compare each core's messages with its commits
+      for (int c = 0; c < CORES; c++) begin
+        string committed;
+        string sent;
+        committed = "";
+        sent = "";
+        for (int i = 0; i < model.slots; i++)
+          committed = {committed, $sformatf(" %0d", order[c][i])};
+        for (int i = 0; i < head_slots[c].size(); i++)
+          sent = {sent, $sformatf(" %0d", head_slots[c][i])};
+        if (head_slots[c].size() != SLOTS_PER_CORE)
+          fail($sformatf("slots: core %0d sent %0d messages, expected one from each of its %0d slots", c, head_slots[c].size(), SLOTS_PER_CORE));
+        else if (sent != committed)
+          fail($sformatf("slots: core %0d sent slots%s, committed as%s", c, sent, committed));
+        else if (c == 0)
+          $display("slots: order round %0d, core 0 committed and sent slots%s", round, sent);
+      end
+    end
+  endtask
+
   task automatic test_returns();
     int blocker [CORES];
     int seen_before;
     $display("returns: squashed messages dropped behind a blocked queue head, in every core");
     set_order(1, 100);
     mesh_stop.loop = 5;
-    for (int round = 0; round < 6; round++) begin
+    for (int round = 0; round < model.slots; round++) begin
       // Queue a head without words, then commit and squash every other slot behind it
       for (int c = 0; c < CORES; c++) begin
-        blocker[c] = (c + 3 * round) % model.slots;
+        blocker[c] = (c + round) % model.slots;
         cores.push(c, COMMIT, blocker[c], below(8), random64());
         for (int i = 1; i < model.slots; i++)
           cores.push(c, COMMIT, (blocker[c] + i) % model.slots, below(8), random64());
@@ -1396,7 +1536,7 @@
       drain(400, "returns");
       $display("returns: round %0d, %0d returns with a known due cycle so far", round, model.timed_returns);
     end
-    expect_register(16'h00C, 32'(6 * CORES * model.slots), "DROP_COUNT");
+    expect_register(16'h00C, 32'(model.slots * CORES * model.slots), "DROP_COUNT");
   endtask
 
   // Send words 0 to length - 1 in order, then the commit
@@ -1506,6 +1646,7 @@
     first_cycle = -1000;
     tail_is_response = 0;
     log_heads = 0;
+    log_order = 0;
     log_stores = 0;
     valid_cycles = 0;
     valid_history = '0;
@@ -1528,7 +1669,7 @@
     cores.seed = random32() | 1;
     mesh_stop.seed = random32() | 1;
     sender.seed = random32() | 1;
-    cycle_limit = 12000;
+    cycle_limit = 16000;
     $display("test %s, seed %0d", test_name, seed);
     check_crc_model();
 
@@ -1555,8 +1696,10 @@
       "crc":      test_crc();
       "slots": begin
         test_commit_first();
+        test_commit_order();
         test_bank_storm();
         test_returns();
+        check_slot_use("slots", 1);
       end
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
