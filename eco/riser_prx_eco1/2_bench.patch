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
@@ -118,6 +135,7 @@
   string case_list [$];
   real   core_period_ns;
   int    seed;
+  bit    keep_going;
   real   stall_us;
   real   fabric_hold_us;
   bit    clocks_on = 1'b0;
@@ -355,6 +373,64 @@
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
@@ -385,12 +461,22 @@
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
@@ -810,10 +896,16 @@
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
@@ -836,7 +928,7 @@
   initial begin
     wait (error_count > 0);
     #2000;
-    if (!run_over) end_run();
+    if (!run_over && !keep_going) end_run();
   end
 
   function automatic void clear_lane_counts();
@@ -1038,12 +1130,149 @@
     end
   endtask
 
-  task automatic domain_reset(bit core, real phase_ns, real hold_ns, bit offer_early, int read_count,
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
+  task automatic domain_reset(bit core, real phase_ns, real hold_ns, int offer, int read_count,
                               bit hold_results, bit cut_load = 1'b0);
     longint accepted_before;
     int lost;
     int edges;
-    int fall_edges;
     string traffic;
     string domain;
     domain = core ? "core" : "fabric";
@@ -1077,69 +1306,38 @@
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
     flush_requests++;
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
@@ -1148,15 +1346,13 @@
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
@@ -1369,7 +1565,45 @@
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
@@ -1389,8 +1623,10 @@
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
@@ -1400,12 +1636,14 @@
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
@@ -1992,6 +2230,7 @@
 
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    keep_going = $test$plusargs("keep_going");
     if (!$value$plusargs("stall_us=%f", stall_us)) stall_us = 80.0;
     if (!$value$plusargs("fabric_hold_us=%f", fabric_hold_us)) fabric_hold_us = 40.0;
     noise_state = 32'h9e37_79b9 ^ seed;
