// Candidate intake, ordering and credits, and the bank port from read 1 to read 2.
module ddm_gather_ctrl
  import ddm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // CANDIDATE PINS
  input  logic [31:0] cand_data,
  input  logic        cand_valid,
  output logic        cand_ready,

  // CONTROL
  input  logic        enable,
  input  logic        cand_hold,
  input  logic        slot_release,
  output logic        front_idle,
  output logic        cand_dropped,

  // TILE LOOKUP
  output logic        lookup_valid,
  output logic [5:0]  lookup_tile,
  input  logic        lookup_hit,
  input  logic        lookup_half,
  input  logic        lookup_gone,
  output logic        release_valid,
  output logic        release_half,

  // BANK PORT
  output logic        rd_en,
  output logic        rd_first,
  output logic        rd_half,
  output logic [7:0]  rd_addr,

  // LANES
  input  logic [2:0]  rotation,
  input  logic        rotation_tie,
  output logic        lane_load,
  output logic        lane_valid,
  output logic        lane_slot,
  output ctx_t        lane_ctx
);

  // Steps after the cycle in which a candidate is taken: read 1 leaves on step 1
  // and read 2 on step 7, the lanes load at the end of step 9 and lane_valid is
  // step 10. The next candidate may be taken on step 9, after the context of this
  // one has moved on at the lane load.
  localparam logic [3:0] READ2_STEP = 4'd6;
  localparam logic [3:0] LOAD_STEP = 4'd8;
  localparam logic [3:0] FREE_STEP = 4'd9;
  localparam logic [3:0] FINAL_STEP = 4'd10;

  // PIN REGISTERS
  cand_t pin_word;
  logic  pin_valid;
  logic  ready_q;

  always_ff @(posedge clk) begin
    pin_word <= cand_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cand_valid & ready_q;
    end
  end

  assign cand_ready = ready_q & ~rst;

  // SKID AND HEAD
  cand_t      skid [2];
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       store_pin;
  logic [1:0] store_place;
  cand_t      head;
  logic       head_valid;
  logic       head_load;
  logic       pop;

  // The head refills only while empty, so a word taken leaves it empty for one cycle.
  assign head_load = ~head_valid & ((skid_count != 2'd0) | pin_valid);
  assign skid_count_next = skid_count + 2'(pin_valid) - 2'(head_load);
  assign store_pin = pin_valid & ~((skid_count == 2'd0) & head_load);
  assign store_place = skid_count - 2'(head_load);

  always_ff @(posedge clk) begin
    if (head_load && skid_count == 2'd2) begin
      skid[0] <= skid[1];
    end else if (store_pin && store_place == 2'd0) begin
      skid[0] <= pin_word;
    end
    if (store_pin && store_place == 2'd1) begin
      skid[1] <= pin_word;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= (skid_count != 2'd0) ? skid[0] : pin_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      ready_q <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q <= (3'(skid_count_next) + 3'(ready_q)) <= 3'd1;
      head_valid <= head_load | (head_valid & ~pop);
    end
  end

  assign lookup_valid = head_valid;
  assign lookup_tile = head.tile;

  // DECISION
  logic [3:0] step;
  logic [3:0] step_next;
  logic [1:0] credits;
  logic       busy;
  logic       go;
  logic       take_gather;
  logic       take_release;
  logic       take_drop;

  assign busy = ((step != 4'd0) & (step < FREE_STEP)) | release_valid;
  assign go = head_valid & enable & ~cand_hold & ~busy;
  assign take_gather = go & lookup_hit & ~head.release_only & (credits != 2'd0);
  assign take_release = go & lookup_hit & head.release_only;
  assign take_drop = go & lookup_gone;
  assign pop = take_gather | take_release | take_drop;

  always_comb begin
    if (take_gather) begin
      step_next = 4'd1;
    end else if (step == 4'd0 || step == FINAL_STEP) begin
      step_next = 4'd0;
    end else begin
      step_next = step + 4'd1;
    end
  end

  // SEQUENCE
  logic cand_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
      credits <= 2'(SLOTS);
      rd_en <= 1'b0;
      rd_first <= 1'b0;
      release_valid <= 1'b0;
      release_half <= 1'b0;
      lane_load <= 1'b0;
      lane_valid <= 1'b0;
      cand_dropped <= 1'b0;
      front_idle <= 1'b1;
    end else begin
      step <= step_next;
      credits <= credits - 2'(take_gather) + 2'(slot_release);
      rd_en <= take_gather | (step == READ2_STEP);
      rd_first <= take_gather;
      release_valid <= take_release | (cand_last & (step == READ2_STEP));
      release_half <= take_release ? lookup_half : rd_half;
      lane_load <= (step == LOAD_STEP);
      lane_valid <= lane_load;
      cand_dropped <= take_drop;
      front_idle <= (step_next == 4'd0) & ~take_release;
    end
  end

  // CANDIDATE IN FLIGHT
  logic [15:0] cand_tag;
  logic [5:0]  cand_tile;

  always_ff @(posedge clk) begin
    if (take_gather) begin
      rd_half <= lookup_half;
      rd_addr <= {head.range_bin, head.bin};
      cand_tag <= head.tag;
      cand_tile <= head.tile;
      cand_last <= head.last;
    end
  end

  // LANE CONTEXT
  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_ctx.tag <= cand_tag;
      lane_ctx.tile <= cand_tile;
      lane_ctx.range_bin <= rd_addr[7:5];
      lane_ctx.rotation <= rotation;
      lane_ctx.doppler <= {rotation, rd_addr[4:0]};
      lane_ctx.rotation_tie <= rotation_tie;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_slot <= 1'b1;                     // the first lane_valid carries slot 0
    end else if (lane_load) begin
      lane_slot <= ~lane_slot;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(store_pin && store_place == 2'd2));
  assert property (@(posedge clk) disable iff (rst) !(slot_release && credits == 2'(SLOTS) && !take_gather));

endmodule
