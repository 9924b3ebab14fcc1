`timescale 1ns/1fs

module riser_prx_tb;

  // the derivative riser_prx32 (two lanes) reads the cases made for two lanes
`ifdef RISER_PRX32
  localparam string CASE_ROOT = "tests/cases32/";
`else
  localparam string CASE_ROOT = "tests/cases/";
`endif
  localparam int SAMPLE_CAPACITY = 1 << 16;
  localparam int COMMAND_CAPACITY = 1 << 13;
  localparam int EXPECT_CAPACITY = 1 << 15;
  localparam int RECORD_CAPACITY = 1 << 14;
  localparam int KEYS = 1024;
  // Periods in whole picoseconds put every edge of both clocks on a 0.5 ps grid from time 0,
  // so clk_fabric starts a quarter picosecond off that grid and its edges never meet clk_core's.
  localparam real FABRIC_OFFSET_NS = 3.30025;
  localparam longint SAMPLE_OFFSET = 16;
  localparam int DRAIN_CYCLES = 20000;
  localparam int AGC_CAPACITY = 1024;
  localparam int AGC_SAMPLE = 40;
  localparam int QUIET_SAMPLES = 600;
  localparam int QUIET_CYCLES = 3000;
  localparam int SETUP_SETTLE = 8;
  localparam int AFTER_SAMPLES = 256;
  localparam int PENDING = 0;
  localparam int MATCHED = 1;
  localparam int SKIPPED = 2;
  localparam int STEP_CYCLES = 2916;
  localparam int STEP_LIMIT = 3000;
  localparam int READY_FALL_FIRST = 3;
  localparam int READY_FALL_LAST = 4;
  localparam int READY_RISE_LIMIT = 8;
  localparam int UNCOUNTED_PER_RESET = 4;
  // a full result FIFO holds up to eight records, lost uncounted at a reset, and one more
  // is partly in the port register
  localparam int UNCOUNTED_FULL = 9;
  localparam real FILL_NS = 80000.0;
  localparam real REPLY_FILL_NS = 60000.0;
  localparam real READ_VISIT_NS = 30000.0;
  localparam int UNUSED_CHANNEL = 12;
  localparam int STOP_OFFSET = 20;
  localparam logic [31:0] UNUSED_WRITE = 32'h0120_0020;
  localparam logic [31:0] BAD_COMMAND = 32'hff00_0000;
  localparam real READ_SETTLE_NS = 20000.0;
  localparam real FULL_HOLD_NS = 40000.0;
  // the backpressure run reads the channel of the case's fourth CHANNEL_START (8 at one lane,
  // 24 at two)
  localparam int READ_START = 4;
  localparam int BUSY_LOAD_WORDS = 4;
  localparam int SHORT_LOAD_WORDS = 100;
  localparam int CUT_LOAD_LEFT = 300;
  // command bursts: the interface specification's accept rate and its window in clk_fabric edges
  localparam int BURST_HEADERS = 40;
  localparam int DATA_BURST_WORDS = 33;
  localparam real BURST_RATE_OFFSET = 3.5;
  localparam real BURST_EARLY = 4.0;
  localparam real BURST_LATE = 1.5;
  localparam int LONG_READ_PAIR_EDGES = 42;
  // fabric reset behind a read-back: 14 registers leave the result FIFO room for the sweep-done
  // event, which comes about 11 cycles after the step, and the link falls 3 cycles after the reset
  localparam int HELD_READ_COUNT = 14;
  localparam int HEADER_DELAY = STEP_CYCLES - 5;
  localparam int RESET_DELAY = STEP_CYCLES + 15;
  localparam int SEARCH_START_AFTER = 256 + 40;
  // the traffic case's channels dump in the last batch of every fourth
  localparam int DUMP_SAMPLES = 64;
  localparam int QUIET_OFFSET = 8;
  // each further lane passes over a batch this many samples after the one before
  localparam int LANE_OFFSET = 8;

  logic        clk_core;
  logic        rst_core_n = 1'b0;
  logic        fe_sample_valid = 1'b0;
  logic [15:0] fe_sample_data = 16'h0;
  wire  [5:0]  fe_agc_gain;
  logic        clk_fabric;
  logic        rst_fabric_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'h0;
  wire         cmd_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  logic        res_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

