diff -ruN -x __pycache__ a/rtl/corr_lane.sv b/rtl/corr_lane.sv
--- a/rtl/corr_lane.sv
+++ b/rtl/corr_lane.sv
@@ -208,9 +208,9 @@
   logic         init_zero_q;
   logic [15:0]  fold_dcode_q;
   logic [15:0]  fold_dcode;
-  logic [3:0]   rate_shift;
-  logic [16:0]  rate_half;
-  logic signed [16:0] fold_rate;
+  logic signed [7:0]  rate_truncated;
+  logic         rate_round;
+  logic signed [7:0]  fold_rate;
   logic signed [7:0]  fold_rate_q;
   logic [23:0]  fold_phase;
   logic [23:0]  fold_freq;
@@ -651,23 +651,36 @@
   assign fold_dcode = fold_q ? mem_carry_q[31:16] : 16'd0;
 
   // The rate takes dcode / 2^(7 + ceil(log2 L)) rounded half away from zero, so that
-  // the code loop's gain per dump does not grow with the integration length L.
+  // the code loop's gain per dump does not grow with the integration length L. The
+  // quotient is truncated first and raised by one where the bits shifted out are above
+  // half, or exactly half of a positive dcode. Each of the five shifts is wired apart,
+  // so the length picks one and only the last adder follows its decode.
+  function automatic logic rate_round_up(input logic [15:0] dcode, input int shift);
+    logic [15:0] below_half;
+    below_half = (16'd1 << (shift - 1)) - 16'd1;
+    rate_round_up = dcode[shift - 1] && (!dcode[15] || (dcode & below_half) != 16'd0);
+  endfunction
+
   always_comb begin
     if (cfg_track_length_m1[5]) begin
-      rate_shift = 4'd13;
+      rate_truncated = 8'($signed(fold_dcode) >>> 13);
+      rate_round = rate_round_up(fold_dcode, 13);
     end else if (cfg_track_length_m1[4]) begin
-      rate_shift = 4'd12;
+      rate_truncated = 8'($signed(fold_dcode) >>> 12);
+      rate_round = rate_round_up(fold_dcode, 12);
     end else if (cfg_track_length_m1[3]) begin
-      rate_shift = 4'd11;
+      rate_truncated = 8'($signed(fold_dcode) >>> 11);
+      rate_round = rate_round_up(fold_dcode, 11);
     end else if (cfg_track_length_m1[2]) begin
-      rate_shift = 4'd10;
+      rate_truncated = 8'($signed(fold_dcode) >>> 10);
+      rate_round = rate_round_up(fold_dcode, 10);
     end else begin
-      rate_shift = 4'd9;
+      rate_truncated = 8'($signed(fold_dcode) >>> 9);
+      rate_round = rate_round_up(fold_dcode, 9);
     end
   end
 
-  assign rate_half = (17'd1 << (rate_shift - 4'd1)) - 17'(fold_dcode[15]);
-  assign fold_rate = ($signed({fold_dcode[15], fold_dcode}) + $signed(rate_half)) >>> rate_shift;
+  assign fold_rate = rate_truncated + 8'(rate_round);
 
   assign word0_out = {carrier_phase_q + fold_phase, carrier_freq_q + fold_freq, status_next};
   assign word1_out = {code_phase_q + {{8{fold_dcode_q[15]}}, fold_dcode_q},
@@ -696,7 +709,7 @@
       capture_q <= 1'b0;
     end else begin
       fold_dcode_q <= fold_dcode;
-      fold_rate_q <= 8'(fold_rate);
+      fold_rate_q <= fold_rate;
       dump_now_q <= dump_now;
       host_due_q <= host_due;
       handoff_due_q <= handoff_due;
diff -ruN -x __pycache__ a/rtl/loop_filter.sv b/rtl/loop_filter.sv
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -91,10 +91,13 @@
   logic                   work_clk;
   logic signed [25:0]     error_a_q;
   logic signed [24:0]     error_p_q;
+  logic signed [23:0]     prompt_i_q;
   logic [1:0]             last_sign_i_q;
   logic [1:0]             last_sign_q_q;
   logic                   last_locked_q;
   logic                   locked_q;
+  logic                   keep_sign_i_q;
+  logic                   keep_sign_q_q;
   logic                   symbol_valid_q;
   logic                   stamp_valid_q;
   logic                   stamp_late_q;
@@ -128,12 +131,17 @@
   logic                   last_locked;
   logic [23:0]            magnitude_pi;
   logic                   locked;
+  logic [23:0]            magnitude_pq;
+  logic                   keep_sign_i;
+  logic                   keep_sign_q;
+  logic signed [24:0]     rounded_p_freq;
   logic signed [25:0]     error_c;
   logic signed [24:0]     error_p;
   logic signed [25:0]     error_f;
   logic signed [25:0]     term_i;
   logic signed [25:0]     term_q;
   logic signed [25:0]     freq_sum;
+  logic signed [25:0]     wide_p;
   logic signed [25:0]     shifted_p_freq;
   logic signed [25:0]     shifted_f;
 
@@ -305,7 +313,8 @@
       if (!rst_n) begin
         history_q <= '0;
       end else begin
-        history_q <= {sign_of(prompt_i), sign_of(prompt_q), locked_q};
+        history_q <= {keep_sign_i_q ? sign_of(prompt_i) : 2'b00,
+                      keep_sign_q_q ? sign_of(prompt_q) : 2'b00, locked_q};
       end
     end
 
@@ -316,24 +325,39 @@
   assign error_c = $signed({1'b0, early}) - $signed({1'b0, late});
   assign error_p = prompt_i[23] ? -25'(prompt_q) : 25'(prompt_q);
 
+  // The phase and frequency steps take PI and PQ from registers loaded in the error step:
+  // PI from prompt_i_q, and PQ from error_p_q, which holds PQ with PI's sign taken out.
   always_comb begin
     case (last_sign_i_q)
-      2'b01: term_i = 26'(prompt_q);
-      2'b11: term_i = -26'(prompt_q);
+      2'b01: term_i = prompt_i_q[23] ? -26'(error_p_q) : 26'(error_p_q);
+      2'b11: term_i = prompt_i_q[23] ? 26'(error_p_q) : -26'(error_p_q);
       default: term_i = '0;
     endcase
     case (last_sign_q_q)
-      2'b01: term_q = 26'(prompt_i);
-      2'b11: term_q = -26'(prompt_i);
+      2'b01: term_q = 26'(prompt_i_q);
+      2'b11: term_q = -26'(prompt_i_q);
       default: term_q = '0;
     endcase
   end
 
   assign error_f = term_i - term_q;
-  assign shifted_p_freq = 26'(error_p_q) >>> cfg_k_freq;
+
+  // The frequency discriminator of the next dump takes an arm's sign only where that arm
+  // is at least half the other's magnitude, and 0 where it is smaller. Near phase lock PQ
+  // is small, so its sign, which then follows the phase error, does not weigh in at the
+  // whole of PI. The error step compares the magnitudes, and the phase step writes the
+  // signs so limited to the channel's history.
+  assign magnitude_pq = prompt_q[23] ? 24'(-prompt_q) : prompt_q;
+  assign keep_sign_i = magnitude_pi >= {1'b0, magnitude_pq[23:1]};
+  assign keep_sign_q = magnitude_pq >= {1'b0, magnitude_pi[23:1]};
+
+  // The phase step replaces e_p by rnd(e_p, k_freq), which the frequency step adds to
+  // rnd(e_f, k_fll) with one adder, the rounding bit as its carry in.
+  assign wide_p = error_p_q;
+  assign shifted_p_freq = wide_p >>> cfg_k_freq;
+  assign rounded_p_freq = 25'(shifted_p_freq + 26'(round_up(wide_p, cfg_k_freq)));
   assign shifted_f = error_a_q >>> cfg_k_fll;
-  assign freq_sum = shifted_p_freq + shifted_f + 26'(round_up(26'(error_p_q), cfg_k_freq))
-                    + 26'(round_up(error_a_q, cfg_k_fll));
+  assign freq_sum = wide_p + shifted_f + 26'(round_up(error_a_q, cfg_k_fll));
 
   clock_gate u_work_gate (
     .clk(clk),
@@ -346,6 +370,9 @@
     if (!rst_n) begin
       error_a_q <= '0;
       error_p_q <= '0;
+      prompt_i_q <= '0;
+      keep_sign_i_q <= 1'b0;
+      keep_sign_q_q <= 1'b0;
       last_sign_i_q <= 2'b00;
       last_sign_q_q <= 2'b00;
       last_locked_q <= 1'b0;
@@ -355,6 +382,9 @@
         STEP_ERRORS: begin
           error_a_q <= error_c;
           error_p_q <= error_p;
+          prompt_i_q <= prompt_i;
+          keep_sign_i_q <= keep_sign_i;
+          keep_sign_q_q <= keep_sign_q;
           last_sign_i_q <= last_sign_i;
           last_sign_q_q <= last_sign_q;
           last_locked_q <= last_locked;
@@ -362,6 +392,7 @@
         end
         STEP_PHASE: begin
           error_a_q <= error_f;
+          error_p_q <= rounded_p_freq;
         end
         default: begin
           error_a_q <= freq_sum;
