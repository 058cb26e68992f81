--- model/l1d_ref.sv
+++ model/l1d_ref.sv
@@ -84,6 +84,206 @@
   longint lane_requests [PORTS][$];
   marker_t wrap_acquires [$];
 
+  // counter hold. a change of HOLD is kept by the position of the clk_fabric edge that ends its write's
+  // data phase, the count of clk_core edges before it, so that edge k of the interface's bounds is edge
+  // position + k - 1. a load written back by edge 3 is counted by the old value, and one accepted from
+  // edge -3 on by the new value.
+  localparam int HOLD_OLD_UNTIL = 2;
+  localparam int HOLD_NEW_FROM = -4;
+
+  typedef struct packed {
+    bit value;
+    longint position;
+  } hold_change_t;
+
+  typedef struct packed {
+    longint accepted;
+    longint written;
+    bit sure;
+    bit could;
+    longint sure_total;
+    longint could_total;
+  } counted_t;
+
+  typedef struct packed {
+    bit valid;
+    longint value;
+    longint started;
+    longint ended;
+  } counter_read_t;
+
+  // a class, so that the simulator keeps these out of line at the bench's many register reads
+  class counter_bounds;
+    bit hold = 1'b0;
+    hold_change_t changes [$];
+    longint open_loads [longint];
+    counted_t counted [$];
+    longint sure = 0;
+    longint could = 0;
+    longint kept_out = 0;
+    longint held_reads = 0;
+    counter_read_t reads [2];
+    logic [31:0] high [2];
+
+    function new();
+      clear();
+    endfunction
+
+    // the core reset clears the counters and keeps HOLD
+    function void clear();
+      open_loads.delete();
+      counted.delete();
+      sure = 0;
+      could = 0;
+      kept_out = 0;
+      reads = '{default: '0};
+      high = '{default: '0};
+    endfunction
+
+    function void written(bit value, longint position);
+      hold_change_t change;
+      if (value == hold)
+        return;
+      change.value = value;
+      change.position = position;
+      changes.push_back(change);
+      hold = value;
+    endfunction
+
+    // the values of HOLD that may count a load accepted at edge accepted and written back at edge written
+    function void values(longint accepted, longint written, output bit may_count, output bit may_hold);
+      bit value;
+      value = 1'b0;
+      may_count = 1'b0;
+      may_hold = 1'b0;
+      foreach (changes[i]) begin
+        if (accepted >= changes[i].position + HOLD_NEW_FROM)
+          value = changes[i].value;
+        else if (written > changes[i].position + HOLD_OLD_UNTIL) begin
+          if (changes[i].value)
+            may_hold = 1'b1;
+          else
+            may_count = 1'b1;
+        end
+      end
+      if (value)
+        may_hold = 1'b1;
+      else
+        may_count = 1'b1;
+    endfunction
+
+    function void load_accepted(longint serial, longint at);
+      open_loads[serial] = at;
+    endfunction
+
+    function void load_written(longint serial, longint at);
+      counted_t entry;
+      bit may_count;
+      bit may_hold;
+      if (!open_loads.exists(serial))
+        return;
+      values(open_loads[serial], at, may_count, may_hold);
+      entry.accepted = open_loads[serial];
+      entry.written = at;
+      entry.sure = may_count && !may_hold;
+      entry.could = may_count;
+      sure += longint'(entry.sure);
+      could += longint'(entry.could);
+      kept_out += longint'(!may_count);
+      entry.sure_total = sure;
+      entry.could_total = could;
+      counted.push_back(entry);
+      open_loads.delete(serial);
+    endfunction
+
+    // loads counted for certain and written back before edge position
+    function longint least(longint position);
+      for (int i = counted.size() - 1; i >= 0; i--)
+        if (counted[i].written < position)
+          return counted[i].sure_total;
+      return 0;
+    endfunction
+
+    // loads accepted before edge position that may be counted by then
+    function longint most(longint position);
+      longint count;
+      int i;
+      count = 0;
+      for (i = counted.size() - 1; i >= 0 && counted[i].written >= position; i--)
+        if (counted[i].could && counted[i].accepted < position)
+          count++;
+      if (i >= 0)
+        count += counted[i].could_total;
+      foreach (open_loads[serial]) begin
+        bit may_count;
+        bit may_hold;
+        values(open_loads[serial], NEVER, may_count, may_hold);
+        if (may_count && open_loads[serial] < position)
+          count++;
+      end
+      return count;
+    endfunction
+
+    // HOLD 1 from a write that ended by edge started, and no write of 0 nor fabric reset by edge ended
+    function bit held_over(longint started, longint ended);
+      for (int i = changes.size() - 1; i >= 0; i--)
+        if (changes[i].position <= started)
+          return changes[i].value && (i == changes.size() - 1 || changes[i + 1].position > ended);
+      return 1'b0;
+    endfunction
+
+    // a HIT_LO (counter 0) or MISS_LO (counter 1) read that ended OKAY, sampled between the edge of its
+    // address phase and the edge that ended it. it lies within the loads that may have come since the last
+    // read of the counter, holds still over a hold, and adds up with the last read of the other counter.
+    function string read(int counter, logic [31:0] low, longint started, longint ended);
+      string name;
+      string other_name;
+      longint lower;
+      longint upper;
+      longint value;
+      bit held;
+      counter_read_t other;
+      name = counter == 0 ? "HIT_LO" : "MISS_LO";
+      other_name = counter == 0 ? "MISS_LO" : "HIT_LO";
+      if ($isunknown(low))
+        return $sformatf("%s read %08h", name, low);
+      held = 1'b0;
+      lower = 0;
+      upper = most(ended);
+      if (reads[counter].valid) begin
+        lower = reads[counter].value;
+        upper = lower + upper - least(reads[counter].started);
+        held = held_over(reads[counter].started, ended);
+        if (held)
+          upper = lower;
+      end
+      value = {lower[63:32], low};
+      if (value < lower)
+        value += 64'h1_0000_0000;
+      if (value > upper) begin
+        reads[counter].valid = 1'b0;
+        if (held)
+          return $sformatf("%s read %08h under a hold, expected %08h as read from edge %0d", name, low, lower[31:0],
+                           reads[counter].started);
+        return $sformatf("%s read %08h, expected %0d to %0d", name, low, lower, upper);
+      end
+      held_reads += longint'(held);
+      reads[counter] = '{1'b1, value, started, ended};
+      high[counter] = value[63:32];
+      other = reads[1 - counter];
+      if (other.valid) begin
+        lower = least(started < other.started ? started : other.started);
+        upper = most(ended > other.ended ? ended : other.ended);
+        if (value + other.value < lower || value + other.value > upper)
+          return $sformatf("%s %0d and %s %0d add up to %0d, expected %0d to %0d", name, value, other_name,
+                           other.value, value + other.value, lower, upper);
+      end
+      return "";
+    endfunction
+  endclass
+
+  counter_bounds counters = new;
+
   function automatic logic [127:0] initial_word(bit [43:0] word);
     logic [127:0] value;
     bit [31:0] x;
