// Two slots of the 48 channels and the context of their candidates.
module ddm_channel_buf
  import ddm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             lane_valid,
  input  logic             lane_slot,
  input  bin_t [TX-1:0]    lanes,
  input  ctx_t             lane_ctx,
  input  logic             read_valid,
  input  logic             read_slot,
  input  logic [3:0]       read_group,
  input  logic             slot_release,
  output sample_t [3:0]    read_data,
  output ctx_t             read_ctx,
  output logic [SLOTS-1:0] occupied
);

  localparam int GROUPS = TX * RX / 4;         // four channels a read
  localparam int GROUP_BITS = 4 * 32;

  // SLOTS
  sample_t [3:0] slot_group [SLOTS][GROUPS];
  ctx_t          slot_ctx   [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic          slot_clk;
    bin_t [TX-1:0] channels;
    ctx_t          candidate;

    ddm_clock_gate u_gate (
      .clk    (clk),
      .en     (lane_valid && lane_slot == 1'(s)),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      channels <= lanes;
      candidate <= lane_ctx;
    end

    assign slot_ctx[s] = candidate;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      assign slot_group[s][g] = channels[g/2][4*(g%2) +: 4];
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (lane_valid && lane_slot == 1'(s))
          occupied[s] <= 1'b1;
        else if (slot_release && read_slot == 1'(s))
          occupied[s] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) lane_valid |-> !occupied[lane_slot]);

  // READ SELECT
  // The select is registered one-hot so that the 24-way AND-OR sees only its
  // buffer tree ahead of it.
  logic [SLOTS-1:0][GROUPS-1:0] select;
  logic                         reading;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      for (int g = 0; g < GROUPS; g++)
        select[s][g] <= read_valid && read_slot == 1'(s) && read_group == 4'(g);
  end

  always_ff @(posedge clk) begin
    if (rst)
      reading <= 1'b0;
    else
      reading <= read_valid;
  end

  // READ DATA
  logic          read_clk;
  sample_t [3:0] selected;

  always_comb begin
    selected = '0;
    for (int s = 0; s < SLOTS; s++)
      for (int g = 0; g < GROUPS; g++)
        selected |= {GROUP_BITS{select[s][g]}} & slot_group[s][g];
  end

  ddm_clock_gate u_read_gate (
    .clk    (clk),
    .en     (reading),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= selected;

  assign read_ctx = slot_ctx[read_slot];

endmodule
