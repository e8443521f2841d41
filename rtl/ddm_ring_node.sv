// Register ring node with the shadow configuration and the ring copy of the status.
module ddm_ring_node
  import ddm_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output cfg_t        shadow,
  output logic        commit_pending,
  input  logic        commit_start,
  input  logic        commit_active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  status_t     status_hold,      // flags[15:2] are always 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        status_load
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_PATTERN_LOW = 8'h02;
  localparam logic [7:0] ADDRESS_PATTERN_HIGH = 8'h03;
  localparam logic [7:0] ADDRESS_TX_OFFSET = 8'h10;
  localparam logic [7:0] ADDRESS_BEAM_STEP = 8'h20;
  localparam logic [7:0] ADDRESS_COMMITS = 8'h30;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h31;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h32;
  localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h33;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h34;

  localparam logic [15:0] ID_VALUE = {8'hDD, 8'(ENGINES)};
  localparam logic [14:0] PATTERN_LOW_RESET = {3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam logic [8:0] PATTERN_HIGH_RESET = {3'd7, 3'd6, 3'd5};

  // FRAME DECODE
  logic        frame_read;
  logic [6:0]  frame_node;
  logic [7:0]  frame_address;
  logic [15:0] frame_data;
  logic        frame_hit;
  logic        write_hit;
  logic        read_hit;

  assign frame_read = ring_in_data[31];
  assign frame_node = ring_in_data[30:24];
  assign frame_address = ring_in_data[23:16];
  assign frame_data = ring_in_data[15:0];
  assign frame_hit = ring_in_valid & (frame_node == RING_NODE_ID);
  assign write_hit = frame_hit & ~frame_read;
  assign read_hit = frame_hit & frame_read;

  // CONTROL
  logic control_write;
  logic enable;

  assign control_write = write_hit & (frame_address == ADDRESS_CONTROL);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable <= 1'b0;
    end else if (control_write) begin
      enable <= frame_data[0];
    end
  end

  // A commit written while one is busy stays pending and starts when the ring side is idle again.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_pending <= 1'b0;
    end else if (control_write && frame_data[1]) begin
      commit_pending <= 1'b1;
    end else if (commit_start) begin
      commit_pending <= 1'b0;
    end
  end

  // PATTERN
  logic        pattern_low_write;
  logic        pattern_low_clk;
  logic [14:0] pattern_low;
  logic        pattern_high_write;
  logic        pattern_high_clk;
  logic [8:0]  pattern_high;

  assign pattern_low_write = write_hit & (frame_address == ADDRESS_PATTERN_LOW);
  assign pattern_high_write = write_hit & (frame_address == ADDRESS_PATTERN_HIGH);

  ddm_clock_gate u_pattern_low_gate (
    .clk    (ring_clk),
    .en     (pattern_low_write),
    .rst    (ring_rst),
    .scan_en(scan_en),
    .gclk   (pattern_low_clk)
  );

  always_ff @(posedge pattern_low_clk) begin
    if (ring_rst) begin
      pattern_low <= PATTERN_LOW_RESET;
    end else begin
      pattern_low <= frame_data[14:0];
    end
  end

  ddm_clock_gate u_pattern_high_gate (
    .clk    (ring_clk),
    .en     (pattern_high_write),
    .rst    (ring_rst),
    .scan_en(scan_en),
    .gclk   (pattern_high_clk)
  );

  always_ff @(posedge pattern_high_clk) begin
    if (ring_rst) begin
      pattern_high <= PATTERN_HIGH_RESET;
    end else begin
      pattern_high <= frame_data[8:0];
    end
  end

  assign shadow.enable = enable;
  assign shadow.pattern = {pattern_high, pattern_low};

  // TRANSMITTER PHASES
  for (genvar m = 0; m < TX; m++) begin : gen_transmitter
    logic        offset_write;
    logic        offset_clk;
    logic [15:0] offset;
    logic        step_write;
    logic        step_clk;
    logic [15:0] step;

    assign offset_write = write_hit & (frame_address == ADDRESS_TX_OFFSET + 8'(m));
    assign step_write = write_hit & (frame_address == ADDRESS_BEAM_STEP + 8'(m));

    ddm_clock_gate u_offset_gate (
      .clk    (ring_clk),
      .en     (offset_write),
      .rst    (ring_rst),
      .scan_en(scan_en),
      .gclk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (ring_rst) begin
        offset <= '0;
      end else begin
        offset <= frame_data;
      end
    end

    ddm_clock_gate u_step_gate (
      .clk    (ring_clk),
      .en     (step_write),
      .rst    (ring_rst),
      .scan_en(scan_en),
      .gclk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (ring_rst) begin
        step <= '0;
      end else begin
        step <= frame_data;
      end
    end

    assign shadow.tx_offset[m] = offset;
    assign shadow.beam_step[m] = step;
  end

  // STATUS
  logic        status_clk;
  logic [15:0] status_commits;
  logic [15:0] status_results;
  logic [15:0] status_dropped;
  logic [15:0] status_frame_errors;
  logic [1:0]  status_flags;

  ddm_clock_gate u_status_gate (
    .clk    (ring_clk),
    .en     (status_load),
    .rst    (ring_rst),
    .scan_en(scan_en),
    .gclk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_rst) begin
      status_commits <= '0;
      status_results <= '0;
      status_dropped <= '0;
      status_frame_errors <= '0;
      status_flags <= '0;
    end else begin
      status_commits <= status_hold.commits;
      status_results <= status_hold.results;
      status_dropped <= status_hold.dropped;
      status_frame_errors <= status_hold.frame_errors;
      status_flags <= status_hold.flags[1:0];
    end
  end

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    case (frame_address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_CONTROL:      read_value = {14'd0, commit_pending, enable};
      ADDRESS_PATTERN_LOW:  read_value = {1'b0, pattern_low};
      ADDRESS_PATTERN_HIGH: read_value = {7'd0, pattern_high};
      ADDRESS_COMMITS:      read_value = status_commits;
      ADDRESS_RESULTS:      read_value = status_results;
      ADDRESS_DROPPED:      read_value = status_dropped;
      ADDRESS_FRAME_ERRORS: read_value = status_frame_errors;
      ADDRESS_FLAGS:        read_value = {13'd0, commit_pending | commit_active, status_flags};
      default:              read_value = '0;
    endcase
    for (int m = 0; m < TX; m++) begin
      if (frame_address == ADDRESS_TX_OFFSET + 8'(m)) begin
        read_value = shadow.tx_offset[m];
      end
      if (frame_address == ADDRESS_BEAM_STEP + 8'(m)) begin
        read_value = shadow.beam_step[m];
      end
    end
  end

  // OUTPUT REGISTER
  // The ring input has no register of its own: this one, beside the output pins, is the only stage.
  always_ff @(posedge ring_clk) begin
    ring_out_data[31:16] <= ring_in_data[31:16];
    ring_out_data[15:0] <= read_hit ? read_value : frame_data;
  end

  logic out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  // The reset asserts asynchronously, so a frame leaving as it lands is cut at once.
  assign ring_out_valid = out_valid_q & ~ring_rst;

endmodule
