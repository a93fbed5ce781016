Rev B1 testbench: 14 mesh credits, PARAMS 0x40E6, full rate at loop 7 and 14 flits in every 15 cycles at loop 8

--- a/tb/ntx_mesh_model.sv
+++ b/tb/ntx_mesh_model.sv
@@ -64,7 +64,7 @@
   function new();
     cycle = 0;
     errors = 0;
-    mesh_credits = 12;
+    mesh_credits = 14;
     seed = 32'h0BAD_F00D;
     loop = 5;
     spread = 0;
--- a/tb/ntx_ref_model.sv
+++ b/tb/ntx_ref_model.sv
@@ -10,6 +10,8 @@
   localparam int COMMITTED = 1;
   localparam int DROPPING = 2;
   localparam int PORT_CREDITS = 4;
+  localparam int MESH_CREDITS = 14;
+  localparam logic [31:0] PARAMS_BASE = 32'((PORT_CREDITS << 12) | (MESH_CREDITS << 4));
   localparam int COMMIT_RETURN = 0;
   localparam int SQUASH_RETURN = 1;
   localparam logic [31:0] ID = 32'h4E54_5842;
@@ -600,8 +602,8 @@
           fail($sformatf("ID reads %h, expected %h", value, ID));
       end
       16'h004: begin
