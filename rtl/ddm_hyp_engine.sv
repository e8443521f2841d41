// Hypothesis engine that sums steered beams over the transmitters and keeps the peak beam of each hypothesis.
module ddm_hyp_engine
  import ddm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  first_hyp,        // hypothesis of pass 0, the engine index

  input  logic        step_valid,
  input  logic [2:0]  step_pass,
  input  logic [2:0]  step_beam,
  input  logic [2:0]  step_tx,
  input  logic [15:0] step_phase,
  input  logic [15:0] step_tx_offset,
  input  sample_t     step_sample,

  output logic        busy,
  output logic        result_valid,
  output logic [19:0] result_peak,
  output logic [2:0]  result_beam
);

  // One step needs the phase register, the phasor and the product.
  localparam int PRODUCT_LAG = 1 + PHASOR_LATENCY + CMUL_LATENCY;

  // CLOCK GATE
  logic engine_clk;

  ddm_clock_gate u_gate (
    .clk    (clk),
    .en     (busy),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (engine_clk)
  );

  // ENGINE PHASE
  // theta = b * beam_step[m] - base[m] - f * tx_offset[m], with f = h - 3
  // taken as a three-bit two's complement number.
  logic [3:0]  hypothesis;
  logic [2:0]  fold;
  logic        live;
  logic [15:0] fold_phase;
  logic [15:0] theta;

  assign hypothesis = {1'b0, first_hyp} + 4'(step_pass * ENGINES);
  assign live = step_valid && hypothesis < 4'(HYPS);
  assign fold = hypothesis[2:0] - 3'd3;
  assign fold_phase = (fold[0] ? step_tx_offset : 16'd0)
                    + (fold[1] ? {step_tx_offset[14:0], 1'b0} : 16'd0)
                    - (fold[2] ? {step_tx_offset[13:0], 2'b0} : 16'd0);

  always_ff @(posedge engine_clk) begin
    theta <= step_phase - fold_phase;
  end

  // PHASOR AND PRODUCT
  phasor_t rotator;
  sample_t product;

  ddm_phasor u_phasor (
    .clk  (engine_clk),
    .phase(theta),
    .p    (rotator)
  );

  ddm_cmul u_cmul (
    .clk(engine_clk),
    .a  (step_sample),
    .w  (rotator),
    .p  (product)
  );

  // STEP CONTROL
  typedef struct packed {
    logic       live;
    logic       first_tx;
    logic       last_tx;
    logic [2:0] beam;
  } control_t;

  control_t                  step_control;
  control_t [PRODUCT_LAG-1:0] control_delay;
  control_t                  product_control;
  logic                      control_busy;

  assign step_control = '{live: live, first_tx: step_tx == 3'd0, last_tx: step_tx == 3'(TX - 1), beam: step_beam};
  assign product_control = control_delay[PRODUCT_LAG-1];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      control_delay <= '0;
    end else begin
      control_delay <= {control_delay[PRODUCT_LAG-2:0], step_control};
    end
  end

  always_comb begin
    control_busy = 1'b0;
    for (int stage = 0; stage < PRODUCT_LAG; stage++) begin
      control_busy = control_busy | control_delay[stage].live;
    end
  end

  // BEAM SUM
  // Six 16-bit products cannot overflow 19 bits.
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic               sum_valid;
  logic [2:0]         sum_beam;

  always_ff @(posedge engine_clk) begin
    if (product_control.live) begin
      sum_re <= (product_control.first_tx ? 19'sd0 : sum_re) + 19'(product.i);
      sum_im <= (product_control.first_tx ? 19'sd0 : sum_im) + 19'(product.q);
    end
    sum_beam <= product_control.beam;
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_control.live && product_control.last_tx;
    end
  end

  // MAGNITUDE
  logic [18:0] abs_re;
  logic [18:0] abs_im;
  logic        abs_valid;
  logic [2:0]  abs_beam;
  logic [19:0] magnitude;
  logic        magnitude_valid;
  logic [2:0]  magnitude_beam;

  always_ff @(posedge engine_clk) begin
    abs_re <= sum_re[18] ? 19'(-sum_re) : 19'(sum_re);
    abs_im <= sum_im[18] ? 19'(-sum_im) : 19'(sum_im);
    abs_beam <= sum_beam;
  end

  always_ff @(posedge engine_clk) begin
    if (abs_re >= abs_im) begin
      magnitude <= 20'(abs_re) + 20'(abs_im[18:1]);
    end else begin
      magnitude <= 20'(abs_im) + 20'(abs_re[18:1]);
    end
    magnitude_beam <= abs_beam;
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      abs_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      abs_valid <= sum_valid;
      magnitude_valid <= abs_valid;
    end
  end

  // PEAK OF THE HYPOTHESIS
  // Beams arrive in order. Beam 0 restarts the search, and a later beam
  // replaces the peak only when it is strictly larger.
  always_ff @(posedge engine_clk) begin
    if (magnitude_valid && (magnitude_beam == 3'd0 || magnitude > result_peak)) begin
      result_peak <= magnitude;
      result_beam <= magnitude_beam;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= magnitude_valid && magnitude_beam == 3'(BEAMS - 1);
    end
  end

  assign busy = live || control_busy || sum_valid || abs_valid || magnitude_valid || result_valid;

endmodule
