--- a/tb/ddm_demux_tb.sv
+++ b/tb/ddm_demux_tb.sv
@@ -398,6 +398,13 @@
   int latency_worst = 0;
   int latency_best = 1 << 30;
 
+  // The wrap run loads no case data. Each of its packets must carry the fields of
+  // its candidate word and equal, tag aside, the first packet for the same range
+  // and bin.
+  bit repeat_packets = 0;
+  logic [31:0] repeat_words [$];            // accepted words that owe a packet
+  logic [2047:0] repeat_first [int];        // first packet of each range and bin, tag cleared
+
   function automatic void candidate_accepted(input int i);
     int disposition;
     accept_cycle[i] = core_cycle;
@@ -461,6 +468,10 @@
     packet = {packet_beats[3], packet_beats[2], packet_beats[1], packet_beats[0]};
     packets++;
     results_since_reset++;
+    if (repeat_packets) begin
+      repeat_packet_received(packet);
+      return;
+    end
     header_cycles.push_back(header_cycle);
     if (outstanding.size() == 0) begin
       fail($sformatf("packet with tag %04h arrives with no candidate outstanding",
@@ -491,6 +502,33 @@
     if (latency < latency_best) latency_best = latency;
   endfunction
 
+  function automatic void repeat_packet_received(input logic [2047:0] packet);
+    logic [31:0] word;
+    logic [2047:0] untagged;
+    if (repeat_words.size() == 0) begin
+      fail($sformatf("packet with tag %04h arrives with no candidate outstanding", packet[47:32]));
+      return;
+    end
+    word = repeat_words.pop_front();
+    if ($isunknown(packet)) begin
+      fail($sformatf("packet for candidate %08h has unknown bits", word));
+      return;
+    end
+    if (packet[47:32] !== word[31:16] || packet[29:24] !== word[15:10] || packet[18:16] !== word[7:5] ||
+        packet[68:64] !== word[4:0]) begin
+      fail($sformatf("packet with tag %04h tile %0d range %0d bin %0d for candidate %08h",
+                     packet[47:32], packet[29:24], packet[18:16], packet[68:64], word));
+      return;
+    end
+    untagged = packet;
+    untagged[47:32] = '0;
+    if (!repeat_first.exists(int'(word[7:0]))) repeat_first[int'(word[7:0])] = untagged;
+    else if (repeat_first[int'(word[7:0])] !== untagged) begin
+      fail($sformatf("packet for candidate %08h differs from the first one for range %0d bin %0d",
+                     word, word[7:5], word[4:0]));
+    end
+  endfunction
+
   function automatic void report_mismatch(input int i, input int c, input logic [2047:0] got);
     logic [2047:0] want;
     want = expected_mem[i * MAX_CONFIGS + c];
@@ -870,7 +908,7 @@
 
   // START OF EVERY RUN
   // Both resets together at their minimum length, then configuration 0.
-  task automatic power_up();
+  task automatic power_up(input bit cases = 1);
     core_rst_n = 1'b1;
     ring_rst_n = 1'b1;
     cube_tvalid = 1'b0;
@@ -886,8 +924,11 @@
       tile_first_reset[t] = 0;
     end
     foreach (accept_cycle[i]) accept_cycle[i] = -1;
-    load_cases();
-    #1.0;
+    if (cases) load_cases();
+
+    // The resets start before the first core edge, so that no assertion samples
+    // the design before its reset.
+    #0.1;
     started = 1;
     pulse_resets(1, 1, RESET_NS);
     ring_wait(4);
@@ -1437,6 +1478,243 @@
     check_counters("ring reset steps");
   endtask
 
+  // LOSS COUNTERS
+  localparam int COUNTER_TOP = 65535;
+  localparam int HOLD_LOSSES = 300;         // losses sent while both counters stand at the top
+  localparam logic [5:0] LOST_TILE = 6'd21;
+
+  function automatic logic [15:0] saturated(input int count);
+    return count > COUNTER_TOP ? 16'hFFFF : 16'(count);
+  endfunction
+
+  // Tiles that end early, most on their first beat. All carry one tile number.
+  task automatic send_short_tiles(input int count);
+    int length;
+    core_align();
+    for (int k = 0; k < count; k++) begin
+      length = random_below(16) == 0 ? 2 + random_below(4) : 1;
+      for (int n = 0; n < length; n++) begin
+        cube_tvalid = 1'b1;
+        cube_tdata = {8{random32()}};
+        cube_tuser = LOST_TILE;
+        cube_tlast = (n == length - 1);
+        do @(posedge core_clk); while (!cube_tready);
+        drive_skew();
+      end
+      frame_errors_expected++;
+    end
+    cube_tvalid = 1'b0;
+    cube_tlast = 1'b0;
+  endtask
+
+  // Candidates for the newest tile or up to 32 behind it, release words included.
+  // No half ever holds one of them, so each is dropped.
+  task automatic send_lost_candidates(input int count);
+    logic [31:0] word;
+    core_align();
+    for (int k = 0; k < count; k++) begin
+      word = random32();
+      word[15:10] = LOST_TILE - 6'(random_below(33));
+      cand_valid = 1'b1;
+      cand_data = word;
+      do @(posedge core_clk); while (!cand_ready);
+      accepted++;
+      dropped_expected++;
+      drive_skew();
+    end
+    cand_valid = 1'b0;
+  endtask
+
+  // Status registers lag the core, so each value is polled and then read once more.
+  task automatic check_losses(input string what);
+    ring_wait(200);
+    poll_register(REG_DROPPED, 16'hFFFF, saturated(dropped_expected), 10000.0, {what, ": DROPPED"});
+    poll_register(REG_FRAME_ERRORS, 16'hFFFF, saturated(frame_errors_expected), 10000.0, {what, ": FRAME_ERRORS"});
+    ring_wait(200);
+    expect_register(REG_DROPPED, 16'hFFFF, saturated(dropped_expected), {what, ": DROPPED read again"});
+    expect_register(REG_FRAME_ERRORS, 16'hFFFF, saturated(frame_errors_expected), {what, ": FRAME_ERRORS read again"});
+  endtask
+
+  task automatic check_commits(input int commits, input string what);
+    poll_register(REG_COMMITS, 16'hFFFF, 16'(commits), 10000.0, what);
+    ring_wait(200);
+    expect_register(REG_COMMITS, 16'hFFFF, 16'(commits), {what, ", read again"});
+  endtask
+
+  task automatic enable_and_end_discard(input string what);
+    ring_write(REG_CONTROL, 16'h0003);
+    wait_commit_done(5000.0, what);
+    poll_register(REG_FLAGS, 16'h0003, 16'h0002, 10000.0, {what, ": flags"});
+    check_commits(1, {what, ": COMMITS"});
+
+    // One beat with cube_tlast ends the discard after reset, with no error counted.
+    send_short_tiles(1);
+    frame_errors_expected = 0;
+  endtask
+
+  task automatic test_saturation();
+    int streams;
+    watchdog(500);
+    power_up(0);
+    enable_and_end_discard("first commit");
+
+    // ONE BELOW THE TOP
+    fork
+      send_short_tiles(COUNTER_TOP - 1);
+      send_lost_candidates(COUNTER_TOP - 1);
+    join
+    check_losses("one below the top");
+
+    // AT THE TOP
+    fork
+      send_short_tiles(1);
+      send_lost_candidates(1);
+    join
+    check_losses("at the top");
+
+    // FURTHER LOSSES
+    streams = 0;
+    fork
+      begin
+        send_short_tiles(HOLD_LOSSES);
+        streams++;
+      end
+      begin
+        send_lost_candidates(HOLD_LOSSES);
+        streams++;
+      end
+      while (streams < 2) begin
+        expect_register(REG_DROPPED, 16'hFFFF, 16'hFFFF, "DROPPED under further losses");
+        expect_register(REG_FRAME_ERRORS, 16'hFFFF, 16'hFFFF, "FRAME_ERRORS under further losses");
+      end
+    join
+    check_losses("after further losses");
+    expect_register(REG_RESULTS, 16'hFFFF, 16'h0000, "RESULTS with every candidate dropped");
+
+    // CORE RESET
+    pulse_after_edge(1, 0);
+    check_losses("after core reset");
+    check_commits(0, "COMMITS after core reset");
+    enable_and_end_discard("commit after core reset");
+    fork
+      send_short_tiles(3);
+      send_lost_candidates(2);
+    join
+    check_losses("counting again after core reset");
+    cube_done = 1;
+    cand_done = 1;
+  endtask
+
+  // COUNTER WRAP
+  // RESULTS and COMMITS wrap past 0xFFFF. The run takes about 25 M core cycles, so
+  // it is not one of the sign-off runs.
+  localparam logic [5:0] WRAP_TILE = 6'd9;
+
+  task automatic send_wrap_tile();
+    core_align();
+    for (int n = 0; n < 2048; n++) begin
+      cube_tvalid = 1'b1;
+      for (int r = 0; r < 8; r++) cube_tdata[32 * r +: 32] = random32();
+      cube_tuser = WRAP_TILE;
+      cube_tlast = (n == 2047);
+      do @(posedge core_clk); while (!cube_tready);
+      drive_skew();
+    end
+    cube_tvalid = 1'b0;
+    cube_tlast = 1'b0;
+  endtask
+
+  // Candidates for the full tile, none of them last, so each gives a packet.
+  task automatic send_wrap_candidates(input int count, input real limit_ns);
+    logic [31:0] word;
+    realtime deadline;
+    core_align();
+    for (int k = 0; k < count; k++) begin
+      word = {16'(accepted), WRAP_TILE, 2'b00, 8'(random32())};
+      cand_valid = 1'b1;
+      cand_data = word;
+      do @(posedge core_clk); while (!cand_ready);
+      repeat_words.push_back(word);
+      accepted++;
+      drive_skew();
+    end
+    cand_valid = 1'b0;
+    deadline = $realtime + limit_ns;
+    while (repeat_words.size() != 0 && $realtime < deadline) core_wait(16);
+    if (repeat_words.size() != 0) fail($sformatf("%0d packets missing after %0.0f ns", repeat_words.size(), limit_ns));
+  endtask
+
+  // A commit is written only once a later read of CONTROL shows the previous one
+  // started. Each write is then applied exactly once, and the next one is already
+  // pending when a handshake ends.
+  task automatic send_commits(input int count);
+    int frame_writes [$];                   // writes sent before each frame in flight
+    bit frame_read [$];
+    int writes;
+    bit started;
+    longint begin_cycle;
+    logic [32:0] reply;
+    ring_responses.delete();
+    writes = 0;
+    started = 1;
+    ring_align();
+    begin_cycle = ring_cycle;
+    while (writes < count || !started) begin
+      while (ring_responses.size() > 0 && frame_writes.size() > 0) begin
+        reply = ring_responses.pop_front();
+        if (reply[32]) fail("frame of the commit stream dropped");
+        else if (frame_read[0] && frame_writes[0] == writes && !reply[1]) started = 1;
+        void'(frame_writes.pop_front());
+        void'(frame_read.pop_front());
+      end
+      ring_in_valid = 1'b1;
+      if (started && writes < count) begin
+        ring_in_data = frame(0, NODE, REG_CONTROL, 16'h0003);
+        writes++;
+        started = 0;
+        frame_read.push_back(0);
+      end else begin
+        ring_in_data = frame(1, NODE, REG_CONTROL, 16'h0000);
+        frame_read.push_back(1);
+      end
+      frame_writes.push_back(writes);
+      ring_align();
+    end
+    ring_in_valid = 1'b0;
+    ring_wait(4);
+    ring_responses.delete();
+    $display("%0d commits in %0d ring cycles", count, ring_cycle - begin_cycle);
+    wait_commit_done(5000.0, "commit stream");
+  endtask
+
+  task automatic test_wrap();
+    watchdog(25000);
+    power_up(0);
+    enable_and_end_discard("first commit");
+    send_wrap_tile();
+    cube_done = 1;
+
+    // RESULTS WRAP
+    repeat_packets = 1;
+    send_wrap_candidates(COUNTER_TOP, 20000.0);
+    check_counters("RESULTS at its top");
+    send_wrap_candidates(6, 20000.0);
+    check_counters("RESULTS past its top");
+    cand_done = 1;
+    $display("%0d packets for %0d ranges and bins", results_since_reset, repeat_first.size());
+    if (results_since_reset != COUNTER_TOP + 6) fail($sformatf("%0d packets, expected %0d", results_since_reset, COUNTER_TOP + 6));
+
+    // COMMITS WRAP
+    send_commits(COUNTER_TOP - 2);
+    check_commits(COUNTER_TOP - 1, "COMMITS one below its top");
+    send_commits(1);
+    check_commits(COUNTER_TOP, "COMMITS at its top");
+    send_commits(6);
+    check_commits(5, "COMMITS past its top");
+    expect_register(REG_RESULTS, 16'hFFFF, 16'd5, "RESULTS after the commits");
+    expect_register(REG_FLAGS, 16'h0003, 16'h0002, "flags after the commits");
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -1455,6 +1733,8 @@
       "resets":            test_resets();
       "resets_core_steps": test_resets_core_steps();
       "resets_ring_steps": test_resets_ring_steps();
+      "saturation":        test_saturation();
+      "wrap":              test_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (!cand_done && test_name != "resets_ring_steps") fail("not every candidate was presented");
