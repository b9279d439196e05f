// Column alignment of one bank pair

module umve_align (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic issue_valid,
  input  logic s0_valid,
  input  logic [8:0] shift,
  input  logic [1:0][119:0] bank_rdata,
  output logic [15:0][9:0] s1_row
);

  // Copy the one-hot shift, one copy for every 27 output bits
  // Slices of 27 rather than 32 leave room for cells that take one select on two pins.
  logic [8:0] s0_shift_copy0;
  logic [8:0] s0_shift_copy1;
  logic [8:0] s0_shift_copy2;
  logic [8:0] s0_shift_copy3;
  logic [8:0] s0_shift_copy4;
  logic [8:0] s0_shift_copy5;
  logic s0_clk;

  umve_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (issue_valid | rst),
    .test_enable (scan_en),
    .clk_gated   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_shift_copy0 <= shift;
    s0_shift_copy1 <= shift;
    s0_shift_copy2 <= shift;
    s0_shift_copy3 <= shift;
    s0_shift_copy4 <= shift;
    s0_shift_copy5 <= shift;
  end

  // Take columns shift to shift + 15 of the 24
  logic [239:0] samples;
  logic [159:0] aligned;

  assign samples = bank_rdata;

  always_comb begin
    aligned = '0;
    for (int k = 0; k < 9; k++) begin
      aligned = aligned | (samples[10*k +: 160]
          & {{25{s0_shift_copy5[k]}}, {27{s0_shift_copy4[k]}}, {27{s0_shift_copy3[k]}},
             {27{s0_shift_copy2[k]}}, {27{s0_shift_copy1[k]}}, {27{s0_shift_copy0[k]}}});
    end
  end

  logic s1_clk;

  umve_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid | rst),
    .test_enable (scan_en),
    .clk_gated   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_row <= aligned;
  end

endmodule
