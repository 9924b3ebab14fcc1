diff -ruN -x __pycache__ a/rtl/host_if.sv b/rtl/host_if.sv
--- a/rtl/host_if.sv
+++ b/rtl/host_if.sv
@@ -3,6 +3,7 @@
 
   input  logic        clk_fabric,
   input  logic        rst_fabric_n,
+  input  logic        rst_core_fabric_n,
   input  logic        cmd_valid,
   input  logic [31:0] cmd_data,
   output logic        cmd_ready,
@@ -25,22 +26,18 @@
 
   // fabric side state
   logic        accept;
-  logic        accept_q;
-  logic        accept_prev_q;
+  logic        cmd_rst_n;
+  logic        core_req_seen_q;
   logic        push_q;
   logic [31:0] cmd_data_q;
   logic        fabric_reset_req_q;
   logic        core_reset_ack_q;
   logic        core_reset_req_sync;
   logic        fabric_reset_ack_sync;
-  logic        fabric_up_q;
   logic        fabric_up_next;
   logic        fabric_clear;
   logic        core_seen_q;
   logic        fabric_seen_q;
-  logic [1:0]  lost_q;
-  logic [1:0]  lost_window;
-  logic [2:0]  lost_sum;
   logic        event_shown_q;
   logic        event_pending;
   logic        event_taken;
@@ -66,17 +63,18 @@
   logic        cmd_empty;
   logic [4:0]  res_fifo_free;
 
+  // command path reset: the fabric reset, or a core reset from the moment it
+  // asserts. Both are released on clk_fabric, so the write side of the command
+  // fifo and cmd_ready restart at one edge.
+  assign cmd_rst_n = rst_fabric_n && rst_core_fabric_n;
+
   // command port registers
   assign accept = cmd_valid && cmd_ready;
 
-  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
-    if (!rst_fabric_n) begin
-      accept_q <= 1'b0;
-      accept_prev_q <= 1'b0;
+  always_ff @(posedge clk_fabric or negedge cmd_rst_n) begin
+    if (!cmd_rst_n) begin
       push_q <= 1'b0;
     end else begin
-      accept_q <= accept;
-      accept_prev_q <= accept_q;
       push_q <= accept && fabric_up_next;
     end
   end
@@ -103,6 +101,22 @@
     .q(fabric_reset_ack_sync)
   );
 
+  // A core reset clears core_req_seen_q as it asserts, and the flop is set only
+  // at an edge where the synchronized core request is seen. The command path's
+  // reset and the request reach this side over different paths, so after a short
+  // core reset either can arrive first: cmd_ready rises only once the request has
+  // been seen and the handshake has dropped it again. The request is acknowledged
+  // only once the flop has seen it, so the core holds it until then, whatever the
+  // skew between the two resets' releases, the clock ratio or a fabric reset
+  // that clears the request's synchronizer in between.
+  always_ff @(posedge clk_fabric or negedge rst_core_fabric_n) begin
+    if (!rst_core_fabric_n) begin
+      core_req_seen_q <= 1'b0;
+    end else if (core_reset_req_sync) begin
+      core_req_seen_q <= 1'b1;
+    end
+  end
+
   assign fabric_up_next = !fabric_reset_req_q && !core_reset_req_sync;
   assign fabric_clear = !fabric_up_next;
 
@@ -110,20 +124,16 @@
     if (!rst_fabric_n) begin
       fabric_reset_req_q <= 1'b1;
       core_reset_ack_q <= 1'b0;
-      fabric_up_q <= 1'b0;
     end else begin
       fabric_reset_req_q <= fabric_reset_req_q && !fabric_reset_ack_sync;
-      core_reset_ack_q <= core_reset_req_sync;
-      fabric_up_q <= fabric_up_next;
+      core_reset_ack_q <= core_reset_req_sync && core_req_seen_q;
     end
   end
 
   // reset event contents
