--- a/rtl/ddm_cfg_cdc.sv
+++ b/rtl/ddm_cfg_cdc.sv
@@ -241,6 +241,8 @@
   end
 
   // COUNTERS
+  // The loss counters hold at 0xFFFF so that a rare reader never sees a small count
+  // after many losses. COMMITS and RESULTS wrap, since software takes differences.
   event_t      events_q;
   logic [15:0] commits;
   logic [15:0] results;
@@ -274,7 +276,7 @@
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       dropped <= '0;
-    end else if (events_q.cand_dropped) begin
+    end else if (events_q.cand_dropped && dropped != 16'hFFFF) begin
       dropped <= dropped + 16'd1;
     end
   end
@@ -282,7 +284,7 @@
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       frame_errors <= '0;
-    end else if (events_q.frame_error) begin
+    end else if (events_q.frame_error && frame_errors != 16'hFFFF) begin
       frame_errors <= frame_errors + 16'd1;
     end
   end
