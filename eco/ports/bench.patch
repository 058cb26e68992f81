--- tb/l1d_bench_pkg.sv
+++ tb/l1d_bench_pkg.sv
@@ -29,6 +29,9 @@
   bit held [bit [47:0]];
   bit fills_waiting = 1'b0;
 
+  // edges from the core reset pin's fall to the L2's own clear, 0 for a neighbour that stops at the pin
+  int l2_reset_lag = 0;
+
   // reset state seen by the checks
   bit core_reset_active = 1'b0;
   bit fabric_reset_active = 1'b0;
--- tb/l1d_l2_model.sv
+++ tb/l1d_l2_model.sv
@@ -31,10 +31,12 @@
   bit valid_register = 1'b0;
   bit [63:0] ids_open = '0;
   longint gap_until = 0;
+  int low_edges = 0;
 
-  // the neighbour shares the core reset pin and takes nothing while it is low
-  assign req_ready = ready_register && rst_n;
-  assign fill_valid = valid_register && rst_n;
+  // the neighbour shares the core reset pin and takes nothing while it is low. with a lag it goes on like a
+  // unit behind a reset synchronizer of its own, and its registers clear at edge l2_reset_lag after the fall.
+  assign req_ready = ready_register && (rst_n || l2_reset_lag > 0);
+  assign fill_valid = valid_register && (rst_n || l2_reset_lag > 0);
 
   initial begin
     fill_id = '0;
@@ -46,7 +48,8 @@
   endfunction
 
   always @(posedge clk) begin
