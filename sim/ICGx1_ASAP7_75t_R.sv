// ICGx1_ASAP7_75t_R simulation model for the project's simulations

`include "sim/umve_sim_counts.sv"

module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // Count the cycles in which the gate opens, by source word where the path names one
  int word;

  initial word = umve_sim_counts::gate_word($sformatf("%m"));

  always @(posedge CLK) begin
    if (enable_latched) umve_sim_counts::gate_opened(word);
  end

  // Count openings and test enabled cycles for the gating rules
  int gate;

  initial gate = umve_sim_counts::gating_gate($sformatf("%m"));

  always @(posedge CLK) begin
    if (enable_latched === 1'b1) umve_sim_counts::gate_opening(gate);
  end

  // Sample SE in the low phase, while the latch is open, so that the macros see it settled at the edge
  always @(negedge CLK) begin
    umve_sim_counts::gate_test_enable(gate, SE === 1'b1);
  end

  final umve_sim_counts::check_gating();

endmodule
