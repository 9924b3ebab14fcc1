`timescale 1ns/1fs

module reset_race_tb;

  localparam real FABRIC_PERIOD_NS = 20.0;
  // keeps clk_fabric off the picosecond grid of clk_core
  localparam real FABRIC_OFFSET_NS = 3.30025;
  localparam logic [31:0] READ_HEADER = 32'h0210_0001;
  localparam logic [31:0] READ_ANSWER = 32'h5100_0010;
  localparam logic [31:0] CORE_EVENT = 32'h7001_0000;
  localparam logic [31:0] FABRIC_EVENT = 32'h7002_0000;
  localparam logic [31:0] BOTH_EVENT = 32'h7003_0000;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_core_late_n;
  logic rst_fabric_n;
  logic core_rst_n;
  logic core_fabric_rst_n;
  logic fabric_rst_n;

  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_ready;
  logic        host_cmd_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready;

  logic        link_up;
  logic        cmd_avail;
  logic [31:0] cmd_word;
  logic        cmd_pop;
  logic [4:0]  res_free;
  logic        res_push;
  logic [31:0] res_word;

  logic [7:0]  cfg_rd_addr;
  logic [31:0] cfg_rd_data;
  logic        rec_req;
  logic [4:0]  rec_len;
  logic        rec_grant;
  logic        rec_word_valid;
  logic [31:0] rec_word;
  logic        rec_word_event;

  // The fixed levels' host side as riser_prx wires it, with one change: the core side
  // takes rst_core_n through a delay (rst_core_late_n), so that the core reset request
  // reaches the fabric side up to a clk_fabric period after the command path's reset.
  // A simulation without delays never shows that order after a short pulse.
  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_late_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_reset_fabric (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(1'b0),
    .rst_out_n(fabric_rst_n)
  );

  reset_sync u_reset_core_fabric (
    .clk(clk_fabric),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(core_fabric_rst_n)
  );

  assign cmd_ready = host_cmd_ready && rst_core_n;

  host_if u_host (
    .scan_en(1'b0),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(fabric_rst_n),
    .rst_core_fabric_n(core_fabric_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(host_cmd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .link_up(link_up),
    .cmd_avail(cmd_avail),
    .cmd_word(cmd_word),
    .cmd_pop(cmd_pop),
    .res_free(res_free),
    .res_push(res_push),
    .res_word(res_word)
  );

  cmd_decoder #(
    .LANES(1)
  ) u_decoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .link_up(link_up),
    .cmd_avail(cmd_avail),
    .cmd_word(cmd_word),
    .cmd_pop(cmd_pop),
    .running(1'b0),
    .sample_batch(4'd0),
    .search_start(),
    .search_stop(),
    .spec_wr_valid(),
    .spec_wr_addr(),
    .spec_wr_data(),
    .spectrum_valid(),
    .cfg_wr_valid(),
    .cfg_wr_addr(),
    .cfg_wr_data(),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_data(cfg_rd_data),
    .host_start_valid(),
    .host_start_channel(),
    .host_start_bin(),
    .host_start_code(),
    .host_stop_valid(),
    .host_stop_channel(),
    .lane_cmd_valid(),
    .lane_cmd_stop(),
    .lane_cmd_slot(),
    .lane_cmd_tag(),
    .lane_cmd_freq(),
    .lane_cmd_delay(),
    .lane_cmd_ready(1'b1),
    .lane_read_valid(),
    .lane_read_slot(),
    .lane_read_tag(),
    .lane_read_ready(1'b1),
    .lane_read_data_valid(1'b0),
    .lane_read_word0(32'd0),
    .lane_read_word1(32'd0),
    .lane_read_data_ack(),
    .rec_req(rec_req),
    .rec_len(rec_len),
    .rec_grant(rec_grant),
    .rec_word_valid(rec_word_valid),
    .rec_word(rec_word),
    .rec_word_event(rec_word_event)
  );

  result_mux u_results (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .link_up(link_up),
    .rec_symbol_valid(1'b0),
    .rec_symbol_channel(6'd0),
    .rec_symbol_count(9'd0),
    .rec_symbol_pi(16'd0),
    .rec_symbol_pq(16'd0),
    .rec_stamp_valid(1'b0),
    .rec_stamp_channel(6'd0),
    .rec_stamp_count(48'd0),
    .rec_stamp_freq(24'd0),
    .rec_handoff_valid(1'b0),
    .rec_handoff_channel(6'd0),
    .rec_handoff_bin(6'd0),
    .rec_handoff_code(8'd0),
    .rec_handoff_power(24'd0),
    .evt_sweep_valid(1'b0),
    .evt_sweep_stopped(1'b0),
    .evt_sweep_cycles(16'd0),
    .dec_req(rec_req),
    .dec_len(rec_len),
    .dec_grant(rec_grant),
    .dec_word_valid(rec_word_valid),
    .dec_word(rec_word),
    .dec_word_event(rec_word_event),
    .fifo_free(res_free),
    .fifo_push(res_push),
    .fifo_word(res_word),
    .drop_count()
  );

  assign cfg_rd_data = {24'h00c0de, cfg_rd_addr};

  // run settings
  real core_period_ns;
  bit  clocks_on = 1'b0;

  // errors
  int    error_count = 0;
  string first_error = "";
  string item = "";

  function automatic void check(bit good, string text);
    if (!good) begin
      error_count++;
      if (error_count == 1) first_error = {item, ": ", text};
      $display("error at %0.3f ns in %s: %s", $realtime, item, text);
    end
  endfunction

  // clocks
  realtime core_toggle_time = -1.0;
  realtime fabric_toggle_time = -1.0;

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
      core_toggle_time = $realtime;
      check(core_toggle_time != fabric_toggle_time, "clk_core and clk_fabric edges meet");
    end
  end

  initial begin
    clk_fabric = 1'b0;
    wait (clocks_on);
    #(FABRIC_OFFSET_NS);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      clk_fabric = ~clk_fabric;
      fabric_toggle_time = $realtime;
      check(core_toggle_time != fabric_toggle_time, "clk_core and clk_fabric edges meet");
    end
  end

  // port log
  int      taken = 0;
  realtime first_taken_time = -1.0;
  realtime ready_rise_time = -1.0;
  realtime valid_rise_time = -1.0;
  logic [31:0] first_result = 32'hx;
  logic [31:0] records [$];
  int      record_remain = 0;

  always @(posedge clk_fabric) begin
    if (cmd_valid && cmd_ready) begin
      taken++;
      if (first_taken_time < 0.0) first_taken_time = $realtime;
    end
    if (res_valid && res_ready) begin
      if (record_remain == 0) begin
        records.push_back(res_data);
        record_remain = res_data[31:28] == 4'h5 ? int'(res_data[27:24]) : 0;
      end else begin
        record_remain--;
      end
    end
  end

  always @(posedge cmd_ready) if (ready_rise_time < 0.0) ready_rise_time = $realtime;
  always @(posedge res_valid) begin
    if (valid_rise_time < 0.0) begin
      valid_rise_time = $realtime;
      #(0.001);
      first_result = res_data;
    end
  end

  // the order in which the two paths reached the fabric side: the command path's
  // reset released before the synchronized core request was first seen
  realtime request_seen_time = -1.0;
  realtime release_time = -1.0;

  always @(posedge u_host.core_reset_req_sync) if (request_seen_time < 0.0) request_seen_time = $realtime;
  always @(posedge core_fabric_rst_n) if (release_time < 0.0) release_time = $realtime;

  function automatic void clear_logs();
    taken = 0;
    first_taken_time = -1.0;
    ready_rise_time = -1.0;
    valid_rise_time = -1.0;
    first_result = 32'hx;
    records.delete();
    record_remain = 0;
    request_seen_time = -1.0;
    release_time = -1.0;
  endfunction

  // A core reset shorter than a clk_fabric period, at a phase after a clk_fabric edge,
  // with the core side's copy late by the given delay. REG_READ headers are offered
  // from the first cycle after rst_core_n rises until three are taken.
  int races = 0;

  task automatic short_reset(realtime length, realtime phase, realtime delay);
    realtime fall;
    realtime start;
    int reads;

    #(3000.0);
    @(posedge clk_fabric);
    #(phase);
    clear_logs();
    fall = $realtime;
    fork
      begin
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
        cmd_data = READ_HEADER;
        cmd_valid = 1'b1;
      end
      begin
        #(delay);
        rst_core_late_n = 1'b0;
        #(length);
        rst_core_late_n = 1'b1;
      end
    join
    start = $realtime;
    do @(negedge clk_fabric); while (taken < 3 && $realtime < start + 3000.0);
    cmd_valid = 1'b0;
    #(2000.0);

    reads = 0;
    foreach (records[i]) if (records[i] == READ_ANSWER) reads++;
    if (release_time >= 0.0 && (request_seen_time < 0.0 || release_time < request_seen_time)) races++;
    check(ready_rise_time > 0.0 && ready_rise_time == valid_rise_time && first_result == CORE_EVENT,
          $sformatf("%0.0f ns reset %0.3f ns after an edge, delay %0.1f ns: cmd_ready rose at %0.3f ns, res_valid at %0.3f ns with %h",
                    length, phase, delay, ready_rise_time, valid_rise_time, first_result));
    check(first_taken_time > ready_rise_time,
          $sformatf("%0.0f ns reset %0.3f ns after an edge, delay %0.1f ns: a word taken at %0.3f ns, cmd_ready rose with the event at %0.3f ns",
                    length, phase, delay, first_taken_time, valid_rise_time));
    check(taken >= 3 && reads == taken && records.size() == taken + 1 && records[0] == CORE_EVENT,
          $sformatf("%0.0f ns reset %0.3f ns after an edge, delay %0.1f ns: %0d headers taken, %0d answered, %0d records",
                    length, phase, delay, taken, reads, records.size()));
    $display("RACE: %4.1f ns reset %6.3f ns after an edge, delay %4.1f ns: released %s the request, cmd_ready and event at %0.3f ns, %0d taken, %0d answered",
             length, phase, delay, release_time < request_seen_time ? "before" : "after", valid_rise_time, taken, reads);
  endtask

  // A core reset, then a fabric reset that falls 15 to 150 ns after it ends. Until the
  // event of the core reset is taken, the port must reopen after the fabric reset with the
  // event that names both resets, and take no word before that. The port reopens from the
  // core reset at the seventh clk_fabric edge after rst_core_n rises, or the eighth when Tc
  // exceeds Tf / 3, and a fabric reset that falls once its event has been taken gives the
  // fabric reset's event. REG_READ headers are offered from the core reset's end until the
  // fabric reset, and after it until two more are taken.
  int      fabric_edges = 0;
  int      ready_rise_edge = -1;
  realtime fall_time = -1.0;
  realtime ready_after = -1.0;
  realtime valid_after = -1.0;
  logic [31:0] word_after = 32'hx;
  int      cuts_closed = 0;
  int      cuts_withdrawn = 0;
  int      cuts_taken = 0;

  always @(posedge clk_fabric) fabric_edges++;

  // the first rises after the fabric reset falls
  always @(posedge cmd_ready) begin
    if (ready_rise_edge < 0) ready_rise_edge = fabric_edges;
    if (fall_time >= 0.0 && ready_after < 0.0) ready_after = $realtime;
  end

  always @(posedge res_valid) begin
    if (fall_time >= 0.0 && valid_after < 0.0) begin
      valid_after = $realtime;
      #(0.001);
      word_after = res_data;
    end
  end

  task automatic cut_reset(realtime length, realtime phase, realtime gap, realtime fabric_length);
    int rise_edge;
    int reopen_edge;
    bit port_rose;
    bit event_taken;
    int taken_before;
    int events;
    logic [31:0] last_event;
    int reads;
    int reads_after;
    realtime start;
    string text;

    #(1000.0);
    @(posedge clk_fabric);
    #(phase);
    clear_logs();
    ready_rise_edge = -1;
    fall_time = -1.0;
    ready_after = -1.0;
    valid_after = -1.0;
    word_after = 32'hx;
    rst_core_n = 1'b0;
    rst_core_late_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_core_late_n = 1'b1;
    rise_edge = fabric_edges;
    cmd_data = READ_HEADER;
    cmd_valid = 1'b1;
    #(gap);
    port_rose = ready_rise_time >= 0.0;
    reopen_edge = ready_rise_edge - rise_edge;
    event_taken = records.size() > 0;
    taken_before = taken;
    cmd_valid = 1'b0;
    rst_fabric_n = 1'b0;
    fall_time = $realtime;
    record_remain = 0;
    #(fabric_length);
    rst_fabric_n = 1'b1;
    cmd_valid = 1'b1;
    start = $realtime;
    do @(negedge clk_fabric); while (taken < taken_before + 2 && $realtime < start + 3000.0);
    cmd_valid = 1'b0;
    #(1000.0);

    events = 0;
    last_event = 32'h0;
    reads = 0;
    reads_after = 0;
    foreach (records[i]) begin
      if (records[i][31:28] == 4'h7) begin
        events++;
        last_event = records[i];
      end
      if (records[i] == READ_ANSWER) reads++;
      if (records[i] == READ_ANSWER && events == 2) reads_after++;
    end
    text = $sformatf("%0.1f ns reset %0.3f ns after an edge, fabric reset %0.1f ns after its end for %0.1f ns",
                     length, phase, gap, fabric_length);
    if (port_rose)
      check((reopen_edge == 7 || reopen_edge == 8 && core_period_ns > FABRIC_PERIOD_NS / 3.0) &&
            ready_rise_time == valid_rise_time && first_result == CORE_EVENT,
            $sformatf("%s: the port reopened at clk_fabric edge %0d after rst_core_n rose, with %h", text, reopen_edge,
                      first_result));
    if (!event_taken) begin
      if (port_rose) cuts_withdrawn++;
      else cuts_closed++;
      check(ready_after > 0.0 && ready_after == valid_after && word_after == BOTH_EVENT,
            $sformatf("%s: cmd_ready rose at %0.3f ns, res_valid at %0.3f ns with %h", text, ready_after,
                      valid_after, word_after));
      check(first_taken_time > ready_after,
            $sformatf("%s: a word taken at %0.3f ns, cmd_ready rose at %0.3f ns", text, first_taken_time,
                      ready_after));
      check(taken >= 2 && reads == taken && records.size() == taken + 1 && records[0] == BOTH_EVENT,
            $sformatf("%s: %0d headers taken, %0d answered, %0d records", text, taken, reads, records.size()));
      $display("RACE: %s: %scmd_ready and event %h at %0.3f ns, %0d taken, %0d answered", text,
               port_rose ? $sformatf("reopened at edge %0d and cut, ", reopen_edge) : "", word_after,
               valid_after, taken, reads);
    end else begin
      cuts_taken++;
      check(events == 2 && records[0] == CORE_EVENT && last_event == FABRIC_EVENT &&
            reads_after == taken - taken_before && reads_after >= 2,
            $sformatf("%s: %0d events, the first %h and the last %h, %0d headers taken after the fabric reset, %0d answered",
                      text, events, records[0], last_event, taken - taken_before, reads_after));
      $display("RACE: %s: reopened at edge %0d with %h, then %h, %0d of %0d answered after it", text, reopen_edge,
               first_result, last_event, reads_after, taken - taken_before);
    end
  endtask

  initial begin
    realtime lengths [2] = '{3.0, 15.0};
    realtime phases [3] = '{2.11115, 8.22225, 14.33335};
    realtime cut_lengths [3] = '{2.0, 29.7, 62.0};
    realtime cut_gaps [8] = '{15.0, 35.0, 55.0, 75.0, 96.5, 118.0, 134.0, 150.0};
    realtime cut_fabric_lengths [2] = '{1.0, 41.0};
    int cases = 0;
    int cuts = 0;

    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    $display("reset race, clk_core %0.3f ns, clk_fabric %0.3f ns from %0.5f ns", core_period_ns, FABRIC_PERIOD_NS,
             FABRIC_OFFSET_NS);
    rst_core_n = 1'b0;
    rst_core_late_n = 1'b0;
    rst_fabric_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
    res_ready = 1'b1;
    clocks_on = 1'b1;
    #(100.00015);
    rst_core_n = 1'b1;
    rst_core_late_n = 1'b1;
    #(33.33335);
    rst_fabric_n = 1'b1;

    item = "ECO2-3";
    foreach (lengths[l]) begin
      foreach (phases[p]) begin
        for (int step = 0; step <= 8; step++) begin
          short_reset(lengths[l], phases[p], 2.5 * step);
          cases++;
        end
      end
    end

    // the stimulus must reach the order that the gating flop is there for
    check(races > 0, "the command path's reset was never released before the request was seen");
    $display("RACE: %0d short core resets, %0d with the command path's reset released before the request was seen", cases, races);

    item = "FABRIC-AFTER-CORE";
    foreach (cut_lengths[l]) begin
      foreach (phases[p]) begin
        foreach (cut_gaps[g]) begin
          foreach (cut_fabric_lengths[f]) begin
            cut_reset(cut_lengths[l], phases[p], cut_gaps[g], cut_fabric_lengths[f]);
            cuts++;
          end
        end
      end
    end
    // the fabric resets must fall on both sides of the port's reopening
    check(cuts_closed > 0 && cuts_withdrawn > 0 && cuts_taken > 0,
          "the fabric resets never fell before the port reopened, as it reopened, or after its event was taken");
    $display("RACE: %0d core resets followed by a fabric reset, %0d before the port reopened, %0d as it reopened, %0d after its event was taken",
             cuts, cuts_closed, cuts_withdrawn, cuts_taken);
    if (error_count > 0) $display("RACE FAIL %s (%0d errors)", first_error, error_count);
    else $display("RACE PASS");
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("RACE FAIL watchdog");
    $finish;
  end

endmodule
