--- rtl/l1d.sv
+++ rtl/l1d.sv
@@ -147,6 +147,7 @@
     l1d_lsu_port u_lsu_port (
       .clk(clk_core),
       .rst_n(west_reset_n),
+      .early_rst_n(core_reset_sync_n),
       .scan_en(scan_en),
       .lsu_valid(lsu_req_valid[port]),
       .lsu_op(lsu_req_op[port*OP_W +: OP_W]),
@@ -237,6 +238,7 @@
   l1d_fill_router u_fill_router (
     .clk(clk_core),
     .rst_n(centre_reset_n),
+    .early_rst_n(core_reset_sync_n),
     .scan_en(scan_en),
     .l2_fill_valid(l2_fill_valid),
     .l2_fill_id(l2_fill_id),
--- rtl/l1d_fill_router.sv
+++ rtl/l1d_fill_router.sv
@@ -3,6 +3,7 @@
 (
   input logic clk,
   input logic rst_n,
+  input logic early_rst_n,
   input logic scan_en,
 
   // l2 fill return
@@ -55,12 +56,21 @@
       count <= '0;
       write_pointer <= 1'b0;
       read_pointer <= 1'b0;
-      l2_fill_ready <= 1'b0;
     end
     else begin
       count <= count_next;
       write_pointer <= write_pointer ^ push;
       read_pointer <= read_pointer ^ send;
+    end
+  end
+
+  // the ready clears one edge ahead of the buffer, from the reset before its fan-out stage, so that no
+  // beat is taken at the edge at which the buffer clears
+  always_ff @(posedge clk) begin
+    if (!rst_n || !early_rst_n) begin
+      l2_fill_ready <= 1'b0;
+    end
+    else begin
       l2_fill_ready <= !(!send && (count == 2'd2 || (count == 2'd1 && push)));
     end
   end
--- rtl/l1d_lsu_port.sv
+++ rtl/l1d_lsu_port.sv
@@ -3,6 +3,7 @@
 (
   input logic clk,
   input logic rst_n,
+  input logic early_rst_n,
   input logic scan_en,
 
   input logic lsu_valid,
@@ -65,12 +66,21 @@
       count <= '0;
       write_pointer <= 1'b0;
       read_pointer <= 1'b0;
-      lsu_ready <= 1'b0;
     end
     else begin
       count <= count_next;
       write_pointer <= write_pointer ^ push;
       read_pointer <= read_pointer ^ pop;
+    end
+  end
+
+  // the ready clears one edge ahead of the queue, from the reset before its fan-out stage, so that no
+  // request is taken at the edge at which the queue clears
+  always_ff @(posedge clk) begin
+    if (!rst_n || !early_rst_n) begin
+      lsu_ready <= 1'b0;
+    end
+    else begin
       lsu_ready <= accept_enable && count_next != 2'd2;
     end
   end
--- rtl/l1d_macro_arb.sv
+++ rtl/l1d_macro_arb.sv
@@ -7,6 +7,7 @@
 
   input logic [DATA_ADDR_W-1:0] head_address,
   input logic head_valid,
+  input logic req_valid,
   input logic issue,
   output logic issue_block,
   input logic tag_valid,
@@ -73,8 +74,10 @@
   // reset clear, fill, parity invalidate and sweep write all take the tag cycle from requests
   assign issue_block = clear_busy || fill_block || parity_invalidate || sweep_writing;
 
-  // the sweep reads only with no request waiting and when the next cycle is sure to be free for its write
-  assign sweep_grant = sweep_request && !head_valid && !clear_busy && !fill_block && !tag_valid && !parity_invalidate;
+  // the sweep reads only with no request waiting or being written into the input buffer, and when the
+  // next cycle is sure to be free for its write, so that its write takes no tag cycle that a request wants
+  assign sweep_grant = sweep_request && !head_valid && !req_valid && !clear_busy && !fill_block && !tag_valid
+    && !parity_invalidate;
 
   // tag macros
   for (genvar w = 0; w < WAYS; w++) begin : g_way_select
--- rtl/l1d_slice.sv
+++ rtl/l1d_slice.sv
@@ -417,6 +417,7 @@
     .rst_n(rst_n),
     .credit_start(credit_start),
     .head_valid(head_valid),
+    .req_valid(req_valid),
     .head_address(head_addr[DATA_ADDR_W-1:0]),
     .issue(issue),
     .issue_block(issue_block),
