// Commit and status handshakes between the ring and core clock domains.
module ddm_cfg_cdc
  import ddm_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst,
  input  logic    core_clk,
  input  logic    core_rst,
  input  logic    scan_en,
  input  cfg_t    shadow,
  input  logic    commit_pending,
  output logic    commit_start,
  output logic    commit_active,
  output status_t status_hold,
  output logic    status_load,
  input  logic    pipe_idle,
  input  event_t  events,
  output cfg_t    core_cfg,
  output logic    cand_hold
);

  localparam cfg_t CFG_RESET = '{
    enable:    1'b0,
    pattern:   {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0},
    tx_offset: '0,
    beam_step: '0
  };

  // HANDSHAKE SIGNALS
  logic cfg_req;                               // ring_clk
  logic cfg_ack;                               // core_clk
  logic status_req;                            // core_clk
  logic status_ack;                            // ring_clk
  logic cfg_ack_seen;
  logic cfg_req_seen;
  logic status_req_seen;
  logic status_ack_seen;

  ddm_sync #(
    .RESET_VALUE(1'b1)
  ) u_cfg_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d  (cfg_ack),
    .q  (cfg_ack_seen)
  );

  ddm_sync #(
    .RESET_VALUE(1'b1)
  ) u_cfg_req_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (cfg_req),
    .q  (cfg_req_seen)
  );

  ddm_sync #(
    .RESET_VALUE(1'b1)
  ) u_status_req_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d  (status_req),
    .q  (status_req_seen)
  );

  ddm_sync #(
    .RESET_VALUE(1'b1)
  ) u_status_ack_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (status_ack),
    .q  (status_ack_seen)
  );

  // COMMIT REQUEST, RING SIDE
  logic cfg_hold_clk;
  cfg_t cfg_hold;

  assign commit_start = commit_pending & ~cfg_req & ~cfg_ack_seen;
  assign commit_active = cfg_req | cfg_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_req <= 1'b0;
    end else if (commit_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_seen) begin
      cfg_req <= 1'b0;
    end
  end

  // The holding register keeps its value through a ring reset, since the core may be copying it.
  ddm_clock_gate u_cfg_hold_gate (
    .clk    (ring_clk),
    .en     (commit_start),
    .rst    (1'b0),
    .scan_en(scan_en),
    .gclk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold <= shadow;
  end

  // COMMIT, CORE SIDE
  typedef enum logic [2:0] {
    COMMIT_FLUSH_0,
    COMMIT_FLUSH_1,
    COMMIT_RESUME,
    COMMIT_IDLE,
    COMMIT_DRAIN,
    COMMIT_ACK
  } commit_state_t;

  commit_state_t commit_state;
  commit_state_t commit_next;
  logic          pipe_idle_q;
  logic [1:0]    drain_wait;
  logic          drain_settled;
  logic          drained;
  logic          stage;
  logic          pattern_ok;
  logic          apply;
  logic          refuse;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pipe_idle_q <= 1'b0;
    end else begin
      pipe_idle_q <= pipe_idle;
    end
  end

  // Ignore pipe_idle for the first cycles of a drain, until a candidate taken just before
  // cand_hold rose has had time to pull it low.
  always_ff @(posedge core_clk) begin
    if (core_rst || commit_state != COMMIT_DRAIN) begin
      drain_wait <= '0;
    end else if (!drain_settled) begin
      drain_wait <= drain_wait + 2'd1;
    end
  end

  assign drain_settled = &drain_wait;
  assign stage = (commit_state == COMMIT_IDLE) & cfg_req_seen;
  assign drained = (commit_state == COMMIT_DRAIN) & drain_settled & pipe_idle_q;
  assign apply = drained & cfg_req_seen & pattern_ok;
  assign refuse = drained & cfg_req_seen & ~pattern_ok;

  always_comb begin
    commit_next = commit_state;
    case (commit_state)
      COMMIT_FLUSH_0: commit_next = COMMIT_FLUSH_1;
      COMMIT_FLUSH_1: commit_next = COMMIT_RESUME;
      COMMIT_RESUME:  commit_next = cfg_req_seen ? COMMIT_ACK : COMMIT_IDLE;
      COMMIT_IDLE:    commit_next = cfg_req_seen ? COMMIT_DRAIN : COMMIT_IDLE;
      COMMIT_DRAIN: begin
        if (!cfg_req_seen) begin
          commit_next = COMMIT_IDLE;
        end else if (drained) begin
          commit_next = COMMIT_ACK;
        end
      end
      COMMIT_ACK:     commit_next = cfg_req_seen ? COMMIT_ACK : COMMIT_IDLE;
      default:        commit_next = COMMIT_FLUSH_0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commit_state <= COMMIT_FLUSH_0;
      cfg_ack <= 1'b0;
      cand_hold <= 1'b0;
    end else begin
      commit_state <= commit_next;
      cfg_ack <= commit_next == COMMIT_ACK;
      cand_hold <= commit_next == COMMIT_DRAIN;
    end
  end

  // STAGING AND PATTERN CHECK
  logic       staged_clk;
  cfg_t       staged;
  logic [7:0] bands_used;
  logic [2:0] empty_gap;

  // The gate opens only on the synchronized request, so that the copy is qualified by it alone.
  ddm_clock_gate u_staged_gate (
    .clk    (core_clk),
    .en     (stage),
    .rst    (1'b0),
    .scan_en(scan_en),
    .gclk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= cfg_hold;
  end

  always_comb begin
    bands_used = '0;
    for (int slot = 0; slot < BANKS; slot++) begin
      bands_used[staged.pattern[slot]] = 1'b1;
    end
  end

  assign empty_gap = staged.pattern[7] - staged.pattern[6];

  always_ff @(posedge core_clk) begin
    pattern_ok <= (&bands_used) & (empty_gap != 3'd4);
  end

  // APPLIED CONFIGURATION
  logic applied_clk;
  logic pattern_refused;

  ddm_clock_gate u_applied_gate (
    .clk    (core_clk),
    .en     (apply),
    .rst    (core_rst),
    .scan_en(scan_en),
    .gclk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (core_rst) begin
      core_cfg <= CFG_RESET;
    end else begin
      core_cfg <= staged;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pattern_refused <= 1'b0;
    end else if (apply) begin
      pattern_refused <= 1'b0;
    end else if (refuse) begin
      pattern_refused <= 1'b1;
    end
  end

  // COUNTERS
  event_t      events_q;
  logic [15:0] commits;
  logic [15:0] results;
  logic [15:0] dropped;
  logic [15:0] frame_errors;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commits <= '0;
    end else if (apply) begin
      commits <= commits + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      results <= '0;
    end else if (events_q.result_sent) begin
      results <= results + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dropped <= '0;
    end else if (events_q.cand_dropped) begin
      dropped <= dropped + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_errors <= '0;
    end else if (events_q.frame_error) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  // STATUS REQUEST, CORE SIDE
  typedef struct packed {
    logic [15:0] commits;
    logic [15:0] results;
    logic [15:0] dropped;
    logic [15:0] frame_errors;
    logic        enable;
    logic        pattern_refused;
  } snapshot_t;

  logic      status_fill;
  logic      snapshot_clk;
  snapshot_t snapshot;

  assign status_fill = ~status_req & ~status_ack_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_req <= 1'b0;
    end else if (status_fill) begin
      status_req <= 1'b1;
    end else if (status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  // No reset opens this gate: the ring may still be copying the snapshot while the core is in reset.
  ddm_clock_gate u_snapshot_gate (
    .clk    (core_clk),
    .en     (status_fill),
    .rst    (1'b0),
    .scan_en(scan_en),
    .gclk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot.commits <= commits;
    snapshot.results <= results;
    snapshot.dropped <= dropped;
    snapshot.frame_errors <= frame_errors;
    snapshot.enable <= core_cfg.enable;
    snapshot.pattern_refused <= pattern_refused;
  end

  assign status_hold.commits = snapshot.commits;
  assign status_hold.results = snapshot.results;
  assign status_hold.dropped = snapshot.dropped;
  assign status_hold.frame_errors = snapshot.frame_errors;
  assign status_hold.flags = {14'd0, snapshot.enable, snapshot.pattern_refused};

  // STATUS COPY, RING SIDE
  typedef enum logic [2:0] {
    STATUS_FLUSH_0,
    STATUS_FLUSH_1,
    STATUS_RESUME,
    STATUS_IDLE,
    STATUS_ACK
  } status_state_t;

  status_state_t status_state;
  status_state_t status_next;

  always_comb begin
    status_next = status_state;
    case (status_state)
      STATUS_FLUSH_0: status_next = STATUS_FLUSH_1;
      STATUS_FLUSH_1: status_next = STATUS_RESUME;
      STATUS_RESUME:  status_next = status_req_seen ? STATUS_ACK : STATUS_IDLE;
      STATUS_IDLE:    status_next = status_req_seen ? STATUS_ACK : STATUS_IDLE;
      STATUS_ACK:     status_next = status_req_seen ? STATUS_ACK : STATUS_IDLE;
      default:        status_next = STATUS_FLUSH_0;
    endcase
  end

  assign status_load = (status_state == STATUS_IDLE) & status_req_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_state <= STATUS_FLUSH_0;
      status_ack <= 1'b0;
    end else begin
      status_state <= status_next;
      status_ack <= status_next == STATUS_ACK;
    end
  end

endmodule
