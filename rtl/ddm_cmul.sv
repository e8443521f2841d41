// Complex product of a Q1.15 sample and a Q1.13 phasor, rounded half to even and saturated.
module ddm_cmul
  import ddm_pkg::*;
(
  input  logic    clk,
  input  sample_t a,
  input  phasor_t w,
  output sample_t p
);

  // HALF PRODUCTS
  // The phasor components are cut at bit 7 and each half product is
  // registered on its own, which leaves one small array per stage.
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [7:0]  cos_low;
  logic signed [7:0]  sin_low;
  logic signed [6:0]  cos_high;
  logic signed [6:0]  sin_high;
  logic signed [22:0] re_cos_low;
  logic signed [22:0] im_sin_low;
  logic signed [22:0] re_sin_low;
  logic signed [22:0] im_cos_low;
  logic signed [22:0] re_cos_high;
  logic signed [22:0] im_sin_high;
  logic signed [22:0] re_sin_high;
  logic signed [22:0] im_cos_high;

  assign a_re = a.i;
  assign a_im = a.q;
  assign cos_low = {1'b0, w.cos[6:0]};
  assign sin_low = {1'b0, w.sin[6:0]};
  assign cos_high = w.cos[13:7];
  assign sin_high = w.sin[13:7];

  always_ff @(posedge clk) begin
    re_cos_low <= a_re * cos_low;
    im_sin_low <= a_im * sin_low;
    re_sin_low <= a_re * sin_low;
    im_cos_low <= a_im * cos_low;
    re_cos_high <= a_re * cos_high;
    im_sin_high <= a_im * sin_high;
    re_sin_high <= a_re * sin_high;
    im_cos_high <= a_im * cos_high;
  end

  // EXACT SUMS
  logic signed [23:0] re_high;
  logic signed [23:0] im_high;
  logic signed [30:0] re_high_weighted;
  logic signed [30:0] im_high_weighted;
  logic signed [30:0] re_sum;
  logic signed [30:0] im_sum;

  assign re_high = 24'(re_cos_high) - 24'(im_sin_high);
  assign im_high = 24'(re_sin_high) + 24'(im_cos_high);
  assign re_high_weighted = {re_high, 7'd0};
  assign im_high_weighted = {im_high, 7'd0};

  always_ff @(posedge clk) begin
    re_sum <= re_high_weighted + 31'(re_cos_low) - 31'(im_sin_low);
    im_sum <= im_high_weighted + 31'(re_sin_low) + 31'(im_cos_low);
  end

  // ROUNDING AND SATURATION
  function automatic q15_t round_saturate(input logic signed [30:0] value);
    logic signed [17:0] quotient;
    logic signed [17:0] rounded;
    logic               round_up;
    quotient = value[30:13];
    round_up = value[12] & ((|value[11:0]) | value[13]);
    rounded = quotient + {17'd0, round_up};
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      round_saturate = rounded[15:0];
    end else if (rounded[17]) begin
      round_saturate = 16'sh8000;
    end else begin
      round_saturate = 16'sh7fff;
    end
  endfunction

  always_ff @(posedge clk) begin
    p.i <= round_saturate(re_sum);
    p.q <= round_saturate(im_sum);
  end

endmodule
