// Eight-point receive FFT over the receivers, one transmitter a cycle.
module ddm_rx_fft
  import ddm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          lane_valid,
  input  logic          lane_slot,
  input  bin_t [TX-1:0] lanes,
  output logic          fft_valid,
  output logic          fft_slot,
  output logic [2:0]    fft_tx,
  output bin_t          fft_spectrum
);

  localparam int DEPTH = 11;                   // lane mux to spectrum register
  localparam int DELAY = 4;                    // twiddle stages beside the exact terms

  // ARITHMETIC
  function automatic q15_t saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'sd32767;
    if (value < -19'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic q15_t halve(input logic signed [16:0] sum);
    logic signed [18:0] floor_half;
    floor_half = 19'(sum >>> 1);
    return saturate(floor_half + 19'(sum[1] & sum[0]));
  endfunction

  function automatic q15_t round_product(input logic signed [31:0] product);
    logic signed [18:0] floor_part;
    logic               round_up;
    floor_part = 19'(product >>> 13);
    round_up = product[12] & ((|product[11:0]) | product[13]);
    return saturate(floor_part + 19'(round_up));
  endfunction

  function automatic logic [2:0] reversed(input logic [2:0] index);
    return {index[0], index[1], index[2]};
  endfunction

  // LANE FEED
  logic       feeding;
  logic [2:0] feed_tx;
  logic       feed_slot;
  logic       feed_valid;
  logic       in_slot;

  assign feed_valid = lane_valid | feeding;
  assign in_slot = feeding ? feed_slot : lane_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      feeding <= 1'b0;
      feed_tx <= '0;
    end else if (feed_valid) begin
      feeding <= feed_tx != 3'(TX - 1);
      feed_tx <= (feed_tx == 3'(TX - 1)) ? '0 : feed_tx + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid)
      feed_slot <= lane_slot;
  end

  assert property (@(posedge clk) disable iff (rst) lane_valid |-> !feeding);

  // STAGE VALIDS
  logic [DEPTH-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-2:0], feed_valid};
  end

  assign fft_valid = stage_valid[DEPTH-1];

  // CLOCK GATE
  logic fft_clk;

  ddm_clock_gate u_gate (
    .clk    (clk),
    .en     (feed_valid | (|stage_valid[DEPTH-2:0])),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (fft_clk)
  );

  // TRANSMITTER AND SLOT
  logic [2:0] stage_tx   [DEPTH];
  logic       stage_slot [DEPTH];

  always_ff @(posedge fft_clk) begin
    stage_tx[0] <= feed_tx;
    stage_slot[0] <= in_slot;
    for (int k = 1; k < DEPTH; k++) begin
      stage_tx[k] <= stage_tx[k-1];
      stage_slot[k] <= stage_slot[k-1];
    end
  end

  assign fft_tx = stage_tx[DEPTH-1];
  assign fft_slot = stage_slot[DEPTH-1];

  // INPUT REGISTER
  bin_t fed_lane;
  q15_t x_re [RX];
  q15_t x_im [RX];

  always_comb begin
    fed_lane = lanes[0];
    for (int m = 1; m < TX; m++)
      if (feed_tx == 3'(m))
        fed_lane = lanes[m];
  end

  always_ff @(posedge fft_clk) begin
    for (int r = 0; r < RX; r++) begin
      x_re[r] <= fed_lane[r].i;
      x_im[r] <= fed_lane[r].q;
    end
  end

  // STAGE 1
  logic signed [16:0] sum1_re [RX];
  logic signed [16:0] sum1_im [RX];
  q15_t               half1_re [RX];
  q15_t               half1_im [RX];

  always_ff @(posedge fft_clk) begin
    for (int i = 0; i < RX; i += 2) begin
      sum1_re[i] <= 17'(x_re[reversed(3'(i))]) + 17'(x_re[reversed(3'(i + 1))]);
      sum1_im[i] <= 17'(x_im[reversed(3'(i))]) + 17'(x_im[reversed(3'(i + 1))]);
      sum1_re[i+1] <= 17'(x_re[reversed(3'(i))]) - 17'(x_re[reversed(3'(i + 1))]);
      sum1_im[i+1] <= 17'(x_im[reversed(3'(i))]) - 17'(x_im[reversed(3'(i + 1))]);
    end
  end

  always_ff @(posedge fft_clk) begin
    for (int i = 0; i < RX; i++) begin
      half1_re[i] <= halve(sum1_re[i]);
      half1_im[i] <= halve(sum1_im[i]);
    end
  end

  // STAGE 2
  logic signed [16:0] sum2_re [RX];
  logic signed [16:0] sum2_im [RX];
  q15_t               half2_re [RX];
  q15_t               half2_im [RX];

  always_ff @(posedge fft_clk) begin
    for (int g = 0; g < RX; g += 4) begin
      sum2_re[g] <= 17'(half1_re[g]) + 17'(half1_re[g+2]);
      sum2_im[g] <= 17'(half1_im[g]) + 17'(half1_im[g+2]);
      sum2_re[g+2] <= 17'(half1_re[g]) - 17'(half1_re[g+2]);
      sum2_im[g+2] <= 17'(half1_im[g]) - 17'(half1_im[g+2]);

      sum2_re[g+1] <= 17'(half1_re[g+1]) + 17'(half1_im[g+3]);
      sum2_im[g+1] <= 17'(half1_im[g+1]) - 17'(half1_re[g+3]);
      sum2_re[g+3] <= 17'(half1_re[g+1]) - 17'(half1_im[g+3]);
      sum2_im[g+3] <= 17'(half1_im[g+1]) + 17'(half1_re[g+3]);
    end
  end

  always_ff @(posedge fft_clk) begin
    for (int i = 0; i < RX; i++) begin
      half2_re[i] <= halve(sum2_re[i]);
      half2_im[i] <= halve(sum2_im[i]);
    end
  end

  // TWIDDLES
  // W(1) z and W(3) z reduce to 5793 times a sum or difference of the parts,
  // exactly the cmul products, so one constant product serves each part.
  logic signed [17:0] twiddle_sum [4];         // v5 re+im, v5 im-re, v7 im-re, v7 -(re+im)
  logic signed [20:0] times_five  [4];
  logic signed [23:0] times_33    [4];
  logic signed [31:0] product     [4];
  q15_t               twiddled    [4];

  always_ff @(posedge fft_clk) begin
    twiddle_sum[0] <= 18'(half2_re[5]) + 18'(half2_im[5]);
    twiddle_sum[1] <= 18'(half2_im[5]) - 18'(half2_re[5]);
    twiddle_sum[2] <= 18'(half2_im[7]) - 18'(half2_re[7]);
    twiddle_sum[3] <= -18'(half2_re[7]) - 18'(half2_im[7]);
  end

  always_ff @(posedge fft_clk) begin
    for (int i = 0; i < 4; i++) begin
      times_five[i] <= 21'(twiddle_sum[i]) + (21'(twiddle_sum[i]) <<< 2);
      times_33[i] <= 24'(twiddle_sum[i]) + (24'(twiddle_sum[i]) <<< 5);
    end
  end

  // 5793 = 5 * (2^10 + 2^7) + 33
  always_ff @(posedge fft_clk) begin
    for (int i = 0; i < 4; i++)
      product[i] <= (32'(times_five[i]) <<< 10) + (32'(times_five[i]) <<< 7) + 32'(times_33[i]);
  end

  always_ff @(posedge fft_clk) begin
    for (int i = 0; i < 4; i++)
      twiddled[i] <= round_product(product[i]);
  end

  // EXACT TERMS
  q15_t upper_re [DELAY][4];                   // v0 to v3
  q15_t upper_im [DELAY][4];
  q15_t exact_re [DELAY][2];                   // v4 and v6
  q15_t exact_im [DELAY][2];

  always_ff @(posedge fft_clk) begin
    for (int k = 0; k < 4; k++) begin
      upper_re[0][k] <= half2_re[k];
      upper_im[0][k] <= half2_im[k];
    end
    for (int e = 0; e < 2; e++) begin
      exact_re[0][e] <= half2_re[4+2*e];
      exact_im[0][e] <= half2_im[4+2*e];
    end
    for (int d = 1; d < DELAY; d++) begin
      upper_re[d] <= upper_re[d-1];
      upper_im[d] <= upper_im[d-1];
      exact_re[d] <= exact_re[d-1];
      exact_im[d] <= exact_im[d-1];
    end
  end

  // STAGE 3
  logic signed [16:0] sum3_re [RX];
  logic signed [16:0] sum3_im [RX];

  always_ff @(posedge fft_clk) begin
    sum3_re[0] <= 17'(upper_re[DELAY-1][0]) + 17'(exact_re[DELAY-1][0]);
    sum3_im[0] <= 17'(upper_im[DELAY-1][0]) + 17'(exact_im[DELAY-1][0]);
    sum3_re[4] <= 17'(upper_re[DELAY-1][0]) - 17'(exact_re[DELAY-1][0]);
    sum3_im[4] <= 17'(upper_im[DELAY-1][0]) - 17'(exact_im[DELAY-1][0]);

    sum3_re[1] <= 17'(upper_re[DELAY-1][1]) + 17'(twiddled[0]);
    sum3_im[1] <= 17'(upper_im[DELAY-1][1]) + 17'(twiddled[1]);
    sum3_re[5] <= 17'(upper_re[DELAY-1][1]) - 17'(twiddled[0]);
    sum3_im[5] <= 17'(upper_im[DELAY-1][1]) - 17'(twiddled[1]);

    sum3_re[2] <= 17'(upper_re[DELAY-1][2]) + 17'(exact_im[DELAY-1][1]);
    sum3_im[2] <= 17'(upper_im[DELAY-1][2]) - 17'(exact_re[DELAY-1][1]);
    sum3_re[6] <= 17'(upper_re[DELAY-1][2]) - 17'(exact_im[DELAY-1][1]);
    sum3_im[6] <= 17'(upper_im[DELAY-1][2]) + 17'(exact_re[DELAY-1][1]);

    sum3_re[3] <= 17'(upper_re[DELAY-1][3]) + 17'(twiddled[2]);
    sum3_im[3] <= 17'(upper_im[DELAY-1][3]) + 17'(twiddled[3]);
    sum3_re[7] <= 17'(upper_re[DELAY-1][3]) - 17'(twiddled[2]);
    sum3_im[7] <= 17'(upper_im[DELAY-1][3]) - 17'(twiddled[3]);
  end

  // SPECTRUM REGISTER
  always_ff @(posedge fft_clk) begin
    for (int b = 0; b < RX; b++) begin
      fft_spectrum[b].i <= saturate(19'(sum3_re[b]));
      fft_spectrum[b].q <= saturate(19'(sum3_im[b]));
    end
  end

endmodule
