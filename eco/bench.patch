--- a/tb/umve_tb.sv
+++ b/tb/umve_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] ADDR_INVALID_COUNT = 8'h10;
   localparam logic [7:0] ADDR_DEC_COUNT = 8'h14;
   localparam logic [7:0] ADDR_REVISION = 8'h18;
-  localparam logic [31:0] REVISION = 32'h0000_0100;
+  localparam logic [31:0] REVISION = 32'h0000_0101;
 
   // Ports
   logic clk = 1'b0;
@@ -113,6 +113,7 @@
 
   // Run settings
   string test_name = "shapes";
+  string case_folder = "tests/cases";
   real period_ns = 1.0;
   int unsigned seed = 1;
   int errors = 0;
@@ -185,11 +186,13 @@
   int cu_source_words [MAX_CU];
   logic [63:0] cu_expect [MAX_CU];
   int cu_invalid [MAX_CU];
+  int cu_counted [MAX_CU];
   int cu_errors [MAX_CU];
   int cu_gate_decisions [MAX_CU];
   int cu_gate_results [MAX_CU];
   int cu_load_gate [MAX_CU];
   bit cu_isolate [MAX_CU];
+  int cu_gate_loads [MAX_CU];
   logic [39:0] dec_word [MAX_DEC];
   int dec_gate_descriptors [MAX_DEC];
   int dec_gate_results [MAX_DEC];
@@ -234,10 +237,11 @@
         segment_dec_count[segments] = 0;
         segments++;
       end else if (word == "cu") begin
-        count = $sscanf(line, "%s %h %d %h %d %d %d %d %d %h %d %d %d %d %d %d", word, descriptor,
+        count = $sscanf(line, "%s %h %d %h %d %d %d %d %d %h %d %d %d %d %d %d %d %d", word, descriptor,
                         values[0], values[1], values[2], values[3], values[4], values[5], values[6],
-                        expect_word, values[7], values[8], values[9], values[10], values[11], values[12]);
-        if (count != 16) begin
+                        expect_word, values[7], values[8], values[9], values[10], values[11], values[12],
+                        values[13], values[14]);
+        if (count != 18) begin
           $display("BENCH FAIL: bad case line: %s", line);
           $finish;
         end
@@ -251,11 +255,13 @@
         cu_source_words[total_cus] = values[6];
         cu_expect[total_cus] = expect_word;
         cu_invalid[total_cus] = values[7];
-        cu_errors[total_cus] = values[8];
-        cu_gate_decisions[total_cus] = values[9];
-        cu_gate_results[total_cus] = values[10];
-        cu_load_gate[total_cus] = values[11];
-        cu_isolate[total_cus] = values[12] != 0;
+        cu_counted[total_cus] = values[8];
+        cu_errors[total_cus] = values[9];
+        cu_gate_decisions[total_cus] = values[10];
+        cu_gate_results[total_cus] = values[11];
+        cu_load_gate[total_cus] = values[12];
+        cu_isolate[total_cus] = values[13] != 0;
+        cu_gate_loads[total_cus] = values[14];
         total_cus++;
         segment_cu_count[segments - 1]++;
       end else if (word == "dec") begin
@@ -443,14 +449,14 @@
   function automatic int invalid_results_by(real limit);
     int count = 0;
     for (int unit = 0; unit < results_received; unit++)
-      if (result_time[unit] <= limit) count += cu_invalid[cu_base + unit];
+      if (result_time[unit] <= limit) count += cu_counted[cu_base + unit];
     return count;
   endfunction
 
   function automatic int invalid_descriptors_by(real limit);
     int count = 0;
     for (int unit = 0; unit < descriptors_accepted; unit++)
-      if (descriptor_time[unit] <= limit) count += cu_invalid[cu_base + unit];
+      if (descriptor_time[unit] <= limit) count += cu_counted[cu_base + unit];
     return count;
   endfunction
 
@@ -825,6 +831,13 @@
                          results_received, descriptor_count(results_received)));
         result_seen_time[results_received] = $realtime;
         result_seen = 1'b1;
