diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 8dc4e86..bbe4ae9 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -254,7 +254,7 @@ module config_regs #(
       ADDR_THRESHOLD: rd_data = {8'd0, cfg_threshold};
       ADDR_LOOP: rd_data = {16'd0, cfg_k_code, cfg_k_fll, cfg_k_freq, cfg_k_phase};
       ADDR_TRACK: rd_data = {cfg_lock_threshold, 2'd0, track_length_m1};
-      ADDR_STATUS: rd_data = {drop_count, 2'd0, current_bin, 4'd0, 2'(LANES - 1), spectrum_valid, running};
+      ADDR_STATUS: rd_data = {drop_count, 2'd0, current_bin, 3'd0, 1'b1, 2'(LANES - 1), spectrum_valid, running};
       default: begin
         if (rd_addr[7:3] == ADDR_CODE0[7:3]) begin
           rd_data = code_word[rd_addr[2:0]];
diff --git a/rtl/loop_filter.sv b/rtl/loop_filter.sv
index 677a2ef..578f142 100644
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -10,6 +10,13 @@ module loop_filter #(
   input  logic [3:0]          cfg_k_fll,
   input  logic [3:0]          cfg_k_code,
   input  logic [23:0]         cfg_lock_threshold,
+  input  logic [5:0]          cfg_track_length_m1,
+  input  logic                cfg_wr_valid,
+  input  logic [7:0]          cfg_wr_addr,
+  input  logic [5:0]          cfg_wr_length_m1,
+
+  input  logic                host_stop_valid,
+  input  logic [5:0]          host_stop_channel,
 
   input  logic [LANES-1:0]    dump_valid,
   input  logic [LANES*6-1:0]  dump_channel,
@@ -40,7 +47,12 @@ module loop_filter #(
   output logic                rec_stamp_valid,
   output logic [5:0]          rec_stamp_channel,
   output logic [47:0]         rec_stamp_count,
-  output logic [23:0]         rec_stamp_freq
+  output logic [23:0]         rec_stamp_freq,
+  output logic                rec_stamp_late,
+  output logic [7:0]          rec_stamp_lateness,
+  input  logic                stamp_taken,
+  output logic [5:0]          stamp_lost,
+  output logic [1:0]          stamp_lost_dump
 );
 
   localparam int CHANNELS = 16 * LANES;
@@ -52,6 +64,7 @@ module loop_filter #(
   localparam logic [2:0] STEP_PHASE = 3'd2;
   localparam logic [2:0] STEP_FREQ = 3'd3;
   localparam logic [2:0] STEP_DONE = 3'd4;
+  localparam logic [7:0] ADDR_TRACK = 8'h08;
 
   logic [2:0]             step_q;
   logic [SELECT_BITS-1:0] select_q;
@@ -84,6 +97,31 @@ module loop_filter #(
   logic                   locked_q;
   logic                   symbol_valid_q;
   logic                   stamp_valid_q;
+  logic                   stamp_late_q;
+  logic                   stamp_turn_q;
+  logic [1:0]             stamp_tries_q;
+  logic [7:0]             stamp_lateness_q;
+  logic                   length_change_q;
+  logic [5:0]             stamp_lost_q;
+  logic [1:0]             stamp_lost_dump_q;
+  logic [CHANNELS-1:0]    owed_q;
+  logic [CHANNELS-1:0][1:0] tries_q;
+  logic [CHANNELS-1:0]    mark_clk;
+  logic [CHANNELS-1:0]    end_lost;
+  logic                   gain;
+  logic                   turn;
+  logic                   ended;
+  logic                   dump_ended;
+  logic [5:0]             new_length_m1;
+  logic                   record_done;
+  logic                   taken;
+  logic                   next_owed;
+  logic [1:0]             next_tries;
+  logic                   dump_lost;
+  logic [5:0]             lost_sum;
+  logic [6:0]             track_length;
+  logic [7:0]             lateness;
+  logic [1:0]             tries;
 
   logic [1:0]             last_sign_i;
   logic [1:0]             last_sign_q;
@@ -329,12 +367,50 @@ module loop_filter #(
   assign stamp_load = step_q == STEP_ERRORS;
   assign stamp_batch = batch;
 
+  // A stamp that finds no room is owed, and offered late at the channel's next
+  // three dumps if they are locked. A new lock or a first dump ends it as lost,
+  // and so do a host stop entry and a change of the integration length.
+  // The length change acts a cycle after the write, with the new length.
+  assign new_length_m1 = cfg_wr_length_m1 < 6'd3 ? 6'd3 : cfg_wr_length_m1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      length_change_q <= 1'b0;
+    end else begin
+      length_change_q <= cfg_wr_valid && cfg_wr_addr == ADDR_TRACK && new_length_m1 != cfg_track_length_m1;
+    end
+  end
+
+  assign ended = host_stop_valid && host_stop_channel == channel || length_change_q;
+  assign gain = locked_q && !last_locked_q;
+  assign turn = owed_q[channel[CHANNEL_BITS-1:0]] && !first && !ended;
+  assign tries = tries_q[channel[CHANNEL_BITS-1:0]];
+
+  // lateness in batches, one integration length for each dump since the stamp's own
+  assign track_length = {1'b0, cfg_track_length_m1} + 7'd1;
+
+  always_comb begin
+    case (tries)
+      2'd0: lateness = {1'b0, track_length};
+      2'd1: lateness = {track_length, 1'b0};
+      default: lateness = {1'b0, track_length} + {track_length, 1'b0};
+    endcase
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stamp_valid_q <= 1'b0;
+      stamp_late_q <= 1'b0;
+      stamp_turn_q <= 1'b0;
+      stamp_tries_q <= 2'd0;
+      stamp_lateness_q <= 8'd0;
       symbol_valid_q <= 1'b0;
     end else begin
-      stamp_valid_q <= step_q == STEP_PHASE && locked_q && !last_locked_q;
+      stamp_valid_q <= step_q == STEP_PHASE && (gain || turn && locked_q);
+      stamp_late_q <= !gain && turn && locked_q;
+      stamp_turn_q <= !gain && turn;
+      stamp_tries_q <= tries;
+      stamp_lateness_q <= !gain && turn ? lateness : 8'd0;
       symbol_valid_q <= step_q == STEP_FREQ && locked_q;
     end
   end
@@ -343,6 +419,87 @@ module loop_filter #(
   assign rec_stamp_channel = channel;
   assign rec_stamp_count = stamp_count;
   assign rec_stamp_freq = freq;
+  assign rec_stamp_late = stamp_late_q;
+  assign rec_stamp_lateness = stamp_lateness_q;
+
+  // owed mark of the dumping channel, once its record is taken or refused
+  assign record_done = step_q == STEP_FREQ;
+  assign taken = stamp_valid_q && stamp_taken;
+
+  always_comb begin
+    next_owed = 1'b0;
+    next_tries = 2'd0;
+    dump_lost = owed_q[channel[CHANNEL_BITS-1:0]] && (first || gain);
+    if (gain) begin
+      next_owed = !taken;
+    end else if (stamp_turn_q && !taken) begin
+      if (stamp_tries_q == 2'd2) begin
+        dump_lost = 1'b1;
+      end else begin
+        next_owed = 1'b1;
+        next_tries = stamp_tries_q + 2'd1;
+      end
+    end
+  end
+
+  // a stop or a length change ends an owed stamp after the dump's own update
+  assign dump_ended = record_done && ended && next_owed;
+
+  for (genvar index = 0; index < CHANNELS; index++) begin : g_owed
+    logic dump_here;
+    logic end_here;
+    logic owed_after_dump;
+    logic mark_owed_q;
+    logic [1:0] mark_tries_q;
+
+    assign dump_here = record_done && channel == 6'(index);
+    assign end_here = host_stop_valid && host_stop_channel == 6'(index) || length_change_q;
+    assign owed_after_dump = dump_here ? next_owed : owed_q[index];
+    assign end_lost[index] = end_here && owed_q[index] && !dump_here;
+
+    clock_gate u_mark_gate (
+      .clk(clk),
+      .enable(dump_here || end_here),
+      .scan_en(scan_en),
+      .gated_clk(mark_clk[index])
+    );
+
+    always_ff @(posedge mark_clk[index] or negedge rst_n) begin
+      if (!rst_n) begin
+        mark_owed_q <= 1'b0;
+        mark_tries_q <= 2'd0;
+      end else begin
+        mark_owed_q <= owed_after_dump && !end_here;
+        mark_tries_q <= dump_here ? next_tries : 2'd0;
+      end
+    end
+
+    assign owed_q[index] = mark_owed_q;
+    assign tries_q[index] = mark_tries_q;
+  end
+
+  // stamps lost in this cycle, to the drop count a cycle later
+  // The dumping channel's losses wait on the record's admission, so they are kept
+  // apart from the count over the other channels.
+  always_comb begin
+    lost_sum = 6'd0;
+    for (int index = 0; index < CHANNELS; index++) begin
+      lost_sum = lost_sum + {5'd0, end_lost[index]};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stamp_lost_q <= 6'd0;
+      stamp_lost_dump_q <= 2'd0;
+    end else begin
+      stamp_lost_q <= lost_sum;
+      stamp_lost_dump_q <= {1'b0, record_done && dump_lost} + {1'b0, dump_ended};
+    end
+  end
+
+  assign stamp_lost = stamp_lost_q;
+  assign stamp_lost_dump = stamp_lost_dump_q;
 
   assign rec_symbol_valid = symbol_valid_q;
   assign rec_symbol_channel = channel;
diff --git a/rtl/result_mux.sv b/rtl/result_mux.sv
index ca5c52f..b3ad4f1 100644
--- a/rtl/result_mux.sv
+++ b/rtl/result_mux.sv
@@ -13,6 +13,11 @@ module result_mux (
   input  logic [5:0]  rec_stamp_channel,
   input  logic [47:0] rec_stamp_count,
   input  logic [23:0] rec_stamp_freq,
+  input  logic        rec_stamp_late,
+  input  logic [7:0]  rec_stamp_lateness,
+  output logic        stamp_taken,
+  input  logic [5:0]  stamp_lost,
+  input  logic [1:0]  stamp_lost_dump,
 
   input  logic        rec_handoff_valid,
   input  logic [5:0]  rec_handoff_channel,
@@ -60,8 +65,9 @@ module result_mux (
   logic [SLOTS:0][4:0]   room;
   logic [4:0]       pending_q;
   logic [4:0]       accepted_words;
-  logic [3:0]       dropped;
-  logic [3:0]       dropped_q;
+  logic [6:0]       dropped;
+  logic [6:0]       dropped_q;
+  logic [4:0]       stamp_need;
   logic [5:0]  spare_channel_q;
   logic [8:0]  spare_count_q;
   logic [15:0] spare_pi_q;
@@ -89,6 +95,8 @@ module result_mux (
   logic [5:0]  stamp_channel_q;
   logic [47:0] stamp_count_q;
   logic [23:0] stamp_freq_q;
+  logic        stamp_late_q;
+  logic [7:0]  stamp_lateness_q;
   logic [5:0]  symbol_channel_q;
   logic [8:0]  symbol_count_q;
   logic [15:0] symbol_pi_q;
@@ -152,8 +160,15 @@ module result_mux (
 
   assign room[0] = fifo_free - pending_q;
 
+  // a late stamp also leaves room for its dump's symbol, which it must not push out
+  assign stamp_need = rec_stamp_late ? 5'd5 : 5'd3;
+
   for (genvar x = 0; x < SLOTS; x++) begin : g_admit
-    assign accept[x] = link_up && arrive[x] && slot_free[x] && room[x] >= {3'd0, slot_length[x]};
+    if (x == STAMP) begin : g_stamp
+      assign accept[x] = link_up && arrive[x] && slot_free[x] && room[x] >= stamp_need;
+    end else begin : g_record
+      assign accept[x] = link_up && arrive[x] && slot_free[x] && room[x] >= {3'd0, slot_length[x]};
+    end
     assign room[x + 1] = accept[x] ? room[x] - {3'd0, slot_length[x]} : room[x];
   end
 
@@ -241,25 +256,28 @@ module result_mux (
   end
 
   // drop count, cleared when an event carries it
+  // a refused stamp stays owed in the loop filter, which counts the stamps it loses
+  assign stamp_taken = accept[STAMP];
+
   always_comb begin
-    dropped = 4'd0;
+    dropped = {1'b0, stamp_lost} + {5'd0, stamp_lost_dump};
     for (int x = 0; x < SLOTS; x++) begin
-      if (arrive[x] && !accept[x]) begin
-        dropped = dropped + 4'd1;
+      if (arrive[x] && !accept[x] && x != STAMP) begin
+        dropped = dropped + 7'd1;
       end
       if (!link_up && occupied_q[x]) begin
-        dropped = dropped + 4'd1;
+        dropped = dropped + 7'd1;
       end
     end
   end
 
   // drops are added a cycle late to keep the admission chain off the counter
   assign event_push = fifo_push && source == SOURCE_DECODER && dec_word_event;
-  assign drop_sum = (event_push ? 17'd0 : {1'b0, drop_count_q}) + {13'd0, dropped_q};
+  assign drop_sum = (event_push ? 17'd0 : {1'b0, drop_count_q}) + {10'd0, dropped_q};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      dropped_q <= 4'd0;
+      dropped_q <= 7'd0;
       drop_count_q <= 16'd0;
     end else begin
       dropped_q <= dropped;
@@ -283,6 +301,8 @@ module result_mux (
     stamp_channel_q <= rec_stamp_channel;
     stamp_count_q <= rec_stamp_count;
     stamp_freq_q <= rec_stamp_freq;
+    stamp_late_q <= rec_stamp_late;
+    stamp_lateness_q <= rec_stamp_lateness;
   end
 
   always_ff @(posedge slot_clk[SYMBOL]) begin
@@ -317,11 +337,11 @@ module result_mux (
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
index 0f5915a..dd83752 100644
--- a/rtl/riser_prx.sv
+++ b/rtl/riser_prx.sv
@@ -151,6 +151,11 @@ module riser_prx #(
   logic [5:0]  rec_stamp_channel;
   logic [47:0] rec_stamp_count;
   logic [23:0] rec_stamp_freq;
+  logic        rec_stamp_late;
+  logic [7:0]  rec_stamp_lateness;
+  logic        stamp_taken;
+  logic [5:0]  stamp_lost;
+  logic [1:0]  stamp_lost_dump;
 
   // host side
   logic        link_up;
@@ -377,6 +382,12 @@ module riser_prx #(
     .cfg_k_fll(cfg_k_fll),
     .cfg_k_code(cfg_k_code),
     .cfg_lock_threshold(cfg_lock_threshold),
+    .cfg_track_length_m1(cfg_track_length_m1),
+    .cfg_wr_valid(cfg_wr_valid),
+    .cfg_wr_addr(cfg_wr_addr),
+    .cfg_wr_length_m1(cfg_wr_data[5:0]),
+    .host_stop_valid(host_stop_valid),
+    .host_stop_channel(host_stop_channel),
     .dump_valid(dump_valid),
     .dump_channel(dump_channel),
     .dump_batch(dump_batch),
@@ -403,7 +414,12 @@ module riser_prx #(
     .rec_stamp_valid(rec_stamp_valid),
     .rec_stamp_channel(rec_stamp_channel),
     .rec_stamp_count(rec_stamp_count),
-    .rec_stamp_freq(rec_stamp_freq)
+    .rec_stamp_freq(rec_stamp_freq),
+    .rec_stamp_late(rec_stamp_late),
+    .rec_stamp_lateness(rec_stamp_lateness),
+    .stamp_taken(stamp_taken),
+    .stamp_lost(stamp_lost),
+    .stamp_lost_dump(stamp_lost_dump)
   );
 
   // processor interface
@@ -532,6 +548,11 @@ module riser_prx #(
     .rec_stamp_channel(rec_stamp_channel),
     .rec_stamp_count(rec_stamp_count),
     .rec_stamp_freq(rec_stamp_freq),
+    .rec_stamp_late(rec_stamp_late),
+    .rec_stamp_lateness(rec_stamp_lateness),
+    .stamp_taken(stamp_taken),
+    .stamp_lost(stamp_lost),
+    .stamp_lost_dump(stamp_lost_dump),
     .rec_handoff_valid(rec_handoff_valid),
     .rec_handoff_channel(rec_handoff_channel),
     .rec_handoff_bin(rec_handoff_bin),
