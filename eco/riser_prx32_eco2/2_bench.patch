diff -ruN -x __pycache__ a/tb/riser_prx_tb.sv b/tb/riser_prx_tb.sv
--- a/tb/riser_prx_tb.sv
+++ b/tb/riser_prx_tb.sv
@@ -29,9 +29,26 @@
   localparam int SKIPPED = 2;
   localparam int STEP_CYCLES = 2916;
   localparam int STEP_LIMIT = 3000;
-  localparam int READY_FALL_FIRST = 3;
-  localparam int READY_FALL_LAST = 4;
+  localparam int RESULT_FALL_FIRST = 3;
+  localparam int RESULT_FALL_LAST = 4;
   localparam int READY_RISE_LIMIT = 8;
+  // after a core reset alone, the edge after its release at which cmd_ready rises, one later
+  // when clk_core's period exceeds a third of clk_fabric's
+  localparam int CORE_RISE_EDGE = 7;
+  // A clk_fabric edge less than this after rst_core_n falls may still take a command word, which
+  // is lost and not counted. It is the bound of the path from rst_core_n to cmd_ready.
+  localparam real CORE_RACE_NS = 16.0;
+  // the word offered across a core reset: from before its release, from the first clk_fabric
+  // edge after the release, or from the edge at which cmd_ready rises
+  localparam int OFFER_AFTER = 0;
+  localparam int OFFER_DURING = 1;
+  localparam int OFFER_AT_READY = 2;
+  // core resets after the one in traffic: five holds, then five pulses shorter than a clk_fabric
+  // period, which span a clk_fabric edge or fall between two
+  localparam int CORE_RESETS = 10;
+  localparam real CORE_PHASE_NS [CORE_RESETS] = '{0.5, 5.3, 10.1, 14.9, 19.7, 1.5, 4.3, 9.7, 14.1, 18.9};
+  localparam real CORE_HOLD_NS [CORE_RESETS] = '{100.0, 137.0, 174.0, 211.0, 248.0, 3.0, 11.2, 12.9, 5.3, 17.6};
+  localparam int CORE_OFFER [CORE_RESETS] = '{0, 1, 2, 0, 1, 1, 2, 0, 1, 2};
   localparam int UNCOUNTED_PER_RESET = 4;
   // a full result FIFO holds up to eight records, lost uncounted at a reset, and one more
   // is partly in the port register
@@ -75,6 +92,9 @@
   localparam int WINDOW_STALL = 0;
   localparam int WINDOW_FABRIC_RESET = 1;
   localparam int WINDOW_RANDOM = 2;
+  localparam int WINDOW_ROOM = 3;
+  // a late stamp is taken only with room for itself and its dump's symbol
+  localparam int LATE_STAMP_ROOM = 5;
   localparam logic [31:0] NO_RECORD = 32'hffff_ffff;
   localparam logic [31:0] STATUS_LATE_STAMPS = 32'h0000_0010;
   // the first burst is checked this many samples before the first window
@@ -377,6 +397,64 @@
   longint accept_edges [$];
   realtime burst_start_time = 0;
   realtime burst_core_time = -1.0;
