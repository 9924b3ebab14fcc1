diff -ruN -x __pycache__ a/rtl/loop_filter.sv b/rtl/loop_filter.sv
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -78,10 +78,13 @@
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
 
@@ -90,12 +93,18 @@
   logic                   last_locked;
   logic [23:0]            magnitude_pi;
   logic                   locked;
+  logic [23:0]            magnitude_pi_q;
+  logic [23:0]            magnitude_pq_q;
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
 
@@ -240,7 +249,8 @@
     end
   end
 
-  // channel history: previous signs and lock, cleared in effect on a first dump
+  // channel history: previous signs and lock, cleared in effect on a first dump, written
+  // in the frequency step
   always_comb begin
     {last_sign_i, last_sign_q, last_locked} = history[channel[CHANNEL_BITS-1:0]];
     if (first) begin
@@ -258,7 +268,7 @@
 
     clock_gate u_channel_gate (
       .clk(clk),
-      .enable(step_q == STEP_PHASE && channel == 6'(index)),
+      .enable(step_q == STEP_FREQ && channel == 6'(index)),
       .scan_en(scan_en),
       .gated_clk(channel_clk[index])
     );
@@ -267,7 +277,8 @@
       if (!rst_n) begin
         history_q <= '0;
       end else begin
-        history_q <= {sign_of(prompt_i), sign_of(prompt_q), locked_q};
+        history_q <= {keep_sign_i_q ? sign_of(prompt_i) : 2'b00,
+                      keep_sign_q_q ? sign_of(prompt_q) : 2'b00, locked_q};
       end
     end
 
@@ -278,24 +289,40 @@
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
+  // whole of PI. The phase step compares the magnitudes, and the frequency step writes
+  // the signs so limited to the channel's history.
+  assign magnitude_pi_q = prompt_i_q[23] ? 24'(-prompt_i_q) : prompt_i_q;
+  assign magnitude_pq_q = error_p_q[24] ? 24'(-error_p_q) : error_p_q[23:0];
+  assign keep_sign_i = magnitude_pi_q >= {1'b0, magnitude_pq_q[23:1]};
+  assign keep_sign_q = magnitude_pq_q >= {1'b0, magnitude_pi_q[23:1]};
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
@@ -308,6 +335,9 @@
     if (!rst_n) begin
       error_a_q <= '0;
       error_p_q <= '0;
+      prompt_i_q <= '0;
+      keep_sign_i_q <= 1'b0;
+      keep_sign_q_q <= 1'b0;
       last_sign_i_q <= 2'b00;
       last_sign_q_q <= 2'b00;
       last_locked_q <= 1'b0;
@@ -317,6 +347,7 @@
         STEP_ERRORS: begin
           error_a_q <= error_c;
           error_p_q <= error_p;
+          prompt_i_q <= prompt_i;
           last_sign_i_q <= last_sign_i;
           last_sign_q_q <= last_sign_q;
           last_locked_q <= last_locked;
@@ -324,6 +355,9 @@
         end
         STEP_PHASE: begin
           error_a_q <= error_f;
+          error_p_q <= rounded_p_freq;
+          keep_sign_i_q <= keep_sign_i;
+          keep_sign_q_q <= keep_sign_q;
         end
         default: begin
           error_a_q <= freq_sum;
