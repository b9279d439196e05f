// Idle gap monitor

module idle_gap_monitor #(
  parameter int GAP_MINIMUM = 41
) (
  input logic       clk,
  input logic       rst,
  input logic       issue_valid,
  input logic       issue_first,
  input logic       issue_last,
  input logic       issue_cu_first,
  input logic       issue_cu_last,
  input logic [6:0] issue_index,
  input logic       issue_costed,
  input logic       cu_wide,
  input logic       cu_tall
);

  // State of the CU that ended last
  bit tall_ended = 1'b0;
  bit tall_costed = 1'b0;
  bit tall_wide = 1'b0;
  int idle_cycles = 0;

  // Occurrences and their gaps
  int occurrences = 0;
  int occurrences_costed = 0;
  int occurrences_wide = 0;
  int gap_low = 0;
  int gap_high = 0;
  int tall_to_small = 0;

  function automatic string shape_name(logic wide, logic tall);
    return $sformatf("%0dx%0d", wide ? 16 : 8, tall ? 16 : 8);
  endfunction

  // Spell the flag as a string, since a conditional of two literals pads the shorter one
  function automatic string costed_name(bit costed);
    if (costed) return "costed";
    return "not costed";
  endfunction

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      tall_ended = 1'b0;
    end else if (issue_valid === 1'b1) begin
      // note the last candidate of a 16-tall CU at its first row group
      if (issue_first && issue_cu_last) begin
        tall_ended = 1'b0;
        if (cu_tall && issue_index == 7'd64) begin
          tall_costed = issue_costed;
          tall_wide = cu_wide;
        end
      end

      // start counting after its last row group
      if (issue_last && issue_cu_last && cu_tall && issue_index == 7'd64) begin
        tall_ended = 1'b1;
        idle_cycles = 0;
      end else if (issue_first && issue_cu_first && tall_ended) begin
        tall_ended = 1'b0;
        if (!cu_wide && !cu_tall) begin
          tall_to_small++;
          if (idle_cycles >= GAP_MINIMUM) begin
            occurrences++;
            if (tall_costed) occurrences_costed++;
            if (tall_wide) occurrences_wide++;
            if (occurrences == 1 || idle_cycles < gap_low) gap_low = idle_cycles;
            if (idle_cycles > gap_high) gap_high = idle_cycles;
            $display("[%0t] idle_gap: %s CU ended with candidate 64 %s, %0d idle cycles, then an 8x8 CU",
                     $realtime, shape_name(tall_wide, 1'b1), costed_name(tall_costed), idle_cycles);
          end
        end
      end
    end else if (tall_ended) begin
      idle_cycles++;
    end
  end

  final begin
    $display("idle_gap: %0d 8x8 CUs came after a 16-tall CU, %0d of them after more than %0d idle cycles",
             tall_to_small, occurrences, GAP_MINIMUM - 1);
    $display("idle_gap: %0d of them after a 16x16 CU, and candidate 64 costed in %0d", occurrences_wide,
             occurrences_costed);
    $display("idle_gap: %0d times a 16-tall last candidate, then %0d to %0d idle cycles, then an 8x8 CU",
             occurrences, gap_low, gap_high);
  end

endmodule

bind umve idle_gap_monitor u_idle_gap_monitor (
  .clk            (clk),
  .rst            (u_issue.rst),
  .issue_valid    (u_issue.issue_valid),
  .issue_first    (u_issue.issue_first),
  .issue_last     (u_issue.issue_last),
  .issue_cu_first (u_issue.issue_cu_first),
  .issue_cu_last  (u_issue.issue_cu_last),
  .issue_index    (u_issue.issue_index),
  .issue_costed   (u_issue.issue_costed),
  .cu_wide        (u_issue.cu_wide),
  .cu_tall        (u_issue.cu_tall)
);
