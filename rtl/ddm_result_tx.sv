// Result buffer of one packet and the four-beat result stream.
module ddm_result_tx
  import ddm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  header_load,
  input  ctx_t                  header_ctx,
  input  logic [2:0]            header_hyp,
  input  logic [2:0]            header_beam,
  input  logic [19:0]           header_peak,
  input  logic                  header_hyp_tie,
  input  logic [HYPS-1:0][19:0] header_hyp_peak,
  input  logic                  comp_valid,
  input  logic [3:0]            comp_group,
  input  sample_t [3:0]         comp_data,
  input  logic                  res_tready,
  output logic                  buffer_free,
  output logic                  tx_idle,
  output logic                  result_sent,
  output logic [511:0]          res_tdata,
  output logic                  res_tvalid,
  output logic                  res_tlast
);

  localparam int GROUPS = TX * RX / 4;
  localparam int HEADER_READY = 9;             // groups written before beat 0 leaves

  // HEADER REGISTER
  logic                  header_clk;
  ctx_t                  ctx;
  logic [2:0]            hyp;
  logic [2:0]            beam;
  logic [19:0]           peak;
  logic                  hyp_tie;
  logic [HYPS-1:0][19:0] hyp_peak;

  ddm_clock_gate u_header_gate (
    .clk    (clk),
    .en     (header_load),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    ctx <= header_ctx;
    hyp <= header_hyp;
    beam <= header_beam;
    peak <= header_peak;
    hyp_tie <= header_hyp_tie;
    hyp_peak <= header_hyp_peak;
  end

  // CHANNEL GROUPS
  sample_t [3:0] group [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic          group_clk;
    sample_t [3:0] channels;

    ddm_clock_gate u_gate (
      .clk    (clk),
      .en     (comp_valid && comp_group == 4'(g)),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (group_clk)
    );

    always_ff @(posedge group_clk)
      channels <= comp_data;

    assign group[g] = channels;
  end

  // BUFFER STATE
  // A packet is pending from its header load until beat 3 enters the pin
  // registers. The toggle that ends it sits behind the pin clock gate, so it
  // moves only on an edge that loads a beat.
  logic       packet_in;
  logic       packet_out;
  logic       pending;
  logic [3:0] groups_written;

  assign pending = packet_in ^ packet_out;
  assign buffer_free = !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_in <= 1'b0;
      groups_written <= '0;
    end else if (header_load) begin
      packet_in <= !packet_in;
      groups_written <= '0;
    end else if (comp_valid) begin
      groups_written <= groups_written + 4'd1;
    end
  end

  // BEAT ASSEMBLY
  logic [1:0]   beat;
  logic         beat_ready;
  logic [511:0] header_word;
  logic [10:0]  doppler;
  logic [511:0] beat_word;

  // Beat 0 waits until the last group will be written before beat 3 is due,
  // so the four beats leave back to back.
  always_comb begin
    case (beat)
      2'd0: beat_ready = pending && groups_written >= 4'(HEADER_READY);
      2'd3: beat_ready = pending && groups_written == 4'(GROUPS);
      default: beat_ready = pending;
    endcase
  end

  assign doppler = {hyp - 3'd3, ctx.doppler};

  always_comb begin
    header_word = '0;
    header_word[15:0] = 16'(signed'(doppler));
    header_word[18:16] = ctx.range_bin;
    header_word[29:24] = ctx.tile;
    header_word[47:32] = ctx.tag;
    header_word[50:48] = hyp;
    header_word[54:52] = beam;
    header_word[58:56] = ctx.rotation;
    header_word[71:64] = ctx.doppler;
    header_word[115:96] = peak;
    header_word[128] = ctx.rotation_tie;
    header_word[129] = hyp_tie;
    for (int h = 0; h < HYPS; h++)
      header_word[160+32*h +: 20] = hyp_peak[h];
  end

  always_comb begin
    case (beat)
      2'd0: beat_word = header_word;
      2'd1: beat_word = {group[3], group[2], group[1], group[0]};
      2'd2: beat_word = {group[7], group[6], group[5], group[4]};
      default: beat_word = {group[11], group[10], group[9], group[8]};
    endcase
  end

  // PIN REGISTERS
  logic pin_clk;
  logic tvalid;

  ddm_clock_gate u_pin_gate (
    .clk    (clk),
    .en     (res_tready | !tvalid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (rst) begin
      tvalid <= 1'b0;
      res_tlast <= 1'b0;
      beat <= '0;
      packet_out <= 1'b0;
    end else begin
      tvalid <= beat_ready;
      res_tlast <= beat_ready && beat == 2'd3;
      if (beat_ready) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3)
          packet_out <= !packet_out;
      end
    end
  end

  always_ff @(posedge pin_clk)
    res_tdata <= beat_word;

  // Valid is masked by the reset itself, because the reset asserts without a
  // clock edge and the pin register clears only at the next one.
  assign res_tvalid = tvalid && !rst;

  // RESULT EVENT
  logic tready_seen;
  logic last_shown;

  always_ff @(posedge clk)
    tready_seen <= res_tready;

  always_ff @(posedge clk) begin
    if (rst)
      last_shown <= 1'b0;
    else
      last_shown <= res_tvalid && res_tlast;
  end

  assign result_sent = tready_seen && last_shown;
  assign tx_idle = !pending && !tvalid;

endmodule
