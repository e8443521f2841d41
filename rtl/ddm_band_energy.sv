// Energy of one bank word, the sum over receivers of max plus half min of |I| and |Q|.
module ddm_band_energy
  import ddm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  bin_t        data,
  output logic [18:0] energy
);

  // CLOCK GATE
  logic stage1_valid;
  logic stage2_valid;
  logic energy_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
    end
  end

  ddm_clock_gate u_gate (
    .clk    (clk),
    .en     (start | stage1_valid | stage2_valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (energy_clk)
  );

  // STAGE 1
  // Components are held as ones' complement magnitude and sign, |x| = ones + sign,
  // so that only an XOR follows the macro outputs.
  logic [RX-1:0][14:0] ones_i;
  logic [RX-1:0][14:0] ones_q;
  logic [RX-1:0]       sign_i;
  logic [RX-1:0]       sign_q;

  always_ff @(posedge energy_clk) begin
    for (int r = 0; r < RX; r++) begin
      ones_i[r] <= data[r].i[14:0] ^ {15{data[r].i[15]}};
      ones_q[r] <= data[r].q[14:0] ^ {15{data[r].q[15]}};
      sign_i[r] <= data[r].i[15];
      sign_q[r] <= data[r].q[15];
    end
  end

  // STAGE 2
  // Both candidate sums are formed beside the compare, which only picks one.
  // The compare of {ones, sign} orders |I| and |Q| exactly. The sign bits of
  // |max| + floor(|min| / 2) are left as two carry bits for the final sum.
  logic [RX-1:0]       i_larger;
  logic [RX-1:0][15:0] i_sum;
  logic [RX-1:0][15:0] q_sum;
  logic [RX-1:0][15:0] term;
  logic [RX-1:0]       max_carry;
  logic [RX-1:0]       half_carry;

  always_comb begin
    for (int r = 0; r < RX; r++) begin
      i_larger[r] = {ones_i[r], sign_i[r]} >= {ones_q[r], sign_q[r]};
      i_sum[r] = 16'(ones_i[r]) + 16'(ones_q[r][14:1]);
      q_sum[r] = 16'(ones_q[r]) + 16'(ones_i[r][14:1]);
    end
  end

  always_ff @(posedge energy_clk) begin
    for (int r = 0; r < RX; r++) begin
      term[r] <= i_larger[r] ? i_sum[r] : q_sum[r];
      max_carry[r] <= i_larger[r] ? sign_i[r] : sign_q[r];
      half_carry[r] <= i_larger[r] ? (ones_q[r][0] & sign_q[r]) : (ones_i[r][0] & sign_i[r]);
    end
  end

  // STAGE 3
  logic [18:0] term_sum;

  always_comb begin
    term_sum = '0;
    for (int r = 0; r < RX; r++) begin
      term_sum += 19'(term[r]) + 19'(max_carry[r]) + 19'(half_carry[r]);
    end
  end

  always_ff @(posedge energy_clk) begin
    energy <= term_sum;
  end

endmodule
