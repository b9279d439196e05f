// SATD lane

module umve_satd_lane (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [5:1] valid,
  input  logic [15:0][9:0] source,
  input  logic [15:0][9:0] prediction,
  input  logic s5_enable,
  output logic [16:0] s6_half
);

  // Gate each stage's clock with the valid of the stage that feeds it
  logic [6:2] stage_clk;

  for (genvar stage = 2; stage <= 6; stage++) begin : stage_gate
    umve_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1] | rst),
      .test_enable (scan_en),
      .clk_gated   (stage_clk[stage])
    );
  end

  // Subtract the prediction
  logic [15:0][10:0] s2_difference;

  always_ff @(posedge stage_clk[2]) begin
    for (int i = 0; i < 16; i++) begin
      s2_difference[i] <= {1'b0, source[i]} - {1'b0, prediction[i]};
    end
  end

  // Transform each row
  logic [15:0][12:0] horizontal;
  logic [15:0][12:0] s3_horizontal;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      logic signed [12:0] d0;
      logic signed [12:0] d1;
      logic signed [12:0] d2;
      logic signed [12:0] d3;
      d0 = 13'(signed'(s2_difference[4*row]));
      d1 = 13'(signed'(s2_difference[4*row+1]));
      d2 = 13'(signed'(s2_difference[4*row+2]));
      d3 = 13'(signed'(s2_difference[4*row+3]));
      horizontal[4*row] = (d0 + d1) + (d2 + d3);
      horizontal[4*row+1] = (d0 + d1) - (d2 + d3);
      horizontal[4*row+2] = (d0 - d1) - (d2 - d3);
      horizontal[4*row+3] = (d0 - d1) + (d2 - d3);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_horizontal <= horizontal;
  end

  // Transform each column
  logic [15:0][14:0] vertical;
  logic [15:0][14:0] s4_coefficient;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic signed [14:0] t0;
      logic signed [14:0] t1;
      logic signed [14:0] t2;
      logic signed [14:0] t3;
      t0 = 15'(signed'(s3_horizontal[column]));
      t1 = 15'(signed'(s3_horizontal[4+column]));
      t2 = 15'(signed'(s3_horizontal[8+column]));
      t3 = 15'(signed'(s3_horizontal[12+column]));
      vertical[column] = (t0 + t1) + (t2 + t3);
      vertical[4+column] = (t0 + t1) - (t2 + t3);
      vertical[8+column] = (t0 - t1) - (t2 - t3);
      vertical[12+column] = (t0 - t1) + (t2 - t3);
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_coefficient <= vertical;
  end

  // Add the absolute values of each coefficient row
  // Every coefficient has the parity of the sum of the differences, so a row sum is even and the
  // block sum s halves exactly. (s + 1) >> 1 is therefore the sum of the halved row sums.
  logic [3:0][14:0] partial;
  logic [3:0][14:0] s5_partial;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      logic [15:0] sum;
      sum = '0;
      for (int column = 0; column < 4; column++) begin
        logic sign;
        sign = s4_coefficient[4*row+column][14];
        sum = sum + 16'(s4_coefficient[4*row+column][13:0] ^ {14{sign}}) + 16'(sign);
      end
      partial[row] = 15'(sum >> 1);
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_partial <= partial;
  end

  // Add the halved row sums
  logic [16:0] half;

  assign half = 17'(s5_partial[0]) + 17'(s5_partial[1]) + 17'(s5_partial[2]) + 17'(s5_partial[3]);

  // Load zero on a disabled lane, which a gate left shut would instead hold at a wide CU's last half
  always_ff @(posedge stage_clk[6]) begin
    s6_half <= s5_enable ? half : '0;
  end

endmodule
