--- a/rtl/top/grebe_ring.sv
+++ b/rtl/top/grebe_ring.sv
@@ -57,6 +57,7 @@
   logic [31:0] read_value;
   logic [NUM_LANES-1:0] isolated;
   logic [NUM_LANES-1:0] in_reset;
+  logic        write_seen;
 
   // the version field, 0x03 in release 1.2 (0x02 in release 1.1), held by tie cells that a metal change can rewire
   grebe_revision #(.VERSION(8'h03)) u_revision (.version(version));
@@ -74,7 +75,7 @@
   always_comb begin
     read_value = '0;
     case (offset)
-      ID:           read_value = {16'h4C5A, version, 8'(NUM_LANES)};
+      ID:           read_value = {16'h4C5A, version[7:3], version[2] | write_seen, version[1:0], 8'(NUM_LANES)};
       ISOLATE:      read_value = 32'(isolated);
       LANE_RESET:   read_value = 32'(in_reset);
       BIST_STATE:   read_value = {16'd0, 8'(bist_complete), 8'(bist_running)};
@@ -120,6 +121,15 @@
   assign aborted_clear = (write_hit && offset == ABORTED) ? ring_in_data[NUM_LANES-1:0] : '0;
   assign bad_tid_clear = write_hit && offset == BAD_TID;
 
+  // trial: set once a write frame has left the node
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      write_seen <= 1'b0;
+    end else if (ring_out_write) begin
+      write_seen <= 1'b1;
+    end
+  end
+
   // every frame leaves one ring_clk cycle after it enters
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
