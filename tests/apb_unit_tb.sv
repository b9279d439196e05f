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
  localparam time HISTORY = 24 * PCLK_PERIOD;
  localparam time COUNTER_AGE = 20 * PCLK_PERIOD;
  localparam time FLAG_LAG = 20 * PCLK_PERIOD;
  localparam int ERROR_TRIALS = 400;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h08;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_INVALID_COUNT = 8'h10;
  localparam logic [7:0] ADDR_DEC_COUNT = 8'h14;
  localparam logic [7:0] ADDR_REVISION = 8'h18;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;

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
  logic        idle = 1'b1;
  logic        plane_frame_error = 1'b0;
  logic        source_frame_error = 1'b0;
  logic        count_passed_error = 1'b0;
  logic [31:0] core_count = '0;

  // Core counters, all three mapped from one count that is 0 in the core reset
  function automatic logic [31:0] counter_value(int which, logic [31:0] count);
    case (which)
      0: return count;
      1: return {count[15:0], count[31:16]};
      default: return 32'd3 * count;
    endcase
  endfunction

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
    .cu_count           (counter_value(0, core_count)),
    .invalid_count      (counter_value(1, core_count)),
    .dec_count          (counter_value(2, core_count)),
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

  string failure_messages [$];

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      failure_messages.push_back(message);
      if (first_failure == "") first_failure = message;
      if (failures <= 20) $display("apb_unit: error at %0t ps, %s", $time, message);
    end
  endfunction

  // Failures of one part of the sequence, for its progress line
  function automatic string failed_since(int first);
    if (failures == first) return "";
    return $sformatf(", %0d checks failed, first: %s", failures - first, failure_messages[first]);
  endfunction

  // Core-side levels as the core takes them at each clk edge, with the times they changed
  localparam int STALL = 0;
  localparam int CORE_RESET = 1;
  localparam int IDLE = 2;

  time change_time [3][$];
  int  change_level [3][$];

  initial begin
    for (int which = 0; which < 3; which++) begin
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
    while (change_time[which].size() > 1 && change_time[which][1] + HISTORY < $time) begin
      void'(change_time[which].pop_front());
      void'(change_level[which].pop_front());
    end
  endfunction

  // Leave IDLE out of the comparison in the core reset, where the core's register holds 0
  logic rst_taken = 1'b1;

  always @(posedge clk) begin
    note_level(STALL, !rst && res_valid && !res_ready);
    note_level(CORE_RESET, rst);
    note_level(IDLE, rst ? 1'bx : idle);
    rst_taken = rst;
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

  // CORE_RESET expected at the setup end of a read, 2 where either level is allowed
  // A core reset runs from the first clk edge that takes rst high to the first that takes it low again.
  // CORE_RESET is set at most three pclk cycles after the start, and clear three pclk cycles after the end
  // or seven after the start, whichever is later.
  function automatic int merge_verdict(int first, int second);
    if (first == 1 || second == 1) return 1;
    if (first == 2 || second == 2) return 2;
    return 0;
  endfunction

  function automatic int core_reset_expected(time at);
    int verdict;
    bit in_reset;
    time begin_time;
    time clear_time;
    verdict = 0;
    in_reset = 1'b0;
    begin_time = 0;
    for (int index = 0; index < change_time[CORE_RESET].size(); index++) begin
      if (change_time[CORE_RESET][index] > at) break;
      if (change_level[CORE_RESET][index] != 0 && !in_reset) begin
        in_reset = 1'b1;
        begin_time = change_time[CORE_RESET][index];
      end else if (change_level[CORE_RESET][index] == 0 && in_reset) begin
        in_reset = 1'b0;
        clear_time = change_time[CORE_RESET][index] + 3 * PCLK_PERIOD;
        if (clear_time < begin_time + 7 * PCLK_PERIOD) clear_time = begin_time + 7 * PCLK_PERIOD;
        verdict = merge_verdict(verdict, at >= clear_time ? 0 : 2);
      end
    end
    if (in_reset) verdict = merge_verdict(verdict, at >= begin_time + 3 * PCLK_PERIOD ? 1 : 2);
    return verdict;
  endfunction

  // End of the last core reset that CORE_RESET must have shown by a given time, or 0
  function automatic time last_reset_end(time at);
    bit in_reset;
    time begin_time;
    time end_time;
    in_reset = 1'b0;
    begin_time = 0;
    end_time = 0;
    for (int index = 0; index < change_time[CORE_RESET].size(); index++) begin
      if (change_time[CORE_RESET][index] > at) break;
      if (change_level[CORE_RESET][index] != 0 && !in_reset) begin
        in_reset = 1'b1;
        begin_time = change_time[CORE_RESET][index];
      end else if (change_level[CORE_RESET][index] == 0 && in_reset) begin
        in_reset = 1'b0;
        if (begin_time + 3 * PCLK_PERIOD <= at) end_time = change_time[CORE_RESET][index];
      end
    end
    return end_time;
  endfunction

  // Compare a STATUS read with the core-side levels
  // The two flops of a synchronizer make a read return the level taken before the pclk edge two cycles
  // ahead of its setup end. One cycle more is allowed, so a level is compared only where it held over both.
  int determinate_reads = 0;
  int expected_stall_reads [2] = '{0, 0};
  int expected_reset_reads = 0;
  int expected_idle_reads [2] = '{0, 0};

  function automatic void compare_levels(logic [31:0] value, time setup_end);
    int reset_level;
    int stall_level;
    int idle_level;
    reset_level = core_reset_expected(setup_end);
    stall_level = level_over(STALL, setup_end - 3 * PCLK_PERIOD, setup_end - 2 * PCLK_PERIOD);
    idle_level = level_over(IDLE, setup_end - 3 * PCLK_PERIOD, setup_end - 2 * PCLK_PERIOD);
    if (reset_level != 2) begin
      check(value[0] === reset_level[0],
            $sformatf("STATUS.CORE_RESET read %b, the core reset rules give %0d", value[0], reset_level));
      if (reset_level == 1) expected_reset_reads++;
    end
    if (stall_level != 2) begin
      check(value[2] === (stall_level[0] && !value[0]),
            $sformatf("STATUS.STALLED read %b with CORE_RESET %b, the core register held at %0d", value[2], value[0],
                      stall_level));
    end
    if (idle_level != 2) begin
      check(value[1] === idle_level[0], $sformatf("STATUS.IDLE read %b, the core register held at %0d", value[1],
                                                   idle_level));
      expected_idle_reads[idle_level]++;
    end
    if (reset_level == 0 && stall_level != 2) begin
      determinate_reads++;
      expected_stall_reads[stall_level]++;
    end
  endfunction

  // Core counters, cleared by the core reset and counting every clk cycle out of it, with their history
  time count_time [$];
  logic [31:0] count_history [$];

  always @(negedge clk) begin
    core_count = rst_taken ? 32'd0 : core_count + 32'd1;
    count_time.push_back($time);
    count_history.push_back(core_count);
    while (count_time.size() > 1 && count_time[1] + HISTORY < $time) begin
      void'(count_time.pop_front());
      void'(count_history.pop_front());
    end
  end

  // Whether a counter held a value at some time in [from, upto]
  function automatic bit counter_held(int which, logic [31:0] value, time from, time upto);
    for (int index = 0; index < count_time.size(); index++) begin
      if (count_time[index] > upto) break;
      if (index + 1 < count_time.size() && count_time[index + 1] <= from) continue;
      if (counter_value(which, count_history[index]) === value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // APB outputs
  // They are set at the edge that ends a setup phase out of reset, and low at every other time and from
  // the moment the APB reset rises.
  logic setup_taken = 1'b0;

  always @(posedge pclk) begin
    setup_taken <= !prst && apb_sel && !apb_enable;
  end

  always @(negedge pclk) begin
    if (started) begin
      if (setup_taken && !prst && apb_ready !== 1'b1) check(1'b0, "apb_ready low in an access phase");
      if (!(setup_taken && !prst) && (apb_ready !== 1'b0 || apb_rdata !== '0 || apb_slverr !== 1'b0)) begin
        check(1'b0, $sformatf("APB outputs not low outside an access phase: ready %b rdata %h slverr %b, prst %b",
                              apb_ready, apb_rdata, apb_slverr, prst));
      end
    end
  end

  // Check the outputs in the APB reset at every clk edge too, and just after it rises
  always @(negedge clk) begin
    if (started && prst === 1'b1 && (apb_ready !== 1'b0 || apb_rdata !== '0 || apb_slverr !== 1'b0))
      check(1'b0, $sformatf("APB outputs not low in the APB reset: ready %b rdata %h slverr %b", apb_ready, apb_rdata,
                            apb_slverr));
  end

  always @(posedge prst) begin
    #1;
    if (started && (apb_ready !== 1'b0 || apb_rdata !== '0 || apb_slverr !== 1'b0))
      check(1'b0, $sformatf("APB outputs not low as the APB reset rises: ready %b rdata %h slverr %b", apb_ready,
                            apb_rdata, apb_slverr));
  end

  // Synchronized STALLED in a core reset
  // The synchronized CORE_RESET and STALLED levels may both be high after a short core reset, which the
  // read gate hides. A core register that keeps its level in reset shows up only in the synchronized
  // STALLED, which must be low once the core reset has held for three pclk cycles.
  always @(negedge pclk) begin
    if (started && !forcing && level_over(CORE_RESET, $time - 3 * PCLK_PERIOD, $time) == 1
        && u_apb.stalled_seen !== 1'b0)
      check(1'b0, "synchronized STALLED high after the core reset held for three pclk cycles");
  end

  // Data of the two handshake crossings
  // A word that crosses under a handshake must have held its value for a whole pclk period at the edge
  // that takes it. The edge is judged at the falling edge after it, so that a change in the same time step
  // counts against it whichever way the simulator orders the two.
  time snapshot_changes [$];
  time error_word_changes [$];
  int  snapshot_copies = 0;
  int  error_takes = 0;
  time snapshot_margin = HISTORY;
  time error_word_margin = HISTORY;
  time error_take_time = 0;

  function automatic void note_change(ref time changes [$]);
    changes.push_back($time);
    while (changes.size() > 1 && changes[1] + HISTORY < $time) void'(changes.pop_front());
  endfunction

  // Time from the last change at or before an edge to the edge, HISTORY where none is known
  function automatic time held_before(ref time changes [$], input time edge_time);
    for (int index = changes.size() - 1; index >= 0; index--)
      if (changes[index] <= edge_time) return edge_time - changes[index];
    return HISTORY;
  endfunction

  always @(u_apb.counter_snapshot) note_change(snapshot_changes);
  always @(u_apb.error_word) note_change(error_word_changes);

  // Count an unknown qualifier as a take, so that it is judged rather than skipped
  always @(posedge pclk) begin : copy_check
    time edge_time;
    time held;
    if (started && u_apb.counter_done !== 1'b0 && u_apb.core_reset_seen !== 1'b1) begin
      edge_time = $time;
      @(negedge pclk);
      held = held_before(snapshot_changes, edge_time);
      snapshot_copies++;
      if (held < snapshot_margin) snapshot_margin = held;
      check(held >= PCLK_PERIOD,
            $sformatf("counter snapshot copied at %0t ps, %0d ps after it changed, less than a pclk period",
                      edge_time, held));
    end
  end

  always @(posedge pclk) begin : take_check
    time edge_time;
    time held;
    if (started && u_apb.error_take !== 1'b0) begin
      edge_time = $time;
      error_take_time = edge_time;
      @(negedge pclk);
      held = held_before(error_word_changes, edge_time);
      error_takes++;
      if (held < error_word_margin) error_word_margin = held;
      check(held >= PCLK_PERIOD,
            $sformatf("error word taken at %0t ps, %0d ps after it changed, less than a pclk period", edge_time,
                      held));
    end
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

  // Read a counter and check it
  // A read without apb_slverr returns a count held since the end of the last core reset that CORE_RESET
  // must have shown, and none older than COUNTER_AGE. The count at the end of that reset is 0.
  int counter_reads = 0;
  int refused_reads = 0;

  task automatic read_counter(input int which, output logic error);
    logic [31:0] value;
    time setup_end;
    time from;
    int reset_level;
    logic [7:0] address;
    address = which == 0 ? ADDR_CU_COUNT : (which == 1 ? ADDR_INVALID_COUNT : ADDR_DEC_COUNT);
    apb_transfer(1'b0, address, '0, value, error, setup_end);
    counter_reads++;
    reset_level = core_reset_expected(setup_end);
    if (reset_level == 1) check(error === 1'b1, $sformatf("counter %h read without apb_slverr in the core reset", address));
    if (reset_level == 0) check(error === 1'b0, $sformatf("counter %h read with apb_slverr out of the core reset", address));
    if (error === 1'b1) begin
      refused_reads++;
      check(value === '0, $sformatf("counter %h read %h with apb_slverr", address, value));
    end else begin
      from = setup_end - COUNTER_AGE;
      if (last_reset_end(setup_end) > from) from = last_reset_end(setup_end);
      check(counter_held(which, value, from, setup_end),
            $sformatf("counter %h read %0d, a count not held between %0t and %0t ps", address, value, from, setup_end));
    end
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
    logic error;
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
    apb_transfer(1'b1, ADDR_DEC_COUNT, 32'h5, value, error, setup_end);
    check(error === 1'b1, "write to DEC_COUNT in the core reset without apb_slverr");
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
  // Back-to-back reads are two pclk cycles apart, so at least one of them must show CORE_RESET. Once it
  // has cleared, a STALLED from before the reset must not come back.
  int short_resets = 0;

  task automatic short_core_reset(input int length, input int offset, input bit keep_result);
    logic [31:0] value;
    time setup_end;
    time begin_time;
    time release_time;
    time settled;
    int late;
    bit shown;
    bit cleared;

    drive_result(1'b1, 1'b0);
    wait_pclk(5);
    read_status(value, setup_end);
    check({value[2], value[0]} === 2'b10, $sformatf("STATUS read %b before a short core reset", value[2:0]));
    late = 0;
    shown = 1'b0;
    cleared = 1'b0;
    begin_time = 0;
    release_time = 0;
    fork
      begin
        repeat (offset + 1) @(negedge clk);
        rst = 1'b1;
        res_valid = keep_result;
        begin_time = $time;
        repeat (length) @(negedge clk);
        rst = 1'b0;
        release_time = $time;
      end
      begin
        for (int index = 0; index < 9; index++) begin
          read_status(value, setup_end);
          if (value[0] === 1'b1) shown = 1'b1;
          if (shown && value[0] === 1'b0) cleared = 1'b1;
          if (cleared && !keep_result) begin
            check(value[2] === 1'b0, $sformatf("STALLED from before a core reset of %0d clk cycles read after CORE_RESET cleared",
                                                length));
          end
          settled = release_time + 3 * PCLK_PERIOD;
          if (settled < begin_time + 7 * PCLK_PERIOD) settled = begin_time + 7 * PCLK_PERIOD;
          if (release_time > 0 && setup_end >= settled + CLK_PERIOD) begin
            late++;
            check({value[2], value[0]} === {keep_result, 1'b0},
                  $sformatf("STATUS read %b after a core reset of %0d clk cycles, expected STALLED %b", value[2:0],
                            length, keep_result));
          end
        end
      end
    join
    check(shown, $sformatf("CORE_RESET not read in a core reset of %0d clk cycles", length));
    check(late >= 2, $sformatf("too few reads after a core reset of %0d clk cycles", length));
    short_resets++;
  endtask

  // Counter reads through a core reset of a few clk cycles
  // The counters first run long enough that every count from before the reset exceeds those after it.
  task automatic counter_reset_trial(input int length, input int phase);
    logic error;
    int refused;
    repeat (600) @(negedge clk);
    #phase;
    refused = 0;
    fork
      begin
        @(negedge clk);
        rst = 1'b1;
        repeat (length) @(negedge clk);
        rst = 1'b0;
      end
      begin
        for (int index = 0; index < 16; index++) begin
          read_counter(index % 3, error);
          if (error === 1'b1) refused++;
        end
      end
    join
    check(refused > 0, $sformatf("no counter read refused around a core reset of %0d clk cycles", length));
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

  // Result port, IDLE and core reset at random, with STATUS and the counters read back to back
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic random_traffic(input int segments);
    logic [31:0] value;
    logic error;
    time setup_end;
    bit done;
    int reads;
    done = 1'b0;
    reads = 0;
    fork
      begin
        for (int segment = 0; segment < segments; segment++) begin
          int unsigned choice;
          choice = next_random();
          @(negedge clk);
          res_valid = choice[0];
          res_ready = choice[1];
          idle = choice[24] || choice[25];
          if (choice[7:4] == 0) begin
            rst = 1'b1;
            repeat (1 + choice[14:8] % 96) @(negedge clk);
            rst = 1'b0;
            res_valid = choice[2];
            res_ready = choice[3];
          end
          repeat (choice[21:16] % 64) @(negedge clk);
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          if (reads % 4 == 3) read_counter(reads % 3, error);
          else read_status(value, setup_end);
          reads++;
        end
      end
    join
    idle = 1'b1;
  endtask

  // IDLE in the first reads after an APB reset, with the engine idle throughout
  // Each read follows its own reset and ends its setup phase 1 to 4 pclk edges after it.
  task automatic idle_after_apb_reset(input int length);
    logic [31:0] value;
    time setup_end;
    logic [31:0] values [4];
    for (int offset = 1; offset <= 4; offset++) begin
      prst = 1'b1;
      wait_pclk(length);
      prst = 1'b0;
      if (offset > 1) wait_pclk(offset - 1);
      read_status(value, setup_end);
      values[offset - 1] = value;
      check(value === 32'h2, $sformatf("STATUS read %h with its setup phase ending %0d pclk edges after an APB reset of %0d cycles, expected 0x2",
                                       value, offset, length));
      wait_pclk(3);
    end
    $display("apb_unit: APB reset of %0d pclk cycles with the engine idle, STATUS read %h, %h, %h, %h 1 to 4 edges after it",
             length, values[0], values[1], values[2], values[3]);
  endtask

  // APB reset rising just after the edge that ends a setup phase
  // The master is outside the block's reset and holds the access phase while the reset lasts. No transfer
  // may complete, and a write must have no effect.
  task automatic reset_in_access(input bit write, input logic [7:0] address, input int length, input string what);
    logic [31:0] value;
    bit completed;
    write_register(ADDR_CTRL, 32'h1);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = 32'h0;
    @(posedge pclk);
    #DRIVE_DELAY;
    apb_enable = 1'b1;
    prst = 1'b1;
    completed = 1'b0;
    value = '0;
    for (int edge_count = 0; edge_count < length; edge_count++) begin
      @(negedge pclk);
      if (apb_ready === 1'b1) completed = 1'b1;
      value |= apb_rdata;
      @(posedge pclk);
      #DRIVE_DELAY;
    end
    prst = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    check(!completed && value === '0,
          $sformatf("%s: the access completed in an APB reset of %0d pclk cycles that rose in its access phase, rdata %h",
                    what, length, value));
    expect_register(ADDR_CTRL, 32'h1, 1'b0, $sformatf("CTRL after %s", what));
    $display("apb_unit: APB reset of %0d pclk cycles rising in the access phase of %s, %s", length, what,
             completed ? "completed" : "not completed");
  endtask

  // Error events
  int error_reads [8] = '{default: 0};

  task automatic pulse_event(input int which);
    @(negedge clk);
    case (which)
      0: plane_frame_error = 1'b1;
      1: source_frame_error = 1'b1;
      default: count_passed_error = 1'b1;
    endcase
    @(negedge clk);
    plane_frame_error = 1'b0;
    source_frame_error = 1'b0;
    count_passed_error = 1'b0;
  endtask

  // An event far from any reset sets its flag within 20 pclk cycles
  // The read's setup phase ends at the first pclk edge that is at least FLAG_LAG after the clk edge that
  // took the event.
  task automatic error_event(input int which, input int phase);
    time taken;
    #phase;
    pulse_event(which);
    taken = $time - CLK_HIGH;
    wait_pclk(1);
    while ($time - DRIVE_DELAY + PCLK_PERIOD < taken + FLAG_LAG) wait_pclk(1);
    expect_register(ADDR_ERROR, 32'd1 << which, 1'b0, $sformatf("ERROR 20 pclk cycles after event %0d", which));
    write_register(ADDR_ERROR, 32'h7);
  endtask

  // PLANE_FRAME, a core reset of a few cycles, then COUNT_PASSED
  // COUNT_PASSED comes after the reset and must be set. PLANE_FRAME may be lost only where it came in the
  // last 20 pclk cycles before the reset.
  task automatic error_trial(input int gap, input int length, input int delay, input int phase);
    logic [31:0] value;
    logic error;
    time setup_end;
    #phase;
    pulse_event(0);
    repeat (gap) @(negedge clk);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
    repeat (delay) @(negedge clk);
    count_passed_error = 1'b1;
    @(negedge clk);
    count_passed_error = 1'b0;
    wait_pclk(30);
    apb_transfer(1'b0, ADDR_ERROR, '0, value, error, setup_end);
    error_reads[value[2:0]]++;
    if (gap * CLK_PERIOD > FLAG_LAG) begin
      check(value === 32'h5 && error === 1'b0,
            $sformatf("ERROR read %h after a core reset of %0d clk cycles %0d cycles after PLANE_FRAME and COUNT_PASSED %0d cycles after the reset, expected 0x5",
                      value, length, gap, delay));
    end else begin
      check((value === 32'h4 || value === 32'h5) && error === 1'b0,
            $sformatf("ERROR read %h after a core reset of %0d clk cycles %0d cycles after PLANE_FRAME and COUNT_PASSED %0d cycles after the reset, expected 0x4 or 0x5",
                      value, length, gap, delay));
    end
    write_register(ADDR_ERROR, 32'h7);
    expect_register(ADDR_ERROR, 32'h0, 1'b0, "ERROR after the clear");
  endtask

  // Write held through an APB reset and past its end
  // The master is outside the block's reset and never sees apb_ready, so it holds the whole access phase.
  // With no edge that ends its access phase the write must have no effect. For ERROR an event follows the
  // reset, and its flag must survive the held write of ones.
  localparam int HELD_CYCLES = 6;

  int held_writes = 0;

  task automatic hold_cycle(inout bit completed);
    @(negedge pclk);
    if (apb_ready === 1'b1) completed = 1'b1;
    wait_pclk(1);
  endtask

  task automatic held_write(input logic [7:0] address, input bit early, input int length, input int which);
    logic [31:0] expected;
    logic [31:0] value;
    logic error;
    time reset_end;
    time held_until;
    bit completed;
    string what;

    expected = address == ADDR_CTRL ? 32'h1 : 32'd1 << which;
    what = $sformatf("write of %s to %s held through an APB reset of %0d pclk cycles rising %s",
                     address == ADDR_CTRL ? "0" : "ones", address == ADDR_CTRL ? "CTRL" : "ERROR", length,
                     early ? "with its setup phase" : "in its access phase");
    write_register(address, address == ADDR_CTRL ? 32'h0 : 32'h7);

    // Start the setup phase, with the reset rising along with it or just after the edge that ends it
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = address;
    apb_wdata = address == ADDR_CTRL ? 32'h0 : 32'hFFFF_FFFF;
    if (early) prst = 1'b1;
    completed = 1'b0;
    wait_pclk(1);
    apb_enable = 1'b1;
    prst = 1'b1;

    // Hold the access through the reset, then past its end with an event for ERROR
    for (int edge_count = early; edge_count < length; edge_count++) hold_cycle(completed);
    prst = 1'b0;
    reset_end = $time;
    fork
      if (address == ADDR_ERROR) pulse_event(which);
      for (int cycle = 0; cycle < HELD_CYCLES; cycle++) hold_cycle(completed);
    join
    held_until = $time - DRIVE_DELAY;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;

    // Read the register back
    check(!completed, $sformatf("%s: apb_ready rose", what));
    if (address == ADDR_ERROR)
      check(error_take_time > reset_end && error_take_time < held_until,
            $sformatf("%s: the flag of event %0d was not taken while the write was held", what, which));
    read_register(address, value, error);
    check(value === expected && error === 1'b0,
          $sformatf("%s: read %h with apb_slverr %b, expected %h", what, value, error, expected));
    if (address == ADDR_ERROR) write_register(ADDR_ERROR, 32'h7);
    held_writes++;
    $display("apb_unit: %s, and %0d cycles after it, read %h", what, HELD_CYCLES, value);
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
    logic error;
    time setup_end;
    int reads_before;
    int section;

    // Start both domains in reset
    // Take another start for the random choices from +seed
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state | 1;
    $display("apb_unit: clk %0d ps, pclk %0d ps, random start %h", CLK_PERIOD, PCLK_PERIOD, random_state);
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
    read_counter(0, error);
    check(error === 1'b0, "CU_COUNT read with apb_slverr after the core reset");
    result_step(1'b1, 1'b0, 1'b0, 1'b1, 6, 0, "result waiting after the core reset");
    long_core_reset(1'b1);
    wait_pclk(2);

    section = failures;
    for (int length = 1; length <= 13; length += 3) begin
      for (int offset = 0; offset <= 10; offset += 5) begin
        short_core_reset(length, offset, 1'b0);
        short_core_reset(length, offset, 1'b1);
      end
    end
    $display("apb_unit: %0d short core resets of 1 to 13 clk cycles with a result waiting%s", short_resets,
             failed_since(section));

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

    // IDLE right after an APB reset
    wait_pclk(300);
    section = failures;
    for (int length = 3; length <= 6; length++) idle_after_apb_reset(length);
    $display("apb_unit: IDLE after APB resets of 3 to 6 pclk cycles%s", failed_since(section));

    // APB reset rising in an access phase
    section = failures;
    reset_in_access(1'b1, ADDR_CTRL, 3, "a write of 0 to CTRL");
    reset_in_access(1'b0, ADDR_REVISION, 3, "a read of REVISION");
    reset_in_access(1'b1, ADDR_CTRL, 6, "a write of 0 to CTRL");
    reset_in_access(1'b0, ADDR_REVISION, 6, "a read of REVISION");
    reset_in_access(1'b0, ADDR_STATUS, 4, "a read of STATUS");
    reset_in_access(1'b0, ADDR_CU_COUNT, 4, "a read of CU_COUNT");
    $display("apb_unit: APB resets rising in an access phase%s", failed_since(section));

    // Writes held through an APB reset
    section = failures;
    for (int length = 1; length <= 4; length++) begin
      for (int early = 0; early < 2; early++) begin
        held_write(ADDR_CTRL, early, length, 0);
        held_write(ADDR_ERROR, early, length, (2 * length + early) % 3);
      end
    end
    $display("apb_unit: %0d writes held through APB resets of 1 to 4 pclk cycles%s", held_writes,
             failed_since(section));

    // Error events, alone and around short core resets
    section = failures;
    for (int which = 0; which < 3; which++) error_event(which, next_random() % PCLK_PERIOD);
    for (int trial = 0; trial < ERROR_TRIALS; trial++)
      error_trial(next_random() % 36, 1 + next_random() % 11, next_random() % 6, next_random() % PCLK_PERIOD);
    $display("apb_unit: %0d error trials around core resets of 1 to 11 clk cycles, ERROR read 0x4 %0d times and 0x5 %0d times%s",
             ERROR_TRIALS, error_reads[4], error_reads[5], failed_since(section));
    section = failures;
    for (int trial = 0; trial < 20; trial++)
      error_trial(225 + next_random() % 40, 1 + next_random() % 11, next_random() % 6, next_random() % PCLK_PERIOD);
    $display("apb_unit: 20 error trials with PLANE_FRAME more than 20 pclk cycles before the core reset%s",
             failed_since(section));

    // Counter reads around short core resets
    reads_before = refused_reads;
    section = failures;
    for (int length = 1; length <= 11; length++) begin
      counter_reset_trial(length, next_random() % PCLK_PERIOD);
      counter_reset_trial(length, next_random() % PCLK_PERIOD);
    end
    $display("apb_unit: 22 core resets of 1 to 11 clk cycles with counter reads through them, %0d of %0d reads refused%s",
             refused_reads - reads_before, 22 * 16, failed_since(section));

    // Random traffic
    reads_before = status_reads;
    section = failures;
    random_traffic(600);
    wait_pclk(2);
    check(expected_stall_reads[0] > 20 && expected_stall_reads[1] > 20 && expected_reset_reads > 20,
          "too few reads compared with a held level");
    check(expected_idle_reads[0] > 20 && expected_idle_reads[1] > 20, "too few reads compared with a held IDLE");
    $display("apb_unit: random traffic, %0d STATUS reads%s", status_reads - reads_before, failed_since(section));

    expect_register(ADDR_REVISION, REVISION_VALUE, 1'b0, "REVISION at the end");
    $display("apb_unit: %0d STATUS reads, %0d out of reset with a held level (%0d STALLED 0, %0d STALLED 1), %0d in a held core reset, IDLE compared in %0d",
             status_reads, determinate_reads, expected_stall_reads[0], expected_stall_reads[1], expected_reset_reads,
             expected_idle_reads[0] + expected_idle_reads[1]);
    $display("apb_unit: %0d counter reads, %0d refused", counter_reads, refused_reads);
    check(snapshot_copies > 100 && error_takes > 100, "too few counter copies or error takes judged for stable data");
    $display("apb_unit: %0d counter copies and %0d error takes judged, data held at least %0d ps and %0d ps before them",
             snapshot_copies, error_takes, snapshot_margin, error_word_margin);

    if (failures == 0) begin
      $display("apb_unit: PASS, %0d checks", checks);
    end else begin
      $display("apb_unit: FAIL, %0d of %0d checks failed, first: %s", failures, checks, first_failure);
      $fatal(1);
    end
    $finish;
  end

endmodule