-        if (value[31:4] !== 28'h0000_4_0C || value[3:0] < 6 || value[3:0] > 8)
-          fail($sformatf("PARAMS reads %h, expected 0x40C6 to 0x40C8", value));
+        if (value[31:4] !== PARAMS_BASE[31:4] || value[3:0] < 6 || value[3:0] > 8)
+          fail($sformatf("PARAMS reads %h, expected %h to %h", value, PARAMS_BASE | 32'd6, PARAMS_BASE | 32'd8));
         else if (params_known && value[3:0] != slots)
           fail($sformatf("PARAMS changed to %h", value));
         else if (!params_known) begin
--- a/tb/ntx_tb.sv
+++ b/tb/ntx_tb.sv
@@ -12,7 +12,7 @@
 
   localparam int CORES = 16;
   localparam int PORT_CREDITS = 4;
-  localparam int MESH_CREDITS = 12;
+  localparam int MESH_CREDITS = 14;
   localparam logic [1:0] WRITE = 2'd0;
   localparam logic [1:0] COMMIT = 2'd1;
   localparam logic [1:0] SQUASH = 2'd2;
@@ -96,7 +96,8 @@
   int head_log [$];
   bit log_heads;
   int valid_cycles;
-  logic [12:0] valid_history;
+  int core_heads [CORES];
+  logic [MESH_CREDITS:0] valid_history;
   bit window_watch;
   int window_peak;
   bit idle_watch;
@@ -223,7 +224,7 @@
     if (idle_watch && (core_credit !== 16'h0 || core_free_valid !== 16'h0 || mesh_valid !== 1'b0))
       fail($sformatf("activity on an idle block: credit %h, slot return %h, mesh_valid %b", core_credit, core_free_valid, mesh_valid));
     mesh_stop.sample(mesh_valid, mesh_side);
-    valid_history = {valid_history[11:0], mesh_valid === 1'b1};
+    valid_history = {valid_history[MESH_CREDITS-1:0], mesh_valid === 1'b1};
     if (mesh_valid === 1'b1)
       valid_cycles++;
     if (window_watch && $countones(valid_history) > window_peak)
@@ -236,6 +237,7 @@
         sender.response_head();
       end else begin
         sender.core_head();
+        core_heads[mesh_side[4:1]]++;
         if (log_heads)
           head_log.push_back(cycle);
       end
@@ -1062,41 +1064,79 @@
     step(500);
   endtask
 
+  // Fewest and most messages of any one port since a count was taken
+  task automatic port_share(input int start_heads [CORES], output int least, output int most);
+    least = core_heads[0] - start_heads[0];
+    most = least;
+    for (int c = 1; c < CORES; c++) begin
+      if (core_heads[c] - start_heads[c] < least)
+        least = core_heads[c] - start_heads[c];
+      if (core_heads[c] - start_heads[c] > most)
+        most = core_heads[c] - start_heads[c];
+    end
+  endtask
+
   task automatic test_credits();
+    int full_loop;
+    int short_loop;
+    int window;
+    int span;
     int start;
     int count;
     int worst;
+    int least;
+    int most;
     int released;
-    $display("credits: full rate with loop 5");
-    mesh_stop.loop = 5;
+    int start_heads [CORES];
+
+    // The longest loop the credits cover at full rate, and one cycle more
+    full_loop = MESH_CREDITS - 7;
+    short_loop = full_loop + 1;
+    window = MESH_CREDITS + 1;
+    span = 28 * window;
+
+    $display("credits: full rate with loop %0d, %0d credits", full_loop, MESH_CREDITS);
+    mesh_stop.loop = full_loop;
     mesh_stop.spread = 0;
     set_order(6, 100);
     cores.backlog = 18;
     cores.mode = ntx_core_model::WORKLOAD;
     step(300);
+    start_heads = core_heads;
     count = valid_cycles;
     step(400);
-    $display("credits: loop 5, %0d flits in 400 cycles", valid_cycles - count);
-    if (valid_cycles - count != 400)
-      fail($sformatf("loop 5: %0d flits in 400 cycles, expected one a cycle", valid_cycles - count));
+    count = valid_cycles - count;
+    port_share(start_heads, least, most);
+    $display("credits: loop %0d, %0d flits in 400 cycles, %0.2f cycles a message, %0d to %0d messages a port",
+             full_loop, count, 800.0 / count, least, most);
+    if (count != 400)
+      fail($sformatf("loop %0d: %0d flits in 400 cycles, expected one a cycle", full_loop, count));
+    if (most - least > 1)
+      fail($sformatf("loop %0d: %0d to %0d messages a port, expected all %0d ports busy", full_loop, least, most, CORES));
 
-    $display("credits: loop 6");
-    mesh_stop.loop = 6;
+    $display("credits: loop %0d, one cycle beyond the credits", short_loop);
+    mesh_stop.loop = short_loop;
     step(100);
     window_peak = 0;
+    start_heads = core_heads;
     count = valid_cycles;
     window_watch = 1;
-    step(420);
+    step(span);
     window_watch = 0;
+    count = valid_cycles - count;
     worst = window_peak;
-    $display("credits: loop 6, %0d flits in 420 cycles, at most %0d in 13", valid_cycles - count, worst);
-    if (worst > 12)
-      fail($sformatf("loop 6: %0d flits in 13 cycles, at most 12 expected", worst));
-    if (valid_cycles - count < 384)
-      fail($sformatf("loop 6: %0d flits in 420 cycles, expected 12 in every 13", valid_cycles - count));
+    port_share(start_heads, least, most);
+    $display("credits: loop %0d, %0d flits in %0d cycles, at most %0d in %0d, %0.2f cycles a message, %0d to %0d messages a port",
+             short_loop, count, span, worst, window, 2.0 * span / count, least, most);
+    if (worst > MESH_CREDITS)
+      fail($sformatf("loop %0d: %0d flits in %0d cycles, at most %0d expected", short_loop, worst, window, MESH_CREDITS));
+    if (count < 28 * MESH_CREDITS)
+      fail($sformatf("loop %0d: %0d flits in %0d cycles, expected %0d in every %0d", short_loop, count, span, MESH_CREDITS, window));
+    if (most - least > 1)
+      fail($sformatf("loop %0d: %0d to %0d messages a port, expected all %0d ports busy", short_loop, least, most, CORES));
 
     $display("credits: held and released one at a time");
-    mesh_stop.loop = 5;
+    mesh_stop.loop = full_loop;
     mesh_stop.hold = 1;
     step(60);
     count = mesh_stop.flits;
@@ -1468,12 +1508,14 @@
     log_heads = 0;
     log_stores = 0;
     valid_cycles = 0;
-    valid_history = 13'h0;
+    valid_history = '0;
     window_watch = 0;
     window_peak = 0;
     idle_watch = 0;
-    for (int c = 0; c < CORES; c++)
+    for (int c = 0; c < CORES; c++) begin
       last_store[c] = -1;
+      core_heads[c] = 0;
+    end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -1496,6 +1538,7 @@
 
     // Read PARAMS ahead of ID, so that a block without the CRC fails on its first tail rather than on the ID
     cfg_read(16'h004, read_value);
+    $display("PARAMS %h, MESH_CREDITS %0d", read_value, read_value[11:4]);
     cfg_read(16'h000, read_value);
     $display("ID %h, SLOTS_PER_CORE %0d", read_value, model.slots);
 
