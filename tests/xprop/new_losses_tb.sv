// Four-state check of the new losses flag from reset to the first read-and-clears of FLAGS.
`timescale 1ns / 1ps
module new_losses_tb;

  localparam realtime CORE_PERIOD = 0.6667;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 45.0;      // specification minimum is 40 ns
  localparam int FILL_CYCLES = 64;              // core cycles allowed for the first snapshot fill
  localparam int SETTLE_CYCLES = 30;            // ring cycles before the first FLAGS read
  localparam int QUIET_CYCLES = 40;             // ring cycles between the two read-and-clears
  localparam int MAX_REPORTS = 20;
  localparam logic [6:0] NODE_ID = 7'h10;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h34;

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

  // NEW REGISTERS
  // The fixed layout carries the three registers in spare scan flops, which have only QN, so every check
  // is made on the complement. The RTL run defines RTL_REGISTERS and names the registers themselves.
`ifdef RTL_REGISTERS
  wire loss_pending_qn = ~`LOSS_PENDING;
  wire snapshot_qn = ~`SNAPSHOT_NEW_LOSSES;
  wire new_losses_qn = ~`NEW_LOSSES;
`else
  wire loss_pending_qn = `LOSS_PENDING.QN;
  wire snapshot_qn = `SNAPSHOT_NEW_LOSSES.QN;
  wire new_losses_qn = `NEW_LOSSES.QN;
`endif

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // FAILURES
  int failures = 0;
  int unknown_count = 0;

  task automatic unknown_seen(input string name);
    unknown_count++;
    if (unknown_count <= MAX_REPORTS)
      $error("%s is unknown at %0t", name, $realtime);
  endtask

  // CORE SIDE
  // loss_pending is set by the core reset. The snapshot field has no reset and becomes known at the first
  // fill after the core reset ends.
  logic core_watched = 1'b0;
  int   fill_cycles = 0;

  initial begin
    wait (core_rst_n === 1'b1);
    @(negedge core_clk);
    $display("loss_pending QN after the core reset: %b", loss_pending_qn);
    if (loss_pending_qn !== 1'b0) begin
      failures++;
      $error("loss_pending QN is %b after the core reset, expected 0 (loss_pending set)", loss_pending_qn);
    end

    while ($isunknown(snapshot_qn) && fill_cycles < FILL_CYCLES) begin
      @(negedge core_clk);
      fill_cycles++;
    end
    if ($isunknown(snapshot_qn)) begin
      failures++;
      $error("snapshot_new_losses QN is still %b %0d core cycles after the core reset", snapshot_qn, fill_cycles);
    end else begin
      $display("snapshot_new_losses known %0d core cycles after the core reset, QN %b", fill_cycles, snapshot_qn);
    end
    core_watched = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_watched) begin
      if ($isunknown(loss_pending_qn))
        unknown_seen("loss_pending QN");
      if ($isunknown(snapshot_qn))
        unknown_seen("snapshot_new_losses QN");
    end
  end

  // RING SIDE
  logic ring_watched = 1'b0;

  initial begin
    wait (ring_rst_n === 1'b1);
    @(negedge ring_clk);
    $display("new_losses QN after the ring reset: %b", new_losses_qn);
    if (new_losses_qn !== 1'b0) begin
      failures++;
      $error("new_losses QN is %b after the ring reset, expected 0 (new_losses set)", new_losses_qn);
    end
    ring_watched = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_watched && $isunknown(new_losses_qn))
      unknown_seen("new_losses QN");
  end

  // FLAGS READS
  // The frame is presented at a falling edge and its response is taken one ring cycle later.
  task automatic flags_read(input string name, input logic clear, input logic expected);
    logic [31:0] frame;
    frame = {1'b1, NODE_ID, ADDRESS_FLAGS, 12'h000, clear, 3'b000};
    @(negedge ring_clk);
    ring_in_data <= frame;
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;

    $display("%s of FLAGS: ring_out_valid %b, ring_out_data %h, bit 3 %b", name, ring_out_valid, ring_out_data,
             ring_out_data[3]);
    if (ring_out_valid !== 1'b1 || ring_out_data[31:16] !== frame[31:16]) begin
      failures++;
      $error("%s of FLAGS: no response, ring_out_valid %b ring_out_data %h", name, ring_out_valid, ring_out_data);
    end else if ($isunknown(ring_out_data[3])) begin
      failures++;
      $error("%s of FLAGS: bit 3 is unknown", name);
    end else if (ring_out_data[3] !== expected) begin
      failures++;
      $error("%s of FLAGS: bit 3 is %b, expected %b", name, ring_out_data[3], expected);
    end
  endtask

  // SEQUENCE
  // No cube beat or candidate is sent, so no loss can come after the resets and the second read-and-clear
  // must return 0.
  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(RING_PERIOD * 0.37);
    ring_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    flags_read("plain read", 1'b0, 1'b1);
    flags_read("first read-and-clear", 1'b1, 1'b1);
    repeat (QUIET_CYCLES) @(negedge ring_clk);
    flags_read("second read-and-clear", 1'b1, 1'b0);
    flags_read("plain read", 1'b0, 1'b0);
    repeat (2) @(negedge ring_clk);

    if (!core_watched) begin
      failures++;
      $error("the core side checks did not finish");
    end
    $display("%0d failed checks, %0d unknown values of the new registers", failures, unknown_count);
    if (failures == 0 && unknown_count == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $error("watchdog: the sequence did not finish");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
