--- rtl/l1d.sv
+++ rtl/l1d.sv
@@ -82,6 +82,7 @@
   logic sweep_start;
   logic sweep_half;
   logic cfg_enable;
+  logic hold_counters;
   logic counter_read;
   logic [1:0] counter_select;
   logic [31:0] counter_data;
@@ -251,6 +252,7 @@
     .clk(clk_core),
     .rst_n(centre_reset_n),
     .scan_en(scan_en),
+    .hold(hold_counters),
     .evt_hit(evt_hit),
     .evt_miss(evt_miss),
     .read_request(counter_read),
@@ -280,6 +282,7 @@
     .ahb_hrdata(ahb_hrdata),
     .ahb_hresp(ahb_hresp),
     .cfg_enable(cfg_enable),
+    .hold_counters(hold_counters),
     .status_epoch(status_epoch),
     .status_sweep_busy(status_sweep_busy),
     .status_init_done(init_done),
--- rtl/l1d_ahb_regs.sv
+++ rtl/l1d_ahb_regs.sv
@@ -21,6 +21,7 @@
 
   // core domain
   output logic cfg_enable,
+  output logic hold_counters,
   input logic [EPOCH_W-1:0] status_epoch,
   input logic status_sweep_busy,
   input logic status_init_done,
@@ -48,8 +49,11 @@
   logic is_ctrl;
   logic is_core;
   logic is_wrap_stall;
+  logic is_counter_hold;
   logic ctrl_enable;
   logic ctrl_write_pending;
+  logic counter_hold;
+  logic counter_hold_write_pending;
 
   logic request;
   logic [2:0] request_select;
@@ -87,13 +91,14 @@
     .sync_out(acknowledge_fabric)
   );
 
-  // every access is taken as a word, and only ctrl bit 0 is writable
+  // every access is taken as a word, and only bit 0 of ctrl and counter_hold is writable
   assign unused_bus_fields = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:1]};
 
   // address decode
   assign access = ahb_hsel && ahb_hready && ahb_htrans[1];
   assign word = ahb_haddr[11:2];
   assign is_ctrl = word == 10'h000;
+  assign is_counter_hold = word == 10'h002;
   assign is_wrap_stall = word == 10'h008;
   assign is_core = word == 10'h001 || word[9:2] == 8'h01 || is_wrap_stall;
 
@@ -103,6 +108,8 @@
       bus_state <= BUS_READY;
       ctrl_enable <= 1'b1;
       ctrl_write_pending <= 1'b0;
+      counter_hold <= 1'b0;
+      counter_hold_write_pending <= 1'b0;
       request_select <= '0;
       ahb_hreadyout <= 1'b1;
       ahb_hresp <= 1'b0;
@@ -121,6 +128,13 @@
           if (access && !ahb_hwrite && is_ctrl) begin
             ahb_hrdata <= {31'b0, ctrl_write_pending ? ahb_hwdata[0] : ctrl_enable};
           end
+          if (counter_hold_write_pending) begin
+            counter_hold <= ahb_hwdata[0];
+          end
+          counter_hold_write_pending <= access && ahb_hwrite && is_counter_hold;
+          if (access && !ahb_hwrite && is_counter_hold) begin
+            ahb_hrdata <= {31'b0, counter_hold_write_pending ? ahb_hwdata[0] : counter_hold};
+          end
           if (access && !ahb_hwrite && is_core) begin
             request_select <= is_wrap_stall ? 3'b010 : word[2:0];
             ahb_hreadyout <= 1'b0;
@@ -229,4 +243,12 @@
     .sync_out(cfg_enable)
   );
 
+  // hold level to the counters
+  l1d_sync u_counter_hold_sync (
+    .clk(clk_core),
+    .rst_n(core_rst_n),
+    .async_in(counter_hold),
+    .sync_out(hold_counters)
+  );
+
 endmodule
--- rtl/l1d_perf_counters.sv
+++ rtl/l1d_perf_counters.sv
@@ -4,6 +4,7 @@
   input logic clk,
   input logic rst_n,
   input logic scan_en,
+  input logic hold,
 
   input logic [SLICES-1:0] evt_hit,
   input logic [SLICES-1:0] evt_miss,
@@ -59,7 +60,7 @@
       end
       else begin
         events_sampled <= events[counter];
-        event_count <= events_in_cycle;
+        event_count <= hold ? '0 : events_in_cycle;
         {carry[0], piece[counter][0]} <= {1'b0, piece[counter][0]} + (PIECE_W + 1)'(event_count);
         for (int index = 1; index < PIECES - 1; index++) begin
           {carry[index], piece[counter][index]} <= {1'b0, piece[counter][index]} + (PIECE_W + 1)'(carry[index-1]);
