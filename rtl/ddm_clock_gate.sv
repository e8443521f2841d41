// Integrated clock gate; the synchronous reset opens it so gated registers see their reset.
module ddm_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (en | rst),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
