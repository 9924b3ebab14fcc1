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
@@ -157,6 +157,28 @@
     end
   endfunction
 
+  // Every shift of an error rounds half away from zero, so that the loops see no bias.
+  // The truncated result is raised by one when the bits shifted out are above half,
+  // or exactly half of a positive value. This keeps the adder after the shifter.
+  function automatic logic round_up(input logic signed [25:0] value, input logic [3:0] shift);
+    logic [25:0] below_half;
+    below_half = ((26'd1 << shift) - 26'd1) >> 1;
+    round_up = shift != 4'd0 && value[5'(shift) - 5'd1]
+               && (!value[25] || (value & below_half) != 26'd0);
+  endfunction
+
+  function automatic logic [15:0] sat16_round(input logic signed [25:0] value,
+                                              input logic [3:0] shift);
+    logic signed [25:0] truncated;
+    logic [15:0] result;
+    truncated = value >>> shift;
+    result = sat16(truncated);
+    if (round_up(value, shift) && truncated < 26'sd32767 && truncated >= -26'sd32768) begin
+      result = result + 16'd1;
+    end
+    sat16_round = result;
+  endfunction
+
   // arrival order: a dump that was waiting goes before one that arrives,
   // and the lower lane first among dumps of one cycle
   assign arrived = dump_valid & ~seen_q;
@@ -310,7 +332,8 @@
   assign error_f = term_i - term_q;
   assign shifted_p_freq = 26'(error_p_q) >>> cfg_k_freq;
   assign shifted_f = error_a_q >>> cfg_k_fll;
-  assign freq_sum = shifted_p_freq + shifted_f;
+  assign freq_sum = shifted_p_freq + shifted_f + 26'(round_up(26'(error_p_q), cfg_k_freq))
+                    + 26'(round_up(error_a_q, cfg_k_fll));
 
   clock_gate u_work_gate (
     .clk(clk),
@@ -348,8 +371,8 @@
   end
 
   // update values returned to the lane
-  assign update_dphase = sat16(26'(error_p_q) >>> cfg_k_phase);
-  assign update_dcode = sat16(error_a_q >>> cfg_k_code);
+  assign update_dphase = sat16_round(26'(error_p_q), cfg_k_phase);
+  assign update_dcode = sat16_round(error_a_q, cfg_k_code);
   assign update_dfreq = sat16(error_a_q);
 
   always_comb begin
