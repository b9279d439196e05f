diff -ruN a/tb/umve_tb.sv b/tb/umve_tb.sv
--- a/tb/umve_tb.sv
+++ b/tb/umve_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] ADDR_INVALID_COUNT = 8'h10;
   localparam logic [7:0] ADDR_DEC_COUNT = 8'h14;
   localparam logic [7:0] ADDR_REVISION = 8'h18;
-  localparam logic [31:0] REVISION = 32'h0000_0101;
+  localparam logic [31:0] REVISION = 32'h0000_0102;
 
   // Ports
   logic clk = 1'b0;
@@ -1045,6 +1045,28 @@
     if (apb_down && preset_n && apb_high_edges == 2) apb_down = 1'b0;
   end
 
+  // Outputs back low in the cycle after an access
+  always @(negedge pclk) begin
+    if (apb_checking && !apb_sel && (apb_ready || apb_rdata != '0 || apb_slverr))
+      fail($sformatf("APB outputs not low after an access: ready %b rdata %h slverr %b", apb_ready, apb_rdata,
+                     apb_slverr));
+  end
+
+  // Outputs while an APB reset holds STATUS selected, checked at every clk edge
+  bit status_reset_watch = 1'b0;
+  int status_reset_samples = 0;
+
+  always @(negedge clk) begin
+    if (status_reset_watch) begin
+      status_reset_samples++;
+      if (apb_ready || apb_rdata != '0 || apb_slverr) begin
+        fail($sformatf("APB outputs not low in reset with STATUS selected: ready %b rdata %h slverr %b",
+                       apb_ready, apb_rdata, apb_slverr));
+        status_reset_watch = 1'b0;
+      end
+    end
+  end
+
   // Expected APB read data
   function automatic bit core_surely_in_reset(real at);
     if (at < core_fall_time + SYNC_LAG + 3.0 * period_ns) return 1'b0;
@@ -1106,6 +1128,40 @@
     return hold_watch && status_settled(hold_since, at);
   endfunction
 
+  // Result port stall as the core takes it at each clk edge, with the times of its changes.
+  // The level is unknown (2) until the first core reset has acted.
+  real stall_change_time [$];
+  int stall_change_level [$];
+  int stall_level = 2;
+  int status_stall_expected = 2;
+  real status_read_time = 0.0;
+
+  always @(posedge clk) begin
+    int level;
+    level = check_reset_outputs ? int'(res_valid && !res_ready) : 2;
+    if (level != stall_level) begin
+      stall_level = level;
+      stall_change_time.push_back($realtime);
+      stall_change_level.push_back(level);
+      if (stall_change_time.size() > 64) begin
+        void'(stall_change_time.pop_front());
+        void'(stall_change_level.pop_front());
+      end
+    end
+  end
+
+  // STALLED at a read: the port's level once it has held through the synchronizer lag, else 2.
+  // The APB reset does not enter, as that synchronizer is not reset.
+  function automatic int stall_state(real at);
+    int state = 2;
+    for (int index = 0; index < stall_change_time.size(); index++) begin
+      if (stall_change_time[index] > at) break;
+      if (stall_change_time[index] > at - SYNC_LAG) return 2;
+      state = stall_change_level[index];
+    end
+    return state;
+  endfunction
+
   function automatic int flag_state(int flag, real at);
     bit must = 1'b0;
     bit maybe = 1'b0;
@@ -1132,13 +1188,18 @@
           fail($sformatf("CTRL read %h slverr %b, expected %h", data, error, enable_value));
       end
       6'h01: begin
-        if (error || data[31:2] != '0) fail($sformatf("STATUS read %h slverr %b", data, error));
+        if (error || data[31:3] != '0) fail($sformatf("STATUS read %h slverr %b", data, error));
         if (core_surely_in_reset(at) && !data[0]) fail("STATUS.CORE_RESET clear while the core is in reset");
         if (core_surely_live(at - SYNC_LAG) && core_surely_live(at) && data[0])
           fail("STATUS.CORE_RESET set while the core runs");
         if (engine_surely_holding(at) && data[1])
           fail("STATUS.IDLE set while the engine holds a descriptor, a load or a result");
         if (engine_surely_idle(at) && !data[1]) fail("STATUS.IDLE clear with no CU in the engine");
+        status_read_time = at;
+        status_stall_expected = stall_state(at);
+        if (data[0] && data[2]) fail("STATUS.STALLED set with STATUS.CORE_RESET");
+        if (status_stall_expected == 1 && !data[2]) fail("STATUS.STALLED clear while a result waits");
+        if (status_stall_expected == 0 && data[2]) fail("STATUS.STALLED set with no result waiting");
       end
       6'h02: begin
         if (error || data[31:3] != '0) fail($sformatf("ERROR read %h slverr %b", data, error));
@@ -1241,6 +1302,9 @@
     end
   endtask
 
+  // APB resets that hold STATUS selected and read it first after the reset
+  bit apb_reset_status = 1'b0;
+
   // Drive an APB reset, with an attempted access during it and one in the first cycle after it
   task automatic apb_reset_pulse(int length);
     logic [31:0] data;
@@ -1255,10 +1319,22 @@
     apb_sel = 1'b1;
     apb_write = 1'b0;
     apb_addr = ADDR_CTRL;
+    if (apb_reset_status) begin
+      apb_addr = ADDR_STATUS;
+      status_reset_samples = 0;
+      status_reset_watch = 1'b1;
+    end
     @(posedge pclk);
     #1.0;
     apb_enable = 1'b1;
     repeat (3) @(posedge pclk);
+    if (apb_reset_status) begin
+      repeat (length) @(posedge pclk);
+      if (status_reset_watch)
+        $display("[%0t] STATUS selected in the APB reset, outputs low at %0d clk edges", $realtime,
+                 status_reset_samples);
+      status_reset_watch = 1'b0;
+    end
     #1.0;
     apb_sel = 1'b0;
     apb_enable = 1'b0;
@@ -1268,6 +1344,12 @@
     apb_rise_time = $realtime;
     repeat (2) @(posedge pclk);
     $display("[%0t] APB reset ended, access in the next cycle", $realtime);
+    if (apb_reset_status) begin
+      apb_access(1'b0, ADDR_STATUS, '0, data, error);
+      $display("[%0t] STATUS.STALLED %0d in the first cycle after the APB reset", $realtime, data[2]);
+      if (status_stall_expected != 1) fail("no result waited through the APB reset");
+      else if (!data[2]) fail("STATUS.STALLED clear in the first cycle after the APB reset, with a result waiting");
+    end
     apb_access(1'b0, ADDR_CTRL, '0, data, error);
     apb_access(1'b0, ADDR_ERROR, '0, data, error);
   endtask
@@ -1431,6 +1513,8 @@
     result_mode = 1;
     while (!res_valid) @(negedge clk);
     wait_cycles(20);
+    while (!(res_valid && !res_ready)) @(negedge clk);
+    expect_stalled(1'b1, $sformatf("result %0d held before the core reset", results_received));
     switch_on_reset = 1'b1;
     $display("[%0t] result %0d held, %0d decisions applied, plane load %0d at transfer %0d", $realtime,
              results_received, decisions_accepted, plane_loads, plane_transfer);
@@ -1439,13 +1523,23 @@
       begin
         #(SYNC_LAG + 10.0 * period_ns);
         apb_read(ADDR_STATUS, data);
+        $display("[%0t] STATUS %h in the core reset", $realtime, data);
         apb_read(ADDR_CU_COUNT, data);
         apb_read(ADDR_DEC_COUNT, data);
         apb_read(ADDR_ERROR, data);
         apb_write_register(ADDR_INVALID_COUNT, 32'hFFFF_FFFF);
         apb_read(ADDR_INVALID_COUNT, data);
+        apb_poll = 1'b0;
       end
     join
+
+    // read STATUS in the first pclk cycle after the core reset
+    apb_read(ADDR_STATUS, data);
+    $display("[%0t] STATUS.STALLED %0d in the first cycle after the core reset", $realtime, data[2]);
+    if (status_read_time > core_rise_time + 2.0 * PCLK_PERIOD)
+      fail("STATUS not read in the first cycle after the core reset");
+    else if (data[2]) fail("STATUS.STALLED set in the first cycle after the core reset");
+    apb_poll = 1'b1;
     apb_read(ADDR_CU_COUNT, data);
     apb_read(ADDR_STATUS, data);
     release_poll_core();
@@ -1522,6 +1616,18 @@
     apb_reset(12);
     wait_results(9);
     apb_reset(3);
+
+    // APB reset while a result waits, with STATUS selected through it
+    result_mode = 1;
+    while (!(res_valid && !res_ready)) @(negedge clk);
+    expect_stalled(1'b1, $sformatf("result %0d held before the APB reset", results_received));
+    apb_reset_status = 1'b1;
+    apb_reset(4);
+    apb_reset_status = 1'b0;
+    result_mode = 2;
+    wait_results(results_received + 1);
+    expect_stalled(1'b0, $sformatf("result %0d taken after the APB reset", results_received - 1));
+    result_mode = 0;
     wait_segment();
   endtask
 
@@ -1586,6 +1692,7 @@
     apb_write_register(ADDR_CU_COUNT, 32'hFFFF_FFFF);
     apb_write_register(ADDR_REVISION, 32'hFFFF_FFFF);
     apb_read(ADDR_REVISION, data);
+    $display("[%0t] REVISION %h", $realtime, data);
     apb_write_register(8'h40, 32'hFFFF_FFFF);
     apb_read(ADDR_STATUS, data);
     apb_read(8'h40, data);
@@ -1597,6 +1704,25 @@
     for (int read = 0; read < 6; read++) apb_read(ADDR_STATUS, data);
     wait_results(5);
 
+    // result held: STALLED set, and writes of STATUS ignored
+    result_mode = 1;
+    while (!(res_valid && !res_ready)) @(negedge clk);
+    expect_stalled(1'b1, $sformatf("result %0d held", results_received));
+    apb_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
+    apb_read(ADDR_STATUS, data);
+    $display("[%0t] STATUS %h after a write of all ones", $realtime, data);
+    if (!data[2]) fail("STATUS.STALLED clear after a write of STATUS while a result waits");
+    apb_write_register(ADDR_STATUS, 32'h0);
+    apb_read(ADDR_STATUS, data);
+    $display("[%0t] STATUS %h after a write of zero", $realtime, data);
+    if (!data[2]) fail("STATUS.STALLED clear after a write of STATUS while a result waits");
+
+    // result released: STALLED clear once it is taken
+    result_mode = 2;
+    wait_results(results_received + 1);
+    expect_stalled(1'b0, $sformatf("result %0d taken", results_received - 1));
+    result_mode = 0;
+
     // ENABLE cleared: the engine stops at a CU boundary
     apb_write_register(ADDR_CTRL, 32'h0);
     result_mode = 2;
@@ -1658,6 +1784,17 @@
     wait_segment();
   endtask
 
+  task automatic expect_stalled(bit expected, string state);
+    logic [31:0] data;
+    wait_cycles(int'((SYNC_LAG + PCLK_PERIOD) / period_ns));
+    apb_read(ADDR_STATUS, data);
+    $display("[%0t] STATUS.STALLED %0d with %s", $realtime, data[2], state);
+    if (status_stall_expected != int'(expected))
+      fail($sformatf("STATUS read with %s, but the result port changed within the synchronizer lag", state));
+    else if (data[2] != expected)
+      fail($sformatf("STATUS.STALLED %0d with %s, expected %0d", data[2], state, expected));
+  endtask
+
   task automatic expect_idle(bit expected, string state);
     logic [31:0] data;
     wait_cycles(int'((SYNC_LAG + 4.0 * PCLK_PERIOD) / period_ns));
@@ -1689,13 +1826,48 @@
     source_hold = MAX_CU;
   endtask
 
+  bit stall_watch_busy = 1'b0;
+  int stall_reads [2] = '{0, 0};
+
   task automatic run_backpressure();
+    stall_watch_busy = 1'b1;
+    fork
+      watch_stalls();
+    join_none
     while (!segment_finished()) begin
       result_mode = 1;
       wait_cycles(500 + next_random(random_state) % 2500);
       result_mode = 0;
       wait_cycles(200 + next_random(random_state) % 1500);
     end
+    while (stall_watch_busy) @(negedge clk);
+    $display("[%0t] STATUS.STALLED settled at 1 in %0d reads of held results, at 0 in %0d reads after release",
+             $realtime, stall_reads[1], stall_reads[0]);
+    if (stall_reads[1] == 0 || stall_reads[0] == 0)
+      fail("STATUS.STALLED not read both with a result held and after its release");
+  endtask
+
+  // Read STATUS once each held result has waited through the lag, and again once it is taken
+  task automatic watch_stalls();
+    int waiting;
+    while (!segment_finished()) begin
+      @(negedge clk);
+      if (!(result_mode == 1 && res_valid && !res_ready && core_live)) continue;
+      waiting = results_received;
+      read_stalled($sformatf("result %0d held", waiting));
+      while (results_received == waiting) @(negedge clk);
+      read_stalled($sformatf("result %0d taken", waiting));
+    end
+    stall_watch_busy = 1'b0;
+  endtask
+
+  task automatic read_stalled(string state);
+    logic [31:0] data;
+    wait_cycles(int'((SYNC_LAG + PCLK_PERIOD) / period_ns));
+    apb_read(ADDR_STATUS, data);
+    if (status_stall_expected < 2) stall_reads[status_stall_expected]++;
+    if (status_stall_expected < 2) $display("[%0t] STATUS.STALLED %0d with %s", $realtime, data[2], state);
+    else $display("[%0t] STATUS.STALLED %0d with %s, the port changed within the lag", $realtime, data[2], state);
   endtask
 
   task automatic run_workload();
