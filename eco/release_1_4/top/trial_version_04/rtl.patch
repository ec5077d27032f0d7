--- a/rtl/top/grebe_ring.sv
+++ b/rtl/top/grebe_ring.sv
@@ -59,7 +59,7 @@
   logic [NUM_LANES-1:0] in_reset;
 
   // the version field, 0x03 in release 1.2 (0x02 in release 1.1), held by tie cells that a metal change can rewire
-  grebe_revision #(.VERSION(8'h03)) u_revision (.version(version));
+  grebe_revision #(.VERSION(8'h04)) u_revision (.version(version));
 
   // frames for this node
   assign offset = ring_in_addr[7:0];
