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
    first_stage <= !rst_n_in;
    second_stage <= first_stage;
  end

  // Bypass the flops in scan mode so that the tester controls the reset
  assign rst = scan_mode ? !rst_n_in : second_stage;

endmodule
