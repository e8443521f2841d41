// Empty band pair search and the one-hot bank selects of the six lanes.
module ddm_empty_pair
  import ddm_pkg::*;
(
  input  logic                        clk,
  input  logic [BANKS-1:0][2:0]       pattern,
  input  logic [BANKS-1:0][18:0]      energy,
  output logic [TX-1:0][BANKS-1:0]    select,
  output logic [2:0]                  rotation,
  output logic                        tie
);

  // PATTERN DECODE
  // The applied pattern only changes while the block is idle. Its one-hot forms
  // are registered here, one copy for each rotation, so that no decoder and no
  // wide fan-out of a select lies on the energy paths.
  logic [BANKS-1:0][BANKS-1:0] first_select;      // bank (s + e0) mod 8 for rotation s
  logic [BANKS-1:0][BANKS-1:0] second_select;     // bank (s + e1) mod 8 for rotation s
  logic [TX-1:0][BANKS-1:0]    tx_band;

  always_ff @(posedge clk) begin
    for (int s = 0; s < BANKS; s++) begin
      first_select[s] <= BANKS'(1) << 3'(pattern[TX] + 3'(s));
      second_select[s] <= BANKS'(1) << 3'(pattern[TX+1] + 3'(s));
    end
    for (int m = 0; m < TX; m++) begin
      tx_band[m] <= BANKS'(1) << pattern[m];
    end
  end

  // PAIR ENERGY
  logic [BANKS-1:0][18:0] first_energy;
  logic [BANKS-1:0][18:0] second_energy;
  logic [BANKS-1:0][19:0] pair_energy;

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      first_energy[s] = '0;
      second_energy[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        first_energy[s] |= {19{first_select[s][b]}} & energy[b];
        second_energy[s] |= {19{second_select[s][b]}} & energy[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BANKS; s++) begin
      pair_energy[s] <= 20'(first_energy[s]) + 20'(second_energy[s]);
    end
  end

  // PAIR COMPARE
  localparam int PAIRS = BANKS * (BANKS - 1) / 2;

  function automatic int pair_index(int i, int j);
    return i * (2 * BANKS - i - 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] not_above;               // E(i) <= E(j) for i < j
  logic [PAIRS-1:0] equal;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        not_above[pair_index(i, j)] <= pair_energy[i] <= pair_energy[j];
        equal[pair_index(i, j)] <= pair_energy[i] == pair_energy[j];
      end
    end
  end

  // LEAST PAIR
  // Rotation s wins when it is below every lower s and not above any higher s.
  logic [BANKS-1:0]         win;
  logic [BANKS-1:0]         win_tied;
  logic [TX-1:0][BANKS-1:0] select_next;

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      win[s] = 1'b1;
      win_tied[s] = 1'b0;
      for (int j = s + 1; j < BANKS; j++) begin
        win[s] &= not_above[pair_index(s, j)];
        win_tied[s] |= equal[pair_index(s, j)];
      end
      for (int i = 0; i < s; i++) begin
        win[s] &= ~not_above[pair_index(i, s)];
      end
    end
  end

  // Transmitter m reads bank (s + p_m) mod 8.
  always_comb begin
    for (int m = 0; m < TX; m++) begin
      for (int b = 0; b < BANKS; b++) begin
        select_next[m][b] = 1'b0;
        for (int k = 0; k < BANKS; k++) begin
          select_next[m][b] |= tx_band[m][k] & win[(b - k + BANKS) % BANKS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    select <= select_next;
    rotation <= {|(win & 8'hF0), |(win & 8'hCC), |(win & 8'hAA)};
    tie <= |(win & win_tied);
  end

endmodule
