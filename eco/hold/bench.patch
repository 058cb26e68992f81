--- tb/l1d_tb.sv
+++ tb/l1d_tb.sv
@@ -7,6 +7,7 @@
 
   localparam bit [11:0] CTRL = 12'h000;
   localparam bit [11:0] STATUS = 12'h004;
+  localparam bit [11:0] COUNTER_HOLD = 12'h008;
   localparam bit [11:0] HIT_LO = 12'h010;
   localparam bit [11:0] HIT_HI = 12'h014;
   localparam bit [11:0] MISS_LO = 12'h018;
@@ -159,7 +160,7 @@
   realtime core_half;
   realtime fabric_half;
   string test_name = "workload";
-  string case_folder = "build/eco/source/tests/cases";
+  string case_folder = "build/hold/source/tests/cases";
   int seed = 1;
   longint watchdog_cycles = 40000;
   real fabric_ratios [] = '{0.45, 0.7, 1.3};
@@ -170,6 +171,7 @@
       period_ns = text.atoreal();
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_folder));
     core_half = period_ns * 0.5 * 1ns;
     fabric_half = period_ns * 2.0 * 1ns;
     fork
@@ -261,8 +263,43 @@
     ahb_hwrite = 1'b0;
   endtask
 
+  // each clk_fabric edge by its position among the clk_core edges, the count of those before it. the
+  // model takes the COUNTER_HOLD writes and fabric resets from the bus as the slave does.
+  longint fabric_position = 0;
+  longint transfer_started = 0;
+  longint transfer_ended = 0;
+  int fabric_low = 0;
+  int fabric_high = 0;
+  bit slave_running = 1'b0;
+  bit hold_write_open = 1'b0;
+
+  always @(posedge clk_fabric) begin
+    fabric_position = cycle;
+    if (rst_fabric_n !== 1'b1) begin
+      fabric_low++;
+      fabric_high = 0;
+    end
+    else begin
+      fabric_low = 0;
+      fabric_high++;
+    end
+    if (fabric_low == 3) begin
+      slave_running = 1'b0;
+      hold_write_open = 1'b0;
+      l1d_ref::hold_fabric_reset(cycle);
+    end
+    if (fabric_high == 3)
+      slave_running = 1'b1;
+    if (slave_running && ahb_hready === 1'b1) begin
+      if (hold_write_open)
+        l1d_ref::hold_written(ahb_hwdata[0], cycle);
+      hold_write_open = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 &&
+                        ahb_haddr[11:2] == COUNTER_HOLD[11:2];
+    end
+  end
+
   // the master works on the falling fabric edge, where the slave's outputs are settled for the next rising edge
-  task automatic ahb_transfer(input bit write, input bit [11:0] offset, input bit [31:0] write_data,
+  task automatic bus_transfer(input bit write, input bit [11:0] offset, input bit [31:0] write_data,
                               output bit [31:0] read_data, output int result, output int waits);
     bit error_first;
     int stalls;
@@ -292,6 +329,7 @@
     ahb_hwrite = write;
     ahb_hsize = 3'd2;
     @(negedge clk_fabric);
+    transfer_started = fabric_position;
     ahb_idle();
     ahb_hwdata = write_data;
 
@@ -316,6 +354,7 @@
           result = OKAY;
         end
         @(negedge clk_fabric);
+        transfer_ended = fabric_position;
         return;
       end
       if (ahb_hreadyout !== 1'b0)
@@ -334,7 +373,37 @@
   endtask
 
   function automatic bit unmapped(bit [11:0] offset);
-    return !(offset[11:2] inside {10'h000, 10'h001, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008});
+    return !(offset[11:2] inside {10'h000, 10'h001, 10'h002, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008});
+  endfunction
+
+  // COUNTER_HOLD, the counters and the latched high words against the model
+  function automatic void hold_read_check(bit [11:0] offset, bit [31:0] data, int result, int waits);
+    if (offset[11:2] == COUNTER_HOLD[11:2] && result != ABORTED &&
+        (result != OKAY || waits != 0 || data !== l1d_ref::hold_read()))
+      fail($sformatf("COUNTER_HOLD read at %03h gave %08h with result %0d after %0d wait states, expected %08h", offset,
+                     data, result, waits, l1d_ref::hold_read()));
+  endfunction
+
+  function automatic void counter_read_check(bit [11:0] offset, bit [31:0] data, int result, int generation,
+                                             longint started, longint ended);
+    string message;
+    if (result != OKAY || l1d_ref::generation != generation)
+      return;
+    message = "";
+    case (offset[11:2])
+      HIT_LO[11:2]: message = l1d_ref::counter_read(0, data, started, ended);
+      MISS_LO[11:2]: message = l1d_ref::counter_read(1, data, started, ended);
+      HIT_HI[11:2], MISS_HI[11:2]: begin
+        int counter;
+        counter = offset[11:2] == HIT_HI[11:2] ? 0 : 1;
+        if (data !== l1d_ref::counters.high[counter])
+          message = $sformatf("read of %03h gave %08h, expected the latched high word %08h", offset, data,
+                              l1d_ref::counters.high[counter]);
+      end
+      default: ;
+    endcase
+    if (message != "")
+      fail(message);
   endfunction
 
   // a WRAP_STALL read is checked against the counts at its start and end, or across a core reset in it
@@ -346,6 +415,8 @@
     generation = l1d_ref::generation;
     least = l1d_ref::wrap_stall_least();
     ahb_transfer(1'b0, offset, '0, data, result, waits);
+    hold_read_check(offset, data, result, waits);
+    counter_read_check(offset, data, result, generation, transfer_started, transfer_ended);
     if (offset == CTRL && result == OKAY && waits != 0)
       fail($sformatf("CTRL read took %0d wait states", waits));
     if (unmapped(offset) && result != ABORTED && (result != OKAY || waits != 0 || data != 32'd0))
@@ -436,6 +507,146 @@
     @(negedge clk_fabric);
   endtask
 
+  // transfers back to back, each address phase in the last cycle of the data phase before it. COUNTER_HOLD
+  // reads are checked as they end, counter reads afterwards in their order.
+  task automatic bus_burst(input bit writes [], input bit [11:0] offsets [], input bit [31:0] values [],
+                           output bit [31:0] data [], output int results [], output int waits []);
+    longint started [];
+    longint ended [];
+    int generation;
+    int stalls;
+    data = new[offsets.size()];
+    results = new[offsets.size()];
+    waits = new[offsets.size()];
+    started = new[offsets.size()];
+    ended = new[offsets.size()];
+    foreach (offsets[i]) begin
+      data[i] = '0;
+      results[i] = HUNG;
+      waits[i] = 0;
+    end
+    @(negedge clk_fabric);
+    stalls = 0;
+    while (ahb_hreadyout !== 1'b1 && stalls < 64) begin
+      stalls++;
+      @(negedge clk_fabric);
+    end
+    if (stalls >= 64) begin
+      fail($sformatf("AHB bus never ready for the transfers from %03h", offsets[0]));
+      return;
+    end
+    generation = l1d_ref::generation;
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = offsets[0];
+    ahb_hwrite = writes[0];
+    ahb_hsize = 3'd2;
+    foreach (offsets[i]) begin
+      bit error_first;
+      @(negedge clk_fabric);
+      started[i] = fabric_position;
+      if (i > 0)
+        ended[i - 1] = fabric_position;
+      ahb_idle();
+      if (writes[i])
+        ahb_hwdata = values[i];
+      error_first = 1'b0;
+      while (ahb_hreadyout !== 1'b1 && waits[i] <= 64) begin
+        if (ahb_hresp === 1'b1)
+          error_first = 1'b1;
+        waits[i]++;
+        @(negedge clk_fabric);
+      end
+      if (waits[i] > 64) begin
+        fail($sformatf("transfer %0d at %03h hung in a back to back run", i, offsets[i]));
+        return;
+      end
+      data[i] = ahb_hrdata;
+      if (ahb_hresp === 1'b1 && error_first)
+        results[i] = ERROR;
+      else if (ahb_hresp === 1'b0 && !error_first)
+        results[i] = OKAY;
+      else
+        fail($sformatf("transfer %0d at %03h ended with hresp %b after %0d wait states", i, offsets[i], ahb_hresp,
+                       waits[i]));
+      if (!writes[i]) begin
+        hold_read_check(offsets[i], data[i], results[i], waits[i]);
+        if (unmapped(offsets[i]) && (results[i] != OKAY || waits[i] != 0 || data[i] != 32'd0))
+          fail($sformatf("back to back read of unmapped offset %03h gave %08h with result %0d", offsets[i], data[i],
+                         results[i]));
+      end
+      if (writes[i] && (results[i] != OKAY || waits[i] != 0))
+        fail($sformatf("back to back write to %03h ended with result %0d after %0d wait states", offsets[i],
+                       results[i], waits[i]));
+      if (i + 1 < offsets.size()) begin
+        ahb_hsel = 1'b1;
+        ahb_htrans = 2'b10;
+        ahb_haddr = offsets[i + 1];
+        ahb_hwrite = writes[i + 1];
+      end
+    end
+    @(negedge clk_fabric);
+    ended[offsets.size() - 1] = fabric_position;
+    foreach (offsets[i])
+      if (!writes[i])
+        counter_read_check(offsets[i], data[i], results[i], generation, started[i], ended[i]);
+  endtask
+
+  // one process drives the bus, so that the simulator builds each kind of bus cycle once and not at every
+  // call. ahb_transfer and ahb_burst hand it their transfers and wait.
+  int master_asked = 0;
+  int master_done = 0;
+  bit master_burst = 1'b0;
+  bit master_writes [];
+  bit [11:0] master_offsets [];
+  bit [31:0] master_values [];
+  bit [31:0] master_data [];
+  int master_results [];
+  int master_waits [];
+
+  initial
+    forever begin
+      wait (master_done != master_asked);
+      if (master_burst)
+        bus_burst(master_writes, master_offsets, master_values, master_data, master_results, master_waits);
+      else
+        bus_transfer(master_writes[0], master_offsets[0], master_values[0], master_data[0], master_results[0],
+                     master_waits[0]);
+      master_done++;
+    end
+
+  task automatic ahb_transfer(input bit write, input bit [11:0] offset, input bit [31:0] write_data,
+                              output bit [31:0] read_data, output int result, output int waits);
+    master_burst = 1'b0;
+    master_writes = new[1];
+    master_offsets = new[1];
+    master_values = new[1];
+    master_data = new[1];
+    master_results = new[1];
+    master_waits = new[1];
+    master_writes[0] = write;
+    master_offsets[0] = offset;
+    master_values[0] = write_data;
+    master_asked++;
+    wait (master_done == master_asked);
+    read_data = master_data[0];
+    result = master_results[0];
+    waits = master_waits[0];
+  endtask
+
+  task automatic ahb_burst(input bit writes [], input bit [11:0] offsets [], input bit [31:0] values [],
+                           output bit [31:0] data [], output int results [], output int waits []);
+    master_burst = 1'b1;
+    master_writes = writes;
+    master_offsets = offsets;
+    master_values = values;
+    master_asked++;
+    wait (master_done == master_asked);
+    data = master_data;
+    results = master_results;
+    waits = master_waits;
+  endtask
+
   // reads back to back in the quiet design. pairs 2k and 2k + 1 differ only in STATUS or WRAP_STALL second,
   // and pairs 0 to 3 in STATUS or WRAP_STALL first. with an even clock ratio every pair of one kind takes the
   // same wait states, so WRAP_STALL must take those of STATUS in either place.
@@ -511,8 +722,9 @@
     drain();
     step(40);
     read_counters(hits, misses);
-    if (hits + misses != l1d_ref::loads_accepted)
-      fail($sformatf("counters: %0d hits + %0d misses, but %0d loads since reset", hits, misses, l1d_ref::loads_accepted));
+    if (hits + misses < l1d_ref::counted_least(cycle) || hits + misses > l1d_ref::counted_most(cycle))
+      fail($sformatf("counters: %0d hits + %0d misses, but %0d to %0d of the %0d loads since reset counted", hits,
+                     misses, l1d_ref::counted_least(cycle), l1d_ref::counted_most(cycle), l1d_ref::loads_accepted));
     expect_status();
     expect_wrap_stall("quiet design");
   endtask
@@ -887,6 +1099,565 @@
                      kept));
   endtask
 
+  // counter hold
+
+  bit traffic_on = 1'b0;
+  bit traffic_running = 1'b0;
+
+  task automatic l2_defaults();
+    ready_percent = 100;
+    stall_until = 0;
+    fill_delay_min = 2;
+    fill_delay_max = 2;
+    beat_gap_percent = 0;
+    beat_gap_cycles = 0;
+    fill_reorder = 1'b0;
+  endtask
+
+  // random loads and stores while traffic_on is set
+  task automatic traffic(int tags, int store_percent, int sets);
+    traffic_running = 1'b1;
+    while (traffic_on)
+      random_mix(10, tags, store_percent, 0, 1, 2, sets);
+    traffic_running = 1'b0;
+  endtask
+
+  task automatic traffic_stop();
+    traffic_on = 1'b0;
+    while (traffic_running)
+      step();
+  endtask
+
+  // four hits a cycle, lane p on resident lines of slice 2p
+  bit stream_on = 1'b0;
+  bit stream_busy = 1'b0;
+
+  task automatic hit_stream();
+    int position [4] = '{default: 0};
+    stream_busy = 1'b1;
+    while (stream_on) begin
+      for (int p = 0; p < 4; p++)
+        while (commands[p].size() < 4) begin
+          load(p, address(33'd5, position[p] / 8 % 8, 2 * p, position[p] % 8), cycle);
+          position[p]++;
+        end
+      step();
+    end
+    stream_busy = 1'b0;
+  endtask
+
+  task automatic resident_lines();
+    for (int p = 0; p < 4; p++)
+      for (int set = 0; set < 8; set++)
+        load(p, address(33'd5, set, 2 * p), cycle);
+    drain();
+  endtask
+
+  task automatic stream_stop();
+    stream_on = 1'b0;
+    while (stream_busy)
+      step();
+  endtask
+
+  // both counters read twice, to be equal when the reads lie under one hold
+  task automatic read_twice(string what);
+    longint hits [2];
+    longint misses [2];
+    longint held_before;
+    held_before = l1d_ref::counters.held_reads;
+    read_counters(hits[0], misses[0]);
+    read_counters(hits[1], misses[1]);
+    if (l1d_ref::counters.hold && l1d_ref::counters.held_reads - held_before == 2 &&
+        (hits[1] != hits[0] || misses[1] != misses[0]))
+      fail($sformatf("%s: counters moved under the hold, hits %0d then %0d, misses %0d then %0d", what, hits[0],
+                     hits[1], misses[0], misses[1]));
+  endtask
+
+  // HOLD set and cleared under traffic, with slow fills keeping misses open across each write
+  task automatic run_hold_traffic();
+    longint kept_before;
+    longint held_before;
+    longint kept;
+    longint held;
+    longint maybe;
+    int open_at_write;
+
+    l2_defaults();
+    resident_lines();
+    ready_percent = 80;
+    fill_delay_min = 60;
+    fill_delay_max = 240;
+    fill_reorder = 1'b1;
+    beat_gap_percent = 30;
+    kept_before = l1d_ref::counters.kept_out;
+    held_before = l1d_ref::counters.held_reads;
+    open_at_write = 0;
+    traffic_on = 1'b1;
+    fork
+      traffic(10, 15, 4);
+    join_none
+    step(200);
+    for (int round = 0; round < 6; round++) begin
+      open_at_write += int'(l1d_ref::outstanding_loads() > 0);
+      ahb_write(COUNTER_HOLD, 32'd1);
+      read_twice($sformatf("round %0d", round));
+      step($urandom_range(150));
+      read_twice($sformatf("round %0d, later", round));
+      open_at_write += int'(l1d_ref::outstanding_loads() > 0);
+      ahb_write(COUNTER_HOLD, 32'd0);
+      read_twice($sformatf("round %0d, after the hold", round));
+      step(50 + $urandom_range(200));
+    end
+    traffic_stop();
+    drain(8000);
+    kept = l1d_ref::counters.kept_out - kept_before;
+    held = l1d_ref::counters.held_reads - held_before;
+    maybe = l1d_ref::counters.could - l1d_ref::counters.sure;
+    $display("note: hold under traffic, %0d loads kept out of the counters, %0d either way, %0d held read pairs", kept,
+             maybe, held);
+    if (kept < 100 || maybe == 0 || open_at_write < 12 || held < 24)
+      fail($sformatf("the hold case did not run: %0d loads kept out, %0d either way, %0d writes with misses open, %0d held read pairs",
+                     kept, maybe, open_at_write, held));
+    check_totals();
+
+    // counting again after the last write of 0
+    l2_defaults();
+    resident_lines();
+    begin
+      longint hits;
+      longint misses;
+      read_counters(hits, misses);
+      for (int p = 0; p < 4; p++)
+        for (int word = 0; word < 8; word++)
+          load(p, address(33'd5, word, 2 * p, word), cycle);
+      expect_counters(hits, misses, 32, 0, "resident lines after the hold was cleared");
+    end
+  endtask
+
+  // reads under a hold in traffic, alone and back to back, and a hold toggled while the hit count carries
+  // from its low 16-bit piece into the next
+  task automatic run_hold_reads();
+    bit [31:0] data [];
+    int results [];
+    int waits [];
+    longint held_before;
+    longint held;
+    longint hits;
+    longint misses;
+    longint start;
+    int rounds;
+
+    l2_defaults();
+    resident_lines();
+    fill_delay_min = 20;
+    fill_delay_max = 80;
+    traffic_on = 1'b1;
+    fork
+      traffic(6, 10, 3);
+    join_none
+    held_before = l1d_ref::counters.held_reads;
+    for (int round = 0; round < 4; round++) begin
+      step(100 + $urandom_range(100));
+      ahb_write(COUNTER_HOLD, 32'd1);
+      step($urandom_range(20));
+      read_twice($sformatf("hold round %0d", round));
+      ahb_burst('{0, 0, 0, 0, 0, 0}, '{HIT_LO, HIT_LO, HIT_HI, MISS_LO, MISS_HI, MISS_LO}, '{default: 0}, data,
+                results, waits);
+      if (data[0] != data[1] || data[3] != data[5] || data[2] != 32'd0 || data[4] != 32'd0)
+        fail($sformatf("back to back under the hold: HIT_LO %08h %08h HIT_HI %08h MISS_LO %08h %08h MISS_HI %08h",
+                       data[0], data[1], data[2], data[3], data[5], data[4]));
+      ahb_write(COUNTER_HOLD, 32'd0);
+    end
+    traffic_stop();
+    drain(8000);
+    if (l1d_ref::counters.held_reads - held_before < 16)
+      fail($sformatf("only %0d read pairs lay under a hold", l1d_ref::counters.held_reads - held_before));
+    check_totals();
+
+    // the hit count near the carry from bit 15 to bit 16, with the hold let go for one or two clk_fabric
+    // cycles at a time
+    l2_defaults();
+    stream_on = 1'b1;
+    fork
+      hit_stream();
+    join_none
+    while (l1d_ref::counters.sure + 1000 < 64'h1_0000)
+      step(10);
+    ahb_write(COUNTER_HOLD, 32'd1);
+    held_before = l1d_ref::counters.held_reads;
+    for (rounds = 0; rounds < 10; rounds++) begin
+      if ($urandom_range(1))
+        ahb_burst('{1, 1}, '{COUNTER_HOLD, COUNTER_HOLD}, '{0, 1}, data, results, waits);
+      else
+        ahb_burst('{1, 0, 1}, '{COUNTER_HOLD, COUNTER_HOLD, COUNTER_HOLD}, '{0, 0, 1}, data, results, waits);
+      read_twice("hold near the carry");
+    end
+    ahb_write(COUNTER_HOLD, 32'd0);
+    stream_stop();
+    drain();
+    held = l1d_ref::counters.held_reads - held_before;
+    if (held < 2 * rounds)
+      fail($sformatf("only %0d of %0d read pairs near the carry lay under a hold", held, 2 * rounds));
+
+    // hits up to 0xfffc, then one hit on each lane at edge -5 of a write of 1, the last that it counts, so
+    // that the hold comes in while their carry is on its way
+    read_counters(hits, misses);
+    if (hits >= 64'hfffc)
+      fail($sformatf("the hit count passed 0xfffc at %0d before the aimed hold", hits));
+    for (longint i = hits; i < 64'hfffc; i++)
+      load(int'(i % 4), address(33'd5, int'(i / 4 % 8), 2 * int'(i % 4), int'(i / 32 % 8)), cycle);
+    expect_counters(hits, misses, 64'hfffc - hits, 0, "hits up to 0xfffc");
+    @(negedge clk_fabric);
+    start = cycle;
+    for (int p = 0; p < 4; p++)
+      load(p, address(33'd5, 4, 2 * p, 6), start + 4);
+    ahb_write(COUNTER_HOLD, 32'd1);
+    drain();
+    ahb_burst('{0, 0, 0, 0, 0}, '{HIT_LO, HIT_HI, HIT_LO, HIT_HI, COUNTER_HOLD}, '{default: 0}, data, results,
+              waits);
+    if (data[0] != 32'h0001_0000 || data[1] != 32'd0 || data[2] != 32'h0001_0000 || data[3] != 32'd0)
+      fail($sformatf("hit count %08h %08h then %08h %08h under a hold that came in with the carry, expected 0x10000",
+                     data[1], data[0], data[3], data[2]));
+    ahb_write(COUNTER_HOLD, 32'd0);
+    check_totals();
+  endtask
+
+  // single hits accepted one edge apart around writes of HOLD, each alone, so that every one but the hit
+  // accepted at edge -4 falls under one rule. a hit is written back 8 edges after its acceptance.
+  task automatic run_hold_bounds();
+    longint hits;
+    longint misses;
+    longint could_before;
+    longint sure_before;
+    int either;
+
+    l2_defaults();
+    resident_lines();
+    either = 0;
+    for (int value = 1; value >= 0; value--)
+      for (int edge_number = -12; edge_number <= 4; edge_number++) begin
+        longint start;
+        bit counted;
+        if (value == 0)
+          ahb_write(COUNTER_HOLD, 32'd1);
+        step(20);
+        read_counters(hits, misses);
+        could_before = l1d_ref::counters.could;
+        sure_before = l1d_ref::counters.sure;
+
+        // the write starts at the next clk_fabric falling edge, so its data phase ends at position start + 10
+        @(negedge clk_fabric);
+        start = cycle;
+        load(0, address(33'd5, 3, 0, 1), start + 9 + edge_number);
+        ahb_write(COUNTER_HOLD, 32'(value));
+        drain();
+        if (edge_number == -4) begin
+          either += int'(l1d_ref::counters.could - could_before != l1d_ref::counters.sure - sure_before);
+          read_counters(hits, misses);
+        end
+        else begin
+          counted = value ? edge_number <= -5 : edge_number >= -3;
+          expect_counters(hits, misses, longint'(counted), 0, $sformatf("a hit accepted at edge %0d of a write of %0d",
+                                                                         edge_number, value));
+          if (l1d_ref::counters.could - could_before != l1d_ref::counters.sure - sure_before)
+            fail($sformatf("the hit meant for edge %0d of a write of %0d fell under no rule", edge_number, value));
+        end
+        if (value == 1)
+          ahb_write(COUNTER_HOLD, 32'd0);
+      end
+    if (either != 2)
+      fail($sformatf("%0d of the two hits at edge -4 fell under no rule, so the edges were not met", either));
+    check_totals();
+  endtask
+
+  // a write and a read of COUNTER_HOLD back to back with counter reads, in traffic
+  task automatic run_hold_back_to_back();
+    bit [31:0] data [];
+    int results [];
+    int waits [];
+
+    l2_defaults();
+    resident_lines();
+    fill_delay_min = 10;
+    fill_delay_max = 40;
+    traffic_on = 1'b1;
+    fork
+      traffic(6, 10, 3);
+    join_none
+    step(100);
+    repeat (3) begin
+
+      // the write ends at the edge that samples the read, which gets the written value
+      ahb_burst('{1, 0}, '{COUNTER_HOLD, COUNTER_HOLD}, '{1, 0}, data, results, waits);
+      ahb_burst('{1, 0}, '{COUNTER_HOLD, COUNTER_HOLD}, '{0, 0}, data, results, waits);
+
+      // a hold in effect for a counter read right behind its write
+      ahb_burst('{1, 0, 0, 0}, '{COUNTER_HOLD, HIT_LO, HIT_LO, COUNTER_HOLD}, '{1, 0, 0, 0}, data, results, waits);
+      if (data[1] != data[2])
+        fail($sformatf("HIT_LO gave %08h then %08h right behind a write of HOLD", data[1], data[2]));
+      ahb_burst('{0, 1, 0, 0}, '{MISS_LO, COUNTER_HOLD, COUNTER_HOLD, MISS_LO}, '{0, 0, 0, 0}, data, results, waits);
+      step($urandom_range(30));
+      ahb_burst('{1, 0, 0, 1, 0}, '{COUNTER_HOLD, MISS_LO, MISS_LO, COUNTER_HOLD, COUNTER_HOLD}, '{1, 0, 0, 0, 0},
+                data, results, waits);
+      if (data[1] != data[2])
+        fail($sformatf("MISS_LO gave %08h then %08h right behind a write of HOLD", data[1], data[2]));
+      step($urandom_range(30));
+
+      // a read of COUNTER_HOLD ahead of a write, and writes with other data bits
+      ahb_burst('{1, 0, 1, 0}, '{COUNTER_HOLD, COUNTER_HOLD, COUNTER_HOLD, COUNTER_HOLD},
+                '{32'hffff_ffff, 0, 32'hffff_fffe, 0}, data, results, waits);
+      ahb_burst('{0, 1, 0, 0}, '{HIT_LO, COUNTER_HOLD, COUNTER_HOLD, HIT_LO}, '{0, 32'h8000_0001, 0, 0}, data,
+                results, waits);
+      ahb_burst('{0, 1, 0, 0}, '{COUNTER_HOLD, COUNTER_HOLD, HIT_LO, COUNTER_HOLD}, '{0, 32'h0000_0002, 0, 0}, data,
+                results, waits);
+
+      // CTRL beside it
+      ahb_burst('{1, 1, 0, 0}, '{COUNTER_HOLD, CTRL, COUNTER_HOLD, CTRL}, '{1, 1, 0, 0}, data, results, waits);
+      if (data[3] != 32'd1)
+        fail($sformatf("CTRL read %08h behind a write of COUNTER_HOLD and CTRL", data[3]));
+      ahb_burst('{1, 0, 1, 0}, '{COUNTER_HOLD, CTRL, COUNTER_HOLD, CTRL}, '{0, 0, 1, 0}, data, results, waits);
+      if (data[1] != 32'd1 || data[3] != 32'd1)
+        fail($sformatf("CTRL read %08h and %08h behind writes of COUNTER_HOLD", data[1], data[3]));
+      ahb_burst('{1, 0, 0, 1}, '{CTRL, COUNTER_HOLD, CTRL, COUNTER_HOLD}, '{1, 0, 0, 0}, data, results, waits);
+      if (data[2] != 32'd1)
+        fail($sformatf("CTRL read %08h behind a write of CTRL", data[2]));
+
+      // byte addresses of the word
+      ahb_burst('{1, 0, 1, 0}, '{12'h00b, 12'h009, 12'h00a, 12'h00b}, '{1, 0, 0, 0}, data, results, waits);
+    end
+    traffic_stop();
+    drain(8000);
+    check_totals();
+  endtask
+
+  // HOLD cleared by a fabric reset alone and kept by a core reset alone
+  task automatic run_hold_resets();
+    bit [31:0] data;
+    int result;
+    longint hits;
+    longint misses;
+
+    // fabric reset with HOLD at 1 and hits streaming
+    l2_defaults();
+    resident_lines();
+    ahb_write(COUNTER_HOLD, 32'd1);
+    stream_on = 1'b1;
+    fork
+      hit_stream();
+    join_none
+    read_twice("before the fabric reset");
+    fabric_reset(6);
+    repeat (2) @(posedge clk_fabric);
+    ahb_read(COUNTER_HOLD, data, result);
+    if (result != OKAY || data != 32'd0)
+      fail($sformatf("first COUNTER_HOLD read after a fabric reset gave %08h result %0d, expected 0", data, result));
+    ahb_expect(CTRL, 32'd1);
+    read_counters(hits, misses);
+    step(100);
+    stream_stop();
+    drain();
+    read_counters(hits, misses);
+    for (int p = 0; p < 4; p++)
+      for (int word = 0; word < 8; word++)
+        load(p, address(33'd5, word, 2 * p, word), cycle);
+    expect_counters(hits, misses, 32, 0, "resident lines after a fabric reset cleared HOLD");
+    check_totals();
+
+    // fabric reset in each phase of a write of 1 and the read behind it
+    for (int delay = 0; delay < 4; delay++) begin
+      fork
+        begin
+          bit [31:0] unused;
+          int waits;
+          ahb_transfer(1'b1, COUNTER_HOLD, 32'd1, unused, result, waits);
+          ahb_transfer(1'b0, COUNTER_HOLD, 32'd0, unused, result, waits);
+        end
+        begin
+          repeat (delay) @(posedge clk_fabric);
+          fabric_reset(5);
+        end
+      join
+      repeat (2) @(posedge clk_fabric);
+      ahb_expect(COUNTER_HOLD, 32'd0);
+      ahb_expect(CTRL, 32'd1);
+    end
+    read_counters(hits, misses);
+    for (int p = 0; p < 4; p++)
+      load(p, address(33'd5, p, 2 * p, 3), cycle);
+    expect_counters(hits, misses, 4, 0, "resident lines after fabric resets in a write of HOLD");
+
+    // core reset with HOLD at 1, counters read in the reset and in the tag clear
+    ahb_write(COUNTER_HOLD, 32'd1);
+    read_counters(hits, misses);
+    if (hits == 0 || misses == 0)
+      fail("the counters are 0 before the core reset, so their clearing cannot be seen");
+    ready_percent = 80;
+    fill_delay_max = 30;
+    fork
+      core_reset(60, 0.37ns);
+      random_mix(40, 4, 20, 0, 1, 2, 2);
+      begin
+        repeat (4) @(posedge clk_fabric);
+        ahb_read(HIT_LO, data, result);
+        if (result != ERROR)
+          fail($sformatf("HIT_LO read during core reset ended with result %0d, expected ERROR", result));
+        ahb_read(COUNTER_HOLD, data, result);
+        if (result != OKAY || data != 32'd1)
+          fail($sformatf("COUNTER_HOLD read during core reset gave %08h result %0d, expected 1", data, result));
+        ahb_read(MISS_LO, data, result);
+        if (result != ERROR)
+          fail($sformatf("MISS_LO read during core reset ended with result %0d, expected ERROR", result));
+        if (rst_core_n !== 1'b0)
+          fail("the reads meant for the core reset outlasted it");
+        wait (rst_core_n === 1'b1);
+        repeat (3) @(posedge clk_fabric);
+        ahb_read(HIT_LO, data, result);
+        if (result != ERROR)
+          fail($sformatf("HIT_LO read in the tag clear ended with result %0d, expected ERROR", result));
+        ahb_read(COUNTER_HOLD, data, result);
+        if (result != OKAY || data != 32'd1)
+          fail($sformatf("COUNTER_HOLD read in the tag clear gave %08h result %0d, expected 1", data, result));
+      end
+    join
+    wait_ready();
+    repeat (3) @(posedge clk_fabric);
+    ahb_expect(HIT_HI, 32'd0);
+    ahb_expect(MISS_HI, 32'd0);
+    ahb_expect(COUNTER_HOLD, 32'd1);
+    l2_defaults();
+
+    // HOLD kept, so loads after the reset leave the counters at 0
+    for (int i = 0; i < 8; i++)
+      load(i % 4, address(33'd66, i, i), cycle);
+    drain();
+    for (int i = 0; i < 16; i++)
+      load(i % 4, address(33'd66, i % 8, i % 8, i / 8), cycle);
+    expect_counters(0, 0, 0, 0, "loads after a core reset with HOLD kept at 1");
+    ahb_write(COUNTER_HOLD, 32'd0);
+    for (int i = 0; i < 8; i++)
+      load(i % 4, address(33'd66, i, i, 5), cycle);
+    load(0, address(33'd67, 1, 1), cycle);
+    expect_counters(0, 0, 8, 1, "loads after HOLD was cleared behind a core reset");
+
+    // HOLD written during a core reset
+    fork
+      core_reset(40, 0.61ns);
+      begin
+        repeat (3) @(posedge clk_fabric);
+        ahb_write(COUNTER_HOLD, 32'd1);
+      end
+    join
+    wait_ready();
+    for (int i = 0; i < 8; i++)
+      load(i % 4, address(33'd68, i, i), cycle);
+    expect_counters(0, 0, 0, 0, "loads after a core reset in which HOLD was written 1");
+    ahb_write(COUNTER_HOLD, 32'd0);
+    check_totals();
+  endtask
+
+  // CTRL and WRAP_STALL beside HOLD
+  task automatic run_hold_others();
+    longint hits;
+    longint misses;
+
+    l2_defaults();
+    for (int i = 0; i < 8; i++)
+      load(i % 4, address(33'd69, i, i), cycle);
+    drain();
+
+    // CTRL written under the hold, and COUNTER_HOLD beside CTRL
+    ahb_write(COUNTER_HOLD, 32'h0000_0003);
+    ahb_expect(COUNTER_HOLD, 32'd1);
+    ahb_expect(CTRL, 32'd1);
+    ahb_write(CTRL, 32'hffff_fffe);
+    ahb_expect(CTRL, 32'd0);
+    ahb_expect(COUNTER_HOLD, 32'd1);
+    read_counters(hits, misses);
+    for (int i = 0; i < 8; i++)
+      load(i % 4, address(33'd69, i, i, 1), cycle);
+    expect_counters(hits, misses, 0, 0, "loads under the hold with the cache disabled");
+    ahb_write(COUNTER_HOLD, 32'hffff_fffe);
+    ahb_expect(COUNTER_HOLD, 32'd0);
+    ahb_expect(CTRL, 32'd0);
+    for (int i = 0; i < 8; i++)
+      load(i % 4, address(33'd69, i, i, 2), cycle);
+    expect_counters(hits, misses, 0, 8, "loads with the cache disabled after the hold");
+    ahb_write(CTRL, 32'h0000_0001);
+    ahb_expect(CTRL, 32'd1);
+    ahb_expect(COUNTER_HOLD, 32'd0);
+    step(20);
+    read_counters(hits, misses);
+    for (int i = 0; i < 8; i++)
+      load(i % 4, address(33'd69, i, i, 3), cycle);
+    expect_counters(hits, misses, 8, 0, "loads of resident lines with the cache enabled again");
+
+    // WRAP_STALL counts on under the hold, and STATUS answers
+    ahb_write(COUNTER_HOLD, 32'd1);
+    read_counters(hits, misses);
+    wrap_wait(100, "acquire at the wrap under HOLD");
+    ahb_expect(COUNTER_HOLD, 32'd1);
+    if (quiet_wrap_stall() == 32'd0)
+      fail("the wrap stall count stayed 0 under the hold");
+    ahb_expect(WRAP_STALL, quiet_wrap_stall());
+    expect_counters(hits, misses, 0, 0, "loads of the wrap case under the hold");
+    ahb_write(COUNTER_HOLD, 32'd0);
+    check_totals();
+  endtask
+
+  // every unmapped offset reads 0 and ignores writes, with HOLD at 1 and at 0
+  task automatic run_unmapped();
+    bit [31:0] data [];
+    int results [];
+    int waits [];
+    bit writes [];
+    bit [11:0] offsets [];
+    bit [31:0] values [];
+    bit [11:0] unmapped_offsets [$];
+    longint hits;
+    longint misses;
+
+    l2_defaults();
+    resident_lines();
+    unmapped_offsets.push_back(12'h00c);
+    for (int offset = 'h024; offset <= 'hffc; offset += 4)
+      unmapped_offsets.push_back(12'(offset));
+
+    // reads with HOLD at 1, so that an alias of COUNTER_HOLD would read 1
+    ahb_write(COUNTER_HOLD, 32'd1);
+    foreach (unmapped_offsets[i])
+      ahb_expect(unmapped_offsets[i] | 12'(i % 4), 32'd0);
+    ahb_expect(COUNTER_HOLD, 32'd1);
+
+    // writes of 0 with HOLD at 1, then of all ones with HOLD at 0, back to back
+    writes = new[unmapped_offsets.size()];
+    offsets = new[unmapped_offsets.size()];
+    values = new[unmapped_offsets.size()];
+    foreach (unmapped_offsets[i]) begin
+      writes[i] = 1'b1;
+      offsets[i] = unmapped_offsets[i];
+      values[i] = 32'd0;
+    end
+    ahb_burst(writes, offsets, values, data, results, waits);
+    ahb_expect(COUNTER_HOLD, 32'd1);
+    ahb_write(COUNTER_HOLD, 32'd0);
+    foreach (values[i])
+      values[i] = 32'hffff_ffff;
+    read_counters(hits, misses);
+    fork
+      ahb_burst(writes, offsets, values, data, results, waits);
+      for (int p = 0; p < 4; p++)
+        for (int word = 0; word < 8; word++)
+          load(p, address(33'd5, word, 2 * p, word), cycle);
+    join
+    ahb_expect(COUNTER_HOLD, 32'd0);
+    ahb_expect(CTRL, 32'd1);
+    expect_counters(hits, misses, 32, 0, "resident lines while all ones were written to every unmapped offset");
+    foreach (unmapped_offsets[i])
+      if (i % 16 == 0)
+        ahb_expect(unmapped_offsets[i], 32'd0);
+    check_totals();
+  endtask
+
   // runs
 
   task automatic run_workload();
@@ -1620,11 +2391,13 @@
     // register map at rest
     ahb_expect(CTRL, 32'd1, 32'h0000_0001);
     ahb_expect(STATUS, 32'h0000_0200, 32'h0000_03ff);
-    ahb_expect(12'h008, 32'd0);
+    ahb_expect(COUNTER_HOLD, 32'd0);
     ahb_expect(12'h00c, 32'd0);
     ahb_expect(12'hffc, 32'd0);
-    ahb_write(12'h008, 32'hffff_ffff);
-    ahb_expect(12'h008, 32'd0);
+    ahb_write(COUNTER_HOLD, 32'hffff_ffff);
+    ahb_expect(COUNTER_HOLD, 32'd1);
+    ahb_write(COUNTER_HOLD, 32'd0);
+    ahb_expect(COUNTER_HOLD, 32'd0);
     ahb_write(STATUS, 32'hffff_ffff);
     ahb_expect(STATUS, 32'h0000_0200, 32'h0000_03ff);
     ahb_write(HIT_LO, 32'h1234_5678);
@@ -2164,21 +2937,46 @@
     step(2);
     rst_core_n = 1'b1;
     wait_ready();
-    case (test_name)
-      "workload": run_workload();
-      "miss": run_miss();
-      "store": run_store();
-      "order": run_order();
-      "epoch": run_epoch();
-      "fill_race": run_fill_race();
-      "ahb": run_ahb();
-      "reset_core": run_reset_core();
-      "reset_fabric": run_reset_fabric();
-      "reset_both": run_reset_both();
-      "parity": run_parity();
-      "cases": run_cases();
-      default: fail($sformatf("unknown run %s", test_name));
-    endcase
+
+    // one test, or several one after another with commas between them
+    begin
+      string names [$];
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      foreach (names[i]) begin
+        if (i > 0) begin
+          $display("test %s from core cycle %0d", names[i], cycle);
+          watchdog_cycles = cycle + 40000;
+        end
+        case (names[i])
+          "workload": run_workload();
+          "miss": run_miss();
+          "store": run_store();
+          "order": run_order();
+          "epoch": run_epoch();
+          "fill_race": run_fill_race();
+          "ahb": run_ahb();
+          "reset_core": run_reset_core();
+          "reset_fabric": run_reset_fabric();
+          "reset_both": run_reset_both();
+          "parity": run_parity();
+          "cases": run_cases();
+          "hold_traffic": run_hold_traffic();
+          "hold_reads": run_hold_reads();
+          "hold_bounds": run_hold_bounds();
+          "hold_back_to_back": run_hold_back_to_back();
+          "hold_resets": run_hold_resets();
+          "hold_others": run_hold_others();
+          "unmapped": run_unmapped();
+          default: fail($sformatf("unknown run %s", names[i]));
+        endcase
+      end
+    end
     step(10);
     $display("run %s ended at core cycle %0d: %0d loads, %0d writebacks, %0d line reads, %0d L2 stores",
              test_name, cycle, l1d_ref::loads_accepted, l1d_ref::writebacks, l1d_ref::line_reads, l1d_ref::l2_stores);
