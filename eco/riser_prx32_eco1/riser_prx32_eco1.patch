diff --git a/rtl/loop_filter.sv b/rtl/loop_filter.sv
index 677a2ef..554ecec 100644
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -10,6 +10,10 @@ module loop_filter #(
   input  logic [3:0]          cfg_k_fll,
   input  logic [3:0]          cfg_k_code,
   input  logic [23:0]         cfg_lock_threshold,
+  input  logic [5:0]          cfg_track_length_m1,
+
+  input  logic                host_stop_valid,
+  input  logic [5:0]          host_stop_channel,
 
   input  logic [LANES-1:0]    dump_valid,
   input  logic [LANES*6-1:0]  dump_channel,
@@ -40,7 +44,12 @@ module loop_filter #(
   output logic                rec_stamp_valid,
   output logic [5:0]          rec_stamp_channel,
   output logic [47:0]         rec_stamp_count,
-  output logic [23:0]         rec_stamp_freq
+  output logic [23:0]         rec_stamp_freq,
+  output logic                rec_stamp_late,
+  output logic [7:0]          rec_stamp_lateness,
+  output logic                rec_stamp_final,
+  input  logic                stamp_taken,
+  output logic [1:0]          stamp_lost
 );
 
   localparam int CHANNELS = 16 * LANES;
@@ -84,6 +93,18 @@ module loop_filter #(
   logic                   locked_q;
   logic                   symbol_valid_q;
   logic                   stamp_valid_q;
+  logic                   stamp_late_q;
+  logic [1:0]             stamp_tries_q;
+  logic [CHANNELS-1:0]    owed_q;
+  logic [CHANNELS-1:0][1:0] tries_q;
+  logic                   gain;
+  logic                   owed;
+  logic                   record_done;
+  logic                   next_owed;
+  logic [1:0]             next_tries;
+  logic                   dump_lost;
+  logic [CHANNELS-1:0]    stop_lost;
+  logic [6:0]             track_length;
 
   logic [1:0]             last_sign_i;
   logic [1:0]             last_sign_q;
@@ -329,12 +350,21 @@ module loop_filter #(
   assign stamp_load = step_q == STEP_ERRORS;
   assign stamp_batch = batch;
 
+  // A stamp that finds no room is owed and offered again, late, at the channel's
+  // next three dumps. A first dump or a new lock ends an owed stamp as lost.
+  assign gain = locked_q && !last_locked_q;
+  assign owed = owed_q[channel[CHANNEL_BITS-1:0]] && !first;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stamp_valid_q <= 1'b0;
+      stamp_late_q <= 1'b0;
+      stamp_tries_q <= 2'd0;
       symbol_valid_q <= 1'b0;
     end else begin
-      stamp_valid_q <= step_q == STEP_PHASE && locked_q && !last_locked_q;
+      stamp_valid_q <= step_q == STEP_PHASE && (gain || owed);
+      stamp_late_q <= !gain && owed;
+      stamp_tries_q <= tries_q[channel[CHANNEL_BITS-1:0]];
       symbol_valid_q <= step_q == STEP_FREQ && locked_q;
     end
   end
@@ -344,6 +374,69 @@ module loop_filter #(
   assign rec_stamp_count = stamp_count;
   assign rec_stamp_freq = freq;
 
