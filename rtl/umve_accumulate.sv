// Cost accumulation and winner

module umve_accumulate #(
  parameter int LATENCY = 11
) (
  input  logic clk,
  input  logic rst,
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

  always_ff @(posedge clk) begin
    s0_candidate <= '{costed: issue_costed, cu_first: issue_cu_first, cu_last: issue_cu_last,
                      index: issue_index, rate: issue_rate, vector: issue_vector};
    s1_candidate <= s0_candidate;
    s2_candidate <= s1_candidate;
    s3_candidate <= s2_candidate;
    s4_candidate <= s3_candidate;
    s5_candidate <= s4_candidate;
    s6_candidate <= s5_candidate;
    s7_candidate <= s6_candidate;
    s8_candidate <= s7_candidate;
    s9_candidate <= s8_candidate;
    s10_candidate <= s9_candidate;
  end

  // Add the lanes of a row group to the total, starting from zero
  // Each copy of the first flag clears half of the fed-back total.
  logic [21:0] preload;
  logic [21:0] s7_total;
  logic [21:0] s8_total;
  logic [21:0] s9_total;

  always_comb begin
    preload[10:0] = s6_first_copy0 ? 11'd0 : s7_total[10:0];
    preload[21:11] = s6_first_copy1 ? 11'd0 : s7_total[21:11];
  end

  always_ff @(posedge clk) begin
    s7_total <= preload + 22'(s6_half[0]) + 22'(s6_half[1]) + 22'(s6_half[2]) + 22'(s6_half[3]);
    s8_total <= s7_total;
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

  always_ff @(posedge clk) begin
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
