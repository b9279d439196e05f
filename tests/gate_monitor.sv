// Clock gate monitor

// Connect a gate's rule, latched enable, enable input and output clock
`define GATE_MONITOR_PROBE(INDEX, GATE, FEED, CLOCK) \
  assign feed[INDEX] = FEED; \
  assign latched[INDEX] = GATE.u_icg.enable_latched; \
  assign enable[INDEX] = GATE.enable; \
  assign gated_clock[INDEX] = CLOCK;

module gate_monitor #(
  parameter int REPORTS_PER_GATE = 3
) (
  input logic clk,
  input logic rst,
  input logic issue_valid
);

  // Gate order: plane banks, source buffer, stages, best
`ifdef UMVE_WIDE_BANKS
  localparam int BANK_GATES = 4;
`else
  localparam int BANK_GATES = 8;
`endif
  localparam int STAGE_GATES = 48;
  localparam int SOURCE_GATE = BANK_GATES;
  localparam int FIRST_STAGE_GATE = SOURCE_GATE + 1;
  localparam int BEST_GATE = FIRST_STAGE_GATE + STAGE_GATES;
  localparam int GATES = BEST_GATE + 1;
  localparam int ALIGN_S0 = FIRST_STAGE_GATE + 1;
  localparam int ALIGN_S1 = ALIGN_S0 + 4;
  localparam int ROTATE_S1 = ALIGN_S1 + 4;
  localparam int SELECT_S1 = ROTATE_S1 + 4;
  localparam int SATD = SELECT_S1 + 4;
  localparam int ACCUMULATE = SATD + 20;

  logic [GATES-1:0] feed;
  logic [GATES-1:0] latched;
  logic [GATES-1:0] enable;
  logic [GATES-1:0] gated_clock;

  // Rebuild the valid pipeline from the issued candidate, apart from the datapath's own
  logic [9:0] stage_valid = '0;

  always @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else stage_valid <= {stage_valid[8:0], issue_valid};
  end

  // Plane banks and source buffer, opened by the macro's chip enable
  `GATE_MONITOR_PROBE(0, u_bank0.u_clock_gate, u_bank0.u_ram.ce_in, u_bank0.u_ram.clk)
  `GATE_MONITOR_PROBE(1, u_bank1.u_clock_gate, u_bank1.u_ram.ce_in, u_bank1.u_ram.clk)
  `GATE_MONITOR_PROBE(2, u_bank2.u_clock_gate, u_bank2.u_ram.ce_in, u_bank2.u_ram.clk)
  `GATE_MONITOR_PROBE(3, u_bank3.u_clock_gate, u_bank3.u_ram.ce_in, u_bank3.u_ram.clk)
