--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -56,6 +56,7 @@
   logic read_load_count;
   logic [31:0] count_data;
   logic core_was_reset;
+  logic keep_was_reset;
 
   // Decode the address phase
   assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
@@ -121,12 +122,17 @@
 
   assign clear_request = write_ctrl && ahb_hwdata[2];
 
-  // Keep the sticky core reset flag until a write of 1 clears it
+  // Keep the sticky core reset flag until a write of 1 clears it. A fabric reset returns it to 0
+  // only if CORE_RESET was 0 at each of its edges, so keep_was_reset records a CORE_RESET of 1
+  // since the fabric reset began.
   always_ff @(posedge clk)
-    if (!reset_n)
-      core_was_reset <= 1'b0;
-    else if (core_in_reset)
+    keep_was_reset <= !reset_n && (keep_was_reset || core_in_reset);
+
+  always_ff @(posedge clk)
+    if (core_in_reset)
       core_was_reset <= 1'b1;
+    else if (!reset_n)
+      core_was_reset <= keep_was_reset;
     else if (write_status && ahb_hwdata[1])
       core_was_reset <= 1'b0;
 
--- a/rtl/top/core_control.sv
+++ b/rtl/top/core_control.sv
@@ -7,7 +7,6 @@
   input  logic               reset_sync_n,
   input  logic               scan_mode,
   output logic               core_reset_n,
-  output logic               stretch_n,
 
   input  logic               run,
   input  logic               clear_pending,
@@ -51,6 +50,7 @@
   localparam int FLIGHT_CYCLES = LATENCY + GROUPS;
 
   logic [RESET_STRETCH-1:0] stretch;
+  logic stretch_n;
   logic [4:0] flight_count;
   logic in_flight;
   logic load_idle;
--- a/rtl/top/fabric_core_bridge.sv
+++ b/rtl/top/fabric_core_bridge.sv
@@ -15,7 +15,6 @@
 
   input  logic       core_clk,
   input  logic       core_reset_n,
-  input  logic       stretch_n,
 
   output logic       run,
   output logic       init,
@@ -40,6 +39,11 @@
 
   logic run_synced;
   logic run_armed;
+  logic reset_request_n;
+  logic reset_waiting;
+  logic reset_ack;
+  logic reset_ack_synced;
+  logic reset_seen;
   logic core_reset_synced_n;
 
   // Core side
@@ -53,12 +57,35 @@
     .q   ({init, run_synced})
   );
 
-  // Keep RUN off after a core reset until the fabric has been seen to drop it,
+  // Ask the fabric domain to see each core reset, and take no RUN or CLEAR until it has answered.
+  // The request (reset_request_n low) and its answer form a four-phase handshake: a request is
+  // raised only once the answer to the previous one has dropped, so that an answer always belongs
+  // to the request in flight. It is withdrawn once the core is out of reset and answered, and a
+  // reset while it stands is covered by the same request, which the fabric sees throughout.
+  sync_2ff u_reset_ack_sync (
+    .clk (core_clk),
+    .d   (reset_ack),
+    .q   (reset_ack_synced)
+  );
+
+  always_ff @(posedge core_clk)
+    if (!core_reset_n)
+      reset_waiting <= 1'b1;
+    else if (!reset_request_n && reset_ack_synced)
+      reset_waiting <= 1'b0;
+
+  always_ff @(posedge core_clk)
+    if (reset_ack_synced)
+      reset_request_n <= reset_request_n || core_reset_n;
+    else
+      reset_request_n <= reset_request_n && !reset_waiting;
+
+  // Keep RUN off after a core reset until the fabric has answered and been seen to drop it,
   // because the fabric clears RUN only after it has seen the reset
   always_ff @(posedge core_clk)
     if (!core_reset_n)
       run_armed <= 1'b0;
-    else if (!run_synced)
+    else if (!run_synced && !reset_waiting)
       run_armed <= 1'b1;
 
   assign run = run_synced && run_armed;
@@ -80,7 +107,8 @@
       clear_blocked <= 1'b1;
     end else if (!clear_req_synced) begin
       clear_ack     <= 1'b0;
-      clear_blocked <= 1'b0;
+      if (!reset_waiting)
+        clear_blocked <= 1'b0;
     end
 
   assign clear_pending = clear_req_synced && !clear_blocked;
@@ -105,15 +133,24 @@
 
   // Fabric side
 
-  // See the core reset from the stretch flop, which lasts long enough for a fabric edge to catch it
+  // See the core reset from the core's request, which stands until this domain has answered. The
+  // view and the answer have no fabric reset and follow the request alone, so a fabric reset
+  // neither makes an answer nor repeats one: each request gets one answer.
   sync_2ff u_core_reset_sync (
     .clk (fabric_clk),
-    .d   (stretch_n),
+    .d   (reset_request_n),
     .q   (core_reset_synced_n)
   );
 
   assign core_in_reset = !core_reset_synced_n;
 
+  // Answer a cycle after RUN and the clear handshake have been dropped for the reset, so that the
+  // core sees them dropped before it sees the answer
+  always_ff @(posedge fabric_clk) begin
+    reset_seen <= core_in_reset;
+    reset_ack  <= reset_seen;
+  end
+
   sync_2ff u_clear_ack_sync (
     .clk (fabric_clk),
     .d   (clear_ack),
--- a/rtl/top/streamer.sv
+++ b/rtl/top/streamer.sv
@@ -44,7 +44,6 @@
   // Resets and clocks
   logic reset_sync_n;
   logic core_reset_n;
-  logic stretch_n;
   logic datapath_enable;
   logic datapath_clk;
 
@@ -129,7 +128,6 @@
     .reset_sync_n       (reset_sync_n),
     .scan_mode          (scan_mode),
     .core_reset_n       (core_reset_n),
-    .stretch_n          (stretch_n),
     .run                (run),
     .clear_pending      (clear_pending),
     .clear_issue        (clear_issue),
@@ -395,7 +393,6 @@
     .fabric_status  (fabric_status),
     .core_clk       (core_clk),
     .core_reset_n   (core_reset_n),
-    .stretch_n      (stretch_n),
     .run            (run),
     .init           (init),
     .clear_pending  (clear_pending),
