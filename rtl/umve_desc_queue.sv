// Descriptor queue

module umve_desc_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cu_valid,
  // Bits 7:4 of the descriptor are reserved
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] cu_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         cu_ready,
  input  logic         dec_valid,
  output logic         dec_ready,
  output logic         dec_accept,
  output logic         base_read,
  output logic         base_clear,
  output logic         spatial_valid,
  output logic [31:0]  spatial,
  input  logic [31:0]  base0,
  input  logic [31:0]  base1,
  input  logic         start,
  output logic         head_ready,
  output logic         head_wide,
  output logic         head_tall,
  output logic [15:0]  head_lambda,
  output logic [31:0]  head_search,
  output logic [15:0]  head_origin_x,
  output logic [15:0]  head_origin_y,
  output logic [31:0]  head_base0,
  output logic [31:0]  head_base1,
  output logic [7:0]   applied_count,
  output logic         count_passed_error,
  output logic         empty
);

  // Descriptor slots
  logic [1:0]       slot_wide;
  logic [1:0]       slot_tall;
  logic [1:0]       slot_clear;
  logic [1:0]       slot_spatial_valid;
  logic [1:0][7:0]  slot_count;
  logic [1:0][15:0] slot_lambda;
  logic [1:0][31:0] slot_search;
  logic [1:0][31:0] slot_spatial;
  logic [1:0][15:0] slot_origin_x;
  logic [1:0][15:0] slot_origin_y;
  logic [1:0][31:0] slot_base0;
  logic [1:0][31:0] slot_base1;
  logic [1:0]       slot_clk;
  logic [1:0]       base_clk;

  // Queue state
  logic [1:0] slot_valid;
  logic [1:0] slot_based;
  logic       tail;
  logic       head;
  logic       base_pointer;
  logic [1:0] waiting;
  logic       read_pending;
  logic       capture_pending;
  logic       capture_pointer;

  logic       cu_accept;
  logic [1:0] slot_valid_next;
  logic       base_pointer_next;
  logic       older_waiting;
  logic [7:0] applied_plus_one;
  // Only the sign of the next distance is needed
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] distance_old;
  logic [7:0] distance_old_plus_one;
  logic [7:0] distance_new;
  logic [7:0] distance_new_plus_one;
  // verilator lint_on UNUSEDSIGNAL
  logic       read_pending_next;
  logic [7:0] distance_now;

  assign cu_accept = cu_valid & cu_ready;
  assign dec_accept = dec_valid & dec_ready;

  // Write the descriptor fields straight from the port
  for (genvar i = 0; i < 2; i++) begin : g_slot
    umve_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((cu_accept & (tail == 1'(i))) | rst),
      .test_enable (scan_en),
      .clk_gated   (slot_clk[i])
    );

    logic [3:0]   flags;
    logic [119:0] fields;

    always_ff @(posedge slot_clk[i]) begin
      flags <= cu_data[3:0];
      fields <= cu_data[127:8];
    end

    assign slot_wide[i] = flags[0];
    assign slot_tall[i] = flags[1];
    assign slot_clear[i] = flags[2];
    assign slot_spatial_valid[i] = flags[3];
    assign slot_count[i] = fields[7:0];
    assign slot_lambda[i] = fields[23:8];
    assign slot_search[i] = fields[55:24];
    assign slot_spatial[i] = fields[87:56];
    assign slot_origin_x[i] = fields[103:88];
    assign slot_origin_y[i] = fields[119:104];

    // Keep the bases, which the history list holds only until its next read
    umve_clock_gate u_base_gate (
      .clk         (clk),
      .enable      ((capture_pending & (capture_pointer == 1'(i))) | rst),
      .test_enable (scan_en),
      .clk_gated   (base_clk[i])
    );

    logic [31:0] kept_base0;
    logic [31:0] kept_base1;

    always_ff @(posedge base_clk[i]) begin
      kept_base0 <= base0;
      kept_base1 <= base1;
    end

    assign slot_base0[i] = kept_base0;
    assign slot_base1[i] = kept_base1;
  end

  // Track slots and pointers
  always_comb begin
    slot_valid_next = slot_valid;
    if (start) begin
      slot_valid_next[head] = 1'b0;
    end
    if (cu_accept) begin
      slot_valid_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_based <= '0;
      tail <= 1'b0;
      head <= 1'b0;
      base_pointer <= 1'b0;
      waiting <= '0;
      capture_pending <= 1'b0;
      capture_pointer <= 1'b0;
      cu_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      if (start) begin
        slot_based[head] <= 1'b0;
      end
      if (capture_pending) begin
        slot_based[capture_pointer] <= 1'b1;
      end
      tail <= tail ^ cu_accept;
      head <= head ^ start;
      base_pointer <= base_pointer_next;
      waiting <= waiting - {1'b0, read_pending} + {1'b0, cu_accept};
      capture_pending <= read_pending;
      capture_pointer <= base_pointer;
      cu_ready <= !(&slot_valid_next);
    end
  end

  assign base_pointer_next = base_pointer ^ read_pending;

  // Count the applied decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      applied_count <= '0;
    end else begin
      applied_count <= applied_count + {7'd0, dec_accept};
    end
  end

  // Compare the next waiting descriptor's count with the next applied count.
  // All four distances are ready before the late dec_valid and cu_valid pick one.
  assign older_waiting = waiting != {1'b0, read_pending};
  assign applied_plus_one = applied_count + 8'd1;
  assign distance_old = applied_count - slot_count[base_pointer_next];
  assign distance_old_plus_one = applied_plus_one - slot_count[base_pointer_next];
  assign distance_new = applied_count - cu_data[15:8];
  assign distance_new_plus_one = applied_plus_one - cu_data[15:8];

  // Keep the four signs apart, so that synthesis does not fold dec_accept into
  // the subtraction as a carry: the late port then meets only the last choice.
  (* keep *) logic old_due;
  (* keep *) logic old_plus_one_due;
  (* keep *) logic new_due;
  (* keep *) logic new_plus_one_due;

  assign old_due = !distance_old[7];
  assign old_plus_one_due = !distance_old_plus_one[7];
  assign new_due = !distance_new[7];
  assign new_plus_one_due = !distance_new_plus_one[7];

  // Read at distance 0, and at once when the count has passed (1 to 127)
  always_comb begin
    if (older_waiting) begin
      read_pending_next = dec_accept ? old_plus_one_due : old_due;
    end else begin
      read_pending_next = cu_accept & (dec_accept ? new_plus_one_due : new_due);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
      dec_ready <= !read_pending_next;
    end
  end

  // Read the bases while dec_ready is low, so that no decision meets the read
  assign base_read = read_pending;
  assign base_clear = slot_clear[base_pointer];
  assign spatial_valid = slot_spatial_valid[base_pointer];
  assign spatial = slot_spatial[base_pointer];

  assign distance_now = applied_count - slot_count[base_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_passed_error <= 1'b0;
    end else begin
      count_passed_error <= read_pending & (distance_now != 8'd0);
    end
  end

  // Present the oldest descriptor to the CU start
  assign head_ready = slot_valid[head] & slot_based[head];
  assign head_wide = slot_wide[head];
  assign head_tall = slot_tall[head];
  assign head_lambda = slot_lambda[head];
  assign head_search = slot_search[head];
  assign head_origin_x = slot_origin_x[head];
  assign head_origin_y = slot_origin_y[head];
  assign head_base0 = slot_base0[head];
  assign head_base1 = slot_base1[head];

  assign empty = !(|slot_valid);

  bases_read_in_order: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    base_read |-> slot_valid[base_pointer] && !slot_based[base_pointer]
  );

  no_decision_at_base_read: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(base_read && dec_accept)
  );

  read_not_past_count: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    base_read |-> !distance_now[7]
  );

  start_only_with_bases: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    start |-> head_ready
  );

endmodule
