Rev B1: 14 mesh credits, for a mesh stop whose credit loop is 7 cycles

--- a/rtl/mynah_ntx.sv
+++ b/rtl/mynah_ntx.sv
@@ -3,7 +3,7 @@
 module mynah_ntx #(
   parameter int SLOTS_PER_CORE = 6,
   parameter int PORT_CREDITS = 4,
-  parameter int MESH_CREDITS = 12
+  parameter int MESH_CREDITS = 14
 ) (
   input  logic          clk_core,
   input  logic          rst_core_n,
