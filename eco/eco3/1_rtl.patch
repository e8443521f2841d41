--- a/rtl/ddm_cube_ingest.sv
+++ b/rtl/ddm_cube_ingest.sv
@@ -14,6 +14,7 @@
 
   // TILE EVENTS
   input  logic             half_available,
+  input  logic             both_available,
   input  logic             alloc_half,
   output logic             beat_seen,
   output logic [5:0]       beat_tile,
@@ -58,43 +59,55 @@
 
   assign cube_tready = ready_q & ~rst;
 
-  // SKID
-  beat_t      skid [2];
-  logic [1:0] skid_count;
-  logic [1:0] skid_count_next;
-  logic       store_pin;
-  logic [1:0] store_place;
-  beat_t      item;
-  logic       item_valid;
-  logic       consume;
-
-  assign item = (skid_count != 2'd0) ? skid[0] : pin_beat;
-  assign item_valid = (skid_count != 2'd0) | pin_valid;
-  assign skid_count_next = skid_count + 2'(pin_valid) - 2'(consume);
-
-  // The pin beat is stored only when it is not consumed straight away.
-  assign store_pin = pin_valid & ~((skid_count == 2'd0) & consume);
-  assign store_place = skid_count - 2'(consume);
+  // PIN BEAT
+  // A first beat is taken at the pins only while a half is left for its tile, so the beat in the pin
+  // register is always consumed in the next cycle and needs no skid.
+  beat_t item;
+  logic  item_valid;
+  logic  consume;
+
+  assign item = pin_beat;
+  assign item_valid = pin_valid;
+
+  // PIN FRAMING
+  // The beat after one with cube_tlast starts a tile, discards included, so the framing at the pins needs
+  // only the last flag of the beat accepted last. A first beat accepted here holds a claim on a half until
+  // its tile start reaches the tile state.
+  logic       accept;
+  logic       next_first;
+  logic [1:0] claims;
+  logic [1:0] free_halves;
+  logic       room;
+  logic       room_after_first;
+  logic       hold_next;
+
+  assign accept = cube_tvalid & cube_tready;
+  assign free_halves = 2'(half_available) + 2'(both_available);
+  assign room = free_halves > claims;
+  assign room_after_first = 3'(free_halves) > 3'(claims) + 3'(next_first);
 
   always_ff @(posedge clk) begin
-    if (consume && skid_count == 2'd2) begin
-      skid[0] <= skid[1];
-    end else if (store_pin && store_place == 2'd0) begin
-      skid[0] <= pin_beat;
-    end
-    if (store_pin && store_place == 2'd1) begin
-      skid[1] <= pin_beat;
+    if (rst) begin
+      next_first <= 1'b0;
+      claims <= 2'd0;
+    end else begin
+      if (accept) begin
+        next_first <= cube_tlast;
+      end
+      claims <= claims + 2'(accept & next_first) - 2'(tile_start);
     end
   end
 
-  // The ready counts a beat in flight whenever it was high, so it never depends on cube_tvalid.
+  // The stream is held before a first beat while no half is left for its tile, so that a source which
+  // sends a tile's candidates once its first beat is taken never waits on a tile without a half. The hold
+  // follows the beats taken, so here the ready depends on cube_tvalid and cube_tlast.
+  assign hold_next = accept ? (cube_tlast & ~room_after_first) : (next_first & ~room);
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      skid_count <= 2'd0;
       ready_q <= 1'b0;
     end else begin
-      skid_count <= skid_count_next;
-      ready_q <= (3'(skid_count_next) + 3'(ready_q)) <= 3'd1;
+      ready_q <= ~hold_next;
     end
   end
 
@@ -172,6 +185,8 @@
   end
 
   // CHECKS
-  assert property (@(posedge clk) disable iff (rst) !(store_pin && store_place == 2'd2));
+  assert property (@(posedge clk) disable iff (rst) accept && next_first |-> room);
+  assert property (@(posedge clk) disable iff (rst) pin_valid |-> consume);
+  assert property (@(posedge clk) disable iff (rst) next_first == first_beat || item_valid);
 
 endmodule
--- a/rtl/ddm_demux.sv
+++ b/rtl/ddm_demux.sv
@@ -82,6 +82,7 @@
 
   // FRONT
   logic                       tile_half_available;
+  logic                       tile_both_available;
   logic                       tile_alloc_half;
   logic                       beat_seen;
   logic [5:0]                 beat_tile;
@@ -120,6 +121,7 @@
     .cube_tlast    (cube_tlast),
     .cube_tready   (cube_tready),
     .half_available(tile_half_available),
+    .both_available(tile_both_available),
     .alloc_half    (tile_alloc_half),
     .beat_seen     (beat_seen),
     .beat_tile     (beat_tile),
@@ -138,6 +140,7 @@
     .clk           (core_clk),
     .rst           (core_rst),
     .half_available(tile_half_available),
+    .both_available(tile_both_available),
     .alloc_half    (tile_alloc_half),
     .beat_seen     (beat_seen),
     .beat_tile     (beat_tile),
--- a/rtl/ddm_tile_ctrl.sv
+++ b/rtl/ddm_tile_ctrl.sv
@@ -5,6 +5,7 @@
 
   // INGEST
   output logic       half_available,
+  output logic       both_available,
   output logic       alloc_half,
   input  logic       beat_seen,
   input  logic [5:0] beat_tile,
@@ -76,9 +77,11 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       half_available <= 1'b1;
+      both_available <= 1'b1;
       alloc_half <= 1'b0;
     end else begin
       half_available <= (state_next[0] == FREE) | (state_next[1] == FREE);
+      both_available <= (state_next[0] == FREE) & (state_next[1] == FREE);
       alloc_half <= (state_next[0] != FREE);
     end
   end
