// fakeram7_256x256 simulation model for the project's simulations

`include "sim/umve_sim_counts.sv"

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // A write cycle and a deselected cycle leave rd_out as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Count enabled and written cycles
  int bank;

  initial bank = umve_sim_counts::plane_bank($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) umve_sim_counts::plane_cycle(bank, we_in);
  end

  // Count edges for the gating rules
  int macro;

  initial macro = umve_sim_counts::gating_memory($sformatf("%m"));

  always @(posedge clk) begin
    umve_sim_counts::memory_edge(macro, ce_in === 1'b0, $realtime);
  end

  final umve_sim_counts::check_gating();

endmodule
