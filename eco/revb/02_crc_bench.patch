Rev B testbench: the CRC-32C checked on every tail from the first flit, a check of the model's CRC function, and a run of every length

--- a/tb/ntx_ref_model.sv
+++ b/tb/ntx_ref_model.sv
@@ -12,6 +12,7 @@
   localparam int PORT_CREDITS = 4;
   localparam int COMMIT_RETURN = 0;
   localparam int SQUASH_RETURN = 1;
+  localparam logic [31:0] ID = 32'h4E54_5842;
 
   // An owed return, with the cycle by which it is surely requested (-1 while unknown)
   typedef struct packed {
@@ -25,10 +26,8 @@
   int cycle;
   int errors;
 
-  // Learnt from ID and PARAMS
+  // Learnt from PARAMS
   int slots;
-  bit rev_known;
-  bit rev_b;
   bit params_known;
 
   // Slot table
@@ -90,6 +89,7 @@
   int err_high [CORES];
   int core_messages;
   int responses;
+  int tails_checked;
 
   // Configuration packet in flight
   bit cfg_pending;
@@ -106,8 +106,6 @@
   bit tail_valid;
   logic [255:0] tail_flit;
   logic [31:0] tail_side;
-  bit tail_either_side;
-  logic [31:0] tail_crc;
 
   function void fail(input string text);
     $display("ERROR cycle %0d: %s", cycle, text);
@@ -161,11 +159,10 @@
     errors = 0;
     slots = 8;
     next_id = 0;
-    rev_known = 0;
-    rev_b = 0;
     params_known = 0;
     core_messages = 0;
     responses = 0;
+    tails_checked = 0;
     timed_returns = 0;
     returns_seen = 0;
     contended_returns = 0;
@@ -181,16 +178,25 @@
     reset();
   endfunction
 
+  // Step the reflected CRC-32C remainder by one byte, bit 0 first
+  function logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
+    crc[7:0] = crc[7:0] ^ data;
+    for (int b = 0; b < 8; b++) begin
+      if (crc[0])
+        crc = (crc >> 1) ^ 32'h82F6_3B78;
+      else
+        crc = crc >> 1;
+    end
+    return crc;
+  endfunction
+
+  // CRC-32C of the first count words, each least significant byte first
   function logic [31:0] crc32c(input logic [63:0] words [8], input int count);
     logic [31:0] crc;
     crc = 32'hFFFF_FFFF;
     for (int w = 0; w < count; w++)
-      for (int b = 0; b < 64; b++) begin
-        if (crc[0] ^ words[w][b])
-          crc = (crc >> 1) ^ 32'h82F6_3B78;
-        else
-          crc = crc >> 1;
-      end
+      for (int b = 0; b < 8; b++)
+        crc = crc32c_byte(crc, words[w][8*b +: 8]);
     return ~crc;
   endfunction
 
@@ -492,7 +498,6 @@
     int n;
     int id;
     tail_valid = 1;
-    tail_either_side = 0;
     tail_flit = 256'h0;
     tail_side = 32'h0;
     if (side[0]) begin
@@ -525,9 +530,7 @@
         fail($sformatf("core %0d slot %0d word %0d is %h, expected %h", c, s, w, flit[64*w +: 64], msg_word[id][w]));
     for (int w = 4; w < 8; w++)
       tail_flit[64*(w-4) +: 64] = msg_word[id][w];
-    tail_crc = crc32c(msg_word[id], msg_length[id]);
-    tail_side = rev_b ? tail_crc : 32'h0;
-    tail_either_side = !rev_known;
+    tail_side = crc32c(msg_word[id], msg_length[id]);
     msg_sent[id] = 1;
     msg_head_cycle[id] = cycle;
     heads++;
@@ -549,12 +552,9 @@
     for (int w = 0; w < 4; w++)
       if (flit[64*w +: 64] !== tail_flit[64*w +: 64])
         fail($sformatf("tail word %0d is %h, expected %h", w + 4, flit[64*w +: 64], tail_flit[64*w +: 64]));
-    if (tail_either_side) begin
-      if (side !== 32'h0 && side !== tail_crc)
-        fail($sformatf("tail sideband %h is neither zero nor the CRC %h", side, tail_crc));
-    end else if (side !== tail_side) begin
-      fail($sformatf("tail sideband %h, expected %h", side, tail_side));
-    end
+    if (side !== tail_side)
+      fail($sformatf("tail sideband %h, expected the CRC %h", side, tail_side));
+    tails_checked++;
   endfunction
 
   // Configuration packets
@@ -596,14 +596,8 @@
     end
     case (cfg_addr)
       16'h000: begin
-        if (value !== 32'h4E54_5841 && value !== 32'h4E54_5842)
-          fail($sformatf("ID reads %h", value));
-        else if (rev_known && value[1] != rev_b)
-          fail($sformatf("ID changed to %h", value));
-        else if (!rev_known) begin
-          rev_known = 1;
-          rev_b = value[1];
-        end
+        if (value !== ID)
+          fail($sformatf("ID reads %h, expected %h", value, ID));
       end
       16'h004: begin
         if (value[31:4] !== 28'h0000_4_0C || value[3:0] < 6 || value[3:0] > 8)
@@ -694,9 +688,7 @@
       response_word[w] = 64'h0;
     response_word[0] = flit[63:0];
     response_word[1] = flit[127:64];
-    tail_crc = crc32c(response_word, 2);
-    tail_side = rev_b ? tail_crc : 32'h0;
-    tail_either_side = !rev_known;
+    tail_side = crc32c(response_word, 2);
   endfunction
 
   // Close the packet
--- a/tb/ntx_tb.sv
+++ b/tb/ntx_tb.sv
@@ -105,6 +105,8 @@
   bit log_stores;
   logic [7:0] tag;
   logic [31:0] read_value;
+  logic [31:0] last_head_side;
+  logic [31:0] last_tail_side;
 
   task automatic fail(input string text);
     $display("ERROR cycle %0d: %s", cycle, text);
@@ -228,6 +230,7 @@
       window_peak = $countones(valid_history);
     if (mesh_stop.got_head) begin
       tail_is_response = mesh_side[0];
+      last_head_side = mesh_side;
       model.head(mesh_side, mesh_flit);
       if (mesh_side[0]) begin
         sender.response_head();
@@ -238,6 +241,7 @@
       end
     end
     if (mesh_stop.got_tail) begin
+      last_tail_side = mesh_side;
       model.tail(mesh_side, mesh_flit);
       if (tail_is_response) begin
         sender.response_tail();
@@ -443,6 +447,33 @@
     $finish;
   endtask
 
+  // Check the model's CRC-32C against its check value and the interface's examples
+  task automatic check_crc_model();
+    string check_text;
+    logic [31:0] crc;
+    logic [63:0] words [8];
+
+    // Feed the check string byte by byte
+    check_text = "123456789";
+    crc = 32'hFFFF_FFFF;
+    foreach (check_text[i])
+      crc = model.crc32c_byte(crc, check_text[i]);
+    crc = ~crc;
+    $display("CRC-32C of \"%s\" is %h", check_text, crc);
+    if (crc !== 32'hE306_9283)
+      fail($sformatf("model CRC-32C of \"%s\" is %h, expected e3069283", check_text, crc));
+
+    // Compare the word-wise form with the one-word and eight-word examples
+    for (int w = 0; w < 8; w++)
+      words[w] = 64'h0123_4567_89AB_CDEF + w;
+    crc = model.crc32c(words, 1);
+    if (crc !== 32'h65B0_D823)
+      fail($sformatf("model CRC-32C of the one-word example is %h, expected 65b0d823", crc));
+    crc = model.crc32c(words, 8);
+    if (crc !== 32'h860A_6EED)
+      fail($sformatf("model CRC-32C of the eight-word example is %h, expected 860a6eed", crc));
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -1328,6 +1359,94 @@
     expect_register(16'h00C, 32'(6 * CORES * model.slots), "DROP_COUNT");
   endtask
 
+  // Send words 0 to length - 1 in order, then the commit
+  task automatic send_words(input int c, input int s, input logic [63:0] words [8], input int length);
+    for (int w = 0; w < length; w++)
+      cores.push(c, WRITE, s, w, words[w]);
+    cores.push(c, COMMIT, s, length - 1, random64());
+  endtask
+
+  // Compare the last message's tail with a known CRC
+  task automatic expect_tail(input int c, input int length, input logic [31:0] expected);
+    if (last_head_side[0] || last_head_side[4:1] != c || last_head_side[11:8] != length)
+      fail($sformatf("crc: last head sideband %h, expected core %0d with %0d words", last_head_side, c, length));
+    else if (last_tail_side !== expected)
+      fail($sformatf("crc: core %0d, %0d-word message, tail CRC %h, expected %h", c, length, last_tail_side, expected));
+    else
+      $display("crc: core %0d, %0d-word message, tail CRC %h", c, length, last_tail_side);
+  endtask
+
+  task automatic test_crc();
+    int first_tail;
+    int sent;
+    int senders [4];
+    int lengths [4];
+    logic [63:0] words [8];
+    logic [31:0] value;
+    first_tail = model.tails_checked;
+    sent = 0;
+    set_order(4, 100);
+    mesh_stop.loop = 5;
+
+    // Send every length from four cores at once
+    $display("crc: every length on four cores, random words mixed with all-ones and all-zero words");
+    senders = '{0, 5, 10, 15};
+    for (int length = 1; length <= 8; length++) begin
+      foreach (senders[i]) begin
+        for (int w = 0; w < 8; w++)
+          case ((w + i + length) % 4)
+            0: words[w] = '1;
+            1: words[w] = '0;
+            default: words[w] = random64();
+          endcase
+        send_words(senders[i], (length - 1) % model.slots, words, length);
+        sent++;
+      end
+      drain(300, "crc");
+    end
+
+    // Send whole messages of ones and of zeros
+    $display("crc: messages of all-ones and of all-zero words");
+    lengths = '{1, 4, 5, 8};
+    foreach (lengths[i]) begin
+      for (int w = 0; w < 8; w++)
+        words[w] = '1;
+      send_words(7, 0, words, lengths[i]);
+      for (int w = 0; w < 8; w++)
+        words[w] = '0;
+      send_words(12, 0, words, lengths[i]);
+      sent += 2;
+      drain(300, "crc");
+    end
+
+    // Send the two examples and compare their tails with the typed values
+    $display("crc: the interface's examples from core 3");
+    for (int w = 0; w < 8; w++)
+      words[w] = 64'h0123_4567_89AB_CDEF + w;
+    send_words(3, 2, words, 1);
+    sent++;
+    drain(300, "crc");
+    expect_tail(3, 1, 32'h65B0_D823);
+    send_words(3, 4, words, 8);
+    sent++;
+    drain(300, "crc");
+    expect_tail(3, 8, 32'h860A_6EED);
+
+    // Read ID, then write and read back two counters
+    $display("crc: configuration responses");
+    cfg_read(16'h000, value);
+    cfg_write(16'h008, random32());
+    cfg_read(16'h008, value);
+    cfg_write(16'h054, 32'h0000_FFFF);
+    cfg_read(16'h054, value);
+    sent += 5;
+
+    // Count the tails checked
+    $display("crc: %0d tails checked for %0d messages and responses sent", model.tails_checked - first_tail, sent);
+    if (model.tails_checked - first_tail < sent)
+      fail($sformatf("crc: %0d tails checked, %0d sent", model.tails_checked - first_tail, sent));
+  endtask
+
   // Run
 
   initial begin
@@ -1369,13 +1488,16 @@
     sender.seed = random32() | 1;
     cycle_limit = 12000;
     $display("test %s, seed %0d", test_name, seed);
+    check_crc_model();
 
     wait_reset_done();
     step(1);
-    $display("reset done with a clock of %0d ps, reading ID and PARAMS", period_ps);
-    cfg_read(16'h000, read_value);
+    $display("reset done with a clock of %0d ps, reading PARAMS and ID", period_ps);
+
+    // Read PARAMS ahead of ID, so that a block without the CRC fails on its first tail rather than on the ID
     cfg_read(16'h004, read_value);
-    $display("ID %h (rev %s), SLOTS_PER_CORE %0d", model.rev_b ? 32'h4E54_5842 : 32'h4E54_5841, model.rev_b ? "B" : "A", model.slots);
+    cfg_read(16'h000, read_value);
+    $display("ID %h, SLOTS_PER_CORE %0d", read_value, model.slots);
 
     case (test_name)
       "workload": test_workload();
@@ -1387,6 +1509,7 @@
       "credits":  test_credits();
       "free":     test_free();
       "starve":   test_starve();
+      "crc":      test_crc();
       "slots": begin
         test_commit_first();
         test_bank_storm();
