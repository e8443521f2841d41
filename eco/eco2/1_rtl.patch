--- a/rtl/ddm_cfg_cdc.sv
+++ b/rtl/ddm_cfg_cdc.sv
@@ -305,6 +305,33 @@
 
   assign status_fill = ~status_req & ~status_ack_seen;
 
+  // LOSSES SINCE THE LAST FILL
+  // A core reset sets the flag, since it flushes candidates uncounted and can drop a filled snapshot
+  // before the ring copies it.
+  logic loss_event;
+  logic loss_pending;
+  logic snapshot_new_losses;
+
+  assign loss_event = events_q.cand_dropped | events_q.frame_error;
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      loss_pending <= 1'b1;
+    end else if (status_fill) begin
+      loss_pending <= 1'b0;
+    end else if (loss_event) begin
+      loss_pending <= 1'b1;
+    end
+  end
+
+  // Part of the snapshot, without reset like the rest of it. An event in the fill cycle goes into this
+  // snapshot.
+  always_ff @(posedge core_clk) begin
+    if (status_fill) begin
+      snapshot_new_losses <= loss_pending | loss_event;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       status_req <= 1'b0;
@@ -337,7 +364,7 @@
   assign status_hold.results = snapshot.results;
   assign status_hold.dropped = snapshot.dropped;
   assign status_hold.frame_errors = snapshot.frame_errors;
-  assign status_hold.flags = {14'd0, snapshot.enable, snapshot.pattern_refused};
+  assign status_hold.flags = {13'd0, snapshot_new_losses, snapshot.enable, snapshot.pattern_refused};
 
   // STATUS COPY, RING SIDE
   typedef enum logic [2:0] {
--- a/rtl/ddm_ring_node.sv
+++ b/rtl/ddm_ring_node.sv
@@ -14,7 +14,7 @@
   input  logic        commit_start,
   input  logic        commit_active,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  status_t     status_hold,      // flags[15:2] are always 0
+  input  status_t     status_hold,      // flags[15:3] are always 0
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        status_load
 );
@@ -204,6 +204,26 @@
     end
   end
 
+  // NEW LOSSES
+  // Only a FLAGS read with data bit 3 set clears the flag, so that other readers of FLAGS leave it. A
+  // status copy that brings the bit wins over a clear in the same cycle, and a ring reset sets it.
+  logic flags_read;
+  logic losses_cleared;
+  logic new_losses;
+
+  assign flags_read = read_hit & (frame_address == ADDRESS_FLAGS);
+  assign losses_cleared = flags_read & frame_data[3];
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      new_losses <= 1'b1;
+    end else if (status_load && status_hold.flags[2]) begin
+      new_losses <= 1'b1;
+    end else if (losses_cleared) begin
+      new_losses <= 1'b0;
+    end
+  end
+
   // READ DATA
   logic [15:0] read_value;
 
@@ -217,7 +237,7 @@
       ADDRESS_RESULTS:      read_value = status_results;
       ADDRESS_DROPPED:      read_value = status_dropped;
       ADDRESS_FRAME_ERRORS: read_value = status_frame_errors;
-      ADDRESS_FLAGS:        read_value = {13'd0, commit_pending | commit_active, status_flags};
+      ADDRESS_FLAGS:        read_value = {12'd0, new_losses, commit_pending | commit_active, status_flags};
       default:              read_value = '0;
     endcase
     for (int m = 0; m < TX; m++) begin
