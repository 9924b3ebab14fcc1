`timescale 1ns/1fs

module host_tb;

  localparam real FABRIC_PERIOD_NS = 20.0;
  // keeps clk_fabric off the picosecond grid of clk_core
  localparam real FABRIC_OFFSET_NS = 3.30025;
  localparam logic [31:0] REJECTED_HEADER = 32'hff00_0000;
  localparam logic [31:0] READ_HEADER = 32'h0210_0001;
  localparam logic [31:0] READ_ANSWER = 32'h5100_0010;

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

  logic        cfg_wr_valid;
  logic [7:0]  cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic        lane_read_valid;
  logic [3:0]  lane_read_slot;
  logic        lane_read_data_valid;
  logic [31:0] lane_read_word0;
  logic        lane_read_data_ack;

  logic        symbol_valid;
  logic [8:0]  symbol_count;
  logic        stamp_valid;
  logic [47:0] stamp_count;
  logic [5:0]  record_channel;

  // reset synchronizers, host_if, cmd_decoder and result_mux as riser_prx wires them
  // behind the decoder: a lane that takes every command and answers reads when the
  // bench lets it, a fixed register answer, and symbol and stamp records driven by
  // the bench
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

`ifdef CORE_RESET_ECO
  // the fixed levels' core reset on the command path, and the port gated by the pin
  logic core_fabric_rst_n;
  logic host_cmd_ready;

  reset_sync u_reset_core_fabric (
    .clk(clk_fabric),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(core_fabric_rst_n)
  );

  assign cmd_ready = host_cmd_ready && rst_core_n;
`endif

  host_if u_host (
    .scan_en(1'b0),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(fabric_rst_n),
`ifdef CORE_RESET_ECO
    .rst_core_fabric_n(core_fabric_rst_n),
    .cmd_ready(host_cmd_ready),
