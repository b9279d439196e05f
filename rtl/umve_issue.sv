// CU start and issue stage

module umve_issue (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            enable,
  input  logic            head_ready,
  input  logic            head_wide,
  input  logic            head_tall,
  input  logic [1:0]      plane_loaded,
  input  logic [1:0]      plane_framed,
  input  logic            array_full,
  input  logic [6:0]      array_length,
  input  logic            result_free,
  output logic            start,
  output logic            framed,
  output logic            source_frame_error,
  input  logic            cand_valid,
  input  logic [6:0]      cand_index,
  input  logic [31:0]     cand_vector,
  input  logic [3:0]      cand_plane,
  input  logic [4:0]      cand_ox,
  input  logic [4:0]      cand_oy,
  input  logic            cand_costed,
  input  logic            cand_framed,
  input  logic [14:0]     cand_rate,
  input  logic            cand_last,
  output logic            advance,
  input  logic [1:0]      groups_waiting,
  input  logic [7:0]      write_addr_next,
  output logic            write_slot,
  output logic            write_slot_next,
  output logic            issue_valid,
  output logic            issue_first,
  output logic            issue_last,
  output logic            issue_cu_first,
  output logic            issue_cu_last,
  output logic [1:0]      issue_group,
  output logic            issue_wide,
  output logic [4:0]      issue_ox,
  output logic [1:0]      issue_rotate,
  output logic            issue_costed,
  output logic [6:0]      issue_index,
  output logic [14:0]     issue_rate,
  output logic [31:0]     issue_vector,
  output logic [3:0]      bank_enable,
  output logic [3:0]      bank_write,
  output logic [3:0][7:0] bank_addr,
  output logic            release_half,
  output logic            array_release,
  output logic            cu_active,
  output logic            invalid_candidate
);

  // CU registers
  logic cu_wide;
  logic cu_tall;
  logic cu_half;

  logic [6:0] expected_length;
  logic       source_framed;
  logic       boundary;
  logic       slot_wanted;
  logic       load_candidate;
  logic       continue_candidate;
  logic [1:0] last_group;

  // Start a CU once everything it needs is in place
  assign start = enable
               & !cu_active
               & head_ready
               & plane_loaded[cu_half]
               & array_full
               & result_free;

  // Check the source length against the shape
  always_comb begin
    case ({head_wide, head_tall})
      2'b11:   expected_length = 7'd43;
      2'b00:   expected_length = 7'd11;
      default: expected_length = 7'd22;
    endcase
  end

  assign source_framed = array_length == expected_length;
  assign framed = plane_framed[cu_half] & source_framed;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_frame_error <= 1'b0;
    end else begin
      source_frame_error <= start & !source_framed;
    end
  end

  // Hold the shape and the plane half for the whole CU
  always_ff @(posedge clk) begin
    if (rst) begin
      cu_active <= 1'b0;
      cu_wide <= 1'b0;
      cu_tall <= 1'b0;
      cu_half <= 1'b0;
    end else begin
      if (start) begin
        cu_active <= 1'b1;
        cu_wide <= head_wide;
        cu_tall <= head_tall;
      end else if (release_half) begin
        cu_active <= 1'b0;
      end
      cu_half <= cu_half ^ release_half;
    end
  end

  // Choose the next cycle: the next row group, a write slot, the next candidate or nothing.
  // A slot opens only between candidates. The count of waiting groups lags the port by
  // one cycle, which the eight gather rows absorb.
  assign last_group = cu_tall ? 2'd3 : 2'd1;
  assign boundary = !issue_valid | issue_last;
  assign slot_wanted = write_slot ? (groups_waiting == 2'd2) : (groups_waiting != 2'd0);
  assign write_slot_next = boundary & slot_wanted;
  assign load_candidate = boundary & !slot_wanted & cand_valid;
  assign continue_candidate = issue_valid & !issue_last;
  assign advance = load_candidate;
  // A candidate is counted as invalid only where it fell outside the window of a correctly framed CU:
  // a misframed CU's candidates are reported by the frame error alone.
  assign invalid_candidate = load_candidate & !cand_costed & cand_framed;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= write_slot_next;
    end
  end

  // Candidate register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_group <= '0;
      issue_cu_first <= 1'b0;
      issue_cu_last <= 1'b0;
    end else if (load_candidate) begin
      issue_valid <= 1'b1;
      issue_first <= 1'b1;
      issue_last <= 1'b0;
      issue_group <= '0;
      issue_cu_first <= cand_index == 7'd0;
      issue_cu_last <= cand_last;
    end else if (continue_candidate) begin
      issue_first <= 1'b0;
      issue_last <= issue_group + 2'd1 == last_group;
      issue_group <= issue_group + 2'd1;
    end else begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end
  end

  logic candidate_clk;

  umve_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (load_candidate | rst),
    .test_enable (scan_en),
    .clk_gated   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    issue_wide <= cu_wide;
    issue_ox <= cand_ox;
    issue_rotate <= cand_oy[1:0];
    issue_costed <= cand_costed;
    issue_index <= cand_index;
    issue_rate <= cand_rate;
    issue_vector <= cand_vector;
  end

  // Bank addresses, one register per bank pair.
  // Row class c of a candidate at oy starts at row (oy >> 2) + (c < oy mod 4) of the plane.
  logic [3:0] class_below;

  always_comb begin
    case (cand_oy[1:0])
      2'd0:    class_below = 4'b0000;
      2'd1:    class_below = 4'b0001;
      2'd2:    class_below = 4'b0011;
      default: class_below = 4'b0111;
    endcase
  end

  for (genvar c = 0; c < 4; c++) begin : g_pair
    logic [2:0] start_row;

    assign start_row = cand_oy[4:2] + {2'd0, class_below[c]};

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[c] <= 1'b0;
        bank_write[c] <= 1'b0;
        bank_addr[c] <= '0;
      end else if (write_slot_next) begin
        bank_enable[c] <= 1'b1;
        bank_write[c] <= 1'b1;
        bank_addr[c] <= write_addr_next;
      end else if (load_candidate) begin
        bank_enable[c] <= cand_costed;
        bank_write[c] <= 1'b0;
        bank_addr[c] <= {cu_half, cand_plane, start_row};
      end else if (continue_candidate) begin
        bank_write[c] <= 1'b0;
        bank_addr[c][2:0] <= bank_addr[c][2:0] + 3'd1;
      end else begin
        bank_enable[c] <= 1'b0;
        bank_write[c] <= 1'b0;
      end
    end
  end

  // Free the plane half after the CU's last row group, and the array two cycles later
  assign release_half = issue_valid & issue_last & issue_cu_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_release <= 1'b0;
    end else begin
      array_release <= release_half;
    end
  end

  no_write_during_candidate: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    write_slot |-> !issue_valid
  );

  start_between_cus: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    start |-> !cand_valid && !issue_valid
  );

  // The sampled reset stands in the antecedent as well, because disable iff reads rst after the edge, and
  // at the end of a one-cycle reset the check would otherwise start from a state that the reset clears.
  row_groups_back_to_back: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !rst && issue_valid && !issue_last |=> issue_valid && issue_group == $past(issue_group) + 2'd1
  );

endmodule
