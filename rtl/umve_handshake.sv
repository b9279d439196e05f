// Four-phase handshake between two clock domains

module umve_handshake (
  input  logic source_clk,
  input  logic source_rst,
  input  logic send,
  output logic source_idle,
  output logic source_done,
  input  logic target_clk,
  input  logic target_rst,
  output logic target_take
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // Raise the request from idle and drop it once acknowledged
  assign source_idle = !request && !acknowledge_seen;
  assign source_done = request && acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
    end else if (source_idle && send) begin
      request <= 1'b1;
    end else if (source_done) begin
      request <= 1'b0;
    end
  end

  // Keep both synchronizers out of reset so that each side sees the other as it is.
  // A side that leaves reset must not take an acknowledge or request low that is only a reset value.
  umve_sync u_request_sync (
    .clk      (target_clk),
    .rst      (1'b0),
    .async_in (request),
    .sync_out (request_seen)
  );

  umve_sync u_acknowledge_sync (
    .clk      (source_clk),
    .rst      (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Acknowledge follows the request, and its rise takes the data, never in reset
  assign target_take = !target_rst && request_seen && !acknowledge;

  always_ff @(posedge target_clk) begin
    if (target_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

endmodule
