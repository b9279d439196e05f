// Result queue

module umve_result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reserve,
  input  logic        win_valid,
  input  logic [63:0] win_data,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        slot_free,
  output logic        empty,
  output logic        transfer
);

  // The output register and one entry behind it make the two slots
  logic [1:0]  in_flight;
  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_clk;
  logic        output_clk;

  logic take_output;
  logic output_load;
  logic entry_load;

  assign transfer = res_valid & res_ready;
  assign take_output = !res_valid | transfer;
  assign output_load = take_output & (entry_valid | win_valid);
  assign entry_load = win_valid & (entry_valid | !take_output);

  // A slot is reserved when a CU starts, so a winner always finds room
  assign slot_free = ({1'b0, in_flight} + {2'd0, entry_valid} + {2'd0, res_valid}) < 3'd2;
  assign empty = in_flight == 2'd0 && !entry_valid && !res_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      entry_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      in_flight <= in_flight + {1'b0, reserve} - {1'b0, win_valid};
      entry_valid <= entry_valid ? (win_valid | !take_output) : entry_load;
      res_valid <= output_load | (res_valid & !transfer);
    end
  end

  // Entry behind the output register
  umve_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load | rst),
    .test_enable (scan_en),
    .clk_gated   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= win_data;
  end

  // Output register, cleared in reset because it drives res_data
  umve_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | rst),
    .test_enable (scan_en),
    .clk_gated   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      res_data <= '0;
    end else begin
      res_data <= entry_valid ? entry_data : win_data;
    end
  end

  reserve_only_when_free: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    reserve |-> slot_free
  );

  winner_was_reserved: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    win_valid |-> in_flight != 2'd0
  );

  winner_finds_room: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    win_valid |-> !(entry_valid && !take_output)
  );

  // The sampled reset stands in the antecedent as well, because disable iff reads rst after the edge, and
  // at the end of a one-cycle reset the check would otherwise start from a state that the reset clears.
  result_holds_while_stalled: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !rst && res_valid && !res_ready |=> res_valid && $stable(res_data)
  );

endmodule
