// Candidate generator

module umve_cand_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] base0,
  input  logic [31:0] base1,
  input  logic [31:0] search,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic        wide,
  input  logic        tall,
  input  logic [15:0] lambda,
  input  logic        framed,
  input  logic        advance,
  output logic        cand_valid,
  output logic [6:0]  cand_index,
  output logic [31:0] cand_vector,
  output logic [3:0]  cand_plane,
  output logic [4:0]  cand_ox,
  output logic [4:0]  cand_oy,
  output logic        cand_costed,
  output logic        cand_framed,
  output logic [14:0] cand_rate,
  output logic        cand_last
);

  localparam logic [6:0] LAST_INDEX = 7'd64;

  // Round half away from zero at a resolution of 1 << shift, then clamp
  function automatic logic [15:0] round_clamp(input logic [15:0] value, input logic [2:0] shift);
    logic [16:0] half;
    logic [16:0] mask;
    logic [16:0] sum;
    case (shift)
      3'd1: begin
        half = 17'd1;
        mask = ~17'd1;
      end
      3'd2: begin
        half = 17'd2;
        mask = ~17'd3;
      end
      3'd3: begin
        half = 17'd4;
        mask = ~17'd7;
      end
      3'd4: begin
        half = 17'd8;
        mask = ~17'd15;
      end
      default: begin
        half = '0;
        mask = '1;
      end
    endcase

    // Take one less for a negative value, so that the floor below rounds its half away from zero
    if (shift != 3'd0 && value[15]) begin
      half = half - 17'd1;
    end
    sum = ({value[15], value} + half) & mask;

    // Only the positive end can overflow
    if (!sum[16] && sum[15]) begin
      return 16'h7FFF;
    end
    return sum[15:0];
  endfunction

  function automatic logic [15:0] add_clamp(input logic [15:0] value, input logic [5:0] step);
    logic [16:0] sum;
    sum = {value[15], value} + {{11{step[5]}}, step};
    if (sum[16] && !sum[15]) begin
      return 16'h8000;
    end
    if (!sum[16] && sum[15]) begin
      return 16'h7FFF;
    end
    return sum[15:0];
  endfunction

  // Keep the CU parameters
  logic        parameter_clk;
  logic [31:0] base0_held;
  logic [31:0] base1_held;
  logic [31:0] search_held;
  logic [15:0] origin_x_held;
  logic [15:0] origin_y_held;
  logic        wide_held;
  logic        tall_held;
  logic [15:0] lambda_held;
  logic        framed_held;

  umve_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .clk_gated   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    base0_held <= base0;
    base1_held <= base1;
    search_held <= search;
    origin_x_held <= origin_x;
    origin_y_held <= origin_y;
    wide_held <= wide;
    tall_held <= tall;
    lambda_held <= lambda;
    framed_held <= framed;
  end

  // The framing of the CU whose candidates are being issued. It is taken at the CU's start and holds
  // until the next start, which comes only after the last candidate of this CU has left the issue stage.
  assign cand_framed = framed_held;

  // Step through the candidate order
  logic       move;
  logic       issuing;
  logic [6:0] issue_index;
  logic       issue_amvr;
  logic       issue_base;
  logic [2:0] issue_shift;
  logic [2:0] issue_direction;

  logic       current_amvr;
  logic       current_base;
  logic [2:0] current_shift;
  logic [2:0] current_direction;

  logic anchor_valid;
  logic vector_valid;

  assign move = !cand_valid || advance;

  assign current_amvr = start ? 1'b0 : issue_amvr;
  assign current_base = start ? 1'b0 : issue_base;
  assign current_shift = start ? 3'd0 : issue_shift;
  assign current_direction = start ? 3'd0 : issue_direction;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_index <= '0;
      issue_amvr <= 1'b0;
      issue_base <= 1'b0;
      issue_shift <= '0;
      issue_direction <= '0;
    end else if (start || (move && issuing)) begin
      issuing <= start || issue_index != LAST_INDEX;
      issue_index <= start ? 7'd1 : issue_index + 7'd1;
      issue_amvr <= current_amvr;
      issue_base <= current_base;
      issue_shift <= current_shift;
      issue_direction <= current_direction + 3'd1;
      if (!current_amvr && current_direction == 3'd3) begin
        issue_direction <= '0;
        issue_shift <= current_shift + 3'd1;
        if (current_shift == 3'd4) begin
          issue_shift <= '0;
          issue_base <= 1'b1;
          issue_amvr <= current_base;
        end
      end
      if (current_amvr && current_direction == 3'd4) begin
        issue_direction <= '0;
        issue_shift <= current_shift + 3'd1;
      end
    end
  end

  // Form the anchor vector, the step and the code length
  logic [31:0] anchor_base;
  logic [5:0]  step_size;
  logic [2:0]  unary_length;
  logic [1:0]  step_direction;
  logic        step_used;

  logic        anchor_clk;
  logic [6:0]  anchor_index;
  logic [15:0] anchor_x;
  logic [15:0] anchor_y;
  logic [5:0]  anchor_step_x;
  logic [5:0]  anchor_step_y;
  logic [2:0]  anchor_bits;

  assign anchor_base = current_base ? base1_held : (start ? base0 : base0_held);
  assign step_size = 6'd1 << current_shift;
  assign unary_length = current_shift == 3'd4 ? 3'd4 : current_shift + 3'd1;
  assign step_direction = current_amvr ? 2'(current_direction - 3'd1) : current_direction[1:0];
  assign step_used = !current_amvr || current_direction != 3'd0;

  umve_clock_gate u_anchor_gate (
    .clk         (clk),
    .enable      (start | (move & issuing) | rst),
    .test_enable (scan_en),
    .clk_gated   (anchor_clk)
  );

  always_ff @(posedge anchor_clk) begin
    anchor_index <= start ? 7'd0 : issue_index;
    anchor_x <= current_amvr ? round_clamp(search_held[15:0], current_shift) : anchor_base[15:0];
    anchor_y <= current_amvr ? round_clamp(search_held[31:16], current_shift) : anchor_base[31:16];
    anchor_step_x <= '0;
    anchor_step_y <= '0;
    if (step_used) begin
      case (step_direction)
        2'd0: anchor_step_x <= step_size;
        2'd1: anchor_step_x <= -step_size;
        2'd2: anchor_step_y <= step_size;
        default: anchor_step_y <= -step_size;
      endcase
    end
    if (current_amvr) begin
      anchor_bits <= unary_length + (step_used ? 3'd3 : 3'd1);
    end else begin
      anchor_bits <= unary_length + 3'd3;
    end
  end

  // Add the step and form the rate term
  logic        vector_clk;
  logic [6:0]  vector_index;
  logic [15:0] vector_x;
  logic [15:0] vector_y;
  logic [14:0] vector_rate;
  // verilator lint_off UNUSEDSIGNAL
  logic [18:0] rate_product;
  // verilator lint_on UNUSEDSIGNAL

  assign rate_product = lambda_held * anchor_bits;

  umve_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      ((move & anchor_valid) | rst),
    .test_enable (scan_en),
    .clk_gated   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_index <= anchor_index;
    vector_x <= add_clamp(anchor_x, anchor_step_x);
    vector_y <= add_clamp(anchor_y, anchor_step_y);
    vector_rate <= rate_product[18:4];
  end

  // Check the window and present the candidate
  logic        output_clk;
  logic [16:0] offset_x;
  logic [16:0] offset_y;
  logic        inside_x;
  logic        inside_y;

  assign offset_x = {{3{vector_x[15]}}, vector_x[15:2]} - {origin_x_held[15], origin_x_held};
  assign offset_y = {{3{vector_y[15]}}, vector_y[15:2]} - {origin_y_held[15], origin_y_held};
  assign inside_x = !offset_x[16] && offset_x <= (wide_held ? 17'd8 : 17'd16);
  assign inside_y = !offset_y[16] && offset_y <= (tall_held ? 17'd16 : 17'd24);

  umve_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((move & vector_valid) | rst),
    .test_enable (scan_en),
    .clk_gated   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      cand_index <= '0;
      cand_vector <= '0;
      cand_plane <= '0;
      cand_ox <= '0;
      cand_oy <= '0;
      cand_costed <= 1'b0;
      cand_rate <= '0;
      cand_last <= 1'b0;
    end else begin
      cand_index <= vector_index;
      cand_vector <= {vector_y, vector_x};
      cand_plane <= {vector_y[1:0], vector_x[1:0]};
      cand_ox <= offset_x[4:0];
      cand_oy <= offset_y[4:0];
      cand_costed <= framed_held && inside_x && inside_y;
      cand_rate <= vector_rate;
      cand_last <= vector_index == LAST_INDEX;
    end
  end

  // Move the stage valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      anchor_valid <= 1'b0;
      vector_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else if (start) begin
      anchor_valid <= 1'b1;
      vector_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else if (move) begin
      anchor_valid <= issuing;
      vector_valid <= anchor_valid;
      cand_valid <= vector_valid;
    end
  end

  advance_only_while_valid: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    advance |-> cand_valid
  );

  // The sampled reset of the three cycles stands in the antecedent as well, because disable iff reads rst
  // only now, and a reset in those cycles clears the start that the check looks back to.
  first_candidate_after_three_cycles: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !$past(rst, 3) && !$past(rst, 2) && !$past(rst) && $past(start, 3) && !$past(start, 2) && !$past(start)
      |-> cand_valid && cand_index == 7'd0
  );

endmodule
