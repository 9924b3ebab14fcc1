module result_mux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_up,

  input  logic        rec_symbol_valid,
  input  logic [5:0]  rec_symbol_channel,
  input  logic [8:0]  rec_symbol_count,
  input  logic [15:0] rec_symbol_pi,
  input  logic [15:0] rec_symbol_pq,
  input  logic        rec_stamp_valid,
  input  logic [5:0]  rec_stamp_channel,
  input  logic [47:0] rec_stamp_count,
  input  logic [23:0] rec_stamp_freq,

  input  logic        rec_handoff_valid,
  input  logic [5:0]  rec_handoff_channel,
  input  logic [5:0]  rec_handoff_bin,
  input  logic [7:0]  rec_handoff_code,
  input  logic [23:0] rec_handoff_power,
  input  logic        evt_sweep_valid,
  input  logic        evt_sweep_stopped,
  input  logic [15:0] evt_sweep_cycles,

  input  logic        dec_req,
  input  logic [4:0]  dec_len,
  output logic        dec_grant,
  input  logic        dec_word_valid,
  input  logic [31:0] dec_word,
  input  logic        dec_word_event,

  input  logic [4:0]  fifo_free,
  output logic        fifo_push,
  output logic [31:0] fifo_word,

  output logic [15:0] drop_count
);

  // holding slots, in the order records of one cycle are taken
  // symbols come from back-to-back dumps five cycles apart, so they get a
  // second slot to ride out a read-back record being written ahead of them
  localparam int STAMP = 0;
  localparam int SYMBOL = 1;
  localparam int SYMBOL_SPARE = 2;
  localparam int HANDOFF = 3;
  localparam int SWEEP = 4;
  localparam int SLOTS = 5;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam logic [2:0] SOURCE_DECODER = 3'd5;

  logic [SLOTS-1:0] arrive;
  logic [SLOTS-1:0] accept;
  logic [SLOTS-1:0] occupied_q;
  logic [SLOTS-1:0] freeing;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:0][1:0] slot_length;
  logic [SLOTS:0][4:0]   room;
  logic [4:0]       pending_q;
  logic [4:0]       accepted_words;
  logic [3:0]       dropped;
  logic [3:0]       dropped_q;
  logic [5:0]  spare_channel_q;
  logic [8:0]  spare_count_q;
  logic [15:0] spare_pi_q;
  logic [15:0] spare_pq_q;
  logic [15:0]      drop_count_q;
  logic [16:0]      drop_sum;
  logic [PAIRS-1:0] order_q;
  logic             symbol_spare;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic             busy_q;
  logic             writer_clk;
  logic [2:0]       source_q;
  logic [4:0]       index_q;
  logic [4:0]       length_q;
  logic             start;
  logic [2:0]       head_id;
  logic [2:0]       source;
  logic [4:0]       index;
  logic [4:0]       length;
  logic             last;
  logic             grant;
  logic             event_push;

  // held records
  logic [5:0]  stamp_channel_q;
  logic [47:0] stamp_count_q;
  logic [23:0] stamp_freq_q;
  logic [5:0]  symbol_channel_q;
  logic [8:0]  symbol_count_q;
  logic [15:0] symbol_pi_q;
  logic [15:0] symbol_pq_q;
  logic [5:0]  handoff_channel_q;
  logic [5:0]  handoff_bin_q;
  logic [7:0]  handoff_code_q;
  logic [23:0] handoff_power_q;
  logic        sweep_stopped_q;
  logic [15:0] sweep_cycles_q;

  function automatic int pair(int x, int y);
    return x * SLOTS - x * (x + 1) / 2 + y - x - 1;
  endfunction

  assign symbol_spare = !slot_free[SYMBOL];
  assign arrive = {evt_sweep_valid, rec_handoff_valid, rec_symbol_valid && symbol_spare, rec_symbol_valid && !symbol_spare, rec_stamp_valid};
  assign slot_length[STAMP] = 2'd3;
  assign slot_length[SYMBOL] = 2'd2;
  assign slot_length[SYMBOL_SPARE] = 2'd2;
  assign slot_length[HANDOFF] = 2'd2;
  assign slot_length[SWEEP] = 2'd1;

  // oldest held record
  always_comb begin
    head = '0;
    head_id = 3'd0;
    for (int x = 0; x < SLOTS; x++) begin
      head[x] = occupied_q[x];
      for (int y = 0; y < SLOTS; y++) begin
        if (y != x && occupied_q[y] && !older[x][y]) begin
          head[x] = 1'b0;
        end
      end
    end
    for (int x = SLOTS - 1; x >= 0; x--) begin
      if (head[x]) begin
        head_id = 3'(x);
      end
    end
  end

  // current word
  assign start = !busy_q && occupied_q != '0;
  assign source = busy_q ? source_q : head_id;
  assign index = busy_q ? index_q : 5'd0;
  assign length = busy_q ? length_q : {3'd0, slot_length[head_id]};
  assign fifo_push = link_up && (start || busy_q && (source_q != SOURCE_DECODER || dec_word_valid));
  assign last = fifo_push && index == length - 5'd1;

  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      freeing[x] = last && source == 3'(x);
    end
  end

  // admission: a record is taken whole or dropped
  // room counts words already promised to held records, so a record taken here
  // always fits when its turn to be written comes
  assign slot_free = ~occupied_q | freeing;

  assign room[0] = fifo_free - pending_q;

  for (genvar x = 0; x < SLOTS; x++) begin : g_admit
    assign accept[x] = link_up && arrive[x] && slot_free[x] && room[x] >= {3'd0, slot_length[x]};
    assign room[x + 1] = accept[x] ? room[x] - {3'd0, slot_length[x]} : room[x];
  end

  assign accepted_words = fifo_free - pending_q - room[SLOTS];

  // decoder records wait until nothing else is held or arriving
  assign grant = link_up && dec_req && !busy_q && !dec_grant && occupied_q == '0 && arrive == '0 && fifo_free >= dec_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_q <= '0;
      pending_q <= 5'd0;
      busy_q <= 1'b0;
      dec_grant <= 1'b0;
    end else if (!link_up) begin
      occupied_q <= '0;
      pending_q <= 5'd0;
      busy_q <= 1'b0;
      dec_grant <= 1'b0;
    end else begin
      occupied_q <= (occupied_q & ~freeing) | accept;
      pending_q <= pending_q + accepted_words + (grant ? dec_len : 5'd0) - 5'(fifo_push);
      dec_grant <= grant;
      if (grant) begin
        busy_q <= 1'b1;
      end else if (fifo_push) begin
        busy_q <= !last;
      end
    end
  end

  // writer position
  clock_gate u_cg_writer (
    .clk(clk),
    .enable(grant || fifo_push || !rst_n),
    .scan_en(scan_en),
    .gated_clk(writer_clk)
  );

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_q <= 3'd0;
      index_q <= 5'd0;
      length_q <= 5'd0;
    end else if (grant) begin
      source_q <= SOURCE_DECODER;
      index_q <= 5'd0;
      length_q <= dec_len;
    end else begin
      source_q <= source;
      index_q <= index + 5'd1;
      length_q <= length;
    end
  end

  // arrival order, one flop for each pair of slots (x < y: x holds the older record)
  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      for (int y = 0; y < SLOTS; y++) begin
        older[x][y] = 1'b0;
      end
    end
    for (int x = 0; x < SLOTS; x++) begin
      for (int y = x + 1; y < SLOTS; y++) begin
        older[x][y] = order_q[pair(x, y)];
        older[y][x] = !order_q[pair(x, y)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= '1;
    end else begin
      for (int x = 0; x < SLOTS; x++) begin
        for (int y = x + 1; y < SLOTS; y++) begin
          if (accept[y] && !accept[x]) begin
            order_q[pair(x, y)] <= 1'b1;
          end else if (accept[x]) begin
            order_q[pair(x, y)] <= accept[y];
          end
        end
      end
    end
  end

  // drop count, cleared when an event carries it
  always_comb begin
    dropped = 4'd0;
    for (int x = 0; x < SLOTS; x++) begin
      if (arrive[x] && !accept[x]) begin
        dropped = dropped + 4'd1;
      end
      if (!link_up && occupied_q[x]) begin
        dropped = dropped + 4'd1;
      end
    end
  end

  // drops are added a cycle late to keep the admission chain off the counter
  assign event_push = fifo_push && source == SOURCE_DECODER && dec_word_event;
  assign drop_sum = (event_push ? 17'd0 : {1'b0, drop_count_q}) + {13'd0, dropped_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 4'd0;
      drop_count_q <= 16'd0;
    end else begin
      dropped_q <= dropped;
      drop_count_q <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
    end
  end

  assign drop_count = drop_count_q;

  // holding registers
  for (genvar x = 0; x < SLOTS; x++) begin : g_slot
    clock_gate u_cg_slot (
      .clk(clk),
      .enable(accept[x]),
      .scan_en(scan_en),
      .gated_clk(slot_clk[x])
    );
  end

  always_ff @(posedge slot_clk[STAMP]) begin
    stamp_channel_q <= rec_stamp_channel;
    stamp_count_q <= rec_stamp_count;
    stamp_freq_q <= rec_stamp_freq;
  end

  always_ff @(posedge slot_clk[SYMBOL]) begin
    symbol_channel_q <= rec_symbol_channel;
    symbol_count_q <= rec_symbol_count;
    symbol_pi_q <= rec_symbol_pi;
    symbol_pq_q <= rec_symbol_pq;
  end

  always_ff @(posedge slot_clk[SYMBOL_SPARE]) begin
    spare_channel_q <= rec_symbol_channel;
    spare_count_q <= rec_symbol_count;
    spare_pi_q <= rec_symbol_pi;
    spare_pq_q <= rec_symbol_pq;
  end

  always_ff @(posedge slot_clk[HANDOFF]) begin
    handoff_channel_q <= rec_handoff_channel;
    handoff_bin_q <= rec_handoff_bin;
    handoff_code_q <= rec_handoff_code;
    handoff_power_q <= rec_handoff_power;
  end

  always_ff @(posedge slot_clk[SWEEP]) begin
    sweep_stopped_q <= evt_sweep_stopped;
    sweep_cycles_q <= evt_sweep_cycles;
  end

  // record words
  always_comb begin
    fifo_word = 32'd0;
    case (source)
      3'(STAMP): begin
        if (index == 5'd0) begin
          fifo_word = {4'h2, 4'd2, 2'd0, stamp_channel_q, stamp_count_q[47:32]};
        end else if (index == 5'd1) begin
          fifo_word = stamp_count_q[31:0];
        end else begin
          fifo_word = {8'd0, stamp_freq_q};
        end
      end
      3'(SYMBOL): begin
        if (index == 5'd0) begin
          fifo_word = {4'h1, 4'd1, 2'd0, symbol_channel_q, 7'd0, symbol_count_q};
        end else begin
          fifo_word = {symbol_pi_q, symbol_pq_q};
        end
      end
      3'(SYMBOL_SPARE): begin
        if (index == 5'd0) begin
          fifo_word = {4'h1, 4'd1, 2'd0, spare_channel_q, 7'd0, spare_count_q};
        end else begin
          fifo_word = {spare_pi_q, spare_pq_q};
        end
      end
      3'(HANDOFF): begin
        if (index == 5'd0) begin
          fifo_word = {4'h3, 4'd1, 2'd0, handoff_channel_q, 2'd0, handoff_bin_q, handoff_code_q};
        end else begin
          fifo_word = {8'd0, handoff_power_q};
        end
      end
      3'(SWEEP): begin
        fifo_word = {4'h7, 4'd0, 4'd1, 3'd0, sweep_stopped_q, sweep_cycles_q};
      end
      default: begin
        fifo_word = dec_word_event ? {dec_word[31:16], drop_count_q} : dec_word;
      end
    endcase
  end

endmodule
