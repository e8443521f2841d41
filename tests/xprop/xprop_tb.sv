// Four-state check that no control output of ddm_demux is unknown after reset.
`timescale 1ns / 1ps
module xprop_tb;

  localparam realtime CORE_PERIOD = 0.6667;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 45.0;      // specification minimum is 40 ns
  localparam int BEATS = 2048;
  localparam int DRAIN_CYCLES = 1500;
  localparam int MAX_REPORTS = 20;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] cube_tdata = '0;
  logic [5:0]   cube_tuser = '0;
  logic         cube_tvalid = 1'b0;
  logic         cube_tlast = 1'b0;
  logic         cube_tready;
  logic [31:0]  cand_data = '0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [511:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready = 1'b1;
  logic [31:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  ddm_demux dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // CHECKS
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  int   unknown_count = 0;
  int   core_cycles = 0;
  int   results = 0;

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown({cube_tready, cand_ready, res_tvalid, res_tlast})) begin
        unknown_count++;
        if (unknown_count <= MAX_REPORTS)
          $error("unknown core output at %0t: cube_tready=%b cand_ready=%b res_tvalid=%b res_tlast=%b",
                 $realtime, cube_tready, cand_ready, res_tvalid, res_tlast);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && $isunknown(ring_out_valid)) begin
      unknown_count++;
      if (unknown_count <= MAX_REPORTS)
        $error("unknown ring_out_valid at %0t", $realtime);
    end
  end

  always @(posedge core_clk) begin
    if (res_tvalid === 1'b1 && res_tready === 1'b1 && res_tlast === 1'b1)
      results++;
  end

  // CUBE DRIVER
  // Beats are presented at the falling edge and counted at the rising edge on
  // which valid and ready are both high.
  int beats_sent = 0;
  int beats_wanted = 0;
  int tile_first_beat = 0;

  always @(posedge core_clk) begin
    if (cube_tvalid === 1'b1 && cube_tready === 1'b1)
      beats_sent <= beats_sent + 1;
  end

  always @(negedge core_clk) begin
    cube_tvalid <= beats_sent < beats_wanted;
    cube_tdata <= {8{beats_sent[15:0] * 16'h9e37, beats_sent[15:0] ^ 16'h5a5a}};
    cube_tlast <= beats_sent == beats_wanted - 1;
    cube_tuser <= beats_sent < tile_first_beat ? 6'd63 : 6'd0;
  end

  // RING DRIVER
  task automatic ring_frame(input logic [31:0] frame);
    @(negedge ring_clk);
    ring_in_data <= frame;
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // SEQUENCE
  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(RING_PERIOD * 0.37);
    ring_rst_n = 1'b1;

    @(negedge core_clk);
    core_checked = 1'b1;
    @(negedge ring_clk);
    ring_checked = 1'b1;

    // Read the ID register, pass a frame for another node, then enable and commit.
    ring_frame({1'b1, 7'h10, 8'h00, 16'h0000});
    ring_frame({1'b0, 7'h22, 8'h01, 16'h0003});
    ring_frame({1'b0, 7'h10, 8'h01, 16'h0001});
    ring_frame({1'b0, 7'h10, 8'h01, 16'h0003});
    repeat (20) @(negedge ring_clk);

    // A lone beat with tlast ends the discard that follows a core reset, then one tile.
    tile_first_beat = 1;
    beats_wanted = 1;
    wait (beats_sent == 1);
    beats_wanted = 1 + BEATS;
    wait (beats_sent == 1 + BEATS);

    // One candidate for tile 0, the last of its tile.
    @(negedge core_clk);
    cand_data <= {16'hbeef, 6'd0, 1'b0, 1'b1, 3'd1, 5'd3};
    cand_valid <= 1'b1;
    @(posedge core_clk);
    while (cand_ready !== 1'b1)
      @(posedge core_clk);
    @(negedge core_clk);
    cand_valid <= 1'b0;

    repeat (DRAIN_CYCLES) @(negedge core_clk);
    ring_frame({1'b1, 7'h10, 8'h31, 16'h0000});
    repeat (4) @(negedge ring_clk);

    $display("checked %0d core cycles, %0d result packets, %0d unknown control outputs",
             core_cycles, results, unknown_count);
    if (unknown_count == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $error("watchdog: the sequence did not finish, %0d of %0d beats sent", beats_sent, beats_wanted);
    $display("XPROP FAIL");
    $finish;
  end

endmodule
