--- a/rtl/top/fabric_core_bridge.sv
+++ b/rtl/top/fabric_core_bridge.sv
@@ -98,7 +98,10 @@
     else
       snapshot_ack <= snapshot_req_synced;
 
-  assign snapshot_take = snapshot_req_synced && !snapshot_ack;
+  // Take no snapshot in reset: the reset clears the acknowledge while the request may still be
+  // high, and a snapshot taken then would replace the one that the fabric is about to read with
+  // the cleared counters.
+  assign snapshot_take = snapshot_req_synced && !snapshot_ack && core_reset_n;
 
   // Fabric side
 
