// Cube stream slave with tile framing and the write port of the banks.
module ddm_cube_ingest
  import ddm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // CUBE STREAM
  input  bin_t             cube_tdata,
  input  logic [5:0]       cube_tuser,
  input  logic             cube_tvalid,
  input  logic             cube_tlast,
  output logic             cube_tready,

  // TILE EVENTS
  input  logic             half_available,
  input  logic             alloc_half,
  output logic             beat_seen,
  output logic [5:0]       beat_tile,
  output logic             tile_start,
  output logic             tile_complete,
  output logic             tile_abort,
  output logic             tile_half,

  // WRITE PORT
  output logic [BANKS-1:0] wr_bank,
  output logic             wr_half,
  output logic [7:0]       wr_addr,
  output bin_t             wr_data,

  output logic             frame_error
);

  localparam logic [10:0] FINAL_BEAT = 11'd2047;

  typedef struct packed {
    logic [5:0] user;
    logic       last;
    bin_t       data;
  } beat_t;

  // PIN REGISTERS
  beat_t pin_beat;
  logic  pin_valid;
  logic  ready_q;

  always_ff @(posedge clk) begin
    pin_beat <= {cube_tuser, cube_tlast, cube_tdata};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cube_tvalid & ready_q;
    end
  end

  assign cube_tready = ready_q & ~rst;

  // SKID
  beat_t      skid [2];
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       store_pin;
  logic [1:0] store_place;
  beat_t      item;
  logic       item_valid;
  logic       consume;

  assign item = (skid_count != 2'd0) ? skid[0] : pin_beat;
  assign item_valid = (skid_count != 2'd0) | pin_valid;
  assign skid_count_next = skid_count + 2'(pin_valid) - 2'(consume);

  // The pin beat is stored only when it is not consumed straight away.
  assign store_pin = pin_valid & ~((skid_count == 2'd0) & consume);
  assign store_place = skid_count - 2'(consume);

  always_ff @(posedge clk) begin
    if (consume && skid_count == 2'd2) begin
      skid[0] <= skid[1];
    end else if (store_pin && store_place == 2'd0) begin
      skid[0] <= pin_beat;
    end
    if (store_pin && store_place == 2'd1) begin
      skid[1] <= pin_beat;
    end
  end

  // The ready counts a beat in flight whenever it was high, so it never depends on cube_tvalid.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q <= (3'(skid_count_next) + 3'(ready_q)) <= 3'd1;
    end
  end

  // FRAMING
  logic        discarding;
  logic        in_tile;
  logic [10:0] beat;
  logic        fill_half;
  logic        first_beat;
  logic        final_beat;
  logic        write;
  logic [10:0] beat_index;

  assign first_beat = ~discarding & ~in_tile;
  assign final_beat = in_tile & (beat == FINAL_BEAT);
  assign consume = item_valid & (~first_beat | half_available);
  assign write = consume & ~discarding;
  assign beat_index = in_tile ? beat : 11'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      discarding <= 1'b1;
      in_tile <= 1'b0;
      beat <= 11'd0;
      fill_half <= 1'b0;
    end else if (consume && discarding) begin
      discarding <= ~item.last;
    end else if (consume) begin
      discarding <= final_beat & ~item.last;
      in_tile <= ~(item.last | final_beat);
      beat <= beat_index + 11'd1;
      if (first_beat) begin
        fill_half <= alloc_half;
      end
    end
  end

  // TILE EVENTS
  // Events reach the tile state a cycle late, so the ingest may see an old
  // allocation for one cycle after a tile ends. That only delays the next tile.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_seen <= 1'b0;
      tile_start <= 1'b0;
      tile_complete <= 1'b0;
      tile_abort <= 1'b0;
    end else begin
      beat_seen <= consume;
      tile_start <= write & first_beat;
      tile_complete <= write & final_beat & item.last;
      tile_abort <= write & (item.last ^ final_beat);
    end
  end

  always_ff @(posedge clk) begin
    beat_tile <= item.user;
  end

  assign tile_half = wr_half;
  assign frame_error = tile_abort;

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_bank <= '0;
    end else begin
      wr_bank <= write ? (BANKS'(1) << beat_index[7:5]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    wr_half <= first_beat ? alloc_half : fill_half;
    wr_addr <= {beat_index[10:8], beat_index[4:0]};
    wr_data <= item.data;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(store_pin && store_place == 2'd2));

endmodule
