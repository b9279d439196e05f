// Enable and clock gate counts

`ifndef UMVE_SIM_COUNTS_SV
`define UMVE_SIM_COUNTS_SV

package umve_sim_counts;

  // Plane banks of the level: four wide banks, or eight of 256x128
`ifdef UMVE_WIDE_BANKS
  localparam int PLANE_BANKS = 4;
`else
  localparam int PLANE_BANKS = 8;
`endif
  localparam int SOURCE_WORDS = 43;

  // Instances found by their paths
  int plane_banks_seen [PLANE_BANKS] = '{default: 0};
  int plane_banks_unnamed = 0;
  int source_memories_seen = 0;
  int word_gates_seen [SOURCE_WORDS] = '{default: 0};
  int other_gates_seen = 0;

  // Cycles with ce_in high, and those of them with we_in high
  longint plane_enabled [PLANE_BANKS] = '{default: 0};
  longint plane_written [PLANE_BANKS] = '{default: 0};
  longint source_enabled = 0;
  longint source_written = 0;

  // Cycles in which a clock gate opens
  longint word_gate_opened [SOURCE_WORDS] = '{default: 0};
  longint other_gate_opened = 0;

  // Return the number that follows a name in an instance path, or -1.
  // RTL paths and flattened netlist paths both print as u_bank1.u_ram or u_source_array.word[19].
  function automatic int path_number(string path, string name);
    int position;
    int value;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) != name) continue;
      position = start + name.len();
      if (position >= path.len() || path[position] < "0" || path[position] > "9") continue;
      value = 0;
      while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
        value = 10 * value + int'(path[position] - "0");
        position++;
      end
      return value;
    end
    return -1;
  endfunction

  // Clock gating rules, checked once at the end of every run
  // A random start can open a gate or clock a macro in the cycles before the synchronized reset acts,
  // so counts that must match may differ by the tolerance.
  localparam int GATING_TOLERANCE = 2;
  localparam int STAGE_GROUPS = 11;

  string memory_paths [$];
  longint memory_idle [$];
  int memory_state [$];
  real cycle_time = -1.0;
  longint reset_cycles = 0;
  longint split_cycles = 0;
  string first_split = "";

  string gate_paths [$];
  int gate_group [$];
  longint gate_openings [$];
  longint gate_test_cycles [$];

  bit gating_checked = 0;

  function automatic bit path_has(string path, string name);
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) return 1;
    end
    return 0;
  endfunction

  // Return the enable group of a datapath stage gate, 0 for issue_valid and k + 1 for valid[k], or -1
  function automatic int stage_group(string path);
    int stage;
    if (path_has(path, "u_datapath.u_s0_gate")) return 0;
    if (path_has(path, "u_align.u_s0_gate")) return 0;
    if (path_has(path, "u_align.u_s1_gate")) return 1;
    if (path_has(path, "u_row_rotate.u_s1_gate")) return 1;
    if (path_has(path, "u_source_array.lane_select[") && path_has(path, "u_s1_gate")) return 1;
    stage = path_number(path, "u_satd_lane.stage_gate[");
    if (stage >= 2 && stage <= 6) return stage;
    stage = path_number(path, "u_accumulate.stage_gate[");
    if (stage >= 0 && stage < STAGE_GROUPS) return stage;
    return -1;
  endfunction

  // Register each macro and gate for the gating rules
  function automatic int gating_memory(string path);
    memory_paths.push_back(path);
    memory_idle.push_back(0);
    memory_state.push_back(0);
    return memory_paths.size() - 1;
  endfunction

  function automatic int gating_gate(string path);
    gate_paths.push_back(path);
    gate_group.push_back(stage_group(path));
    gate_openings.push_back(0);
    gate_test_cycles.push_back(0);
    return gate_paths.size() - 1;
  endfunction

  // Judge the macro edges of one clock cycle
  // Every macro gate opens in reset, so a cycle in which some macro sees ce_in low must clock them all.
  // A macro clocked with ce_in high in a reset cycle is not idle, which is why idle edges are not
  // compared by count.
  function automatic void close_cycle();
    int clocked;
    int idle;
    string names;
    clocked = 0;
    idle = 0;
    foreach (memory_state[macro]) begin
      if (memory_state[macro] != 0) clocked++;
      if (memory_state[macro] == 2) idle++;
    end
    if (idle != 0) reset_cycles++;
    if (idle != 0 && clocked < memory_state.size()) begin
      split_cycles++;
      if (first_split == "") begin
        names = "";
        foreach (memory_state[macro]) begin
          if (2 * idle > memory_state.size() ? memory_state[macro] == 0 : memory_state[macro] == 2) begin
            names = {names, " ", memory_paths[macro]};
          end
        end
        if (2 * idle > memory_state.size()) names = {" not clocked:", names};
        else names = {" idle:", names};
        first_split = $sformatf("at %0.3f, %0d of %0d macros clocked, %0d with ce_in low,%s", cycle_time, clocked,
                                memory_state.size(), idle, names);
      end
    end
    foreach (memory_state[macro]) memory_state[macro] = 0;
  endfunction

  // Count a macro edge
  function automatic void memory_edge(int macro, bit idle, real now);
    if (now != cycle_time) begin
      close_cycle();
      cycle_time = now;
    end
    memory_state[macro] = idle ? 2 : 1;
    if (idle) memory_idle[macro]++;
  endfunction

  function automatic void gate_opening(int gate);
    gate_openings[gate]++;
  endfunction

  function automatic void gate_test_enable(int gate, bit enabled);
    if (enabled) gate_test_cycles[gate]++;
  endfunction

  // Flag each count that is off the median of its rule by more than the tolerance
  function automatic int spread_failures(string rule, string paths [$], longint counts [$], output longint middle,
                                         output longint spread);
    longint sorted [$];
    int failures;
    middle = 0;
    spread = 0;
    if (counts.size() == 0) return 0;
    sorted = counts;
    sorted.sort();
    middle = sorted[sorted.size() / 2];
    spread = sorted[sorted.size() - 1] - sorted[0];
    failures = 0;
    for (int i = 0; i < counts.size(); i++) begin
      if (counts[i] > middle + GATING_TOLERANCE || counts[i] + GATING_TOLERANCE < middle) begin
        $error("gating: %s, %s has %0d against %0d", rule, paths[i], counts[i], middle);
        failures++;
      end
    end
    return failures;
  endfunction

  function automatic string verdict(int failures);
    return failures == 0 ? "PASS" : $sformatf("FAIL, %0d off by more than %0d", failures, GATING_TOLERANCE);
  endfunction

  // Check every rule once
  function automatic void check_gating();
    string paths [$];
    longint counts [$];
    longint middle;
    longint spread;
    longint group_middle [STAGE_GROUPS];
    int group_size [STAGE_GROUPS];
    string sizes;
    string middles;
    int failures;
    int rule_failures;
    int last;
    int grouped;
    if (gating_checked) return;
    gating_checked = 1;
    failures = 0;

    // Macros clocked together in reset
    close_cycle();
    rule_failures = split_cycles > GATING_TOLERANCE;
    if (rule_failures != 0) begin
      $error("gating: macros clocked apart in %0d cycles with ce_in low, first %s", split_cycles, first_split);
    end
    $display("gating: macros clocked together in reset, %0d macros, %0d cycles with ce_in low, %0d of them split, %s",
             memory_paths.size(), reset_cycles, split_cycles, rule_failures == 0 ? "PASS"
             : $sformatf("FAIL, more than %0d", GATING_TOLERANCE));
    failures += rule_failures;

    // Openings of the stage gates that share a valid
    rule_failures = 0;
    grouped = 0;
    sizes = "";
    middles = "";
    for (int group = 0; group < STAGE_GROUPS; group++) begin
      paths.delete();
      counts.delete();
      for (int gate = 0; gate < gate_paths.size(); gate++) begin
        if (gate_group[gate] != group) continue;
        paths.push_back(gate_paths[gate]);
        counts.push_back(gate_openings[gate]);
      end
      rule_failures += spread_failures("stage gate openings", paths, counts, group_middle[group], spread);
      group_size[group] = paths.size();
      grouped += paths.size();
      sizes = {sizes, $sformatf(" %0d", paths.size())};
      middles = {middles, $sformatf(" %0d", group_middle[group])};
    end
    $display("gating: stage gate openings by valid, %0d gates in groups of%s, medians%s, %s", grouped, sizes, middles,
             verdict(rule_failures));
    failures += rule_failures;

    // Openings along the valid pipeline, which a later stage can only lose to a reset
    rule_failures = 0;
    last = -1;
    for (int group = 0; group < STAGE_GROUPS; group++) begin
      if (group_size[group] == 0) continue;
      if (last >= 0 && group_middle[group] > group_middle[last] + GATING_TOLERANCE) begin
        $error("gating: stage gates on valid[%0d] open %0d times, more than the %0d of the stage before", group - 1,
               group_middle[group], group_middle[last]);
        rule_failures++;
      end
      last = group;
    end
    $display("gating: stage gate openings along the pipeline, %s", verdict(rule_failures));
    failures += rule_failures;

    // Cycles with the test enable high, alike at every gate
    rule_failures = spread_failures("gate cycles with SE high", gate_paths, gate_test_cycles, middle, spread);
    $display("gating: gate cycles with SE high, %0d gates, median %0d, spread %0d, %s", gate_paths.size(), middle,
             spread, verdict(rule_failures));
    failures += rule_failures;

    if (failures != 0) $error("gating: FAIL, %0d counts break the clock gating rules", failures);
  endfunction

  // Register each instance
  function automatic int plane_bank(string path);
    int bank;
    bank = path_number(path, "u_bank");
    if (bank < 0 || bank >= PLANE_BANKS) begin
      plane_banks_unnamed++;
      return -1;
    end
    plane_banks_seen[bank]++;
    return bank;
  endfunction

  function automatic void source_memory();
    source_memories_seen++;
  endfunction

  function automatic int gate_word(string path);
    int word;
    word = path_number(path, "u_source_array.word[");
    if (word < 0 || word >= SOURCE_WORDS) begin
      other_gates_seen++;
      return -1;
    end
    word_gates_seen[word]++;
    return word;
  endfunction

  // Count one clock edge
  function automatic void plane_cycle(int bank, bit write);
    if (bank < 0) return;
    plane_enabled[bank]++;
    if (write) plane_written[bank]++;
  endfunction

  function automatic void source_cycle(bit write);
    source_enabled++;
    if (write) source_written++;
  endfunction

  function automatic void gate_opened(int word);
    if (word < 0) other_gate_opened++;
    else word_gate_opened[word]++;
  endfunction

endpackage

`endif
