--- a/tb/ddm_demux_tb.sv
+++ b/tb/ddm_demux_tb.sv
@@ -14,6 +14,7 @@
   localparam int RELEASE = 2;
   localparam int LOST = 3;
   localparam int WAIT_IDLE = 1;
+  localparam int AHEAD = 2;
 
   // REGISTER MAP
   localparam logic [6:0] NODE = 7'h10;
@@ -31,7 +32,6 @@
   localparam logic [15:0] ID_VALUE = 16'hDD00 | 16'(ddm_pkg::ENGINES);
 
   localparam real RESET_NS = 40.0;          // minimum length of either reset
-  localparam int SKID_BEATS = 3;            // cube pin register and its two-entry skid
   localparam real RING_PERIOD_NS = 10.0;
 
   // PORTS
@@ -197,9 +197,9 @@
   int overlay_count;
   int config_count;
 
-  task automatic load_cases();
+  task automatic load_cases(input string name);
     string folder;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"tests/cases/", name, "/"};
     foreach (tile_mem[i]) tile_mem[i] = '1;
     foreach (cand_mem[i]) cand_mem[i] = '1;
     foreach (overlay_mem[i]) overlay_mem[i] = '1;
@@ -221,11 +221,11 @@
     config_count = 0;
     while (config_count < MAX_CONFIGS && config_mem[config_count] !== '1) config_count++;
     if (tile_count == 0 || config_count == 0) begin
-      fail($sformatf("no case data for test %s in %s", test_name, folder));
+      fail($sformatf("no case data for test %s in %s", name, folder));
       finish_test();
     end
     $display("case %s: %0d tiles, %0d candidates, %0d overlay beats, %0d configurations",
-             test_name, tile_count, cand_count, overlay_count, config_count);
+             name, tile_count, cand_count, overlay_count, config_count);
   endtask
 
   // tile descriptor fields
@@ -237,6 +237,7 @@
     return tile_mem[t][72 + 4 * bank +: 4];
   endfunction
   function automatic bit          tile_frame_error(input int t); return tile_mem[t][104];  endfunction
+  function automatic bit          tile_gaps(input int t);      return tile_mem[t][105];    endfunction
   function automatic int          tile_barrier(input int t);   return int'(tile_mem[t][119:112]); endfunction
   function automatic int          tile_event(input int t);     return int'(tile_mem[t][143:128]); endfunction
 
@@ -318,7 +319,8 @@
         while (barrier < tile_barrier(t)) core_align();
       end
       for (int n = 0; n < tile_beats(t); n++) begin
-        while (cube_gap_percent > 0 && random_below(100) < cube_gap_percent) begin
+        while ((cube_gap_percent > 0 && random_below(100) < cube_gap_percent) ||
+               (tile_gaps(t) && n > 0 && random_below(4) == 0)) begin
           cube_tvalid = 1'b0;
           core_align();
         end
@@ -383,6 +385,42 @@
     cand_done = 1;
   endtask
 
+  // A candidate flagged AHEAD may pass earlier ones that are not yet due, as a source
+  // does that sends a tile's candidates as soon as it sees the first beat taken.
+  task automatic cand_driver_ahead();
+    bit sent [MAX_CANDIDATES];
+    longint due [MAX_CANDIDATES];
+    int pick;
+    bit behind;
+    foreach (due[i]) due[i] = -1;
+    core_align();
+    while (cand_next < cand_count) begin
+      pick = -1;
+      behind = 0;
+      for (int i = cand_next; i < cand_count; i++) begin
+        if (sent[i]) continue;
+        if (due[i] < 0 && !cand_blocked(i)) due[i] = core_cycle + cand_delay(i);
+        if (pick < 0 && due[i] >= 0 && core_cycle >= due[i] && (!behind || (cand_flags(i) & AHEAD) != 0)) pick = i;
+        behind = 1;
+      end
+      if (pick < 0) begin
+        cand_valid = 1'b0;
+        core_align();
+        continue;
+      end
+      cand_valid = 1'b1;
+      cand_data = cand_word(pick);
+      cand_presented = pick;
+      do @(posedge core_clk); while (!cand_ready);
+      candidate_accepted(pick);
+      sent[pick] = 1;
+      while (cand_next < cand_count && sent[cand_next]) cand_next++;
+      drive_skew();
+    end
+    cand_valid = 1'b0;
+    cand_done = 1;
+  endtask
+
   // SCOREBOARD
   int outstanding [$];                      // accepted candidates that owe a packet
   int core_resets = 0;
@@ -625,6 +663,118 @@
     if (started && ring_rst_n && $realtime != ring_edge_time) fail("ring_out_valid changed between ring_clk edges");
   end
 
