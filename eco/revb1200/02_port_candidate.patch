Grade: the port's pins no longer reach the candidate register; the input register holds the decoded store and serves as the candidate

--- a/rtl/ntx_port.sv
+++ b/rtl/ntx_port.sv
@@ -76,12 +76,10 @@
     return result;
   endfunction
 
-  // Input register
+  // Input register, with the bank and static error decoded at the pins
   logic        pin_reset;
   logic        input_valid;
-  logic [1:0]  input_op;
-  logic [2:0]  input_slot;
-  logic [2:0]  input_word;
+  store_t      input_store;
   logic [63:0] input_data;
 
   // Drop stores offered in the last reset cycle, which the next edge would otherwise capture
@@ -98,16 +96,10 @@
   end
 
   always_ff @(posedge clock) begin
-    input_op <= core_op;
-    input_slot <= core_slot;
-    input_word <= core_word;
+    input_store <= decode(core_op, core_slot, core_word);
     input_data <= core_data;
   end
 
-  store_t input_store;
-
-  assign input_store = decode(input_op, input_slot, input_word);
-
   // Store FIFO
   store_t      entry_store [ENTRIES];
   logic [63:0] entry_data  [ENTRIES];
@@ -151,13 +143,17 @@
 
   // Next operation in port order. It is the FIFO entry at the issue pointer when that entry
   // waits (queued_valid), else the input register. The candidate register holds a copy of
-  // it, so that the tracker's checks start from flip-flops.
+  // the waiting entry, so that the tracker's checks start from flip-flops. The pins never
+  // reach the candidate register, because the hold delay that they need at its inputs would
+  // also slow the retry and issue paths into it.
   logic       queued_valid;
   store_t     candidate;
+  store_t     waiting_candidate;
   logic       bypass_candidate;
   logic       candidate_valid;
   logic       candidate_at_head;
 
+  assign candidate = queued_valid ? waiting_candidate : input_store;
   assign bypass_candidate = ~queued_valid & input_valid;
   assign candidate_valid = queued_valid | input_valid;
   assign candidate_at_head = queued_valid & (issue == head);
@@ -330,20 +326,14 @@
   assign queued_valid_held = occupied_next[issue] & ~selected_held[issue];
   assign queued_valid_taken = occupied_next[issue_step] & ~selected_taken[issue_step];
 
-  // Pick the next candidate with the retry last: the entry that the pointer will name, the
-  // input register when that entry is written now, or else the pins, which the input
-  // register takes at the same edge
-  store_t pin_candidate;
+  // Pick the next waiting entry with the retry last: the entry that the pointer will name, or
+  // the input register when that entry is written now. Where no entry will wait, the input
+  // register takes the pins at the same edge and serves as the candidate.
   store_t held_candidate;
   store_t taken_candidate;
-  store_t staying_candidate;
-  store_t moving_candidate;
 
-  assign pin_candidate = decode(core_op, core_slot, core_word);
   assign held_candidate = (input_valid && tail == issue) ? input_store : candidate;
   assign taken_candidate = (input_valid && tail == issue_step) ? input_store : entry_store[issue_step];
-  assign staying_candidate = queued_valid_held ? held_candidate : pin_candidate;
-  assign moving_candidate = queued_valid_taken ? taken_candidate : pin_candidate;
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -356,12 +346,10 @@
   end
 
   always_ff @(posedge clock) begin
-    if (reset) begin
-      candidate <= pin_candidate;
-    end else if (retry || !issue_ready) begin
-      candidate <= staying_candidate;
+    if (retry || !issue_ready) begin
+      waiting_candidate <= held_candidate;
     end else begin
-      candidate <= moving_candidate;
+      waiting_candidate <= taken_candidate;
     end
   end
 
