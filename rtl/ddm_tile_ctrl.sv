// Ownership of the two halves and the tile lookup of the candidate at the head.
module ddm_tile_ctrl (
  input  logic       clk,
  input  logic       rst,

  // INGEST
  output logic       half_available,
  output logic       alloc_half,
  input  logic       beat_seen,
  input  logic [5:0] beat_tile,
  input  logic       tile_start,
  input  logic       tile_complete,
  input  logic       tile_abort,
  input  logic       tile_half,

  // GATHER
  input  logic       lookup_valid,
  input  logic [5:0] lookup_tile,
  output logic       lookup_hit,
  output logic       lookup_half,
  output logic       lookup_gone,
  input  logic       release_valid,
  input  logic       release_half
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL
  } half_state_t;

  half_state_t     state [2];
  half_state_t     state_next [2];
  logic [1:0][5:0] tile;

  // HALF STATES
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic ingest_half;
    logic starting;
    logic released;

    assign ingest_half = (tile_half == 1'(h));
    assign starting = tile_start & ingest_half;
    assign released = release_valid & (release_half == 1'(h));

    always_comb begin
      state_next[h] = state[h];
      if (starting) begin
        state_next[h] = tile_abort ? FREE : FILLING;
      end else if (ingest_half && tile_complete) begin
        state_next[h] = FULL;
      end else if (ingest_half && tile_abort) begin
        state_next[h] = FREE;
      end else if (state[h] == FULL && released) begin
        state_next[h] = FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[h] <= FREE;
      end else begin
        state[h] <= state_next[h];
      end
    end

    always_ff @(posedge clk) begin
      if (starting) begin
        tile[h] <= beat_tile;
      end
    end
  end

  // ALLOCATION
  // Registered from the next states so that the ingest sees a flop output.
  always_ff @(posedge clk) begin
    if (rst) begin
      half_available <= 1'b1;
      alloc_half <= 1'b0;
    end else begin
      half_available <= (state_next[0] == FREE) | (state_next[1] == FREE);
      alloc_half <= (state_next[0] != FREE);
    end
  end

  // NEWEST TILE
  // Updated with the half states, so a lookup never sees a tile number ahead of its half.
  logic       newest_valid;
  logic [5:0] newest;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid <= 1'b0;
      newest <= 6'd0;
    end else if (beat_seen) begin
      newest_valid <= 1'b1;
      newest <= beat_tile;
    end
  end

  // LOOKUP
  logic [1:0] full_match;
  logic [1:0] fill_match;
  logic [5:0] distance;
  logic       ahead;
  logic       gone_q;
  logic [5:0] newest_seen;

  for (genvar h = 0; h < 2; h++) begin : g_match
    assign full_match[h] = (state[h] == FULL) & (tile[h] == lookup_tile);
    assign fill_match[h] = (state[h] == FILLING) & (tile[h] == lookup_tile);
  end

  // The half filled first wins if both full halves carry the tile number.
  logic older_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_half <= 1'b0;
    end else if (tile_complete) begin
      older_half <= (state[~tile_half] == FULL) ? ~tile_half : tile_half;
    end
  end

  assign lookup_hit = |full_match;
  assign lookup_half = (&full_match) ? older_half : full_match[1];

  assign distance = lookup_tile - newest;
  assign ahead = ~newest_valid | (~distance[5] & (distance[4:0] != 5'd0));

  // The drop decision is registered for timing and taken a cycle later only
  // if the halves still miss and newest has not moved meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      gone_q <= 1'b0;
    end else begin
      gone_q <= lookup_valid & ~lookup_hit & ~(|fill_match) & ~ahead;
    end
  end

  always_ff @(posedge clk) begin
    newest_seen <= newest;
  end

  assign lookup_gone = gone_q & ~lookup_hit & ~(|fill_match) & (newest == newest_seen);

  // CHECKS
  for (genvar h = 0; h < 2; h++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
      (tile_complete || (tile_abort && !tile_start)) && tile_half == 1'(h) |-> state[h] == FILLING);
  end

endmodule
