// History list and skip bases

module umve_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        dec_accept,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] dec_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        base_read,
  input  logic        base_clear,
  input  logic        spatial_valid,
  input  logic [31:0] spatial,
  output logic [31:0] base0,
  output logic [31:0] base1,
  output logic [7:0]  applied_count
);

  // Keep only the two most recent entries of the eight-entry list. An entry only ever moves to a
  // higher place and the bases never look past entry 1, so entries 2 to 7 cannot reach an output.
  localparam int ENTRIES = 2;

  logic [31:0] vector;
  logic        inter;
  logic        clear;
  logic        save;
  logic        restore;

  logic [ENTRIES-1:0][31:0] list;
  logic [ENTRIES-1:0]       list_valid;
  logic [ENTRIES-1:0][31:0] snapshot;
  logic [ENTRIES-1:0]       snapshot_valid;

  logic [ENTRIES-1:0]       list_match;
  logic [ENTRIES-1:0]       snapshot_match;
  logic [ENTRIES-1:0][31:0] source;
  logic [ENTRIES-1:0]       source_valid;
  logic [ENTRIES-1:0]       source_match;
  logic [ENTRIES-1:0]       shift;
  logic [ENTRIES-1:0][31:0] list_next;
  logic [ENTRIES-1:0]       list_valid_next;

  logic list_clk;
  logic snapshot_clk;
  logic base_clk;

  assign vector = dec_data[31:0];
  assign inter = dec_data[32];
  assign clear = dec_data[33];
  assign save = dec_data[34];
  assign restore = dec_data[35];

  // Compare the port vector with both lists at once
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      list_match[i] = list_valid[i] && list[i] == vector;
      snapshot_match[i] = snapshot_valid[i] && snapshot[i] == vector;
    end
  end

  // Pick the list that the insert works on
  always_comb begin
    source = restore ? snapshot : list;
    source_valid = restore ? snapshot_valid : list_valid;
    source_match = restore ? snapshot_match : list_match;
    if (clear) begin
      source_valid = '0;
      source_match = '0;
    end
  end

  // Move every entry in front of the match one place back
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      shift[i] = inter && (source_match & ENTRIES'((1 << i) - 1)) == '0;
    end
  end

  always_comb begin
    list_next[0] = inter ? vector : source[0];
    list_valid_next[0] = inter || source_valid[0];
    for (int i = 1; i < ENTRIES; i++) begin
      list_next[i] = shift[i] ? source[i-1] : source[i];
      list_valid_next[i] = shift[i] ? source_valid[i-1] : source_valid[i];
    end
  end

  // Update the list on an accepted decision
  umve_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (dec_accept | rst),
    .test_enable (scan_en),
    .clk_gated   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list <= list_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else if (dec_accept) begin
      list_valid <= list_valid_next;
    end else if (base_read && base_clear) begin
      list_valid <= '0;
    end
  end

  // Copy the list into the snapshot on save
  umve_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((dec_accept & save) | rst),
    .test_enable (scan_en),
    .clk_gated   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= list;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_valid <= '0;
    end else if (dec_accept && save) begin
      snapshot_valid <= list_valid;
    end
  end

  // Count the applied decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      applied_count <= '0;
    end else if (dec_accept) begin
      applied_count <= applied_count + 8'd1;
    end
  end

  // Read the bases from the skip list
  logic [1:0]  history_valid;
  logic        first_repeats_spatial;
  logic [31:0] base0_next;
  logic [31:0] base1_next;

  // Entries are unique and valid from entry 0 up, so only entry 0 can repeat the spatial vector
  assign history_valid = base_clear ? 2'b00 : list_valid[1:0];
  assign first_repeats_spatial = list[0] == spatial;

  always_comb begin
    if (spatial_valid) begin
      base0_next = spatial;
      if (history_valid[0] && !first_repeats_spatial) begin
        base1_next = list[0];
      end else if (history_valid[1]) begin
        base1_next = list[1];
      end else begin
        base1_next = '0;
      end
    end else begin
      base0_next = history_valid[0] ? list[0] : '0;
      base1_next = history_valid[1] ? list[1] : '0;
    end
  end

  umve_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_read | rst),
    .test_enable (scan_en),
    .clk_gated   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (rst) begin
      base0 <= '0;
      base1 <= '0;
    end else begin
      base0 <= base0_next;
      base1 <= base1_next;
    end
  end

  // Reference update for the assertions below
  function automatic logic [ENTRIES*33-1:0] reference_update(
    input logic [ENTRIES-1:0][31:0] entries,
    input logic [ENTRIES-1:0]       entries_valid,
    input logic [ENTRIES-1:0][31:0] saved,
    input logic [ENTRIES-1:0]       saved_valid,
    input logic [31:0]              vector_in,
    input logic                     inter_in,
    input logic                     clear_in,
    input logic                     restore_in
  );
    logic [ENTRIES-1:0][31:0] start;
    logic [ENTRIES-1:0]       start_valid;
    logic [ENTRIES-1:0][31:0] result;
    logic [ENTRIES-1:0]       result_valid;
    int count;
    start = restore_in ? saved : entries;
    start_valid = restore_in ? saved_valid : entries_valid;
    if (clear_in) begin
      start_valid = '0;
    end
    result = '0;
    result_valid = '0;
    count = 0;
    if (inter_in) begin
      result[0] = vector_in;
      result_valid[0] = 1'b1;
      count = 1;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (start_valid[i] && !(inter_in && start[i] == vector_in) && count < ENTRIES) begin
        result[count] = start[i];
        result_valid[count] = 1'b1;
        count++;
      end
    end
    return {result_valid, result};
  endfunction

  function automatic logic [ENTRIES*33-1:0] visible(
    input logic [ENTRIES-1:0][31:0] entries,
    input logic [ENTRIES-1:0]       entries_valid
  );
    logic [ENTRIES-1:0][31:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = entries_valid[i] ? entries[i] : '0;
    end
    return {entries_valid, result};
  endfunction

  // Check that one accepted decision updates the list in exactly one cycle
  // The sampled reset stands in the antecedent as well, because disable iff reads rst after the edge, and
  // at the end of a one-cycle reset the check would otherwise start from a state that the reset clears.
  list_update_in_one_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !rst && dec_accept |=> visible(list, list_valid) == $past(reference_update(list, list_valid, snapshot, snapshot_valid, vector, inter, clear, restore))
  );

  snapshot_update_in_one_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !rst && dec_accept && save |=> visible(snapshot, snapshot_valid) == $past(visible(list, list_valid))
  );

  base_read_apart_from_decision: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(base_read && dec_accept)
  );

  function automatic logic unique_entries(
    input logic [ENTRIES-1:0][31:0] entries,
    input logic [ENTRIES-1:0]       entries_valid
  );
    logic result;
    result = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (entries_valid[i] && entries_valid[j] && entries[i] == entries[j]) begin
          result = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // Check the two list properties that the base read relies on
  list_valid_from_entry_zero: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (list_valid & (list_valid + 1'b1)) == '0
  );

  list_entries_unique: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    unique_entries(list, list_valid)
  );

endmodule
