// Enable and clock gate counts

`ifndef UMVE_SIM_COUNTS_SV
`define UMVE_SIM_COUNTS_SV

package umve_sim_counts;

  localparam int PLANE_BANKS = 8;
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
