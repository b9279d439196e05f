// Row rotation of one lane

module umve_row_rotate (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic s0_valid,
  input  logic [3:0] rotate,
  input  logic [3:0][3:0][9:0] class_rows,
  output logic [3:0][3:0][9:0] rows
);

  // Copy the one-hot rotation, one copy for every 27 output bits
  // Slices of 27 rather than 32 leave room for cells that take one select on two pins.
  logic [3:0] s1_rotate_copy0;
  logic [3:0] s1_rotate_copy1;
  logic [3:0] s1_rotate_copy2;
  logic [3:0] s1_rotate_copy3;
  logic [3:0] s1_rotate_copy4;
  logic [3:0] s1_rotate_copy5;
  logic s1_clk;

  umve_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid | rst),
    .test_enable (scan_en),
    .clk_gated   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_rotate_copy0 <= rotate;
    s1_rotate_copy1 <= rotate;
    s1_rotate_copy2 <= rotate;
    s1_rotate_copy3 <= rotate;
    s1_rotate_copy4 <= rotate;
    s1_rotate_copy5 <= rotate;
  end

  // Put the row classes back in row order
  always_comb begin
    rows = '0;
    for (int q = 0; q < 4; q++) begin
      rows = rows | ({class_rows[(q+3)%4], class_rows[(q+2)%4], class_rows[(q+1)%4], class_rows[q]}
          & {{25{s1_rotate_copy5[q]}}, {27{s1_rotate_copy4[q]}}, {27{s1_rotate_copy3[q]}},
             {27{s1_rotate_copy2[q]}}, {27{s1_rotate_copy1[q]}}, {27{s1_rotate_copy0[q]}}});
    end
  end

endmodule
