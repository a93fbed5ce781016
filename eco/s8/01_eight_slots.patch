8-slot derivative: eight slots a core, every row of the 16 SRAMs in use

--- a/rtl/mynah_ntx.sv
+++ b/rtl/mynah_ntx.sv
@@ -1,7 +1,7 @@
 // Mynah-NTX top
 
 module mynah_ntx #(
-  parameter int SLOTS_PER_CORE = 6,
+  parameter int SLOTS_PER_CORE = 8,
   parameter int PORT_CREDITS = 4,
   parameter int MESH_CREDITS = 14
 ) (
