`timescale 1ns/1fs

module host_tb;

  localparam real FABRIC_PERIOD_NS = 20.0;
  // keeps clk_fabric off the picosecond grid of clk_core
  localparam real FABRIC_OFFSET_NS = 3.30025;
  localparam logic [31:0] REJECTED_HEADER = 32'hff00_0000;
  localparam logic [31:0] READ_HEADER = 32'h0210_0001;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic core_rst_n;
  logic fabric_rst_n;

  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_ready;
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
  logic [15:0] drop_count;

  logic        symbol_valid;
  logic [8:0]  symbol_count;

  // reset synchronizers, host_if, cmd_decoder and result_mux as riser_prx wires them
  // behind the decoder: a lane that takes every request and is never read, a fixed
  // register answer, and symbol records driven by the bench
  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_reset_fabric (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(1'b0),
    .rst_out_n(fabric_rst_n)
  );

  host_if u_host (
    .scan_en(1'b0),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(fabric_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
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
    .rec_symbol_valid(symbol_valid),
    .rec_symbol_channel(6'd5),
    .rec_symbol_count(symbol_count),
    .rec_symbol_pi(16'h1234),
    .rec_symbol_pq(16'h5678),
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
    .drop_count(drop_count)
  );

  // register file answer
  assign cfg_rd_data = {24'h00c0de, cfg_rd_addr};

  // run settings
  real   core_period_ns;
  string break_name;
  bit    clocks_on = 1'b0;

  // errors
  int    error_count = 0;
  string first_error = "";
  string item = "";

  function automatic void report_error(string text);
    error_count++;
    if (error_count == 1) first_error = {item, ": ", text};
    $display("error at %0.3f ns in %s: %s", $realtime, item, text);
  endfunction

  function automatic void check(bit good, string text);
    if (!good) report_error(text);
  endfunction

  // clocks
  realtime core_toggle_time = -1.0;
  realtime fabric_toggle_time = -1.0;
  realtime core_edges [$];
  realtime fabric_edges [$];

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
      core_toggle_time = $realtime;
      if (core_toggle_time == fabric_toggle_time) report_error("clk_core and clk_fabric edges meet");
      if (clk_core) core_edges.push_back($realtime);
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
      if (core_toggle_time == fabric_toggle_time) report_error("clk_core and clk_fabric edges meet");
      if (clk_fabric) fabric_edges.push_back($realtime);
    end
  end

  // the n-th edge of a clock after time t
  function automatic realtime edge_after(ref realtime edges[$], input realtime t, input int n);
    int seen = 0;
    foreach (edges[i]) begin
      if (edges[i] > t) begin
        seen++;
        if (seen == n) return edges[i];
      end
    end
    return -1.0;
  endfunction

  // number of edges of a clock in (from, to]
  function automatic int edges_between(ref realtime edges[$], input realtime from, input realtime to);
    int count = 0;
    foreach (edges[i]) begin
      if (edges[i] > from && edges[i] <= to) count++;
    end
    return count;
  endfunction

  // command port log: every clk_fabric edge with what was offered and taken
  realtime port_time [$];
  bit      port_offered [$];
  bit      port_taken [$];

  int      taken_total = 0;

  always @(posedge clk_fabric) begin
    port_time.push_back($realtime);
    port_offered.push_back(cmd_valid);
    port_taken.push_back(cmd_valid && cmd_ready);
    if (cmd_valid && cmd_ready) taken_total++;
  end

  function automatic realtime first_offered_after(realtime t);
    foreach (port_time[i]) begin
      if (port_time[i] > t && port_offered[i]) return port_time[i];
    end
    return -1.0;
  endfunction

  // words taken in (from, to]
  function automatic int taken_between(realtime from, realtime to);
    int count = 0;
    foreach (port_time[i]) begin
      if (port_time[i] > from && port_time[i] <= to && port_taken[i]) count++;
    end
    return count;
  endfunction

  // words taken at consecutive edges from the first offered edge after t
  function automatic int run_after(realtime t);
    int count = 0;
    int first = -1;
    foreach (port_time[i]) begin
      if (first < 0 && port_time[i] > t && port_offered[i]) first = i;
    end
    if (first < 0) return 0;
    for (int i = first; i < port_time.size() && port_taken[i]; i++) count++;
    return count;
  endfunction

  // decoder reads
  int      pops = 0;
  realtime last_pop_time = 0.0;

  always @(posedge clk_core) begin
    if (cmd_pop) begin
      pops++;
      last_pop_time = $realtime;
    end
  end

  // port signal changes
  realtime ready_fall_time = -1.0;
  realtime ready_rise_time = -1.0;
  realtime valid_rise_time = -1.0;
  realtime link_fall_time = -1.0;
  realtime link_rise_time = -1.0;

  // the first change of each since they were cleared
  always @(negedge cmd_ready) if (ready_fall_time < 0.0) ready_fall_time = $realtime;
  always @(posedge cmd_ready) if (ready_rise_time < 0.0) ready_rise_time = $realtime;
  always @(posedge res_valid) if (valid_rise_time < 0.0) valid_rise_time = $realtime;
  always @(negedge link_up) if (link_fall_time < 0.0) link_fall_time = $realtime;
  always @(posedge link_up) if (link_rise_time < 0.0) link_rise_time = $realtime;

  function automatic void clear_changes();
    ready_fall_time = -1.0;
    ready_rise_time = -1.0;
    valid_rise_time = -1.0;
    link_fall_time = -1.0;
    link_rise_time = -1.0;
  endfunction

  // result records by header, restarted at each reset
  logic [31:0] records [$];
  int          record_remain = 0;

  function automatic int record_length(logic [31:0] header);
    case (header[31:28])
      4'h1: return 2;
      4'h2: return 3;
      4'h3: return 2;
      4'h5: return int'(header[27:24]) + 1;
      4'h6: return 3;
      default: return 1;
    endcase
  endfunction

  always @(posedge clk_fabric) begin
    if (res_valid && res_ready) begin
      if (record_remain == 0) begin
        records.push_back(res_data);
        record_remain = record_length(res_data) - 1;
      end else begin
        record_remain--;
      end
    end
  end

  function automatic int records_of(logic [3:0] kind);
    int count = 0;
    foreach (records[i]) begin
      if (records[i][31:28] == kind) count++;
    end
    return count;
  endfunction

  // stimulus
  task automatic settle();
    #(3000.0);
  endtask

  task automatic send_word(logic [31:0] word);
    realtime start;
    @(negedge clk_fabric);
    cmd_data = word;
    cmd_valid = 1'b1;
    start = $realtime;
    do @(negedge clk_fabric); while (taken_between(start, $realtime) == 0);
    cmd_valid = 1'b0;
  endtask

  // one symbol record offered to result_mux at the next clk_core edge
  task automatic offer_symbol();
    @(negedge clk_core);
    symbol_valid = 1'b1;
    symbol_count = symbol_count + 9'd1;
    @(negedge clk_core);
    symbol_valid = 1'b0;
  endtask

  // the drop count as a rejected header's error event carries it
  task automatic read_drop_count(output int count);
    int first_new = records.size();
    send_word(REJECTED_HEADER);
    #(1000.0);
    count = -1;
    for (int i = first_new; i < records.size(); i++) begin
      if (records[i][31:28] == 4'h7 && records[i][23:20] == 4'd3) count = int'(records[i][15:0]);
    end
  endtask

  task automatic pulse_core_reset(realtime length);
    rst_core_n = 1'b0;
    record_remain = 0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // CLK-3: a core reset shorter than the synchronizer window, words offered from the
  // first clk_fabric cycle after it ends
  task automatic short_core_reset(realtime delay);
    realtime fall;
    realtime rise;
    realtime fall_edge;
    int first_new;
    int reads;
    realtime length = break_name == "clk3" ? 70.0 : 3.0;

    settle();
    records.delete();
    clear_changes();
    @(posedge clk_fabric);
    #(delay);
    fall = $realtime;
    pulse_core_reset(length);
    rise = $realtime;
    cmd_data = READ_HEADER;
    cmd_valid = 1'b1;
    repeat (5) @(posedge clk_fabric);
    @(negedge clk_fabric);
    cmd_valid = 1'b0;
    settle();

    fall_edge = edge_after(fabric_edges, fall, break_name == "clk3_edge" ? 4 : 3);
    check(ready_fall_time == fall_edge,
          $sformatf("cmd_ready fell at %0.3f ns, the third clk_fabric edge after rst_core_n fell is %0.3f ns",
                    ready_fall_time, fall_edge));
    check(taken_between(rise, fall_edge) == edges_between(fabric_edges, rise, fall_edge),
          $sformatf("%0d words taken after the reset ended, %0d edges up to the one at which cmd_ready fell",
                    taken_between(rise, fall_edge), edges_between(fabric_edges, rise, fall_edge)));
    check(taken_between(rise, fall_edge) == 3,
          $sformatf("%0d words taken after the reset ended, 3 expected", taken_between(rise, fall_edge)));
    check(ready_rise_time > fall_edge && ready_rise_time == valid_rise_time,
          $sformatf("cmd_ready rose at %0.3f ns and res_valid at %0.3f ns", ready_rise_time, valid_rise_time));
    check(records.size() == 1 && records[0][31:16] == 16'h700d,
          $sformatf("%0d records after the reset, the first %h, expected only the reset event 700d0000",
                    records.size(), records.size() > 0 ? records[0] : 32'hx));

    // the first word after it is a header
    first_new = records.size();
    send_word(READ_HEADER);
    #(1000.0);
    reads = 0;
    for (int i = first_new; i < records.size(); i++) begin
      if (records[i] == 32'h5100_0010) reads++;
    end
    check(records.size() == first_new + 1 && reads == 1,
          $sformatf("%0d records for a REG_READ after the reset, expected one read-back", records.size() - first_new));
    $display("CLK-3: rst_core_n low for %0.0f ns from %0.3f ns, cmd_ready fell at %0.3f ns, %0d words taken after the reset, event %h",
             length, fall, ready_fall_time, taken_between(rise, fall_edge), records.size() > 0 ? records[0] : 32'hx);
  endtask

  // CLK-7: the drop count between core resets, and cleared by one

  // 14 symbols with res_ready low hold the port and the result fifo full, then the
  // port drains them
  task automatic fill_and_drain();
    res_ready = 1'b0;
    #(200.0);
    for (int i = 0; i < 14; i++) begin
      offer_symbol();
      repeat (8) @(posedge clk_core);
    end
    #(200.0);
    res_ready = 1'b1;
    #(1500.0);
  endtask

  task automatic drop_count_reset();
    int sent;
    int received;
    int count;
    int held;

    // between resets the count equals the records missing
    settle();
    records.delete();
    fill_and_drain();
    received = records_of(4'h1);
    read_drop_count(count);
    check(received < 14 && count == 14 - received,
          $sformatf("%0d of 14 symbols received, count %0d", received, count));
    $display("CLK-7: without a reset %0d of 14 symbols received, the count is %0d", received, count);

    // the same drops, then a core reset with a symbol held in result_mux
    records.delete();
    fill_and_drain();
    received = records_of(4'h1);
    check(received < 14, $sformatf("%0d of 14 symbols received, none dropped", received));
    @(negedge clk_core);
    symbol_valid = 1'b1;
    symbol_count = symbol_count + 9'd1;
    @(negedge clk_core);
    symbol_valid = 1'b0;
    held = int'(u_results.occupied_q != '0);
    check(held == 1, "no record held in result_mux when the core reset came");
    records.delete();
    if (break_name != "clk7") pulse_core_reset(200.0);
    settle();
    check(records.size() == 1 && records[0][31:16] == 16'h7001,
          $sformatf("%0d records after the reset, the first %h, expected only the reset event 70010000",
                    records.size(), records.size() > 0 ? records[0] : 32'hx));
    read_drop_count(count);
    check(count == 0, $sformatf("the first count after the core reset is %0d, expected 0 (%0d pending, %0d held)",
                                count, 14 - received, held));
    $display("CLK-7: %0d symbols dropped, %0d held, core reset, then the count is %0d", 14 - received, held, count);
  endtask

  // CLK-8: a burst from an idle stream, and one started before the stream is idle

  // rejected headers offered at n edges from the next one
  task automatic offer_headers(int edges);
    cmd_data = REJECTED_HEADER;
    cmd_valid = 1'b1;
    repeat (edges) @(posedge clk_fabric);
    @(negedge clk_fabric);
    cmd_valid = 1'b0;
  endtask

  // the first burst is offered until a word is refused, and the second starts a number
  // of edges after that refusal, or at a number of edges after the decoder's last read
  task automatic second_burst(int start_edge, bit after_read);
    realtime refused_time;
    realtime read_time;
    realtime mark;
    int run;
    int taken_before;
    int pops_before;
    bit idle = after_read && start_edge >= 4;

    settle();
    taken_before = taken_total;
    pops_before = pops;
    @(negedge clk_fabric);
    cmd_data = REJECTED_HEADER;
    cmd_valid = 1'b1;
    do @(negedge clk_fabric); while (port_taken[port_taken.size() - 1]);
    refused_time = port_time[port_time.size() - 1];
    cmd_valid = 1'b0;
    mark = refused_time;
    if (after_read && break_name != "clk8") begin
      wait (pops - pops_before == taken_total - taken_before);
      read_time = last_pop_time;
      check(read_time == $realtime, "the decoder's last read was not seen as it happened");
      mark = read_time;
    end

    // the first word of the second burst is offered at edge start_edge after the mark
    if (start_edge > 1) begin
      repeat (start_edge - 1) @(posedge clk_fabric);
      @(negedge clk_fabric);
    end
    if (!after_read && break_name == "clk8") repeat (20) @(negedge clk_fabric);
    offer_headers(16);
    settle();
    run = run_after(mark);
    if (break_name != "clk8") begin
      check(first_offered_after(mark) == edge_after(fabric_edges, mark, start_edge),
            "the burst did not start at the planned edge");
    end
    if (idle) begin
      check(run >= 8, $sformatf("burst from edge %0d after the last read: %0d words at consecutive edges, 8 or more expected",
                                start_edge, run));
      $display("CLK-8: burst from clk_fabric edge %0d after the last read, %0d words at consecutive edges", start_edge, run);
    end else if (after_read) begin
      $display("CLK-8: burst from clk_fabric edge %0d after the last read, %0d words at consecutive edges (not checked)",
               start_edge, run);
    end else begin
      check(run < 8, $sformatf("burst from edge %0d after a refused word: %0d words at consecutive edges, fewer than 8 expected",
                               start_edge, run));
      $display("CLK-8: burst from clk_fabric edge %0d after a refused word, %0d words at consecutive edges", start_edge, run);
    end
  endtask

  // CLK-9: the span of a fabric reset as the core sees it
  task automatic fabric_reset_span(realtime delay, realtime length);
    realtime fall;
    realtime rise;
    realtime start_expected;
    realtime end_expected;
    int count;
    int shift = break_name == "clk9" ? 1 : 0;

    settle();
    records.delete();
    clear_changes();
    @(posedge clk_fabric);
    #(delay);
    fall = $realtime;
    rst_fabric_n = 1'b0;
    record_remain = 0;
    if (break_name == "clk9") begin
      #(length);
      rst_fabric_n = 1'b1;
      rise = $realtime;
      wait (link_up);
      offer_symbol();
      offer_symbol();
    end else begin
      fork
        begin
          #(length);
          rst_fabric_n = 1'b1;
          rise = $realtime;
        end
        begin
          wait (!link_up);
          offer_symbol();
          offer_symbol();
        end
      join
    end
    settle();

    start_expected = edge_after(core_edges, fall, 3 - shift);
    end_expected = edge_after(core_edges, edge_after(fabric_edges, rise, 5), 4 - shift);
    check(link_fall_time == start_expected,
          $sformatf("the core saw the fabric reset from %0.3f ns, the third clk_core edge after the fall is %0.3f ns",
                    link_fall_time, start_expected));
    check(link_rise_time == end_expected,
          $sformatf("the core saw the fabric reset until %0.3f ns, expected %0.3f ns", link_rise_time, end_expected));
    check(records.size() == 1 && records[0][31:16] == 16'h7002,
          $sformatf("%0d records after the reset, the first %h, expected only the reset event 70020000",
                    records.size(), records.size() > 0 ? records[0] : 32'hx));
    read_drop_count(count);
    check(count == 2, $sformatf("count %0d for 2 symbols offered inside the span", count));
    $display("CLK-9: rst_fabric_n low for %0.0f ns from %0.3f ns, seen by the core from %0.3f to %0.3f ns, count %0d",
             length, fall, link_fall_time, link_rise_time, count);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
    $display("host unit, clk_core %0.3f ns, clk_fabric %0.3f ns from %0.5f ns%s", core_period_ns, FABRIC_PERIOD_NS,
             FABRIC_OFFSET_NS, break_name == "" ? "" : {", broken: ", break_name});
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
    res_ready = 1'b1;
    symbol_valid = 1'b0;
    symbol_count = 9'd0;
    clocks_on = 1'b1;
    #(100.00015);
    rst_core_n = 1'b1;
    #(33.33335);
    rst_fabric_n = 1'b1;
    settle();

    item = "CLK-3";
    short_core_reset(2.11115);
    short_core_reset(8.22225);
    short_core_reset(14.33335);

    item = "CLK-7";
    drop_count_reset();

    item = "CLK-8";
    for (int start_edge = 1; start_edge <= 6; start_edge++) second_burst(start_edge, 1'b1);
    second_burst(4, 1'b0);

    item = "CLK-9";
    fabric_reset_span(1.11115, 3.0);
    fabric_reset_span(7.77765, 3.0);
    fabric_reset_span(4.44445, 200.0);
    fabric_reset_span(15.55555, 200.0);

    if (error_count > 0) $display("HOST FAIL %s (%0d errors)", first_error, error_count);
    else $display("HOST PASS");
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("HOST FAIL watchdog");
    $finish;
  end

endmodule
