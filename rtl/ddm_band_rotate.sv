// Band rotation of the second read into the six transmitter lanes.
module ddm_band_rotate
  import ddm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     load,
  input  bin_t [BANKS-1:0]         bank_data,
  input  logic [TX-1:0][BANKS-1:0] select,
  output bin_t [TX-1:0]            lanes
);

  // CLOCK GATE
  logic lane_clk;

  ddm_clock_gate u_gate (
    .clk    (clk),
    .en     (load),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  // ROTATION
  // Read 2 leaves the macros in this cycle, so the selects are one-hot
  // registers and each lane bit is a plain AND-OR of the eight banks.
  bin_t [TX-1:0] lane_next;

  always_comb begin
    for (int m = 0; m < TX; m++) begin
      lane_next[m] = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_next[m] |= {(32 * RX){select[m][b]}} & bank_data[b];
      end
    end
  end

  // LANE REGISTERS
  always_ff @(posedge lane_clk) begin
    lanes <= lane_next;
  end

endmodule
