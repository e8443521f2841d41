`timescale 1ns/1ps

module ddm_demux_tb;

  // FILE FORMATS (tests/cases/gen_cases.py)
  localparam int MAX_TILES = 512;
  localparam int MAX_CANDIDATES = 512;
  localparam int MAX_OVERLAY = 2048;
  localparam int MAX_CONFIGS = 8;
  localparam int MAX_PARAMS = 16;

  localparam int RESULT = 0;
  localparam int DROP = 1;
  localparam int RELEASE = 2;
  localparam int LOST = 3;
  localparam int WAIT_IDLE = 1;

  // REGISTER MAP
  localparam logic [6:0] NODE = 7'h10;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PATTERN_LO = 8'h02;
  localparam logic [7:0] REG_PATTERN_HI = 8'h03;
  localparam logic [7:0] REG_TX_OFFSET = 8'h10;
  localparam logic [7:0] REG_BEAM_STEP = 8'h20;
  localparam logic [7:0] REG_COMMITS = 8'h30;
  localparam logic [7:0] REG_RESULTS = 8'h31;
  localparam logic [7:0] REG_DROPPED = 8'h32;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h33;
  localparam logic [7:0] REG_FLAGS = 8'h34;
  localparam logic [15:0] ID_VALUE = 16'hDD00 | 16'(ddm_pkg::ENGINES);

  localparam real RESET_NS = 40.0;          // minimum length of either reset
  localparam int SKID_BEATS = 3;            // cube pin register and its two-entry skid
  localparam real RING_PERIOD_NS = 10.0;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [255:0] cube_tdata;
  logic [5:0]   cube_tuser;
  logic         cube_tvalid;
  logic         cube_tlast;
  logic         cube_tready;
  logic [31:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready;
  logic [511:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready;
  logic [31:0]  ring_in_data;
  logic         ring_in_valid;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic [19:0]  scan_out;

  ddm_demux dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .cube_tdata    (cube_tdata),
    .cube_tuser    (cube_tuser),
    .cube_tvalid   (cube_tvalid),
    .cube_tlast    (cube_tlast),
    .cube_tready   (cube_tready),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ERRORS
  int errors = 0;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // Own generator, so that a run repeats from its +seed whatever the simulator seeds.
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // CLOCKS
  real period_ns = 0.6667;
  int unsigned seed = 1;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  realtime core_edge_time = 0;
  realtime ring_edge_time = 0;
  int ring_ratio = 15;                      // core cycles per ring cycle, rounded

  initial begin
    realtime high;
    realtime low;
    core_clk = 1'b0;
    #0.001;
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // The ring clock starts at a random phase, and its period is no multiple of core_clk.
  initial begin
    realtime phase;
    ring_clk = 1'b0;
    #0.001;
    phase = (mix32(seed ^ 32'hC10C4) % 10000) / 1000.0;
    #(phase);
    forever begin
      #(RING_PERIOD_NS / 2) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2) ring_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_edge_time = $realtime;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // CASE DATA
  logic [143:0]  tile_mem     [MAX_TILES];
  logic [127:0]  cand_mem     [MAX_CANDIDATES];
  logic [287:0]  overlay_mem  [MAX_OVERLAY];
  logic [239:0]  config_mem   [MAX_CONFIGS];
  logic [2047:0] expected_mem [MAX_CANDIDATES * MAX_CONFIGS];
  logic [31:0]   params       [MAX_PARAMS];
  int tile_count;
  int cand_count;
  int overlay_count;
  int config_count;

  task automatic load_cases();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    foreach (tile_mem[i]) tile_mem[i] = '1;
    foreach (cand_mem[i]) cand_mem[i] = '1;
    foreach (overlay_mem[i]) overlay_mem[i] = '1;
    foreach (config_mem[i]) config_mem[i] = '1;
    foreach (expected_mem[i]) expected_mem[i] = '1;
    foreach (params[i]) params[i] = '1;
    $readmemh({folder, "tiles.hex"}, tile_mem);
    $readmemh({folder, "candidates.hex"}, cand_mem);
    $readmemh({folder, "overlay.hex"}, overlay_mem);
    $readmemh({folder, "configs.hex"}, config_mem);
    $readmemh({folder, "expected.hex"}, expected_mem);
    $readmemh({folder, "params.hex"}, params);
    tile_count = 0;
    while (tile_count < MAX_TILES && tile_mem[tile_count] !== '1) tile_count++;
    cand_count = 0;
    while (cand_count < MAX_CANDIDATES && cand_mem[cand_count] !== '1) cand_count++;
    overlay_count = 0;
    while (overlay_count < MAX_OVERLAY && overlay_mem[overlay_count] !== '1) overlay_count++;
    config_count = 0;
    while (config_count < MAX_CONFIGS && config_mem[config_count] !== '1) config_count++;
    if (tile_count == 0 || config_count == 0) begin
      fail($sformatf("no case data for test %s in %s", test_name, folder));
      finish_test();
    end
    $display("case %s: %0d tiles, %0d candidates, %0d overlay beats, %0d configurations",
             test_name, tile_count, cand_count, overlay_count, config_count);
  endtask

  // tile descriptor fields
  function automatic logic [31:0] tile_seed(input int t);      return tile_mem[t][31:0];    endfunction
  function automatic logic [5:0]  tile_tuser(input int t);     return tile_mem[t][37:32];   endfunction
  function automatic int          tile_beats(input int t);     return int'(tile_mem[t][55:40]); endfunction
  function automatic int          tile_tlast(input int t);     return int'(tile_mem[t][71:56]); endfunction
  function automatic logic [3:0]  tile_shift(input int t, input int bank);
    return tile_mem[t][72 + 4 * bank +: 4];
  endfunction
  function automatic bit          tile_frame_error(input int t); return tile_mem[t][104];  endfunction
  function automatic int          tile_barrier(input int t);   return int'(tile_mem[t][119:112]); endfunction
  function automatic int          tile_event(input int t);     return int'(tile_mem[t][143:128]); endfunction

  // candidate fields
  function automatic logic [31:0] cand_word(input int i);      return cand_mem[i][31:0];    endfunction
  function automatic int          cand_gate(input int i);
    if (cand_mem[i][47:32] == 16'hFFFF) return -1;
    return int'(cand_mem[i][47:32]) * 4096 + int'(cand_mem[i][63:48]);
  endfunction
  function automatic int          cand_delay(input int i);     return int'(cand_mem[i][79:64]); endfunction
  function automatic int          cand_barrier(input int i);   return int'(cand_mem[i][87:80]); endfunction
  function automatic int          cand_disposition(input int i); return int'(cand_mem[i][91:88]); endfunction
  function automatic int          cand_flags(input int i);     return int'(cand_mem[i][95:92]); endfunction
  function automatic int          cand_config_low(input int i);  return int'(cand_mem[i][103:96]); endfunction
  function automatic int          cand_config_high(input int i); return int'(cand_mem[i][111:104]); endfunction
  function automatic int          cand_source(input int i);
    return cand_mem[i][127:112] == 16'hFFFF ? -1 : int'(cand_mem[i][127:112]);
  endfunction

  // configuration fields
  function automatic logic [15:0] config_field(input int c, input int index);
    return config_mem[c][16 * index +: 16];
  endfunction
  function automatic bit config_refused(input int c); return config_mem[c][224]; endfunction
  function automatic bit config_enable(input int c);  return config_mem[c][225]; endfunction

  // CUBE DRIVER
  int barrier = 0;
  int cube_progress = -1;                   // 4096 * tile + beat of the last beat sent
  int cube_tile = 0;
  int cube_events = 0;
  bit cube_done = 0;
  int cube_gap_percent = 0;
  bit drive_late = 0;                       // drive inputs at the falling edge
  int overlay_next = 0;
  longint tile_first_cycle [MAX_TILES];
  int tile_first_reset [MAX_TILES];         // core resets seen before the tile's first beat

  function automatic logic [255:0] beat_data(input int t, input int n);
    logic [255:0] data;
    logic [31:0] hash;
    logic [3:0] shift;
    while (overlay_next < overlay_count &&
           {overlay_mem[overlay_next][287:272], overlay_mem[overlay_next][271:256]} <
           {16'(t), 16'(n)}) begin
      overlay_next++;
    end
    if (overlay_next < overlay_count && overlay_mem[overlay_next][287:272] == 16'(t) &&
        overlay_mem[overlay_next][271:256] == 16'(n)) begin
      return overlay_mem[overlay_next][255:0];
    end
    shift = tile_shift(t, (n >> 5) & 7);
    for (int r = 0; r < 8; r++) begin
      hash = mix32(tile_seed(t) + 32'h9E3779B9 * 32'(8 * n + r));
      data[32 * r +: 16] = $signed(hash[15:0]) >>> shift;
      data[32 * r + 16 +: 16] = $signed(hash[31:16]) >>> shift;
    end
    return data;
  endfunction

  // Inputs change a fixed skew after the clock edge, or at the falling edge in
  // the late mode, so that no flop samples them in the timestep where they move.
  task automatic drive_skew();
    if (drive_late) @(negedge core_clk);
    else #(period_ns * 0.2);
  endtask

  task automatic core_align();
    @(posedge core_clk);
    drive_skew();
  endtask

  task automatic cube_driver();
    core_align();
    for (int t = 0; t < tile_count; t++) begin
      cube_tile = t;
      if (barrier < tile_barrier(t)) begin
        cube_tvalid = 1'b0;
        while (barrier < tile_barrier(t)) core_align();
      end
      for (int n = 0; n < tile_beats(t); n++) begin
        while (cube_gap_percent > 0 && random_below(100) < cube_gap_percent) begin
          cube_tvalid = 1'b0;
          core_align();
        end
        cube_tvalid = 1'b1;
        cube_tdata = beat_data(t, n);
        cube_tuser = tile_tuser(t);
        cube_tlast = (n == tile_tlast(t));
        do @(posedge core_clk); while (!cube_tready);
        if (n == 0) begin
          tile_first_cycle[t] = core_cycle;
          tile_first_reset[t] = core_resets;
        end
        cube_progress = 4096 * t + n;
        if (n == tile_event(t)) cube_events++;
        if (n == tile_beats(t) - 1 && tile_frame_error(t)) frame_errors_expected++;
        drive_skew();
      end
    end
    cube_tvalid = 1'b0;
    cube_done = 1;
  endtask

  // CANDIDATE DRIVER
  int cand_next = 0;                        // next candidate to present
  int cand_presented = -1;
  int cand_gap_percent = 0;
  bit cand_done = 0;
  longint accept_cycle [MAX_CANDIDATES];
  int accept_progress [MAX_CANDIDATES];     // last cube beat sent when the candidate was taken
  int accept_min_config [MAX_CANDIDATES];
  int matched_config [MAX_CANDIDATES];
  int config_floor = 0;                     // least configuration of a newly accepted candidate
  int accepted = 0;

  function automatic bit cand_blocked(input int i);
    return barrier < cand_barrier(i) || cube_progress < cand_gate(i) ||
           ((cand_flags(i) & WAIT_IDLE) != 0 && outstanding.size() != 0);
  endfunction

  task automatic cand_driver();
    core_align();
    for (int i = 0; i < cand_count; i++) begin
      cand_next = i;
      if (cand_blocked(i) || cand_delay(i) > 0) begin
        cand_valid = 1'b0;
        while (cand_blocked(i)) core_align();
        repeat (cand_delay(i)) core_align();
      end
      while (cand_gap_percent > 0 && random_below(100) < cand_gap_percent) begin
        cand_valid = 1'b0;
        core_align();
      end
      cand_valid = 1'b1;
      cand_data = cand_word(i);
      cand_presented = i;
      do @(posedge core_clk); while (!cand_ready);
      candidate_accepted(i);
      drive_skew();
    end
    cand_valid = 1'b0;
    cand_next = cand_count;
    cand_done = 1;
  endtask

  // SCOREBOARD
  int outstanding [$];                      // accepted candidates that owe a packet
  int core_resets = 0;
  int results_since_reset = 0;
  int dropped_expected = 0;
  int frame_errors_expected = 0;
  int packets = 0;
  int lost = 0;
  bit monotonic_configs = 0;
  int current_config = 0;
  int requested_config = 0;
  longint header_cycles [$];
  int latency_worst = 0;
  int latency_best = 1 << 30;

  function automatic void candidate_accepted(input int i);
    int disposition;
    accept_cycle[i] = core_cycle;
    accept_progress[i] = cube_progress;
    accept_min_config[i] = config_floor;
    matched_config[i] = -1;
    accepted++;
    disposition = cand_disposition(i);
    // A tile that had begun before the latest core reset is lost with it.
    if (disposition == LOST) begin
      int source;
      source = cand_source(i);
      disposition = (tile_first_cycle[source] >= 0 && tile_first_reset[source] < core_resets) ? DROP : RESULT;
    end
    case (disposition)
      RESULT: outstanding.push_back(i);
      DROP: dropped_expected++;
      RELEASE: ;
      default: fail($sformatf("candidate %0d has disposition %0d", i, disposition));
    endcase
  endfunction

  always @(negedge core_rst_n) begin
    lost += outstanding.size();
    outstanding.delete();
    core_resets++;
    results_since_reset = 0;
    dropped_expected = 0;
    frame_errors_expected = 0;
    beat_index = 0;
  end

  // RESULT MONITOR
  int beat_index = 0;
  logic [511:0] packet_beats [4];
  longint header_cycle;

  always @(posedge core_clk) begin
    // Outputs are judged only once the first reset has acted.
    if (core_resets > 0 && core_rst_n && res_tvalid && res_tready) begin
      if (res_tlast !== (beat_index == 3)) begin
        fail($sformatf("res_tlast is %0b on beat %0d of a packet", res_tlast, beat_index));
      end
      if (beat_index == 0) header_cycle = core_cycle;
      packet_beats[beat_index] = res_tdata;
      if (beat_index == 3) begin
        beat_index = 0;
        packet_received();
      end else begin
        beat_index++;
      end
    end
  end

  function automatic void packet_received();
    int i;
    int low;
    int high;
    int latency;
    logic [2047:0] packet;
    packet = {packet_beats[3], packet_beats[2], packet_beats[1], packet_beats[0]};
    packets++;
    results_since_reset++;
    header_cycles.push_back(header_cycle);
    if (outstanding.size() == 0) begin
      fail($sformatf("packet with tag %04h arrives with no candidate outstanding",
                     packet[47:32]));
      return;
    end
    i = outstanding.pop_front();
    if (monotonic_configs) begin
      low = current_config > accept_min_config[i] ? current_config : accept_min_config[i];
      high = requested_config;
    end else begin
      low = cand_config_low(i);
      high = cand_config_high(i);
    end
    for (int c = low; c <= high; c++) begin
      if (expected_mem[i * MAX_CONFIGS + c] !== '1 && expected_mem[i * MAX_CONFIGS + c] == packet) begin
        matched_config[i] = c;
        break;
      end
    end
    if (matched_config[i] < 0) begin
      report_mismatch(i, low, packet);
    end else if (monotonic_configs) begin
      current_config = matched_config[i];
    end
    latency = int'(header_cycle - accept_cycle[i]);
    if (latency > latency_worst) latency_worst = latency;
    if (latency < latency_best) latency_best = latency;
  endfunction

  function automatic void report_mismatch(input int i, input int c, input logic [2047:0] got);
    logic [2047:0] want;
    want = expected_mem[i * MAX_CONFIGS + c];
    fail($sformatf("candidate %0d (word %08h) packet differs from the model under configuration %0d",
                   i, cand_word(i), c));
    $display("  got  header: doppler %0d range %0d tile %0d tag %04h hyp %0d beam %0d rot %0d d %0d peak %0d ties %0b%0b",
             $signed(got[10:0]), got[18:16], got[29:24], got[47:32], got[50:48], got[54:52],
             got[58:56], got[71:64], got[115:96], got[129], got[128]);
    $display("  want header: doppler %0d range %0d tile %0d tag %04h hyp %0d beam %0d rot %0d d %0d peak %0d ties %0b%0b",
             $signed(want[10:0]), want[18:16], want[29:24], want[47:32], want[50:48], want[54:52],
             want[58:56], want[71:64], want[115:96], want[129], want[128]);
    for (int word = 0; word < 64; word++) begin
      if (got[32 * word +: 32] != want[32 * word +: 32]) begin
        $display("  first difference in beat %0d word %0d: got %08h want %08h",
                 word / 16, word % 16, got[32 * word +: 32], want[32 * word +: 32]);
        break;
      end
    end
  endfunction

  // RESULT READY
  int ready_mode = 0;                       // 0 high, 1 random, 2 low
  int ready_percent = 50;

  always @(posedge core_clk) begin
    case (ready_mode)
      0: res_tready <= 1'b1;
      1: res_tready <= random_below(100) < ready_percent;
      default: res_tready <= 1'b0;
    endcase
  end

  // STREAM ASSERTIONS
  bit hold_pending = 0;
  logic [511:0] held_data;
  logic held_last;
  int held_resets;

  always @(posedge core_clk) begin
    if (hold_pending && held_resets == core_resets && core_rst_n) begin
      if (!res_tvalid) fail("res_tvalid fell before res_tready");
      else if (res_tdata != held_data || res_tlast != held_last) fail("res_tdata or res_tlast changed while res_tready was low");
    end
    hold_pending = core_resets > 0 && core_rst_n && res_tvalid && !res_tready;
    held_data = res_tdata;
    held_last = res_tlast;
    held_resets = core_resets;
  end

  // No port may accept a transfer while the logic behind it is in reset.
  bit started = 0;

  realtime core_reset_time = 0;

  always @(negedge core_rst_n) core_reset_time = $realtime;

  always @(posedge core_clk) begin
    if (started && !core_rst_n && $realtime > core_reset_time && (cube_tready || cand_ready || res_tvalid)) begin
      fail($sformatf("core in reset with cube_tready %0b cand_ready %0b res_tvalid %0b",
                     cube_tready, cand_ready, res_tvalid));
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (started && (cube_tready || cand_ready || res_tvalid)) begin
      fail("ready or valid still high just after core_rst_n was asserted");
    end
  end

  realtime ring_reset_time = 0;

  always @(negedge ring_rst_n) begin
    ring_reset_time = $realtime;
    #0.001;
    if (started && ring_out_valid) fail("ring_out_valid still high just after ring_rst_n was asserted");
  end

  always @(posedge ring_clk) begin
    if (started && !ring_rst_n && $realtime > ring_reset_time && ring_out_valid) begin
      fail("ring_out_valid high while ring_rst_n is low");
    end
  end

  // cube_tready and cand_ready are registered, so they change only at a core_clk edge.
  always @(cube_tready or cand_ready or res_tvalid) begin
    if (started && core_rst_n && $realtime != core_edge_time) begin
      fail($sformatf("core port handshake changed between clock edges (cube_tready %0b cand_ready %0b res_tvalid %0b)",
                     cube_tready, cand_ready, res_tvalid));
    end
  end

  always @(ring_out_valid) begin
    if (started && ring_rst_n && $realtime != ring_edge_time) fail("ring_out_valid changed between ring_clk edges");
  end

  // RING MONITOR
  // A frame sampled on ring_in at one edge must leave on ring_out by the next.
  // Frames sampled in reset or on the first two edges after ring_rst_n rises are
  // dropped, and a frame in flight when the reset is asserted is lost. A reset
  // edge in the same instant as a ring edge leaves the count open by one edge.
  logic        ring_previous_valid = 0;
  logic [31:0] ring_previous_data;
  int          ring_previous_index = 0;
  realtime     ring_previous_time = 0;
  int          ring_quiet = 0;              // ring edges since ring_rst_n rose, this one included
  bit          ring_release_open = 0;
  realtime     ring_release_time = 0;
  logic [32:0] ring_responses [$];          // {dropped, frame out}

  always @(posedge ring_rst_n) ring_release_time = $realtime;

  always @(posedge ring_clk) begin
    bit must_drop;
    bit may_drop;
    if (!ring_rst_n) begin
      ring_quiet = 0;
    end else if (ring_quiet < 1000) begin
      ring_quiet++;
      if (ring_quiet == 1) ring_release_open = $realtime - ring_release_time < 0.001;
    end
    if (started && ring_previous_valid) begin
      must_drop = ring_previous_index <= 2;
      may_drop = must_drop || ring_reset_time >= ring_previous_time ||
                 (ring_release_open && ring_previous_index <= 3);
      if (must_drop && ring_previous_index > 0 && ring_release_open) must_drop = 0;
      if (ring_previous_index == 0 && ring_previous_time - ring_reset_time < 0.001) must_drop = 0;
      if (!ring_out_valid) begin
        if (!may_drop) fail($sformatf("ring frame %08h did not leave one ring cycle later", ring_previous_data));
        ring_responses.push_back({1'b1, ring_previous_data});
      end else begin
        if (must_drop) begin
          fail($sformatf("ring frame %08h sampled on edge %0d after the ring reset was not dropped",
                         ring_previous_data, ring_previous_index));
        end
        if (ring_out_data[31:16] != ring_previous_data[31:16]) begin
          fail($sformatf("ring frame %08h left as %08h", ring_previous_data, ring_out_data));
        end else if (!(ring_previous_data[31] && ring_previous_data[30:24] == NODE) &&
                     ring_out_data != ring_previous_data) begin
          fail($sformatf("ring frame %08h changed to %08h", ring_previous_data, ring_out_data));
        end
        ring_responses.push_back({1'b0, ring_out_data});
      end
    end else if (started && ring_out_valid && ring_rst_n && ring_quiet > 3) begin
      fail($sformatf("ring frame %08h leaves with none entered", ring_out_data));
    end
    ring_previous_valid <= ring_in_valid;
    ring_previous_data <= ring_in_data;
    ring_previous_index <= ring_quiet;
    ring_previous_time <= $realtime;
  end

  // RING MASTER
  function automatic logic [31:0] frame(input bit read, input logic [6:0] node,
                                        input logic [7:0] address, input logic [15:0] data);
    return {read, node, address, data};
  endfunction

  task automatic ring_align();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.2);
  endtask

  // Sends frames on consecutive ring cycles and returns what came back for each.
  task automatic ring_burst(input logic [31:0] frames [$], output logic [32:0] replies [$]);
    int base;
    replies.delete();
    ring_align();
    base = ring_responses.size();
    foreach (frames[k]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frames[k];
      ring_align();
    end
    ring_in_valid = 1'b0;
    for (int edge_count = 0; edge_count < 4 && ring_responses.size() < base + frames.size(); edge_count++) begin
      @(posedge ring_clk);
    end
    if (ring_responses.size() < base + frames.size()) begin
      fail("ring frames lost by the bench monitor");
    end
    while (ring_responses.size() > base) replies.push_back(ring_responses.pop_front());
    ring_responses.delete();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] frames [$];
    logic [32:0] replies [$];
    frames.push_back(frame(0, NODE, address, data));
    ring_burst(frames, replies);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] frames [$];
    logic [32:0] replies [$];
    frames.push_back(frame(1, NODE, address, 16'h5A5A));
    ring_burst(frames, replies);
    data = replies.size() > 0 && !replies[0][32] ? replies[0][15:0] : 16'hXXXX;
    if (replies.size() == 0 || replies[0][32]) fail($sformatf("read of register %02h lost", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] mask,
                                 input logic [15:0] value, input string what);
    logic [15:0] data;
    ring_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)",
                     what, address, data, value, mask));
    end
  endtask

  // Status registers show the core's last status transfer, so they are polled.
  task automatic poll_register(input logic [7:0] address, input logic [15:0] mask,
                               input logic [15:0] value, input real limit_ns, input string what);
    logic [15:0] data;
    realtime deadline;
    deadline = $realtime + limit_ns;
    do begin
      ring_read(address, data);
      if ((data & mask) == (value & mask)) return;
    end while ($realtime < deadline);
    fail($sformatf("%s: register %02h still reads %04h after %0.0f ns, expected %04h (mask %04h)",
                   what, address, data, limit_ns, value, mask));
  endtask

  task automatic poll_nonzero(input logic [7:0] address, input real limit_ns, input string what,
                              output logic [15:0] data);
    realtime deadline;
    deadline = $realtime + limit_ns;
    do begin
      ring_read(address, data);
      if (data != 16'h0000) return;
    end while ($realtime < deadline);
    fail($sformatf("%s: register %02h still reads 0 after %0.0f ns", what, address, limit_ns));
  endtask

  task automatic write_config(input int c);
    logic [31:0] frames [$];
    logic [32:0] replies [$];
    frames.push_back(frame(0, NODE, REG_PATTERN_LO, config_field(c, 0)));
    frames.push_back(frame(0, NODE, REG_PATTERN_HI, config_field(c, 1)));
    for (int m = 0; m < 6; m++) begin
      frames.push_back(frame(0, NODE, REG_TX_OFFSET + 8'(m), config_field(c, 2 + m)));
      frames.push_back(frame(0, NODE, REG_BEAM_STEP + 8'(m), config_field(c, 8 + m)));
    end
    ring_burst(frames, replies);
  endtask

  function automatic logic [15:0] control_commit(input int c);
    return {14'd0, 1'b1, config_enable(c)};
  endfunction

  // A commit is over when the ring side has started it and is no longer busy.
  task automatic wait_commit_done(input real limit_ns, input string what);
    poll_register(REG_CONTROL, 16'h0002, 16'h0000, limit_ns, {what, ": commit start"});
    poll_register(REG_FLAGS, 16'h0004, 16'h0000, limit_ns, {what, ": commit busy"});
  endtask

  task automatic commit_config(input int c, input int commits_after, input string what);
    write_config(c);
    ring_write(REG_CONTROL, control_commit(c));
    wait_commit_done(5000.0, what);
    if (config_refused(c)) begin
      poll_register(REG_FLAGS, 16'h0001, 16'h0001, 10000.0, {what, ": pattern refused"});
    end else begin
      poll_register(REG_FLAGS, 16'h0003, {14'd0, config_enable(c), 1'b0}, 10000.0, {what, ": flags"});
    end
    poll_register(REG_COMMITS, 16'hFFFF, 16'(commits_after), 10000.0, {what, ": commit count"});
  endtask

  task automatic check_counters(input string what);
    poll_register(REG_RESULTS, 16'hFFFF, 16'(results_since_reset), 10000.0, {what, ": RESULTS"});
    poll_register(REG_DROPPED, 16'hFFFF, 16'(dropped_expected), 10000.0, {what, ": DROPPED"});
    poll_register(REG_FRAME_ERRORS, 16'hFFFF, 16'(frame_errors_expected), 10000.0, {what, ": FRAME_ERRORS"});
  endtask

  function automatic logic [15:0] reset_value(input logic [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_PATTERN_LO: return 16'h4688;
      REG_PATTERN_HI: return 16'h01F5;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] register_mask(input logic [7:0] address);
    case (address)
      REG_CONTROL: return 16'h0003;
      REG_PATTERN_LO: return 16'h7FFF;
      REG_PATTERN_HI: return 16'h01FF;
      default: return 16'hFFFF;
    endcase
  endfunction

  task automatic check_shadow_control(input string what);
    expect_register(REG_ID, 16'hFFFF, ID_VALUE, what);
    expect_register(REG_CONTROL, 16'hFFFF, 16'h0000, what);
  endtask

  task automatic check_shadow_reset(input string what);
    logic [31:0] frames [$];
    logic [32:0] replies [$];
    logic [15:0] want [$];
    logic [7:0] address [$];
    address = {REG_ID, REG_CONTROL, REG_PATTERN_LO, REG_PATTERN_HI};
    want = {ID_VALUE, 16'h0000, 16'h4688, 16'h01F5};
    for (int m = 0; m < 6; m++) begin
      address.push_back(REG_TX_OFFSET + 8'(m));
      want.push_back(16'h0000);
      address.push_back(REG_BEAM_STEP + 8'(m));
      want.push_back(16'h0000);
    end
    foreach (address[k]) frames.push_back(frame(1, NODE, address[k], 16'hA5A5));
    ring_burst(frames, replies);
    foreach (address[k]) begin
      if (k >= replies.size() || replies[k][32]) fail($sformatf("%s: read of %02h lost", what, address[k]));
      else if (replies[k][15:0] != want[k]) begin
        fail($sformatf("%s: register %02h reads %04h, reset value %04h", what, address[k],
                       replies[k][15:0], want[k]));
      end
    end
  endtask

  // RESETS
  task automatic pulse_resets(input bit core, input bit ring, input real length_ns);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // Asserts the reset a random fraction of a core cycle after an edge, so it is asynchronous.
  task automatic pulse_after_edge(input bit core, input bit ring);
    @(posedge core_clk);
    #(period_ns * (0.05 + 0.9 * random_below(1000) / 1000.0));
    pulse_resets(core, ring, RESET_NS);
  endtask

  // Waits for a result beat inside a packet, for at most the given cycles.
  task automatic wait_mid_packet(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      if (res_tvalid && res_tready && beat_index == 1) break;
    end
  endtask

  // STAGES
  // A stage is idle when every candidate up to its barrier was taken and answered.
  task automatic wait_stage_idle(input int level, input real limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!((cand_next >= cand_count || cand_barrier(cand_next) > level) && !cand_valid &&
             outstanding.size() == 0)) begin
      core_wait(16);
      if ($realtime > deadline) begin
        fail($sformatf("%s: stage %0d not idle after %0.0f ns (next candidate %0d, %0d results outstanding)",
                       what, level, limit_ns, cand_next, outstanding.size()));
        return;
      end
    end
  endtask

  task automatic wait_all_done(input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!(cand_done && cube_done && outstanding.size() == 0)) begin
      core_wait(16);
      if ($realtime > deadline) begin
        fail($sformatf("traffic not finished after %0.0f ns: tile %0d, candidate %0d, %0d results outstanding",
                       limit_ns, cube_tile, cand_next, outstanding.size()));
        return;
      end
    end
    core_wait(300);
  endtask

  // START OF EVERY RUN
  // Both resets together at their minimum length, then configuration 0.
  task automatic power_up();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cube_tvalid = 1'b0;
    cube_tdata = '0;
    cube_tuser = '0;
    cube_tlast = 1'b0;
    cand_valid = 1'b0;
    cand_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    foreach (tile_first_cycle[t]) begin
      tile_first_cycle[t] = -1;
      tile_first_reset[t] = 0;
    end
    foreach (accept_cycle[i]) accept_cycle[i] = -1;
    load_cases();
    #1.0;
    started = 1;
    pulse_resets(1, 1, RESET_NS);
    ring_wait(4);
  endtask

  task automatic start_traffic();
    commit_config(0, 1, "first commit");
    barrier = 1;
    fork
      cube_driver();
      cand_driver();
    join_none
  endtask

  // WATCHDOG
  task automatic watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us (tile %0d, candidate %0d, %0d outstanding)",
                       test_name, limit_us, cube_tile, cand_next, outstanding.size()));
        finish_test();
      end
    join_none
  endtask

  // TESTS
  task automatic test_workload();
    int first;
    int last;
    real interval;
    watchdog(120);
    power_up();
    start_traffic();
    wait_all_done(100000.0);
    check_counters("workload");

    // Steady state leaves out the pipeline fill and the last packets.
    first = 8;
    last = header_cycles.size() - 2;
    if (last - first < 16) begin
      fail($sformatf("only %0d packets, too few for a steady interval", header_cycles.size()));
    end else begin
      interval = real'(header_cycles[last] - header_cycles[first]) / (last - first);
      $display("steady interval %0.2f cycles over %0d packets", interval, last - first);
      $display("FIGURE candidate_interval %0d", $rtoi(interval + 0.999));
    end
  endtask

  task automatic test_latency();
    watchdog(60);
    power_up();
    start_traffic();
    wait_all_done(40000.0);
    check_counters("latency");
    $display("idle latency from %0d to %0d cycles over %0d packets", latency_best, latency_worst, packets);
    $display("FIGURE idle_latency %0d", latency_worst);
  endtask

  task automatic test_backpressure();
    int held_accepts;
    watchdog(150);
    power_up();
    cube_gap_percent = 20;
    cand_gap_percent = 30;
    drive_late = 1;
    ready_mode = 2;
    start_traffic();

    // long hold: the pipeline fills and stops taking candidates
    while (!res_tvalid) @(posedge core_clk);
    held_accepts = accepted;
    core_wait(3000);
    $display("res_tready held low for 3000 cycles: %0d candidates accepted meanwhile",
             accepted - held_accepts);
    if (accepted - held_accepts > 8) fail("candidates keep being accepted while res_tready is held low");

    // toggling, then long stalls
    ready_mode = 1;
    ready_percent = 50;
    core_wait(6000);
    while (!(cand_done && outstanding.size() == 0)) begin
      ready_mode = 2;
      core_wait(100 + random_below(600));
      ready_mode = 1;
      ready_percent = 10 + random_below(90);
      core_wait(50 + random_below(400));
    end
    ready_mode = 0;
    wait_all_done(50000.0);
    check_counters("backpressure");
  endtask

  task automatic test_tiles();
    int release_word;
    int release_tile;
    watchdog(150);
    power_up();
    start_traffic();
    release_word = int'(params[0]);
    release_tile = int'(params[1]);

    // The release word must be on the pins before its tile's first beat.
    while (cand_presented < release_word) @(posedge core_clk);
    core_wait(200);
    if (tile_first_cycle[release_tile] >= 0) fail("tile of the early release started before the release word");
    barrier = 2;
    wait_stage_idle(2, 80000.0, "tiles");

    // Both halves free, then twice two tiles with one number.
    barrier = 3;
    wait_stage_idle(3, 40000.0, "tiles");
    barrier = 4;
    wait_all_done(40000.0);

    // Tile 0 can only start once tile 62, the older full half, is released.
    for (int t = 0; t < tile_count; t++) begin
      if (tile_tuser(t) == 6'd0 && tile_beats(t) == 2048) begin
        for (int i = 0; i < cand_count; i++) begin
          if (cand_word(i)[15:10] == 6'd62 && cand_word(i)[8]) begin
            $display("beats of tile 0 taken before the release of tile 62: %0d",
                     accept_progress[i] >= 4096 * t ? accept_progress[i] - 4096 * t + 1 : 0);
            if (accept_progress[i] >= 4096 * t + SKID_BEATS) fail("a tile started while both halves were full");
          end
        end
      end
    end
    check_counters("tiles");
  endtask

  task automatic test_numeric();
    watchdog(100);
    power_up();
    start_traffic();
    wait_stage_idle(1, 40000.0, "numeric");
    commit_config(1, 2, "offsets of 0x8000 and above");
    barrier = 2;
    wait_all_done(40000.0);
    check_counters("numeric");
  endtask

  // Six write frames on consecutive ring edges across the end of a ring reset
  // that ends half a ring cycle after an edge. The first is sampled in reset and
  // the next two on the first and second edges after ring_rst_n rises, so only
  // the last three may be written.
  task automatic ring_release_window();
    logic [31:0] frames [$];
    logic [32:0] replies [$];
    logic [15:0] value;
    for (int m = 0; m < 6; m++) begin
      frames.push_back(frame(0, NODE, REG_TX_OFFSET + 8'(m), 16'h1111 * 16'(m + 1) + 16'h0800));
    end
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 2);
    ring_rst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
      begin
        ring_wait(2);
        ring_burst(frames, replies);
      end
    join
    foreach (frames[m]) begin
      if (m >= replies.size()) begin
        fail("frames across the end of the ring reset lost by the bench monitor");
        break;
      end
      if (replies[m][32] != (m < 3)) begin
        fail($sformatf("frame %0d across the end of the ring reset: dropped %0b", m, replies[m][32]));
      end
      value = m < 3 ? 16'h0000 : frames[m][15:0];
      expect_register(REG_TX_OFFSET + 8'(m), 16'hFFFF, value,
                      $sformatf("frame %0d across the end of the ring reset", m));
    end
  endtask

  task automatic test_ring();
    logic [31:0] frames [$];
    logic [32:0] replies [$];
    logic [15:0] value;
    logic [7:0] address [$];
    logic [15:0] mask [$];
    logic [7:0] unmapped [$];
    watchdog(150);
    power_up();
    unmapped = {8'h04, 8'h0F, 8'h16, 8'h1F, 8'h26, 8'h2F, 8'h35, 8'h80, 8'hFF};

    // reset values
    check_shadow_reset("after both resets");
    for (int a = 'h30; a <= 'h34; a++) poll_register(8'(a), 16'hFFFF, 16'h0000, 10000.0, "status after both resets");

    // frames around the end of a ring reset
    ring_release_window();
    check_shadow_control("after the ring reset window");

    // every read-write register written and read back
    address = {REG_CONTROL, REG_PATTERN_LO, REG_PATTERN_HI};
    mask = {16'h0001, 16'h7FFF, 16'h01FF};
    for (int m = 0; m < 6; m++) begin
      address.push_back(REG_TX_OFFSET + 8'(m));
      mask.push_back(16'hFFFF);
      address.push_back(REG_BEAM_STEP + 8'(m));
      mask.push_back(16'hFFFF);
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (address[k]) begin
        value = 16'(random32());
        if (address[k] == REG_CONTROL) value[1] = 1'b0;
        ring_write(address[k], value);
        expect_register(address[k], mask[k], value, "write and read back");
      end
    end

    // read-only and unmapped registers ignore writes
    for (int a = 'h30; a <= 'h34; a++) begin
      ring_write(8'(a), 16'(random32()));
      expect_register(8'(a), 16'hFFFF, 16'h0000, "write to a status register");
    end
    ring_write(REG_ID, 16'h1234);
    expect_register(REG_ID, 16'hFFFF, ID_VALUE, "write to ID");
    foreach (unmapped[k]) begin
      ring_write(unmapped[k], 16'hFFFF);
      expect_register(unmapped[k], 16'hFFFF, 16'h0000, "unmapped address");
    end

    // back-to-back frames, with frames for other nodes in between
    ring_write(REG_TX_OFFSET, 16'h0000);
    frames.delete();
    frames.push_back(frame(0, NODE, REG_TX_OFFSET, 16'hC0DE));
    frames.push_back(frame(1, NODE, REG_TX_OFFSET, 16'h0000));
    frames.push_back(frame(0, 7'h11, REG_TX_OFFSET, 16'hBAD1));
    frames.push_back(frame(1, 7'h00, REG_TX_OFFSET, 16'h7777));
    frames.push_back(frame(0, NODE, REG_BEAM_STEP + 8'd5, 16'h8001));
    frames.push_back(frame(1, NODE, REG_BEAM_STEP + 8'd5, 16'h0000));
    frames.push_back(frame(1, 7'h7F, REG_ID, 16'h3333));
    frames.push_back(frame(0, 7'h0F, REG_PATTERN_HI, 16'h0000));
    frames.push_back(frame(1, NODE, REG_ID, 16'h0000));
    frames.push_back(frame(1, NODE, REG_TX_OFFSET, 16'h0000));
    ring_burst(frames, replies);
    if (replies.size() != frames.size()) fail("back-to-back frames lost");
    else begin
      if (replies[1][15:0] != 16'hC0DE) fail($sformatf("read after write returns %04h", replies[1][15:0]));
      if (replies[5][15:0] != 16'h8001) fail($sformatf("read after write returns %04h", replies[5][15:0]));
      if (replies[8][15:0] != ID_VALUE) fail($sformatf("ID reads %04h back to back", replies[8][15:0]));
      if (replies[9][15:0] != 16'hC0DE) fail("a frame for another node wrote this node's register");
      if (replies[3][15:0] != 16'h7777 || replies[6][15:0] != 16'h3333) fail("a read for another node was answered");
    end

    // a good configuration, then two refused patterns that must leave it in force
    start_traffic();
    wait_stage_idle(1, 20000.0, "ring");
    commit_config(1, 1, "pattern that is not a permutation");
    barrier = 2;
    wait_stage_idle(2, 20000.0, "ring");
    commit_config(2, 1, "empty slots four apart");
    barrier = 3;
    wait_stage_idle(3, 20000.0, "ring");
    commit_config(3, 2, "good pattern after refusals");
    barrier = 4;
    wait_stage_idle(4, 20000.0, "ring");

    // a commit written while the previous one is busy starts after it
    write_config(4);
    frames.delete();
    frames.push_back(frame(0, NODE, REG_CONTROL, control_commit(4)));
    frames.push_back(frame(1, NODE, REG_FLAGS, 16'h0000));
    frames.push_back(frame(1, NODE, REG_FLAGS, 16'h0000));
    frames.push_back(frame(0, NODE, REG_CONTROL, control_commit(4)));
    frames.push_back(frame(1, NODE, REG_CONTROL, 16'h0000));
    ring_burst(frames, replies);
    if (replies.size() != frames.size()) fail("frames of the double commit lost");
    else begin
      if (!replies[2][2]) fail("commit not busy two ring cycles after it was written");
      if (!replies[4][1]) fail("commit written while busy does not read as pending");
    end
    wait_commit_done(5000.0, "second commit");
    poll_register(REG_COMMITS, 16'hFFFF, 16'd4, 10000.0, "two commits counted");
    barrier = 5;
    wait_all_done(40000.0);
    check_counters("ring");
  endtask

  task automatic test_commit();
    watchdog(150);
    power_up();
    monotonic_configs = 1;
    start_traffic();
    for (int k = 1; k < config_count; k++) begin
      while (cube_events < k) @(posedge core_clk);
      write_config(k);
      requested_config = k;
      ring_write(REG_CONTROL, control_commit(k));
      wait_commit_done(10000.0, $sformatf("commit %0d under load", k));
      poll_register(REG_COMMITS, 16'hFFFF, 16'(k + 1), 10000.0, $sformatf("commit %0d under load", k));
      config_floor = k;
      $display("commit %0d applied at cycle %0d with %0d candidates accepted", k, core_cycle, accepted);
    end
    wait_all_done(100000.0);
    if (current_config != config_count - 1) fail($sformatf("last packets use configuration %0d", current_config));
    check_counters("commit");
  endtask

  task automatic test_resets();
    logic [31:0] frames [$];
    logic [32:0] replies [$];
    logic [7:0] address [$];
    bit seen_drop;
    watchdog(200);
    power_up();
    start_traffic();

    // CORE RESET IN MID-TRAFFIC
    // The drivers keep their beat and candidate presented, so both are on the pins
    // in the first cycle after the reset.
    while (cube_events < 1) @(posedge core_clk);
    wait_mid_packet(300);
    $display("core reset at cycle %0d, %0d packets so far", core_cycle, packets);
    pulse_after_edge(1, 0);
    poll_register(REG_RESULTS, 16'hFFFF, 16'h0000, 10000.0, "counters cleared by core reset");
    poll_register(REG_COMMITS, 16'hFFFF, 16'h0000, 10000.0, "commit count cleared by core reset");
    expect_register(REG_FLAGS, 16'h0003, 16'h0000, "configuration after core reset");
    commit_config(0, 1, "commit after core reset");
    barrier = 2;

    // RING RESET IN MID-TRAFFIC
    // A burst of writes runs through the reset. Frames before it are undone by the
    // reset, frames up to the second ring edge after it are dropped whole, and
    // later ones are taken. The ring monitor checks the edge.
    while (cube_events < 2) @(posedge core_clk);
    address = {REG_PATTERN_LO, REG_PATTERN_HI};
    for (int m = 0; m < 6; m++) address.push_back(REG_TX_OFFSET + 8'(m));
    for (int m = 0; m < 6; m++) address.push_back(REG_BEAM_STEP + 8'(m));
    frames.delete();
    foreach (address[k]) frames.push_back(frame(0, NODE, address[k], 16'h1111 * 16'(k % 7 + 1) + 16'(k)));
    fork
      ring_burst(frames, replies);
      begin
        ring_wait(5);
        #(RING_PERIOD_NS * random_below(1000) / 1000.0);
        pulse_resets(0, 1, RESET_NS);
      end
    join
    seen_drop = 0;
    foreach (address[k]) begin
      logic [15:0] want;
      if (k >= replies.size()) begin
        fail("ring frames lost across the ring reset");
        break;
      end
      if (replies[k][32]) seen_drop = 1;
      want = (seen_drop && !replies[k][32]) ? frames[k][15:0] : reset_value(address[k]);
      expect_register(address[k], register_mask(address[k]), want, $sformatf("frame %0d across the ring reset", k));
    end
    if (!seen_drop) fail("no frame was dropped during the ring reset");
    check_shadow_control("after ring reset");
    poll_register(REG_COMMITS, 16'hFFFF, 16'h0001, 10000.0, "status refilled after ring reset");
    expect_register(REG_FLAGS, 16'h0003, 16'h0002, "applied configuration kept over ring reset");

    // BOTH RESETS TOGETHER IN MID-TRAFFIC
    while (cube_events < 3) @(posedge core_clk);
    wait_mid_packet(300);
    $display("both resets at cycle %0d, %0d packets so far", core_cycle, packets);
    pulse_after_edge(1, 1);
    ring_wait(4);
    check_shadow_reset("after both resets");
    poll_register(REG_FLAGS, 16'h0003, 16'h0000, 10000.0, "configuration after both resets");
    commit_config(0, 1, "commit after both resets");
    barrier = 3;

    // COMMIT CUT BY A CORE RESET BEFORE ITS ACKNOWLEDGE
    // With res_tready low the core cannot drain, so the commit waits.
    while (cube_events < 4) @(posedge core_clk);
    ready_mode = 2;
    while (!res_tvalid) @(posedge core_clk);
    core_wait(100);
    write_config(1);
    ring_write(REG_CONTROL, control_commit(1));
    poll_register(REG_FLAGS, 16'h0004, 16'h0004, 2000.0, "commit busy before the core reset");
    core_wait(300);
    expect_register(REG_FLAGS, 16'h0004, 16'h0004, "commit still waiting for the drain");
    fork
      pulse_after_edge(1, 0);
      begin
        #(RESET_NS / 2);
        barrier = 4;
        ready_mode = 0;
      end
    join
    wait_commit_done(5000.0, "commit cut by core reset");
    poll_register(REG_RESULTS, 16'hFFFF, 16'h0000, 10000.0, "counters after the cut commit");
    expect_register(REG_COMMITS, 16'hFFFF, 16'h0000, "cut commit not applied");
    expect_register(REG_FLAGS, 16'h0003, 16'h0000, "configuration after the cut commit");
    commit_config(1, 1, "commit after the cut one");
    barrier = 5;
    wait_all_done(60000.0);
    check_counters("resets");
    $display("%0d packets, %0d lost to core resets", packets, lost);
  endtask

  // Measures the ring cycles from a commit frame to the end of its handshake.
  task automatic measure_commit(output int ring_cycles);
    longint begin_cycle;
    logic [15:0] data;
    bit seen_busy;
    ring_write(REG_CONTROL, 16'h0003);
    begin_cycle = ring_cycle;
    seen_busy = 0;
    do begin
      ring_read(REG_FLAGS, data);
      if (data[2]) seen_busy = 1;
    end while ((data[2] || (!seen_busy && ring_cycle - begin_cycle < 12)) && ring_cycle - begin_cycle < 1000);
    ring_cycles = int'(ring_cycle - begin_cycle);
    if (!seen_busy) fail("a commit never showed busy");
  endtask

  // Sends a commit frame and, offset core cycles after the ring edge that takes it,
  // asserts the chosen resets for their minimum length.
  task automatic commit_with_reset(input int offset, input bit core, input bit ring);
    @(posedge ring_clk);
    fork
      begin
        #(RING_PERIOD_NS * 0.2);
        ring_in_valid = 1'b1;
        ring_in_data = frame(0, NODE, REG_CONTROL, 16'h0003);
        ring_align();
        ring_in_valid = 1'b0;
      end
      begin
        core_wait(ring_ratio + offset);
        #(period_ns * (0.05 + 0.9 * random_below(1000) / 1000.0));
        pulse_resets(core, ring, RESET_NS);
      end
    join
    ring_wait(4);
    ring_responses.delete();
  endtask

  task automatic test_resets_core_steps();
    int start;
    int step;
    int count;
    int transfer;
    logic [15:0] commits;
    watchdog(400);
    power_up();
    start_traffic();
    start = int'($signed(params[0]));
    step = int'(params[1]);
    count = int'(params[2]);
    poll_register(REG_FRAME_ERRORS, 16'hFFFF, 16'h0001, 10000.0, "first frame error");
    measure_commit(transfer);
    poll_register(REG_COMMITS, 16'hFFFF, 16'h0002, 10000.0, "measured commit");
    $display("a commit takes %0d ring cycles; core reset stepped from %0d to %0d core cycles",
             transfer, start, start + step * (count - 1));
    if (start + step * (count - 1) < (transfer + 1) * ring_ratio) begin
      fail("the stepped window does not cover a commit; regenerate the case with more steps");
    end

    for (int k = 0; k < count; k++) begin
      commit_with_reset(start + step * k, 1, 0);

      // The ring side must finish its handshake whatever phase the reset cut.
      poll_register(REG_FLAGS, 16'h0004, 16'h0000, 5000.0, $sformatf("busy after core reset %0d", k));
      poll_register(REG_FRAME_ERRORS, 16'hFFFF, 16'h0000, 10000.0, $sformatf("status after core reset %0d", k));
      expect_register(REG_FLAGS, 16'h0001, 16'h0000, $sformatf("refusal flag after core reset %0d", k));

      // A new commit must work; the cut one may or may not have been applied.
      ring_write(REG_CONTROL, 16'h0003);
      wait_commit_done(5000.0, $sformatf("commit after core reset %0d", k));
      barrier = k + 2;
      poll_register(REG_FRAME_ERRORS, 16'hFFFF, 16'h0001, 10000.0, $sformatf("status after commit %0d", k));
      ring_read(REG_COMMITS, commits);
      if (commits != 16'd1 && commits != 16'd2) fail($sformatf("COMMITS reads %0d after core reset %0d and one commit", commits, k));
      expect_register(REG_FLAGS, 16'h0003, 16'h0002, $sformatf("flags after commit %0d", k));
    end
    barrier = count + 2;
    wait_all_done(40000.0);
    check_counters("core reset steps");
  endtask

  task automatic test_resets_ring_steps();
    int start;
    int step;
    int alone;
    int together_step;
    int together;
    int transfer;
    int commits;
    int in_force;
    int next;
    logic [15:0] data;
    watchdog(400);
    power_up();
    start_traffic();
    start = int'($signed(params[0]));
    step = int'(params[1]);
    alone = int'(params[2]);
    together_step = int'(params[3]);
    together = int'(params[4]);
    measure_commit(transfer);
    commits = 2;
    poll_register(REG_COMMITS, 16'hFFFF, 16'(commits), 10000.0, "measured commit");
    $display("a commit takes %0d ring cycles", transfer);
    if (start + step * (alone - 1) < (transfer + 1) * ring_ratio ||
        start + together_step * (together - 1) < (transfer + 1) * ring_ratio) begin
      fail("the stepped window does not cover a commit; regenerate the case with more steps");
    end

    // RING RESET ALONE
    // The commit either is applied whole or leaves the old configuration whole.
    in_force = 0;
    for (int k = 0; k < alone; k++) begin
      next = 1 - in_force;
      write_config(next);
      commit_with_reset(start + step * k, 0, 1);
      poll_register(REG_FLAGS, 16'h0004, 16'h0000, 5000.0, $sformatf("busy after ring reset %0d", k));
      poll_nonzero(REG_COMMITS, 10000.0, $sformatf("status after ring reset %0d", k), data);
      if (data == 16'(commits + 1)) begin
        commits++;
        in_force = next;
      end else if (data != 16'(commits)) begin
        fail($sformatf("COMMITS reads %0d after ring reset %0d, expected %0d or %0d", data, k, commits, commits + 1));
      end
      expect_register(REG_FLAGS, 16'h0003, 16'h0002, $sformatf("flags after ring reset %0d", k));
      check_shadow_reset($sformatf("after ring reset %0d", k));
      barrier = k + 2;
      wait_stage_idle(k + 2, 10000.0, "ring reset steps");
      if (matched_config[k] != in_force) begin
        fail($sformatf("after ring reset %0d the packet uses configuration %0d, COMMITS says %0d",
                       k, matched_config[k], in_force));
      end
    end

    // BOTH RESETS TOGETHER
    for (int k = 0; k < together; k++) begin
      write_config(1);
      commit_with_reset(start + together_step * k, 1, 1);
      poll_register(REG_FLAGS, 16'h0004, 16'h0000, 5000.0, $sformatf("busy after both resets %0d", k));
      check_shadow_reset($sformatf("after both resets %0d", k));
      commit_config(0, 1, $sformatf("commit after both resets %0d", k));
    end
    barrier = alone + together + 2;
    wait_all_done(40000.0);
    check_counters("ring reset steps");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    random_state = mix32(seed ^ 32'h5EED0001) | 32'h1;
    ring_ratio = $rtoi(RING_PERIOD_NS / period_ns + 0.5);
    case (test_name)
      "workload":          test_workload();
      "latency":           test_latency();
      "backpressure":      test_backpressure();
      "tiles":             test_tiles();
      "numeric":           test_numeric();
      "ring":              test_ring();
      "commit":            test_commit();
      "resets":            test_resets();
      "resets_core_steps": test_resets_core_steps();
      "resets_ring_steps": test_resets_ring_steps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!cand_done && test_name != "resets_ring_steps") fail("not every candidate was presented");
    $display("%s: %0d packets checked, %0d candidates accepted, %0d core cycles",
             test_name, packets, accepted, core_cycle);
    finish_test();
  end

endmodule
