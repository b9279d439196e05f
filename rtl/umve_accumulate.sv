// Cost accumulation and winner

module umve_accumulate #(
  parameter int LATENCY = 11
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic issue_valid,
  input  logic [9:0] valid,
  input  logic issue_start,
  input  logic issue_costed,
  input  logic issue_cu_first,
  input  logic issue_cu_last,
  input  logic [6:0] issue_index,
  input  logic [14:0] issue_rate,
  input  logic [31:0] issue_vector,
  input  logic s6_first_copy0,
  input  logic s6_first_copy1,
  input  logic s6_finish_tall,
  input  logic s6_finish_short,
  input  logic [3:0][16:0] s6_half,
  output logic win_valid,
  output logic [63:0] win_data
);

  typedef struct packed {
    logic costed;
    logic cu_first;
    logic cu_last;
    logic [6:0] index;
    logic [14:0] rate;
    logic [31:0] vector;
  } candidate_t;

  // Gate each stage's clock with the valid of the stage that feeds it
  logic [10:0] stage_enable;
  logic [10:0] stage_clk;

  assign stage_enable = {valid, issue_valid};

  for (genvar stage = 0; stage <= 10; stage++) begin : stage_gate
    umve_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | rst),
      .test_enable (scan_en),
      .clk_gated   (stage_clk[stage])
    );
  end

  // Carry the candidate to the compare stage
  candidate_t s0_candidate;
  candidate_t s1_candidate;
  candidate_t s2_candidate;
  candidate_t s3_candidate;
  candidate_t s4_candidate;
  candidate_t s5_candidate;
  candidate_t s6_candidate;
  candidate_t s7_candidate;
  candidate_t s8_candidate;
  candidate_t s9_candidate;
  candidate_t s10_candidate;

  always_ff @(posedge stage_clk[0]) begin
    s0_candidate <= '{costed: issue_costed, cu_first: issue_cu_first, cu_last: issue_cu_last,
                      index: issue_index, rate: issue_rate, vector: issue_vector};
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_candidate <= s0_candidate;
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_candidate <= s1_candidate;
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_candidate <= s2_candidate;
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_candidate <= s3_candidate;
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_candidate <= s4_candidate;
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_candidate <= s5_candidate;
  end

  always_ff @(posedge stage_clk[7]) begin
    s7_candidate <= s6_candidate;
  end

  always_ff @(posedge stage_clk[8]) begin
    s8_candidate <= s7_candidate;
  end

  always_ff @(posedge stage_clk[9]) begin
    s9_candidate <= s8_candidate;
  end

  always_ff @(posedge stage_clk[10]) begin
    s10_candidate <= s9_candidate;
  end

  // Add the lanes of a row group to the total, starting from zero
  // Each copy of the first flag clears half of the fed-back total. A candidate's row groups issue in
  // consecutive cycles, so the total that is fed back is always the previous row group's.
  logic [21:0] preload;
  logic [21:0] s7_total;
  logic [21:0] s8_total;
  logic [21:0] s9_total;

  always_comb begin
    preload[10:0] = s6_first_copy0 ? 11'd0 : s7_total[10:0];
    preload[21:11] = s6_first_copy1 ? 11'd0 : s7_total[21:11];
  end

  always_ff @(posedge stage_clk[7]) begin
    s7_total <= preload + 22'(s6_half[0]) + 22'(s6_half[1]) + 22'(s6_half[2]) + 22'(s6_half[3]);
  end

  always_ff @(posedge stage_clk[8]) begin
    s8_total <= s7_total;
  end

  always_ff @(posedge stage_clk[9]) begin
    s9_total <= s8_total;
  end

  // Delay an 8-tall total by two cycles so that every shape reaches the compare in cycle 11
  logic s7_finish_tall_copy0;
  logic s7_finish_tall_copy1;
  logic s7_finish_short;
  logic s8_finish_short;
  logic s9_finish_short;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_finish_tall_copy0 <= 1'b0;
      s7_finish_tall_copy1 <= 1'b0;
      s7_finish_short <= 1'b0;
      s8_finish_short <= 1'b0;
      s9_finish_short <= 1'b0;
    end else begin
      s7_finish_tall_copy0 <= s6_finish_tall;
      s7_finish_tall_copy1 <= s6_finish_tall;
      s7_finish_short <= s6_finish_short;
      s8_finish_short <= s7_finish_short;
      s9_finish_short <= s8_finish_short;
    end
  end

  // Add the rate term and compare (cost, index) with the best of the CU
  // Each copy of the tall flag chooses half of the total.
  logic update;
  logic [21:0] total;
  logic [21:0] cost;
  logic better;
  logic [21:0] s11_best_cost;
  logic [6:0] s11_best_index;
  logic [31:0] s11_best_vector;
  logic s11_best_found;
  logic s11_done;

  always_comb begin
    update = s7_finish_tall_copy0 || s9_finish_short;
    total[10:0] = s7_finish_tall_copy0 ? s7_total[10:0] : s9_total[10:0];
    total[21:11] = s7_finish_tall_copy1 ? s7_total[21:11] : s9_total[21:11];
    cost = s10_candidate.costed ? total + 22'(s10_candidate.rate) : '1;
    better = {cost, s10_candidate.index} < {s11_best_cost, s11_best_index};
  end

  logic best_clk;

  umve_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (update | rst),
    .test_enable (scan_en),
    .clk_gated   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (update) begin
      if (s10_candidate.cu_first || better) begin
        s11_best_cost <= cost;
        s11_best_index <= s10_candidate.index;
        s11_best_vector <= s10_candidate.vector;
      end
      s11_best_found <= s10_candidate.costed || (s11_best_found && !s10_candidate.cu_first);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_done <= 1'b0;
    end else begin
      s11_done <= update && s10_candidate.cu_last;
    end
  end

  assign win_valid = s11_done;
  assign win_data = {2'b00, s11_best_found, s11_best_index, s11_best_cost, s11_best_vector};

  // Check that every candidate reaches the winner register after exactly LATENCY cycles
  // The shift register only feeds the assertion, so synthesis removes it.
  logic [LATENCY-1:0] started;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
    end else begin
      started <= {started[LATENCY-2:0], issue_start};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) update == started[LATENCY-1]);

endmodule
