// UMVE and AMVR offset search engine

module umve #(
  parameter int LANES = 4,
  parameter int LATENCY = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         preset_n,
  input  logic         plane_valid,
  output logic         plane_ready,
  input  logic [239:0] plane_data,
  input  logic         plane_last,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [59:0]  src_data,
  input  logic         src_last,
  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [127:0] cu_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [39:0]  dec_data,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [7:0]   apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched after placement and drive scan_out from then on
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic rst;
  logic prst;

  // Port registers
  logic        plane_ready_register;
  logic        src_ready_register;
  logic        cu_ready_register;
  logic        dec_ready_register;
  logic        res_valid_register;
  logic [63:0] res_data_register;

  // Descriptors and history
  logic        dec_accept;
  logic        base_read;
  logic        base_clear;
  logic        spatial_valid;
  logic [31:0] spatial;
  logic [31:0] base0;
  logic [31:0] base1;
  logic [7:0]  applied_count;
  logic [7:0]  queue_applied_count;
  logic        head_ready;
  logic        head_wide;
  logic        head_tall;
  logic [15:0] head_lambda;
  logic [31:0] head_search;
  logic [15:0] head_origin_x;
  logic [15:0] head_origin_y;
  logic [31:0] head_base0;
  logic [31:0] head_base1;
  logic        count_passed_error;
  logic        descriptors_empty;

  // Candidates
  logic        start;
  logic        framed;
  logic        advance;
  logic        cand_valid;
  logic [6:0]  cand_index;
  logic [31:0] cand_vector;
  logic [3:0]  cand_plane;
  logic [4:0]  cand_ox;
  logic [4:0]  cand_oy;
  logic        cand_costed;
  logic        cand_framed;
  logic [14:0] cand_rate;
  logic        cand_last;

  // Planes
  logic              write_slot;
  logic              write_slot_next;
  logic [1:0]        groups_waiting;
  logic [7:0]        write_addr_next;
  logic [7:0][119:0] write_data;
  logic              release_half;
  logic [1:0]        plane_loaded;
  logic [1:0]        plane_framed;
  logic              plane_busy;
  logic              plane_frame_error;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_addr;
  logic [7:0][119:0] bank_rdata;

  // Source
  logic        source_ram_enable;
  logic        source_ram_write;
  logic [6:0]  source_ram_addr;
  logic [59:0] source_ram_wdata;
  logic [59:0] source_ram_rdata;
  logic        array_release;
  logic        array_full;
  logic [6:0]  array_length;
  logic        src_write;
  logic [5:0]  src_word;
  logic [59:0] src_wdata;
  logic        source_busy;
  logic        source_frame_error;

  // Issue stage
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic        issue_cu_first;
  logic        issue_cu_last;
  logic [1:0]  issue_group;
  logic        issue_wide;
  logic [4:0]  issue_ox;
  logic [1:0]  issue_rotate;
  logic        issue_costed;
  logic [6:0]  issue_index;
  logic [14:0] issue_rate;
  logic [31:0] issue_vector;
  logic        cu_active;
  logic        invalid_candidate;

  // Results, counters and status
  logic        win_valid;
  logic [63:0] win_data;
  logic        result_free;
  logic        results_empty;
  logic        result_transfer;
  logic [31:0] cu_count;
  logic [31:0] invalid_count;
  logic [31:0] dec_count;
  logic        enable;
  logic        idle;

  // Synchronize both resets
  umve_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  umve_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (preset_n),
    .scan_mode (scan_mode),
    .rst       (prst)
  );

  // Descriptor queue and decision port
  umve_desc_queue u_desc_queue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cu_valid           (cu_valid),
    .cu_data            (cu_data),
    .cu_ready           (cu_ready_register),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready_register),
    .dec_accept         (dec_accept),
    .base_read          (base_read),
    .base_clear         (base_clear),
    .spatial_valid      (spatial_valid),
    .spatial            (spatial),
    .base0              (base0),
    .base1              (base1),
    .start              (start),
    .head_ready         (head_ready),
    .head_wide          (head_wide),
    .head_tall          (head_tall),
    .head_lambda        (head_lambda),
    .head_search        (head_search),
    .head_origin_x      (head_origin_x),
    .head_origin_y      (head_origin_y),
    .head_base0         (head_base0),
    .head_base1         (head_base1),
    .applied_count      (queue_applied_count),
    .count_passed_error (count_passed_error),
    .empty              (descriptors_empty)
  );

  // History list, updated from dec_data straight off the port
  umve_history u_history (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dec_accept    (dec_accept),
    .dec_data      (dec_data),
    .base_read     (base_read),
    .base_clear    (base_clear),
    .spatial_valid (spatial_valid),
    .spatial       (spatial),
    .base0         (base0),
    .base1         (base1),
    .applied_count (applied_count)
  );

  // Candidate generator
  umve_cand_gen u_cand_gen (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start),
    .base0       (head_base0),
    .base1       (head_base1),
    .search      (head_search),
    .origin_x    (head_origin_x),
    .origin_y    (head_origin_y),
    .wide        (head_wide),
    .tall        (head_tall),
    .lambda      (head_lambda),
    .framed      (framed),
    .advance     (advance),
    .cand_valid  (cand_valid),
    .cand_index  (cand_index),
    .cand_vector (cand_vector),
    .cand_plane  (cand_plane),
    .cand_ox     (cand_ox),
    .cand_oy     (cand_oy),
    .cand_costed (cand_costed),
    .cand_framed (cand_framed),
    .cand_rate   (cand_rate),
    .cand_last   (cand_last)
  );

  // Plane gather buffer
  umve_plane_gather u_plane_gather (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .plane_valid     (plane_valid),
    .plane_data      (plane_data),
    .plane_last      (plane_last),
    .plane_ready     (plane_ready_register),
    .write_slot      (write_slot),
    .write_slot_next (write_slot_next),
    .groups_waiting  (groups_waiting),
    .write_addr_next (write_addr_next),
    .write_data      (write_data),
    .release_half    (release_half),
    .half_loaded     (plane_loaded),
    .half_framed     (plane_framed),
    .busy            (plane_busy),
    .frame_error     (plane_frame_error)
  );

  // CU start and issue stage
  umve_issue u_issue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enable             (enable),
    .head_ready         (head_ready),
    .head_wide          (head_wide),
    .head_tall          (head_tall),
    .plane_loaded       (plane_loaded),
    .plane_framed       (plane_framed),
    .array_full         (array_full),
    .array_length       (array_length),
    .result_free        (result_free),
    .start              (start),
    .framed             (framed),
    .source_frame_error (source_frame_error),
    .cand_valid         (cand_valid),
    .cand_index         (cand_index),
    .cand_vector        (cand_vector),
    .cand_plane         (cand_plane),
    .cand_ox            (cand_ox),
    .cand_oy            (cand_oy),
    .cand_costed        (cand_costed),
    .cand_framed        (cand_framed),
    .cand_rate          (cand_rate),
    .cand_last          (cand_last),
    .advance            (advance),
    .groups_waiting     (groups_waiting),
    .write_addr_next    (write_addr_next),
    .write_slot         (write_slot),
    .write_slot_next    (write_slot_next),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_cu_first     (issue_cu_first),
    .issue_cu_last      (issue_cu_last),
    .issue_group        (issue_group),
    .issue_wide         (issue_wide),
    .issue_ox           (issue_ox),
    .issue_rotate       (issue_rotate),
    .issue_costed       (issue_costed),
    .issue_index        (issue_index),
    .issue_rate         (issue_rate),
    .issue_vector       (issue_vector),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_addr          (bank_addr),
    .release_half       (release_half),
    .array_release      (array_release),
    .cu_active          (cu_active),
    .invalid_candidate  (invalid_candidate)
  );