+  // lateness in batches, one integration length for each dump since the stamp's own
+  assign track_length = {1'b0, cfg_track_length_m1} + 7'd1;
+
+  always_comb begin
+    case (stamp_tries_q)
+      2'd0: rec_stamp_lateness = {1'b0, track_length};
+      2'd1: rec_stamp_lateness = {track_length, 1'b0};
+      default: rec_stamp_lateness = {1'b0, track_length} + {track_length, 1'b0};
+    endcase
+    if (!stamp_late_q) begin
+      rec_stamp_lateness = 8'd0;
+    end
+  end
+
+  assign rec_stamp_late = stamp_late_q;
+  assign rec_stamp_final = stamp_late_q && stamp_tries_q == 2'd2;
+
+  // owed mark of the dumping channel, once its record is taken or refused
+  assign record_done = step_q == STEP_FREQ;
+  assign dump_lost = record_done && owed_q[channel[CHANNEL_BITS-1:0]] && (first || gain);
+
+  always_comb begin
+    next_owed = 1'b0;
+    next_tries = stamp_tries_q;
+    if (stamp_valid_q && !stamp_taken) begin
+      if (!stamp_late_q) begin
+        next_owed = 1'b1;
+        next_tries = 2'd0;
+      end else if (stamp_tries_q != 2'd2) begin
+        next_owed = 1'b1;
+        next_tries = stamp_tries_q + 2'd1;
+      end
+    end
+  end
+
+  // a host stop entry ends the channel's owed stamp as lost, after the dump's own update
+  for (genvar index = 0; index < CHANNELS; index++) begin : g_owed
+    logic dump_here;
+    logic stop_here;
+    logic owed_after_dump;
+
+    assign dump_here = record_done && channel == 6'(index);
+    assign stop_here = host_stop_valid && host_stop_channel == 6'(index);
+    assign owed_after_dump = dump_here ? next_owed : owed_q[index];
+    assign stop_lost[index] = stop_here && owed_after_dump;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        owed_q[index] <= 1'b0;
+        tries_q[index] <= 2'd0;
+      end else begin
+        if (dump_here || stop_here) begin
+          owed_q[index] <= owed_after_dump && !stop_here;
+        end
+        if (dump_here) begin
+          tries_q[index] <= next_tries;
+        end
+      end
+    end
+  end
+
+  assign stamp_lost = {1'b0, dump_lost} + {1'b0, stop_lost != '0};
+
   assign rec_symbol_valid = symbol_valid_q;
   assign rec_symbol_channel = channel;
   assign rec_symbol_count = count;
diff --git a/rtl/result_mux.sv b/rtl/result_mux.sv
index ca5c52f..11ab1d6 100644
--- a/rtl/result_mux.sv
+++ b/rtl/result_mux.sv
@@ -13,6 +13,11 @@ module result_mux (
   input  logic [5:0]  rec_stamp_channel,
   input  logic [47:0] rec_stamp_count,
   input  logic [23:0] rec_stamp_freq,
+  input  logic        rec_stamp_late,
+  input  logic [7:0]  rec_stamp_lateness,
+  input  logic        rec_stamp_final,
+  output logic        stamp_taken,
+  input  logic [1:0]  stamp_lost,
 
   input  logic        rec_handoff_valid,
   input  logic [5:0]  rec_handoff_channel,
@@ -89,6 +94,8 @@ module result_mux (
   logic [5:0]  stamp_channel_q;
   logic [47:0] stamp_count_q;
   logic [23:0] stamp_freq_q;
+  logic        stamp_late_q;
+  logic [7:0]  stamp_lateness_q;
   logic [5:0]  symbol_channel_q;
   logic [8:0]  symbol_count_q;
   logic [15:0] symbol_pi_q;
@@ -241,10 +248,13 @@ module result_mux (
   end
 
   // drop count, cleared when an event carries it
+  // a refused stamp is owed by the loop filter and counts only on its last offer
+  assign stamp_taken = accept[STAMP];
+
   always_comb begin
-    dropped = 4'd0;
+    dropped = {2'd0, stamp_lost};
     for (int x = 0; x < SLOTS; x++) begin
-      if (arrive[x] && !accept[x]) begin
+      if (arrive[x] && !accept[x] && (x != STAMP || rec_stamp_final)) begin
         dropped = dropped + 4'd1;
       end
       if (!link_up && occupied_q[x]) begin
@@ -283,6 +293,8 @@ module result_mux (
     stamp_channel_q <= rec_stamp_channel;
     stamp_count_q <= rec_stamp_count;
     stamp_freq_q <= rec_stamp_freq;
+    stamp_late_q <= rec_stamp_late;
+    stamp_lateness_q <= rec_stamp_lateness;
   end
 
   always_ff @(posedge slot_clk[SYMBOL]) begin
@@ -317,11 +329,11 @@ module result_mux (
     case (source)
       3'(STAMP): begin
         if (index == 5'd0) begin
-          fifo_word = {4'h2, 4'd2, 2'd0, stamp_channel_q, stamp_count_q[47:32]};
+          fifo_word = {4'h2, 4'd2, stamp_late_q, 1'b0, stamp_channel_q, stamp_count_q[47:32]};
         end else if (index == 5'd1) begin
           fifo_word = stamp_count_q[31:0];
         end else begin
-          fifo_word = {8'd0, stamp_freq_q};
+          fifo_word = {stamp_lateness_q, stamp_freq_q};
         end
       end
       3'(SYMBOL): begin
diff --git a/rtl/riser_prx.sv b/rtl/riser_prx.sv
index 0f5915a..aec83b1 100644
--- a/rtl/riser_prx.sv
+++ b/rtl/riser_prx.sv
@@ -151,6 +151,11 @@ module riser_prx #(
   logic [5:0]  rec_stamp_channel;
   logic [47:0] rec_stamp_count;
   logic [23:0] rec_stamp_freq;
+  logic        rec_stamp_late;
+  logic [7:0]  rec_stamp_lateness;
+  logic        rec_stamp_final;
+  logic        stamp_taken;
+  logic [1:0]  stamp_lost;
 
   // host side
   logic        link_up;
@@ -377,6 +382,9 @@ module riser_prx #(
     .cfg_k_fll(cfg_k_fll),
     .cfg_k_code(cfg_k_code),
     .cfg_lock_threshold(cfg_lock_threshold),
+    .cfg_track_length_m1(cfg_track_length_m1),
+    .host_stop_valid(host_stop_valid),
+    .host_stop_channel(host_stop_channel),
     .dump_valid(dump_valid),
     .dump_channel(dump_channel),
     .dump_batch(dump_batch),
@@ -403,7 +411,12 @@ module riser_prx #(
     .rec_stamp_valid(rec_stamp_valid),
     .rec_stamp_channel(rec_stamp_channel),
     .rec_stamp_count(rec_stamp_count),
-    .rec_stamp_freq(rec_stamp_freq)
+    .rec_stamp_freq(rec_stamp_freq),
+    .rec_stamp_late(rec_stamp_late),
+    .rec_stamp_lateness(rec_stamp_lateness),
+    .rec_stamp_final(rec_stamp_final),
+    .stamp_taken(stamp_taken),
+    .stamp_lost(stamp_lost)
   );
 
   // processor interface
@@ -532,6 +545,11 @@ module riser_prx #(
     .rec_stamp_channel(rec_stamp_channel),
     .rec_stamp_count(rec_stamp_count),
     .rec_stamp_freq(rec_stamp_freq),
+    .rec_stamp_late(rec_stamp_late),
+    .rec_stamp_lateness(rec_stamp_lateness),
+    .rec_stamp_final(rec_stamp_final),
+    .stamp_taken(stamp_taken),
+    .stamp_lost(stamp_lost),
     .rec_handoff_valid(rec_handoff_valid),
     .rec_handoff_channel(rec_handoff_channel),
     .rec_handoff_bin(rec_handoff_bin),
