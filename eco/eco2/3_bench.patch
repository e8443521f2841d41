--- a/tb/ddm_demux_tb.sv
+++ b/tb/ddm_demux_tb.sv
@@ -670,6 +670,9 @@
                      ring_out_data != ring_previous_data) begin
           fail($sformatf("ring frame %08h changed to %08h", ring_previous_data, ring_out_data));
         end
+        if (ring_previous_data[31:16] == {1'b1, NODE, REG_FLAGS} && $isunknown(ring_out_data[3])) begin
+          fail($sformatf("FLAGS read as %04h, new_losses unknown", ring_out_data[15:0]));
+        end
         ring_responses.push_back({1'b0, ring_out_data});
       end
     end else if (started && ring_out_valid && ring_rst_n && ring_quiet > 3) begin
@@ -1146,9 +1149,10 @@
     end
 
     // read-only and unmapped registers ignore writes
+    // The ring reset above set new_losses, and this is the first FLAGS read since, with data bit 3 set.
     for (int a = 'h30; a <= 'h34; a++) begin
       ring_write(8'(a), 16'(random32()));
-      expect_register(8'(a), 16'hFFFF, 16'h0000, "write to a status register");
+      expect_register(8'(a), 16'hFFFF, a == REG_FLAGS ? 16'h0008 : 16'h0000, "write to a status register");
     end
     ring_write(REG_ID, 16'h1234);
     expect_register(REG_ID, 16'hFFFF, ID_VALUE, "write to ID");
@@ -1591,6 +1595,19 @@
     check_losses("after further losses");
     expect_register(REG_RESULTS, 16'hFFFF, 16'h0000, "RESULTS with every candidate dropped");
 
+    // NEW LOSSES AT THE TOP
+    settle_losses("both counters at the top");
+    for (int frame_error = 0; frame_error < 2; frame_error++) begin
+      send_loss(frame_error, 0);
+      ring_wait(settle_cycles);
+      expect_losses(1, $sformatf("%s with both counters at the top",
+                                 frame_error ? "frame error" : "dropped candidate"));
+      expect_register(REG_DROPPED, 16'hFFFF, 16'hFFFF, "DROPPED after a loss at the top");
+      expect_register(REG_FRAME_ERRORS, 16'hFFFF, 16'hFFFF, "FRAME_ERRORS after a loss at the top");
+      ring_wait(settle_cycles);
+      expect_losses(0, "no loss in flight at the top");
+    end
+
     // CORE RESET
     pulse_after_edge(1, 0);
     check_losses("after core reset");
@@ -1715,6 +1732,476 @@
     expect_register(REG_FLAGS, 16'h0003, 16'h0002, "flags after the commits");
   endtask
 
+  // NEW LOSSES
+  // A stream puts a frame on every ring edge. Frame k of a stream is taken on edge k
+  // and reads FLAGS as it stood before that edge, so a status copy on edge e shows in
+  // frames k > e. A read-and-clear (data bit 3 set) clears new_losses on its own edge,
+  // unless a status copy sets it on the same edge.
+  localparam int LOSS_BURST = 400;          // candidates in a stream of losses
+  localparam int COPY_LIMIT = 200;          // frames within which a loss must show in FLAGS
+
+  logic [31:0] stream_frames [$];
+  logic [32:0] stream_replies [$];          // {dropped, frame out}
+  int transfer_cycles = 10;                 // most ring cycles seen between two status copies
+  int settle_cycles = 22;                   // ring cycles for two status transfers and a margin
+  bit reset_done = 0;
+
+  function automatic logic [31:0] flags_frame(input bit clear);
+    logic [15:0] data;
+    data = 16'(random32());
+    data[3] = clear;
+    return frame(1, NODE, REG_FLAGS, data);
+  endfunction
+
+  task automatic stream_start();
+    stream_frames.delete();
+    stream_replies.delete();
+    ring_align();
+    ring_responses.delete();
+  endtask
+
+  // The reply to frame k is in once frame k + 1 has been sent. Nothing may wait
+  // between two sends, or the last frame would be taken again unrecorded.
+  task automatic stream_send(input logic [31:0] data);
+    ring_in_valid = 1'b1;
+    ring_in_data = data;
+    stream_frames.push_back(data);
+    ring_align();
+    while (ring_responses.size() > 0) stream_replies.push_back(ring_responses.pop_front());
+  endtask
+
+  task automatic stream_stop();
+    ring_in_valid = 1'b0;
+    for (int edge_count = 0; edge_count < 4 && stream_replies.size() < stream_frames.size(); edge_count++) begin
+      ring_align();
+      while (ring_responses.size() > 0) stream_replies.push_back(ring_responses.pop_front());
+    end
+    if (stream_replies.size() != stream_frames.size()) fail("stream frames lost by the bench monitor");
+    ring_responses.delete();
+  endtask
+
+  // new_losses in reply k, or -1 for a frame that was dropped or has no reply yet
+  function automatic int stream_bit(input int k);
+    if (k < 0 || k >= stream_replies.size() || stream_replies[k][32]) return -1;
+    return stream_replies[k][3] === 1'b1 ? 1 : 0;
+  endfunction
+
+  task automatic clear_losses(output bit value);
+    logic [31:0] frames [$];
+    logic [32:0] replies [$];
+    frames.push_back(flags_frame(1));
+    ring_burst(frames, replies);
+    value = replies.size() > 0 && !replies[0][32] && replies[0][3] === 1'b1;
+    if (replies.size() == 0 || replies[0][32]) fail("read-and-clear of FLAGS lost");
+  endtask
+
+  task automatic expect_losses(input bit value, input string what);
+    bit data;
+    clear_losses(data);
+    if (data != value) begin
+      fail($sformatf("%s: read-and-clear of FLAGS returns new_losses %0b, expected %0b", what, data, value));
+    end
+  endtask
+
+  // With no loss in flight, one read-and-clear and two status transfers later the
+  // flag must read 0.
+  task automatic settle_losses(input string what);
+    bit data;
+    ring_wait(settle_cycles);
+    clear_losses(data);
+    ring_wait(settle_cycles);
+    expect_losses(0, {what, ": no loss in flight"});
+  endtask
+
+  // One loss: a tile of one beat, which ends early, or a candidate for a lost tile.
+  task automatic send_loss(input bit frame_error, input int delay);
+    logic [31:0] word;
+    core_wait(delay);
+    core_align();
+    if (frame_error) begin
+      cube_tvalid = 1'b1;
+      cube_tdata = {8{random32()}};
+      cube_tuser = LOST_TILE;
+      cube_tlast = 1'b1;
+      do @(posedge core_clk); while (!cube_tready);
+      frame_errors_expected++;
+      drive_skew();
+      cube_tvalid = 1'b0;
+      cube_tlast = 1'b0;
+    end else begin
+      word = random32();
+      word[15:10] = LOST_TILE - 6'(random_below(33));
+      cand_valid = 1'b1;
+      cand_data = word;
+      do @(posedge core_clk); while (!cand_ready);
+      accepted++;
+      dropped_expected++;
+      drive_skew();
+      cand_valid = 1'b0;
+    end
+  endtask
+
+  // A beat with cube_tlast, which ends the discard after a core reset.
+  task automatic end_discard();
+    core_align();
+    cube_tvalid = 1'b1;
+    cube_tdata = '0;
+    cube_tuser = LOST_TILE;
+    cube_tlast = 1'b1;
+    do @(posedge core_clk); while (!cube_tready);
+    drive_skew();
+    cube_tvalid = 1'b0;
+    cube_tlast = 1'b0;
+  endtask
+
+  // Sends a loss with plain FLAGS reads on every edge until one shows it, and returns
+  // the index of that frame: the status copy came on the edge before. The stream
+  // stays open with frame first + 1 sent last.
+  task automatic mark_copy(input bit frame_error, input string what, output int first);
+    first = -1;
+    stream_start();
+    fork
+      send_loss(frame_error, random_below(ring_ratio));
+      while (first < 0 && stream_frames.size() < COPY_LIMIT) begin
+        stream_send(flags_frame(0));
+        if (stream_bit(stream_replies.size() - 1) == 1) first = stream_replies.size() - 1;
+      end
+    join
+    if (first <= 0) begin
+      if (first < 0) fail($sformatf("%s: a loss does not show in FLAGS within %0d ring cycles", what, COPY_LIMIT));
+      else fail($sformatf("%s: new_losses set before the loss", what));
+      first = -1;
+      stream_stop();
+    end
+  endtask
+
+  // After a marker loss, frame first + 2 clears the flag and a second loss follows
+  // delay core cycles after the edge that took frame first + 1. A read-and-clear
+  // placed clear_at frames later (none if negative) may meet the second loss's copy.
+  // Every other frame is a plain read. Returns the frames from the marker's clear to
+  // the first that shows the second loss, and whether the read-and-clear met its copy.
+  task automatic copy_trial(input bit frame_error, input int delay, input int clear_at, input string what,
+                            output int distance, output bit met);
+    int first;
+    int cleared;
+    int shown;
+    int last;
+    int value;
+    int previous;
+    int reported;
+    distance = -1;
+    met = 0;
+    mark_copy(frame_error, what, first);
+    if (first <= 0) return;
+    cleared = clear_at >= 0 ? first + 3 + clear_at : -1;
+    last = cleared >= 0 ? cleared + 2 * transfer_cycles + 2 : first + 2 + COPY_LIMIT;
+    shown = -1;
+    fork
+      send_loss(frame_error, delay);
+      begin
+        stream_send(flags_frame(1));
+        while (stream_frames.size() <= last && (cleared >= 0 || shown < 0)) begin
+          stream_send(flags_frame(stream_frames.size() == cleared));
+          if (stream_replies.size() > first + 3 && shown < 0 && stream_bit(stream_replies.size() - 1) == 1) begin
+            shown = stream_replies.size() - 1;
+          end
+        end
+      end
+    join
+    stream_stop();
+
+    // The marker's loss stays until its read-and-clear.
+    if (stream_bit(first + 1) != 1 || stream_bit(first + 2) != 1) begin
+      fail($sformatf("%s: new_losses reads %0d, %0d after it was seen, before its read-and-clear", what,
+                     stream_bit(first + 1), stream_bit(first + 2)));
+    end
+
+    // A plain read leaves the flag. A loss shows once, in the read-and-clear that clears
+    // it or in a later one, and a copy on the edge of a read-and-clear wins.
+    previous = 0;
+    reported = -1;
+    for (int k = first + 3; k < stream_replies.size(); k++) begin
+      value = stream_bit(k);
+      if (value < 0) begin
+        fail($sformatf("%s: frame %0d of the stream dropped", what, k));
+        return;
+      end
+      if (reported == 1 && value == 1) begin
+        fail($sformatf("%s: new_losses set again %0d frames after the read-and-clear reported the loss", what,
+                       k - cleared));
+      end else if (value < previous) begin
+        fail($sformatf("%s: new_losses cleared by a plain FLAGS read %0d frames after the marker's clear", what,
+                       k - first - 2));
+      end
+      if (shown < 0 && value == 1) shown = k;
+      if (k == cleared) begin
+        reported = value;
+        previous = 0;
+      end else begin
+        previous = value;
+      end
+      if (k == cleared + 1 && reported == 0 && value == 1) met = 1;
+    end
+    if (shown < 0 && cleared < 0) begin
+      fail($sformatf("%s: the loss does not show in FLAGS within %0d ring cycles", what, COPY_LIMIT));
+    end
+    distance = shown < 0 ? -1 : shown - first - 2;
+    expect_losses(reported != 1, {what, ": read-and-clear after the stream"});
+    ring_wait(settle_cycles);
+    expect_losses(0, {what, ": no loss in flight"});
+  endtask
+
+  // After a marker loss, frame first + 2 clears the flag, a second loss follows, and
+  // one reset alone is asserted delay core cycles after the edge that took frame
+  // first + 1, at its minimum length. After a ring reset the first frame that the
+  // ring takes must read the flag. After a core reset the flag must show, and the
+  // read-and-clear after it must return it.
+  task automatic reset_trial(input bit core, input int delay, input string what);
+    int first;
+    int shown;
+    bit data;
+    mark_copy(1, what, first);
+    if (first <= 0) return;
+    fork
+      send_loss(1, random_below(4));
+      begin
+        stream_send(flags_frame(1));
+        stream_stop();
+      end
+      begin
+        core_wait(delay);
+        #(period_ns * (0.05 + 0.9 * random_below(1000) / 1000.0));
+        pulse_resets(core, !core, RESET_NS);
+        if (!core) begin
+          ring_wait(1);
+          clear_losses(data);
+          if (!data) fail($sformatf("%s: first FLAGS read after the ring reset returns new_losses 0", what));
+        end
+      end
+    join
+    if (stream_bit(first + 1) == 0 || stream_bit(first + 2) == 0) begin
+      fail($sformatf("%s: new_losses cleared before its read-and-clear", what));
+    end
+
+    if (core) begin
+      shown = -1;
+      stream_start();
+      fork
+        end_discard();
+        while (shown < 0 && stream_frames.size() < COPY_LIMIT) begin
+          stream_send(flags_frame(0));
+          if (stream_bit(stream_replies.size() - 1) == 1) shown = stream_replies.size() - 1;
+        end
+      join
+      stream_stop();
+      if (shown < 0) begin
+        fail($sformatf("%s: new_losses not set within %0d ring cycles of the core reset", what, COPY_LIMIT));
+      end else begin
+        expect_losses(1, {what, ": read-and-clear after the core reset"});
+      end
+    end
+    settle_losses(what);
+  endtask
+
+  // One reset alone in the middle of a loss stream, while every ring edge takes a
+  // read-and-clear. A ring reset drops the frames around it, and the first frame
+  // that it takes after must read the flag. Once a core reset is asserted, plain
+  // reads of COMMITS and FLAGS alternate, and the first FLAGS read after COMMITS
+  // shows the reset must read the flag.
+  task automatic reset_in_traffic(input bit core);
+    int resets;
+    int cleared;
+    int after;
+    int dropped;
+    int value;
+    string what;
+    what = core ? "core reset in traffic" : "ring reset in traffic";
+    resets = core_resets;
+    reset_done = 0;
+    cleared = -1;
+    after = 0;
+    stream_start();
+    fork
+      send_lost_candidates(LOSS_BURST);
+      if (!core) send_short_tiles(LOSS_BURST / 4);
+      begin
+        fork
+          begin
+            ring_wait(10 + random_below(10));
+            #(RING_PERIOD_NS * random_below(1000) / 1000.0);
+            pulse_resets(core, !core, RESET_NS);
+            reset_done = 1;
+          end
+          while (!reset_done || (core ? cleared < 0 && stream_frames.size() < COPY_LIMIT : after < 6)) begin
+            if (reset_done) after++;
+            if (core_resets == resets) stream_send(flags_frame(1));
+            else if (stream_frames.size() % 2 == 0) stream_send(frame(1, NODE, REG_COMMITS, 16'(random32())));
+            else stream_send(flags_frame(0));
+            if (core && cleared < 0) begin
+              for (int k = 1; k < stream_replies.size(); k++) begin
+                if (stream_frames[k][23:16] == REG_FLAGS && stream_frames[k - 1][23:16] == REG_COMMITS &&
+                    stream_replies[k - 1][15:0] == 16'h0000) begin
+                  cleared = k;
+                  break;
+                end
+              end
+            end
+          end
+        join
+        stream_stop();
+        if (core) begin
+          if (cleared < 0) fail($sformatf("%s: COMMITS does not show the reset", what));
+          else if (stream_bit(cleared) != 1) fail({what, ": first FLAGS read after the reset shows new_losses 0"});
+          enable_and_end_discard({what, ": commit after it"});
+        end else begin
+          dropped = -1;
+          value = -1;
+          foreach (stream_replies[k]) begin
+            if (dropped < 0 && stream_replies[k][32]) dropped = k;
+            if (dropped >= 0 && !stream_replies[k][32]) begin
+              value = stream_bit(k);
+              break;
+            end
+          end
+          if (value != 1) fail($sformatf("%s: first FLAGS read after the reset shows new_losses %0d", what, value));
+        end
+      end
+    join
+    settle_losses(what);
+  endtask
+
+  task automatic test_new_losses();
+    logic [31:0] frames [$];
+    logic [32:0] replies [$];
+    int first;
+    int ones [$];
+    int losses_end;
+    int gap;
+    int distance;
+    int distances [$];
+    string shown;
+    bit met;
+    int meets;
+    watchdog(800);
+    power_up(0);
+
+    // AFTER BOTH RESETS
+    frames = {flags_frame(0), flags_frame(1)};
+    ring_burst(frames, replies);
+    if (replies.size() != 2 || replies[0][3] !== 1'b1 || replies[1][3] !== 1'b1) begin
+      fail("after both resets a plain read and a read-and-clear of FLAGS do not both return new_losses 1");
+    end
+    enable_and_end_discard("first commit");
+    settle_losses("after the first commit");
+
+    // A READ-AND-CLEAR ON EVERY EDGE
+    // Losses stream in, so every status copy brings the flag and meets a
+    // read-and-clear. The flag shows in the frame after each copy, the gaps give the
+    // transfer time, and the last loss must show after the stream.
+    losses_end = -1;
+    stream_start();
+    fork
+      begin
+        fork
+          send_lost_candidates(LOSS_BURST);
+          send_short_tiles(LOSS_BURST / 4);
+        join
+        losses_end = stream_frames.size();
+      end
+      while (losses_end < 0 || stream_frames.size() < losses_end + COPY_LIMIT / 4) stream_send(flags_frame(1));
+    join
+    stream_stop();
+    ones.delete();
+    foreach (stream_replies[k]) if (stream_bit(k) == 1) ones.push_back(k);
+    transfer_cycles = 0;
+    for (int n = 1; n < ones.size() && ones[n] < losses_end; n++) begin
+      gap = ones[n] - ones[n - 1];
+      if (gap > transfer_cycles) transfer_cycles = gap;
+    end
+    $display("read-and-clear on every edge: new_losses in %0d of %0d frames, losses until frame %0d",
+             ones.size(), stream_replies.size(), losses_end);
+    $display("status copies at most %0d ring cycles apart", transfer_cycles);
+    if (ones.size() < 3 || transfer_cycles == 0) begin
+      fail("under a loss stream, read-and-clears on every edge return new_losses fewer than three times");
+      transfer_cycles = 10;
+    end else if (ones[ones.size() - 1] < losses_end) begin
+      fail("the last losses of the stream never show in FLAGS");
+    end
+    settle_cycles = 2 * transfer_cycles + 2;
+    settle_losses("after the loss stream");
+
+    // PLAIN READS AND OTHER FRAMES LEAVE THE FLAG
+    // Once a loss shows: plain FLAGS reads, a register dump, reads of addresses one bit
+    // from FLAGS and read-and-clears for nodes one bit from this one, all with data
+    // bit 3 set where they may; then two read-and-clears back to back and a plain read.
+    mark_copy(0, "other frames", first);
+    if (first > 0) begin
+      frames = {frame(1, NODE, REG_FLAGS, 16'hFFF7), frame(1, NODE, REG_FLAGS, 16'h0000),
+                frame(0, NODE, REG_FLAGS, 16'hFFFF)};
+      for (int a = 'h00; a <= 'h34; a++) if (a != 'h34) frames.push_back(frame(1, NODE, 8'(a), 16'hFFFF));
+      for (int b = 0; b < 8; b++) frames.push_back(frame(1, NODE, REG_FLAGS ^ 8'(1 << b), 16'h0008));
+      for (int b = 0; b < 7; b++) frames.push_back(frame(1, NODE ^ 7'(1 << b), REG_FLAGS, 16'h0008));
+      frames.push_back(flags_frame(0));
+      frames.push_back(flags_frame(1));
+      frames.push_back(flags_frame(1));
+      frames.push_back(flags_frame(0));
+      foreach (frames[k]) stream_send(frames[k]);
+      stream_stop();
+      for (int k = first; k < stream_replies.size(); k++) begin
+        if (stream_frames[k][31:16] == {1'b1, NODE, REG_FLAGS} &&
+            stream_bit(k) != (k < stream_replies.size() - 2)) begin
+          fail($sformatf("other frames: FLAGS read %08h, frame %0d after the loss showed, returns new_losses %0d",
+                         stream_frames[k], k - first, stream_bit(k)));
+        end
+      end
+    end
+    settle_losses("after the other frames");
+
+    // READ-AND-CLEAR SWEPT OVER A STATUS COPY
+    meets = 0;
+    for (int clear_at = 0; clear_at <= 2 * transfer_cycles; clear_at++) begin
+      copy_trial(clear_at % 2, random_below(3), clear_at, $sformatf("read-and-clear %0d frames after the marker's clear",
+                 clear_at), distance, met);
+      meets += met;
+    end
+    $display("read-and-clear swept over %0d frames: %0d met a status copy", 2 * transfer_cycles + 1, meets);
+    if (meets == 0) fail("no swept read-and-clear met a status copy");
+
+    // LOSS SWEPT OVER A FILL
+    // The next fill comes within the two ring cycles after the marker's clear. A loss
+    // up to the fill goes into that snapshot and a later one into the next, so the
+    // distance steps by a transfer where the sweep crosses the fill.
+    for (int frame_error = 0; frame_error < 2; frame_error++) begin
+      distances.delete();
+      for (int delay = 0; delay < 2 * ring_ratio; delay++) begin
+        copy_trial(frame_error, delay, -1, $sformatf("%s at core cycle %0d of the fill sweep",
+                   frame_error ? "frame error" : "dropped candidate", delay), distance, met);
+        distances.push_back(distance);
+      end
+      distances = distances.unique();
+      shown = "";
+      foreach (distances[n]) shown = $sformatf("%s %0d", shown, distances[n]);
+      $display("%s swept over %0d core cycles: new_losses shown%s frames after the marker's clear",
+               frame_error ? "frame error" : "dropped candidate", 2 * ring_ratio, shown);
+      if (distances.size() < 2) fail("the loss sweep did not cross a fill");
+    end
+
+    // RING RESETS
+    reset_in_traffic(0);
+    for (int delay = 0; delay < (transfer_cycles + 3) * ring_ratio; delay += 3) begin
+      reset_trial(0, delay, $sformatf("ring reset at core cycle %0d of the transfer sweep", delay));
+    end
+
+    // CORE RESETS
+    reset_in_traffic(1);
+    for (int delay = 0; delay < (transfer_cycles + 3) * ring_ratio; delay++) begin
+      reset_trial(1, delay, $sformatf("core reset at core cycle %0d of the transfer sweep", delay));
+    end
+
+    cube_done = 1;
+    cand_done = 1;
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -1735,6 +2222,7 @@
       "resets_ring_steps": test_resets_ring_steps();
       "saturation":        test_saturation();
       "wrap":              test_wrap();
+      "new_losses":        test_new_losses();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (!cand_done && test_name != "resets_ring_steps") fail("not every candidate was presented");