`ifdef UMVE_WIDE_BANKS
  // Plane banks: wide bank c holds row class c, columns 0 to 11 in bits 119:0 and 12 to 23 in bits 239:120
  umve_plane_bank_wide u_bank0 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data[1:0]),
    .rdata (bank_rdata[1:0])
  );

  umve_plane_bank_wide u_bank1 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data[3:2]),
    .rdata (bank_rdata[3:2])
  );

  umve_plane_bank_wide u_bank2 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[2]),
    .write (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data[5:4]),
    .rdata (bank_rdata[5:4])
  );

  umve_plane_bank_wide u_bank3 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[3]),
    .write (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data[7:6]),
    .rdata (bank_rdata[7:6])
  );

`else
  // Plane banks: bank 2c+h holds row class c and columns 12h to 12h+11
  umve_plane_bank u_bank0 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data[0]),
    .rdata (bank_rdata[0])
  );

  umve_plane_bank u_bank1 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data[1]),
    .rdata (bank_rdata[1])
  );

  umve_plane_bank u_bank2 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data[2]),
    .rdata (bank_rdata[2])
  );

  umve_plane_bank u_bank3 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data[3]),
    .rdata (bank_rdata[3])
  );

  umve_plane_bank u_bank4 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[2]),
    .write (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data[4]),
    .rdata (bank_rdata[4])
  );

  umve_plane_bank u_bank5 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[2]),
    .write (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data[5]),
    .rdata (bank_rdata[5])
  );

  umve_plane_bank u_bank6 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[3]),
    .write (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data[6]),
    .rdata (bank_rdata[6])
  );

  umve_plane_bank u_bank7 (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (bank_enable[3]),
    .write (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data[7]),
    .rdata (bank_rdata[7])
  );

