// Source register array and row-group select

module umve_source_array (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic s0_valid,
  input  logic src_write,
  input  logic [5:0] src_word,
  input  logic [59:0] src_wdata,
  input  logic [7:0] select,
  output logic [3:0][15:0][9:0] lane_source
);

  localparam int WORDS = 43;

  logic [255:0][9:0] samples;

  // Store each word of six samples behind its own clock gate
  for (genvar w = 0; w < WORDS; w++) begin : word
    localparam int COUNT = w == WORDS - 1 ? 256 - 6 * w : 6;

    logic clk_word;
    logic [COUNT-1:0][9:0] data;

    umve_clock_gate u_clock_gate (
      .clk(clk),
      .enable((src_write && src_word == 6'(w)) || rst),
      .test_enable(scan_en),
      .clk_gated(clk_word)
    );

    always_ff @(posedge clk_word) begin
      data <= src_wdata[10*COUNT-1:0];
    end

    assign samples[6*w +: COUNT] = data;
  end

  // Pick each lane's block of the row group
  for (genvar lane = 0; lane < 4; lane++) begin : lane_select
    // Copy the one-hot select, one copy for every 27 output bits
    // Slices of 27 rather than 32 leave room for cells that take one select on two pins.
    logic [7:0] s1_select_copy0;
    logic [7:0] s1_select_copy1;
    logic [7:0] s1_select_copy2;
    logic [7:0] s1_select_copy3;
    logic [7:0] s1_select_copy4;
    logic [7:0] s1_select_copy5;
    logic s1_clk;

    umve_clock_gate u_s1_gate (
      .clk         (clk),
      .enable      (s0_valid | rst),
      .test_enable (scan_en),
      .clk_gated   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
      s1_select_copy0 <= select;
      s1_select_copy1 <= select;
      s1_select_copy2 <= select;
      s1_select_copy3 <= select;
      s1_select_copy4 <= select;
      s1_select_copy5 <= select;
    end

    logic [3:0][3:0][9:0] block;

    // Select bits 0 to 3 take a 16-wide group, bits 4 to 7 an 8-wide one
    // An 8-wide group feeds its two blocks to lanes 0 and 1 and again to lanes 2 and 3.
    always_comb begin
      block = '0;
      for (int option = 0; option < 8; option++) begin
        logic [3:0][3:0][9:0] option_block;
        for (int row = 0; row < 4; row++) begin
          option_block[row] = option < 4 ? samples[64 * option + 16 * row + 4 * lane +: 4]
                                         : samples[32 * (option - 4) + 8 * row + 4 * (lane % 2) +: 4];
        end
        block = block | (option_block
            & {{25{s1_select_copy5[option]}}, {27{s1_select_copy4[option]}}, {27{s1_select_copy3[option]}},
               {27{s1_select_copy2[option]}}, {27{s1_select_copy1[option]}}, {27{s1_select_copy0[option]}}});
      end
    end

    assign lane_source[lane] = block;
  end

endmodule
