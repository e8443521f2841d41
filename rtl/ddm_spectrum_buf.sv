// Two spectrum slots and the step sequence in which the hypothesis engines read them.
module ddm_spectrum_buf
  import ddm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           lane_valid,
  input  logic                           lane_slot,
  input  logic [7:0]                     lane_doppler,    // d of the candidate

  input  logic                           fft_valid,
  input  logic                           fft_slot,
  input  logic [2:0]                     fft_tx,
  input  bin_t                           fft_spectrum,

  input  logic [TX-1:0][15:0]            tx_offset,
  input  logic [TX-1:0][15:0]            beam_step,

  output logic                           step_valid,
  output logic [2:0]                     step_pass,
  output logic [2:0]                     step_beam,
  output logic [2:0]                     step_tx,
  output logic [15:0]                    step_phase,      // b * beam_step[m] - base[m]
  output logic [15:0]                    step_tx_offset,
  output sample_t                        step_sample,     // X_m[b], SAMPLE_LAG cycles after its step

  output logic [SLOTS-1:0][TX-1:0][15:0] slot_base,       // floor(d * tx_offset[m] / 256) mod 2^16
  output logic                           buffer_idle
);

  // The engines need this many cycles to turn a step's phase into a phasor,
  // and the sample of the step is read that much later.
  localparam int SAMPLE_LAG = 1 + PHASOR_LATENCY;

  // TRANSMITTER SELECTS
  // Codes 6 and 7 of a transmitter index select nothing, which keeps the reads defined.
  function automatic logic [15:0] word_of(input logic [TX-1:0][15:0] words, input logic [2:0] index);
    word_of = '0;
    for (int tx = 0; tx < TX; tx++) begin
      word_of = word_of | (index == 3'(tx) ? words[tx] : 16'd0);
    end
  endfunction

  function automatic sample_t sample_of(input sample_t [TX-1:0] samples, input logic [2:0] index);
    sample_of = '0;
    for (int tx = 0; tx < TX; tx++) begin
      sample_of = sample_of | (index == 3'(tx) ? samples[tx] : sample_t'(0));
    end
  endfunction

  function automatic logic flag_of(input logic [TX-1:0] flags, input logic [2:0] index);
    flag_of = 1'b0;
    for (int tx = 0; tx < TX; tx++) begin
      flag_of = flag_of | (index == 3'(tx) && flags[tx]);
    end
  endfunction

  // SPECTRUM STORAGE
  bin_t [SLOTS-1:0][TX-1:0] spectrum;
  logic [SLOTS-1:0][TX-1:0] spectrum_written;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar tx = 0; tx < TX; tx++) begin : g_tx
      logic write;
      logic write_clk;
      bin_t stored;

      assign write = fft_valid && fft_slot == slot && fft_tx == tx;
      assign spectrum[slot][tx] = stored;

      ddm_clock_gate u_gate (
        .clk    (clk),
        .en     (write),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        stored <= fft_spectrum;
      end
    end
  end

  // VELOCITY BASE
  // One 8 x 16 product a transmitter, in transmitter order after lane_valid.
  logic       base_busy;
  logic [2:0] base_count;
  logic       base_slot;
  logic [7:0] base_doppler;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_busy <= 1'b0;
      base_count <= '0;
    end else if (lane_valid) begin
      base_busy <= 1'b1;
      base_count <= '0;
    end else if (base_busy) begin
      base_busy <= base_count != 3'(TX - 1);
      base_count <= base_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      base_slot <= lane_slot;
      base_doppler <= lane_doppler;
    end
  end

  logic        operand_valid;
  logic [2:0]  operand_tx;
  logic        operand_slot;
  logic [15:0] operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= base_busy;
    end
  end

  always_ff @(posedge clk) begin
    operand_tx <= base_count;
    operand_slot <= base_slot;
    operand <= word_of(tx_offset, base_count);
  end

  logic        partial_valid;
  logic [2:0]  partial_tx;
  logic        partial_slot;
  logic [19:0] partial_low;
  logic [19:0] partial_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_tx <= operand_tx;
    partial_slot <= operand_slot;
    partial_low <= base_doppler[3:0] * operand;
    partial_high <= base_doppler[7:4] * operand;
  end

  logic [15:0]              base_product;
  logic [SLOTS-1:0][TX-1:0] base_written;

  assign base_product = 16'(({partial_high, 4'd0} + 24'(partial_low)) >> 8);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_base_slot
    for (genvar tx = 0; tx < TX; tx++) begin : g_base_tx
      logic        write;
      logic        write_clk;
      logic [15:0] stored;

      assign write = partial_valid && partial_slot == slot && partial_tx == tx;
      assign slot_base[slot][tx] = stored;

      ddm_clock_gate u_gate (
        .clk    (clk),
        .en     (write),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        stored <= base_product;
      end
    end
  end

  // STEP SEQUENCE
  // Beam outer, transmitter inner, ceil(HYPS/ENGINES) passes a slot. A step
  // waits until its transmitter's spectrum and base are written, so the
  // first beam of a slot can follow the FFT one transmitter at a time.
  logic       read_slot;
  logic [2:0] read_pass;
  logic [2:0] read_beam;
  logic [2:0] read_tx;
  logic       issue;
  logic       last_tx;
  logic       last_beam;
  logic       last_step;

  assign issue = flag_of(spectrum_written[read_slot], read_tx) && flag_of(base_written[read_slot], read_tx);
  assign last_tx = read_tx == 3'(TX - 1);
  assign last_beam = read_beam == 3'(BEAMS - 1);
  assign last_step = last_tx && last_beam && read_pass == 3'(HYPS_PER_ENGINE - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
      read_pass <= '0;
      read_beam <= '0;
      read_tx <= '0;
    end else if (issue) begin
      if (!last_tx) begin
        read_tx <= read_tx + 3'd1;
      end else begin
        read_tx <= '0;
        if (!last_beam) begin
          read_beam <= read_beam + 3'd1;
        end else begin
          read_beam <= '0;
          if (last_step) begin
            read_pass <= '0;
            read_slot <= !read_slot;
          end else begin
            read_pass <= read_pass + 3'd1;
          end
        end
      end
    end
  end

  // SLOT STATE
  // A slot is released at its last step. The FFT refills it only after the
  // output group has freed the slot pair, which comes later.
  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_written <= '0;
      base_written <= '0;
    end else begin
      for (int tx = 0; tx < TX; tx++) begin
        if (fft_valid && fft_tx == 3'(tx)) begin
          spectrum_written[fft_slot][tx] <= 1'b1;
        end
        if (partial_valid && partial_tx == 3'(tx)) begin
          base_written[partial_slot][tx] <= 1'b1;
        end
      end
      if (issue && last_step) begin
        spectrum_written[read_slot] <= '0;
        base_written[read_slot] <= '0;
      end
    end
  end

  // PHASE OF THE STEP
  logic        select_valid;
  logic [2:0]  select_pass;
  logic [2:0]  select_beam;
  logic [2:0]  select_tx;
  logic [15:0] select_base;
  logic [15:0] select_beam_step;
  logic [15:0] select_tx_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      select_valid <= issue;
      step_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_pass <= read_pass;
    select_beam <= read_beam;
    select_tx <= read_tx;
    select_base <= word_of(slot_base[read_slot], read_tx);
    select_beam_step <= word_of(beam_step, read_tx);
    select_tx_offset <= word_of(tx_offset, read_tx);
  end

  always_ff @(posedge clk) begin
    step_pass <= select_pass;
    step_beam <= select_beam;
    step_tx <= select_tx;
    step_phase <= {13'd0, select_beam} * select_beam_step - select_base;
    step_tx_offset <= select_tx_offset;
  end

  // SAMPLE READ
  // The address waits before the two-stage read mux so that the sample meets
  // the phasor of its step in the engines.
  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [2:0] beam;
    logic [2:0] tx;
  } address_t;

  address_t [SAMPLE_LAG-1:0] address_delay;
  address_t                  address_issue;

  assign address_issue = '{valid: issue, slot: read_slot, beam: read_beam, tx: read_tx};

  always_ff @(posedge clk) begin
    if (rst) begin
      address_delay <= '0;
    end else begin
      address_delay <= {address_delay[SAMPLE_LAG-2:0], address_issue};
    end
  end

  address_t             row_address;
  logic                 row_valid;
  logic [2:0]           row_tx;
  sample_t [TX-1:0]     row;
  logic                 row_clk;
  logic                 sample_clk;

  assign row_address = address_delay[SAMPLE_LAG-1];

  ddm_clock_gate u_row_gate (
    .clk    (clk),
    .en     (row_address.valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (row_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_address.valid;
    end
  end

  always_ff @(posedge row_clk) begin
    row_tx <= row_address.tx;
    for (int tx = 0; tx < TX; tx++) begin
      row[tx] <= spectrum[row_address.slot][tx][row_address.beam];
    end
  end

  ddm_clock_gate u_sample_gate (
    .clk    (clk),
    .en     (row_valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    step_sample <= sample_of(row, row_tx);
  end

  // IDLE
  assign buffer_idle = !lane_valid && !base_busy && !operand_valid && !partial_valid
                    && spectrum_written == '0 && base_written == '0
                    && !select_valid && !step_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) fft_valid |-> fft_tx < 3'(TX) && !flag_of(spectrum_written[fft_slot], fft_tx));
  assert property (@(posedge clk) disable iff (rst) lane_valid |-> !base_busy && base_written[lane_slot] == '0);

endmodule
