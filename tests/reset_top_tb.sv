// Short core resets at the top level

`timescale 1ps/1ps

module reset_top_tb;

  localparam int CLK_HIGH = 455;
  localparam int CLK_LOW = 454;
  localparam int CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_PERIOD = 2 * PCLK_HALF;
  localparam int PCLK_START = 3700;
  localparam int APB_DRIVE_DELAY = 1000;
  localparam int RESET_FALL_DELAY = 300;
  localparam time TIME_LIMIT = 64'd400_000_000;

  localparam int ERROR_TRIALS = 240;
  localparam int START_OFFSETS = 5;
  localparam int START_LENGTHS = 12;
  localparam int RESULT_CYCLES = 1500;
  localparam int PLANE_ROWS = 512;
  localparam int SOURCE_WORDS = 11;

  localparam logic [7:0] ADDR_ERROR = 8'h08;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_REVISION = 8'h18;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;

  // An 8x8 CU centred in its window, with the history list cleared
  localparam logic [15:0] ORIGIN_X = -16'sd8;
  localparam logic [15:0] ORIGIN_Y = -16'sd12;
  localparam logic [15:0] LAMBDA = 16'h0010;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         preset_n = 1'b0;
  logic         plane_valid = 1'b0;
  logic         plane_ready;
  logic [239:0] plane_data = '0;
  logic         plane_last = 1'b0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [59:0]  src_data = '0;
  logic         src_last = 1'b0;
  logic         cu_valid = 1'b0;
  logic         cu_ready;
  logic [127:0] cu_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [39:0]  dec_data = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [7:0]   apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  umve dut (.*);

  // Clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #PCLK_START;
    forever begin
      pclk = 1'b1;
      #PCLK_HALF pclk = 1'b0;
      #PCLK_HALF;
    end
  end

  // Checks
  int checks = 0;
  int failures = 0;
  string first_failure = "";

  string failure_messages [$];

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      failure_messages.push_back(message);
      if (first_failure == "") first_failure = message;
      if (failures <= 20) $display("reset_top: error at %0t ps, %s", $time, message);
    end
  endfunction

  // Failures of one part of the sequence, for its progress line
  function automatic string failed_since(int first);
    if (failures == first) return "";
    return $sformatf(", %0d checks failed, first: %s", failures - first, failure_messages[first]);
  endfunction

  // Random choices
  int unsigned random_state = 32'h6A09_E667;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Stream contents, the same for every CU
  function automatic logic [239:0] plane_row(int transfer);
    logic [239:0] row;
    for (int column = 0; column < 24; column++)
      row[10 * column +: 10] = 10'((transfer * 37 + column * 101) ^ (transfer >> 3));
    return row;
  endfunction

  function automatic logic [59:0] source_word(int word);
    logic [59:0] value;
    for (int sample = 0; sample < 6; sample++) value[10 * sample +: 10] = 10'((6 * word + sample) * 53 + 200);
    return value;
  endfunction

  function automatic logic [127:0] descriptor(logic [7:0] dec_count);
    return {ORIGIN_Y, ORIGIN_X, 32'd0, 32'd0, LAMBDA, dec_count, 8'b0000_0100};
  endfunction

  // Results, taken at once
  // An output changes only just after a clk edge, so its level at the falling edge is the one that the
  // next rising edge takes.
  logic [63:0] results [$];

  always @(negedge clk) begin
    if (res_valid === 1'b1) results.push_back(res_data);
  end

  // Stream drivers, called and returning at a falling clk edge
  event last_row_taken;

  task automatic send_descriptor(input logic [127:0] value);
    cu_valid = 1'b1;
    cu_data = value;
    while (cu_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    cu_valid = 1'b0;
    cu_data = '0;
  endtask

  task automatic send_source();
    for (int word = 0; word < SOURCE_WORDS; word++) begin
      src_valid = 1'b1;
      src_data = source_word(word);
      src_last = word == SOURCE_WORDS - 1;
      while (src_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
    end
    src_valid = 1'b0;
    src_data = '0;
    src_last = 1'b0;
  endtask

  task automatic send_plane(input int rows);
    for (int transfer = 0; transfer < rows; transfer++) begin
      plane_valid = 1'b1;
      plane_data = plane_row(transfer);
      plane_last = transfer == rows - 1;
      while (plane_ready !== 1'b1) @(negedge clk);
      @(posedge clk);
      if (transfer == rows - 1) -> last_row_taken;
      @(negedge clk);
    end
    plane_valid = 1'b0;
    plane_data = '0;
    plane_last = 1'b0;
  endtask

  task automatic wait_ports_ready();
    int cycles;
    cycles = 0;
    while (!(cu_ready === 1'b1 && src_ready === 1'b1 && plane_ready === 1'b1) && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < 100, "ports not ready 100 clk cycles after the core reset");
  endtask

  // APB master, driving a little after the pclk edge
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #APB_DRIVE_DELAY;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write_data;
    @(posedge pclk);
    #APB_DRIVE_DELAY;
    apb_enable = 1'b1;
    @(negedge pclk);
    read_data = apb_rdata;
    error = apb_slverr;
    check(apb_ready === 1'b1, $sformatf("no apb_ready in the access to %h", address));
    @(posedge pclk);
    #APB_DRIVE_DELAY;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic error;
    apb_transfer(1'b0, address, '0, value, error);
    check(value === expected && error === 1'b0,
          $sformatf("%s: read %h with apb_slverr %b, expected %h", what, value, error, expected));
  endtask

  task automatic clear_errors();
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, ADDR_ERROR, 32'h7, ignored, error);
    check(error === 1'b0, "write to ERROR took apb_slverr");
  endtask

  // One clean CU, whose result the CUs after the resets must give again
  logic [63:0] reference;

  task automatic run_cu(input string what);
    int cycles;
    int previous;
    previous = results.size();
    send_descriptor(descriptor(8'd0));
    send_source();
    send_plane(PLANE_ROWS);
    cycles = 0;
    while (results.size() == previous && cycles < RESULT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    check(results.size() == previous + 1, $sformatf("%s: %0d results, expected one", what, results.size() - previous));
    if (results.size() > previous) begin
      if (previous == 0) begin
        reference = results[previous];
        check(reference[61] === 1'b1, $sformatf("%s: result %h without a valid candidate", what, reference));
      end else begin
        check(results[previous] === reference, $sformatf("%s: result %h, expected %h", what, results[previous], reference));
      end
    end
  endtask

  // Misframed plane load, then a short core reset, then a passed decision count
  int error_values [8] = '{default: 0};

  task automatic error_trial(input int gap, input int length, input int delay);
    logic [31:0] value;
    logic error;

    send_plane(1);
    repeat (gap) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    wait_ports_ready();
    repeat (delay) @(negedge clk);
    send_descriptor(descriptor(8'd255));

    repeat (30) @(posedge pclk);
    apb_transfer(1'b0, ADDR_ERROR, '0, value, error);
    error_values[value[2:0]]++;
    check((value === 32'h4 || value === 32'h5) && error === 1'b0,
          $sformatf("ERROR read %h with apb_slverr %b after a core reset of %0d clk cycles %0d cycles after the misframed load and a passed count %0d cycles after it, expected COUNT_PASSED",
                    value, error, length, gap, delay));
    clear_errors();
    expect_register(ADDR_ERROR, 32'h0, "ERROR after the clear");
  endtask

  // Core reset cutting a CU as it starts, then a CU that must give the clean result
  // Every other trial sends the next CU's source load as well, so that the reset also meets a second load.
  int start_trials = 0;

  task automatic start_trial(input int offset, input int half_cycles);
    send_descriptor(descriptor(8'd0));
    send_source();
    if (start_trials % 2 == 1) send_source();
    fork
      send_plane(PLANE_ROWS);
      begin
        @(last_row_taken);
        #(offset * CLK_PERIOD + RESET_FALL_DELAY);
        rst_n = 1'b0;
        #(half_cycles * CLK_PERIOD / 2);
        rst_n = 1'b1;
      end
    join
    repeat (5) @(negedge clk);
    wait_ports_ready();
    run_cu($sformatf("CU after a core reset of %0d.%0d clk cycles %0d cycles after the start", half_cycles / 2,
                     5 * (half_cycles % 2), offset));
    start_trials++;
  endtask

  // Time-out
  initial begin
    #TIME_LIMIT;
    $display("reset_top: FAIL, time-out at %0t ps", $time);
    $fatal(1);
  end

  // Sequence
  initial begin
    int gap;
    int length;
    int delay;
    int section;

    // Take another start for the random choices from +seed
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state | 1;
    $display("reset_top: clk %0d ps, pclk %0d ps, random start %h", CLK_PERIOD, PCLK_PERIOD, random_state);
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    preset_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    wait_ports_ready();
    expect_register(ADDR_REVISION, REVISION_VALUE, "REVISION");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after reset");

    // Clean CU
    run_cu("first CU");
    $display("reset_top: first CU, result %h", reference);

    // Error events around short core resets
    section = failures;
    for (int trial = 0; trial < ERROR_TRIALS; trial++) begin
      gap = next_random() % 36;
      length = 2 + next_random() % 10;
      delay = next_random() % 6;
      error_trial(gap, length, delay);
    end
    $display("reset_top: %0d misframed loads and passed counts around short core resets, ERROR read 0x4 %0d times and 0x5 %0d times%s",
             ERROR_TRIALS, error_values[4], error_values[5], failed_since(section));

    // CU starts cut by short core resets
    for (int offset = 0; offset < START_OFFSETS; offset++) begin
      section = failures;
      for (int half_cycles = 2; half_cycles < 2 + START_LENGTHS; half_cycles++) start_trial(offset, half_cycles);
      $display("reset_top: core resets of 1 to %0d.5 clk cycles from %0d cycles after a CU start, each followed by a CU%s",
               (START_LENGTHS + 1) / 2, offset, failed_since(section));
    end
    repeat (25) @(posedge pclk);
    expect_register(ADDR_CU_COUNT, 32'd1, "CU_COUNT after the last CU");

    if (failures == 0) begin
      $display("reset_top: PASS, %0d checks", checks);
    end else begin
      $display("reset_top: FAIL, %0d of %0d checks failed, first: %s", failures, checks, first_failure);
      $fatal(1);
    end
    $finish;
  end

endmodule