`endif

  // Source buffer and its control
  umve_source_ram u_source_ram (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .enable (source_ram_enable),
    .write (source_ram_write),
    .addr  (source_ram_addr),
    .wdata (source_ram_wdata),
    .rdata (source_ram_rdata)
  );

  umve_source_ctrl u_source_ctrl (
    .clk           (clk),
    .rst           (rst),
    .src_valid     (src_valid),
    .src_data      (src_data),
    .src_last      (src_last),
    .src_ready     (src_ready_register),
    .ram_enable    (source_ram_enable),
    .ram_write     (source_ram_write),
    .ram_addr      (source_ram_addr),
    .ram_wdata     (source_ram_wdata),
    .ram_rdata     (source_ram_rdata),
    .array_release (array_release),
    .array_take    (start),
    .array_full    (array_full),
    .array_length  (array_length),
    .src_write     (src_write),
    .src_word      (src_word),
    .src_wdata     (src_wdata),
    .busy          (source_busy)
  );

  // Search datapath
  umve_datapath #(
    .LANES   (LANES),
    .LATENCY (LATENCY)
  ) u_datapath (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_cu_first (issue_cu_first),
    .issue_cu_last  (issue_cu_last),
    .issue_group    (issue_group),
    .issue_wide     (issue_wide),
    .issue_ox       (issue_ox),
    .issue_rotate   (issue_rotate),
    .issue_costed   (issue_costed),
    .issue_index    (issue_index),
    .issue_rate     (issue_rate),
    .issue_vector   (issue_vector),
    .bank_rdata     (bank_rdata),
    .src_write      (src_write),
    .src_word       (src_word),
    .src_wdata      (src_wdata),
    .win_valid      (win_valid),
    .win_data       (win_data)
  );

  // Result queue
  umve_result_queue u_result_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .reserve   (start),
    .win_valid (win_valid),
    .win_data  (win_data),
    .res_ready (res_ready),
    .res_valid (res_valid_register),
    .res_data  (res_data_register),
    .slot_free (result_free),
    .empty     (results_empty),
    .transfer  (result_transfer)
  );

  // Counters and idle status for the registers
  umve_counters u_counters (
    .clk               (clk),
    .rst               (rst),
    .result_transfer   (result_transfer),
    .invalid_candidate (invalid_candidate),
    .dec_accept        (dec_accept),
    .cu_count          (cu_count),
    .invalid_count     (invalid_count),
    .dec_count         (dec_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= descriptors_empty & !cu_active & results_empty & !plane_busy & !source_busy;
    end
  end

  // APB registers
  umve_apb u_apb (
    .pclk               (pclk),
    .prst               (prst),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .clk                (clk),
    .rst                (rst),
    .enable             (enable),
    .idle               (idle),
    .plane_frame_error  (plane_frame_error),
    .source_frame_error (source_frame_error),
    .count_passed_error (count_passed_error),
    .cu_count           (cu_count),
    .invalid_count      (invalid_count),
    .dec_count          (dec_count),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .scan_en            (scan_en)
  );

  // Clear the ports from the edge that raises rst.
  // The port registers take the synchronous reset one edge later, and without this gate
  // they could complete a transfer in the first cycle of reset.
  assign plane_ready = plane_ready_register & !rst;
  assign src_ready = src_ready_register & !rst;
  assign cu_ready = cu_ready_register & !rst;
  assign dec_ready = dec_ready_register & !rst;
  assign res_valid = res_valid_register & !rst;
  assign res_data = res_data_register & {64{!rst}};

  assign scan_out = '0;

  // Check that the array copy stays clear of row groups in cycles 0 to 2.
  // The checks here and in the units stay off while rst is still unknown at power-up.
  // A row group sampled at or before a reset edge in the last two cycles was cleared by it, so the sampled
  // reset of those cycles excuses it, since disable iff reads rst only now.
  array_copy_outside_search: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    src_write |-> !issue_valid && ($past(rst) || !$past(issue_valid))
      && ($past(rst) || $past(rst, 2) || !$past(issue_valid, 2))
  );

  applied_counts_agree: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    applied_count == queue_applied_count
  );

endmodule
