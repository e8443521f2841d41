// Doppler-division MIMO demultiplexer with velocity extension.
module ddm_demux
  import ddm_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // CUBE STREAM
  input  logic [255:0] cube_tdata,
  input  logic [5:0]   cube_tuser,
  input  logic         cube_tvalid,
  input  logic         cube_tlast,
  output logic         cube_tready,

  // CANDIDATES
  input  logic [31:0]  cand_data,
  input  logic         cand_valid,
  output logic         cand_ready,

  // RESULTS
  output logic [511:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  // REGISTER RING
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic ring_rst;

  ddm_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_pin(core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  ddm_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_pin(ring_rst_n),
    .scan_mode(scan_mode),
    .rst      (ring_rst)
  );

  // BOUNDARY BETWEEN UNIT GROUPS
  cfg_t            core_cfg;
  logic            cand_hold;
  logic            front_idle;
  logic            engine_idle;
  logic            out_idle;
  logic            pipe_idle;
  event_t          events;
  logic            lane_valid;
  logic            lane_slot;
  bin_t [TX-1:0]   lanes;
  ctx_t            lane_ctx;
  logic            slot_release;
  logic            fft_valid;
  logic            fft_slot;
  logic [2:0]      fft_tx;
  bin_t            fft_spectrum;
  logic            win_valid;
  logic            win_slot;
  winner_t         win;

  assign pipe_idle = front_idle & engine_idle & out_idle;

  // FRONT
  logic                       tile_half_available;
  logic                       tile_alloc_half;
  logic                       beat_seen;
  logic [5:0]                 beat_tile;
  logic                       tile_start;
  logic                       tile_complete;
  logic                       tile_abort;
  logic                       tile_half;
  logic [BANKS-1:0]           bank_wr_en;
  logic                       bank_wr_half;
  logic [7:0]                 bank_wr_addr;
  bin_t                       bank_wr_data;
  logic                       lookup_valid;
  logic [5:0]                 lookup_tile;
  logic                       lookup_hit;
  logic                       lookup_half;
  logic                       lookup_gone;
  logic                       tile_release_valid;
  logic                       tile_release_half;
  logic                       bank_rd_en;
  logic                       bank_rd_first;
  logic                       bank_rd_half;
  logic [7:0]                 bank_rd_addr;
  bin_t [BANKS-1:0]           bank_rd_data;
  logic [BANKS-1:0][18:0]     bank_energy;
  logic [TX-1:0][BANKS-1:0]   lane_select;
  logic [2:0]                 empty_rotation;
  logic                       empty_tie;
  logic                       lane_load;

  ddm_cube_ingest u_cube_ingest (
    .clk           (core_clk),
    .rst           (core_rst),
    .cube_tdata    (cube_tdata),
    .cube_tuser    (cube_tuser),
    .cube_tvalid   (cube_tvalid),
    .cube_tlast    (cube_tlast),
    .cube_tready   (cube_tready),
    .half_available(tile_half_available),
    .alloc_half    (tile_alloc_half),
    .beat_seen     (beat_seen),
    .beat_tile     (beat_tile),
    .tile_start    (tile_start),
    .tile_complete (tile_complete),
    .tile_abort    (tile_abort),
    .tile_half     (tile_half),
    .wr_bank       (bank_wr_en),
    .wr_half       (bank_wr_half),
    .wr_addr       (bank_wr_addr),
    .wr_data       (bank_wr_data),
    .frame_error   (events.frame_error)
  );

  ddm_tile_ctrl u_tile_ctrl (
    .clk           (core_clk),
    .rst           (core_rst),
    .half_available(tile_half_available),
    .alloc_half    (tile_alloc_half),
    .beat_seen     (beat_seen),
    .beat_tile     (beat_tile),
    .tile_start    (tile_start),
    .tile_complete (tile_complete),
    .tile_abort    (tile_abort),
    .tile_half     (tile_half),
    .lookup_valid  (lookup_valid),
    .lookup_tile   (lookup_tile),
    .lookup_hit    (lookup_hit),
    .lookup_half   (lookup_half),
    .lookup_gone   (lookup_gone),
    .release_valid (tile_release_valid),
    .release_half  (tile_release_half)
  );

  ddm_gather_ctrl u_gather_ctrl (
    .clk          (core_clk),
    .rst          (core_rst),
    .cand_data    (cand_data),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .enable       (core_cfg.enable),
    .cand_hold    (cand_hold),
    .slot_release (slot_release),
    .front_idle   (front_idle),
    .cand_dropped (events.cand_dropped),
    .lookup_valid (lookup_valid),
    .lookup_tile  (lookup_tile),
    .lookup_hit   (lookup_hit),
    .lookup_half  (lookup_half),
    .lookup_gone  (lookup_gone),
    .release_valid(tile_release_valid),
    .release_half (tile_release_half),
    .rd_en        (bank_rd_en),
    .rd_first     (bank_rd_first),
    .rd_half      (bank_rd_half),
    .rd_addr      (bank_rd_addr),
    .rotation     (empty_rotation),
    .rotation_tie (empty_tie),
    .lane_load    (lane_load),
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_ctx     (lane_ctx)
  );

  ddm_bank u_bank_0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[0]),
    .wr_half (bank_wr_half),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_first(bank_rd_first),
    .rd_half (bank_rd_half),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[0]),
    .energy  (bank_energy[0])
  );

  ddm_bank u_bank_1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[1]),
    .wr_half (bank_wr_half),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_first(bank_rd_first),
    .rd_half (bank_rd_half),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[1]),
    .energy  (bank_energy[1])
  );

  ddm_bank u_bank_2 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[2]),
    .wr_half (bank_wr_half),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_first(bank_rd_first),
    .rd_half (bank_rd_half),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[2]),
    .energy  (bank_energy[2])
  );

  ddm_bank u_bank_3 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[3]),
    .wr_half (bank_wr_half),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_first(bank_rd_first),
    .rd_half (bank_rd_half),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[3]),
    .energy  (bank_energy[3])
  );

  ddm_bank u_bank_4 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[4]),
    .wr_half (bank_wr_half),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_first(bank_rd_first),
    .rd_half (bank_rd_half),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[4]),
    .energy  (bank_energy[4])
  );

  ddm_bank u_bank_5 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[5]),
    .wr_half (bank_wr_half),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_first(bank_rd_first),
    .rd_half (bank_rd_half),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[5]),
    .energy  (bank_energy[5])
  );

  ddm_bank u_bank_6 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[6]),
    .wr_half (bank_wr_half),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_first(bank_rd_first),
    .rd_half (bank_rd_half),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[6]),
    .energy  (bank_energy[6])
  );

  ddm_bank u_bank_7 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[7]),
    .wr_half (bank_wr_half),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_first(bank_rd_first),
    .rd_half (bank_rd_half),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[7]),
    .energy  (bank_energy[7])
  );

  ddm_empty_pair u_empty_pair (
    .clk     (core_clk),
    .pattern (core_cfg.pattern),
    .energy  (bank_energy),
    .select  (lane_select),
    .rotation(empty_rotation),
    .tie     (empty_tie)
  );

  ddm_band_rotate u_band_rotate (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .load     (lane_load),
    .bank_data(bank_rd_data),
    .select   (lane_select),
    .lanes    (lanes)
  );

  // HYPOTHESIS ENGINES
  logic                           engine_step_valid;
  logic [2:0]                     engine_step_pass;
  logic [2:0]                     engine_step_beam;
  logic [2:0]                     engine_step_tx;
  logic [15:0]                    engine_step_phase;
  logic [15:0]                    engine_step_tx_offset;
  sample_t                        engine_step_sample;
  logic [SLOTS-1:0][TX-1:0][15:0] engine_slot_base;
  logic                           engine_buffer_idle;
  logic [ENGINES-1:0]             engine_busy;
  logic [ENGINES-1:0]             engine_result_valid;
  logic [ENGINES-1:0][19:0]       engine_result_peak;
  logic [ENGINES-1:0][2:0]        engine_result_beam;

  ddm_spectrum_buf u_spectrum_buf (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_slot     (lane_slot),
    .lane_doppler  (lane_ctx.doppler),
    .fft_valid     (fft_valid),
    .fft_slot      (fft_slot),
    .fft_tx        (fft_tx),
    .fft_spectrum  (fft_spectrum),
    .tx_offset     (core_cfg.tx_offset),
    .beam_step     (core_cfg.beam_step),
    .step_valid    (engine_step_valid),
    .step_pass     (engine_step_pass),
    .step_beam     (engine_step_beam),
    .step_tx       (engine_step_tx),
    .step_phase    (engine_step_phase),
    .step_tx_offset(engine_step_tx_offset),
    .step_sample   (engine_step_sample),
    .slot_base     (engine_slot_base),
    .buffer_idle   (engine_buffer_idle)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    ddm_hyp_engine u_hyp_engine (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .first_hyp     (3'(engine)),
      .step_valid    (engine_step_valid),
      .step_pass     (engine_step_pass),
      .step_beam     (engine_step_beam),
      .step_tx       (engine_step_tx),
      .step_phase    (engine_step_phase),
      .step_tx_offset(engine_step_tx_offset),
      .step_sample   (engine_step_sample),
      .busy          (engine_busy[engine]),
      .result_valid  (engine_result_valid[engine]),
      .result_peak   (engine_result_peak[engine]),
      .result_beam   (engine_result_beam[engine])
    );
  end

  ddm_hyp_select u_hyp_select (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .result_valid(engine_result_valid),
    .result_peak (engine_result_peak),
    .result_beam (engine_result_beam),
    .slot_base   (engine_slot_base),
    .tx_offset   (core_cfg.tx_offset),
    .buffer_idle (engine_buffer_idle),
    .engine_busy (engine_busy),
    .win_valid   (win_valid),
    .win_slot    (win_slot),
    .win         (win),
    .engine_idle (engine_idle)
  );

  // FFT, BUFFERS, COMPENSATION AND RESULT STREAM
  logic                  channel_read_valid;
  logic                  channel_read_slot;
  logic [3:0]            channel_read_group;
  sample_t [3:0]         channel_read_data;
  ctx_t                  channel_read_ctx;
  logic [SLOTS-1:0]      channel_occupied;
  logic                  result_buffer_free;
  logic                  result_tx_idle;
  logic                  header_load;
  logic [2:0]            header_hyp;
  logic [2:0]            header_beam;
  logic [19:0]           header_peak;
  logic                  header_hyp_tie;
  logic [HYPS-1:0][19:0] header_hyp_peak;
  logic                  comp_valid;
  logic [3:0]            comp_group;
  sample_t [3:0]         comp_data;

  ddm_rx_fft u_rx_fft (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_slot   (lane_slot),
    .lanes       (lanes),
    .fft_valid   (fft_valid),
    .fft_slot    (fft_slot),
    .fft_tx      (fft_tx),
    .fft_spectrum(fft_spectrum)
  );

  ddm_channel_buf u_channel_buf (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_slot   (lane_slot),
    .lanes       (lanes),
    .lane_ctx    (lane_ctx),
    .read_valid  (channel_read_valid),
    .read_slot   (channel_read_slot),
    .read_group  (channel_read_group),
    .slot_release(slot_release),
    .read_data   (channel_read_data),
    .read_ctx    (channel_read_ctx),
    .occupied    (channel_occupied)
  );

  ddm_out_comp u_out_comp (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_slot       (win_slot),
    .win            (win),
    .slot_occupied  (channel_occupied),
    .read_data      (channel_read_data),
    .buffer_free    (result_buffer_free),
    .tx_idle        (result_tx_idle),
    .read_valid     (channel_read_valid),
    .read_slot      (channel_read_slot),
    .read_group     (channel_read_group),
    .slot_release   (slot_release),
    .header_load    (header_load),
    .header_hyp     (header_hyp),
    .header_beam    (header_beam),
    .header_peak    (header_peak),
    .header_hyp_tie (header_hyp_tie),
    .header_hyp_peak(header_hyp_peak),
    .comp_valid     (comp_valid),
    .comp_group     (comp_group),
    .comp_data      (comp_data),
    .out_idle       (out_idle)
  );

  ddm_result_tx u_result_tx (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .header_load    (header_load),
    .header_ctx     (channel_read_ctx),
    .header_hyp     (header_hyp),
    .header_beam    (header_beam),
    .header_peak    (header_peak),
    .header_hyp_tie (header_hyp_tie),
    .header_hyp_peak(header_hyp_peak),
    .comp_valid     (comp_valid),
    .comp_group     (comp_group),
    .comp_data      (comp_data),
    .res_tready     (res_tready),
    .buffer_free    (result_buffer_free),
    .tx_idle        (result_tx_idle),
    .result_sent    (events.result_sent),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast)
  );

  // RING, CONFIGURATION AND STATUS
  cfg_t    ring_shadow;
  logic    commit_pending;
  logic    commit_start;
  logic    commit_active;
  status_t status_hold;
  logic    status_load;

  ddm_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .scan_en       (scan_en),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .shadow        (ring_shadow),
    .commit_pending(commit_pending),
    .commit_start  (commit_start),
    .commit_active (commit_active),
    .status_hold   (status_hold),
    .status_load   (status_load)
  );

  ddm_cfg_cdc u_cfg_cdc (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .shadow        (ring_shadow),
    .commit_pending(commit_pending),
    .commit_start  (commit_start),
    .commit_active (commit_active),
    .status_hold   (status_hold),
    .status_load   (status_load),
    .pipe_idle     (pipe_idle),
    .events        (events),
    .core_cfg      (core_cfg),
    .cand_hold     (cand_hold)
  );

  // SCAN
  // Chains are stitched in the layout; the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
