// Search datapath

module umve_datapath #(
  parameter int LANES = 4,
  parameter int LATENCY = 11
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic issue_valid,
  input  logic issue_first,
  input  logic issue_last,
  input  logic issue_cu_first,
  input  logic issue_cu_last,
  input  logic [1:0] issue_group,
  input  logic issue_wide,
  input  logic [4:0] issue_ox,
  input  logic [1:0] issue_rotate,
  input  logic issue_costed,
  input  logic [6:0] issue_index,
  input  logic [14:0] issue_rate,
  input  logic [31:0] issue_vector,
  input  logic [7:0][119:0] bank_rdata,
  input  logic src_write,
  input  logic [5:0] src_word,
  input  logic [59:0] src_wdata,
  output logic win_valid,
  output logic [63:0] win_data
);

  // Reject other sizes, since only four lanes with 11 cycles to the winner are built
  if (LANES != 4 || LATENCY != 11) begin : unsupported
    $error("umve_datapath is built for LANES = 4 and LATENCY = 11 only");
  end

  // Decode the column shift of the issued row group
  // An 8-wide block with ox above 8 is aligned to columns 8 to 15 and runs on lanes 2 and 3,
  // so that every output column needs only a 9-way select.
  logic narrow_high;
  logic [8:0] shift;
  logic [3:0] lane_enable;

  always_comb begin
    narrow_high = !issue_wide && issue_ox > 5'd8;
    for (int k = 0; k < 9; k++) begin
      shift[k] = issue_ox == 5'(k) || (narrow_high && issue_ox == 5'(k + 8));
    end
    lane_enable = issue_wide ? 4'b1111 : narrow_high ? 4'b1100 : 4'b0011;
  end

  // Stage the finish flags, which start the compare
  logic s0_finish_tall;
  logic s1_finish_tall;
  logic s2_finish_tall;
  logic s3_finish_tall;
  logic s4_finish_tall;
  logic s5_finish_tall;
  logic s6_finish_tall;
  logic s0_finish_short;
  logic s1_finish_short;
  logic s2_finish_short;
  logic s3_finish_short;
  logic s4_finish_short;
  logic s5_finish_short;
  logic s6_finish_short;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_finish_tall <= 1'b0;
      s1_finish_tall <= 1'b0;
      s2_finish_tall <= 1'b0;
      s3_finish_tall <= 1'b0;
      s4_finish_tall <= 1'b0;
      s5_finish_tall <= 1'b0;
      s6_finish_tall <= 1'b0;
      s0_finish_short <= 1'b0;
      s1_finish_short <= 1'b0;
      s2_finish_short <= 1'b0;
      s3_finish_short <= 1'b0;
      s4_finish_short <= 1'b0;
      s5_finish_short <= 1'b0;
      s6_finish_short <= 1'b0;
    end else begin
      s0_finish_tall <= issue_valid && issue_last && issue_group[1];
      s1_finish_tall <= s0_finish_tall;
      s2_finish_tall <= s1_finish_tall;
      s3_finish_tall <= s2_finish_tall;
      s4_finish_tall <= s3_finish_tall;
      s5_finish_tall <= s4_finish_tall;
      s6_finish_tall <= s5_finish_tall;
      s0_finish_short <= issue_valid && issue_last && !issue_group[1];
      s1_finish_short <= s0_finish_short;
      s2_finish_short <= s1_finish_short;
      s3_finish_short <= s2_finish_short;
      s4_finish_short <= s3_finish_short;
      s5_finish_short <= s4_finish_short;
      s6_finish_short <= s5_finish_short;
    end
  end

  // Stage the row-group valid, which opens the stage clock gates
  // The data stages load only behind a valid row group. The first, finish and lane enable flags stay
  // on the free clock, because they clear by loading in every cycle.
  logic [9:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:0], issue_valid};
    end
  end

  logic s0_clk;

  umve_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (issue_valid | rst),
    .test_enable (scan_en),
    .clk_gated   (s0_clk)
  );

  // Stage the other row-group fields
  logic s0_first;
  logic s1_first;
  logic s2_first;
  logic s3_first;
  logic s4_first;
  logic s5_first;
  logic s6_first_copy0;
  logic s6_first_copy1;
  logic [1:0] s0_group;
  logic s0_wide;
  logic [1:0] s0_rotate;
  logic [3:0] s0_lane_enable;
  logic [3:0] s1_lane_enable;
  logic [3:0] s2_lane_enable;
  logic [3:0] s3_lane_enable;
  logic [3:0] s4_lane_enable;
  logic [3:0] s5_lane_enable;

  always_ff @(posedge clk) begin
    s0_first <= issue_valid && issue_first;
    s1_first <= s0_first;
    s2_first <= s1_first;
    s3_first <= s2_first;
    s4_first <= s3_first;
    s5_first <= s4_first;
    s6_first_copy0 <= s5_first;
    s6_first_copy1 <= s5_first;
    s0_lane_enable <= lane_enable;
    s1_lane_enable <= s0_lane_enable;
    s2_lane_enable <= s1_lane_enable;
    s3_lane_enable <= s2_lane_enable;
    s4_lane_enable <= s3_lane_enable;
    s5_lane_enable <= s4_lane_enable;
  end

  always_ff @(posedge s0_clk) begin
    s0_group <= issue_group;
    s0_wide <= issue_wide;
    s0_rotate <= issue_rotate;
  end

  // Align the columns beside each bank pair
  logic [3:0][15:0][9:0] s1_row;

  for (genvar c = 0; c < 4; c++) begin : pair
    umve_align u_align (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .issue_valid(issue_valid),
      .s0_valid(valid[0]),
      .shift(shift),
      .bank_rdata(bank_rdata[2*c+1:2*c]),
      .s1_row(s1_row[c])
    );
  end

  // Decode the row rotation and the source row group
  logic [3:0] rotate;
  logic [7:0] source_select;

  always_comb begin
    rotate = 4'b0001 << s0_rotate;
    source_select = s0_wide ? {4'b0000, 4'b0001 << s0_group} : {4'b0001 << s0_group, 4'b0000};
  end

  logic [3:0][15:0][9:0] source;

  umve_source_array u_source_array (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .s0_valid(valid[0]),
    .src_write(src_write),
    .src_word(src_word),
    .src_wdata(src_wdata),
    .select(source_select),
    .lane_source(source)
  );

  // Rotate the rows of each lane's block and cost it
  logic [3:0][16:0] s6_half;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_block
    logic [3:0][3:0][9:0] class_rows;
    logic [3:0][3:0][9:0] prediction;

    for (genvar c = 0; c < 4; c++) begin : row_class
      assign class_rows[c] = s1_row[c][4*lane+3:4*lane];
    end

    umve_row_rotate u_row_rotate (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .s0_valid(valid[0]),
      .rotate(rotate),
      .class_rows(class_rows),
      .rows(prediction)
    );

    umve_satd_lane u_satd_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .valid(valid[5:1]),
      .source(source[lane]),
      .prediction(prediction),
      .s5_enable(s5_lane_enable[lane]),
      .s6_half(s6_half[lane])
    );
  end

  // Accumulate over the row groups and keep the winner
  umve_accumulate #(
    .LATENCY(LATENCY)
  ) u_accumulate (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .valid(valid[9:0]),
    .issue_start(issue_valid && issue_first),
    .issue_costed(issue_costed),
    .issue_cu_first(issue_cu_first),
    .issue_cu_last(issue_cu_last),
    .issue_index(issue_index),
    .issue_rate(issue_rate),
    .issue_vector(issue_vector),
    .s6_first_copy0(s6_first_copy0),
    .s6_first_copy1(s6_first_copy1),
    .s6_finish_tall(s6_finish_tall),
    .s6_finish_short(s6_finish_short),
    .s6_half(s6_half),
    .win_valid(win_valid),
    .win_data(win_data)
  );

endmodule
