// APB registers and clock-domain crossings

module umve_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  apb_addr,
  input  logic [31:0] apb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        clk,
  input  logic        rst,
  output logic        enable,
  input  logic        idle,
  input  logic        plane_frame_error,
  input  logic        source_frame_error,
  input  logic        count_passed_error,
  input  logic [31:0] cu_count,
  input  logic [31:0] invalid_count,
  input  logic [31:0] dec_count,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic        scan_en
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] ERROR = 6'h02;
  localparam logic [5:0] CU_COUNT = 6'h03;
  localparam logic [5:0] INVALID_COUNT = 6'h04;
  localparam logic [5:0] DEC_COUNT = 6'h05;
  localparam logic [5:0] REVISION = 6'h06;
  localparam logic [7:0] BASE_REVISION = 8'd1;

  // Register the core status levels before they cross
  logic core_reset_flag;
  logic core_reset_echo;
  logic crossing_rst;
  logic idle_held;

  // Raise the core reset's flag in reset and hold it until the APB side has seen it come back, so that the
  // APB side sees every core reset, also one shorter than a pclk cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_echo) begin
      core_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_held <= 1'b0;
    end else begin
      idle_held <= idle;
    end
  end

  // A result waits at the result port, as the core saw it at its last clock edge (STATUS.STALLED).
  // The port's res_valid is already low while the core is in reset, and the register holds 0 then.
  logic stalled_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      stalled_held <= 1'b0;
    end else begin
      stalled_held <= res_valid && !res_ready;
    end
  end

  // Bring the core reset into the APB domain
  logic core_reset_seen;
  logic idle_seen;
  logic stalled_seen;

  // Keep this synchronizer out of the APB reset. Its output resets the APB side of both handshakes,
  // which keep running through an APB reset so that a counter read right after it is still fresh.
  umve_sync u_core_reset_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_reset_flag),
    .sync_out (core_reset_seen)
  );

  // Keep this synchronizer out of the APB reset as well, so that a read right after the APB reset returns
  // the current IDLE
  umve_sync u_idle_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (idle_held),
    .sync_out (idle_seen)
  );

  // Keep this synchronizer out of the APB reset, as the core reset's: apb_rdata is low in an APB reset,
  // and the level is read only through it.
  umve_sync u_stalled_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (stalled_held),
    .sync_out (stalled_seen)
  );

  // Bring the APB side's core reset back into the core domain. The core side of both handshakes stays in
  // reset until the APB side has left the core reset, so that no acknowledge or request from before the
  // reset reaches a side that has already left it.
  umve_sync u_core_reset_echo_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_reset_seen),
    .sync_out (core_reset_echo)
  );

  assign crossing_rst = rst || core_reset_flag || core_reset_echo;

  // Bring ENABLE into the core domain
  logic control_enable;

  umve_sync u_enable_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (control_enable),
    .sync_out (enable)
  );

  // Collect error events between handshakes
  logic [2:0] error_events;
  logic [2:0] error_pending;
  logic [2:0] error_word;
  logic       error_source_idle;
  logic       error_take;
  logic       error_load;

  assign error_events = {count_passed_error, source_frame_error, plane_frame_error};
  // Load the word only as the request rises, so that it holds until the APB side has taken it
  assign error_load = error_source_idle && !crossing_rst && error_pending != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pending <= '0;
    end else if (error_load) begin
      error_pending <= error_events;
    end else begin
      error_pending <= error_pending | error_events;
    end
  end

  // Keep the word out of the core reset, so that it holds while the APB side may take it
  always_ff @(posedge clk) begin
    if (error_load) begin
      error_word <= error_pending;
    end
  end

  // Events wait in error_pending while the core side of the handshake is still held in reset
  // verilator lint_off PINCONNECTEMPTY
  umve_handshake u_error_handshake (
    .source_clk  (clk),
    .source_rst  (crossing_rst),
    .send        (error_pending != '0),
    .source_idle (error_source_idle),
    .source_done (),
    .target_clk  (pclk),
    .target_rst  (core_reset_seen),
    .target_take (error_take)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Copy the counters under a free-running handshake
  logic        counter_done;
  logic        counter_take;
  logic        snapshot_clk;
  logic        copy_clk;
  logic [95:0] counter_snapshot;
  logic [95:0] counter_copy;

  // verilator lint_off PINCONNECTEMPTY
  // The core side leaves reset only after the APB side has, so the first request that it sees comes from
  // after the core reset and takes counts from after it.
  umve_handshake u_counter_handshake (
    .source_clk  (pclk),
    .source_rst  (core_reset_seen),
    .send        (1'b1),
    .source_idle (),
    .source_done (counter_done),
    .target_clk  (clk),
    .target_rst  (crossing_rst),
    .target_take (counter_take)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Keep the snapshot gate closed in reset, because the APB side may still be copying it
  umve_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (counter_take),
    .test_enable (scan_en),
    .clk_gated   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    counter_snapshot <= {dec_count, invalid_count, cu_count};
  end

  umve_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (counter_done | core_reset_seen),
    .test_enable (scan_en),
    .clk_gated   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_reset_seen) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= counter_snapshot;
    end
  end

  // Take the metal revision from its tie cells
  logic [7:0] metal_revision;

  umve_revision u_revision (
    .metal_revision (metal_revision)
  );

  // Decode the access
  logic [5:0]  word;
  logic        setup_end;
  logic        write_end;
  logic [31:0] rdata_register;
  logic        ready_register;
  logic        slverr_register;
  logic        core_register;
  logic [31:0] read_value;
  logic [2:0]  error_flags;

  assign word = apb_addr[7:2];
  assign setup_end = apb_sel && !apb_enable;
  // Write only in an access phase that this port answers, because one cut by an APB reset never completes
  assign write_end = apb_sel && apb_enable && apb_write && ready_register;
  assign core_register = word == CU_COUNT || word == INVALID_COUNT || word == DEC_COUNT;

  always_comb begin
    case (word)
      CTRL: read_value = {31'd0, control_enable};
      // The core reset's flag and STALLED's register change at one clk edge but pass separate
      // synchronizers, so a read could see both set: STALLED reads 0 whenever CORE_RESET reads 1.
      STATUS: read_value = {29'd0, stalled_seen && !core_reset_seen, idle_seen, core_reset_seen};
      ERROR: read_value = {29'd0, error_flags};
      CU_COUNT: read_value = counter_copy[31:0];
      INVALID_COUNT: read_value = counter_copy[63:32];
      DEC_COUNT: read_value = counter_copy[95:64];
      REVISION: read_value = {16'd0, BASE_REVISION, metal_revision};
      default: read_value = '0;
    endcase
  end

  // Answer in the access phase
  always_ff @(posedge pclk) begin
    if (prst) begin
      ready_register <= 1'b0;
      rdata_register <= '0;
      slverr_register <= 1'b0;
    end else begin
      ready_register <= setup_end;
      rdata_register <= '0;
      slverr_register <= 1'b0;
      if (setup_end) begin
        if (core_register && core_reset_seen) begin
          slverr_register <= 1'b1;
        end else if (!apb_write) begin
          rdata_register <= read_value;
        end
      end
    end
  end

  // Hold the port low from the edge at which the APB reset takes effect, as the core ports are
  assign apb_ready = ready_register & !prst;
  assign apb_rdata = rdata_register & {32{!prst}};
  assign apb_slverr = slverr_register & !prst;

  // Write CTRL and clear ERROR flags, keeping any flag raised on the same edge
  always_ff @(posedge pclk) begin
    if (prst) begin
      control_enable <= 1'b1;
    end else if (write_end && word == CTRL) begin
      control_enable <= apb_wdata[0];
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      error_flags <= '0;
    end else begin
      if (write_end && word == ERROR) begin
        error_flags <= (error_flags & ~apb_wdata[2:0]) | (error_take ? error_word : 3'd0);
      end else if (error_take) begin
        error_flags <= error_flags | error_word;
      end
    end
  end

endmodule
