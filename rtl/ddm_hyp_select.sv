// Winner across the hypothesis engines and the velocity phases of the winning fold.
module ddm_hyp_select
  import ddm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic [ENGINES-1:0]             result_valid,
  input  logic [ENGINES-1:0][19:0]       result_peak,
  input  logic [ENGINES-1:0][2:0]        result_beam,

  input  logic [SLOTS-1:0][TX-1:0][15:0] slot_base,
  input  logic [TX-1:0][15:0]            tx_offset,
  input  logic                           buffer_idle,
  input  logic [ENGINES-1:0]             engine_busy,

  output logic                           win_valid,
  output logic                           win_slot,
  output winner_t                        win,
  output logic                           engine_idle
);

  localparam int CANDIDATES = ENGINES + 1;          // the best so far, then one per engine
  localparam int PASS_HYPS = HYPS_PER_ENGINE * ENGINES;

  // PASS AND SLOT
  // Engine 0 has a hypothesis in every pass and its result marks the pass.
  logic       pass_done;
  logic [2:0] pass;
  logic       last_pass;
  logic       final_pass;
  logic       slot;

  assign pass_done = result_valid[0];
  assign last_pass = pass == 3'(HYPS_PER_ENGINE - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass <= '0;
      final_pass <= 1'b0;
      win_valid <= 1'b0;
      slot <= 1'b0;
    end else begin
      if (pass_done) begin
        pass <= last_pass ? 3'd0 : pass + 3'd1;
      end
      final_pass <= pass_done && last_pass;
      win_valid <= final_pass;
      if (win_valid) begin
        slot <= !slot;
      end
    end
  end

  // COMPARISON
  // Candidates are in hypothesis order. The winner is the first one that no
  // earlier candidate reaches and no later one exceeds.
  logic [CANDIDATES-1:0]        candidate_valid;
  logic [CANDIDATES-1:0][19:0]  candidate_peak;
  logic [CANDIDATES-1:0][2:0]   candidate_beam;
  logic [CANDIDATES-1:0][2:0]   candidate_hyp;
  logic [CANDIDATES-1:0]        wins;
  logic [19:0]                  best_peak;
  logic [2:0]                   best_beam;
  logic [2:0]                   best_hyp;
  logic                         best_tie;
  logic [19:0]                  next_peak;
  logic [2:0]                   next_beam;
  logic [2:0]                   next_hyp;
  logic                         next_tie;

  always_comb begin
    candidate_valid[0] = pass != 3'd0;
    candidate_peak[0] = best_peak;
    candidate_beam[0] = best_beam;
    candidate_hyp[0] = best_hyp;
    for (int engine = 0; engine < ENGINES; engine++) begin
      candidate_valid[engine + 1] = result_valid[engine];
      candidate_peak[engine + 1] = result_peak[engine];
      candidate_beam[engine + 1] = result_beam[engine];
      candidate_hyp[engine + 1] = 3'(int'(pass) * ENGINES + engine);
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      wins[candidate] = candidate_valid[candidate];
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < candidate && candidate_valid[other] && candidate_peak[candidate] <= candidate_peak[other]) begin
          wins[candidate] = 1'b0;
        end
        if (other > candidate && candidate_valid[other] && candidate_peak[candidate] < candidate_peak[other]) begin
          wins[candidate] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    next_peak = '0;
    next_beam = '0;
    next_hyp = '0;
    next_tie = wins[0] & best_tie;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      next_peak = next_peak | (wins[candidate] ? candidate_peak[candidate] : 20'd0);
      next_beam = next_beam | (wins[candidate] ? candidate_beam[candidate] : 3'd0);
      next_hyp = next_hyp | (wins[candidate] ? candidate_hyp[candidate] : 3'd0);
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other != candidate && wins[candidate] && candidate_valid[other] && candidate_peak[other] == candidate_peak[candidate]) begin
          next_tie = 1'b1;
        end
      end
    end
  end

  // PEAKS OF THE SLOT
  // Each pass shifts in one peak per engine. After the last pass, hypothesis h
  // sits at position h.
  logic                         pass_clk;
  logic [PASS_HYPS-1:0][19:0]   pass_peaks;

  ddm_clock_gate u_pass_gate (
    .clk    (clk),
    .en     (pass_done),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    best_peak <= next_peak;
    best_beam <= next_beam;
    best_hyp <= next_hyp;
    best_tie <= next_tie;
    pass_peaks <= {result_peak, pass_peaks[PASS_HYPS-1:ENGINES]};
  end

  // VELOCITY PHASE OF THE WINNER
  // v(m, h*) = base[m] + f * tx_offset[m], f = h* - 3 as a three-bit two's complement number.
  logic                  final_clk;
  logic [2:0]            fold;
  logic [TX-1:0][15:0]   vphase;

  assign fold = best_hyp - 3'd3;

  ddm_clock_gate u_final_gate (
    .clk    (clk),
    .en     (final_pass),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    for (int tx = 0; tx < TX; tx++) begin
      vphase[tx] <= slot_base[slot][tx]
                  + (fold[0] ? tx_offset[tx] : 16'd0)
                  + (fold[1] ? {tx_offset[tx][14:0], 1'b0} : 16'd0)
                  - (fold[2] ? {tx_offset[tx][13:0], 2'b0} : 16'd0);
    end
  end

  // WINNER
  assign win_slot = slot;

  always_comb begin
    win.vphase = vphase;
    win.hyp_peak = pass_peaks[HYPS-1:0];
    win.hyp_tie = best_tie;
    win.peak = best_peak;
    win.beam = best_beam;
    win.hyp = best_hyp;
  end

  assign engine_idle = buffer_idle && engine_busy == '0 && pass == 3'd0 && !final_pass && !win_valid;

endmodule
