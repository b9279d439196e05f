// Event counters

module umve_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        result_transfer,
  input  logic        invalid_candidate,
  input  logic        dec_accept,
  output logic [31:0] cu_count,
  output logic [31:0] invalid_count,
  output logic [31:0] dec_count
);

  logic result_event;
  logic invalid_event;
  logic decision_event;

  // Register the events first to keep the port inputs off the adders
  always_ff @(posedge clk) begin
    if (rst) begin
      result_event <= 1'b0;
      invalid_event <= 1'b0;
      decision_event <= 1'b0;
    end else begin
      result_event <= result_transfer;
      invalid_event <= invalid_candidate;
      decision_event <= dec_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_count <= '0;
      invalid_count <= '0;
      dec_count <= '0;
    end else begin
      cu_count <= cu_count + {31'd0, result_event};
      invalid_count <= invalid_count + {31'd0, invalid_event};
      dec_count <= dec_count + {31'd0, decision_event};
    end
  end

endmodule