+        if (cu_gate_loads[cu_base + results_received] > results_received + 1) begin
+          if (bases_read < cu_gate_loads[cu_base + results_received])
+            fail($sformatf("CU %0d: result offered before CU %0d was queued behind it", results_received,
+                           cu_gate_loads[cu_base + results_received] - 1));
+          else $display("[%0t] CU %0d ends with CU %0d queued behind it", $realtime, results_received,
+                        cu_gate_loads[cu_base + results_received] - 1);
+        end
         for (int flag = 0; flag < 3; flag++)
           if (cu_event[results_received][flag] >= 0)
             event_sure[cu_event[results_received][flag]] = $realtime + FLAG_LAG;
@@ -954,7 +967,9 @@
     unit = descriptors_accepted;
     ready_to_send = stream_on && unit < cu_total && unit < descriptor_hold
                     && decisions_accepted >= cu_gate_decisions[cu_base + unit]
-                    && results_received >= cu_gate_results[cu_base + unit];
+                    && results_received >= cu_gate_results[cu_base + unit]
+                    && plane_loads >= cu_gate_loads[cu_base + unit]
+                    && source_loads >= cu_gate_loads[cu_base + unit];
     if (ready_to_send && cu_isolate[cu_base + unit]) begin
       if (plane_loads > unit && source_loads > unit && results_received == unit) isolate_quiet++;
       else isolate_quiet = 0;
@@ -1510,20 +1525,51 @@
     wait_segment();
   endtask
 
+  // Next CU that waits for every earlier result, where the engine drains
+  function automatic int next_drain(int from);
+    for (int unit = from; unit < cu_total; unit++)
+      if (cu_gate_results[cu_base + unit] >= unit) return unit;
+    return MAX_CU;
+  endfunction
+
+  // Read INVALID_COUNT once every result is old enough to be counted, with no descriptor in
+  task automatic check_invalid_count();
+    logic [31:0] data;
+    int expected;
+    while ($realtime < result_time[results_received - 1] + COUNTER_AGE) @(negedge clk);
+    expected = invalid_results_by($realtime);
+    apb_read(ADDR_INVALID_COUNT, data);
+    if (descriptors_accepted != results_received)
+      fail($sformatf("INVALID_COUNT read with %0d descriptors and %0d results", descriptors_accepted,
+                     results_received));
+    else if (data != expected)
+      fail($sformatf("INVALID_COUNT %0d after %0d results, expected exactly %0d", data, results_received,
+                     expected));
+    else $display("[%0t] INVALID_COUNT %0d after %0d results", $realtime, data, results_received);
+  endtask
+
+  // Clear the error flags after each misframed CU, and hold the descriptor at each drain until
+  // INVALID_COUNT has been read there
   task automatic run_frames();
     logic [31:0] data;
     int unit;
+    int handled;
+    handled = 0;
+    descriptor_hold = next_drain(1);
     while (!segment_finished()) begin
       @(negedge clk);
-      if (results_received > 0) begin
-        unit = results_received - 1;
-        if (cu_errors[cu_base + unit] != 0) begin
-          #(FLAG_LAG + PCLK_PERIOD);
-          apb_read(ADDR_ERROR, data);
-          apb_write_register(ADDR_ERROR, data | 32'hFFFF_FFF8);
-          apb_read(ADDR_ERROR, data);
-          while (results_received == unit + 1 && !segment_finished()) @(negedge clk);
-        end
+      if (results_received == handled) continue;
+      handled = results_received;
+      unit = handled - 1;
+      if (cu_errors[cu_base + unit] != 0) begin
+        #(FLAG_LAG + PCLK_PERIOD);
+        apb_read(ADDR_ERROR, data);
+        apb_write_register(ADDR_ERROR, data | 32'hFFFF_FFF8);
+        apb_read(ADDR_ERROR, data);
+      end
+      if (handled == descriptor_hold) begin
+        check_invalid_count();
+        descriptor_hold = next_drain(handled + 1);
       end
     end
   endtask
@@ -1676,13 +1722,14 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "shapes";
     source_alternate = test_name == "window";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
     name_hash = seed;
     for (int position = 0; position < test_name.len(); position++)
       name_hash = mix(name_hash, int'(test_name[position]));
     random_state = name_hash | 1;
     apb_random_state = mix(name_hash, 7) | 1;
     $display("[%0t] test %s, seed %0d, clk period %0.3f ns", $realtime, test_name, seed, period_ns);
-    load_cases({"tests/cases/", test_name, ".txt"});
+    load_cases({case_folder, "/", test_name, ".txt"});
 
     // both resets from time zero, stream offered before the core reset ends
     start_segment(0);