`ifndef UMVE_WIDE_BANKS
  `GATE_MONITOR_PROBE(4, u_bank4.u_clock_gate, u_bank4.u_ram.ce_in, u_bank4.u_ram.clk)
  `GATE_MONITOR_PROBE(5, u_bank5.u_clock_gate, u_bank5.u_ram.ce_in, u_bank5.u_ram.clk)
  `GATE_MONITOR_PROBE(6, u_bank6.u_clock_gate, u_bank6.u_ram.ce_in, u_bank6.u_ram.clk)
  `GATE_MONITOR_PROBE(7, u_bank7.u_clock_gate, u_bank7.u_ram.ce_in, u_bank7.u_ram.clk)
`endif
  `GATE_MONITOR_PROBE(SOURCE_GATE, u_source_ram.u_clock_gate, u_source_ram.u_ram.ce_in, u_source_ram.u_ram.clk)

  // Stage gates, opened by the valid of the stage that feeds them
  `GATE_MONITOR_PROBE(FIRST_STAGE_GATE, u_datapath.u_s0_gate, issue_valid, u_datapath.u_s0_gate.clk_gated)

  for (genvar c = 0; c < 4; c++) begin : pair
    `GATE_MONITOR_PROBE(ALIGN_S0 + c, u_datapath.pair[c].u_align.u_s0_gate, issue_valid,
                        u_datapath.pair[c].u_align.u_s0_gate.clk_gated)
    `GATE_MONITOR_PROBE(ALIGN_S1 + c, u_datapath.pair[c].u_align.u_s1_gate, stage_valid[0],
                        u_datapath.pair[c].u_align.u_s1_gate.clk_gated)
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane
    `GATE_MONITOR_PROBE(ROTATE_S1 + lane, u_datapath.lane_block[lane].u_row_rotate.u_s1_gate, stage_valid[0],
                        u_datapath.lane_block[lane].u_row_rotate.u_s1_gate.clk_gated)
    `GATE_MONITOR_PROBE(SELECT_S1 + lane, u_datapath.u_source_array.lane_select[lane].u_s1_gate, stage_valid[0],
                        u_datapath.u_source_array.lane_select[lane].u_s1_gate.clk_gated)

    for (genvar stage = 2; stage <= 6; stage++) begin : satd
      `GATE_MONITOR_PROBE(SATD + 5 * lane + stage - 2,
                          u_datapath.lane_block[lane].u_satd_lane.stage_gate[stage].u_gate, stage_valid[stage-1],
                          u_datapath.lane_block[lane].u_satd_lane.stage_gate[stage].u_gate.clk_gated)
    end
  end

  `GATE_MONITOR_PROBE(ACCUMULATE, u_datapath.u_accumulate.stage_gate[0].u_gate, issue_valid,
                      u_datapath.u_accumulate.stage_gate[0].u_gate.clk_gated)

  for (genvar stage = 1; stage <= 10; stage++) begin : accumulate
    `GATE_MONITOR_PROBE(ACCUMULATE + stage, u_datapath.u_accumulate.stage_gate[stage].u_gate, stage_valid[stage-1],
                        u_datapath.u_accumulate.stage_gate[stage].u_gate.clk_gated)
  end

  // Best gate, opened by the finish flags of a tall or a short candidate
  `GATE_MONITOR_PROBE(BEST_GATE, u_datapath.u_accumulate.u_best_gate,
                      u_datapath.u_accumulate.s7_finish_tall_copy0 || u_datapath.u_accumulate.s9_finish_short,
                      u_datapath.u_accumulate.u_best_gate.clk_gated)

  function automatic string gate_name(int index);
    if (index < BANK_GATES) return $sformatf("u_bank%0d.u_clock_gate", index);
    if (index == SOURCE_GATE) return "u_source_ram.u_clock_gate";
    if (index == FIRST_STAGE_GATE) return "u_datapath.u_s0_gate";
    if (index < ALIGN_S1) return $sformatf("u_datapath.pair[%0d].u_align.u_s0_gate", index - ALIGN_S0);
    if (index < ROTATE_S1) return $sformatf("u_datapath.pair[%0d].u_align.u_s1_gate", index - ALIGN_S1);
    if (index < SELECT_S1)
      return $sformatf("u_datapath.lane_block[%0d].u_row_rotate.u_s1_gate", index - ROTATE_S1);
    if (index < SATD)
      return $sformatf("u_datapath.u_source_array.lane_select[%0d].u_s1_gate", index - SELECT_S1);
    if (index < ACCUMULATE)
      return $sformatf("u_datapath.lane_block[%0d].u_satd_lane.stage_gate[%0d].u_gate", (index - SATD) / 5,
                       (index - SATD) % 5 + 2);
    if (index < BEST_GATE)
      return $sformatf("u_datapath.u_accumulate.stage_gate[%0d].u_gate", index - ACCUMULATE);
    return "u_datapath.u_accumulate.u_best_gate";
  endfunction

  function automatic string feed_name(int index);
    if (index <= SOURCE_GATE) return "ce_in";
    if (index == BEST_GATE) return "update";
    if (index < ALIGN_S1 || index == ACCUMULATE) return "issue_valid";
    if (index < SATD) return "valid[0]";
    if (index < ACCUMULATE) return $sformatf("valid[%0d]", (index - SATD) % 5 + 1);
    return $sformatf("valid[%0d]", index - ACCUMULATE - 1);
  endfunction

  // Counts from the first edge of the core reset on
  bit armed = 1'b0;
  bit edge_checked = 1'b0;
  longint cycles = 0;
  longint reset_cycles = 0;
  logic [GATES-1:0] due;
  longint opened [GATES] = '{default: 0};
  longint clocked [GATES] = '{default: 0};
  int edges [GATES] = '{default: 0};
  int mismatches [GATES] = '{default: 0};

  function automatic void mismatch(int index, string text);
    mismatches[index]++;
    if (mismatches[index] <= REPORTS_PER_GATE)
      $error("gate_monitor: %s %s, %s %b, rst %b", gate_name(index), text, feed_name(index), feed[index], rst);
  endfunction

  // Name the edge after each one-cycle core reset
  // Assertions that sample their antecedent at the reset edge, where rst is still high, and read rst in
  // disable iff once it has fallen, can fail falsely at this edge.
  bit rst_one_edge_ago = 1'b0;
  bit rst_two_edges_ago = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b0 && rst_one_edge_ago && !rst_two_edges_ago)
      $display("gate_monitor: one-cycle core reset, followed by the edge at %0t", $realtime);
    rst_two_edges_ago = rst_one_edge_ago;
    rst_one_edge_ago = rst === 1'b1;
  end

  // Compare each opening with its gate's rule at the rising edge
  always @(posedge clk) begin
    if (rst === 1'b1) armed = 1'b1;
    if (armed) begin
      cycles++;
      if (rst === 1'b1) reset_cycles++;
      for (int index = 0; index < GATES; index++) begin
        due[index] = feed[index] | rst;
        if (latched[index] === 1'b1) opened[index]++;
        if (latched[index] !== due[index])
          mismatch(index, $sformatf("opened %b, expected %b", latched[index], due[index]));
        else if (enable[index] !== due[index])
          mismatch(index, $sformatf("enable input %b, expected %b", enable[index], due[index]));
      end
      edge_checked = 1'b1;
    end
  end

  // Count the clock edges that reach each register group or macro
  for (genvar index = 0; index < GATES; index++) begin : clock_count
    always @(posedge gated_clock[index]) edges[index]++;
  end

  always @(negedge clk) begin
    if (edge_checked) begin
      for (int index = 0; index < GATES; index++) begin
        clocked[index] += edges[index];
        if (edges[index] != int'(due[index] === 1'b1))
          mismatch(index, $sformatf("gave %0d clock edges, expected %0d", edges[index], int'(due[index] === 1'b1)));
      end
    end
    edge_checked = 1'b0;
    edges = '{default: 0};
  end

  // Summary by gate kind
  function automatic string span(longint low, longint high);
    if (low == high) return $sformatf("%0d", low);
    return $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic void summary(string kind, int first, int count);
    longint low_opened = opened[first];
    longint high_opened = opened[first];
    longint low_clocked = clocked[first];
    longint high_clocked = clocked[first];
    int total = 0;
    for (int index = first; index < first + count; index++) begin
      if (opened[index] < low_opened) low_opened = opened[index];
      if (opened[index] > high_opened) high_opened = opened[index];
      if (clocked[index] < low_clocked) low_clocked = clocked[index];
      if (clocked[index] > high_clocked) high_clocked = clocked[index];
      total += mismatches[index];
    end
    $display("gate_monitor: %s %0d x %s openings, %s clock edges, %0d mismatches", kind, count,
             span(low_opened, high_opened), span(low_clocked, high_clocked), total);
  endfunction

  final begin
    $display("gate_monitor: %0d cycles checked from the first core reset, %0d of them in reset", cycles,
             reset_cycles);
    summary("plane bank gates", 0, BANK_GATES);
    summary("source buffer gate", SOURCE_GATE, 1);
    summary("stage gates", FIRST_STAGE_GATE, STAGE_GATES);
    summary("best gate", BEST_GATE, 1);
  end

endmodule

`undef GATE_MONITOR_PROBE

bind umve gate_monitor u_gate_monitor (
  .clk         (clk),
  .rst         (rst),
  .issue_valid (u_issue.issue_valid)
);
