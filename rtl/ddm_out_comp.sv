// Velocity compensation of the 48 channels by the phase of the winning hypothesis.
module ddm_out_comp
  import ddm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  win_valid,
  input  logic                  win_slot,
  input  winner_t               win,
  input  logic [SLOTS-1:0]      slot_occupied,
  input  sample_t [3:0]         read_data,
  input  logic                  buffer_free,
  input  logic                  tx_idle,
  output logic                  read_valid,
  output logic                  read_slot,
  output logic [3:0]            read_group,
  output logic                  slot_release,
  output logic                  header_load,
  output logic [2:0]            header_hyp,
  output logic [2:0]            header_beam,
  output logic [19:0]           header_peak,
  output logic                  header_hyp_tie,
  output logic [HYPS-1:0][19:0] header_hyp_peak,
  output logic                  comp_valid,
  output logic [3:0]            comp_group,
  output sample_t [3:0]         comp_data,
  output logic                  out_idle
);

  localparam int GROUPS = TX * RX / 4;         // four rotators
  localparam int DELAY = 1 + PHASOR_LATENCY + CMUL_LATENCY;

  // WINNER STORE
  typedef struct packed {
    logic [TX-1:0][9:0]    index;              // negated table index of v(m, h*)
    logic [2:0]            hyp;
    logic [2:0]            beam;
    logic [19:0]           peak;
    logic                  hyp_tie;
    logic [HYPS-1:0][19:0] hyp_peak;
  } stored_t;

  stored_t          stored [SLOTS];
  logic [SLOTS-1:0] win_held;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_store
    logic    store_clk;
    stored_t entry;

    ddm_clock_gate u_gate (
      .clk    (clk),
      .en     (win_valid && win_slot == 1'(s)),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (store_clk)
    );

    // conj(P(v)) is exactly P at the negated table index -v[15:6], so the index
    // is negated once here and the rotators take the table output as it is.
    always_ff @(posedge store_clk) begin
      for (int m = 0; m < TX; m++)
        entry.index[m] <= -win.vphase[m][15:6];
      entry.hyp <= win.hyp;
      entry.beam <= win.beam;
      entry.peak <= win.peak;
      entry.hyp_tie <= win.hyp_tie;
      entry.hyp_peak <= win.hyp_peak;
    end

    assign stored[s] = entry;
  end

  // SEQUENCE
  logic       next_slot;
  logic       running;
  logic       issuing;
  logic [3:0] issue_group;
  logic       issue_valid;
  logic       start;

  assign start = !running && win_held[next_slot] && buffer_free;
  assign issue_valid = start || issuing;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
      running <= 1'b0;
      issuing <= 1'b0;
      issue_group <= '0;
    end else begin
      if (issue_valid) begin
        issuing <= issue_group != 4'(GROUPS - 1);
        issue_group <= (issue_group == 4'(GROUPS - 1)) ? '0 : issue_group + 4'd1;
      end
      if (start)
        running <= 1'b1;
      else if (slot_release)
        running <= 1'b0;
      if (slot_release)
        next_slot <= !next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_held <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (win_valid && win_slot == 1'(s))
          win_held[s] <= 1'b1;
        else if (slot_release && next_slot == 1'(s))
          win_held[s] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) win_valid |-> !win_held[win_slot]);

  // GROUP PIPELINE
  logic [DELAY:1] pipe_valid;
  logic [3:0]     pipe_group [1:DELAY];

  always_ff @(posedge clk) begin
    if (rst)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[DELAY-1:1], issue_valid};
  end

  always_ff @(posedge clk) begin
    pipe_group[1] <= issue_group;
    for (int k = 2; k <= DELAY; k++)
      pipe_group[k] <= pipe_group[k-1];
  end

  // The channel read is issued one cycle after the phase, and the buffer
  // takes two, so the samples meet the phasor at the rotators.
  assign read_valid = pipe_valid[1];
  assign read_group = pipe_group[1];
  assign read_slot = next_slot;

  always_ff @(posedge clk) begin
    if (rst)
      slot_release <= 1'b0;
    else
      slot_release <= pipe_valid[2] && pipe_group[2] == 4'(GROUPS - 1);
  end

  // PHASOR
  stored_t    current;
  logic [9:0] issue_index;
  logic [9:0] phase_index;
  phasor_t    rotator;

  assign current = stored[next_slot];

  always_comb begin
    issue_index = current.index[0];
    for (int m = 1; m < TX; m++)
      if (issue_group[3:1] == 3'(m))
        issue_index = current.index[m];
  end

  always_ff @(posedge clk)
    phase_index <= issue_index;

  ddm_phasor u_phasor (
    .clk  (clk),
    .phase({phase_index, 6'd0}),
    .p    (rotator)
  );

  // ROTATORS
  for (genvar i = 0; i < 4; i++) begin : gen_rotator
    ddm_cmul u_cmul (
      .clk(clk),
      .a  (read_data[i]),
      .w  (rotator),
      .p  (comp_data[i])
    );
  end

  assign comp_valid = pipe_valid[DELAY];
  assign comp_group = pipe_group[DELAY];

  // HEADER
  assign header_load = start;
  assign header_hyp = current.hyp;
  assign header_beam = current.beam;
  assign header_peak = current.peak;
  assign header_hyp_tie = current.hyp_tie;
  assign header_hyp_peak = current.hyp_peak;

  assign out_idle = !(|slot_occupied) && tx_idle;

endmodule
