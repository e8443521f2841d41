// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module ddm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan mode hands the reset to the tester, so shift and capture see the pin.
  assign rst = scan_mode ? !rst_n_pin : !stages[1];

endmodule
