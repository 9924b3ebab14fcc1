diff -ruN -x __pycache__ a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -192,8 +192,8 @@
   // tracking
   always_ff @(posedge loop_clk or negedge rst_n) begin
     if (!rst_n) begin
-      cfg_k_phase <= 4'd6;
-      cfg_k_freq <= 4'd8;
+      cfg_k_phase <= 4'd7;
+      cfg_k_freq <= 4'd9;
       cfg_k_fll <= 4'd10;
       cfg_k_code <= 4'd8;
     end else begin
diff -ruN -x __pycache__ a/rtl/corr_lane.sv b/rtl/corr_lane.sv
--- a/rtl/corr_lane.sv
+++ b/rtl/corr_lane.sv
@@ -208,6 +208,10 @@
   logic         init_zero_q;
   logic [15:0]  fold_dcode_q;
   logic [15:0]  fold_dcode;
+  logic [3:0]   rate_shift;
+  logic [16:0]  rate_half;
+  logic signed [16:0] fold_rate;
+  logic signed [7:0]  fold_rate_q;
   logic [23:0]  fold_phase;
   logic [23:0]  fold_freq;
   logic [15:0]  status_next;
@@ -646,9 +650,28 @@
   assign fold_freq = fold_q ? {{8{mem_carry_q[47]}}, mem_carry_q[47:32]} : 24'd0;
   assign fold_dcode = fold_q ? mem_carry_q[31:16] : 16'd0;
 
+  // The rate takes dcode / 2^(7 + ceil(log2 L)) rounded half away from zero, so that
+  // the code loop's gain per dump does not grow with the integration length L.
+  always_comb begin
+    if (cfg_track_length_m1[5]) begin
+      rate_shift = 4'd13;
+    end else if (cfg_track_length_m1[4]) begin
+      rate_shift = 4'd12;
+    end else if (cfg_track_length_m1[3]) begin
+      rate_shift = 4'd11;
+    end else if (cfg_track_length_m1[2]) begin
+      rate_shift = 4'd10;
+    end else begin
+      rate_shift = 4'd9;
+    end
+  end
+
+  assign rate_half = (17'd1 << (rate_shift - 4'd1)) - 17'(fold_dcode[15]);
+  assign fold_rate = ($signed({fold_dcode[15], fold_dcode}) + $signed(rate_half)) >>> rate_shift;
+
   assign word0_out = {carrier_phase_q + fold_phase, carrier_freq_q + fold_freq, status_next};
   assign word1_out = {code_phase_q + {{8{fold_dcode_q[15]}}, fold_dcode_q},
-                      code_advance_q - 24'h010000 + {{11{fold_dcode_q[15]}}, fold_dcode_q[15:3]},
+                      code_advance_q - 24'h010000 + 24'(fold_rate_q),
                       dump_now_q ? 16'd0 : integ_ei_high_q};
   assign word2_out = dump_now_q ? 64'd0
                                 : {integ_ei_low_q, integ_eq_q, integ_pi_q, integ_pq_high_q};
@@ -664,6 +687,7 @@
   always_ff @(posedge hold_clk or negedge rst_n) begin
     if (!rst_n) begin
       fold_dcode_q <= '0;
+      fold_rate_q <= '0;
       dump_now_q <= 1'b0;
       host_due_q <= 1'b0;
       handoff_due_q <= 1'b0;
@@ -672,6 +696,7 @@
       capture_q <= 1'b0;
     end else begin
       fold_dcode_q <= fold_dcode;
+      fold_rate_q <= 8'(fold_rate);
       dump_now_q <= dump_now;
       host_due_q <= host_due;
       handoff_due_q <= handoff_due;
diff -ruN -x __pycache__ a/rtl/host_if.sv b/rtl/host_if.sv
--- a/rtl/host_if.sv
+++ b/rtl/host_if.sv
@@ -137,20 +137,24 @@
   assign event_pending = core_seen_q || fabric_seen_q;
   assign event_taken = event_shown_q && res_valid && res_ready;
 
+  // A core reset that was seen is kept until the event that names it is taken,
+  // through any fabric reset in between: the flop is cleared by the command path's
+  // core reset and by the event being taken, and set by the synchronized request.
+  always_ff @(posedge clk_fabric or negedge rst_core_fabric_n) begin
+    if (!rst_core_fabric_n) begin
+      core_seen_q <= 1'b0;
+    end else if (core_reset_req_sync) begin
+      core_seen_q <= 1'b1;
+    end else if (event_taken) begin
+      core_seen_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
     if (!rst_fabric_n) begin
-      core_seen_q <= 1'b0;
       fabric_seen_q <= 1'b1;
-    end else begin
-      if (core_reset_req_sync) begin
-        core_seen_q <= 1'b1;
-      end else if (event_taken) begin
-        core_seen_q <= 1'b0;
-      end
-
-      if (event_taken) begin
-        fabric_seen_q <= 1'b0;
-      end
+    end else if (event_taken) begin
+      fabric_seen_q <= 1'b0;
     end
   end
 
diff -ruN -x __pycache__ a/rtl/loop_filter.sv b/rtl/loop_filter.sv
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -157,6 +157,19 @@
     end
   endfunction
 
+  // Every shift of an error rounds half away from zero, so that the loops see no bias.
+  // The half is added as the error is registered, so the shift after the register
+  // only truncates. A shift of 0 adds nothing.
+  function automatic logic signed [25:0] round_half(input logic negative,
+                                                    input logic [3:0] shift);
+    logic [25:0] half;
+    half = (26'd1 << shift) >> 1;
+    if (negative && shift != 4'd0) begin
+      half = half - 26'd1;
+    end
+    round_half = $signed(half);
+  endfunction
+
   // arrival order: a dump that was waiting goes before one that arrives,
   // and the lower lane first among dumps of one cycle
   assign arrived = dump_valid & ~seen_q;
@@ -330,15 +343,16 @@
     end else begin
       case (step_q)
         STEP_ERRORS: begin
-          error_a_q <= error_c;
-          error_p_q <= error_p;
+          error_a_q <= error_c + round_half(error_c[25], cfg_k_code);
+          error_p_q <= error_p + 25'(round_half(error_p[24], cfg_k_phase));
           last_sign_i_q <= last_sign_i;
           last_sign_q_q <= last_sign_q;
           last_locked_q <= last_locked;
           locked_q <= locked;
         end
         STEP_PHASE: begin
-          error_a_q <= error_f;
+          error_a_q <= error_f + round_half(error_f[25], cfg_k_fll);
+          error_p_q <= error_p + 25'(round_half(error_p[24], cfg_k_freq));
         end
         default: begin
           error_a_q <= freq_sum;
