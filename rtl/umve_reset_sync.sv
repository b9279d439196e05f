// Reset synchronizer

module umve_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Leave both flops without a reset because their input is the reset itself
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // Bypass the flops in scan mode so that the tester controls the reset
  // The kit has no 2:1 mux cell, so the bypass is an AO22 with the select inverted beside it. Both cells
  // are instantiated and kept, because synthesis otherwise adds a consensus term that passes rst_n_in
  // around the flops whatever scan_mode is.
  logic scan_mode_n;
  logic rst_n_out;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (second_stage),
    .Y  (rst_n_out)
  );

  assign rst = !rst_n_out;

endmodule
