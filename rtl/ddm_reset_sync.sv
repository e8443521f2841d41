// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module ddm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stages;
  logic       sync_rst;
  logic       pin_rst;
  logic       scan_mode_n;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign sync_rst = !stages[1];

  // SCAN BYPASS
  // Scan mode hands the reset to the tester. The select is built from kit cells
  // so that synthesis cannot map it as a mux with a consensus term, which would
  // keep the pin on the functional reset where case analysis cannot cut it.
  INVx1_ASAP7_75t_R u_pin_inv (
    .A(rst_n_pin),
    .Y(pin_rst)
  );

  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(pin_rst),
    .B1(scan_mode_n),
    .B2(sync_rst),
    .Y (rst)
  );

endmodule
