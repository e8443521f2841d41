// One band bank: the A and B macros with their local drivers, read combine and energy.
module ddm_bank
  import ddm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // WRITE PORT
  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [7:0]  wr_addr,
  input  bin_t        wr_data,

  // READ PORT
  input  logic        rd_en,
  input  logic        rd_first,
  input  logic        rd_half,
  input  logic [7:0]  rd_addr,
  output bin_t        rd_data,

  output logic [18:0] energy
);

  // MACRO DRIVERS
  logic       write_a;
  logic       write_b;
  logic       ce_a;
  logic       we_a;
  logic       ce_b;
  logic       we_b;
  logic [7:0] addr_a;
  logic [7:0] addr_b;
  logic       first_read;

  assign write_a = wr_en & ~wr_half;
  assign write_b = wr_en & wr_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_a <= 1'b0;
      we_a <= 1'b0;
      ce_b <= 1'b0;
      we_b <= 1'b0;
      first_read <= 1'b0;
    end else begin
      ce_a <= write_a | (rd_en & ~rd_half);
      we_a <= write_a;
      ce_b <= write_b | (rd_en & rd_half);
      we_b <= write_b;
      first_read <= rd_en & rd_first;
    end
  end

  always_ff @(posedge clk) begin
    addr_a <= write_a ? wr_addr : rd_addr;
    addr_b <= write_b ? wr_addr : rd_addr;
  end

  // WRITE DATA
  logic write_clk;
  bin_t write_data;

  ddm_clock_gate u_write_gate (
    .clk    (clk),
    .en     (wr_en),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  // MACROS
  logic [255:0] macro_a_data;
  logic [255:0] macro_b_data;

  ddm_sram u_sram_a (
    .clk  (clk),
    .ce   (ce_a),
    .we   (we_a),
    .addr (addr_a),
    .wdata(write_data),
    .rdata(macro_a_data)
  );

  ddm_sram u_sram_b (
    .clk  (clk),
    .ce   (ce_b),
    .we   (we_b),
    .addr (addr_b),
    .wdata(write_data),
    .rdata(macro_b_data)
  );

  // READ COMBINE
  logic read_a;
  logic read_b;
  logic energy_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
      energy_start <= 1'b0;
    end else begin
      read_a <= ce_a & ~we_a;
      read_b <= ce_b & ~we_b;
      energy_start <= first_read;
    end
  end

  // An idle macro drives undefined data, so both selects low give zero.
  assign rd_data = ({256{read_a}} & macro_a_data) | ({256{read_b}} & macro_b_data);

  // ENERGY
  ddm_band_energy u_energy (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .start  (energy_start),
    .data   (rd_data),
    .energy (energy)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(rd_en && wr_en && rd_half == wr_half));

endmodule
