// Plane gather buffer

module umve_plane_gather (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              plane_valid,
  input  logic [239:0]      plane_data,
  input  logic              plane_last,
  output logic              plane_ready,
  input  logic              write_slot,
  input  logic              write_slot_next,
  output logic [1:0]        groups_waiting,
  output logic [7:0]        write_addr_next,
  output logic [7:0][119:0] write_data,
  input  logic              release_half,
  output logic [1:0]        half_loaded,
  output logic [1:0]        half_framed,
  output logic              busy,
  output logic              frame_error
);

  localparam logic [8:0] LAST_ROW = 9'd511;

  // Gather rows: group slot s holds rows 4s to 4s+3, one per row class
  logic [239:0] gather_row [8];
  logic [7:0]   row_enable;
  logic [7:0]   row_clk;

  // Group slots
  logic [1:0]      slot_full;
  logic [1:0]      slot_half;
  logic [1:0][6:0] slot_group;
  logic            fill_slot;
  logic            read_slot;
  logic [7:0]      read_slot_copy;

  // Load framing
  logic [8:0] row_count;
  logic       dropping;
  logic       load_active;
  logic       load_half;

  // Buffer halves
  logic [1:0] half_busy;
  logic [1:0] half_ended;
  logic       release_pointer;

  logic accept;
  logic store;
  logic load_end;
  logic last_row;
  logic commit;
  logic misframed;

  logic [1:0] slot_full_next;
  logic       fill_slot_next;
  logic       dropping_next;
  logic       load_active_next;
  logic       load_half_next;
  logic [1:0] half_busy_next;
  logic       half_open_next;
  logic       room_next;

  // Decode the transfer
  assign accept = plane_valid & plane_ready;
  assign store = accept & !dropping;
  assign load_end = accept & plane_last;
  assign last_row = row_count == LAST_ROW;
  assign commit = store & ((row_count[1:0] == 2'd3) | plane_last);
  assign misframed = store & (plane_last != last_row);

  // Write each row straight from the port into its gather row
  for (genvar i = 0; i < 8; i++) begin : g_row
    assign row_enable[i] = store & ({fill_slot, row_count[1:0]} == 3'(i));

    umve_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable[i] | rst),
      .test_enable (scan_en),
      .clk_gated   (row_clk[i])
    );

    logic [239:0] row;

    always_ff @(posedge row_clk[i]) begin
      row <= plane_data;
    end

    assign gather_row[i] = row;
  end

  // Count rows and frame the load
  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= '0;
      dropping <= 1'b0;
      load_active <= 1'b0;
      load_half <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (load_end) begin
        row_count <= '0;
      end else if (store && !last_row) begin
        row_count <= row_count + 9'd1;
      end
      dropping <= dropping_next;
      load_active <= load_active_next;
      load_half <= load_half_next;
      frame_error <= misframed;
    end
  end

  assign dropping_next = load_end ? 1'b0 : (dropping | (store & last_row));
  assign load_active_next = (load_active | accept) & !load_end;
  assign load_half_next = load_half ^ load_end;

  // Commit full groups, and flush the partial group of an early plane_last.
  // The flushed group cannot throttle the next load: that load's half is free only once the
  // previous CU has read its last row group, and no other CU can start before the flushed
  // group is written, so it is written at once.
  always_comb begin
    slot_full_next = slot_full;
    if (write_slot) begin
      slot_full_next[read_slot] = 1'b0;
    end
    if (commit) begin
      slot_full_next[fill_slot] = 1'b1;
    end
  end

  assign fill_slot_next = fill_slot ^ commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      slot_half <= '0;
      slot_group <= '0;
      fill_slot <= 1'b0;
      read_slot <= 1'b0;
      read_slot_copy <= '0;
    end else begin
      slot_full <= slot_full_next;
      fill_slot <= fill_slot_next;
      read_slot <= read_slot ^ write_slot;
      read_slot_copy <= read_slot_copy ^ {8{write_slot}};
      if (commit) begin
        slot_half[fill_slot] <= load_half;
        slot_group[fill_slot] <= row_count[8:2];
      end
    end
  end

  assign groups_waiting = {1'b0, slot_full[0]} + {1'b0, slot_full[1]};

  // Address the group of the next slot, which follows the one written now
  logic read_slot_next;

  assign read_slot_next = read_slot ^ write_slot;
  assign write_addr_next = {slot_half[read_slot_next], slot_group[read_slot_next]};

  // Present the oldest group to the banks, with one copy of the read slot per bank
  // because the select of all eight words would load one register 960 times
  for (genvar c = 0; c < 4; c++) begin : g_class
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign write_data[2*c+h] = read_slot_copy[2*c+h]
                               ? gather_row[4+c][120*h +: 120]
                               : gather_row[c][120*h +: 120];
    end
  end

  // Track both buffer halves
  always_comb begin
    half_busy_next = half_busy;
    if (release_half) begin
      half_busy_next[release_pointer] = 1'b0;
    end
    if (accept) begin
      half_busy_next[load_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_busy <= '0;
      half_ended <= '0;
      half_framed <= '0;
      release_pointer <= 1'b0;
    end else begin
      half_busy <= half_busy_next;
      if (release_half) begin
        half_ended[release_pointer] <= 1'b0;
        half_framed[release_pointer] <= 1'b0;
      end
      if (load_end) begin
        half_ended[load_half] <= 1'b1;
        half_framed[load_half] <= store & last_row;
      end
      release_pointer <= release_pointer ^ release_half;
    end
  end

  // A half is loaded once its load has ended and no group of it waits
  for (genvar h = 0; h < 2; h++) begin : g_loaded
    assign half_loaded[h] = half_ended[h]
                          & !(slot_full[0] & (slot_half[0] == 1'(h)))
                          & !(slot_full[1] & (slot_half[1] == 1'(h)));
  end

  assign busy = |half_busy | |slot_full;

  // Predict room for the next cycle.
  // With both slots full the oldest group is the one at the fill slot, so a write slot in
  // the next cycle frees exactly the rows that the next transfer needs.
  assign half_open_next = load_active_next | !half_busy_next[load_half_next];
  assign room_next = dropping_next | !slot_full_next[fill_slot_next] | write_slot_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_ready <= 1'b0;
    end else begin
      plane_ready <= half_open_next & room_next;
    end
  end

  // The port counts as throttled in a cycle where a transfer is offered, plane_ready is low
  // and the transfer's half is open (its load is in progress, or the next load's half has
  // been released by the search that read it). The gather buffer must never be the cause.
  // The first cycle after reset is left out, because plane_ready is still low from reset.
  plane_not_throttled: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !$past(rst) && plane_valid && (load_active || !half_busy[load_half]) |-> plane_ready
  );

  read_slot_copies_agree: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    read_slot_copy == {8{read_slot}}
  );

  write_slot_has_group: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    write_slot |-> slot_full[read_slot]
  );

  no_overwrite_of_waiting_group: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    store |-> !slot_full[fill_slot] || (write_slot && read_slot == fill_slot)
  );

endmodule
