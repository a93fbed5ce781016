Grade: the CRC step by word count, with no undo of zero words

--- a/rtl/ntx_crc.sv
+++ b/rtl/ntx_crc.sv
@@ -12,48 +12,49 @@
 
   localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;
 
-  typedef logic [31:0][287:0] step_matrix_t;
-  typedef logic [31:0][31:0]  undo_matrix_t;
+  typedef logic [31:0][255:0] data_matrix_t;
+  typedef logic [31:0][31:0]  start_matrix_t;
 
-  // Shift the register through the 256 flit bits, bit 0 first. Each row masks {flit, state}.
-  function automatic step_matrix_t step_matrix();
-    step_matrix_t state;
-    logic [287:0] feedback;
-    for (int index = 0; index < 32; index++) begin
-      state[index] = 288'(1) << index;
-    end
-    for (int data = 0; data < 256; data++) begin
-      feedback = state[0] ^ (288'(1) << (32 + data));
+  // Shift a zero register through the first 64 x words flit bits, bit 0 first. Each row masks the flit.
+  function automatic data_matrix_t data_matrix(input int words);
+    data_matrix_t state;
+    logic [255:0] feedback;
+    state = '0;
+    for (int data = 0; data < 64 * words; data++) begin
+      feedback = state[0] ^ (256'(1) << data);
       for (int index = 0; index < 31; index++) begin
-        state[index] = state[index + 1] ^ ({288{POLYNOMIAL[index]}} & feedback);
+        state[index] = state[index + 1] ^ ({256{POLYNOMIAL[index]}} & feedback);
       end
-      state[31] = {288{POLYNOMIAL[31]}} & feedback;
+      state[31] = {256{POLYNOMIAL[31]}} & feedback;
     end
     return state;
   endfunction
 
-  // Undo the shift by 64 zero bits per word. POLYNOMIAL[31] is set, so bit 31 after a
-  // shift is the bit 0 that left.
-  function automatic undo_matrix_t undo_matrix(input int words);
-    undo_matrix_t state;
-    undo_matrix_t shifted;
+  // Shift the start value through 64 x words zero bits. Each row masks the start value.
+  function automatic start_matrix_t start_matrix(input int words);
+    start_matrix_t state;
+    logic [31:0] feedback;
     for (int index = 0; index < 32; index++) begin
       state[index] = 32'(1) << index;
     end
     for (int step = 0; step < 64 * words; step++) begin
-      shifted = state;
-      state[0] = shifted[31];
+      feedback = state[0];
       for (int index = 0; index < 31; index++) begin
-        state[index + 1] = shifted[index] ^ ({32{POLYNOMIAL[index]}} & shifted[31]);
+        state[index] = state[index + 1] ^ ({32{POLYNOMIAL[index]}} & feedback);
       end
+      state[31] = {32{POLYNOMIAL[31]}} & feedback;
     end
     return state;
   endfunction
 
-  localparam step_matrix_t STEP = step_matrix();
-  localparam undo_matrix_t UNDO_ONE = undo_matrix(1);
-  localparam undo_matrix_t UNDO_TWO = undo_matrix(2);
-  localparam undo_matrix_t UNDO_THREE = undo_matrix(3);
+  localparam data_matrix_t DATA_ONE = data_matrix(1);
+  localparam data_matrix_t DATA_TWO = data_matrix(2);
+  localparam data_matrix_t DATA_THREE = data_matrix(3);
+  localparam data_matrix_t DATA_FOUR = data_matrix(4);
+  localparam start_matrix_t START_ONE = start_matrix(1);
+  localparam start_matrix_t START_TWO = start_matrix(2);
+  localparam start_matrix_t START_THREE = start_matrix(3);
+  localparam start_matrix_t START_FOUR = start_matrix(4);
 
   // Partial CRC register
   logic [31:0] partial;
@@ -66,25 +67,28 @@
   assign start = head ? 32'hFFFF_FFFF : partial;
   assign words = head ? ((length > 4'd4) ? 3'd4 : length[2:0]) : tail_words;
 
-  // Run the whole flit
-  logic [31:0] stepped;
-
-  always_comb begin
-    for (int index = 0; index < 32; index++) begin
-      stepped[index] = ^(STEP[index] & {flit, start});
-    end
-  end
-
-  // Take back the zero words
-  logic [31:0] less_one;
-  logic [31:0] less_two;
-  logic [31:0] less_three;
+  // Run the message words of the flit for each word count, the flit and the start value apart. The word
+  // count selects only the 32-bit results, so that it stays off the flit's XOR trees. Words at or beyond
+  // the count are never read.
+  logic [31:0] data_one;
+  logic [31:0] data_two;
+  logic [31:0] data_three;
+  logic [31:0] data_four;
+  logic [31:0] start_one;
+  logic [31:0] start_two;
+  logic [31:0] start_three;
+  logic [31:0] start_four;
 
   always_comb begin
     for (int index = 0; index < 32; index++) begin
-      less_one[index] = ^(UNDO_ONE[index] & stepped);
-      less_two[index] = ^(UNDO_TWO[index] & stepped);
-      less_three[index] = ^(UNDO_THREE[index] & stepped);
+      data_one[index] = ^(DATA_ONE[index] & flit);
+      data_two[index] = ^(DATA_TWO[index] & flit);
+      data_three[index] = ^(DATA_THREE[index] & flit);
+      data_four[index] = ^(DATA_FOUR[index] & flit);
+      start_one[index] = ^(START_ONE[index] & start);
+      start_two[index] = ^(START_TWO[index] & start);
+      start_three[index] = ^(START_THREE[index] & start);
+      start_four[index] = ^(START_FOUR[index] & start);
     end
   end
 
@@ -93,10 +97,10 @@
 
   always_comb begin
     case (words)
-      3'd4: remainder = stepped;
-      3'd3: remainder = less_one;
-      3'd2: remainder = less_two;
-      3'd1: remainder = less_three;
+      3'd4: remainder = data_four ^ start_four;
+      3'd3: remainder = data_three ^ start_three;
+      3'd2: remainder = data_two ^ start_two;
+      3'd1: remainder = data_one ^ start_one;
       default: remainder = start;
     endcase
   end