-    if (rst_n !== 1'b1) begin
+    low_edges = rst_n === 1'b1 ? 0 : low_edges + 1;
+    if (rst_n !== 1'b1 && low_edges >= l2_reset_lag) begin
       waiting.delete();
       sending = 1'b0;
       beat = 0;
--- tb/l1d_scoreboard.sv
+++ tb/l1d_scoreboard.sv
@@ -84,7 +84,10 @@
           if (latency_watch && cycle - accepted_cycle[p][wb_tag[8*p +: 8]] > latency_max)
             latency_max = cycle - accepted_cycle[p][wb_tag[8*p +: 8]];
         end
-      begin
+
+      // the lanes' ready clears one edge ahead of their queues, so the sample at edge 4 of a core reset is 0
+      // and not a stall
+      if (core_low_edges != 4) begin
         string message;
         message = l1d_ref::lanes_sampled(lsu_req_ready);
         if (message != "")
--- tb/l1d_tb.sv
+++ tb/l1d_tb.sv
@@ -2928,6 +2928,302 @@
     check_totals();
   endtask
 
+  // every lane holds a resident hit, and a held slice 0 line is freed at the fall, so that its beats are offered
+  // from edge 2 and, with the L2 clearing at edge 4 like the cache, still at edge 4. from edge 4 after the fall
+  // no lane takes a request to the end of the tag clear, and no beat is taken to edge 4 after the rise.
+  task automatic run_reset_ready();
+    bit [47:0] lines [4];
+    int offered;
+    int fill_first [$];
+    int ready_first [$];
+
+    for (int p = 0; p < 4; p++)
+      lines[p] = address(33'd610 + 33'(p), 12 + p, 2 * p + 1);
+    offered = 0;
+    l2_reset_lag = 4;
+
+    for (int round = 0; round < 8; round++) begin
+      bit [47:0] line;
+      realtime fall_phase;
+      realtime rise_phase;
+      int low_edges;
+      bit stop;
+
+      // phases of the fall and of the rise spread over the cycle, low for 20 to 25 ns
+      fall_phase = period_ns * (0.02 + 0.137 * round) * 1ns;
+      rise_phase = period_ns * (0.97 - 0.131 * ((3 * round) % 8)) * 1ns;
+      low_edges = int'($ceil(21.0 / period_ns)) + round % 3;
+
+      for (int p = 0; p < 4; p++)
+        load(p, lines[p], cycle);
+      drain();
+      line = address(33'd620 + 33'(round), 13, 0);
+      held[line] = 1'b1;
+      load(0, line, cycle);
+      step(30);
+      if (!l1d_ref::outstanding_loads())
+        fail($sformatf("reset_ready round %0d: the held slice 0 load was answered", round));
+
+      stop = 1'b0;
+      fork
+        while (!stop) begin
+          for (int p = 0; p < 4; p++)
+            while (commands[p].size() < 3)
+              load(p, lines[p] | (48'($urandom_range(7)) << 4), cycle);
+          step();
+        end
+        begin
+          string faults;
+          int after_rise;
+          int fill_seen;
+          bit fill_reported;
+          bit lane_reported;
+
+          step(12);
+          @(posedge clk_core);
+          #(fall_phase);
+          free_all();
+          rst_core_n = 1'b0;
+          faults = "";
+          after_rise = 0;
+          fill_seen = 0;
+          fill_reported = 1'b0;
+          lane_reported = 1'b0;
+
+          // values sampled at each edge, edge 1 being the first after the pin changed
+          for (int edge_count = 1; edge_count < low_edges + 60; edge_count++) begin
+            @(posedge clk_core);
+            if (edge_count > low_edges)
+              after_rise = edge_count - low_edges;
+            if (edge_count == 4) begin
+              if (lsu_req_valid !== 4'hf)
+                faults = {faults, $sformatf(" lsu_req_valid %b at edge 4 with a load held on every lane;", lsu_req_valid)};
+              if (l2_fill_valid === 1'b1)
+                offered++;
+            end
+
+            if (edge_count >= 4 && after_rise == 0 && lsu_req_ready !== 4'd0 && !lane_reported) begin
+              faults = {faults, $sformatf(" lsu_req_ready %b at edge %0d after the fall with lsu_req_valid %b, so those lanes took a load;",
+                                          lsu_req_ready, edge_count, lsu_req_valid)};
+              lane_reported = 1'b1;
+            end
+            if (after_rise > 0 && lsu_req_ready !== 4'd0) begin
+              if (lsu_req_ready !== 4'hf || after_rise < 46)
+                faults = {faults, $sformatf(" lsu_req_ready %b at edge %0d after the rise, before the tag clear can end;",
+                                            lsu_req_ready, after_rise)};
+              ready_first.push_back(after_rise);
+              break;
+            end
+            if (after_rise > 47) begin
+              faults = {faults, $sformatf(" lsu_req_ready still %b at edge %0d after the rise;", lsu_req_ready, after_rise)};
+              break;
+            end
+
+            if (edge_count >= 4 && after_rise <= 4 && l2_fill_ready !== 1'b0 && !fill_reported) begin
+              faults = {faults, $sformatf(" l2_fill_ready %b at edge %0d after the %s%s;", l2_fill_ready,
+                                          after_rise > 0 ? after_rise : edge_count, after_rise > 0 ? "rise" : "fall",
+                                          l2_fill_valid === 1'b1 ? ", and the beat offered there was taken" : "")};
+              fill_reported = 1'b1;
+            end
+            if (after_rise > 4 && fill_seen == 0 && l2_fill_ready === 1'b1)
+              fill_seen = after_rise;
+
+            if (edge_count == low_edges) begin
+              #(rise_phase);
+              rst_core_n = 1'b1;
+            end
+          end
+          if (fill_seen == 0)
+            faults = {faults, " l2_fill_ready did not rise after the reset;"};
+          if (faults != "")
+            fail($sformatf("reset_ready round %0d, rst_core_n fell %0.3f ns and rose %0.3f ns after an edge:%s", round,
+                           fall_phase, rise_phase, faults));
+          fill_first.push_back(fill_seen);
+          stop = 1'b1;
+        end
+      join
+      drain();
+    end
+
+    l2_reset_lag = 0;
+    ready_first.sort();
+    fill_first.sort();
+    $display("note: reset_ready: lsu_req_ready first sampled 1 at edge %0d to %0d and l2_fill_ready at edge %0d to %0d after the rise, a beat offered at edge 4 after the fall in %0d of 8 resets",
+             ready_first.size() > 0 ? ready_first[0] : 0, ready_first.size() > 0 ? ready_first[$] : 0,
+             fill_first.size() > 0 ? fill_first[0] : 0, fill_first.size() > 0 ? fill_first[$] : 0, offered);
+    if (offered != 8)
+      fail($sformatf("reset_ready: a fill beat was offered at edge 4 after the fall in only %0d of 8 resets", offered));
+    check_totals();
+  endtask
+
+  // hits streamed on four lanes to lines installed after the acquire that enters a new half, while the sweep
+  // of the other half runs in every slice. every hit returns at edge 8 after its acceptance edge.
+  task automatic sweep_stream(int crossing, int spacing, int count);
+    bit [47:0] lines [4];
+    bit streamed [4][256];
+    longint hits_before;
+    longint misses_before;
+    longint hits;
+    longint misses;
+    longint start;
+    int epoch;
+    int returned;
+    int wrong;
+    int busy_reads;
+    int reads;
+    bit streaming;
+
+    // epoch to the last of its half, then the crossing
+    epoch = int'(l1d_ref::acquires_accepted % 256);
+    for (int i = 0; i < 127 - epoch % 128; i++)
+      acquire(i % 4, cycle);
+    drain_commands();
+    step(20);
+    ahb_expect(STATUS, {22'd0, 1'b1, 1'b0, 8'(l1d_ref::acquires_accepted)}, 32'h0000_03ff);
+    read_counters(hits_before, misses_before);
+    acquire(0, cycle);
+    drain_commands();
+
+    // one miss a lane, each in a slice of its own, then 12 idle cycles
+    for (int p = 0; p < 4; p++) begin
+      lines[p] = address(33'd640 + 33'(4 * crossing + p), 3 + crossing % 8, 2 * p + crossing % 2);
+      load(p, lines[p], cycle + 2);
+    end
+    drain();
+    step(8);
+
+    foreach (streamed[p, t])
+      streamed[p][t] = 1'b0;
+    returned = 0;
+    wrong = 0;
+    busy_reads = 0;
+    reads = 0;
+    streaming = 1'b1;
+    start = cycle + 1;
+    fork
+      begin
+        int pushed [4] = '{default: 0};
+        while (pushed[0] < count || pushed[1] < count || pushed[2] < count || pushed[3] < count) begin
+          for (int p = 0; p < 4; p++)
+            while (commands[p].size() < 3 && pushed[p] < count) begin
+              bit [7:0] tag;
+              tag = take_tag(p);
+              streamed[p][tag] = 1'b1;
+              push(p, 2'd0, lines[p] | (48'(pushed[p] % 8) << 4), '0, '0, tag, start + longint'(spacing * pushed[p]));
+              pushed[p]++;
+            end
+          step();
+        end
+        drain_commands();
+        streaming = 1'b0;
+      end
+      while (streaming) begin
+        bit [31:0] status;
+        int result;
+        ahb_read(STATUS, status, result);
+        if (result == OKAY && streaming) begin
+          reads++;
+          if (status[8] === 1'b1)
+            busy_reads++;
+        end
+      end
+      for (int waited = 0; returned < 4 * count && waited < spacing * count + 200; waited++) begin
+        @(posedge clk_core);
+        for (int p = 0; p < 4; p++)
+          if (wb_valid[p] === 1'b1 && streamed[p][wb_tag[8*p +: 8]]) begin
+            bit [7:0] tag;
+            longint taken;
+            tag = wb_tag[8*p +: 8];
+            taken = cycle - accepted_cycle[p][tag];
+            streamed[p][tag] = 1'b0;
+            returned++;
+            if (taken != 8) begin
+              wrong++;
+              if (wrong <= 2)
+                fail($sformatf("sweep_latency crossing %0d: lane %0d hit accepted at cycle %0d returned after %0d cycles, expected 8",
+                               crossing, p, accepted_cycle[p][tag], taken));
+            end
+          end
+      end
+    join
+    drain();
+
+    $display("note: sweep_latency crossing %0d to epoch %0d: %0d of %0d hits at one every %0d cycles returned in other than 8 cycles, STATUS showed the sweep busy in %0d of %0d reads during the stream",
+             crossing, l1d_ref::acquires_accepted % 256, wrong, returned, spacing, busy_reads, reads);
+    if (returned != 4 * count)
+      fail($sformatf("sweep_latency crossing %0d: %0d of %0d streamed hits were written back", crossing, returned, 4 * count));
+    if (wrong > 0)
+      fail($sformatf("sweep_latency crossing %0d: %0d of %0d hits took other than 8 cycles beside the sweep", crossing,
+                     wrong, returned));
+    if (busy_reads == 0)
+      fail($sformatf("sweep_latency crossing %0d: no STATUS read during the stream showed the sweep busy", crossing));
+    read_counters(hits, misses);
+    if (hits - hits_before != 4 * count || misses - misses_before != 4)
+      fail($sformatf("sweep_latency crossing %0d: %0d hits and %0d misses, expected %0d and 4", crossing, hits - hits_before,
+                     misses - misses_before, 4 * count));
+  endtask
+
+  task automatic run_sweep_latency();
+    sweep_stream(0, 1, 300);
+    sweep_stream(1, 3, 300);
+    check_totals();
+  endtask
+
+  // a list that holds one of these tests runs here and ends the run, since only the 1.0 GHz product's bench
+  // takes lists of its own. the other names in it must be tests that both products' benches have.
+  task automatic run_port_list();
+    string names [$];
+    int from;
+    bit listed;
+    from = 0;
+    listed = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    foreach (names[i])
+      if (names[i] == "reset_ready" || names[i] == "sweep_latency")
+        listed = 1;
+    if (!listed)
+      return;
+
+    foreach (names[i]) begin
+      if (i > 0)
+        $display("test %s from core cycle %0d", names[i], cycle);
+      watchdog_cycles = cycle + 40000;
+      case (names[i])
+        "workload": run_workload();
+        "miss": run_miss();
+        "store": run_store();
+        "order": run_order();
+        "epoch": run_epoch();
+        "fill_race": run_fill_race();
+        "ahb": run_ahb();
+        "reset_core": run_reset_core();
+        "reset_fabric": run_reset_fabric();
+        "reset_both": run_reset_both();
+        "parity": run_parity();
+        "cases": run_cases();
+        "reset_ready": run_reset_ready();
+        "sweep_latency": run_sweep_latency();
+        default: fail($sformatf("unknown run %s", names[i]));
+      endcase
+    end
+    step(10);
+    $display("run %s ended at core cycle %0d: %0d loads, %0d writebacks, %0d line reads, %0d L2 stores",
+             test_name, cycle, l1d_ref::loads_accepted, l1d_ref::writebacks, l1d_ref::line_reads, l1d_ref::l2_stores);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %0d errors in %s", errors, test_name);
+    $finish;
+
+    // a finish may end the run only at the end of the time step, so wait here rather than return to the main
+    // sequence, which would take the list as an unknown test
+    step();
+  endtask
+
   // main sequence
   initial begin
     $display("run %s, seed %0d, clk_core %0.3f ns, clk_fabric %0.3f ns", test_name, seed, period_ns, 4.0 * period_ns);
@@ -2937,3 +3233,4 @@
-    step(2);
-    rst_core_n = 1'b1;
-    wait_ready();
+    step(2);
+    rst_core_n = 1'b1;
+    wait_ready();
+    run_port_list();