+  // HALF MONITOR
+  // The first-beat stages of the tiles run follow the halves at the ports. A tile
+  // holds a half from its first beat until it is dropped or until a release word or
+  // last candidate for it is taken, the earliest that the half can be free, so no
+  // first beat may be taken while two tiles hold halves.
+  typedef struct packed {
+    logic [5:0] number;
+    logic       full;
+    logic       freed;                      // freeing word taken while the tile filled
+  } held_t;
+
+  localparam int STALL_LIMIT = 1000;        // a beat with room for it waits a few cycles at most
+
+  bit     half_watch = 0;
+  held_t  held [$];                         // tiles that hold a half, in fill order
+  bit     watch_discard = 1;
+  int     watch_beats = 0;                  // beats taken of the tile in progress
+  int     hold_cycles = 0;                  // cycles a first beat waited with both halves held
+  int     stall_cycles = 0;                 // cycles a beat waited with room for it
+  int     holds_seen = 0;
+  longint freed_cycle = -1;
+
+  function automatic string held_numbers();
+    string text;
+    text = "";
+    foreach (held[k]) text = $sformatf("%s%s%0d", text, k == 0 ? "" : " and ", held[k].number);
+    return text;
+  endfunction
+
+  function automatic void watch_candidate(input logic [31:0] word);
+    if (!word[8] && !word[9]) return;
+    for (int k = 0; k < held.size(); k++) begin
+      if (held[k].number == word[15:10]) begin
+        if (held[k].full) begin
+          held.delete(k);
+          freed_cycle = core_cycle;
+        end else begin
+          held[k].freed = 1'b1;
+        end
+        return;
+      end
+    end
+  endfunction
+
+  function automatic void watch_beat(input logic [5:0] number, input logic last);
+    if (watch_discard) begin
+      watch_discard = !last;
+      return;
+    end
+
+    // first beat
+    if (watch_beats == 0) begin
+      if (held.size() >= 2) begin
+        fail($sformatf("first beat of tile %0d taken while both halves hold tiles (%s)", number, held_numbers()));
+      end else if (hold_cycles > 0) begin
+        $display("tile %0d held %0d cycles with both halves full, first beat taken %0d cycles after the word that freed a half",
+                 number, hold_cycles, core_cycle - freed_cycle);
+        holds_seen++;
+      end
+      hold_cycles = 0;
+      held.push_back('{number: number, full: 1'b0, freed: 1'b0});
+    end
+
+    // end of the tile
+    watch_beats++;
+    if (watch_beats == 2048 && last) begin
+      if (held[$].freed) begin
+        held.delete(held.size() - 1);
+        freed_cycle = core_cycle;
+      end else begin
+        held[$].full = 1'b1;
+      end
+    end else if (watch_beats == 2048 || last) begin
+      held.delete(held.size() - 1);
+      watch_discard = !last;
+    end
+    if (watch_beats == 2048 || last) watch_beats = 0;
+  endfunction
+
+  function automatic string stall_place();
+    if (watch_discard) return "while beats are discarded";
+    if (watch_beats > 0) return $sformatf("at beat %0d of tile %0d", watch_beats, cube_tuser);
+    return $sformatf("at the first beat of tile %0d with a half free (held: %s)", cube_tuser,
+                     held.size() == 0 ? "none" : held_numbers());
+  endfunction
+
+  // A beat and a freeing word taken in one cycle count as the beat first.
+  always @(posedge core_clk) begin
+    if (half_watch && core_rst_n) begin
+      if (cube_tvalid && !cube_tready && (watch_discard || watch_beats > 0 || held.size() < 2)) begin
+        stall_cycles++;
+        if (stall_cycles == STALL_LIMIT) fail($sformatf("cube stream held %0d cycles %s", STALL_LIMIT, stall_place()));
+      end else begin
+        stall_cycles = 0;
+      end
+      if (cube_tvalid && cube_tready) begin
+        watch_beat(cube_tuser, cube_tlast);
+      end else if (cube_tvalid && !watch_discard && watch_beats == 0 && held.size() >= 2) begin
+        hold_cycles++;
+      end
+      if (cand_valid && cand_ready) watch_candidate(cand_data);
+    end
+  end
+
+  always @(negedge core_rst_n) begin
+    held.delete();
+    watch_discard = 1;
+    watch_beats = 0;
+    hold_cycles = 0;
+    stall_cycles = 0;
+  end
+
   // RING MONITOR
   // A frame sampled on ring_in at one edge must leave on ring_out by the next.
   // Frames sampled in reset or on the first two edges after ring_rst_n rises are
@@ -927,7 +1077,7 @@
       tile_first_reset[t] = 0;
     end
     foreach (accept_cycle[i]) accept_cycle[i] = -1;
-    if (cases) load_cases();
+    if (cases) load_cases(test_name);
 
     // The resets start before the first core edge, so that no assertion samples
     // the design before its reset.
@@ -1028,7 +1178,7 @@
   task automatic test_tiles();
     int release_word;
     int release_tile;
-    watchdog(150);
+    watchdog(450);
     power_up();
     start_traffic();
     release_word = int'(params[0]);
@@ -1054,12 +1204,14 @@
           if (cand_word(i)[15:10] == 6'd62 && cand_word(i)[8]) begin
             $display("beats of tile 0 taken before the release of tile 62: %0d",
                      accept_progress[i] >= 4096 * t ? accept_progress[i] - 4096 * t + 1 : 0);
-            if (accept_progress[i] >= 4096 * t + SKID_BEATS) fail("a tile started while both halves were full");
+            if (accept_progress[i] >= 4096 * t) fail("a tile started while both halves were full");
           end
         end
       end
     end
     check_counters("tiles");
+
+    first_beat_stages();
   endtask
 
   task automatic test_numeric();
@@ -2202,6 +2354,90 @@
     cand_done = 1;
   endtask
 
+  // FIRST BEATS
+  // The tiles run ends with these stages, on the first_beat cases. The cube source
+  // offers every tile at full rate. While both halves are full the first beat of the
+  // next tile must wait for a release word, and a candidate sent in the cycle after a
+  // tile's first beat is taken must give its result, whether the tile's number follows
+  // the newest or reuses one that is gone.
+  localparam int HELD_TILES = 4;            // tiles held with both halves full and then taken
+
+  // The drivers start over on the new cases once a core reset has cleared the design.
+  task automatic restart_cases(input string name);
+    foreach (tile_first_cycle[t]) begin
+      tile_first_cycle[t] = -1;
+      tile_first_reset[t] = 0;
+    end
+    foreach (accept_cycle[i]) accept_cycle[i] = -1;
+    cube_tile = 0;
+    cube_progress = -1;
+    cube_done = 0;
+    overlay_next = 0;
+    cand_next = 0;
+    cand_presented = -1;
+    cand_done = 0;
+    barrier = 0;
+    load_cases(name);
+  endtask
+
+  task automatic first_beat_stages();
+    int reset_tile;
+    int hold;
+    int source;
+    int gap;
+    realtime deadline;
+    pulse_after_edge(1, 0);
+    restart_cases("first_beat");
+    reset_tile = int'(params[0]);
+    hold = int'(params[1]);
+    half_watch = 1;
+    commit_config(0, 1, "commit for the first-beat stages");
+    barrier = 1;
+    fork
+      cube_driver();
+      cand_driver_ahead();
+    join_none
+
+    // NEXT TILE IN SEQUENCE
+    wait_stage_idle(1, 40000.0, "next tile in sequence");
+    check_counters("next tile in sequence");
+    pulse_after_edge(1, 0);
+    commit_config(0, 1, "commit after the first core reset");
+    barrier = 2;
+
+    // REUSED NUMBER, MISSING CUBE_TLAST, CORE RESET WHILE HELD
+    wait_stage_idle(2, 60000.0, "reused number");
+    deadline = $realtime + 20000.0;
+    while (!(cube_tile == reset_tile && hold_cycles >= hold) && $realtime < deadline) @(posedge core_clk);
+    if (cube_tile != reset_tile || hold_cycles < hold) begin
+      fail($sformatf("tile %0d not held %0d cycles with both halves full before the core reset",
+                     tile_tuser(reset_tile), hold));
+    end
+    check_counters("reused number");
+    $display("core reset at cycle %0d with tile %0d held %0d cycles", core_cycle, tile_tuser(reset_tile),
+             hold_cycles);
+    pulse_after_edge(1, 0);
+    commit_config(0, 1, "commit after the second core reset");
+    barrier = 3;
+
+    // EARLY TILES AFTER THE DISCARD
+    wait_all_done(60000.0);
+    check_counters("early tiles");
+
+    // The run only tests the rule when the candidates follow their first beat at once.
+    for (int i = 0; i < cand_count; i++) begin
+      source = cand_source(i);
+      if (source < 0 || cand_gate(i) != 4096 * source || accept_cycle[i] < 0) continue;
+      gap = int'(accept_cycle[i] - tile_first_cycle[source]);
+      $display("candidate %08h for tile %0d taken %0d cycles after the tile's first beat", cand_word(i),
+               tile_tuser(source), gap);
+      if (gap != 1) fail($sformatf("candidate %08h not taken in the cycle after its tile's first beat", cand_word(i)));
+    end
+    if (holds_seen != HELD_TILES) begin
+      fail($sformatf("%0d tiles held with both halves full and then taken, expected %0d", holds_seen, HELD_TILES));
+    end
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
