// Caserta-UMVE testbench

`timescale 1ns/1ps

module umve_tb;

  // Search latency of a resident CU at the ports, per shape, or 0 to check only the bounds
  localparam int LATENCY_16X16 = 275;
  localparam int LATENCY_16X8 = 147;
  localparam int LATENCY_8X16 = 275;
  localparam int LATENCY_8X8 = 147;

  localparam int CU_CYCLES_LIMIT = 560;
  localparam int SEARCH_CYCLES_LIMIT = 300;

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.7;
  localparam real COUNTER_AGE = 21 * PCLK_PERIOD;
  localparam real SYNC_LAG = 4 * PCLK_PERIOD;
  localparam real FLAG_LAG = 10 * PCLK_PERIOD;
  localparam int STALL_LIMIT = 30000;

  localparam int MAX_CU = 128;
  localparam int MAX_DEC = 1024;
  localparam int MAX_SEGMENTS = 4;
  localparam int MAX_EVENTS = 64;

  localparam int CONSTANT = 1;
  localparam int COPY = 2;
  localparam int FLAT = 3;
  localparam int BENT = 4;
  localparam logic [15:0] BENT_PATTERN = 16'h6CA0;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h08;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_INVALID_COUNT = 8'h10;
  localparam logic [7:0] ADDR_DEC_COUNT = 8'h14;
  localparam logic [7:0] ADDR_REVISION = 8'h18;
  localparam logic [31:0] REVISION = 32'h0000_0102;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic preset_n = 1'b0;
  logic plane_valid = 1'b0;
  logic plane_ready;
  logic [239:0] plane_data = '0;
  logic plane_last = 1'b0;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [59:0] src_data = '0;
  logic src_last = 1'b0;
  logic cu_valid = 1'b0;
  logic cu_ready;
  logic [127:0] cu_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic dec_valid = 1'b0;
  logic dec_ready;
  logic [39:0] dec_data = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [7:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  umve dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .plane_valid(plane_valid),
    .plane_ready(plane_ready),
    .plane_data(plane_data),
    .plane_last(plane_last),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .src_last(src_last),
    .cu_valid(cu_valid),
    .cu_ready(cu_ready),
    .cu_data(cu_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "shapes";
  string case_folder = "tests/cases";
  real period_ns = 1.0;
  int unsigned seed = 1;
  int errors = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Failure report
  task automatic fail(input string message);
    errors++;
    $display("[%0t] BENCH FAIL %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many mismatches");
      $finish;
    end
  endtask

  // Deterministic random numbers
  int unsigned random_state = 32'h1234_5678;
  int unsigned apb_random_state = 32'h8765_4321;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random(random_state) % 100) < percent;
  endfunction

  // Sample patterns, identical to the case generator
  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA77 + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int plane_sample(int kind, int unsigned seed_value, int phase, int column, int row);
    int unsigned key;
    if (kind == BENT) return BENT_PATTERN[4 * (row & 3) + (column & 3)] ? 1023 : 0;
    if (kind == CONSTANT) key = phase << 10;
    else if (kind == FLAT) key = (row << 5) | column;
    else key = (phase << 10) | (row << 5) | column;
    return int'(mix(seed_value, key) & 32'h3FF);
  endfunction

  // Case tables
  logic [127:0] cu_descriptor [MAX_CU];
  int cu_kind [MAX_CU];
  int unsigned cu_seed [MAX_CU];
  int cu_target_phase [MAX_CU];
  int cu_target_x [MAX_CU];
  int cu_target_y [MAX_CU];
  int cu_plane_transfers [MAX_CU];
  int cu_source_words [MAX_CU];
  logic [63:0] cu_expect [MAX_CU];
  int cu_invalid [MAX_CU];
  int cu_counted [MAX_CU];
  int cu_errors [MAX_CU];
  int cu_gate_decisions [MAX_CU];
  int cu_gate_results [MAX_CU];
  int cu_load_gate [MAX_CU];
  bit cu_isolate [MAX_CU];
  int cu_gate_loads [MAX_CU];
  logic [39:0] dec_word [MAX_DEC];
  int dec_gate_descriptors [MAX_DEC];
  int dec_gate_results [MAX_DEC];
  int dec_delay [MAX_DEC];
  int segment_first_cu [MAX_SEGMENTS];
  int segment_cu_count [MAX_SEGMENTS];
  int segment_first_dec [MAX_SEGMENTS];
  int segment_dec_count [MAX_SEGMENTS];
  int segments = 0;
  int total_cus = 0;
  int total_decs = 0;
  int percent_plane = 100;
  int percent_source = 100;
  int percent_descriptor = 100;
  int percent_decision = 100;
  int percent_result = 100;

  task automatic load_cases(input string path);
    int file;
    int count;
    string line;
    string word;
    logic [127:0] descriptor;
    logic [63:0] expect_word;
    logic [39:0] decision;
    int values [16];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      count = $sscanf(line, "%s", word);
      if (word == "timing") begin
        count = $sscanf(line, "%s %d %d %d %d %d", word, percent_plane, percent_source,
                        percent_descriptor, percent_decision, percent_result);
      end else if (word == "segment") begin
        segment_first_cu[segments] = total_cus;
        segment_first_dec[segments] = total_decs;
        segment_cu_count[segments] = 0;
        segment_dec_count[segments] = 0;
        segments++;
      end else if (word == "cu") begin
        count = $sscanf(line, "%s %h %d %h %d %d %d %d %d %h %d %d %d %d %d %d %d %d", word, descriptor,
                        values[0], values[1], values[2], values[3], values[4], values[5], values[6],
                        expect_word, values[7], values[8], values[9], values[10], values[11], values[12],
                        values[13], values[14]);
        if (count != 18) begin
          $display("BENCH FAIL: bad case line: %s", line);
          $finish;
        end
        cu_descriptor[total_cus] = descriptor;
        cu_kind[total_cus] = values[0];
        cu_seed[total_cus] = values[1];
        cu_target_phase[total_cus] = values[2];
        cu_target_x[total_cus] = values[3];
        cu_target_y[total_cus] = values[4];
        cu_plane_transfers[total_cus] = values[5];
        cu_source_words[total_cus] = values[6];
        cu_expect[total_cus] = expect_word;
        cu_invalid[total_cus] = values[7];
        cu_counted[total_cus] = values[8];
        cu_errors[total_cus] = values[9];
        cu_gate_decisions[total_cus] = values[10];
        cu_gate_results[total_cus] = values[11];
        cu_load_gate[total_cus] = values[12];
        cu_isolate[total_cus] = values[13] != 0;
        cu_gate_loads[total_cus] = values[14];
        total_cus++;
        segment_cu_count[segments - 1]++;
      end else if (word == "dec") begin
        count = $sscanf(line, "%s %h %d %d %d", word, decision, values[0], values[1], values[2]);
        dec_word[total_decs] = decision;
        dec_gate_descriptors[total_decs] = values[0];
        dec_gate_results[total_decs] = values[1];
        dec_delay[total_decs] = values[2];
        total_decs++;
        segment_dec_count[segments - 1]++;
      end
    end
    $fclose(file);
    $display("[%0t] %s: %0d segments, %0d CUs, %0d decisions", $realtime, path, segments,
             total_cus, total_decs);
  endtask

  // Stream state of the current segment, indexed from the segment start
  int segment = 0;
  bit stream_on = 1'b0;
  int cu_base = 0;
  int dec_base = 0;
  int cu_total = 0;
  int dec_total = 0;
  int cycle = 0;

  int descriptors_accepted = 0;
  int decisions_accepted = 0;
  int results_received = 0;
  int plane_loads = 0;
  int plane_transfer = 0;
  int source_loads = 0;
  int source_word = 0;
  int bases_read = 0;
  int applied = 0;
  int last_progress = 0;

  real descriptor_time [MAX_CU];
  int descriptor_cycle [MAX_CU];
  real result_seen_time [MAX_CU];
  real result_time [MAX_CU];
  int result_cycle [MAX_CU];
  real decision_time [MAX_DEC];
  bit result_seen = 1'b0;
  int latency [MAX_CU];

  // Result port behaviour: 0 random, 1 held low, 2 always ready
  int result_mode = 0;

  // Source words offered in every other cycle. A copy that overlaps such a load waits once at every
  // word, which is the only time that a source word's clock gate sees the copy pointer without a write.
  bit source_alternate = 1'b0;

  // Stream holds for directed scenarios. Plane loads and descriptors from these CUs on wait,
  // decisions from decision_hold on wait, and the source stream stops before word
  // source_hold_word of load source_hold.
  int plane_hold = MAX_CU;
  int descriptor_hold = MAX_CU;
  int decision_hold = MAX_DEC;
  int source_hold = MAX_CU;
  int source_hold_word = 0;

  // Error flag events
  int event_count = 0;
  int event_flag [MAX_EVENTS];
  real event_possible [MAX_EVENTS];
  real event_sure [MAX_EVENTS];
  int cu_event [MAX_CU][3];
  real flag_clear_time [3] = '{0.0, 0.0, 0.0};

  // Reset tracking
  int core_high_edges = 100;
  bit core_down = 1'b1;
  bit core_live = 1'b0;
  real core_fall_time = 0.0;
  real core_rise_time = -1.0;
  real core_previous_rise = -1.0e30;
  bit switch_on_reset = 1'b0;
  bit repeat_on_reset = 1'b0;
  bit core_reset_acts = 1'b0;
  real epoch_time = 0.0;
  bit check_reset_outputs = 1'b0;

  function automatic int shape_width(int unit);
    return cu_descriptor[cu_base + unit][0] ? 16 : 8;
  endfunction

  function automatic int shape_height(int unit);
    return cu_descriptor[cu_base + unit][1] ? 16 : 8;
  endfunction

  function automatic logic [239:0] plane_row(int unit, int transfer);
    logic [239:0] row;
    int entry;
    entry = cu_base + unit;
    for (int column = 0; column < 24; column++)
      row[10 * column +: 10] = 10'(plane_sample(cu_kind[entry], cu_seed[entry], transfer >> 5, column,
                                                transfer & 31));
    return row;
  endfunction

  function automatic logic [59:0] source_row(int unit, int word);
    logic [59:0] row;
    int entry;
    int index;
    int width;
    int value;
    entry = cu_base + unit;
    width = shape_width(unit);
    for (int sample = 0; sample < 6; sample++) begin
      index = 6 * word + sample;
      if (index >= width * shape_height(unit)) value = int'(mix(cu_seed[entry], 32'h10000 | index) & 32'h3FF);
      else if (cu_kind[entry] == CONSTANT) value = int'(mix(cu_seed[entry], 32'h10000) & 32'h3FF);
      else if (cu_kind[entry] == COPY) begin
        value = plane_sample(COPY, cu_seed[entry], cu_target_phase[entry],
                             cu_target_x[entry] + index % width, cu_target_y[entry] + index / width);
        value = value + int'(mix(cu_seed[entry], 32'h20000 | index) & 32'h3);
        if (value > 1023) value = 1023;
      end else if (cu_kind[entry] == BENT) begin
        value = 1023 - plane_sample(BENT, cu_seed[entry], cu_target_phase[entry],
                                    cu_target_x[entry] + index % width, cu_target_y[entry] + index / width);
      end else value = int'(mix(cu_seed[entry], 32'h10000 | index) & 32'h3FF);
      row[10 * sample +: 10] = 10'(value);
    end
    return row;
  endfunction

  function automatic int descriptor_count(int unit);
    return int'(cu_descriptor[cu_base + unit][15:8]);
  endfunction

  function automatic string shape_name(int unit);
    return $sformatf("%0dx%0d", shape_width(unit), shape_height(unit));
  endfunction

  function automatic bit segment_finished();
    return results_received == cu_total && decisions_accepted == dec_total;
  endfunction

  // Open a flag event for a CU once it becomes possible
  task automatic open_event(int unit, int flag);
    if (cu_event[unit][flag] >= 0) return;
    event_flag[event_count] = flag;
    event_possible[event_count] = $realtime;
    event_sure[event_count] = 1.0e30;
    cu_event[unit][flag] = event_count;
    event_count++;
  endtask

  task automatic start_segment(int number);
    segment = number;
    cu_base = segment_first_cu[number];
    dec_base = segment_first_dec[number];
    cu_total = segment_cu_count[number];
    dec_total = segment_dec_count[number];
    descriptors_accepted = 0;
    decisions_accepted = 0;
    results_received = 0;
    plane_loads = 0;
    plane_transfer = 0;
    source_loads = 0;
    source_word = 0;
    bases_read = 0;
    applied = 0;
    result_seen = 1'b0;
    for (int unit = 0; unit < MAX_CU; unit++) begin
      descriptor_time[unit] = 1.0e30;
      result_seen_time[unit] = 1.0e30;
      result_time[unit] = 1.0e30;
      latency[unit] = -1;
      for (int flag = 0; flag < 3; flag++) cu_event[unit][flag] = -1;
    end
    stream_on = 1'b1;
    $display("[%0t] segment %0d: %0d CUs, %0d decisions", $realtime, number, cu_total, dec_total);
  endtask

  // Counts of core events up to a time, for the counter bounds
  function automatic int results_by(real limit);
    int count = 0;
    for (int unit = 0; unit < results_received; unit++)
      if (result_time[unit] <= limit) count++;
    return count;
  endfunction

  function automatic int invalid_results_by(real limit);
    int count = 0;
    for (int unit = 0; unit < results_received; unit++)
      if (result_time[unit] <= limit) count += cu_counted[cu_base + unit];
    return count;
  endfunction

  function automatic int invalid_descriptors_by(real limit);
    int count = 0;
    for (int unit = 0; unit < descriptors_accepted; unit++)
      if (descriptor_time[unit] <= limit) count += cu_counted[cu_base + unit];
    return count;
  endfunction

  function automatic int decisions_by(real limit);
    int count = 0;
    for (int number = 0; number < decisions_accepted; number++)
      if (decision_time[number] <= limit) count++;
    return count;
  endfunction

  // Memory enables and clock gate openings.
  // A window of counts starts at the edge where a core reset has surely acted, since the engine's
  // state before it is unknown. Every count must lie between what the window's finished traffic
  // needs and what all of its accepted traffic allows, and the two meet once the engine is quiet.
  localparam int CANDIDATES = 65;
  localparam int ROWS_STORED = 512;
  localparam int STORED_WORDS = 64;
  localparam int BANKS = umve_sim_counts::PLANE_BANKS;
  localparam int WORDS = umve_sim_counts::SOURCE_WORDS;

  bit window_open = 1'b0;
  bit window_cut = 1'b0;
  bit window_failed = 1'b0;
  bit counts_missing = 1'b0;
  int copies_printed = 0;
  bit rst_n_one_edge_ago = 1'b1;
  bit rst_n_two_edges_ago = 1'b1;
  bit rst_n_three_edges_ago = 1'b1;
  bit source_store_pending = 1'b0;

  // Traffic of the window
  int groups_committed = 0;
  int groups_consumed = 0;
  int reads_possible = 0;
  int reads_done = 0;
  int copies_possible = 0;
  int copies_done = 0;
  int source_stores = 0;
  int reset_openings = 0;

  // Counts at the start of the window
  longint start_plane_enabled [BANKS];
  longint start_plane_written [BANKS];
  longint start_source_enabled = 0;
  longint start_source_written = 0;
  longint start_word_opened [WORDS];
  longint start_other_opened = 0;

  function automatic int costed_reads(int unit);
    return (CANDIDATES - cu_invalid[cu_base + unit]) * shape_height(unit) / 4;
  endfunction

  function automatic int load_groups(int unit);
    int rows;
    rows = cu_plane_transfers[cu_base + unit];
    if (rows > ROWS_STORED) rows = ROWS_STORED;
    return (rows + 3) / 4;
  endfunction

  function automatic string span(longint low, longint high);
    if (low == high) return $sformatf("%0d", low);
    return $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic longint bank_enabled(int bank);
    return umve_sim_counts::plane_enabled[bank] - start_plane_enabled[bank];
  endfunction

  function automatic longint bank_written(int bank);
    return umve_sim_counts::plane_written[bank] - start_plane_written[bank];
  endfunction

  function automatic longint word_opened(int word);
    return umve_sim_counts::word_gate_opened[word] - start_word_opened[word];
  endfunction

  // List every count that lies outside its bounds
  function automatic string enable_problems();
    string text;
    longint enabled;
    longint written;
    longint low;
    longint high;
    text = "";
    for (int bank = 0; bank < BANKS; bank++) begin
      enabled = bank_enabled(bank);
      written = bank_written(bank);
      if (written < groups_consumed || written > groups_committed)
        text = {text, $sformatf("; plane bank %0d written in %0d cycles, expected %s group writes", bank,
                                written, span(groups_consumed, groups_committed))};
      if (enabled - written < reads_done || enabled - written > reads_possible)
        text = {text, $sformatf("; plane bank %0d enabled in %0d cycles without a write, expected %s read cycles of costed candidates",
                                bank, enabled - written, span(reads_done, reads_possible))};
      if (bank > 0 && (enabled != bank_enabled(0) || written != bank_written(0)))
        text = {text, $sformatf("; plane bank %0d enabled in %0d cycles with %0d writes, bank 0 in %0d with %0d", bank,
                                enabled, written, bank_enabled(0), bank_written(0))};
    end

    written = umve_sim_counts::source_written - start_source_written;
    enabled = umve_sim_counts::source_enabled - start_source_enabled;
    if (written < source_stores - int'(source_store_pending) || written > source_stores)
      text = {text, $sformatf("; source buffer written in %0d cycles, expected %s port writes", written,
                              span(source_stores - int'(source_store_pending), source_stores))};
    if (enabled - written < WORDS * copies_done || enabled - written > WORDS * copies_possible)
      text = {text, $sformatf("; source buffer enabled in %0d cycles without a write, expected %s copy reads",
                              enabled - written, span(WORDS * copies_done, WORDS * copies_possible))};

    low = reset_openings + copies_done;
    high = reset_openings + copies_possible;
    for (int word = 0; word < WORDS; word++)
      if (word_opened(word) < low || word_opened(word) > high)
        text = {text, $sformatf("; source word %0d clock gate opened in %0d cycles, expected %s (%0d in reset, %s copies)",
                                word, word_opened(word), span(low, high), reset_openings,
                                span(copies_done, copies_possible))};
    if (text.len() > 2) text = text.substr(2, text.len() - 1);
    return text;
  endfunction

  task automatic print_enables(string where);
    longint low_bank;
    longint high_bank;
    longint low_word;
    longint high_word;
    low_bank = bank_enabled(0);
    high_bank = low_bank;
    for (int bank = 1; bank < BANKS; bank++) begin
      if (bank_enabled(bank) < low_bank) low_bank = bank_enabled(bank);
      if (bank_enabled(bank) > high_bank) high_bank = bank_enabled(bank);
    end
    low_word = word_opened(0);
    high_word = low_word;
    for (int word = 1; word < WORDS; word++) begin
      if (word_opened(word) < low_word) low_word = word_opened(word);
      if (word_opened(word) > high_word) high_word = word_opened(word);
    end
    $display("[%0t] enables %s: plane banks %s cycles with %0d writes (expected %s and %s), source buffer %0d cycles with %0d writes (expected %s and %s), source word gates %s openings (expected %s), other gates %0d openings",
             $realtime, where, span(low_bank, high_bank), bank_written(0),
             span(groups_consumed + reads_done, groups_committed + reads_possible), span(groups_consumed, groups_committed),
             umve_sim_counts::source_enabled - start_source_enabled, umve_sim_counts::source_written - start_source_written,
             span(source_stores - int'(source_store_pending) + WORDS * copies_done, source_stores + WORDS * copies_possible),
             span(source_stores - int'(source_store_pending), source_stores), span(low_word, high_word),
             span(reset_openings + copies_done, reset_openings + copies_possible),
             umve_sim_counts::other_gate_opened - start_other_opened);
  endtask

  // Check the counts, and with the engine quiet also that no traffic is left open
  task automatic check_enables(string where, bit quiet);
    string problems;
    if (!window_open || counts_missing) return;
    print_enables(where);
    problems = enable_problems();
    if (problems != "") fail({"enables ", where, ": ", problems});
    if (quiet && (groups_consumed != groups_committed || reads_done != reads_possible || copies_done != copies_possible))
      fail($sformatf("enables %s: traffic still open, %s group writes, %s read cycles, %s copies", where,
                     span(groups_consumed, groups_committed), span(reads_done, reads_possible),
                     span(copies_done, copies_possible)));
  endtask

  // Every bank, the source buffer and every source word's gate must have one counting model
  task automatic check_instances();
    string text;
    int banks_found;
    int words_wrong;
    text = "";
    banks_found = 0;
    for (int bank = 0; bank < BANKS; bank++)
      if (umve_sim_counts::plane_banks_seen[bank] != 1)
        text = {text, $sformatf(", %0d models for plane bank %0d", umve_sim_counts::plane_banks_seen[bank], bank)};
      else banks_found++;
    if (umve_sim_counts::plane_banks_unnamed != 0)
      text = {text, $sformatf(", %0d plane bank models without a bank number in their path",
                              umve_sim_counts::plane_banks_unnamed)};
    if (umve_sim_counts::source_memories_seen != 1)
      text = {text, $sformatf(", %0d source buffer models", umve_sim_counts::source_memories_seen)};
    words_wrong = 0;
    for (int word = 0; word < WORDS; word++)
      if (umve_sim_counts::word_gates_seen[word] != 1) words_wrong++;
    if (words_wrong != 0)
      text = {text, $sformatf(", %0d of %0d source word clock gates not simulated by exactly one counting clock gate model",
                              words_wrong, WORDS)};
    $display("[%0t] counting models: %0d plane banks, %0d source buffer, %0d source word gates, %0d other gates",
             $realtime, banks_found,
             umve_sim_counts::source_memories_seen, WORDS - words_wrong, umve_sim_counts::other_gates_seen);
    if (text != "") begin
      counts_missing = 1'b1;
      fail({"enable counts cannot be checked", text});
    end
  endtask

  task automatic start_window();
    for (int bank = 0; bank < BANKS; bank++) begin
      start_plane_enabled[bank] = umve_sim_counts::plane_enabled[bank];
      start_plane_written[bank] = umve_sim_counts::plane_written[bank];
    end
    start_source_enabled = umve_sim_counts::source_enabled;
    start_source_written = umve_sim_counts::source_written;
    for (int word = 0; word < WORDS; word++) start_word_opened[word] = umve_sim_counts::word_gate_opened[word];
    start_other_opened = umve_sim_counts::other_gate_opened;
    groups_committed = 0;
    groups_consumed = 0;
    reads_possible = 0;
    reads_done = 0;
    copies_possible = 0;
    copies_done = 0;
    copies_printed = 0;
    source_stores = 0;
    reset_openings = 0;
    window_open = 1'b1;
    window_failed = 1'b0;
  endtask

  // Cut the window at each core reset and check the bounds between edges
  always @(negedge clk) begin
    string problems;
    if (window_cut) begin
      window_cut = 1'b0;
      if (window_open) check_enables("at the core reset", 1'b0);
      else check_instances();
      start_window();
    end else if (window_open && !counts_missing) begin
      if (!window_failed) begin
        problems = enable_problems();
        if (problems != "") begin
          window_failed = 1'b1;
          fail({"enables: ", problems});
        end
      end
      if (copies_done >= copies_printed + 16) begin
        copies_printed = copies_done;
        print_enables($sformatf("after %0d results", copies_done));
      end
    end
  end

  // Core domain: stream drivers and port checks
  logic [63:0] held_data;
  bit held = 1'b0;
  bit decision_blocked = 1'b0;
  bit decision_low_due = 1'b0;
  int decision_high_due = 0;
  int reads_now;
  int isolate_quiet = 0;
  bit plane_fire;
  bit source_fire;
  bit descriptor_fire;
  bit decision_fire;
  bit result_fire;
  bit block_next;
  int distance;
  int load_half_owner;

  always @(posedge clk) begin
    cycle++;

    // count the edges where the synchronized core reset holds every clock gate open,
    // and find the first of them, where even a reset of one cycle acts
    core_reset_acts = !rst_n_two_edges_ago && rst_n_three_edges_ago;
    if (!rst_n_two_edges_ago) reset_openings++;
    rst_n_three_edges_ago = rst_n_two_edges_ago;
    rst_n_two_edges_ago = rst_n_one_edge_ago;
    rst_n_one_edge_ago = rst_n;
    source_store_pending = 1'b0;

    plane_fire = plane_valid && plane_ready;
    source_fire = src_valid && src_ready;
    descriptor_fire = cu_valid && cu_ready;
    decision_fire = dec_valid && dec_ready;
    result_fire = res_valid && res_ready;

    // Take no handshake as a transfer before the core reset has acted. The outputs are unknown until
    // then, and the streams must not depend on the engine's start state.
    if (core_down) begin
      plane_fire = 1'b0;
      source_fire = 1'b0;
      descriptor_fire = 1'b0;
      decision_fire = 1'b0;
      result_fire = 1'b0;
    end

    // track the core reset from the pre-edge rst_n
    if (!rst_n) core_high_edges = 0;
    else if (core_high_edges < 1000000) core_high_edges++;
    if (core_reset_acts) begin
      core_down = 1'b1;
      check_reset_outputs = 1'b1;
    end

    // outputs low and no transfer while the core is in reset
    if (core_down && check_reset_outputs) begin
      if (plane_ready || src_ready || cu_ready || res_valid || dec_ready || res_data != '0)
        fail($sformatf("core outputs not low in reset: plane_ready %b src_ready %b cu_ready %b res_valid %b dec_ready %b res_data %h",
                       plane_ready, src_ready, cu_ready, res_valid, dec_ready, res_data));
    end

    // result stability while held
    if (core_live && held) begin
      if (!res_valid) fail("res_valid fell without a transfer");
      else if (res_data != held_data)
        fail($sformatf("res_data changed while held: %h then %h", held_data, res_data));
    end
    held = res_valid && !res_ready;
    held_data = res_data;

    // no decision in the cycle after a descriptor's count is reached, dec_ready back in the next
    if (core_live && decision_fire && decision_blocked)
      fail($sformatf("decision %0d accepted in the cycle after CU %0d reached its count",
                     decisions_accepted, bases_read - 1));
    if (core_live && decision_low_due && dec_ready)
      fail($sformatf("dec_ready high in the cycle after CU %0d reached its count", bases_read - 1));
    if (core_live && core_high_edges > 8 && cycle >= decision_high_due && !dec_ready)
      fail($sformatf("dec_ready low with no descriptor at its count (CU %0d next)", bases_read));

    // plane port stays ready while a buffer half is free
    if (core_live && core_high_edges > 6 && stream_on) begin
      load_half_owner = plane_loads - 2;
      if (plane_loads < cu_total && (load_half_owner < 0 ||
          (load_half_owner < results_received + 1 && result_seen_time[load_half_owner] < $realtime - 3.5 * period_ns)))
        if (!plane_ready)
          fail($sformatf("plane_ready low during load %0d although the search of CU %0d has ended",
                         plane_loads, load_half_owner));
    end

    if (!core_down && stream_on) begin
      // plane load
      if (plane_fire) begin
        if (plane_transfer == 511 && !plane_last && cu_errors[cu_base + plane_loads][0])
          open_event(plane_loads, 0);
        if (plane_transfer < ROWS_STORED && (plane_transfer % 4 == 3 || plane_last)) groups_committed++;
        plane_transfer++;
        if (plane_last) begin
          if (cu_plane_transfers[cu_base + plane_loads] < 512) open_event(plane_loads, 0);
          plane_loads++;
          plane_transfer = 0;
        end
      end

      // source load
      if (source_fire) begin
        if (source_word == 0 && cu_errors[cu_base + source_loads][1]) open_event(source_loads, 1);
        if (source_word < STORED_WORDS) begin
          source_stores++;
          source_store_pending = 1'b1;
        end
        source_word++;
        if (src_last) begin
          copies_possible++;
          source_loads++;
          source_word = 0;
        end
      end

      // descriptor
      if (descriptor_fire) begin
        descriptor_time[descriptors_accepted] = $realtime;
        descriptor_cycle[descriptors_accepted] = cycle;
        if (cu_errors[cu_base + descriptors_accepted][2]) open_event(descriptors_accepted, 2);
        reads_possible += costed_reads(descriptors_accepted);
        descriptors_accepted++;
      end

      // decision
      if (decision_fire) begin
        decision_time[decisions_accepted] = $realtime;
        decisions_accepted++;
        applied++;
      end

      // result
      if (res_valid && !result_seen && results_received < cu_total) begin
        if (results_received >= bases_read)
          fail($sformatf("CU %0d: result offered before its descriptor's count of %0d decisions was reached",
                         results_received, descriptor_count(results_received)));
        result_seen_time[results_received] = $realtime;
        result_seen = 1'b1;
        if (cu_gate_loads[cu_base + results_received] > results_received + 1) begin
          if (bases_read < cu_gate_loads[cu_base + results_received])
            fail($sformatf("CU %0d: result offered before CU %0d was queued behind it", results_received,
                           cu_gate_loads[cu_base + results_received] - 1));
          else $display("[%0t] CU %0d ends with CU %0d queued behind it", $realtime, results_received,
                        cu_gate_loads[cu_base + results_received] - 1);
        end
        for (int flag = 0; flag < 3; flag++)
          if (cu_event[results_received][flag] >= 0)
            event_sure[cu_event[results_received][flag]] = $realtime + FLAG_LAG;
        if (cu_isolate[cu_base + results_received]) begin
          latency[results_received] = cycle - 1 - descriptor_cycle[results_received];
          $display("[%0t] CU %0d (%s): search latency %0d cycles", $realtime, results_received,
                   shape_name(results_received), latency[results_received]);
        end
      end
      if (result_fire) begin
        if (results_received >= cu_total)
          fail($sformatf("unexpected result %h", res_data));
        else begin
          if (res_data !== cu_expect[cu_base + results_received])
            fail($sformatf("segment %0d CU %0d (%s): result %h, expected %h%s", segment, results_received,
                           shape_name(results_received), res_data, cu_expect[cu_base + results_received],
                           describe_result(res_data, cu_expect[cu_base + results_received])));
          else
            $display("[%0t] CU %0d (%s): result %h", $realtime, results_received,
                     shape_name(results_received), res_data);
          result_time[results_received] = $realtime;
          result_cycle[results_received] = cycle;
          reads_done += costed_reads(results_received);
          groups_consumed += load_groups(results_received);
          copies_done++;
          results_received++;
        end
        result_seen = 1'b0;
      end

      if (plane_fire || source_fire || descriptor_fire || decision_fire || result_fire)
        last_progress = cycle;

      // read bases once the count is reached, and let no decision follow in the next cycle
      block_next = 1'b0;
      reads_now = 0;
      while (bases_read < descriptors_accepted) begin
        distance = (applied - descriptor_count(bases_read)) & 255;
        if (distance >= 128) break;
        if (distance == 0 && (decision_fire || descriptor_fire)) block_next = 1'b1;
        bases_read++;
        reads_now++;
      end
      decision_blocked = block_next;
      decision_low_due = block_next && decision_fire;

      // the bases are read in the next cycle and dec_ready rises in the one after
      if (block_next && decision_fire && !descriptor_fire && reads_now == 1) decision_high_due = cycle + 2;
      else if (reads_now > 0) decision_high_due = cycle + reads_now + 4;
    end else begin
      decision_blocked = 1'b0;
      decision_low_due = 1'b0;
      decision_high_due = cycle + 8;
    end

    // switch streams at the edge where a core reset acts
    if (core_reset_acts) begin
      window_cut = 1'b1;
      if (repeat_on_reset) start_segment(segment);
      else if (switch_on_reset) begin
        if (stream_on && segment + 1 < segments) start_segment(segment + 1);
        else stream_on = 1'b0;
      end
      epoch_time = $realtime;
      held = 1'b0;
    end

    // end of a core reset
    if (core_down && rst_n && core_high_edges == 2) core_down = 1'b0;
    core_live = !core_down && core_high_edges > 2 && rst_n;

    drive_streams();
  end

  function automatic string describe_result(logic [63:0] got, logic [63:0] expected);
    string text = "";
    if (got[15:0] != expected[15:0]) text = {text, $sformatf(", best_x %0d expected %0d", $signed(got[15:0]), $signed(expected[15:0]))};
    if (got[31:16] != expected[31:16]) text = {text, $sformatf(", best_y %0d expected %0d", $signed(got[31:16]), $signed(expected[31:16]))};
    if (got[53:32] != expected[53:32]) text = {text, $sformatf(", cost %0d expected %0d", got[53:32], expected[53:32])};
    if (got[60:54] != expected[60:54]) text = {text, $sformatf(", index %0d expected %0d", got[60:54], expected[60:54])};
    if (got[61] != expected[61]) text = {text, $sformatf(", found %0d expected %0d", got[61], expected[61])};
    if (got[63:62] != 2'b00) text = {text, ", reserved bits set"};
    return text;
  endfunction

  // Next values of the stream inputs, after the bookkeeping of this edge
  task automatic drive_streams();
    int unit;
    int transfers;
    int words;
    bit ready_to_send;
    bit switching;
    switching = core_reset_acts;

    // plane
    if (plane_valid && !plane_fire && stream_on && !switching) begin
      // hold the offer until it is taken
    end else if (stream_on && plane_loads < cu_total && results_received >= cu_load_gate[cu_base + plane_loads]
                 && plane_loads < plane_hold && chance(percent_plane)) begin
      transfers = cu_plane_transfers[cu_base + plane_loads];
      plane_valid <= 1'b1;
      plane_data <= plane_row(plane_loads, plane_transfer);
      plane_last <= plane_transfer == transfers - 1;
    end else begin
      plane_valid <= 1'b0;
      plane_data <= '0;
      plane_last <= 1'b0;
    end

    // source
    if (src_valid && !source_fire && stream_on && !switching) begin
      // hold the offer until it is taken
    end else if (stream_on && source_loads < cu_total && results_received >= cu_load_gate[cu_base + source_loads]
                 && (source_loads < source_hold || source_loads == source_hold && source_word < source_hold_word)
                 && (source_alternate ? !src_valid : chance(percent_source))) begin
      words = cu_source_words[cu_base + source_loads];
      src_valid <= 1'b1;
      src_data <= source_row(source_loads, source_word);
      src_last <= source_word == words - 1;
    end else begin
      src_valid <= 1'b0;
      src_data <= '0;
      src_last <= 1'b0;
    end

    // descriptor
    unit = descriptors_accepted;
    ready_to_send = stream_on && unit < cu_total && unit < descriptor_hold
                    && decisions_accepted >= cu_gate_decisions[cu_base + unit]
                    && results_received >= cu_gate_results[cu_base + unit]
                    && plane_loads >= cu_gate_loads[cu_base + unit]
                    && source_loads >= cu_gate_loads[cu_base + unit];
    if (ready_to_send && cu_isolate[cu_base + unit]) begin
      if (plane_loads > unit && source_loads > unit && results_received == unit) isolate_quiet++;
      else isolate_quiet = 0;
      ready_to_send = isolate_quiet > 40;
    end
    if (cu_valid && !descriptor_fire && stream_on && !switching) begin
      // hold the offer until it is taken
    end else if (ready_to_send && (cu_isolate[cu_base + unit] || chance(percent_descriptor))) begin
      cu_valid <= 1'b1;
      cu_data <= cu_descriptor[cu_base + unit];
      isolate_quiet = 0;
    end else begin
      cu_valid <= 1'b0;
      cu_data <= '0;
    end

    // decision
    unit = decisions_accepted;
    ready_to_send = stream_on && unit < dec_total && unit < decision_hold
                    && descriptors_accepted >= dec_gate_descriptors[dec_base + unit]
                    && results_received >= dec_gate_results[dec_base + unit];
    if (ready_to_send && dec_gate_results[dec_base + unit] > 0)
      ready_to_send = cycle >= result_cycle[dec_gate_results[dec_base + unit] - 1] + dec_delay[dec_base + unit];
    if (dec_valid && !decision_fire && stream_on && !switching) begin
      // hold the offer until it is taken
    end else if (ready_to_send && (dec_gate_results[dec_base + unit] > 0 || chance(percent_decision))) begin
      dec_valid <= 1'b1;
      dec_data <= dec_word[dec_base + unit];
    end else begin
      dec_valid <= 1'b0;
      dec_data <= '0;
    end

    // result
    case (result_mode)
      1: res_ready <= 1'b0;
      2: res_ready <= 1'b1;
      default: res_ready <= chance(percent_result);
    endcase
  endtask

  // APB state seen by the checks
  bit enable_value = 1'b1;
  real apb_rise_time = -1.0;
  int apb_low_edges = 0;
  int apb_high_edges = 100;
  bit apb_down = 1'b1;
  bit apb_checking = 1'b0;

  // APB outputs in every pclk cycle
  always @(posedge pclk) begin
    if (!preset_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges == 3) begin
        apb_down = 1'b1;
        apb_checking = 1'b1;
      end
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 1000000) apb_high_edges++;
    end
    if (apb_down && apb_checking) begin
      if (apb_ready || apb_rdata != '0 || apb_slverr)
        fail($sformatf("APB outputs not low in reset: ready %b rdata %h slverr %b", apb_ready, apb_rdata, apb_slverr));
    end else if (apb_checking && !(apb_sel && apb_enable)) begin
      if (apb_ready || apb_rdata != '0 || apb_slverr)
        fail($sformatf("APB outputs not low outside an access: ready %b rdata %h slverr %b",
                       apb_ready, apb_rdata, apb_slverr));
    end else if (apb_checking && !apb_ready) begin
      fail("apb_ready low in an access phase");
    end
    if (apb_down && preset_n && apb_high_edges == 2) apb_down = 1'b0;
  end

  // Outputs back low in the cycle after an access
  always @(negedge pclk) begin
    if (apb_checking && !apb_sel && (apb_ready || apb_rdata != '0 || apb_slverr))
      fail($sformatf("APB outputs not low after an access: ready %b rdata %h slverr %b", apb_ready, apb_rdata,
                     apb_slverr));
  end

  // Outputs while an APB reset holds STATUS selected, checked at every clk edge
  bit status_reset_watch = 1'b0;
  int status_reset_samples = 0;

  always @(negedge clk) begin
    if (status_reset_watch) begin
      status_reset_samples++;
      if (apb_ready || apb_rdata != '0 || apb_slverr) begin
        fail($sformatf("APB outputs not low in reset with STATUS selected: ready %b rdata %h slverr %b",
                       apb_ready, apb_rdata, apb_slverr));
        status_reset_watch = 1'b0;
      end
    end
  end

  // Expected APB read data
  function automatic bit core_surely_in_reset(real at);
    if (at < core_fall_time + SYNC_LAG + 3.0 * period_ns) return 1'b0;
    return core_rise_time < core_fall_time || at <= core_rise_time;
  endfunction

  function automatic bit core_surely_live(real at);
    real settle;
    settle = SYNC_LAG + 3.0 * period_ns;
    if (core_rise_time > core_fall_time && at >= core_rise_time + settle) return 1'b1;
    return at < core_fall_time && at >= core_previous_rise + settle;
  endfunction

  bit idle_watch = 1'b0;
  real idle_since = 0.0;

  always @(negedge clk) begin
    if (descriptors_accepted == results_received && plane_loads == results_received && source_loads == results_received
        && plane_transfer == 0 && source_word == 0 && core_live && !res_valid) begin
      if (!idle_watch) idle_since = $realtime;
      idle_watch = 1'b1;
    end else idle_watch = 1'b0;
  end

  // Anything in the engine counts: a descriptor, a load or part of one, a CU or its result
  bit hold_watch = 1'b0;
  real hold_since = 0.0;

  always @(negedge clk) begin
    if ((descriptors_accepted > results_received || plane_loads > results_received
         || source_loads > results_received || plane_transfer != 0 || source_word != 0 || res_valid)
        && core_live && stream_on) begin
      if (!hold_watch) hold_since = $realtime;
      hold_watch = 1'b1;
    end else hold_watch = 1'b0;
  end

  // Ports of an empty engine, watched after a core reset while no stream is offered
  bit empty_watch = 1'b0;

  always @(negedge clk) begin
    if (empty_watch && (res_valid || !cu_ready || !dec_ready || !plane_ready || !src_ready)) begin
      fail($sformatf("engine not empty after the core reset: res_valid %b res_data %h, ready cu %b decision %b plane %b source %b",
                     res_valid, res_data, cu_ready, dec_ready, plane_ready, src_ready));
      empty_watch = 1'b0;
    end
  end

  // IDLE follows a state that has lasted through the synchronizer lag of both domains
  function automatic bit status_settled(real since, real at);
    return since < at - SYNC_LAG - 2.0 * PCLK_PERIOD && apb_rise_time < at - SYNC_LAG - 2.0 * PCLK_PERIOD;
  endfunction

  function automatic bit engine_surely_idle(real at);
    return idle_watch && status_settled(idle_since, at);
  endfunction

  function automatic bit engine_surely_holding(real at);
    return hold_watch && status_settled(hold_since, at);
  endfunction

  // Result port stall as the core takes it at each clk edge, with the times of its changes.
  // The level is unknown (2) until the first core reset has acted.
  real stall_change_time [$];
  int stall_change_level [$];
  int stall_level = 2;
  int status_stall_expected = 2;
  real status_read_time = 0.0;

  always @(posedge clk) begin
    int level;
    level = check_reset_outputs ? int'(res_valid && !res_ready) : 2;
    if (level != stall_level) begin
      stall_level = level;
      stall_change_time.push_back($realtime);
      stall_change_level.push_back(level);
      if (stall_change_time.size() > 64) begin
        void'(stall_change_time.pop_front());
        void'(stall_change_level.pop_front());
      end
    end
  end

  // STALLED at a read: the port's level once it has held through the synchronizer lag, else 2.
  // The APB reset does not enter, as that synchronizer is not reset.
  function automatic int stall_state(real at);
    int state = 2;
    for (int index = 0; index < stall_change_time.size(); index++) begin
      if (stall_change_time[index] > at) break;
      if (stall_change_time[index] > at - SYNC_LAG) return 2;
      state = stall_change_level[index];
    end
    return state;
  endfunction

  function automatic int flag_state(int flag, real at);
    bit must = 1'b0;
    bit maybe = 1'b0;
    real clear_time;
    clear_time = flag_clear_time[flag];
    if (apb_rise_time > clear_time) clear_time = apb_rise_time;
    for (int number = 0; number < event_count; number++) begin
      if (event_flag[number] != flag || event_possible[number] > at) continue;
      if (event_sure[number] < clear_time - PCLK_PERIOD) continue;
      if (event_possible[number] > clear_time + PCLK_PERIOD && event_sure[number] <= at) must = 1'b1;
      else maybe = 1'b1;
    end
    return must ? 1 : (maybe ? 2 : 0);
  endfunction

  task automatic check_read(logic [7:0] address, logic [31:0] data, bit error, real at);
    int state;
    int low;
    int high;
    string name;
    case (address[7:2])
      6'h00: begin
        if (error || data !== {31'b0, enable_value})
          fail($sformatf("CTRL read %h slverr %b, expected %h", data, error, enable_value));
      end
      6'h01: begin
        if (error || data[31:3] != '0) fail($sformatf("STATUS read %h slverr %b", data, error));
        if (core_surely_in_reset(at) && !data[0]) fail("STATUS.CORE_RESET clear while the core is in reset");
        if (core_surely_live(at - SYNC_LAG) && core_surely_live(at) && data[0])
          fail("STATUS.CORE_RESET set while the core runs");
        if (engine_surely_holding(at) && data[1])
          fail("STATUS.IDLE set while the engine holds a descriptor, a load or a result");
        if (engine_surely_idle(at) && !data[1]) fail("STATUS.IDLE clear with no CU in the engine");
        status_read_time = at;
        status_stall_expected = stall_state(at);
        if (data[0] && data[2]) fail("STATUS.STALLED set with STATUS.CORE_RESET");
        if (status_stall_expected == 1 && !data[2]) fail("STATUS.STALLED clear while a result waits");
        if (status_stall_expected == 0 && data[2]) fail("STATUS.STALLED set with no result waiting");
      end
      6'h02: begin
        if (error || data[31:3] != '0) fail($sformatf("ERROR read %h slverr %b", data, error));
        for (int flag = 0; flag < 3; flag++) begin
          state = flag_state(flag, at);
          if (state == 1 && !data[flag]) fail($sformatf("ERROR bit %0d clear, expected set", flag));
          if (state == 0 && data[flag]) fail($sformatf("ERROR bit %0d set, expected clear", flag));
        end
      end
      6'h03, 6'h04, 6'h05: begin
        if (address[7:2] == 6'h03) begin
          name = "CU_COUNT";
          low = results_by(at - COUNTER_AGE);
          high = results_by(at);
        end else if (address[7:2] == 6'h04) begin
          name = "INVALID_COUNT";
          low = invalid_results_by(at - COUNTER_AGE);
          high = invalid_descriptors_by(at);
        end else begin
          name = "DEC_COUNT";
          low = decisions_by(at - COUNTER_AGE);
          high = decisions_by(at);
        end
        if (at - COUNTER_AGE < epoch_time) low = 0;
        if (core_surely_in_reset(at)) begin
          if (!error || data != '0)
            fail($sformatf("%s read %h slverr %b while the core is in reset", name, data, error));
        end else if (error) begin
          if (data != '0 || core_surely_live(at)) fail($sformatf("%s read %h with slverr", name, data));
        end else if (at < epoch_time) begin
          // read from before the last core reset
        end else if (core_surely_live(at)) begin
          if (int'(data) < low || int'(data) > high)
            fail($sformatf("%s read %0d, expected %0d to %0d", name, data, low, high));
        end else if (rst_n && int'(data) > high) begin
          fail($sformatf("%s read %0d after the core reset, expected at most %0d", name, data, high));
        end
      end
      6'h06: begin
        if (error || data !== REVISION)
          fail($sformatf("REVISION read %h slverr %b, expected %h", data, error, REVISION));
      end
      default: begin
        if (error || data != '0) fail($sformatf("read of %h gave %h slverr %b", address, data, error));
      end
    endcase
  endtask

  // APB master: one process owns the bus
  bit apb_request = 1'b0;
  bit apb_done = 1'b0;
  bit apb_request_write;
  logic [7:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response;
  bit apb_response_error;
  bit apb_poll = 1'b0;
  bit apb_poll_core = 1'b1;
  int apb_request_kind = 0;
  int apb_reset_length = 0;

  // Drive the APB a little after the pclk edge; a process resumed by the edge must not
  // race the registers that sample on it.
  task automatic apb_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    real setup_end;
    logic ready;
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    setup_end = $realtime;
    #1.0;
    apb_enable = 1'b1;

    // sample in the middle of the access phase, where the outputs hold
    @(negedge pclk);
    read_data = apb_rdata;
    error = apb_slverr;
    ready = apb_ready;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    if (!ready) fail("no apb_ready in the access phase");
    if (!write) check_read(address, read_data, error, setup_end);
    else begin
      if (error && address[7:2] < 6'h03 || error && address[7:2] > 6'h05)
        fail($sformatf("write to %h gave slverr", address));
      if (address[7:2] == 6'h00) enable_value = data[0];
      if (address[7:2] == 6'h02)
        for (int flag = 0; flag < 3; flag++)
          if (data[flag]) flag_clear_time[flag] = $realtime;
    end
  endtask

  // APB resets that hold STATUS selected and read it first after the reset
  bit apb_reset_status = 1'b0;

  // Drive an APB reset, with an attempted access during it and one in the first cycle after it
  task automatic apb_reset_pulse(int length);
    logic [31:0] data;
    bit error;
    @(negedge pclk);
    preset_n = 1'b0;
    $display("[%0t] APB reset asserted", $realtime);
    repeat (6) @(posedge pclk);
    enable_value = 1'b1;
    for (int flag = 0; flag < 3; flag++) flag_clear_time[flag] = $realtime;
    #1.0;
    apb_sel = 1'b1;
    apb_write = 1'b0;
    apb_addr = ADDR_CTRL;
    if (apb_reset_status) begin
      apb_addr = ADDR_STATUS;
      status_reset_samples = 0;
      status_reset_watch = 1'b1;
    end
    @(posedge pclk);
    #1.0;
    apb_enable = 1'b1;
    repeat (3) @(posedge pclk);
    if (apb_reset_status) begin
      repeat (length) @(posedge pclk);
      if (status_reset_watch)
        $display("[%0t] STATUS selected in the APB reset, outputs low at %0d clk edges", $realtime,
                 status_reset_samples);
      status_reset_watch = 1'b0;
    end
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    preset_n = 1'b1;
    apb_rise_time = $realtime;
    repeat (2) @(posedge pclk);
    $display("[%0t] APB reset ended, access in the next cycle", $realtime);
    if (apb_reset_status) begin
      apb_access(1'b0, ADDR_STATUS, '0, data, error);
      $display("[%0t] STATUS.STALLED %0d in the first cycle after the APB reset", $realtime, data[2]);
      if (status_stall_expected != 1) fail("no result waited through the APB reset");
      else if (!data[2]) fail("STATUS.STALLED clear in the first cycle after the APB reset, with a result waiting");
    end
    apb_access(1'b0, ADDR_CTRL, '0, data, error);
    apb_access(1'b0, ADDR_ERROR, '0, data, error);
  endtask

  initial begin : apb_master
    logic [31:0] data;
    bit error;
    logic [7:0] address;
    forever begin
      @(posedge pclk);
      if (apb_request && !apb_done && (!apb_down || apb_request_kind == 1)) begin
        if (apb_request_kind == 1) apb_reset_pulse(apb_reset_length);
        else apb_access(apb_request_write, apb_request_address, apb_request_data, apb_response, apb_response_error);
        apb_done = 1'b1;
      end else if (!apb_request && apb_done) begin
        apb_done = 1'b0;
      end else if (apb_poll && !apb_down && preset_n && (next_random(apb_random_state) % 8) == 0) begin
        address = 8'(4 * (next_random(apb_random_state) % 8));
        if (address >= ADDR_CU_COUNT && address <= ADDR_DEC_COUNT && !apb_poll_core) address = ADDR_STATUS;
        address[1:0] = 2'(next_random(apb_random_state));
        apb_access(1'b0, address, '0, data, error);
      end
    end
  end

  task automatic apb_read(logic [7:0] address, output logic [31:0] data);
    apb_request_kind = 0;
    apb_request_write = 1'b0;
    apb_request_address = address;
    apb_request = 1'b1;
    wait (apb_done);
    data = apb_response;
    apb_request = 1'b0;
    wait (!apb_done);
  endtask

  task automatic apb_write_register(logic [7:0] address, logic [31:0] data);
    apb_request_kind = 0;
    apb_request_write = 1'b1;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (apb_done);
    apb_request = 1'b0;
    wait (!apb_done);
  endtask

  task automatic apb_reset(int length);
    apb_request_kind = 1;
    apb_reset_length = length;
    apb_request = 1'b1;
    wait (apb_done);
    apb_request = 1'b0;
    wait (!apb_done);
  endtask

  // Core reset between clock edges
  task automatic core_reset(int length);
    @(negedge clk);
    apb_poll_core = 1'b0;
    rst_n = 1'b0;
    core_previous_rise = core_rise_time;
    core_fall_time = $realtime;
    $display("[%0t] core reset asserted", $realtime);
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    $display("[%0t] core reset released", $realtime);
  endtask

  task automatic release_poll_core();
    fork
      begin
        #(SYNC_LAG + COUNTER_AGE);
        apb_poll_core = 1'b1;
      end
    join_none
  endtask

  // Waits on the stream state, sampled between clock edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_segment();
    while (!segment_finished()) @(negedge clk);
    $display("[%0t] segment %0d complete", $realtime, segment);
    check_enables($sformatf("after segment %0d", segment), 1'b1);
  endtask

  task automatic wait_results(int count);
    while (results_received < count) @(negedge clk);
  endtask

  // Watchdog
  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (stream_on && !segment_finished() && cycle - last_progress > STALL_LIMIT && core_live) begin
        fail($sformatf("no transfer for %0d cycles: descriptors %0d, decisions %0d, results %0d of %0d, plane loads %0d (transfer %0d), source loads %0d; ready plane %b source %b descriptor %b decision %b, res_valid %b",
                       STALL_LIMIT, descriptors_accepted, decisions_accepted, results_received, cu_total,
                       plane_loads, plane_transfer, source_loads, plane_ready, src_ready, cu_ready, dec_ready, res_valid));
        $display("BENCH FAIL");
        $finish;
      end
      if ($realtime > 3.0e6) begin
        fail("run time limit");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Final checks with the engine quiet
  task automatic quiet_checks();
    logic [31:0] data;
    wait_cycles(40 * int'(PCLK_PERIOD / period_ns));
    $display("[%0t] quiet: reading the registers", $realtime);
    apb_read(ADDR_CU_COUNT, data);
    if (data != cu_total) fail($sformatf("CU_COUNT %0d, expected %0d", data, cu_total));
    apb_read(ADDR_INVALID_COUNT, data);
    apb_read(ADDR_DEC_COUNT, data);
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_ERROR, data);
    apb_read(ADDR_CTRL, data);
    for (int address = 'h18; address < 'h100; address += 'h34) apb_read(8'(address), data);
  endtask

  // Latency figures
  task automatic check_latencies();
    int expected [4];
    int seen [4];
    int shape;
    expected = '{LATENCY_16X16, LATENCY_16X8, LATENCY_8X16, LATENCY_8X8};
    seen = '{0, 0, 0, 0};
    for (int unit = 0; unit < cu_total; unit++) begin
      if (latency[unit] < 0) continue;
      shape = (shape_width(unit) == 16 ? 0 : 2) + (shape_height(unit) == 16 ? 0 : 1);
      if (expected[shape] != 0 && latency[unit] != expected[shape])
        fail($sformatf("CU %0d (%s): search latency %0d, expected %0d", unit, shape_name(unit),
                       latency[unit], expected[shape]));
      if (seen[shape] != 0 && latency[unit] != seen[shape])
        fail($sformatf("CU %0d (%s): search latency %0d differs from %0d of an earlier CU", unit,
                       shape_name(unit), latency[unit], seen[shape]));
      if (shape == 0 && latency[unit] > SEARCH_CYCLES_LIMIT)
        fail($sformatf("CU %0d: 16x16 search latency %0d above %0d", unit, latency[unit], SEARCH_CYCLES_LIMIT));
      seen[shape] = latency[unit];
    end
  endtask

  // Scenarios
  task automatic run_plain();
    wait_segment();
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    int percent;
    wait_results(4);
    while (decisions_accepted < 14) @(negedge clk);
    result_mode = 1;
    while (!res_valid) @(negedge clk);
    wait_cycles(20);
    while (!(res_valid && !res_ready)) @(negedge clk);
    expect_stalled(1'b1, $sformatf("result %0d held before the core reset", results_received));
    switch_on_reset = 1'b1;
    $display("[%0t] result %0d held, %0d decisions applied, plane load %0d at transfer %0d", $realtime,
             results_received, decisions_accepted, plane_loads, plane_transfer);
    fork
      core_reset(400);
      begin
        #(SYNC_LAG + 10.0 * period_ns);
        apb_read(ADDR_STATUS, data);
        $display("[%0t] STATUS %h in the core reset", $realtime, data);
        apb_read(ADDR_CU_COUNT, data);
        apb_read(ADDR_DEC_COUNT, data);
        apb_read(ADDR_ERROR, data);
        apb_write_register(ADDR_INVALID_COUNT, 32'hFFFF_FFFF);
        apb_read(ADDR_INVALID_COUNT, data);
        apb_poll = 1'b0;
      end
    join

    // read STATUS in the first pclk cycle after the core reset
    apb_read(ADDR_STATUS, data);
    $display("[%0t] STATUS.STALLED %0d in the first cycle after the core reset", $realtime, data[2]);
    if (status_read_time > core_rise_time + 2.0 * PCLK_PERIOD)
      fail("STATUS not read in the first cycle after the core reset");
    else if (data[2]) fail("STATUS.STALLED set in the first cycle after the core reset");
    apb_poll = 1'b1;
    apb_read(ADDR_CU_COUNT, data);
    apb_read(ADDR_STATUS, data);
    release_poll_core();

    // hold the results and decision 2, so that CU 2 waits behind two results and CU 3 for its count
    decision_hold = 2;
    while (!(descriptors_accepted == 4 && bases_read == 3 && res_valid)) @(negedge clk);
    wait_cycles(20);
    $display("[%0t] CUs 2 and 3 queued, CU 3 waiting for decision 2, plane load %0d at transfer %0d",
             $realtime, plane_loads, plane_transfer);

    // Offer decision 2 at the edge where a reset of one cycle enters the synchronizer. The reset then
    // acts in the cycle where CU 3's bases are read, the only cycle in which a base read is under way.
    repeat_on_reset = 1'b1;
    percent = percent_decision;
    fork
      core_reset(1);
      begin
        @(negedge clk);
        percent_decision = 100;
        decision_hold = MAX_DEC;
      end
    join
    @(negedge clk);
    if (decisions_accepted != 3 || bases_read != 4)
      fail($sformatf("decision 2 not accepted before the reset acted: %0d decisions, %0d bases read",
                     decisions_accepted, bases_read));
    else $display("[%0t] decision 2 accepted, CU 3's bases read as the reset acts", $realtime);

    // restart the stream with every port held, and take any result at once
    percent_decision = percent;
    plane_hold = 0;
    source_hold = 0;
    source_hold_word = 0;
    descriptor_hold = 0;
    result_mode = 2;
    @(negedge clk);
    repeat_on_reset = 1'b0;
    release_poll_core();
    wait_cycles(4);
    empty_watch = 1'b1;
    wait_cycles(100);
    expect_idle(1'b1, "no stream offered after the core reset");
    if (empty_watch) $display("[%0t] no result and every port ready since the core reset", $realtime);
    empty_watch = 1'b0;

    // Serve the first CU alone with its loads resident, so that its search latency shows its start.
    // Hold decision 1 until CU 2, the next CU in the first descriptor's place, has all else it needs.
    cu_isolate[cu_base] = 1'b1;
    plane_hold = 1;
    source_hold = 1;
    descriptor_hold = MAX_CU;
    decision_hold = 1;
    wait_results(1);
    plane_hold = MAX_CU;
    source_hold = MAX_CU;
    result_mode = 0;
    while (!(descriptors_accepted >= 3 && results_received >= 2 && plane_loads >= 3 && source_loads >= 3))
      @(negedge clk);
    $display("[%0t] CU 2 resident, decision 1 held", $realtime);
    wait_cycles(400);
    if (results_received == 2 && !res_valid)
      $display("[%0t] no result of CU 2 before its count, decision 1 released", $realtime);
    decision_hold = MAX_DEC;
    wait_segment();
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    wait_results(3);
    apb_read(ADDR_ERROR, data);
    apb_write_register(ADDR_CTRL, 32'h0);
    for (int wait_count = 0; wait_count < 3000 && decisions_accepted < 16; wait_count++) @(negedge clk);
    apb_reset(12);
    wait_results(9);
    apb_reset(3);

    // APB reset while a result waits, with STATUS selected through it
    result_mode = 1;
    while (!(res_valid && !res_ready)) @(negedge clk);
    expect_stalled(1'b1, $sformatf("result %0d held before the APB reset", results_received));
    apb_reset_status = 1'b1;
    apb_reset(4);
    apb_reset_status = 1'b0;
    result_mode = 2;
    wait_results(results_received + 1);
    expect_stalled(1'b0, $sformatf("result %0d taken after the APB reset", results_received - 1));
    result_mode = 0;
    wait_segment();
  endtask

  // Next CU that waits for every earlier result, where the engine drains
  function automatic int next_drain(int from);
    for (int unit = from; unit < cu_total; unit++)
      if (cu_gate_results[cu_base + unit] >= unit) return unit;
    return MAX_CU;
  endfunction

  // Read INVALID_COUNT once every result is old enough to be counted, with no descriptor in
  task automatic check_invalid_count();
    logic [31:0] data;
    int expected;
    while ($realtime < result_time[results_received - 1] + COUNTER_AGE) @(negedge clk);
    expected = invalid_results_by($realtime);
    apb_read(ADDR_INVALID_COUNT, data);
    if (descriptors_accepted != results_received)
      fail($sformatf("INVALID_COUNT read with %0d descriptors and %0d results", descriptors_accepted,
                     results_received));
    else if (data != expected)
      fail($sformatf("INVALID_COUNT %0d after %0d results, expected exactly %0d", data, results_received,
                     expected));
    else $display("[%0t] INVALID_COUNT %0d after %0d results", $realtime, data, results_received);
  endtask

  // Clear the error flags after each misframed CU, and hold the descriptor at each drain until
  // INVALID_COUNT has been read there
  task automatic run_frames();
    logic [31:0] data;
    int unit;
    int handled;
    handled = 0;
    descriptor_hold = next_drain(1);
    while (!segment_finished()) begin
      @(negedge clk);
      if (results_received == handled) continue;
      handled = results_received;
      unit = handled - 1;
      if (cu_errors[cu_base + unit] != 0) begin
        #(FLAG_LAG + PCLK_PERIOD);
        apb_read(ADDR_ERROR, data);
        apb_write_register(ADDR_ERROR, data | 32'hFFFF_FFF8);
        apb_read(ADDR_ERROR, data);
      end
      if (handled == descriptor_hold) begin
        check_invalid_count();
        descriptor_hold = next_drain(handled + 1);
      end
    end
  endtask

  task automatic run_apb();
    logic [31:0] data;
    apb_poll = 1'b0;
    for (int address = 0; address < 'h20; address += 4) apb_read(8'(address), data);
    apb_write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_read(ADDR_CTRL, data);
    apb_write_register(ADDR_CTRL, 32'h0000_0001);
    apb_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    apb_write_register(ADDR_CU_COUNT, 32'hFFFF_FFFF);
    apb_write_register(ADDR_REVISION, 32'hFFFF_FFFF);
    apb_read(ADDR_REVISION, data);
    $display("[%0t] REVISION %h", $realtime, data);
    apb_write_register(8'h40, 32'hFFFF_FFFF);
    apb_read(ADDR_STATUS, data);
    apb_read(8'h40, data);
    apb_read(ADDR_CU_COUNT | 8'h3, data);

    // resident search with STATUS read during it
    while (descriptors_accepted < 4 || !(results_received == 3)) @(negedge clk);
    wait_cycles(60);
    for (int read = 0; read < 6; read++) apb_read(ADDR_STATUS, data);
    wait_results(5);

    // result held: STALLED set, and writes of STATUS ignored
    result_mode = 1;
    while (!(res_valid && !res_ready)) @(negedge clk);
    expect_stalled(1'b1, $sformatf("result %0d held", results_received));
    apb_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_read(ADDR_STATUS, data);
    $display("[%0t] STATUS %h after a write of all ones", $realtime, data);
    if (!data[2]) fail("STATUS.STALLED clear after a write of STATUS while a result waits");
    apb_write_register(ADDR_STATUS, 32'h0);
    apb_read(ADDR_STATUS, data);
    $display("[%0t] STATUS %h after a write of zero", $realtime, data);
    if (!data[2]) fail("STATUS.STALLED clear after a write of STATUS while a result waits");

    // result released: STALLED clear once it is taken
    result_mode = 2;
    wait_results(results_received + 1);
    expect_stalled(1'b0, $sformatf("result %0d taken", results_received - 1));
    result_mode = 0;

    // ENABLE cleared: the engine stops at a CU boundary
    apb_write_register(ADDR_CTRL, 32'h0);
    result_mode = 2;
    wait_cycles(1200);
    begin
      int stopped_at;
      stopped_at = results_received;
      $display("[%0t] ENABLE clear: %0d results", $realtime, stopped_at);
      wait_cycles(3000);
      if (results_received != stopped_at || res_valid)
        fail($sformatf("%0d results while ENABLE was clear", results_received - stopped_at));
      apb_read(ADDR_CU_COUNT, data);
    end
    apb_write_register(ADDR_CTRL, 32'h1);
    result_mode = 0;
    apb_poll = 1'b1;
    wait_segment();

    // counters after quiet time
    result_mode = 2;
    quiet_checks();

    // core reset: counters refuse reads, then restart from zero
    stream_on = 1'b0;
    apb_poll = 1'b0;
    fork
      core_reset(500);
      begin
        #(SYNC_LAG + 10.0 * period_ns);
        apb_read(ADDR_CU_COUNT, data);
        apb_read(ADDR_INVALID_COUNT, data);
        apb_read(ADDR_DEC_COUNT, data);
        apb_read(ADDR_STATUS, data);
        apb_read(ADDR_REVISION, data);
        if (rst_n) fail("REVISION read after the core reset ended");
        apb_read(ADDR_CTRL, data);
        apb_write_register(ADDR_DEC_COUNT, 32'h5);
        apb_read(ADDR_DEC_COUNT, data);
      end
    join
    while (!core_live) @(negedge clk);

    // first CU of the new segment: source load stopped part way, plane load and descriptor held
    plane_hold = 0;
    descriptor_hold = 0;
    source_hold = 0;
    source_hold_word = 20;
    start_segment(segment + 1);
    epoch_time = $realtime;
    apb_read(ADDR_DEC_COUNT, data);
    #(COUNTER_AGE + SYNC_LAG);
    apb_read(ADDR_DEC_COUNT, data);
    apb_read(ADDR_CU_COUNT, data);
    apb_read(ADDR_STATUS, data);
    run_idle_loads();
    apb_poll = 1'b1;
    apb_poll_core = 1'b1;
    result_mode = 0;
    wait_segment();
  endtask

  task automatic expect_stalled(bit expected, string state);
    logic [31:0] data;
    wait_cycles(int'((SYNC_LAG + PCLK_PERIOD) / period_ns));
    apb_read(ADDR_STATUS, data);
    $display("[%0t] STATUS.STALLED %0d with %s", $realtime, data[2], state);
    if (status_stall_expected != int'(expected))
      fail($sformatf("STATUS read with %s, but the result port changed within the synchronizer lag", state));
    else if (data[2] != expected)
      fail($sformatf("STATUS.STALLED %0d with %s, expected %0d", data[2], state, expected));
  endtask

  task automatic expect_idle(bit expected, string state);
    logic [31:0] data;
    wait_cycles(int'((SYNC_LAG + 4.0 * PCLK_PERIOD) / period_ns));
    apb_read(ADDR_STATUS, data);
    $display("[%0t] STATUS.IDLE %0d with %s", $realtime, data[1], state);
    if (data[1] != expected) fail($sformatf("STATUS.IDLE %0d with %s, expected %0d", data[1], state, expected));
  endtask

  // Release the first CU's streams one at a time, with STATUS read at each step
  task automatic run_idle_loads();
    while (source_word < source_hold_word) @(negedge clk);
    expect_idle(1'b0, $sformatf("%0d words of a source load and no descriptor", source_word));

    source_hold = 1;
    source_hold_word = 0;
    while (source_loads < 1) @(negedge clk);
    expect_idle(1'b0, "a whole source load and no descriptor");

    plane_hold = 1;
    while (plane_loads < 1) @(negedge clk);
    expect_idle(1'b0, "both loads and no descriptor");

    descriptor_hold = 1;
    wait_results(1);
    expect_idle(1'b1, "the first CU done and the next one held");

    plane_hold = MAX_CU;
    descriptor_hold = MAX_CU;
    source_hold = MAX_CU;
  endtask

  bit stall_watch_busy = 1'b0;
  int stall_reads [2] = '{0, 0};

  task automatic run_backpressure();
    stall_watch_busy = 1'b1;
    fork
      watch_stalls();
    join_none
    while (!segment_finished()) begin
      result_mode = 1;
      wait_cycles(500 + next_random(random_state) % 2500);
      result_mode = 0;
      wait_cycles(200 + next_random(random_state) % 1500);
    end
    while (stall_watch_busy) @(negedge clk);
    $display("[%0t] STATUS.STALLED settled at 1 in %0d reads of held results, at 0 in %0d reads after release",
             $realtime, stall_reads[1], stall_reads[0]);
    if (stall_reads[1] == 0 || stall_reads[0] == 0)
      fail("STATUS.STALLED not read both with a result held and after its release");
  endtask

  // Read STATUS once each held result has waited through the lag, and again once it is taken
  task automatic watch_stalls();
    int waiting;
    while (!segment_finished()) begin
      @(negedge clk);
      if (!(result_mode == 1 && res_valid && !res_ready && core_live)) continue;
      waiting = results_received;
      read_stalled($sformatf("result %0d held", waiting));
      while (results_received == waiting) @(negedge clk);
      read_stalled($sformatf("result %0d taken", waiting));
    end
    stall_watch_busy = 1'b0;
  endtask

  task automatic read_stalled(string state);
    logic [31:0] data;
    wait_cycles(int'((SYNC_LAG + PCLK_PERIOD) / period_ns));
    apb_read(ADDR_STATUS, data);
    if (status_stall_expected < 2) stall_reads[status_stall_expected]++;
    if (status_stall_expected < 2) $display("[%0t] STATUS.STALLED %0d with %s", $realtime, data[2], state);
    else $display("[%0t] STATUS.STALLED %0d with %s, the port changed within the lag", $realtime, data[2], state);
  endtask

  task automatic run_workload();
    int first;
    int last;
    real mean;
    result_mode = 2;
    wait_segment();
    // skip the start, and the last sustained CU, whose search overlaps no load
    first = 4;
    last = cu_total - 3;
    mean = real'(result_cycle[last] - result_cycle[first]) / real'(last - first);
    $display("FIGURE cu_cycles %0d", int'(mean + 0.5));
    if (mean > CU_CYCLES_LIMIT) fail($sformatf("mean interval %0.1f cycles above %0d", mean, CU_CYCLES_LIMIT));
    $display("FIGURE search_cycles %0d", latency[cu_total - 1]);
    if (latency[cu_total - 1] < 0 || latency[cu_total - 1] > SEARCH_CYCLES_LIMIT)
      fail($sformatf("search of a resident CU took %0d cycles, limit %0d", latency[cu_total - 1],
                     SEARCH_CYCLES_LIMIT));
  endtask

  // Main sequence
  initial begin : main
    int unsigned name_hash;
    if (!$value$plusargs("test=%s", test_name)) test_name = "shapes";
    source_alternate = test_name == "window";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    name_hash = seed;
    for (int position = 0; position < test_name.len(); position++)
      name_hash = mix(name_hash, int'(test_name[position]));
    random_state = name_hash | 1;
    apb_random_state = mix(name_hash, 7) | 1;
    $display("[%0t] test %s, seed %0d, clk period %0.3f ns", $realtime, test_name, seed, period_ns);
    load_cases({case_folder, "/", test_name, ".txt"});

    // both resets from time zero, stream offered before the core reset ends
    start_segment(0);
    apb_poll_core = 1'b1;
    #(5.0 * PCLK_PERIOD + 0.3);
    @(negedge pclk);
    preset_n = 1'b1;
    apb_rise_time = $realtime;
    @(negedge clk);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    apb_poll = 1'b1;

    case (test_name)
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "frames": run_frames();
      "apb": run_apb();
      "backpressure": run_backpressure();
      "workload": run_workload();
      default: run_plain();
    endcase

    result_mode = 2;
    apb_poll = 1'b0;
    check_latencies();
    quiet_checks();
    check_enables("at the end of the run", 1'b1);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