+  bit          flush_offer = 1'b0;
+  logic [31:0] flush_word = 32'h0;
+  bit          hold_until_ready = 1'b0;
+
+  // command port across a core reset, closed from the fall of rst_core_n until the first edge
+  // at which cmd_ready is high again after the release
+  bit          port_closed = 1'b0;
+  bit          core_released = 1'b0;
+  bit          closed_low_seen = 1'b0;
+  realtime     core_fall_time = -1.0;
+  logic [31:0] offer_word = 32'h0;
+  int          race_words = 0;
+  int          late_words_taken = 0;
+  int          offer_refusals = 0;
+  longint      offer_first_cycle = -1;
+  longint      release_cycle = -1;
+  longint      open_cycle = -1;
+  bit          open_taken = 1'b0;
+  logic [31:0] open_word = 32'h0;
+  logic        open_res_valid = 1'b0;
+  logic [31:0] open_res_data = 32'h0;
+
+  always @(posedge clk_fabric) begin
+    bit taken;
+    taken = cmd_valid === 1'b1 && cmd_ready === 1'b1;
+    if (port_closed) begin
+      if (core_released && closed_low_seen && cmd_ready === 1'b1) begin
+        port_closed = 1'b0;
+        open_cycle = fabric_cycle;
+        open_taken = taken;
+        open_word = cmd_data;
+        open_res_valid = res_valid;
+        open_res_data = res_data;
+      end else begin
+        if (taken && $realtime - core_fall_time < CORE_RACE_NS) begin
+          race_words++;
+        end else if (taken) begin
+          late_words_taken++;
+          report_error($sformatf("command word %08h taken %0.3f ns after rst_core_n fell, before cmd_ready rose with the reset event",
+                                 cmd_data, $realtime - core_fall_time));
+        end
+        if (core_released && cmd_ready === 1'b0) closed_low_seen = 1'b1;
+        if (core_released && cmd_valid === 1'b1 && cmd_data === offer_word && !taken) begin
+          if (offer_refusals == 0) offer_first_cycle = fabric_cycle;
+          offer_refusals++;
+        end
+      end
+    end
+  end
+
+  // a word held back until cmd_ready rises is offered from that edge on
+  always @(posedge cmd_ready) begin
+    if (hold_until_ready && command_words.size() > 0) begin
+      cmd_valid <= 1'b1;
+      cmd_data <= command_words[0];
+      hold_until_ready = 1'b0;
+    end
+  end
 
   // the first clk_core edge after the edge that writes a burst's first word
   always @(posedge clk_core) begin
@@ -407,12 +485,22 @@
       model_words_left = 0;
       packet_left = 0;
       flushes_done = flush_requests;
-      cmd_valid <= 1'b0;
-      cmd_data <= next_command();
+      if (flush_offer) begin
+        command_words.push_back(flush_word);
+        command_when.push_back(-1);
+        flush_offer = 1'b0;
+      end
+      if (command_words.size() > 0 && !hold_until_ready) begin
+        cmd_valid <= 1'b1;
+        cmd_data <= command_words[0];
+      end else begin
+        cmd_valid <= 1'b0;
+        cmd_data <= next_command();
+      end
     end else if (cmd_valid === 1'b1 && !taken) begin
       cmd_valid <= 1'b1;
     end else if (command_words.size() > 0 && longint'(sample_next) > command_when[0] &&
-                 next_command() % 100 >= gap_percent) begin
+                 !hold_until_ready && next_command() % 100 >= gap_percent) begin
       cmd_valid <= 1'b1;
       cmd_data <= command_words[0];
     end else begin
@@ -683,6 +771,11 @@
   // the lock time that the host recovers from a stamp, against the model's
   int stamps_received = 0;
   int late_received = 0;
+  // the free words that a room window leaves its passes, its samples and its late stamps
+  int room_free = -1;
+  int room_first = -1;
+  int room_last = -1;
+  int room_stamps = 0;
   int late_by_lateness [0:3];
   int stamps_skipped = 0;
 
@@ -693,6 +786,11 @@
     count = {received[0][15:0], received[1]};
     lateness = int'(received[2][31:24]);
     stamps_received++;
+    // late stamps sent in a pass inside the room window
+    if (received[0][23] && room_first >= 0 &&
+        count + 1 + LANE_OFFSET * int'(received[0][21:16] / 16) >= room_first &&
+        count + 1 + LANE_OFFSET * int'(received[0][21:16] / 16) < room_last)
+      room_stamps++;
     if (received[0][23]) begin
       late_received++;
       if (lateness > 0 && lateness % track_batches() == 0 && lateness / track_batches() <= 3)
@@ -877,6 +975,7 @@
   bit          reset_activity = 1'b0;
   bit          outputs_held_low = 1'b0;
   bit          offered_not_taken = 1'b0;
+  longint      result_words = 0;
   logic [31:0] offered_word = 32'h0;
 
   always @(posedge clk_fabric) begin
@@ -889,6 +988,7 @@
     if (res_valid === 1'b1 && res_ready === 1'b1 && !outputs_held_low) begin
       if (checks_armed && $isunknown(res_data)) report_error("res_data unknown while res_valid is 1");
       take_word(res_data);
+      result_words++;
     end
     if (stalling && single_steps_done != single_steps) begin
       res_ready <= 1'b1;
@@ -924,10 +1024,16 @@
   always @(posedge clk_fabric) fabric_edge_time = $realtime;
   always @(posedge clk_core) core_edge_time = $realtime;
 
-  always @(cmd_ready or res_valid) begin
+  always @(res_valid) begin
     if (checks_armed && $realtime != fabric_edge_time && rst_fabric_n !== 1'b0)
-      report_error($sformatf("cmd_ready %b, res_valid %b changed between clk_fabric edges", cmd_ready,
-                             res_valid));
+      report_error($sformatf("res_valid %b changed between clk_fabric edges", res_valid));
+  end
+
+  // cmd_ready also falls with rst_core_n, within the race window
+  always @(cmd_ready) begin
+    if (checks_armed && $realtime != fabric_edge_time && rst_fabric_n !== 1'b0 &&
+        !(cmd_ready === 1'b0 && rst_core_n === 1'b0 && $realtime - core_fall_time < CORE_RACE_NS))
+      report_error($sformatf("cmd_ready %b changed between clk_fabric edges", cmd_ready));
   end
 
   always @(fe_agc_gain) begin
@@ -1114,6 +1220,10 @@
     symbols_after_stall = 0;
     stamps_received = 0;
     late_received = 0;
+    room_free = -1;
+    room_first = -1;
+    room_last = -1;
+    room_stamps = 0;
     stamps_skipped = 0;
     for (int l = 0; l < 4; l++) late_by_lateness[l] = 0;
     error_drops = 16'h0;
@@ -1175,14 +1285,151 @@
     end
   endtask
 
+  // release, and the read offered from the next clk_fabric edge or as cmd_ready rises
+  task automatic release_core(int offer);
+    rst_core_n = 1'b1;
+    core_released = 1'b1;
+    release_cycle = fabric_cycle;
+    outputs_held_low = 1'b0;
+    case (offer)
+      OFFER_AFTER: begin
+        flush_word = offer_word;
+        flush_offer = 1'b1;
+        flush_requests++;
+      end
+      OFFER_AT_READY: begin
+        hold_until_ready = 1'b1;
+        flush_word = offer_word;
+        flush_offer = 1'b1;
+        flush_requests++;
+      end
+      default: ;
+    endcase
+  endtask
+
+  // The command port closes as rst_core_n falls. The rest of the cut packet stays offered until
+  // the release, or the read that follows the reset replaces it at once. A hold shorter than a
+  // clk_fabric period is a pulse released at its own time, not at a clk_core edge.
+  task automatic core_reset(real phase_ns, real hold_ns, int offer, int read_count, string traffic);
+    bit pulse;
+    longint fall_cycle;
+    int result_edges;
+    int last_high;
+    bit held;
+    int rise_edges;
+    int offer_edge;
+    string shape;
+    pulse = hold_ns < fabric_period_ns;
+    offer_word = {8'h02, 8'h00, 16'(read_count)};
+    race_words = 0;
+    late_words_taken = 0;
+    offer_refusals = 0;
+    offer_first_cycle = -1;
+    open_cycle = -1;
+    core_released = 1'b0;
+    closed_low_seen = 1'b0;
+    fall_cycle = fabric_cycle;
+    core_fall_time = $realtime;
+    port_closed = 1'b1;
+    rst_core_n = 1'b0;
+    sampling = 1'b0;
+    agc_total = 0;
+    if (pulse) begin
+      fork
+        begin
+          #(hold_ns);
+          release_core(offer);
+        end
+      join_none
+    end
+    if (offer == OFFER_DURING) begin
+      flush_word = offer_word;
+      flush_offer = 1'b1;
+      flush_requests++;
+    end
+
+    fork
+      begin
+        #(CORE_RACE_NS);
+        if (cmd_ready !== 1'b0)
+          report_error($sformatf("cmd_ready %b %0.1f ns after rst_core_n fell", cmd_ready, CORE_RACE_NS));
+      end
+    join_none
+
+    // The result port runs on until the fabric side sees the core request. A word held at the
+    // port stays there until then.
+    held = res_valid === 1'b1 && stalling;
+    last_high = 0;
+    do begin
+      @(negedge clk_fabric);
+      result_edges = int'(fabric_cycle - fall_cycle);
+      if (res_valid === 1'b1) last_high = result_edges;
+    end while (result_edges < RESULT_FALL_LAST);
+    if (res_valid !== 1'b0 || held && last_high + 1 < RESULT_FALL_FIRST)
+      report_error($sformatf("res_valid %b after clk_fabric edge %0d after rst_core_n, last high after edge %0d",
+                             res_valid, result_edges, last_high));
+    if (!core_released) outputs_held_low = 1'b1;
+    stalling = 1'b0;
+    discard_requests++;
+    void'(forget_expectations());
+    shadow_resets++;
+    reset_event_header = 32'h7001_0000;
+    resets_made++;
+    wait (flushes_done == flush_requests && shadow_resets_done == shadow_resets &&
+          discards_done == discard_requests);
+    expect_register_read(0, read_count);
+
+    if (pulse) begin
+      wait (core_released);
+    end else begin
+      @(negedge clk_fabric);
+      #(hold_ns);
+      // a strobe in the first cycle after the release is no sample either
+      @(negedge clk_core);
+      stray_cycle = core_cycle;
+      @(negedge clk_core);
+      release_core(offer);
+    end
+    repeat (4) @(posedge clk_core);
+    #0.1;
+    if (fe_agc_gain !== 6'd32) report_error($sformatf("fe_agc_gain %0d after the core reset", fe_agc_gain));
+    start_samples();
+
+    while (port_closed && fabric_cycle - release_cycle < 40) @(negedge clk_fabric);
+    if (port_closed) fail_now("cmd_ready did not rise after the core reset");
+    rise_edges = int'(open_cycle - release_cycle);
+    if (rise_edges != CORE_RISE_EDGE && !(rise_edges == CORE_RISE_EDGE + 1 && core_period_ns > fabric_period_ns / 3.0))
+      report_error($sformatf("cmd_ready rose %0d clk_fabric edges after the core reset ended", rise_edges));
+    if (open_res_valid !== 1'b1 || open_res_data !== reset_event_header)
+      report_error($sformatf("res_valid %b, res_data %08h when cmd_ready rose", open_res_valid, open_res_data));
+
+    // the word offered after the release is refused until cmd_ready rises, then taken at once
+    if (!open_taken || open_word !== offer_word)
+      report_error($sformatf("first edge with cmd_ready high after the core reset took %s, not the offered read %08h",
+                             open_taken ? $sformatf("%08h", open_word) : "no word", offer_word));
+    offer_edge = offer_refusals > 0 ? int'(offer_first_cycle - release_cycle) + 1 : 0;
+    if (offer != OFFER_AT_READY && (offer_refusals == 0 || offer_edge > 2))
+      report_error($sformatf("read %08h offered after the core reset was refused at %0d edges, the first at edge %0d after the release",
+                             offer_word, offer_refusals, offer_edge));
+    shape = pulse ? $sformatf("pulse of %0.1f ns", hold_ns) : $sformatf("hold of %0.1f ns", hold_ns);
+    $display("core reset at phase %0.1f ns, %s%s: %s, %0d words in the race window, %0d after it, read %s, taken at edge %0d with the reset event",
+             phase_ns, shape, traffic, held ? $sformatf("res_valid low after edge %0d", last_high + 1) : "res_valid low",
+             race_words, late_words_taken,
+             offer == OFFER_AT_READY ? "offered as cmd_ready rose" : offer_refusals == 0 ? "never refused" :
+             $sformatf("offered from edge %0d after the release and refused at %0d edges", offer_edge, offer_refusals),
+             rise_edges + 1);
+    wait_reset_event(100);
+    reset_activity = 1'b0;
+    wait_bench_records(4000, "the core reset");
+  endtask
+
   // A quiet reset comes at a set sample, with no command or record in flight. A fabric reset
   // then keeps the case's commands queued behind it.
-  task automatic domain_reset(bit core, real phase_ns, real hold_ns, bit offer_early, int read_count,
+  task automatic domain_reset(bit core, real phase_ns, real hold_ns, int offer, int read_count,
                               bit hold_results, bit cut_load = 1'b0, bit quiet = 1'b0);
     longint accepted_before;
     int lost;
     int edges;
-    int fall_edges;
     string traffic;
     string domain;
     domain = core ? "core" : "fabric";
@@ -1218,69 +1465,38 @@
         report_error($sformatf("%s reset in traffic with symbols from %0d of %0d lanes", domain,
                                lanes_sending(), case_lanes));
     end
-    accepted_before = commands_accepted;
     reset_activity = 1'b1;
     if (core) begin
-      rst_core_n = 1'b0;
-      sampling = 1'b0;
-      agc_total = 0;
-      edges = 0;
-      do begin
-        @(posedge clk_fabric);
-        edges++;
-        @(negedge clk_fabric);
-      end while (cmd_ready === 1'b1 && edges < 8);
-      if (edges < READY_FALL_FIRST || edges > READY_FALL_LAST)
-        report_error($sformatf("cmd_ready fell %0d clk_fabric edges after rst_core_n", edges));
-    end else begin
-      rst_fabric_n = 1'b0;
-      edges = 0;
-      #0.5;
+      core_reset(phase_ns, hold_ns, offer, read_count, traffic);
+      return;
     end
+
+    accepted_before = commands_accepted;
+    rst_fabric_n = 1'b0;
+    #0.5;
     if (cmd_ready !== 1'b0 || res_valid !== 1'b0)
-      report_error($sformatf("cmd_ready %b, res_valid %b after the %s reset was asserted", cmd_ready,
-                             res_valid, domain));
-    fall_edges = edges;
+      report_error($sformatf("cmd_ready %b, res_valid %b after the fabric reset was asserted", cmd_ready,
+                             res_valid));
     lost = int'(commands_accepted - accepted_before);
-    if (lost > 3 || (!core && lost != 0))
-      report_error($sformatf("%0d command words accepted after the %s reset was asserted", lost, domain));
+    if (lost != 0) report_error($sformatf("%0d command words accepted after the fabric reset was asserted", lost));
 
     outputs_held_low = 1'b1;
     stalling = 1'b0;
-    if (core || !quiet) flush_requests++;
+    if (!quiet) flush_requests++;
     discard_requests++;
-    if (core) begin
-      void'(forget_expectations());
-      shadow_resets++;
-    end
-    reset_event_header = {8'h70, 4'h0, 2'(lost), !core, core, 16'h0};
+    reset_event_header = 32'h7002_0000;
     resets_made++;
-    wait (flushes_done == flush_requests && shadow_resets_done == shadow_resets &&
-          discards_done == discard_requests);
+    wait (flushes_done == flush_requests && discards_done == discard_requests);
     @(negedge clk_fabric);
     if (track_unknown && read_count > 8) read_count = 8;
-    if (offer_early) queue_command({8'h02, 8'h00, 16'(read_count)}, -1);
+    if (offer == OFFER_DURING) queue_command({8'h02, 8'h00, 16'(read_count)}, -1);
 
     #(hold_ns);
-    if (core) begin
-      // a strobe in the first cycle after the release is no sample either
-      @(negedge clk_core);
-      stray_cycle = core_cycle;
-      @(negedge clk_core);
-      rst_core_n = 1'b1;
-    end else begin
-      @(negedge clk_fabric);
-      rst_fabric_n = 1'b1;
-    end
+    @(negedge clk_fabric);
+    rst_fabric_n = 1'b1;
     outputs_held_low = 1'b0;
     expect_register_read(0, read_count);
-    if (!offer_early) queue_command({8'h02, 8'h00, 16'(read_count)}, -1);
-    if (core) begin
-      repeat (4) @(posedge clk_core);
-      #0.1;
-      if (fe_agc_gain !== 6'd32) report_error($sformatf("fe_agc_gain %0d after the core reset", fe_agc_gain));
-      start_samples();
-    end
+    if (offer != OFFER_DURING) queue_command({8'h02, 8'h00, 16'(read_count)}, -1);
 
     edges = 0;
     do begin
@@ -1289,15 +1505,13 @@
       @(negedge clk_fabric);
     end while (cmd_ready !== 1'b1 && edges < 40);
     if (edges < 2 || edges > READY_RISE_LIMIT)
-      report_error($sformatf("cmd_ready rose %0d clk_fabric edges after the %s reset ended", edges,
-                             domain));
+      report_error($sformatf("cmd_ready rose %0d clk_fabric edges after the fabric reset ended", edges));
     if (res_valid !== 1'b1 || res_data !== reset_event_header)
       report_error($sformatf("res_valid %b, res_data %08h when cmd_ready rose", res_valid, res_data));
-    $display("%s reset at phase %0.1f ns%s: cmd_ready low after edge %0d, %0d words lost, up %0d edges after release",
-             domain, phase_ns, traffic, fall_edges, lost, edges);
+    $display("fabric reset at phase %0.1f ns%s: up %0d edges after release", phase_ns, traffic, edges);
     wait_reset_event(100);
     reset_activity = 1'b0;
-    wait_bench_records(4000, {"the ", domain, " reset"});
+    wait_bench_records(4000, "the fabric reset");
   endtask
 
   // run steps
@@ -1484,15 +1698,24 @@
     int kind;
     int first;
     int last;
-    kind = int'(window_memory[3 * window + 1]);
+    kind = int'(window_memory[3 * window + 1][7:0]);
     first = int'(window_memory[3 * window + 2]);
     last = int'(window_memory[3 * window + 3]);
     wait_sample(first);
     $display("window %0d, samples %0d to %0d: %s", window, first, last,
              kind == WINDOW_STALL ? "result FIFO held full" :
              kind == WINDOW_FABRIC_RESET ? "fabric reset" :
+             kind == WINDOW_ROOM ? "a few words drained from the full result FIFO, then held" :
              $sformatf("res_ready at %0d%%", random_ready));
     case (kind)
+      WINDOW_ROOM: begin
+        if (window == 0 || window_memory[3 * window - 2] != WINDOW_STALL || window_memory[3 * window] != first)
+          fail_now($sformatf("room window %0d does not follow a stall", window));
+        room_first = first;
+        room_last = last;
+        room_window(last, int'(window_memory[3 * window + 1][15:8]), int'(window_memory[3 * window + 1][23:16]),
+                    int'(window_memory[3 * window + 1][31:24]));
+      end
       WINDOW_STALL: result_stall(last);
       WINDOW_FABRIC_RESET: domain_reset(1'b0, 7.5, samples_ns(last - first), 1'b1, 9, 1'b0, 1'b0, 1'b1);
       WINDOW_RANDOM: begin
@@ -1504,6 +1727,45 @@
     endcase
   endtask
 
+  // The result FIFO is full from the stall before, with one word free and a read-back waiting
+  // for two. res_ready is raised at one clk_fabric edge in duty_edges from the first falling
+  // edge after the window starts, for drain_samples samples, and then held at 0. The words
+  // drained are derived from the periods, as the passes inside the window find them less one.
+  // The phase of the drain moves the count only where the fraction of its length in duty
+  // periods is at most 1 / duty_edges, which the case avoids.
+
+  task automatic room_window(int last, int duty_edges, int drain_samples, int case_words);
+    real drain_ns;
+    real periods;
+    int derived;
+    longint words_before;
+    realtime start;
+    stalling = 1'b1;
+    drain_ns = samples_ns(drain_samples);
+    periods = drain_ns / (real'(duty_edges) * fabric_period_ns);
+    if (periods - $floor(periods) <= 1.0 / real'(duty_edges))
+      fail_now($sformatf("a drain of %0d samples at one edge in %0d is %0.3f duty periods, so its word count depends on the phase",
+                         drain_samples, duty_edges, periods));
+    derived = int'($floor(periods)) + 1;
+    if (derived != case_words)
+      report_error($sformatf("the case was made for %0d words drained, the periods give %0d", case_words, derived));
+    start = $realtime;
+    words_before = result_words;
+    @(negedge clk_fabric);
+    while ($realtime < start + drain_ns) begin
+      single_steps++;
+      repeat (duty_edges) @(negedge clk_fabric);
+    end
+    repeat (2) @(negedge clk_fabric);
+    room_free = int'(result_words - words_before) - 1;
+    $display("%0d words drained at one edge in %0d over %0.1f ns (%0.3f duty periods), %0d derived: the passes find %0d free, a late stamp is taken with %0d",
+             result_words - words_before, duty_edges, drain_ns, periods, derived, room_free, LATE_STAMP_ROOM);
+    if (result_words - words_before != derived)
+      report_error($sformatf("%0d words drained, the periods give %0d", result_words - words_before, derived));
+    wait_sample(last);
+    stalling = 1'b0;
+  endtask
+
   // symbol record of the dump that sent a late stamp, or -1
   function automatic int late_symbol(int record);
     int base;
@@ -1579,6 +1841,18 @@
     check_late_stamps();
     check_drop_balance();
 
+    // Only the first late stamp in the room window's passes can find room for itself and its
+    // symbol, and only where the drain left a late stamp's room, while that room is less than
+    // two late stamps'.
+    if (room_first >= 0) begin
+      if (room_free >= 2 * LATE_STAMP_ROOM)
+        report_error($sformatf("the room window left %0d words, room for two late stamps", room_free));
+      $display("%0d late stamps sent in the passes of samples %0d to %0d with %0d words free, %0d derived",
+               room_stamps, room_first, room_last, room_free, room_free >= LATE_STAMP_ROOM ? 1 : 0);
+      if (room_stamps != (room_free >= LATE_STAMP_ROOM ? 1 : 0))
+        report_error($sformatf("%0d late stamps sent with %0d words free after the drain", room_stamps, room_free));
+    end
+
     // The owed stamps end uncounted. Two of the owing channels are started again, and their
     // first dumps must count nothing.
     domain_reset(1'b1, 2.5, 300.0, 1'b1, 9, 1'b0, 1'b0, 1'b1);
@@ -1677,7 +1951,45 @@
     wait_bench_records(int'((step_index + 100 - sample_next) * 25), "the search stopped inside a step");
   endtask
 
+  // A channel read still waiting for its lane's visit when a short fabric reset comes is
+  // answered after the link is back, and that answer is dropped. No record is sent for it, and
+  // the next command is answered.
+  localparam int FLUSH_WAIT_SAMPLES = 48;
+
+  task automatic flushed_channel_read();
+    int cycles;
+    int last_sample;
+    wait_commands_done(20);
+    queue_command({8'h08, 8'(UNUSED_CHANNEL), 16'h0}, -1);
+    wait_commands_done(4);
+    @(negedge clk_fabric);
+    reset_activity = 1'b1;
+    rst_fabric_n = 1'b0;
+    #0.5;
+    outputs_held_low = 1'b1;
+    flush_requests++;
+    discard_requests++;
+    reset_event_header = 32'h7002_0000;
+    resets_made++;
+    wait (flushes_done == flush_requests && discards_done == discard_requests);
+    #60.0;
+    @(negedge clk_fabric);
+    rst_fabric_n = 1'b1;
+    outputs_held_low = 1'b0;
+    wait_reset_event(100);
+    reset_activity = 1'b0;
+    last_sample = sample_next + FLUSH_WAIT_SAMPLES;
+    while (sample_next < last_sample && sample_next < sample_stop) @(posedge clk_core);
+    if (sample_next < last_sample) fail_now("samples ended before the flushed channel read was answered");
+    expect_register_read(8'h10, 8);
+    queue_command(32'h0210_0008, -1);
+    wait_bench_records(4000, "the channel read flushed by a fabric reset");
+    $display("channel read of channel %0d cut by a fabric reset: no record in %0d samples, the next read answered",
+             UNUSED_CHANNEL, FLUSH_WAIT_SAMPLES);
+  endtask
+
   task automatic run_reset_core();
+    int first_reset;
     load_case(case_name);
     set_watchdog(1.0e5);
     power_up();
@@ -1697,8 +2009,10 @@
     check_spectrum_flag(1'b0, "after the core reset");
     rejected_start("after the core reset");
 
-    // resets at several clk_fabric phases, registers written before each
-    for (int i = 0; i < 5; i++) begin
+    // resets at several clk_fabric phases, registers written before each (+first_core_reset=N
+    // starts at the Nth, to show a later one fail on its own)
+    if (!$value$plusargs("first_core_reset=%d", first_reset)) first_reset = 0;
+    for (int i = first_reset; i < CORE_RESETS; i++) begin
       ready_percent = 25;
       stage[0] = 32'h5800_0010;
       for (int a = 0; a < 8; a++) begin
@@ -1708,12 +2022,14 @@
       end
       add_expected(9, 1'b1);
       queue_command(32'h0210_0008, -1);
-      domain_reset(1'b1, 0.5 + 4.8 * i, 100.0 + 37.0 * i, 1'(i % 2), 9, 1'b0);
+      domain_reset(1'b1, CORE_PHASE_NS[i], CORE_HOLD_NS[i], CORE_OFFER[i], 9, 1'b0);
       expect_register_read(8'h10, 8);
       queue_command(32'h0210_0008, -1);
       wait_bench_records(4000, "the register read after the reset");
     end
 
+    flushed_channel_read();
+
     // only a whole load sets the flag again
     ready_percent = 100;
     queue_spectrum_load(SHORT_LOAD_WORDS);
diff -ruN -x __pycache__ a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -17,6 +17,8 @@
 STEP = 32768
 LANES = 1
 DRAIN_CYCLES = 10000
+# periods of the runs the cases are made for, set from the command line
+CLOCKS = dict(core_ns=rm.CORE_NS, fabric_ns=rm.FABRIC_NS)
 QUIET_CYCLES = 3000
 SAMPLE_CYCLES = (4375, 64)
 JITTER_RUNS = 3
@@ -568,6 +570,19 @@
     return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, channels_locked=6)
 
 
+def room_window(start, end, duty_edges, drain_samples):
+    """A room window: res_ready at one clk_fabric edge in duty_edges, from the first falling
+    edge after sample start for drain_samples samples. With the fraction of the drain's length
+    in duty periods above 1 / duty_edges, the count of words is the same at every phase."""
+    length = drain_samples * SAMPLE_CYCLES[0] / SAMPLE_CYCLES[1] * CLOCKS["core_ns"]
+    periods = length / (duty_edges * CLOCKS["fabric_ns"])
+    if periods - math.floor(periods) <= 1.0 / duty_edges:
+        raise rm.ScheduleError("a drain of %d samples at one edge in %d gives a word count that "
+                               "depends on the phase at these periods" % (drain_samples, duty_edges))
+    words = math.floor(periods) + 1
+    return (rm.WINDOW_ROOM | duty_edges << 8 | drain_samples << 16 | words << 24, start, end)
+
+
 def case_lock_burst(lanes):
     if lanes < 2:
         return None
@@ -595,9 +610,13 @@
 
     # Result path: held full across the dumps of 81 and 85, then at 50% duty across the
     # dumps of 89, a fabric reset across the dumps of 105, held full across lane 1's dumps
-    # of 109 and 113, whose stamps of 105 then meet their third late turn in the last stall,
-    # across the dumps of 117 before the core reset. Lane 0's stamps of 105 are sent late
-    # at 109.
+    # of 109 and 113, whose stamps of 105 then meet their third late turn at 117. Lane 0's
+    # stamps of 105 are sent late at 109. The result FIFO is held full across lane 0's dumps
+    # of 117, and between the passes the host drains it at one edge in five for two samples,
+    # 10 words at 140 MHz and 9 at 160 MHz. Less the read-back waiting behind the stall, lane
+    # 1's pass finds 9 or 8 words. Its first owing channel's third turn is taken with its
+    # symbol, and the second's is lost with 4 or 3 words left, which would hold the stamp
+    # alone. Nothing drains through lane 1's pass before the core reset.
     # The stamps of 81 meet their third turn at 93 with res_ready at 1, where every owed
     # stamp is sent at any clock ratio. At partial duty the host drains about 3.6 words a
     # dump at 140 MHz and 3.1 at 160 MHz, against 5 for a late stamp and its symbol, so
@@ -607,7 +626,8 @@
                (rm.WINDOW_FABRIC_RESET, 16 * 105 + 15, 16 * 107 + 2),
                (rm.WINDOW_STALL, 16 * 110 + 6, 16 * 110 + 15),
                (rm.WINDOW_STALL, 16 * 114 + 6, 16 * 114 + 15),
-               (rm.WINDOW_STALL, 16 * 117 + 7, 16 * 119 + 2)]
+               (rm.WINDOW_STALL, 16 * 117 + 7, 16 * 118 + 6),
+               room_window(16 * 118 + 6, 16 * 119 + 2, 5, 2)]
 
     # every channel started during silence, four batches apart in each lane, so all
     # of them dump together and gain lock at the first dump after the emitters appear
@@ -666,8 +686,11 @@
         restarted_locked = [batch for batch, channel, locked, *_ in model.dump_log
                             if channel == restarted and locked and batch > 109]
         # the new locks of 89 and 113, the stop, the first dump after the start and the
-        # third late turns of 117
-        if model.stamps_lost != 2 * len(relock_channels) + 2 + 11 or late[8] < 24 \
+        # third late turns of 117 less the one that the room window's drain lets through
+        room = (windows[-1][0] >> 24) - 1
+        third_taken = 1 if room >= rm.LATE_STAMP_ROOM else 0
+        if model.stamps_lost != 2 * len(relock_channels) + 2 + 11 - third_taken or late[8] < 24 \
+                or late[12] != third_taken \
                 or late[4] < 11 or stopped_dumps != [109] or not model.loops[stopped].owed \
                 or restarted_locked:
             raise rm.ScheduleError("%s: %d stamps lost, late stamps by lateness %s, channel %d "
@@ -1353,6 +1376,7 @@
     parser.add_argument("--fabric-ns", type=float, default=rm.FABRIC_NS,
                         help="clk_fabric period of the runs the cases are made for")
     args = parser.parse_args()
+    CLOCKS.update(core_ns=args.core_ns, fabric_ns=args.fabric_ns)
 
     # the command stream must carry a packet's words faster than the schedule sends them
     words_per_sample = SAMPLE_CYCLES[0] / SAMPLE_CYCLES[1] * args.core_ns / args.fabric_ns
diff -ruN -x __pycache__ a/model/riser_model.py b/model/riser_model.py
--- a/model/riser_model.py
+++ b/model/riser_model.py
@@ -125,6 +125,13 @@
 WINDOW_STALL = 0
 WINDOW_FABRIC_RESET = 1
 WINDOW_RANDOM = 2
+# A room window follows a stall, which leaves the result FIFO full. The host drains a few
+# words and then holds res_ready at 0, so the passes inside it find that room and no more.
+# Its kind also holds the duty of the drain (one clk_fabric edge in bits 15:8), its length
+# in samples (bits 23:16) and the words drained at the periods of the case (bits 31:24).
+WINDOW_ROOM = 3
+# a late stamp is taken only with room for itself and its dump's symbol
+LATE_STAMP_ROOM = 5
 STAMP_LATE = 1 << 23
 STATUS_LATE_STAMPS = 1 << 4
 LATE_OFFERS = 3
@@ -471,6 +478,7 @@
         self.drops = 0
         self.stamp_notes = []
         self.stamps_lost = 0
+        self.room = {}
 
     # helpers
 
@@ -503,8 +511,18 @@
         first = BATCH * (batch + 1) + LANE_OFFSET * lane
         return self.window_at(first, first + PASS_SAMPLES)
 
-    def offer(self, words, kind, counted=True):
+    def offer(self, words, kind, counted=True, need=None):
         """emit a record unless a window refuses it; a refused stamp is owed, not counted"""
+        if kind is not None and kind & 0xFF == WINDOW_ROOM:
+            # the stall leaves one word free, and the read-back waiting behind it takes two
+            room = self.room.setdefault(kind, (kind >> 24) - 1)
+            if room < (len(words) if need is None else need):
+                if counted:
+                    self.count_drop()
+                return False
+            self.room[kind] = room - len(words)
+            self.emit(words)
+            return True
         if kind in (WINDOW_STALL, WINDOW_FABRIC_RESET):
             if counted:
                 self.count_drop()
@@ -962,7 +980,7 @@
             # an unlocked dump makes no offer but uses one up
             lateness = (loop.offers + 1) * length
             words = self.stamp_words(channel_index, batch, freq, lateness)
-            if symbol is not None and self.offer(words, kind, counted=False):
+            if symbol is not None and self.offer(words, kind, counted=False, need=LATE_STAMP_ROOM):
                 loop.owed = False
                 self.note_stamp(loop, loop.origin, loop.offers + 1, vary)
             elif loop.offers == LATE_OFFERS - 1:
diff -ruN -x __pycache__ a/tests/cases32/lock_burst/expect.hex b/tests/cases32/lock_burst/expect.hex
--- a/tests/cases32/lock_burst/expect.hex
+++ b/tests/cases32/lock_burst/expect.hex
@@ -1,4 +1,4 @@
-227
+230
 70030000
 22000000
 0000049f
@@ -548,5 +548,14 @@
 01faffc9
 110f000b
 029effe1
+22900000
+0000075f
+0cffffb5
+1110001b
+01e60024
+1111001a
+015ffffd
+11120019
+01d90086
 51000018
-006e0014
+006a0014
diff -ruN -x __pycache__ a/tests/cases32/lock_burst/late.hex b/tests/cases32/lock_burst/late.hex
--- a/tests/cases32/lock_burst/late.hex
+++ b/tests/cases32/lock_burst/late.hex
@@ -1,4 +1,4 @@
-18d
+190
 00000000
 00000000
 0000049f
@@ -396,3 +396,6 @@
 00000000
 00000000
 0000071f
+00000000
+00000000
+0000069f
diff -ruN -x __pycache__ a/tests/cases32/lock_burst/windows.hex b/tests/cases32/lock_burst/windows.hex
--- a/tests/cases32/lock_burst/windows.hex
+++ b/tests/cases32/lock_burst/windows.hex
@@ -1,4 +1,4 @@
-12
+15
 00000000
 00000516
 00000572
@@ -16,4 +16,7 @@
 0000072f
 00000000
 00000757
+00000766
+0a020503
+00000766
 00000772
diff -ruN -x __pycache__ a/tests/cases32_160/lock_burst/expect.hex b/tests/cases32_160/lock_burst/expect.hex
--- a/tests/cases32_160/lock_burst/expect.hex
+++ b/tests/cases32_160/lock_burst/expect.hex
@@ -1,4 +1,4 @@
-227
+22e
 70030000
 22000000
 0000049f
@@ -548,5 +548,12 @@
 01faffc9
 110f000b
 029effe1
+22900000
+0000075f
+0cffffb5
+1110001b
+01e60024
+1111001a
+015ffffd
 51000018
-006e0014
+006b0014
diff -ruN -x __pycache__ a/tests/cases32_160/lock_burst/late.hex b/tests/cases32_160/lock_burst/late.hex
--- a/tests/cases32_160/lock_burst/late.hex
+++ b/tests/cases32_160/lock_burst/late.hex
@@ -1,4 +1,4 @@
-18d
+190
 00000000
 00000000
 0000049f
@@ -396,3 +396,6 @@
 00000000
 00000000
 0000071f
+00000000
+00000000
+0000069f
diff -ruN -x __pycache__ a/tests/cases32_160/lock_burst/windows.hex b/tests/cases32_160/lock_burst/windows.hex
--- a/tests/cases32_160/lock_burst/windows.hex
+++ b/tests/cases32_160/lock_burst/windows.hex
@@ -1,4 +1,4 @@
-12
+15
 00000000
 00000516
 00000572
@@ -16,4 +16,7 @@
 0000072f
 00000000
 00000757
+00000766
+09020503
+00000766
 00000772