@@ -159,6 +359,7 @@
             load.window = acquires[i].accepted;
         loads.push_back(load);
         outstanding[port].push_back(loads.size() - 1);
+        counters.load_accepted(serial, now);
         loads_accepted++;
       end
       2'd1: begin
@@ -419,6 +620,7 @@
       end
     end
     load = loads[outstanding[port][chosen]];
+    counters.load_written(load.serial, now);
     outstanding[port].delete(chosen);
     if (first == "")
       first = barrier_check(port, load.serial, load.accepted, -1, "load");
@@ -450,6 +652,7 @@
     wrap_stalls_unsure = 0;
     lanes_open = 1'b0;
     wrap_acquires.delete();
+    counters.clear();
     for (int q = 0; q < PORTS; q++) begin
       lane_requests[q].delete();
       granted_before[q] = next_serial;
@@ -514,6 +717,32 @@
     return "";
   endfunction
 
+  // COUNTER_HOLD as written at the clk_fabric edge that ends a write's data phase, and as cleared at the
+  // edge at which the fabric registers reset
+  function automatic void hold_written(bit value, longint position);
+    counters.written(value, position);
+  endfunction
+
+  function automatic void hold_fabric_reset(longint position);
+    counters.written(1'b0, position);
+  endfunction
+
+  function automatic logic [31:0] hold_read();
+    return {31'd0, counters.hold};
+  endfunction
+
+  function automatic string counter_read(int counter, logic [31:0] low, longint started, longint ended);
+    return counters.read(counter, low, started, ended);
+  endfunction
+
+  function automatic longint counted_least(longint position);
+    return counters.least(position);
+  endfunction
+
+  function automatic longint counted_most(longint position);
+    return counters.most(position);
+  endfunction
+
   function automatic void core_reset_end(longint now);
     window_floor = now;
   endfunction