-  // the core reset is first seen here two or three edges after it was asserted,
-  // and cmd_ready falls one edge later, so the words taken at those three edges
-  // are the ones lost in the window
-  assign lost_window = 2'(accept_prev_q) + 2'(accept_q) + 2'(accept);
-  assign lost_sum = {1'b0, event_taken ? 2'd0 : lost_q} + {1'b0, lost_window};
+  // cmd_ready falls as the core reset asserts, so no word is taken while the core
+  // is in reset, and the lost-word field reads 0. A word taken at an edge within
+  // the propagation delay of rst_core_n's fall is lost uncounted.
   assign event_pending = core_seen_q || fabric_seen_q;
   assign event_taken = event_shown_q && res_valid && res_ready;
 
@@ -131,7 +141,6 @@
     if (!rst_fabric_n) begin
       core_seen_q <= 1'b0;
       fabric_seen_q <= 1'b1;
-      lost_q <= 2'd0;
     end else begin
       if (core_reset_req_sync) begin
         core_seen_q <= 1'b1;
@@ -142,20 +151,12 @@
       if (event_taken) begin
         fabric_seen_q <= 1'b0;
       end
-
-      if (fabric_up_q && core_reset_req_sync) begin
-        lost_q <= lost_sum[2] ? 2'd3 : lost_sum[1:0];
-      end else if (event_taken) begin
-        lost_q <= 2'd0;
-      end
     end
   end
 
-  assign event_word = {RECORD_EVENT, 4'd0, 4'd0, lost_q, fabric_seen_q, core_seen_q, 16'd0};
+  assign event_word = {RECORD_EVENT, 4'd0, 4'd0, 2'd0, fabric_seen_q, core_seen_q, 16'd0};
 
   // command fifo, fabric to core
-  // a word taken at the edge where the core reset is seen is counted as lost,
-  // so it is kept out even if the link is back at the next edge
   assign cmd_push = push_q && !fabric_clear;
 
   async_fifo #(
@@ -164,7 +165,7 @@
   ) u_cmd_fifo (
     .scan_en(scan_en),
     .w_clk(clk_fabric),
-    .w_rst_n(rst_fabric_n),
+    .w_rst_n(cmd_rst_n),
     .w_clear(fabric_clear),
     .w_push(cmd_push),
     .w_data(cmd_data_q),
@@ -179,11 +180,11 @@
 
   // cmd_ready is registered, so the fifo keeps room for the word taken at the
   // next edge and for the one already in the port register
-  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
-    if (!rst_fabric_n) begin
+  always_ff @(posedge clk_fabric or negedge cmd_rst_n) begin
+    if (!cmd_rst_n) begin
       cmd_ready <= 1'b0;
     end else begin
-      cmd_ready <= fabric_up_next && cmd_free >= 4'd2 + 4'(cmd_push);
+      cmd_ready <= fabric_up_next && core_req_seen_q && cmd_free >= 4'd2 + 4'(cmd_push);
     end
   end
 
diff -ruN -x __pycache__ a/rtl/riser_prx.sv b/rtl/riser_prx.sv
--- a/rtl/riser_prx.sv
+++ b/rtl/riser_prx.sv
@@ -32,6 +32,8 @@
 
   // resets
   logic core_rst_n;
+  logic core_fabric_rst_n;
+  logic host_cmd_ready;
   logic fabric_rst_n;
 
   // configuration
@@ -190,6 +192,15 @@
     .rst_out_n(fabric_rst_n)
   );
 
+  // the core reset on the fabric side of the command path: asserted with
+  // rst_core_n, released on clk_fabric
+  reset_sync u_reset_core_fabric (
+    .clk(clk_fabric),
+    .rst_in_n(rst_core_n),
+    .test_mode(test_mode),
+    .rst_out_n(core_fabric_rst_n)
+  );
+
   // front end and sample ring
   capture #(
     .LANES(LANES)
@@ -407,13 +418,19 @@
   );
 
   // processor interface
+  // The port register is cleared by the command path's reset, which a core reset
+  // reaches through the clear of its synchronizer. The port is also gated by the
+  // pin itself, so that its fall is a path that timing bounds.
+  assign cmd_ready = host_cmd_ready && rst_core_n;
+
   host_if u_host (
     .scan_en(scan_en),
     .clk_fabric(clk_fabric),
     .rst_fabric_n(fabric_rst_n),
+    .rst_core_fabric_n(core_fabric_rst_n),
     .cmd_valid(cmd_valid),
     .cmd_data(cmd_data),
-    .cmd_ready(cmd_ready),
+    .cmd_ready(host_cmd_ready),
     .res_valid(res_valid),
     .res_data(res_data),
     .res_ready(res_ready),