`ifdef RISER_PRX32
  riser_prx32 dut (
`else
  riser_prx dut (
`endif
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .fe_sample_valid (fe_sample_valid),
    .fe_sample_data  (fe_sample_data),
    .fe_agc_gain     (fe_agc_gain),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  string case_list [$];
  real   core_period_ns;
  int    seed;
  real   stall_us;
  real   fabric_hold_us;
  bit    clocks_on = 1'b0;
  real   fabric_period_ns;
  real   fabric_offset_ns;

  // errors and the end of a run
  int error_count = 0;
  string first_error = "";
  bit run_over = 1'b0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= 20) $display("error at %0.1f ns in case %s: %s", $realtime, case_name, text);
  endfunction

  task automatic end_run();
    run_over = 1'b1;
    if (error_count > 0) $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail_now(string text);
    report_error(text);
    end_run();
  endtask

  // clocks and cycle counts
  longint core_cycle = 0;

  // Edges of the two clocks at the same time step would be ordered by the simulator, not
  // by the design's crossings, so a run where they meet is no test of those.
  realtime core_toggle_time = -1.0;
  realtime fabric_toggle_time = -1.0;
  longint  edges_met = 0;

  function automatic void clock_edges_met();
    edges_met++;
    if (edges_met == 1)
      report_error($sformatf("clk_core and clk_fabric edges at the same time, %0.6f ns", $realtime));
  endfunction

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
      core_toggle_time = $realtime;
      if (fabric_toggle_time == core_toggle_time) clock_edges_met();
    end
  end

  initial begin
    clk_fabric = 1'b0;
    wait (clocks_on);
    #(fabric_offset_ns);
    forever begin
      #(fabric_period_ns / 2.0);
      clk_fabric = ~clk_fabric;
      fabric_toggle_time = $realtime;
      if (core_toggle_time == fabric_toggle_time) clock_edges_met();
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  longint fabric_cycle = 0;

  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  // random streams, one per use so that runs repeat across simulators
  logic [31:0] noise_state;
  logic [31:0] command_state;
  logic [31:0] ready_state;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Each stream is stepped by its own function. The simulator kept a stream passed as an
  // inout argument at its first value, so res_ready never followed ready_percent.
  function automatic logic [31:0] next_noise();
    noise_state = xorshift(noise_state);
    return noise_state;
  endfunction

  function automatic logic [31:0] next_command();
    command_state = xorshift(command_state);
    return command_state;
  endfunction

  function automatic logic [31:0] next_ready();
    ready_state = xorshift(ready_state);
    return ready_state;
  endfunction

  // test data
  logic [31:0] sample_memory [0:SAMPLE_CAPACITY];
  logic [63:0] command_memory [0:COMMAND_CAPACITY];
  logic [31:0] expect_memory [0:EXPECT_CAPACITY];
  logic [15:0] agc_memory [0:AGC_CAPACITY];
  logic [31:0] info_memory [0:3];
  int          sample_total = 0;
  int          command_total = 0;
  int          agc_total = 0;
  int          drain_cycles = DRAIN_CYCLES;
  bit          step_figure = 1'b0;

  function automatic bit readable(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // sample stream
  bit     sampling = 1'b0;
  longint sample_base = 0;
  int     sample_next = 0;
  int     sample_stop = 0;
  int     sample_starts = 0;
  int     sample_starts_done = 0;
  int     gain_checks = 0;
  longint stray_cycle = -1;

  always @(posedge clk_core) begin
    if (sample_starts_done != sample_starts) begin
      sample_base = core_cycle + SAMPLE_OFFSET;
      sample_next = 0;
      sample_starts_done = sample_starts;
    end
    if (sampling && sample_next < sample_stop &&
        core_cycle == sample_base + (longint'(sample_next) * 4375) / 64) begin
      if (sample_next % 256 == AGC_SAMPLE && sample_next / 256 < agc_total) begin
        gain_checks++;
        if (fe_agc_gain !== agc_memory[sample_next / 256 + 1][5:0])
          report_error($sformatf("fe_agc_gain %0d at sample %0d, expected %0d", fe_agc_gain, sample_next,
                                 agc_memory[sample_next / 256 + 1]));
      end
      fe_sample_valid <= 1'b1;
      fe_sample_data <= sample_memory[sample_next + 1][15:0];
      sample_next = sample_next + 1;
    end else if (core_cycle == stray_cycle) begin
      fe_sample_valid <= 1'b1;
      fe_sample_data <= next_noise()[15:0];
    end else begin
      fe_sample_valid <= 1'b0;
      fe_sample_data <= next_noise()[15:0];
    end
  end

  task automatic start_samples();
    sample_starts++;
    sampling = 1'b1;
    wait (sample_starts_done == sample_starts);
  endtask

  // register shadow, kept from the command words that were accepted
  logic [31:0] shadow [0:31];
  bit          track_unknown = 1'b0;

  function automatic logic [31:0] register_mask(int address);
    case (address)
      8'h01: return 32'h0000_0007;
      8'h02: return 32'hffff_ff3f;
      8'h03, 8'h04, 8'h06: return 32'h00ff_ffff;
      8'h05: return 32'h00ff_0f3f;
      8'h07: return 32'h0000_ffff;
      8'h08: return 32'hffff_ff3f;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int i = 0; i < 32; i++) shadow[i] = 32'h0;
    shadow[8'h00] = 32'h5250_5801;
    shadow[8'h02] = 32'h1040_6020;
    shadow[8'h05] = 32'h0047_0000;
    shadow[8'h06] = 32'h0000_0100;
    shadow[8'h07] = 32'h0000_8a86;
    shadow[8'h08] = 32'h0004_000f;
    track_unknown = 1'b0;
  endfunction

  // packet tracking of the command stream
  int packet_left = 0;
  bit packet_writes = 1'b0;
  int packet_address = 0;

  // a rejected header is followed by as many words as its count
  function automatic int packet_length(logic [31:0] header);
    int count;
    count = int'(header[15:0]);
    if (header[31:24] == 8'h02 && count >= 1 && count <= 15) return 0;
    if (header[31:24] == 8'h03 && count >= 1 && count <= 256) return 2 * count;
    return count;
  endfunction

  function automatic void track_command(logic [31:0] word);
    if (packet_left > 0) begin
      if (packet_writes && packet_address < 32 && register_mask(packet_address) != 0) begin
        shadow[packet_address] = word & register_mask(packet_address);
        if (packet_address == 8) track_unknown = word[5:0] < 3;
      end
      packet_address++;
      packet_left--;
    end else begin
      packet_left = packet_length(word);
      packet_writes = word[31:24] == 8'h01 && word[15:0] >= 1 && word[15:0] <= 32;
      packet_address = int'(word[23:16]);
    end
  endfunction

  // command stream
  logic [31:0] command_words [$];
  longint      command_when [$];
  // Requests between processes are counters, never flags set to a constant, because one
  // simulator carries a constant written before a delayed task call past that call.
  int     gap_percent = 0;
  int     flush_requests = 0;
  int     flushes_done = 0;
  int     shadow_resets = 0;
  int     shadow_resets_done = 0;
  longint commands_accepted = 0;
  int     model_words_left = 0;
  bit     burst_watch = 1'b0;
  longint accept_edges [$];
  realtime burst_start_time = 0;
  realtime burst_core_time = -1.0;

  // the first clk_core edge after the edge that writes a burst's first word
  always @(posedge clk_core) begin
    if (burst_watch && accept_edges.size() > 0 && burst_core_time < 0.0 &&
        $realtime > burst_start_time + fabric_period_ns)
      burst_core_time = $realtime;
  end

  always @(posedge clk_fabric) begin
    bit taken;
    taken = cmd_valid === 1'b1 && cmd_ready === 1'b1;
    if (taken) begin
      commands_accepted++;
      if (burst_watch && accept_edges.size() == 0) burst_start_time = $realtime;
      if (burst_watch) accept_edges.push_back(fabric_cycle);
      track_command(cmd_data);
      void'(command_words.pop_front());
      void'(command_when.pop_front());
      if (model_words_left > 0) model_words_left--;
    end
    if (shadow_resets_done != shadow_resets) begin
      reset_shadow();
      shadow_resets_done = shadow_resets;
    end
    if (flushes_done != flush_requests) begin
      command_words.delete();
      command_when.delete();
      model_words_left = 0;
      packet_left = 0;
      flushes_done = flush_requests;
      cmd_valid <= 1'b0;
      cmd_data <= next_command();
    end else if (cmd_valid === 1'b1 && !taken) begin
      cmd_valid <= 1'b1;
    end else if (command_words.size() > 0 && longint'(sample_next) > command_when[0] &&
                 next_command() % 100 >= gap_percent) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_words[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= next_command();
    end
  end

  function automatic void queue_command(logic [31:0] word, longint when);
    command_words.push_back(word);
    command_when.push_back(when);
  endfunction

  function automatic void queue_model_commands();
    for (int i = 1; i <= command_total; i++)
      queue_command(command_memory[i][31:0], longint'($signed(command_memory[i][63:32])));
    model_words_left = command_total;
  endfunction

  // channel of the case's nth CHANNEL_START, or -1
  function automatic int started_channel(int number);
    int position;
    int found;
    logic [31:0] header;
    position = 1;
    found = 0;
    while (position <= command_total) begin
      header = command_memory[position][31:0];
      if (header[31:24] == 8'h06) begin
        found++;
        if (found == number) return int'(header[21:16]);
      end
      position += packet_length(header) + 1;
    end
    return -1;
  endfunction

  task automatic wait_commands_done(int settle_cycles);
    int cycles;
    cycles = 0;
    while (command_words.size() > 0 || cmd_valid === 1'b1) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 2000000) fail_now("command stream stuck");
    end
    repeat (settle_cycles) @(posedge clk_fabric);
  endtask

  // expected records, chained by key
  logic [31:0] expect_word [0:EXPECT_CAPACITY-1];
  int          record_first [0:RECORD_CAPACITY-1];
  int          record_length [0:RECORD_CAPACITY-1];
  int          record_link [0:RECORD_CAPACITY-1];
  bit          record_from_bench [0:RECORD_CAPACITY-1];
  int          record_state [0:RECORD_CAPACITY-1];
  int          key_head [0:KEYS-1];
  int          key_tail [0:KEYS-1];
  int          expect_words = 0;
  int          expect_records = 0;
  int          expect_pending = 0;
  int          bench_pending = 0;
  logic [31:0] stage [0:15];

  function automatic int record_key(logic [31:0] header);
    case (header[31:28])
      4'h1, 4'h2, 4'h6: return {header[31:28], header[21:16]};
      4'h3, 4'h5: return {header[31:28], 6'd0};
      4'h7: return {header[31:28], 2'b00, header[23:20]};
      default: return -1;
    endcase
  endfunction

  // read-backs and the decoder's error events are never dropped
  function automatic bit droppable(logic [31:0] header);
    return header[31:28] == 4'h1 || header[31:28] == 4'h2 || header[31:28] == 4'h3 ||
           header[31:28] == 4'h7 && header[23:20] == 4'h1;
  endfunction

  function automatic bit counts_drops(logic [31:0] header);
    return header[31:28] == 4'h7 && header[23:20] >= 4'h2 && header[23:20] <= 4'h4;
  endfunction

  function automatic void clear_expectations();
    for (int k = 0; k < KEYS; k++) begin
      key_head[k] = -1;
      key_tail[k] = -1;
    end
  endfunction

  function automatic void add_expected(int length, bit from_bench);
    int record;
    int key;
    key = record_key(stage[0]);
    if (key < 0 || length != int'(stage[0][27:24]) + 1) begin
      report_error($sformatf("expected record with header %08h is malformed", stage[0]));
      return;
    end
    if (expect_records >= RECORD_CAPACITY || expect_words + length > EXPECT_CAPACITY) begin
      report_error("too many expected records");
      return;
    end
    record = expect_records++;
    record_first[record] = expect_words;
    record_length[record] = length;
    record_link[record] = -1;
    record_from_bench[record] = from_bench;
    record_state[record] = PENDING;
    for (int i = 0; i < length; i++) expect_word[expect_words++] = stage[i];
    if (key_head[key] < 0) key_head[key] = record;
    else record_link[key_tail[key]] = record;
    key_tail[key] = record;
    expect_pending++;
    if (from_bench) bench_pending++;
  endfunction

  function automatic void load_expectations();
    int position;
    int total;
    int length;
    clear_expectations();
    total = int'(expect_memory[0]);
    position = 1;
    while (position <= total) begin
      length = int'(expect_memory[position][27:24]) + 1;
      if (position + length - 1 > total) begin
        report_error("expect.hex ends inside a record");
        return;
      end
      for (int i = 0; i < length; i++) stage[i] = expect_memory[position + i];
      if (stage[0][31:28] == 4'h7 && stage[0][23:20] == 4'h0) begin
        if (position != 1 || stage[0] !== 32'h7003_0000)
          report_error($sformatf("expect.hex holds reset event %08h at word %0d", stage[0], position));
      end else begin
        add_expected(length, 1'b0);
      end
      position += length;
    end
  endfunction

  function automatic void expect_single(logic [31:0] header);
    stage[0] = header;
    add_expected(1, 1'b1);
  endfunction

  function automatic void expect_register_read(int address, int count);
    stage[0] = {4'h5, 4'(count), 16'h0, 8'(address)};
    for (int i = 0; i < count; i++) stage[i + 1] = address + i < 32 ? shadow[address + i] : 32'h0;
    add_expected(count + 1, 1'b1);
  endfunction

  // received records
  logic [31:0] received [0:15];
  int received_fill = 0;
  int received_records = 0;
  bit tolerant = 1'b0;
  int skipped_records = 0;
  longint reported_drops = 0;
  longint modelled_drops = 0;
  int longest_step = 0;
  int sweeps_seen = 0;
  int          resets_made = 0;
  int          reset_events_seen = 0;
  int          case_matches_since_reset = 0;
  int          discard_requests = 0;
  int          discards_done = 0;
  logic [31:0] reset_event_header = 32'h0;
  int symbols_after_stall = 0;
  // hand-offs and symbols per channel, and symbols per lane since the last core reset
  bit          channel_check = 1'b0;
  int          case_lanes = 1;
  bit          channel_handed [0:63];
  bit          channel_stamped [0:63];
  int          symbols_before_stamp = 0;
  int          symbols_after_handoff [0:63];
  int          lane_symbols [0:3];
  bit          traffic_reset = 1'b0;
  bit stall_over = 1'b0;
  logic [15:0] error_drops = 16'h0;
  int          status_requests = 0;
  int          status_captures = 0;
  logic [31:0] status_word = 32'h0;

  // decoder replies, checked for command order, and those the run checks itself
  logic [31:0] reply_order [$];
  bit          reply_keep [$];
  logic [31:0] replies_seen [$];
  logic [31:0] kept_words [$];

  function automatic bit same_record(int record, bit ignore_count);
    int first;
    first = record_first[record];
    if (record_length[record] != received_fill) return 1'b0;
    if (ignore_count) begin
      if (expect_word[first][31:16] !== received[0][31:16]) return 1'b0;
    end else if (expect_word[first] !== received[0]) begin
      return 1'b0;
    end
    for (int i = 1; i < received_fill; i++)
      if (expect_word[first + i] !== received[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(int record);
    string text;
    text = "";
    for (int i = 0; i < record_length[record]; i++)
      text = {text, $sformatf(" %08h", expect_word[record_first[record] + i])};
    return text;
  endfunction

  function automatic string describe_received();
    string text;
    text = "";
    for (int i = 0; i < received_fill; i++) text = {text, $sformatf(" %08h", received[i])};
    return text;
  endfunction

  function automatic void match_record();
    int key;
    int record;
    int found;
    bit ignore_count;
    key = record_key(received[0]);
    if (key < 0) begin
      report_error({"record of unknown type:", describe_received()});
      return;
    end
    record = key_head[key];
    if (record < 0) begin
      report_error({"unexpected record:", describe_received()});
      return;
    end
    ignore_count = tolerant && counts_drops(received[0]);
    if (!tolerant) begin
      if (!same_record(record, 1'b0)) begin
        report_error({"record mismatch: got", describe_received(), ", expected", describe(record)});
        return;
      end
      found = record;
    end else begin
      found = record;
      while (found >= 0 && !same_record(found, ignore_count)) found = record_link[found];
      if (found < 0) begin
        report_error({"record matches nothing left of its kind: got", describe_received(),
                      ", next expected", describe(record)});
        return;
      end
      for (int r = record; r != found; r = record_link[r]) begin
        if (!droppable(expect_word[record_first[r]]))
          report_error({"a record that may not be dropped is missing:", describe(r)});
        skipped_records++;
        record_state[r] = SKIPPED;
        expect_pending--;
        if (record_from_bench[r]) bench_pending--;
      end
    end
    key_head[key] = record_link[found];
    record_state[found] = MATCHED;
    if (!record_from_bench[found]) case_matches_since_reset++;
    expect_pending--;
    if (record_from_bench[found]) bench_pending--;
    if (counts_drops(received[0])) begin
      error_drops = received[0][15:0];
      reported_drops += received[0][15:0];
      modelled_drops += expect_word[record_first[found]][15:0];
    end
    if (received[0][31:28] == 4'h7 && received[0][23:20] == 4'h1) begin
      sweeps_seen++;
      if (int'(received[0][15:0]) > longest_step) longest_step = int'(received[0][15:0]);
    end
    if (received[0][31:28] == 4'h1 && stall_over) symbols_after_stall++;
    if (received[0][31:28] == 4'h3) channel_handed[received[0][21:16]] = 1'b1;
    if (received[0][31:28] == 4'h2) channel_stamped[received[0][21:16]] = 1'b1;
    if (received[0][31:28] == 4'h1 && !channel_stamped[received[0][21:16]]) symbols_before_stamp++;
    if (received[0][31:28] == 4'h1) begin
      lane_symbols[received[0][21:20]]++;
      if (channel_handed[received[0][21:16]]) symbols_after_handoff[received[0][21:16]]++;
    end
  endfunction

  function automatic bit check_reply();
    logic [31:0] header;
    bit keep;
    header = received[0];
    if (reply_order.size() == 0) return 1'b0;
    if (!(header[31:28] == 4'h5 || header[31:28] == 4'h6 || header[31:28] == 4'h7 && header[23:20] >= 4'h2))
      return 1'b0;
    if (header[31:28] == 4'h7) header[15:0] = 16'h0;
    if (header !== reply_order[0])
      report_error($sformatf("reply%s out of command order, expected header %08h", describe_received(),
                             reply_order[0]));
    keep = reply_keep[0];
    void'(reply_order.pop_front());
    void'(reply_keep.pop_front());
    replies_seen.push_back(received[0]);
    if (keep)
      for (int i = 0; i < received_fill; i++) kept_words.push_back(received[i]);
    return keep;
  endfunction

  function automatic void record_done();
    received_records++;
    if (reset_events_seen != resets_made) begin
      reset_events_seen = resets_made;
      case_matches_since_reset = 0;
      if (reset_event_header[16]) clear_lane_counts();
      if (received_fill != 1 || received[0] !== reset_event_header)
        report_error($sformatf("first record after a reset is%s, expected the reset event %08h",
                               describe_received(), reset_event_header));
      return;
    end
    if (received[0][31:28] == 4'h7 && received[0][23:20] == 4'h0) begin
      report_error({"reset event without a reset:", describe_received()});
      return;
    end
    if (check_reply()) return;
    if (status_captures != status_requests && received_fill == 2 && received[0] === 32'h5100_0018) begin
      status_word = received[1];
      status_captures = status_requests;
      return;
    end
    match_record();
  endfunction

  function automatic void take_word(logic [31:0] word);
    received[received_fill] = word;
    received_fill++;
    if (received_fill == int'(received[0][27:24]) + 1) begin
      record_done();
      received_fill = 0;
    end
  endfunction

  // drops every pending expectation; a core reset ends the records of a case
  function automatic int forget_expectations();
    int forgotten;
    int from_bench;
    forgotten = 0;
    from_bench = 0;
    for (int k = 0; k < KEYS; k++) begin
      for (int r = key_head[k]; r >= 0; r = record_link[r]) begin
        forgotten++;
        if (record_from_bench[r]) from_bench++;
      end
      key_head[k] = -1;
    end
    expect_pending -= forgotten;
    bench_pending -= from_bench;
    return forgotten;
  endfunction

  function automatic void report_missing(bit bench_only);
    int shown;
    shown = 0;
    for (int k = 0; k < KEYS; k++)
      for (int r = key_head[k]; r >= 0; r = record_link[r]) begin
        if (bench_only && !record_from_bench[r]) continue;
        if (shown < 8) $display("missing record:%s", describe(r));
        shown++;
      end
    if (shown > 0) report_error($sformatf("%0d expected records never arrived", shown));
  endfunction

  // result stream
  int          ready_percent = 100;
  bit          stalling = 1'b0;
  int          single_steps = 0;
  int          single_steps_done = 0;
  bit          checks_armed = 1'b0;
  bit          reset_activity = 1'b0;
  bit          outputs_held_low = 1'b0;
  bit          offered_not_taken = 1'b0;
  logic [31:0] offered_word = 32'h0;

  always @(posedge clk_fabric) begin
    if (discards_done != discard_requests) begin
      received_fill = 0;
      discards_done = discard_requests;
    end
    offered_not_taken = res_valid === 1'b1 && res_ready === 1'b0;
    offered_word = res_data;
    if (res_valid === 1'b1 && res_ready === 1'b1 && !outputs_held_low) begin
      if (checks_armed && $isunknown(res_data)) report_error("res_data unknown while res_valid is 1");
      take_word(res_data);
    end
    if (stalling && single_steps_done != single_steps) begin
      res_ready <= 1'b1;
      single_steps_done = single_steps;
    end else if (stalling) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= next_ready() % 100 < ready_percent;
    end
  end

  always @(negedge clk_fabric) begin
    if (checks_armed) begin
      if ($isunknown(cmd_ready) || $isunknown(res_valid))
        report_error($sformatf("cmd_ready %b, res_valid %b", cmd_ready, res_valid));
      if (outputs_held_low && (cmd_ready !== 1'b0 || res_valid !== 1'b0))
        report_error($sformatf("cmd_ready %b, res_valid %b while a reset is in effect", cmd_ready,
                               res_valid));
      if (offered_not_taken && !reset_activity && (res_valid !== 1'b1 || res_data !== offered_word))
        report_error($sformatf("result word %08h withdrawn before it was taken", offered_word));
      if ($isunknown(scan_out)) report_error($sformatf("scan_out %b", scan_out));
    end
  end

  always @(negedge clk_core) begin
    if (checks_armed && $isunknown(fe_agc_gain)) report_error("fe_agc_gain unknown");
  end

  // port registers change only at their clock's edges (the fabric reset clears them at once)
  realtime fabric_edge_time = 0;
  realtime core_edge_time = 0;

  always @(posedge clk_fabric) fabric_edge_time = $realtime;
  always @(posedge clk_core) core_edge_time = $realtime;

  always @(cmd_ready or res_valid) begin
    if (checks_armed && $realtime != fabric_edge_time && rst_fabric_n !== 1'b0)
      report_error($sformatf("cmd_ready %b, res_valid %b changed between clk_fabric edges", cmd_ready,
                             res_valid));
  end

  always @(fe_agc_gain) begin
    if (checks_armed && $realtime != core_edge_time && rst_core_n === 1'b1)
      report_error("fe_agc_gain changed between clk_core edges");
  end

  // watchdog
  real watchdog_ns = 1.0e9;

  initial begin
    wait (clocks_on);
    forever begin
      #1000;
      if ($realtime > watchdog_ns && !run_over)
        fail_now($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    end
  end

  initial begin
    wait (error_count > 0);
    #2000;
    if (!run_over) end_run();
  end

  function automatic void clear_lane_counts();
    for (int l = 0; l < 4; l++) lane_symbols[l] = 0;
  endfunction

  function automatic void clear_channel_counts();
    for (int c = 0; c < 64; c++) begin
      channel_handed[c] = 1'b0;
      channel_stamped[c] = 1'b0;
      symbols_after_handoff[c] = 0;
    end
    symbols_before_stamp = 0;
    clear_lane_counts();
  endfunction

  function automatic int lanes_sending();
    int busy;
    busy = 0;
    for (int l = 0; l < case_lanes; l++)
      if (lane_symbols[l] > 0) busy++;
    return busy;
  endfunction

  // every channel handed a cell by the peak list and sending symbols after it, in every lane
  function automatic void check_channels();
    int tracking;
    int lanes_handed;
    tracking = 0;
    lanes_handed = 0;
    for (int l = 0; l < case_lanes; l++) begin
      bit handed;
      handed = 1'b0;
      for (int slot = 0; slot < 16; slot++) handed |= channel_handed[16 * l + slot];
      if (handed) lanes_handed++;
    end
    for (int c = 0; c < 16 * case_lanes; c++) begin
      if (!channel_handed[c]) report_error($sformatf("channel %0d was never handed a cell", c));
      else if (symbols_after_handoff[c] == 0)
        report_error($sformatf("channel %0d sent no symbol after its hand-off", c));
      else tracking++;
    end
    $display("%0d of %0d channels handed a cell and tracking, hand-offs in %0d of %0d lanes", tracking,
             16 * case_lanes, lanes_handed, case_lanes);
    if (lanes_handed != case_lanes)
      report_error($sformatf("hand-offs in %0d of %0d lanes", lanes_handed, case_lanes));
  endfunction

  // a patched copy of the sources names its own cases with +case_root
  task automatic load_case(string name);
    string directory;
    string root;
    if (!$value$plusargs("case_root=%s", root)) root = CASE_ROOT;
    directory = {root, name, "/"};
    if (!readable({directory, "samples.hex"}) || !readable({directory, "cmds.hex"}) ||
        !readable({directory, "expect.hex"}))
      fail_now({"cannot read the test data in ", directory});
    sample_memory[0] = 32'hffff_ffff;
    command_memory[0] = 64'hffff_ffff_ffff_ffff;
    expect_memory[0] = 32'hffff_ffff;
    $readmemh({directory, "samples.hex"}, sample_memory);
    $readmemh({directory, "cmds.hex"}, command_memory);
    $readmemh({directory, "expect.hex"}, expect_memory);
    if (sample_memory[0] >= SAMPLE_CAPACITY || command_memory[0] >= COMMAND_CAPACITY ||
        expect_memory[0] >= EXPECT_CAPACITY)
      fail_now({"test data in ", directory, " is missing its count or is too long"});
    sample_total = int'(sample_memory[0]);
    sample_stop = sample_total;
    command_total = int'(command_memory[0]);
    step_figure = 1'b0;
    channel_check = 1'b0;
    case_lanes = 1;
    clear_channel_counts();
    drain_cycles = DRAIN_CYCLES;
    agc_total = 0;
    info_memory[1] = 32'h0;
    if (readable({directory, "info.hex"})) begin
      info_memory[0] = 32'h0;
      $readmemh({directory, "info.hex"}, info_memory);
      if (info_memory[0] != 3) fail_now({"info.hex in ", directory, " does not hold three entries"});
      step_figure = info_memory[2][0];
      channel_check = info_memory[2][2];
      case_lanes = int'(info_memory[1]);
      drain_cycles = int'(info_memory[3]);
      if (info_memory[2][1]) begin
        if (!readable({directory, "agc.hex"})) fail_now({"cannot read agc.hex in ", directory});
        agc_memory[0] = 16'hffff;
        $readmemh({directory, "agc.hex"}, agc_memory);
        if (agc_memory[0] >= AGC_CAPACITY) fail_now({"agc.hex in ", directory, " is missing its count"});
        agc_total = int'(agc_memory[0]);
      end
    end
    load_expectations();
    $display("case %s: %0d samples, %0d command words, %0d expected records, made for %0d lanes", name,
             sample_total, command_total, expect_records, info_memory[1]);
  endtask

  // power-up
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    reset_event_header = 32'h7003_0000;
    resets_made++;
    repeat (8) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    // the synchronizer holds the core in reset through the second clk_core edge, so a strobe
    // there is no sample; one that counted would shift every later sample of the case
    stray_cycle = core_cycle;
    repeat (2) @(posedge clk_fabric);
    checks_armed = 1'b1;
    wait_reset_event(1000);
  endtask

  // both resets asserted again, and everything the bench keeps for a case started over
  task automatic restart();
    checks_armed = 1'b0;
    sampling = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    flush_requests++;
    discard_requests++;
    shadow_resets++;
    wait (flushes_done == flush_requests && discards_done == discard_requests &&
          shadow_resets_done == shadow_resets);

    clear_expectations();
    expect_words = 0;
    expect_records = 0;
    expect_pending = 0;
    bench_pending = 0;
    received_records = 0;
    skipped_records = 0;
    reported_drops = 0;
    modelled_drops = 0;
    longest_step = 0;
    sweeps_seen = 0;
    gain_checks = 0;
    symbols_after_stall = 0;
    error_drops = 16'h0;
    sample_next = 0;
    sample_stop = 0;
    stray_cycle = -1;
    tolerant = 1'b0;
    stalling = 1'b0;
    stall_over = 1'b0;
    ready_percent = 100;
    gap_percent = 0;
    reply_order.delete();
    reply_keep.delete();
    replies_seen.delete();
    kept_words.delete();
  endtask

  task automatic wait_reset_event(int limit);
    int cycles;
    cycles = 0;
    while (reset_events_seen != resets_made) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > limit) fail_now("no reset event after the reset");
    end
  endtask

  task automatic wait_bench_records(int limit, string what);
    int cycles;
    cycles = 0;
    while (bench_pending > 0) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > limit) begin
        report_missing(1'b1);
        fail_now({"records missing after ", what});
      end
    end
  endtask

  // reset of one domain in mid-packet, then an access in the first cycle after it
  task automatic queue_unused_write();
    queue_command(UNUSED_WRITE, -1);
    for (int i = 0; i < 32; i++) queue_command(next_command(), -1);
  endtask

  function automatic void queue_spectrum_load(int words);
    queue_command({8'h03, 8'h00, 16'(words)}, -1);
    for (int i = 0; i < 2 * words; i++) queue_command(32'h0, -1);
  endfunction

  task automatic wait_queue(int words_left);
    int cycles;
    cycles = 0;
    while (command_words.size() > words_left) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 20000) fail_now("command stream did not move before the reset");
    end
  endtask

  task automatic domain_reset(bit core, real phase_ns, real hold_ns, bit offer_early, int read_count,
                              bit hold_results, bit cut_load = 1'b0);
    longint accepted_before;
    int lost;
    int edges;
    int fall_edges;
    string traffic;
    string domain;
    domain = core ? "core" : "fabric";

    stalling = 1'b1;
    edges = 0;
    while (res_valid !== 1'b1 && edges < 20000) begin
      @(posedge clk_fabric);
      edges++;
    end
    wait_queue(0);
    if (cut_load) begin
      queue_spectrum_load(256);
      wait_queue(CUT_LOAD_LEFT);
    end else begin
      queue_unused_write();
      wait_queue(30);
    end
    if (res_valid === 1'b1 && !hold_results) begin
      single_steps++;
      repeat (3) @(posedge clk_fabric);
    end
    @(posedge clk_fabric);
    #(phase_ns);
    traffic = "";
    if (received_fill > 0) traffic = ", inside a record";
    else if (res_valid === 1'b1) traffic = ", with a record waiting";
    if (traffic_reset) begin
      traffic = {traffic, $sformatf(", %0d of %0d lanes tracking", lanes_sending(), case_lanes)};
      if (lanes_sending() != case_lanes)
        report_error($sformatf("%s reset in traffic with symbols from %0d of %0d lanes", domain,
                               lanes_sending(), case_lanes));
    end
    accepted_before = commands_accepted;
    reset_activity = 1'b1;
    if (core) begin
      rst_core_n = 1'b0;
      sampling = 1'b0;
      agc_total = 0;
      edges = 0;
      do begin
        @(posedge clk_fabric);
        edges++;
        @(negedge clk_fabric);
      end while (cmd_ready === 1'b1 && edges < 8);
      if (edges < READY_FALL_FIRST || edges > READY_FALL_LAST)
        report_error($sformatf("cmd_ready fell %0d clk_fabric edges after rst_core_n", edges));
    end else begin
      rst_fabric_n = 1'b0;
      edges = 0;
      #0.5;
    end
    if (cmd_ready !== 1'b0 || res_valid !== 1'b0)
      report_error($sformatf("cmd_ready %b, res_valid %b after the %s reset was asserted", cmd_ready,
                             res_valid, domain));
    fall_edges = edges;
    lost = int'(commands_accepted - accepted_before);
    if (lost > 3 || (!core && lost != 0))
      report_error($sformatf("%0d command words accepted after the %s reset was asserted", lost, domain));

    outputs_held_low = 1'b1;
    stalling = 1'b0;
    flush_requests++;
    discard_requests++;
    if (core) begin
      void'(forget_expectations());
      shadow_resets++;
    end
    reset_event_header = {8'h70, 4'h0, 2'(lost), !core, core, 16'h0};
    resets_made++;
    wait (flushes_done == flush_requests && shadow_resets_done == shadow_resets &&
          discards_done == discard_requests);
    @(negedge clk_fabric);
    if (track_unknown && read_count > 8) read_count = 8;
    if (offer_early) queue_command({8'h02, 8'h00, 16'(read_count)}, -1);

    #(hold_ns);
    if (core) begin
      // a strobe in the first cycle after the release is no sample either
      @(negedge clk_core);
      stray_cycle = core_cycle;
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end else begin
      @(negedge clk_fabric);
      rst_fabric_n = 1'b1;
    end
    outputs_held_low = 1'b0;
    expect_register_read(0, read_count);
    if (!offer_early) queue_command({8'h02, 8'h00, 16'(read_count)}, -1);
    if (core) begin
      repeat (4) @(posedge clk_core);
      #0.1;
      if (fe_agc_gain !== 6'd32) report_error($sformatf("fe_agc_gain %0d after the core reset", fe_agc_gain));
      start_samples();
    end

    edges = 0;
    do begin
      @(posedge clk_fabric);
      edges++;
      @(negedge clk_fabric);
    end while (cmd_ready !== 1'b1 && edges < 40);
    if (edges < 2 || edges > READY_RISE_LIMIT)
      report_error($sformatf("cmd_ready rose %0d clk_fabric edges after the %s reset ended", edges,
                             domain));
    if (res_valid !== 1'b1 || res_data !== reset_event_header)
      report_error($sformatf("res_valid %b, res_data %08h when cmd_ready rose", res_valid, res_data));
    $display("%s reset at phase %0.1f ns%s: cmd_ready low after edge %0d, %0d words lost, up %0d edges after release",
             domain, phase_ns, traffic, fall_edges, lost, edges);
    wait_reset_event(100);
    reset_activity = 1'b0;
    wait_bench_records(4000, {"the ", domain, " reset"});
  endtask

  // run steps
  // set-up packets, with index -1, are taken and decoded before the first sample
  task automatic start_case();
    int cycles;
    queue_model_commands();
    cycles = 0;
    while (command_when.size() > 0 && command_when[0] < 0) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 20000) fail_now("set-up commands not taken");
    end
    if (cycles > 0) repeat (SETUP_SETTLE) @(posedge clk_fabric);
    start_samples();
  endtask

  // the drain ends early once every expected record is in and the design has been quiet a while
  task automatic wait_case_end();
    int cycles;
    while (sample_next < sample_stop) @(posedge clk_core);
    if (model_words_left > 0) report_error($sformatf("%0d command words never sent", model_words_left));
    cycles = 0;
    while (cycles < drain_cycles && (cycles < QUIET_CYCLES || expect_pending > 0)) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  task automatic cut_case(int after_samples = AFTER_SAMPLES);
    int cycles;
    if (sample_next + after_samples < sample_stop) sample_stop = sample_next + after_samples;
    while (sample_next < sample_stop) @(posedge clk_core);
    cycles = 0;
    while (cycles < drain_cycles && cycles < QUIET_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  task automatic wait_lanes_tracking();
    while (lanes_sending() < case_lanes && sample_next < sample_stop) @(posedge clk_fabric);
    if (lanes_sending() < case_lanes)
      fail_now($sformatf("symbols from %0d of %0d lanes before the reset", lanes_sending(), case_lanes));
  endtask

  task automatic wait_results_flowing(int records);
    int target;
    target = received_records + records;
    while (received_records < target && sample_next < sample_stop) @(posedge clk_fabric);
    if (received_records < target) fail_now("no results flowed before the reset");
  endtask

  // a run cut short leaves the model's later records unmade; they follow the last record received
  function automatic void account_drops(string what, int uncounted_limit);
    int last;
    int missing;
    int unmade;
    longint counted;
    last = -1;
    for (int r = 0; r < expect_records; r++)
      if (!record_from_bench[r] && record_state[r] == MATCHED) last = r;
    missing = 0;
    unmade = 0;
    for (int r = 0; r < expect_records; r++) begin
      if (record_state[r] == MATCHED) continue;
      if (record_from_bench[r]) begin
        report_error({"bench record never arrived:", describe(r)});
      end else if (r > last) begin
        unmade++;
      end else begin
        if (!droppable(expect_word[record_first[r]]))
          report_error({"a record that may not be dropped is missing:", describe(r)});
        missing++;
      end
    end
    counted = reported_drops - modelled_drops;
    $display("%s: %0d records missing, %0d reported dropped, %0d not made before the run ended", what,
             missing, counted, unmade);
    if (counted <= 0) report_error({"no record was dropped and counted during ", what});
    if (missing < counted || missing > counted + uncounted_limit)
      report_error($sformatf("%0d records missing but %0d reported dropped", missing, counted));
    for (int k = 0; k < KEYS; k++) key_head[k] = -1;
  endfunction

  // STATUS bits 31:16 must give the count that the next bad-command event carries
  task automatic check_status_drops();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk_fabric);
      cycles++;
      if (cycles > 20000) fail_now("the result FIFO did not drain after the stall");
    end while (res_valid === 1'b1);
    status_requests++;
    queue_command({8'h02, 8'h18, 16'd1}, -1);
    queue_command(BAD_COMMAND, -1);
    expect_single({4'h7, 4'h0, 4'h3, 4'h0, 16'h0});
    cycles = 0;
    while (status_captures != status_requests || bench_pending > 0) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 4000) fail_now("no STATUS read-back or bad-command event after the stall");
    end
    $display("STATUS %08h after the stall, then a bad-command event with drop count %0d", status_word,
             error_drops);
    if (status_word[15:4] !== 12'h0 || status_word[1:0] !== 2'h0)
      report_error($sformatf("STATUS %08h with no search running", status_word));
    if (status_word[31:16] !== error_drops)
      report_error($sformatf("STATUS drop count %0d, the next bad-command event carried %0d",
                             status_word[31:16], error_drops));
    if (status_word[31:16] == 16'h0) report_error("STATUS shows no dropped record after the stall");
  endtask

  task automatic final_drop_count();
    queue_command(BAD_COMMAND, -1);
    expect_single({4'h7, 4'h0, 4'h3, 4'h0, 16'h0});
    wait_bench_records(4000, "the final bad command");
  endtask

  function automatic void set_watchdog(real extra_ns);
    watchdog_ns = $realtime + extra_ns + 2.0e5 +
                  1.3 * core_period_ns * (real'(sample_total) * 4375.0 / 64.0 + 2.0 * real'(drain_cycles));
  endfunction

  task automatic run_case();
    load_case(case_name);
    set_watchdog(0.0);
    power_up();
    if (test_name == "regs_errors") check_lane_count();
    start_case();
    wait_case_end();
    report_missing(1'b0);
    if (test_name == "regs_errors") command_bursts();
    if (test_name == "lock_burst") check_burst_stamps();
  endtask

  // STATUS bits 3:2 give LANES - 1, read before any sample arrives
  task automatic check_lane_count();
    read_status();
    $display("STATUS %08h after reset, no samples", status_word);
    if (status_word[3:2] !== 2'(case_lanes - 1))
      report_error($sformatf("STATUS %08h gives %0d lanes, expected %0d", status_word,
                             int'(status_word[3:2]) + 1, case_lanes));
  endtask

  // every channel's burst opened by its stamp, and nothing dropped with res_ready held at 1
  task automatic check_burst_stamps();
    int stamped;
    read_status();
    stamped = 0;
    for (int c = 0; c < 16 * case_lanes; c++)
      if (channel_stamped[c]) stamped++;
    $display("%0d of %0d channels stamped, %0d symbols before a stamp, STATUS %08h", stamped,
             16 * case_lanes, symbols_before_stamp, status_word);
    if (stamped != 16 * case_lanes)
      report_error($sformatf("%0d of %0d channels sent a stamp", stamped, 16 * case_lanes));
    if (symbols_before_stamp != 0)
      report_error($sformatf("%0d symbols came before their burst's stamp", symbols_before_stamp));
    if (status_word[31:16] !== 16'h0)
      report_error($sformatf("STATUS drop count %0d with res_ready at 1", status_word[31:16]));
  endtask

  task automatic read_status();
    int cycles;
    status_requests++;
    queue_command({8'h02, 8'h18, 16'd1}, -1);
    cycles = 0;
    while (status_captures != status_requests) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 4000) fail_now("no STATUS read-back");
    end
  endtask

  task automatic check_spectrum_flag(bit loaded, string when);
    read_status();
    $display("STATUS %08h %s", status_word, when);
    if (status_word[1] !== loaded || status_word[0] !== 1'b0)
      report_error($sformatf("STATUS %08h %s, expected spectrum valid %0d and no search", status_word, when,
                             loaded));
  endtask

  // the start is answered by event code 4, and STATUS then shows no search
  task automatic rejected_start(string when);
    queue_command({8'h04, 24'h0}, -1);
    expect_single({4'h7, 4'h0, 4'h4, 4'h0, 16'h0});
    wait_bench_records(4000, {"SEARCH_START ", when});
    check_spectrum_flag(1'b0, {"after SEARCH_START ", when});
  endtask

  // A stop decoded in the first step of a two-bin sweep ends the search when that step ends,
  // so the sweep-done event says stopped and carries the one step. The spectrum must have
  // been loaded whole before.
  task automatic stop_inside_step();
    longint start_index;
    longint step_index;
    start_index = 256 * ((sample_next + 60) / 256) + 100;
    step_index = 256 * (start_index / 256 + 2);
    queue_command({8'h01, 8'h05, 16'd1}, -1);
    queue_command(32'h0047_0001, -1);
    queue_command({8'h04, 24'h0}, start_index);
    queue_command({8'h05, 24'h0}, step_index + STOP_OFFSET);
    queue_command({8'h02, 8'h18, 16'd1}, step_index + 64);
    expect_single({4'h7, 4'h0, 4'h1, 4'h1, 16'(STEP_CYCLES)});
    // status: spectrum valid, no search
    stage[0] = 32'h5100_0018;
    stage[1] = {28'h0, 2'(case_lanes - 1), 2'b10};
    add_expected(2, 1'b1);
    wait_bench_records(int'((step_index + 100 - sample_next) * 25), "the search stopped inside a step");
  endtask

  task automatic run_reset_core();
    load_case(case_name);
    set_watchdog(1.0e5);
    power_up();
    check_spectrum_flag(1'b0, "after power-up");
    queue_spectrum_load(256);
    check_spectrum_flag(1'b1, "after a whole load");

    // core reset in mid-traffic
    ready_percent = 60;
    start_case();
    wait_commands_done(200);
    wait_results_flowing(2);
    wait_lanes_tracking();
    traffic_reset = 1'b1;
    domain_reset(1'b1, 2.5, 300.0, 1'b0, 9, 1'b0);
    traffic_reset = 1'b0;
    check_spectrum_flag(1'b0, "after the core reset");
    rejected_start("after the core reset");

    // resets at several clk_fabric phases, registers written before each
    for (int i = 0; i < 5; i++) begin
      ready_percent = 25;
      stage[0] = 32'h5800_0010;
      for (int a = 0; a < 8; a++) begin
        stage[a + 1] = next_command();
        queue_command({8'h01, 8'(8'h10 + a), 16'h0001}, -1);
        queue_command(stage[a + 1], -1);
      end
      add_expected(9, 1'b1);
      queue_command(32'h0210_0008, -1);
      domain_reset(1'b1, 0.5 + 4.8 * i, 100.0 + 37.0 * i, 1'(i % 2), 9, 1'b0);
      expect_register_read(8'h10, 8);
      queue_command(32'h0210_0008, -1);
      wait_bench_records(4000, "the register read after the reset");
    end

    // only a whole load sets the flag again
    ready_percent = 100;
    queue_spectrum_load(SHORT_LOAD_WORDS);
    check_spectrum_flag(1'b0, $sformatf("after a load of %0d words", SHORT_LOAD_WORDS));
    rejected_start($sformatf("after a load of %0d words", SHORT_LOAD_WORDS));
    queue_spectrum_load(256);
    check_spectrum_flag(1'b1, "after a whole load");

    // a data word that reads as a count of 256 is no load
    queue_command({8'h01, 8'h20, 16'd1}, -1);
    queue_command(32'h0000_0100, -1);
    check_spectrum_flag(1'b1, "after an unused register written with 256");
    stop_inside_step();
    while (sample_next < QUIET_SAMPLES && sample_next < sample_stop) @(posedge clk_core);

    // A whole load clears the flag when it is decoded, so one cut by a fabric reset leaves it
    // clear. A read-back is left waiting at the port, so the reset also cuts a record.
    queue_command({8'h02, 8'h00, 16'd1}, -1);
    domain_reset(1'b0, 7.5, 60.0, 1'b0, 9, 1'b0, 1'b1);
    check_spectrum_flag(1'b0, "after a whole load cut by a fabric reset");
    rejected_start("after the cut load");
    report_missing(1'b0);
  endtask

  // A read-back that leaves the result FIFO room for one word is granted just before the
  // sweep-done event of a one-bin search, which then waits behind it in result_mux, and the
  // link goes down before the read-back is written whole. With res_ready low since the FIFO
  // was empty, the FIFO then holds no record that may be dropped, so the event and every
  // record missing around it must be counted by the next event.
  task automatic reset_behind_readback(int search_block);
    int block_end;
    int window_first;
    int last;
    int missing;
    longint strobe;
    logic [15:0] counted;

    // start once the dump batch at the block's end is in, the earlier drops sent out
    block_end = 256 * search_block + 255;
    while (sample_next < block_end + 1 + QUIET_OFFSET + LANE_OFFSET * (case_lanes - 1)) @(posedge clk_core);
    final_drop_count();

    // Records lost before the window are only found missing once a later record of their key
    // arrives, so case records must have flowed since the last reset.
    if (case_matches_since_reset == 0)
      fail_now($sformatf("no record of the case arrived between the last reset and the step on block %0d",
                         search_block));
    window_first = 0;
    for (int r = 0; r < expect_records; r++)
      if (!record_from_bench[r] && record_state[r] == MATCHED) window_first = r + 1;
    while (res_valid === 1'b1) @(posedge clk_fabric);
    stalling = 1'b1;

    // read-back header, then the reset, both timed from the block's last sample
    strobe = sample_base + (longint'(block_end) * 4375) / 64;
    while (core_cycle < strobe + HEADER_DELAY) @(posedge clk_core);
    queue_command({8'h02, 8'h00, 16'(HELD_READ_COUNT)}, -1);
    while (core_cycle < strobe + RESET_DELAY) @(posedge clk_core);
    @(negedge clk_core);
    reset_activity = 1'b1;
    rst_fabric_n = 1'b0;
    #0.5;
    outputs_held_low = 1'b1;
    stalling = 1'b0;
    flush_requests++;
    discard_requests++;
    reset_event_header = 32'h7002_0000;
    resets_made++;
    wait (flushes_done == flush_requests && discards_done == discard_requests);
    #(60.0);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    outputs_held_low = 1'b0;
    wait_reset_event(100);
    reset_activity = 1'b0;

    // the count of the next event, against the records found missing once the next dumps are in
    final_drop_count();
    counted = error_drops;
    while (sample_next < block_end + 1 + DUMP_SAMPLES + QUIET_OFFSET + LANE_OFFSET * (case_lanes - 1))
      @(posedge clk_core);
    wait_bench_records(4000, "the next dump batch");
    missing = 0;
    last = window_first;
    for (int r = window_first; r < expect_records; r++)
      if (!record_from_bench[r] && record_state[r] == MATCHED) last = r;
    for (int r = window_first; r < last; r++)
      if (!record_from_bench[r] && record_state[r] != MATCHED) missing++;
    $display("fabric reset behind a read-back after sample %0d: sweep-done event and %0d records missing, %0d counted",
             block_end, missing, counted);
    if (int'(counted) != missing + 1)
      report_error($sformatf("sweep-done event and %0d records missing after the reset behind a read-back, %0d counted",
                             missing, counted));
    // the event is no record of the case, so its drop is added to the known ones
    modelled_drops++;
  endtask

  // The fabric resets must end before the search's step on a given block, so their holds and
  // waits, given at 140 MHz, span the same samples at every clk_core period.
  function automatic real core_paced(real ns_at_140);
    return ns_at_140 * core_period_ns / 7.142;
  endfunction

  task automatic run_reset_fabric();
    int start_sample;
    int search_block;
    load_case(case_name);
    set_watchdog(core_paced(fabric_hold_us * 1000.0 + FILL_NS + READ_VISIT_NS) + 1.0e5);
    power_up();
    ready_percent = 70;
    tolerant = 1'b1;

    // A one-bin sweep started after the case's commands, its block certain from where the start
    // is taken, with the spectrum loaded before the first sample. The start waits for block 1,
    // so that the resets below end before its step at either lane count.
    queue_spectrum_load(256);
    start_case();
    queue_command({8'h04, 24'h0}, SEARCH_START_AFTER);
    wait_commands_done(0);
    start_sample = sample_next;
    if (start_sample % 256 < 24 || start_sample % 256 > 216)
      fail_now($sformatf("SEARCH_START taken at sample %0d, too close to a block boundary", start_sample));
    search_block = start_sample / 256 + 1;
    repeat (200) @(posedge clk_fabric);
    wait_results_flowing(2);
    traffic_reset = 1'b1;
    domain_reset(1'b0, 7.5, core_paced(fabric_hold_us * 1000.0), 1'b0, 9, 1'b0);
    wait_results_flowing(1);
    domain_reset(1'b0, 16.5, 60.0, 1'b1, 9, 1'b0);
    wait_results_flowing(1);
    domain_reset(1'b0, 0.5, 60.0, 1'b0, 9, 1'b0);

    // symbol records fill the result FIFO, so the read-back waits for room when the reset comes
    stalling = 1'b1;
    #(core_paced(FILL_NS));
    queue_command({8'h08, 8'(UNUSED_CHANNEL), 16'h0}, -1);
    #(core_paced(READ_VISIT_NS));
    domain_reset(1'b0, 12.5, 60.0, 1'b0, 9, 1'b1);
    traffic_reset = 1'b0;
    reset_behind_readback(search_block);
    cut_case(AFTER_SAMPLES / 2);
    final_drop_count();
    account_drops("the fabric resets", 3 * UNCOUNTED_PER_RESET + UNCOUNTED_FULL);
  endtask

  // replies queued while the result FIFO is full wait for room and hold the command stream
  function automatic void queue_reply(logic [31:0] command, logic [31:0] reply, bit keep);
    queue_command(command, -1);
    reply_order.push_back(reply);
    reply_keep.push_back(keep);
  endfunction

  task automatic run_backpressure();
    longint accepted_before;
    longint accepted_settled;
    int ready_high;
    int symbols_before;
    int read_channel;
    logic [31:0] status;
    load_case(case_name);
    read_channel = started_channel(READ_START);
    if (read_channel < 0) fail_now($sformatf("case %s has no CHANNEL_START number %0d", case_name, READ_START));
    set_watchdog(stall_us * 1000.0 + REPLY_FILL_NS + READ_SETTLE_NS + FULL_HOLD_NS);
    power_up();
    ready_percent = 70;
    gap_percent = 20;
    tolerant = 1'b1;
    start_case();
    wait_commands_done(200);
    wait_results_flowing(4);

    // first stall, drops only
    stalling = 1'b1;
    #(stall_us * 1000.0);
    stalling = 1'b0;
    stall_over = 1'b1;
    check_status_drops();

    // a two-bin search runs through the second stall and ends well after it
    queue_command({8'h01, 8'h05, 16'd1}, -1);
    queue_command(32'h0047_0001, -1);
    queue_spectrum_load(256);
    queue_command({8'h04, 24'h0}, -1);
    expect_single({4'h7, 4'h0, 4'h1, 4'h0, 16'(STEP_CYCLES)});
    wait_commands_done(20);

    // second stall, replies waiting for room
    stalling = 1'b1;
    #(REPLY_FILL_NS);
    accepted_before = commands_accepted;
    queue_reply({8'h03, 8'h00, 16'(BUSY_LOAD_WORDS)}, {4'h7, 4'h0, 4'h2, 4'h0, 16'h0}, 1'b0);
    for (int i = 0; i < 2 * BUSY_LOAD_WORDS; i++) queue_command(next_command(), -1);
    expect_single({4'h7, 4'h0, 4'h2, 4'h0, 16'h0});
    queue_reply({8'h02, 8'h18, 16'd1}, 32'h5100_0018, 1'b1);
    queue_reply({8'h02, 8'h10, 16'd8}, 32'h5800_0010, 1'b0);
    expect_register_read(8'h10, 8);
    queue_reply({8'h08, 8'(read_channel), 16'h0}, {8'h62, 2'b00, 6'(read_channel), 16'h0}, 1'b1);
    queue_reply(BAD_COMMAND, {4'h7, 4'h0, 4'h3, 4'h0, 16'h0}, 1'b0);
    expect_single({4'h7, 4'h0, 4'h3, 4'h0, 16'h0});
    queue_unused_write();
    queue_reply({8'h02, 8'h00, 16'd9}, 32'h5900_0000, 1'b0);
    expect_register_read(8'h00, 9);

    // A one-word event may still fit, but the read after it cannot, so it waits at the decoder
    // while the command FIFO fills and cmd_ready stays low.
    #(READ_SETTLE_NS);
    accepted_settled = commands_accepted;
    ready_high = 0;
    repeat (int'(FULL_HOLD_NS / fabric_period_ns)) begin
      @(negedge clk_fabric);
      if (cmd_ready !== 1'b0) ready_high++;
    end
    $display("result FIFO full: %0d command words taken, %0d in the next %0.0f us, cmd_ready high at %0d edges",
             accepted_settled - accepted_before, commands_accepted - accepted_settled,
             FULL_HOLD_NS / 1000.0, ready_high);
    if (ready_high > 0 || commands_accepted != accepted_settled)
      report_error($sformatf("command stream not held by a waiting reply: %0d of %0d words taken, %s",
                             commands_accepted - accepted_before,
                             commands_accepted - accepted_before + command_words.size(),
                             $sformatf("cmd_ready high at %0d edges", ready_high)));
    if (command_words.size() == 0)
      report_error("every command word was taken while the result FIFO was full");
    stalling = 1'b0;

    wait_bench_records(40000, "the result FIFO was full");
    if (reply_order.size() > 0)
      fail_now($sformatf("%0d replies never arrived, the next with header %08h", reply_order.size(),
                         reply_order[0]));

    // STATUS and the channel read-back, whose contents the bench knows only in part
    status = kept_words[1];
    $display("spectrum-busy event %08h, STATUS %08h, bad-command event %08h", replies_seen[0], status,
             replies_seen[4]);
    if (status[0] !== 1'b1 || status[1] !== 1'b1 || status[13:8] > 6'd1)
      report_error($sformatf("STATUS %08h while the two-bin search runs", status));
    if (status[31:16] > replies_seen[4][15:0])
      report_error($sformatf("STATUS drop count %0d, the next event carried %0d", status[31:16],
                             replies_seen[4][15:0]));
    $display("channel %0d read back: %08h %08h %08h", read_channel, kept_words[2], kept_words[3],
             kept_words[4]);
    if (kept_words[3][31] !== 1'b1)
      report_error($sformatf("channel %0d read back %08h, not enabled", read_channel, kept_words[3]));

    // symbols made after the replies have left
    symbols_before = symbols_after_stall;
    cut_case();
    final_drop_count();
    account_drops("the two stalls", 0);
    if (symbols_after_stall == symbols_before) report_error("no symbol record after the second stall");
    $display("%0d symbol records after the second stall's replies", symbols_after_stall - symbols_before);
  endtask

  // Commands that hold the stream. A channel read with no samples arriving is answered after
  // the lane's visit in batch 1, which writes the words that batch 2 fetches. A start that waits
  // for its lane's host entry takes its batch from the sample count when the entry is written,
  // in the lane's pass over the pending entry's batch.
  localparam real HELD_READ_NS = 40000.0;
  localparam int HELD_REGISTER_READS = 12;
  localparam logic [31:0] LONG_TRACK = 32'h0004_003f;
  localparam int WAIT_START_SAMPLE = 100;
  localparam int READ_SPACING_BATCHES = 4;

  // an enabled channel before its first dump, with no loop update applied yet
  function automatic void expect_channel_read(int channel, int batch, int start_batch, logic [23:0] freq,
                                              logic [7:0] delay);
    stage[0] = {4'h6, 4'd2, 2'b00, 6'(channel), 16'h0};
    stage[1] = {1'b1, 7'd0, freq};
    stage[2] = {2'b01, 6'(batch - start_batch), 8'(16 * batch - int'(delay)), 16'h0};
    add_expected(3, 1'b1);
  endfunction

  task automatic run_host_wait();
    int read_channel;
    int read_record;
    int received_before;
    longint accepted_settled;
    int ready_high;
    int earliest;
    int arrival;
    int cycles;
    int index;
    int first_batch;
    int release_batch;
    int read_batch;
    int started [4];
    int start_batch [4];
    logic [23:0] freq [4];
    logic [7:0] delay [4];

    // the case gives its samples alone
    load_case(case_name);
    clear_expectations();
    expect_words = 0;
    expect_records = 0;
    expect_pending = 0;
    agc_total = 0;
    set_watchdog(HELD_READ_NS);
    power_up();
    received_before = received_records;

    // a read of the last lane's last channel, then more words than the command FIFO takes
    read_channel = 16 * case_lanes - 1;
    queue_command({8'h08, 8'(read_channel), 16'h0}, -1);
    stage[0] = {4'h6, 4'd2, 2'b00, 6'(read_channel), 16'h0};
    stage[1] = 32'h0;
    stage[2] = 32'h0;
    add_expected(3, 1'b1);
    read_record = expect_records - 1;
    queue_command({8'h01, 8'h08, 16'd1}, -1);
    queue_command(LONG_TRACK, -1);
    for (int i = 0; i < HELD_REGISTER_READS; i++) begin
      queue_command({8'h02, 8'h00, 16'd1}, -1);
      expect_register_read(0, 1);
    end

    repeat (100) @(posedge clk_fabric);
    accepted_settled = commands_accepted;
    ready_high = 0;
    repeat (int'(HELD_READ_NS / fabric_period_ns)) begin
      @(negedge clk_fabric);
      if (cmd_ready !== 1'b0) ready_high++;
    end
    $display("channel %0d read with no samples: %0d words left to send, %0d taken and cmd_ready high at %0d edges in the next %0.0f us",
             read_channel, command_words.size(), commands_accepted - accepted_settled, ready_high,
             HELD_READ_NS / 1000.0);
    if (ready_high > 0 || commands_accepted != accepted_settled || command_words.size() == 0)
      report_error($sformatf("command stream not held by channel read %0d with no samples", read_channel));
    if (received_records != received_before)
      report_error($sformatf("%0d records arrived with no samples", received_records - received_before));

    // samples release it in the lane's pass over batch 1
    earliest = 2 * 16 + LANE_OFFSET * (case_lanes - 1);
    start_samples();
    while (record_state[read_record] != MATCHED && sample_next < earliest + 64) @(posedge clk_fabric);
    arrival = sample_next;
    $display("channel %0d read back after sample %0d, its lane's pass over batch 1 starts at %0d", read_channel,
             arrival, earliest);
    if (record_state[read_record] != MATCHED || arrival < earliest || arrival > earliest + LANE_OFFSET)
      report_error($sformatf("channel %0d read back after sample %0d, expected %0d to %0d", read_channel, arrival,
                             earliest, earliest + LANE_OFFSET));
    wait_bench_records(4000, "the held channel read");

    // Two starts a lane, back to back. Each second start waits for its lane's entry, and the
    // next lane's first start is written right after that one, in the same batch.
    first_batch = WAIT_START_SAMPLE / 16 + 2;
    for (int lane = 0; lane < case_lanes; lane++) begin
      for (int k = 0; k < 2; k++) begin
        index = 2 * lane + k;
        started[index] = 16 * lane + (k == 0 ? 5 : 3);
        start_batch[index] = first_batch + 3 * (lane + k);
        freq[index] = 24'h01_2345 + 24'(index) * 24'h00_1111;
        delay[index] = 8'(37 * index + 11);
        queue_command({8'h06, 8'(started[index]), 16'd2}, WAIT_START_SAMPLE);
        queue_command({8'h00, freq[index]}, WAIT_START_SAMPLE);
        queue_command({24'h0, delay[index]}, WAIT_START_SAMPLE);
      end
    end

    // a read behind them is answered once the last lane applies its first entry
    status_requests++;
    queue_command({8'h02, 8'h18, 16'd1}, WAIT_START_SAMPLE);
    release_batch = first_batch + 3 * (case_lanes - 1);
    earliest = 16 * (release_batch + 1) + LANE_OFFSET * (case_lanes - 1);
    cycles = 0;
    while (status_captures != status_requests) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 20000) fail_now("no STATUS read-back behind the waiting starts");
    end
    arrival = sample_next;
    $display("STATUS behind %0d starts answered after sample %0d, the last waiting entry written from %0d",
             2 * case_lanes, arrival, earliest);
    if (arrival < earliest || arrival > earliest + LANE_OFFSET)
      report_error($sformatf("STATUS behind the waiting starts answered after sample %0d, expected %0d to %0d",
                             arrival, earliest, earliest + LANE_OFFSET));

    // each channel read back with the batch count since its start
    read_batch = release_batch + 4;
    for (int i = 0; i < 2 * case_lanes; i++) begin
      queue_command({8'h08, 8'(started[i]), 16'h0}, 16 * (read_batch - 2) + 4);
      expect_channel_read(started[i], read_batch, start_batch[i], freq[i], delay[i]);
      $display("channel %0d read at batch %0d, started at batch %0d", started[i], read_batch, start_batch[i]);
      read_batch += READ_SPACING_BATCHES;
    end
    wait_bench_records(40000, "the channel reads");
  endtask

  // Accept edges of a burst offered at every edge from an idle stream, from the periods and
  // the phase of clk_core after edge 1, which writes the first word. The port takes a word
  // while the eight-word FIFO keeps room for two more, by a registered free count that learns
  // of the decoder's pops through two synchronizer flops. The decoder pops a word at the third
  // clk_core edge after the first one that follows its write, and record_words + 4 cycles
  // after the word before at the earliest (2 for data words). A 16-word record needs the whole
  // result FIFO, so its grant waits for the record before to leave it, until the third
  // clk_core edge after the first one that follows the edge that takes out its last word.
  // That is 18 clk_fabric edges after the first one that follows the record's first write,
  // which comes three cycles after its grant.
  longint burst_expected [$];

  function automatic real core_edge_after(real when_ns, real core_first);
    return core_first + ($floor((when_ns - core_first) / core_period_ns) + 1.0) * core_period_ns;
  endfunction

  function automatic void expect_burst_edges(int headers, int record_words, real phase_ns);
    real pop_time [$];
    real grant_time;
    real room_time;
    real first_edge;
    real spacing;
    real core_first;
    real edge_time;
    real available;
    int accepted;
    int written;
    int popped;
    bit ready;
    bit push;
    int free_count;
    int sync_first;
    int sync_second;
    bit next_ready;
    burst_expected.delete();
    spacing = real'(record_words == 0 ? 2 : record_words + 4) * core_period_ns;
    core_first = fabric_period_ns + phase_ns;
    accepted = 0;
    written = 0;
    ready = 1'b1;
    push = 1'b0;
    free_count = 8;
    sync_first = 0;
    sync_second = 0;
    for (int edge_index = 0; accepted < headers && edge_index < 100000; edge_index++) begin
      edge_time = real'(edge_index) * fabric_period_ns;
      popped = 0;
      foreach (pop_time[j]) if (pop_time[j] < edge_time) popped++;
      if (ready) begin
        burst_expected.push_back(edge_index);
        accepted++;
      end
      next_ready = free_count >= 2 + int'(push);
      if (push) begin
        available = core_edge_after(edge_time, core_first) + 3.0 * core_period_ns;
        if (written == 0) begin
          pop_time.push_back(available);
        end else if (record_words < 16) begin
          pop_time.push_back(pop_time[written - 1] + spacing > available ? pop_time[written - 1] + spacing : available);
        end else begin
          first_edge = $floor((grant_time + 3.0 * core_period_ns) / fabric_period_ns) + 1.0;
          room_time = core_edge_after((first_edge + 18.0) * fabric_period_ns, core_first) + 3.0 * core_period_ns;
          pop_time.push_back(grant_time + 18.0 * core_period_ns > available ? grant_time + 18.0 * core_period_ns : available);
          if (room_time > pop_time[written] + 2.0 * core_period_ns) begin
            grant_time = room_time;
          end else begin
            grant_time = pop_time[written] + 2.0 * core_period_ns;
          end
        end
        if (written == 0) grant_time = pop_time[0] + 2.0 * core_period_ns;
        written++;
      end
      free_count = 8 - written + sync_second;
      sync_second = sync_first;
      sync_first = popped;
      push = ready;
      ready = next_ready;
    end
  endfunction

  // A burst offered back to back from an idle stream with res_ready at 1. Every word must be
  // taken at the edge that the periods give. The interface specification's figures for 140 MHz
  // and 50 MHz hold there too: the first full_rate words at consecutive edges, and after that,
  // as each answered header takes the decoder record_words + 4 clk_core cycles, word i within
  // a window around (i - 3.5) times that many clk_fabric periods, and 15-register reads in
  // pairs LONG_READ_PAIR_EDGES apart.
  task automatic command_burst(string what, int headers, int record_words, int rate_140);
    real rate;
    real expected;
    real phase_ns;
    bit specified;
    int full_rate;
    int late_words;
    int missed_words;
    int first_missed;
    wait_commands_done(50);
    accept_edges.delete();
    burst_core_time = -1.0;
    burst_watch = 1'b1;
    for (int i = 0; i < headers; i++) begin
      case (record_words)
        0: queue_command(i == 0 ? UNUSED_WRITE : next_command(), -1);
        1: begin
          queue_command(BAD_COMMAND, -1);
          expect_single({4'h7, 4'h0, 4'h3, 4'h0, 16'h0});
        end
        default: begin
          queue_command({8'h02, 8'(record_words == 2 ? 1 : 0), 16'(record_words - 1)}, -1);
          expect_register_read(record_words == 2 ? 1 : 0, record_words - 1);
        end
      endcase
    end
    wait_commands_done(0);
    burst_watch = 1'b0;
    wait_bench_records(40000, what);

    if (burst_core_time < 0.0) fail_now($sformatf("%s: no clk_core edge after the first word", what));
    phase_ns = burst_core_time - burst_start_time - fabric_period_ns;
    expect_burst_edges(headers, record_words, phase_ns);
    full_rate = headers;
    for (int i = 1; i < headers; i++)
      if (full_rate == headers && burst_expected[i] != i) full_rate = i;
    specified = core_period_ns == 7.142 && fabric_period_ns == 20.0;
    if (specified && full_rate != rate_140)
      report_error($sformatf("%s: cmd_ready first low at word %0d by the periods, specified %0d", what,
                             full_rate, rate_140));
    rate = real'(record_words + 4) * core_period_ns / fabric_period_ns;
    late_words = 0;
    missed_words = 0;
    first_missed = -1;
    for (int i = 1; i < headers; i++) begin
      accept_edges[i] -= accept_edges[0];
      if (accept_edges[i] != burst_expected[i]) begin
        if (first_missed < 0) first_missed = i;
        missed_words++;
      end
      expected = (real'(i) - BURST_RATE_OFFSET) * rate;
      if (i < full_rate) begin
        if (accept_edges[i] != i) late_words++;
      end else if (i == full_rate && accept_edges[i] == i) begin
        report_error($sformatf("%s: cmd_ready still high at word %0d", what, i));
      end else if (specified && record_words == 16 && i > full_rate) begin
        // taken in pairs, one pair every LONG_READ_PAIR_EDGES
        if ((i - full_rate) % 2 == 1 && accept_edges[i] != accept_edges[i - 1] + 1 ||
            (i - full_rate) % 2 == 0 && accept_edges[i] != accept_edges[i - 2] + LONG_READ_PAIR_EDGES)
          late_words++;
      end else if (specified && record_words > 0 && record_words < 16 &&
                   (real'(accept_edges[i]) < expected - BURST_EARLY || real'(accept_edges[i]) > expected + BURST_LATE)) begin
        late_words++;
      end
    end
    accept_edges[0] = 0;
    if (full_rate < headers)
      $display("%s: %0d words in %0d clk_fabric cycles, cmd_ready first low at word %0d (clk_core edge %0.3f ns after the first write)",
               what, headers, accept_edges[headers - 1] + 1, full_rate, phase_ns);
    else
      $display("%s: %0d words in %0d clk_fabric cycles", what, headers, accept_edges[headers - 1] + 1);
    if (missed_words > 0)
      report_error($sformatf("%s: %0d words taken at other edges than the periods give, the first word %0d at edge %0d, expected %0d",
                             what, missed_words, first_missed, accept_edges[first_missed],
                             burst_expected[first_missed]));
    if (late_words > 0)
      report_error($sformatf("%s: %0d words outside the specified accept window, the last at edge %0d", what,
                             late_words, accept_edges[headers - 1]));
  endtask

  task automatic command_bursts();
    command_burst("data words", DATA_BURST_WORDS, 0, DATA_BURST_WORDS);
    command_burst("one-register reads", BURST_HEADERS, 2, 10);
    command_burst("rejected headers", BURST_HEADERS, 1, 11);
    command_burst("fifteen-register reads", 14, 16, 9);
  endtask

  // settings
  task automatic setup();
    string case_names;
    clear_expectations();
    shadow_resets++;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // cases of each run, in order, with a restart before every case after the first
    if ($value$plusargs("case=%s", case_name)) begin
      case_list.push_back(case_name);
    end else begin
      case (test_name)
        "reset_core", "reset_fabric", "backpressure": case_list.push_back("traffic");
        "host_wait": case_list.push_back("tracking");
        "one_emitter": begin
          case_list.push_back("one_emitter");
          case_list.push_back("bpsk_sides");
        end
        default: case_list.push_back(test_name);
      endcase
    end
    case_name = case_list[0];

    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall_us=%f", stall_us)) stall_us = 80.0;
    if (!$value$plusargs("fabric_hold_us=%f", fabric_hold_us)) fabric_hold_us = 40.0;
    noise_state = 32'h9e37_79b9 ^ seed;
    command_state = 32'h7f4a_7c15 ^ (seed << 8);
    ready_state = 32'h94d0_49bb ^ (seed << 16);
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period_ns)) fabric_period_ns = 20.0;
    if (!$value$plusargs("fabric_offset_ns=%f", fabric_offset_ns)) fabric_offset_ns = FABRIC_OFFSET_NS;
    watchdog_ns = 1.0e9;
    case_names = case_list[0];
    for (int i = 1; i < case_list.size(); i++) case_names = {case_names, ", ", case_list[i]};
    $display("run %s on case %s, clk_core %0.3f ns, clk_fabric %0.3f ns from %0.5f ns, seed %0d", test_name,
             case_names, core_period_ns, fabric_period_ns, fabric_offset_ns, seed);
    clocks_on = 1'b1;
  endtask

  task automatic report_case();
    if (channel_check) check_channels();
    if (step_figure && test_name == case_name) begin
      if (sweeps_seen == 0) report_error("no sweep-done event");
      $display("FIGURE doppler_step_cycles %0d", longest_step);
      if (longest_step > STEP_LIMIT)
        report_error($sformatf("Doppler step of %0d cycles is over %0d", longest_step, STEP_LIMIT));
      if (longest_step != STEP_CYCLES)
        report_error($sformatf("Doppler step of %0d cycles, specified %0d", longest_step, STEP_CYCLES));
    end
    $display("case %s: %0d records received, %0d skipped, %0d reported dropped, %0d gain checks", case_name,
             received_records, skipped_records, reported_drops, gain_checks);
  endtask

  initial begin
    setup();
    for (int i = 0; i < case_list.size() && error_count == 0; i++) begin
      if (i > 0) restart();
      case_name = case_list[i];
      $display("case %s (%0d of %0d) starts at %0.1f ns", case_name, i + 1, case_list.size(), $realtime);
      case (test_name)
        "reset_core": run_reset_core();
        "reset_fabric": run_reset_fabric();
        "backpressure": run_backpressure();
        "host_wait": run_host_wait();
        default: run_case();
      endcase
      report_case();
    end

    $display("FIGURE cycles %0d", core_cycle);
    end_run();
  end

endmodule
