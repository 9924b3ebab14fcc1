`timescale 1ns/1ps

module symbol_room_tb;

  localparam int FIFO_WORDS = 16;
  // the port drains about one word a clk_fabric period
  localparam int DRAIN_CYCLES = 3;

  logic clk;
  logic rst_n;

  logic        symbol_valid;
  logic [5:0]  symbol_channel;
  logic        stamp_valid;
  logic        stamp_late;
  logic [5:0]  stamp_channel;
  logic        stamp_taken;
  logic        handoff_valid;
  logic        sweep_valid;

  logic [4:0]  fifo_free;
  logic        fifo_push;
  logic [31:0] fifo_word;
  logic [15:0] drop_count;
  logic        dec_grant;

  // result_mux alone, as riser_prx32_eco1 and riser_prx32_eco2 wire it: records of both
  // lanes' channels (0 to 31), and a result fifo of 16 words that the bench drains
  result_mux u_results (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .link_up(1'b1),
    .rec_symbol_valid(symbol_valid),
    .rec_symbol_channel(symbol_channel),
    .rec_symbol_count(9'h0a5),
    .rec_symbol_pi(16'h1234),
    .rec_symbol_pq(16'h5678),
    .rec_stamp_valid(stamp_valid),
    .rec_stamp_channel(stamp_channel),
    .rec_stamp_count(48'h0000_0001_2340),
    .rec_stamp_freq(24'h00abcd),
    .rec_stamp_late(stamp_late),
    .rec_stamp_lateness(8'd8),
    .stamp_taken(stamp_taken),
    .stamp_lost(6'd0),
    .stamp_lost_dump(2'd0),
    .rec_handoff_valid(handoff_valid),
    .rec_handoff_channel(6'd9),
    .rec_handoff_bin(6'd3),
    .rec_handoff_code(8'd77),
    .rec_handoff_power(24'h001000),
    .evt_sweep_valid(sweep_valid),
    .evt_sweep_stopped(1'b0),
    .evt_sweep_cycles(16'd300),
    .dec_req(1'b0),
    .dec_len(5'd0),
    .dec_grant(dec_grant),
    .dec_word_valid(1'b0),
    .dec_word(32'd0),
    .dec_word_event(1'b0),
    .fifo_free(fifo_free),
    .fifo_push(fifo_push),
    .fifo_word(fifo_word),
    .drop_count(drop_count)
  );

  // run settings
  real core_period_ns;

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

  initial begin
    clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // result fifo as the core sees it: a word written takes room at once, and while
  // drain is 1 a word leaves every DRAIN_CYCLES cycles
  bit drain = 1'b0;
  int fifo_words = 0;
  int drain_phase = 0;
  logic [31:0] result_words [$];

  always @(posedge clk) begin
    int words;
    words = fifo_words;
    if (fifo_push) begin
      result_words.push_back(fifo_word);
      words++;
    end
    check(words <= FIFO_WORDS, "a word written to a full result fifo");
    drain_phase = (drain_phase + 1) % DRAIN_CYCLES;
    if (drain && drain_phase == 0 && words > 0) words--;
    fifo_words = words;
    fifo_free <= 5'(FIFO_WORDS - words);
  end

  function automatic string outcome(bit taken);
    string text = taken ? "taken" : "refused";
    return text;
  endfunction

  // records as they reach the fifo, by header: type in bits 31:28, channel in 21:16
  function automatic string record_list();
    string text = "";
    int position = 0;
    while (position < result_words.size()) begin
      logic [31:0] header = result_words[position];
      case (header[31:28])
        4'h1: begin text = {text, $sformatf(" symbol%0d", header[21:16])}; position += 2; end
        4'h2: begin text = {text, $sformatf(" %sstamp%0d", header[23] ? "late_" : "", header[21:16])}; position += 3; end
        4'h3: begin text = {text, " handoff"}; position += 2; end
        4'h7: begin text = {text, " sweep"}; position += 1; end
        default: begin text = {text, $sformatf(" %h", header)}; position += 1; end
      endcase
    end
    return text;
  endfunction

  // empties the fifo and the log, and leaves the drain at drain_hold
  bit drain_hold = 1'b0;

  task automatic drain_all();
    drain = 1'b1;
    repeat (3 * FIFO_WORDS * DRAIN_CYCLES) @(negedge clk);
    drain = drain_hold;
    result_words.delete();
  endtask

  // fillers, one record a cycle apart, to leave the room a case needs
  task automatic fill(int symbols, int sweeps);
    for (int i = 0; i < symbols; i++) begin
      @(negedge clk);
      symbol_valid = 1'b1;
      symbol_channel = 6'(1 + i);
      @(negedge clk);
      symbol_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    for (int i = 0; i < sweeps; i++) begin
      @(negedge clk);
      sweep_valid = 1'b1;
      @(negedge clk);
      sweep_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  // a locked dump: the stamp (late or not) with any hand-off record and sweep-done
  // event of its cycle, then the dump's symbol one cycle behind it
  task automatic dump(int channel, bit late, bit handoff, bit sweep, output bit taken);
    @(negedge clk);
    stamp_valid = 1'b1;
    stamp_late = late;
    stamp_channel = 6'(channel);
    handoff_valid = handoff;
    sweep_valid = sweep;
    @(posedge clk);
    taken = stamp_taken;
    @(negedge clk);
    stamp_valid = 1'b0;
    stamp_late = 1'b0;
    handoff_valid = 1'b0;
    sweep_valid = 1'b0;
    symbol_valid = 1'b1;
    symbol_channel = 6'(channel);
    @(negedge clk);
    symbol_valid = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // ECO2-2: a late stamp with a hand-off record or a sweep-done event in its cycle.
  // Where the room before the cycle is short of the stamp, its symbol and the other
  // record, the stamp is refused and stays owed, and the other record and the symbol
  // are taken as riser_prx32 takes them. With one word more, all three are taken. The
  // owed stamp is taken at its next dump once the fifo has drained.
  task automatic same_cycle(string name, int symbols, int sweeps, bit handoff, bit sweep, bit admit);
    bit taken;
    int count;
    string expected;
    int room = FIFO_WORDS - 2 * symbols - sweeps;

    drain_all();
    count = int'(drop_count);
    fill(symbols, sweeps);
    repeat (4) @(negedge clk);
    result_words.delete();
    dump(20, 1'b1, handoff, sweep, taken);
    expected = {admit ? " late_stamp20" : "", handoff ? " handoff" : "", sweep ? " sweep" : "", " symbol20"};
    check(taken == admit, $sformatf("late stamp with a %s at %0d free words %s", name, room, outcome(taken)));
    check(record_list() == expected, $sformatf("records with a %s at %0d free words:%s, expected%s", name, room,
                                               record_list(), expected));
    check(int'(drop_count) == count, $sformatf("%0d records dropped with a %s at %0d free words", int'(drop_count) - count,
                                               name, room));
    $display("ROOM: late stamp with a %s at %0d free words, stamp %s, records%s, dropped %0d", name, room,
             outcome(taken), record_list(), int'(drop_count) - count);
    if (!admit) begin
      drain_all();
      dump(20, 1'b1, 1'b0, 1'b0, taken);
      check(taken && record_list() == " late_stamp20 symbol20",
            $sformatf("the owed stamp at its next dump %s, records%s", outcome(taken), record_list()));
    end
  endtask

  // ECO2-1: six late stamps in a row with the result fifo not drained (res_ready low),
  // each with its symbol. Three fit, three are refused and owed, and their symbols are
  // dropped and counted. Once the fifo drains, the owed stamps are taken at their next
  // dumps, six more late stamps are taken one after another, and a late stamp with a
  // hand-off record and a sweep-done event finds the whole fifo again.
  task automatic back_pressure();
    bit taken;
    int count;
    string pattern = "";
    string expected = "";
    string received;

    drain_all();
    count = int'(drop_count);
    drain = 1'b0;
    for (int i = 0; i < 6; i++) begin
      dump(24 + i, 1'b1, 1'b0, 1'b0, taken);
      pattern = {pattern, taken ? "1" : "0"};
    end
    received = record_list();
    for (int i = 0; i < 3; i++) expected = {expected, $sformatf(" late_stamp%0d symbol%0d", 24 + i, 24 + i)};
    check(pattern == "111000", $sformatf("six late stamps under back-pressure taken as %s, expected 111000", pattern));
    check(received == expected, $sformatf("records under back-pressure:%s, expected%s", received, expected));
    check(int'(drop_count) - count == 3, $sformatf("%0d records dropped under back-pressure, 3 symbols expected",
                                                   int'(drop_count) - count));
    $display("ROOM: six late stamps under back-pressure taken as %s, records%s, dropped %0d", pattern, received,
             int'(drop_count) - count);

    // released
    drain_hold = 1'b1;
    drain_all();
    pattern = "";
    for (int i = 3; i < 6; i++) begin
      dump(24 + i, 1'b1, 1'b0, 1'b0, taken);
      pattern = {pattern, taken ? "1" : "0"};
      repeat (20) @(negedge clk);
    end
    for (int i = 0; i < 6; i++) begin
      dump(10 + i, 1'b1, 1'b0, 1'b0, taken);
      pattern = {pattern, taken ? "1" : "0"};
      repeat (20) @(negedge clk);
    end
    check(pattern == "111111111", $sformatf("late stamps after back-pressure taken as %s, expected 111111111", pattern));
    drain_all();
    dump(31, 1'b1, 1'b1, 1'b1, taken);
    check(taken && record_list() == " late_stamp31 handoff sweep symbol31",
          $sformatf("a late stamp with a hand-off and a sweep-done in an empty fifo %s, records%s",
                    outcome(taken), record_list()));
    check(int'(drop_count) - count == 3, $sformatf("%0d records dropped in all, 3 expected", int'(drop_count) - count));
    $display("ROOM: after back-pressure late stamps taken as %s, then%s", pattern, record_list());
    drain_hold = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    $display("symbol room, clk_core %0.3f ns, result fifo drained a word every %0d cycles", core_period_ns, DRAIN_CYCLES);
    rst_n = 1'b0;
    symbol_valid = 1'b0;
    symbol_channel = 6'd0;
    stamp_valid = 1'b0;
    stamp_late = 1'b0;
    stamp_channel = 6'd0;
    handoff_valid = 1'b0;
    sweep_valid = 1'b0;
    fifo_free = 5'(FIFO_WORDS);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    item = "ECO2-2 hand-off";
    same_cycle("hand-off", 5, 0, 1'b1, 1'b0, 1'b0);
    same_cycle("hand-off", 4, 1, 1'b1, 1'b0, 1'b1);

    item = "ECO2-2 sweep-done";
    same_cycle("sweep-done", 5, 1, 1'b0, 1'b1, 1'b0);
    same_cycle("sweep-done", 5, 0, 1'b0, 1'b1, 1'b1);

    item = "ECO2-1";
    back_pressure();

    if (error_count > 0) $display("ROOM FAIL %s (%0d errors)", first_error, error_count);
    else $display("ROOM PASS");
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("ROOM FAIL watchdog");
    $finish;
  end

endmodule
