Rev B: CRC-32C of each message into the tail sideband, and the rev B ID

--- a/rtl/ntx_config.sv
+++ b/rtl/ntx_config.sv
@@ -27,7 +27,7 @@
   input  logic [15:0] error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E54_5841;
+  localparam logic [31:0] ID_VALUE = 32'h4E54_5842;
   localparam logic [31:0] PARAMS_VALUE = {16'd0, 4'(PORT_CREDITS), 8'(MESH_CREDITS), 4'(SLOTS_PER_CORE)};
 
   localparam logic [1:0] OP_READ = 2'd0;
--- a/rtl/ntx_crc.sv
+++ b/rtl/ntx_crc.sv
@@ -0,0 +1,124 @@
+// Tail CRC-32C step
+
+module ntx_crc (
+  input  logic         clock,
+  input  logic         scan_en,
+  input  logic         valid,
+  input  logic         head,
+  input  logic [3:0]   length,
+  input  logic [255:0] flit,
+  output logic [31:0]  crc
+);
+
+  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;
+
+  typedef logic [31:0][287:0] step_matrix_t;
+  typedef logic [31:0][31:0]  undo_matrix_t;
+
+  // Shift the register through the 256 flit bits, bit 0 first. Each row masks {flit, state}.
+  function automatic step_matrix_t step_matrix();
+    step_matrix_t state;
+    logic [287:0] feedback;
+    for (int index = 0; index < 32; index++) begin
+      state[index] = 288'(1) << index;
+    end
+    for (int data = 0; data < 256; data++) begin
+      feedback = state[0] ^ (288'(1) << (32 + data));
+      for (int index = 0; index < 31; index++) begin
+        state[index] = state[index + 1] ^ ({288{POLYNOMIAL[index]}} & feedback);
+      end
+      state[31] = {288{POLYNOMIAL[31]}} & feedback;
+    end
+    return state;
+  endfunction
+
+  // Undo the shift by 64 zero bits per word. POLYNOMIAL[31] is set, so bit 31 after a
+  // shift is the bit 0 that left.
+  function automatic undo_matrix_t undo_matrix(input int words);
+    undo_matrix_t state;
+    undo_matrix_t shifted;
+    for (int index = 0; index < 32; index++) begin
+      state[index] = 32'(1) << index;
+    end
+    for (int step = 0; step < 64 * words; step++) begin
+      shifted = state;
+      state[0] = shifted[31];
+      for (int index = 0; index < 31; index++) begin
+        state[index + 1] = shifted[index] ^ ({32{POLYNOMIAL[index]}} & shifted[31]);
+      end
+    end
+    return state;
+  endfunction
+
+  localparam step_matrix_t STEP = step_matrix();
+  localparam undo_matrix_t UNDO_ONE = undo_matrix(1);
+  localparam undo_matrix_t UNDO_TWO = undo_matrix(2);
+  localparam undo_matrix_t UNDO_THREE = undo_matrix(3);
+
+  // Partial CRC register
+  logic [31:0] partial;
+  logic [2:0]  tail_words;
+
+  // Start a head from all ones and a tail from its head
+  logic [31:0] start;
+  logic [2:0]  words;
+
+  assign start = head ? 32'hFFFF_FFFF : partial;
+  assign words = head ? ((length > 4'd4) ? 3'd4 : length[2:0]) : tail_words;
+
+  // Run the whole flit
+  logic [31:0] stepped;
+
+  always_comb begin
+    for (int index = 0; index < 32; index++) begin
+      stepped[index] = ^(STEP[index] & {flit, start});
+    end
+  end
+
+  // Take back the zero words
+  logic [31:0] less_one;
+  logic [31:0] less_two;
+  logic [31:0] less_three;
+
+  always_comb begin
+    for (int index = 0; index < 32; index++) begin
+      less_one[index] = ^(UNDO_ONE[index] & stepped);
+      less_two[index] = ^(UNDO_TWO[index] & stepped);
+      less_three[index] = ^(UNDO_THREE[index] & stepped);
+    end
+  end
+
+  // Select by message words in the flit
+  logic [31:0] remainder;
+
+  always_comb begin
+    case (words)
+      3'd4: remainder = stepped;
+      3'd3: remainder = less_one;
+      3'd2: remainder = less_two;
+      3'd1: remainder = less_three;
+      default: remainder = start;
+    endcase
+  end
+
+  assign crc = ~remainder;
+
+  // Load the head's remainder and tail word count
+  logic load;
+  logic partial_clock;
+
+  assign load = valid & head;
+
+  ntx_clock_gate partial_gate (
+    .clock       (clock),
+    .enable      (load),
+    .test_enable (scan_en),
+    .gated_clock (partial_clock)
+  );
+
+  always_ff @(posedge partial_clock) begin
+    partial <= remainder;
+    tail_words <= (length > 4'd4) ? 3'(length - 4'd4) : 3'd0;
+  end
+
+endmodule
--- a/rtl/ntx_egress.sv
+++ b/rtl/ntx_egress.sv
@@ -286,6 +286,19 @@
     flit_side <= data_side;
   end
 
+  // CRC of the message words
+  logic [31:0] tail_crc;
+
+  ntx_crc crc_step (
+    .clock   (clock),
+    .scan_en (scan_en),
+    .valid   (flit_valid),
+    .head    (flit_head),
+    .length  (flit_side[11:8]),
+    .flit    (flit_data),
+    .crc     (tail_crc)
+  );
+
   // Output register
   logic output_clock;
 
@@ -310,7 +323,7 @@
 
   always_ff @(posedge output_clock) begin
     mesh_flit <= flit_data;
-    mesh_side <= flit_side;
+    mesh_side <= flit_head ? flit_side : tail_crc;
   end
 
 endmodule
