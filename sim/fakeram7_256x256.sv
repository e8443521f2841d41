// Simulation model of the 256-word by 256-bit single-port SRAM macro.
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:255];
  reg [255:0] last_read;
  reg [7:0]   scramble;

  // The pattern only has to differ from the last read, so its start value is free.
  initial scramble = 8'h5a;

  // WRITE
  always @(posedge clk) begin
    if (ce_in & we_in)
      mem[addr_in] <= wd_in;
  end

  // READ
  // Outside a read cycle the output is undefined on silicon. The model drives a
  // pattern that never equals the last read word, so unmasked idle data shows up.
  always @(posedge clk) begin
    scramble <= {scramble[6:0], scramble[7] ^ scramble[5] ^ scramble[4] ^ scramble[3]};
    if (ce_in & ~we_in)
      last_read <= mem[addr_in];
    rd_out <= (ce_in & ~we_in) ? mem[addr_in] : last_read ^ {32{scramble | 8'h01}};
  end
endmodule
