// APB register unit test

`timescale 1ps/1ps

module apb_unit_tb;

  localparam int CLK_HIGH = 455;
  localparam int CLK_LOW = 454;
  localparam int CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam int PCLK_HIGH = 4987;
  localparam int PCLK_LOW = 4986;
  localparam int PCLK_PERIOD = PCLK_HIGH + PCLK_LOW;
  localparam int PCLK_START = 3217;
  localparam int DRIVE_DELAY = 1000;
  localparam time TIME_LIMIT = 64'd1_000_000_000;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h08;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_REVISION = 8'h18;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
  localparam logic [31:0] CU_COUNT_VALUE = 32'h0012_3457;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst = 1'b1;
  logic        prst = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [7:0]  apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        enable;
  logic        res_valid = 1'b0;
  logic        res_ready = 1'b0;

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
    .idle               (1'b1),
    .plane_frame_error  (1'b0),
    .source_frame_error (1'b0),
    .count_passed_error (1'b0),
    .cu_count           (CU_COUNT_VALUE),
    .invalid_count      (32'd0),
    .dec_count          (32'd0),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .scan_en            (1'b0)
  );

  // Clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #PCLK_START;
    forever begin
      pclk = 1'b1;
      #PCLK_HIGH pclk = 1'b0;
      #PCLK_LOW;
    end
  end

  // Checks
  int checks = 0;
  int failures = 0;
  string first_failure = "";
  bit started = 1'b0;
  bit forcing = 1'b0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (first_failure == "") first_failure = message;
      if (failures <= 20) $display("apb_unit: error at %0t ps, %s", $time, message);
    end
  endfunction

  // Core-side levels as the core takes them at each clk edge, with the times they changed
  localparam int STALL = 0;
  localparam int CORE_RESET = 1;

  time change_time [2][$];
  int  change_level [2][$];

  initial begin
    for (int which = 0; which < 2; which++) begin
      change_time[which].push_back(0);
      change_level[which].push_back(2);
    end
  end

  function automatic void note_level(int which, logic level);
    int value;
    value = $isunknown(level) ? 2 : int'(level);
    if (value != change_level[which][$]) begin
      change_time[which].push_back($time);
      change_level[which].push_back(value);
    end
    while (change_time[which].size() > 1 && change_time[which][1] + 8 * PCLK_PERIOD < $time) begin
      void'(change_time[which].pop_front());
      void'(change_level[which].pop_front());
    end
  endfunction

  always @(posedge clk) begin
    note_level(STALL, !rst && res_valid && !res_ready);
    note_level(CORE_RESET, rst);
  end

  // Level over [from, upto]: 0 or 1 where it held, 2 where it changed or was unknown
  function automatic int level_over(int which, time from, time upto);
    int level;
    level = 2;
    for (int index = 0; index < change_time[which].size(); index++) begin
      if (change_time[which][index] > upto) break;
      if (change_time[which][index] > from) return 2;
      level = change_level[which][index];
    end
    return level;
  endfunction

  // Compare a STATUS read with the core-side levels
  // The two flops of a synchronizer make a read return the level taken before the pclk edge two cycles
  // ahead of its setup end. One cycle more is allowed, so a level is compared only where it held over both.
  int determinate_reads = 0;
  int expected_stall_reads [2] = '{0, 0};
  int expected_reset_reads = 0;

  function automatic void compare_levels(logic [31:0] value, time setup_end);
    int reset_level;
    int stall_level;
    reset_level = level_over(CORE_RESET, setup_end - 3 * PCLK_PERIOD, setup_end - 2 * PCLK_PERIOD);
    stall_level = level_over(STALL, setup_end - 3 * PCLK_PERIOD, setup_end - 2 * PCLK_PERIOD);
    if (reset_level != 2) begin
      check(value[0] === reset_level[0],
            $sformatf("STATUS.CORE_RESET read %b, the core reset held at %0d", value[0], reset_level));
      if (reset_level == 1) expected_reset_reads++;
    end
    if (stall_level != 2) begin
      check(value[2] === (stall_level[0] && !value[0]),
            $sformatf("STATUS.STALLED read %b with CORE_RESET %b, the core register held at %0d", value[2], value[0],
                      stall_level));
    end
    if (reset_level == 0 && stall_level != 2) begin
      determinate_reads++;
      expected_stall_reads[stall_level]++;
    end
  endfunction

  // APB outputs: set at the edge that ends a setup phase out of reset, low at every other time
  logic setup_taken = 1'b0;

  always @(posedge pclk) begin
    setup_taken <= !prst && apb_sel && !apb_enable;
  end

  always @(negedge pclk) begin
    if (started) begin
      if (setup_taken && apb_ready !== 1'b1) check(1'b0, "apb_ready low in an access phase");
      if (!setup_taken && (apb_ready !== 1'b0 || apb_rdata !== '0 || apb_slverr !== 1'b0)) begin
        check(1'b0, $sformatf("APB outputs not low outside an access phase: ready %b rdata %h slverr %b, prst %b",
                              apb_ready, apb_rdata, apb_slverr, prst));
      end
    end
  end

  // Synchronized levels of CORE_RESET and STALLED
  // Both registers change at one clk edge and pass equal synchronizers, so in simulation the two levels
  // are never high together. A core register that keeps its level in reset shows up only in these levels,
  // because the read gate hides it from STATUS.
  always @(negedge pclk) begin
    if (started && !forcing && u_apb.core_reset_seen === 1'b1 && u_apb.stalled_seen === 1'b1)
      check(1'b0, "synchronized CORE_RESET and STALLED levels both high");
  end

  // APB master
  // Drive a little after the pclk edge, so that nothing races the registers that sample on it.
  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
    #DRIVE_DELAY;
  endtask

  // Run one transfer from just after a pclk edge, ending just after the edge that ends its access phase
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output time setup_end);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write_data;
    @(posedge pclk);
    setup_end = $time;
    #DRIVE_DELAY;
    apb_enable = 1'b1;
    @(negedge pclk);
    read_data = apb_rdata;
    error = apb_slverr;
    @(posedge pclk);
    #DRIVE_DELAY;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output logic error);
    time setup_end;
    apb_transfer(1'b0, address, '0, value, error, setup_end);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic error;
    time setup_end;
    apb_transfer(1'b1, address, value, ignored, error, setup_end);
    check(error === 1'b0, $sformatf("write of %h to %h took apb_slverr", value, address));
  endtask

  // Read STATUS and check it against the rules that hold for every read
  int status_reads = 0;
  int stalled_reads = 0;

  task automatic read_status(output logic [31:0] value, output time setup_end);
    logic error;
    apb_transfer(1'b0, ADDR_STATUS, '0, value, error, setup_end);
    status_reads++;
    check(!$isunknown(value) && value[31:3] == '0 && error === 1'b0,
          $sformatf("STATUS read %h with apb_slverr %b", value, error));
    check(!(value[0] === 1'b1 && value[2] === 1'b1), "STATUS read CORE_RESET and STALLED both 1");
    if (value[2] === 1'b1) stalled_reads++;
    if (!forcing) compare_levels(value, setup_end);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic expected_error,
                                 input string what);
    logic [31:0] value;
    logic error;
    read_register(address, value, error);
    check(value === expected && error === expected_error,
          $sformatf("%s: read %h with apb_slverr %b, expected %h and %b", what, value, error, expected,
                    expected_error));
  endtask

  // Core-side drive, at the falling clk edge
  task automatic drive_result(input logic valid, input logic ready);
    @(negedge clk);
    res_valid = valid;
    res_ready = ready;
  endtask

  // Drive the result port, then read STATUS back to back
  // A read that ends its setup less than a pclk cycle after the change still returns the old STALLED,
  // and one that ends it three cycles after the next clk edge returns the new one.
  task automatic result_step(input logic valid, input logic ready, input bit old_level, input bit new_level,
                             input int reads, input int gap, input string what);
    logic [31:0] value;
    time setup_end;
    time change;
    int late;
    late = 0;
    drive_result(valid, ready);
    change = $time;
    if (gap > 0) wait_pclk(gap);
    for (int index = 0; index < reads; index++) begin
      read_status(value, setup_end);
      if (setup_end < change + PCLK_PERIOD) begin
        check(value[2] === old_level, $sformatf("%s: STALLED read %b within a pclk cycle of the change", what, value[2]));
      end
      if (setup_end >= change + 3 * PCLK_PERIOD + CLK_PERIOD) begin
        late++;
        check({value[2], value[0]} === {new_level, 1'b0},
              $sformatf("%s: STATUS read %b after the synchronizer lag, expected STALLED %b", what, value[2:0], new_level));
      end
    end
    check(late >= reads - 3, $sformatf("%s: only %0d reads after the lag", what, late));
    $display("apb_unit: %s (res_valid %b, res_ready %b) for %0d clk cycles, STALLED %b then %b in %0d reads",
             what, valid, ready, ($time - change) / CLK_PERIOD, old_level, new_level, reads);
  endtask

  // Core reset with a result waiting at the port
  // The port is held with a result waiting through the reset, where the core itself would drop res_valid,
  // so that the register must clear on the reset alone.
  task automatic long_core_reset(input bit keep_result);
    logic [31:0] value;
    time setup_end;
    time change;
    int late;

    write_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, 1'b0, "CTRL before the core reset");

    @(negedge clk);
    rst = 1'b1;
    change = $time;
    late = 0;
    for (int index = 0; index < 8; index++) begin
      read_status(value, setup_end);
      if (setup_end >= change + 3 * PCLK_PERIOD + CLK_PERIOD) begin
        late++;
        check(value[0] === 1'b1 && value[2] === 1'b0,
              $sformatf("STATUS read %b in the core reset, expected CORE_RESET 1 and STALLED 0", value[2:0]));
      end
    end
    check(late >= 5, "too few reads in the core reset");
    check(u_apb.core_reset_seen === 1'b1 && u_apb.stalled_seen === 1'b0,
          $sformatf("synchronized levels CORE_RESET %b and STALLED %b in the core reset, expected 1 and 0",
                    u_apb.core_reset_seen, u_apb.stalled_seen));

    expect_register(ADDR_REVISION, REVISION_VALUE, 1'b0, "REVISION in the core reset");
    expect_register(ADDR_CU_COUNT, 32'h0, 1'b1, "CU_COUNT in the core reset");
    expect_register(ADDR_CTRL, 32'h0, 1'b0, "CTRL in the core reset");
    $display("apb_unit: core reset with a result waiting, CORE_RESET 1 and STALLED 0 in %0d reads", late);

    // End the reset, with or without the result
    wait_pclk(1);
    @(negedge clk);
    rst = 1'b0;
    res_valid = keep_result;
    change = $time;
    late = 0;
    for (int index = 0; index < 6; index++) begin
      read_status(value, setup_end);
      if (setup_end < change + PCLK_PERIOD) begin
        check(value[2] === 1'b0, "STALLED read 1 in the first pclk cycle after the core reset");
      end
      if (setup_end >= change + 3 * PCLK_PERIOD + CLK_PERIOD) begin
        late++;
        check(value[0] === 1'b0 && value[2] === keep_result,
              $sformatf("STATUS read %b after the core reset, expected CORE_RESET 0 and STALLED %b", value[2:0],
                        keep_result));
      end
    end
    check(late >= 3, "too few reads after the core reset");
    expect_register(ADDR_CTRL, 32'h0, 1'b0, "CTRL after the core reset");
    write_register(ADDR_CTRL, 32'h1);
    $display("apb_unit: core reset ended %s, STALLED %b after the lag, CTRL kept",
             keep_result ? "with the result still waiting" : "with no result", keep_result);
  endtask

  // Core reset of a few clk cycles while a result waits, with reads running through it
  int short_resets = 0;

  task automatic short_core_reset(input int length, input int offset, input bit keep_result);
    logic [31:0] value;
    time setup_end;
    time release_time;
    int late;

    drive_result(1'b1, 1'b0);
    wait_pclk(5);
    read_status(value, setup_end);
    check({value[2], value[0]} === 2'b10, $sformatf("STATUS read %b before a short core reset", value[2:0]));
    late = 0;
    release_time = 0;
    fork
      begin
        repeat (offset + 1) @(negedge clk);
        rst = 1'b1;
        res_valid = keep_result;
        repeat (length) @(negedge clk);
        rst = 1'b0;
        release_time = $time;
      end
      begin
        for (int index = 0; index < 7; index++) begin
          read_status(value, setup_end);
          if (release_time > 0 && setup_end >= release_time + 3 * PCLK_PERIOD + CLK_PERIOD) begin
            late++;
            check({value[2], value[0]} === {keep_result, 1'b0},
                  $sformatf("STATUS read %b after a core reset of %0d clk cycles, expected STALLED %b", value[2:0],
                            length, keep_result));
          end
        end
      end
    join
    check(late >= 2, $sformatf("too few reads after a core reset of %0d clk cycles", length));
    short_resets++;
  endtask

  // STATUS with the synchronized levels forced
  logic forced_reset = 1'b0;
  logic forced_stall = 1'b0;

  task automatic forced_read(input logic reset_level, input logic stall_level);
    logic [31:0] value;
    time setup_end;
    forcing = 1'b1;
    forced_reset = reset_level;
    forced_stall = stall_level;
    force u_apb.core_reset_seen = forced_reset;
    force u_apb.stalled_seen = forced_stall;
    read_status(value, setup_end);
    check(value[0] === reset_level && value[2] === (stall_level && !reset_level),
          $sformatf("STATUS read %b with synchronized CORE_RESET %b and STALLED %b forced", value[2:0], reset_level,
                    stall_level));
    release u_apb.core_reset_seen;
    release u_apb.stalled_seen;
    wait_pclk(4);
    forcing = 1'b0;
    $display("apb_unit: forced CORE_RESET %b and STALLED %b, STATUS read CORE_RESET %b and STALLED %b", reset_level,
             stall_level, value[0], value[2]);
  endtask

  // APB reset while the result port changes, with STATUS selected throughout
  // An attempted write of CTRL in the reset must have no effect, and the first read after it must already
  // return the current STALLED.
  task automatic apb_reset_step(input logic valid_before, input logic ready_before, input logic valid_in_reset,
                                input logic ready_in_reset, input string what);
    logic [31:0] value;
    time setup_end;
    bit expected;
    expected = valid_in_reset && !ready_in_reset;

    drive_result(valid_before, ready_before);
    wait_pclk(5);
    write_register(ADDR_CTRL, 32'h0);

    prst = 1'b1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = ADDR_STATUS;
    wait_pclk(3);
    drive_result(valid_in_reset, ready_in_reset);
    wait_pclk(1);
    apb_write = 1'b1;
    apb_addr = ADDR_CTRL;
    apb_wdata = 32'h0;
    wait_pclk(1);
    apb_enable = 1'b1;
    wait_pclk(1);
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = ADDR_STATUS;
    wait_pclk(3);

    prst = 1'b0;
    read_status(value, setup_end);
    check({value[2], value[0]} === {expected, 1'b0},
          $sformatf("%s: STATUS read %b in the first cycle after the APB reset, expected STALLED %b", what, value[2:0],
                    expected));
    expect_register(ADDR_CTRL, 32'h1, 1'b0, "CTRL after the APB reset");
    expect_register(ADDR_ERROR, 32'h0, 1'b0, "ERROR after the APB reset");
    $display("apb_unit: APB reset %s, STALLED %b in the first read after it", what, value[2]);
  endtask

  // Result port and core reset at random, with STATUS read back to back
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic random_traffic(input int segments);
    logic [31:0] value;
    time setup_end;
    bit done;
    done = 1'b0;
    fork
      begin
        for (int segment = 0; segment < segments; segment++) begin
          int unsigned choice;
          choice = next_random();
          @(negedge clk);
          res_valid = choice[0];
          res_ready = choice[1];
          if (choice[7:4] == 0) begin
            rst = 1'b1;
            repeat (1 + choice[13:8] % 48) @(negedge clk);
            rst = 1'b0;
            res_valid = choice[2];
            res_ready = choice[3];
          end
          repeat (choice[21:16] % 64) @(negedge clk);
        end
        done = 1'b1;
      end
      begin
        while (!done) read_status(value, setup_end);
      end
    join
  endtask

  // Time-out
  initial begin
    #TIME_LIMIT;
    $display("apb_unit: FAIL, time-out at %0t ps", $time);
    $fatal(1);
  end

  // Sequence
  initial begin
    logic [31:0] value;
    time setup_end;
    int reads_before;

    // Start both domains in reset
    $display("apb_unit: clk %0d ps, pclk %0d ps", CLK_PERIOD, PCLK_PERIOD);
    repeat (2) @(posedge pclk);
    started = 1'b1;
    wait_pclk(6);
    prst = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    wait_pclk(5);

    // Read REVISION and the reset state
    expect_register(ADDR_REVISION, REVISION_VALUE, 1'b0, "REVISION");
    expect_register(ADDR_CTRL, 32'h1, 1'b0, "CTRL after reset");
    read_status(value, setup_end);
    check({value[2], value[0]} === 2'b00, $sformatf("STATUS read %b after reset, expected STALLED and CORE_RESET 0", value[2:0]));
    $display("apb_unit: REVISION %h, STATUS %b after reset", REVISION_VALUE, value[2:0]);

    // Walk the result port through its levels
    result_step(1'b1, 1'b0, 1'b0, 1'b1, 8, 0, "result waiting");
    result_step(1'b1, 1'b1, 1'b1, 1'b0, 16, 0, "results flowing");
    result_step(1'b1, 1'b0, 1'b0, 1'b1, 6, 1, "result waiting");
    result_step(1'b0, 1'b0, 1'b1, 1'b0, 6, 0, "no result");
    result_step(1'b1, 1'b0, 1'b0, 1'b1, 6, 0, "result waiting");
    result_step(1'b0, 1'b1, 1'b1, 1'b0, 6, 1, "no result, ready");
    result_step(1'b1, 1'b1, 1'b0, 1'b0, 16, 0, "results flowing");
    result_step(1'b1, 1'b0, 1'b0, 1'b1, 6, 1, "result waiting");

    // Write STATUS while stalled
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_status(value, setup_end);
    check({value[2], value[0]} === 2'b10, $sformatf("STATUS read %b after a write to it, expected STALLED 1", value[2:0]));
    $display("apb_unit: write to STATUS ignored, STATUS %b", value[2:0]);

    // Core resets
    long_core_reset(1'b0);
    wait_pclk(25);
    expect_register(ADDR_CU_COUNT, CU_COUNT_VALUE, 1'b0, "CU_COUNT after the core reset");
    result_step(1'b1, 1'b0, 1'b0, 1'b1, 6, 0, "result waiting after the core reset");
    long_core_reset(1'b1);
    wait_pclk(2);

    for (int length = 1; length <= 13; length += 3) begin
      for (int offset = 0; offset <= 10; offset += 5) begin
        short_core_reset(length, offset, 1'b0);
        short_core_reset(length, offset, 1'b1);
      end
    end
    $display("apb_unit: %0d short core resets of 1 to 13 clk cycles with a result waiting", short_resets);

    // Force the synchronized levels
    drive_result(1'b0, 1'b0);
    wait_pclk(5);
    forced_read(1'b1, 1'b1);
    forced_read(1'b0, 1'b1);
    forced_read(1'b1, 1'b0);
    forced_read(1'b0, 1'b0);
    read_status(value, setup_end);
    check({value[2], value[0]} === 2'b00, $sformatf("STATUS read %b after the forces, expected STALLED and CORE_RESET 0", value[2:0]));

    // APB resets
    apb_reset_step(1'b1, 1'b0, 1'b1, 1'b0, "through a waiting result");
    apb_reset_step(1'b1, 1'b1, 1'b1, 1'b0, "as a result starts to wait");
    apb_reset_step(1'b1, 1'b0, 1'b0, 1'b0, "as the result leaves");

    // Random traffic
    reads_before = status_reads;
    random_traffic(600);
    wait_pclk(2);
    check(expected_stall_reads[0] > 20 && expected_stall_reads[1] > 20 && expected_reset_reads > 20,
          "too few reads compared with a held level");
    $display("apb_unit: random traffic, %0d STATUS reads", status_reads - reads_before);

    expect_register(ADDR_REVISION, REVISION_VALUE, 1'b0, "REVISION at the end");
    $display("apb_unit: %0d STATUS reads, %0d out of reset with a held level (%0d STALLED 0, %0d STALLED 1), %0d in a held core reset",
             status_reads, determinate_reads, expected_stall_reads[0], expected_stall_reads[1], expected_reset_reads);

    if (failures == 0) begin
      $display("apb_unit: PASS, %0d checks", checks);
    end else begin
      $display("apb_unit: FAIL, %0d of %0d checks failed, first: %s", failures, checks, first_failure);
      $fatal(1);
    end
    $finish;
  end

endmodule