`else
    .cmd_ready(cmd_ready),
`endif
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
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
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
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
    .lane_read_valid(lane_read_valid),
    .lane_read_slot(lane_read_slot),
    .lane_read_tag(),
    .lane_read_ready(1'b1),
    .lane_read_data_valid(lane_read_data_valid),
    .lane_read_word0(lane_read_word0),
    .lane_read_word1(32'h0000_5a5a),
    .lane_read_data_ack(lane_read_data_ack),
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
    .rec_symbol_channel(record_channel),
    .rec_symbol_count(symbol_count),
    .rec_symbol_pi(16'h1234),
    .rec_symbol_pq(16'h5678),
    .rec_stamp_valid(stamp_valid),
    .rec_stamp_channel(record_channel),
    .rec_stamp_count(stamp_count),
    .rec_stamp_freq(24'h00abcd),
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

  // register writes as the decoder makes them
  logic [39:0] register_writes [$];

  always @(posedge clk_core) begin
    if (cfg_wr_valid) register_writes.push_back({cfg_wr_addr, cfg_wr_data});
  end

  // the lane answers each channel read once lane_hold is 0, with the slot in its
  // first word, and is reset with the core; a real lane answers after its pass
  // over the next batch
  bit lane_hold = 1'b0;
  int lane_requests = 0;
  int lane_answers = 0;
  logic [3:0] lane_slots [$];

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      lane_requests = 0;
      lane_answers = 0;
      lane_slots.delete();
      lane_read_data_valid <= 1'b0;
    end else begin
      if (lane_read_valid) begin
        lane_requests++;
        lane_slots.push_back(lane_read_slot);
      end
      if (lane_read_data_ack) begin
        lane_read_data_valid <= 1'b0;
        lane_answers++;
      end else if (!lane_read_data_valid && !lane_hold && lane_answers < lane_requests) begin
        lane_read_data_valid <= 1'b1;
        lane_read_word0 <= {28'h00c4a00, lane_slots[lane_answers]};
      end
    end
  end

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

  // result records by header, and every word, restarted at each reset
  logic [31:0] records [$];
  logic [31:0] result_words [$];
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
      result_words.push_back(res_data);
      if (record_remain == 0) begin
        records.push_back(res_data);
        record_remain = record_length(res_data) - 1;
      end else begin
        record_remain--;
      end
    end
  end

  function automatic void clear_records();
    records.delete();
    result_words.delete();
  endfunction

  // index in result_words of the record with this header, from word start
  function automatic int word_index(logic [31:0] header, int start);
    int position = 0;
    while (position < result_words.size()) begin
      if (position >= start && result_words[position] == header) return position;
      position += record_length(result_words[position]);
    end
    return -1;
  endfunction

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

  // the first edge after t at which a word was taken
  function automatic realtime first_taken_after(realtime t);
    foreach (port_time[i]) begin
      if (port_time[i] > t && port_taken[i]) return port_time[i];
    end
    return -1.0;
  endfunction

  // CLK-3: a core reset shorter than a clk_fabric period, words offered from the
  // first clk_fabric cycle after it ends. +break=clk3_rise expects res_valid one
  // edge after cmd_ready, and +break=clk3_read sends a rejected header where the
  // REG_READ belongs.
  function automatic void check_rise_together();
    realtime expected = break_name == "clk3_rise" ? edge_after(fabric_edges, ready_rise_time, 1) : ready_rise_time;
    check(ready_rise_time > 0.0 && valid_rise_time == expected,
          $sformatf("cmd_ready rose at %0.3f ns and res_valid at %0.3f ns, expected at %0.3f ns",
                    ready_rise_time, valid_rise_time, expected));
  endfunction

  function automatic logic [31:0] probe_header();
    return break_name == "clk3_read" ? REJECTED_HEADER : READ_HEADER;
  endfunction

`ifndef CORE_RESET_ECO_OUTCOME
  // the released port: cmd_ready falls at the third clk_fabric edge, and the words
  // taken up to it are lost and counted
  task automatic short_core_reset(realtime delay);
    realtime fall;
    realtime rise;
    realtime fall_edge;
    int first_new;
    int reads;
    realtime length = break_name == "clk3" ? 70.0 : 3.0;

    settle();
    clear_records();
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
    check(ready_rise_time > fall_edge, $sformatf("cmd_ready rose at %0.3f ns, before it fell", ready_rise_time));
    check_rise_together();
    check(records.size() == 1 && records[0][31:16] == 16'h700d,
          $sformatf("%0d records after the reset, the first %h, expected only the reset event 700d0000",
                    records.size(), records.size() > 0 ? records[0] : 32'hx));

    // the first word after it is a header
    first_new = records.size();
    send_word(probe_header());
    #(1000.0);
    reads = 0;
    for (int i = first_new; i < records.size(); i++) begin
      if (records[i] == READ_ANSWER) reads++;
    end
    check(records.size() == first_new + 1 && reads == 1,
          $sformatf("%0d records for a REG_READ after the reset, %0d of them read-backs, expected one read-back",
                    records.size() - first_new, reads));
    $display("CLK-3: rst_core_n low for %0.0f ns from %0.3f ns, cmd_ready fell at %0.3f ns, %0d words taken after the reset, event %h",
             length, fall, ready_fall_time, taken_between(rise, fall_edge), records.size() > 0 ? records[0] : 32'hx);
  endtask
`else
  // the fixed port: cmd_ready falls with rst_core_n, nothing is taken until it rises
  // with the reset event, whose lost-word field is 0, and the word offered from the
  // first cycle after the reset is then taken as a header
  task automatic short_core_reset(realtime delay);
    realtime fall;
    realtime rise;
    realtime first_taken;
    int reads;
    realtime length = 3.0;

    settle();
    clear_records();
    clear_changes();
    @(posedge clk_fabric);
    #(delay);
    fall = $realtime;
    pulse_core_reset(length);
    rise = $realtime;
    cmd_data = probe_header();
    cmd_valid = 1'b1;
    do @(negedge clk_fabric); while (taken_between(rise, $realtime) == 0 && $realtime < rise + 2000.0);
    cmd_valid = 1'b0;
    settle();

    first_taken = first_taken_after(fall);
    check(ready_fall_time == fall,
          $sformatf("cmd_ready fell at %0.3f ns, rst_core_n at %0.3f ns", ready_fall_time, fall));
    check(first_taken > 0.0 && first_taken > ready_rise_time,
          $sformatf("the first word after the reset was taken at %0.3f ns, cmd_ready rose at %0.3f ns",
                    first_taken, ready_rise_time));
    check_rise_together();
    check(records.size() > 0 && records[0] == 32'h7001_0000,
          $sformatf("the first record after the reset is %h, expected the reset event 70010000 (no word lost)",
                    records.size() > 0 ? records[0] : 32'hx));
    reads = 0;
    for (int i = 1; i < records.size(); i++) begin
      if (records[i] == READ_ANSWER) reads++;
    end
    check(records.size() == 2 && reads == 1,
          $sformatf("%0d records after the reset event, %0d of them read-backs, expected one read-back",
                    records.size() - 1, reads));
    $display("CLK-3: rst_core_n low for %0.0f ns from %0.3f ns, cmd_ready fell at %0.3f ns and rose at %0.3f ns, first word taken at %0.3f ns, event %h",
             length, fall, ready_fall_time, ready_rise_time, first_taken, records.size() > 0 ? records[0] : 32'hx);
  endtask
`endif

  // CLK-7: the drop count between core resets, and cleared by one

  // symbols with res_ready low hold the port and the result fifo full, then the port
  // drains them. +break=clk7_count offers one more than the checks count.
  task automatic fill_and_drain(int symbols = 14);
    res_ready = 1'b0;
    #(200.0);
    for (int i = 0; i < symbols; i++) begin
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
    clear_records();
    fill_and_drain(break_name == "clk7_count" ? 15 : 14);
    received = records_of(4'h1);
    read_drop_count(count);
    check(received < 14 && count == 14 - received,
          $sformatf("%0d of 14 symbols received, count %0d", received, count));
    $display("CLK-7: without a reset %0d of 14 symbols received, the count is %0d", received, count);

    // the same drops, then a core reset with a symbol held in result_mux
    clear_records();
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
    clear_records();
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
    clear_records();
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

  // bursts: each word offered from the edge after the one before it was taken
  realtime burst_time [$];
  int      burst_refused [$];

  task automatic offer_burst(logic [31:0] words [$]);
    int next = 0;
    realtime start;

    burst_time.delete();
    burst_refused.delete();
    foreach (words[i]) burst_refused.push_back(0);
    @(negedge clk_fabric);
    start = $realtime;
    cmd_data = words[0];
    cmd_valid = 1'b1;
    while (next < words.size() && $realtime < start + 20000.0) begin
      @(negedge clk_fabric);
      if (port_taken[port_taken.size() - 1]) begin
        burst_time.push_back(port_time[port_time.size() - 1]);
        next++;
        if (next < words.size()) cmd_data = words[next];
      end else begin
        burst_refused[next]++;
      end
    end
    cmd_valid = 1'b0;
  endtask

  // refusals of burst words first to last
  function automatic int refusals(int first, int last);
    int count = 0;
    for (int i = first; i <= last && i < burst_refused.size(); i++) count += burst_refused[i];
    return count;
  endfunction

  function automatic int first_refused();
    foreach (burst_refused[i]) begin
      if (burst_refused[i] > 0) return i;
    end
    return -1;
  endfunction

  // edge of burst word n counted from the edge that took word 0
  function automatic int burst_edge(int n);
    if (n >= burst_time.size()) return -1;
    return edges_between(fabric_edges, burst_time[0], burst_time[n]);
  endfunction

  // CLK-4: a lock-burst pass of 16 dumps, a stamp and one cycle later its symbol
  // every 20 clk_core cycles, with res_ready at 1. Without a decoder record no record
  // is dropped. With a REG_READ of 11 registers decoded after the second dump the
  // read-back is delivered whole, every drop is counted and records keep dump order.
  // +break=clk4 sends the read in the pass that expects no drop and asks for 10
  // registers in the other, clk4_order swaps the channels of dumps 6 and 7, and
  // clk4_count pulses rst_fabric_n during the first pass, so that the words in the
  // result fifo are lost uncounted.
  localparam logic [31:0] READ_11_HEADER = 32'h0210_000b;
  localparam logic [31:0] READ_10_HEADER = 32'h0210_000a;

  int dumps_offered = 0;

  task automatic offer_dump(int channel);
    @(negedge clk_core);
    record_channel = 6'(channel);
    stamp_count = 48'h0000_0100_0000 + 48'(channel);
    stamp_valid = 1'b1;
    @(negedge clk_core);
    stamp_valid = 1'b0;
    symbol_valid = 1'b1;
    symbol_count = 9'(channel);
    @(negedge clk_core);
    symbol_valid = 1'b0;
    dumps_offered++;
  endtask

  task automatic lock_burst(bit with_read);
    int count;
    int stamps = 0;
    int symbols = 0;
    int last_stamp = -1;
    int last_symbol = -1;
    int position = 0;
    int read_at;
    bit in_order = 1'b1;
    bit read_whole;
    bit send_read = with_read || break_name == "clk4";
    string dropped = "";

    settle();
    read_drop_count(count);
    clear_records();
    dumps_offered = 0;
    fork
      for (int dump = 0; dump < 16; dump++) begin
        int channel = dump;
        if (break_name == "clk4_order" && (dump == 6 || dump == 7)) channel = 13 - dump;
        offer_dump(16 + channel);
        repeat (17) @(negedge clk_core);
      end
      if (send_read) begin
        wait (dumps_offered == 2);
        send_word(with_read && break_name == "clk4" ? READ_10_HEADER : READ_11_HEADER);
      end
      if (!with_read && break_name == "clk4_count") begin
        wait (dumps_offered == 8);
        #(5.0);
        rst_fabric_n = 1'b0;
        #(3.0);
        rst_fabric_n = 1'b1;
      end
    join
    settle();
    read_drop_count(count);

    // records of the pass in dump order, a channel's stamp before its symbol
    while (position < result_words.size()) begin
      logic [31:0] header = result_words[position];
      int channel = int'(header[21:16]);
      if (header[31:28] == 4'h2) begin
        if (channel <= last_stamp || channel <= last_symbol) in_order = 1'b0;
        last_stamp = channel;
        stamps++;
      end else if (header[31:28] == 4'h1) begin
        if (channel <= last_symbol || channel < last_stamp) in_order = 1'b0;
        last_symbol = channel;
        symbols++;
      end
      position += record_length(header);
    end
    for (int channel = 16; channel < 32; channel++) begin
      if (word_index({4'h2, 4'd2, 2'd0, 6'(channel), 16'h0000}, 0) < 0) dropped = {dropped, $sformatf(" stamp %0d", channel)};
      if (word_index({4'h1, 4'd1, 2'd0, 6'(channel), 7'd0, 9'(channel)}, 0) < 0) dropped = {dropped, $sformatf(" symbol %0d", channel)};
    end
    check(in_order, "records of the pass out of dump order");
    check(count == 32 - stamps - symbols,
          $sformatf("count %0d, %0d stamps and %0d symbols of 16 each received", count, stamps, symbols));
    if (!with_read) begin
      check(stamps == 16 && symbols == 16,
            $sformatf("%0d stamps and %0d symbols of 16 each received without a decoder record, dropped:%s",
                      stamps, symbols, dropped));
      $display("CLK-4: lock-burst pass without a decoder record, %0d stamps and %0d symbols, count %0d", stamps, symbols, count);
    end else begin
      read_at = word_index(32'h5b00_0010, 0);
      read_whole = read_at >= 0 && read_at + 11 < result_words.size();
      for (int i = 1; i <= 11 && read_whole; i++) begin
        if (result_words[read_at + i] != {24'h00c0de, 8'(16 + i - 1)}) read_whole = 1'b0;
      end
      check(read_whole, "the 11-register read-back during the pass is missing or not whole");
      $display("CLK-4: lock-burst pass with an 11-register read after dump 2, read-back at word %0d, %0d stamps and %0d symbols, count %0d, dropped:%s",
               read_at, stamps, symbols, count, dropped == "" ? " none" : dropped);
    end
  endtask

  // CLK-5: ten one-register REG_READ headers and a REG_WRITE of four registers at
  // every edge. The data words behind the waiting headers are held, the registers
  // are written in order and every header is answered, and the same REG_WRITE from
  // an idle stream is taken at consecutive edges. +break=clk5 swaps the two, the
  // REG_WRITE alone where it should wait and behind the headers where it should not,
  // and clk5_data sends another value in the last data word.
  localparam logic [31:0] WRITE_HEADER = 32'h0103_0004;

  task automatic data_behind_headers();
    logic [31:0] words [$];
    int headers;
    int reads;
    bit writes_good;

    // behind the headers
    settle();
    clear_records();
    register_writes.delete();
    headers = break_name == "clk5" ? 0 : 10;
    for (int i = 0; i < headers; i++) words.push_back(READ_HEADER);
    words.push_back(WRITE_HEADER);
    for (int i = 0; i < 4; i++) words.push_back(32'ha5a5_0000 + 32'(i));
    if (break_name == "clk5_data") words[words.size() - 1] = 32'h0;
    offer_burst(words);
    settle();
    reads = 0;
    foreach (records[i]) if (records[i] == READ_ANSWER) reads++;
    writes_good = register_writes.size() == 4;
    foreach (register_writes[i]) begin
      if (register_writes[i] != {8'(3 + i), 32'ha5a5_0000 + 32'(i)}) writes_good = 1'b0;
    end
    check(refusals(headers + 1, headers + 4) > 0,
          $sformatf("the REG_WRITE's data words behind %0d headers taken at edges %0d to %0d, never held",
                    headers, burst_edge(headers + 1), burst_edge(headers + 4)));
    check(writes_good && reads == headers,
          $sformatf("%0d register writes%s, %0d read-backs of %0d", register_writes.size(),
                    writes_good ? "" : " not as sent (4 expected, in order)", reads, headers));
    $display("CLK-5: REG_WRITE behind %0d REG_READ headers, first word refused %0d, data words at edges %0d %0d %0d %0d",
             headers, first_refused(), burst_edge(headers + 1), burst_edge(headers + 2), burst_edge(headers + 3),
             burst_edge(headers + 4));

    // from an idle stream
    settle();
    words.delete();
    register_writes.delete();
    headers = break_name == "clk5" ? 10 : 0;
    for (int i = 0; i < headers; i++) words.push_back(READ_HEADER);
    words.push_back(WRITE_HEADER);
    for (int i = 0; i < 4; i++) words.push_back(32'h5a5a_0000 + 32'(i));
    offer_burst(words);
    settle();
    check(burst_time.size() == words.size() && refusals(headers, headers + 4) == 0,
          $sformatf("the REG_WRITE's words refused %0d times, none expected from an idle stream",
                    refusals(headers, headers + 4)));
    $display("CLK-5: REG_WRITE of 4 from an idle stream, words at edges %0d to %0d", burst_edge(headers),
             burst_edge(headers + 4));
  endtask

  // CLK-6: a CHANNEL_READ holds the stream until the lane answers. A burst of 12
  // from an idle stream while the lane holds back: the decoder reads word 0 only,
  // and word 9 is refused first (the L + 4 rule with L = 3 would give 10). Once the
  // lane answers, the 12 read-backs follow in order. Headers that make no record
  // (SEARCH_STOP with no search running) go at consecutive edges. +break=clk6 lets
  // the lane answer at once and sends REG_READ headers in place of SEARCH_STOP, and
  // clk6_word sends REG_READ headers in place of CHANNEL_READ.
  task automatic channel_reads();
    logic [31:0] words [$];
    int pops_before;
    int pops_held;
    int refused_word;
    int reads;
    bit reads_in_order;

    settle();
    clear_records();
    lane_hold = break_name != "clk6";
    pops_before = pops;
    for (int channel = 0; channel < 12; channel++) begin
      words.push_back(break_name == "clk6_word" ? READ_HEADER : {8'h08, 8'(channel), 16'd0});
    end
    fork
      offer_burst(words);
      begin
        #(1000.0);
        pops_held = pops - pops_before;
        refused_word = first_refused();
        lane_hold = 1'b0;
      end
    join
    settle();
    check(pops_held == 1, $sformatf("the decoder read %0d words while the lane held its answer, 1 expected", pops_held));
    check(refused_word == 9, $sformatf("word %0d refused first while the lane held its answer, 9 expected", refused_word));
    reads = 0;
    reads_in_order = 1'b1;
    for (int position = 0; position < result_words.size(); position += record_length(result_words[position])) begin
      if (result_words[position][31:28] == 4'h6) begin
        if (result_words[position] != {4'h6, 4'd2, 2'd0, 6'(reads), 16'd0}) reads_in_order = 1'b0;
        if (position + 1 >= result_words.size() || result_words[position + 1] != {28'h00c4a00, 4'(reads)}) reads_in_order = 1'b0;
        reads++;
      end
    end
    check(reads == 12 && reads_in_order, $sformatf("%0d channel read-backs, 12 in channel order expected", reads));
    $display("CLK-6: 12 CHANNEL_READ headers, the decoder read %0d while the lane held back, word %0d refused first, %0d read-backs",
             pops_held, refused_word, reads);

    // headers without a record
    settle();
    words.delete();
    for (int i = 0; i < 16; i++) words.push_back(break_name == "clk6" ? READ_HEADER : 32'h0500_0000);
    offer_burst(words);
    settle();
    check(burst_time.size() == 16 && refusals(0, 15) == 0,
          $sformatf("16 headers without a record refused %0d times, first word %0d", refusals(0, 15), first_refused()));
    $display("CLK-6: 16 SEARCH_STOP headers from an idle stream, refused %0d times", refusals(0, 15));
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
    stamp_valid = 1'b0;
    stamp_count = 48'd0;
    record_channel = 6'd5;
    lane_read_data_valid = 1'b0;
    lane_read_word0 = 32'd0;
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

    item = "CLK-4";
    lock_burst(1'b0);
    lock_burst(1'b1);

    item = "CLK-5";
    data_behind_headers();

    item = "CLK-6";
    channel_reads();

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
