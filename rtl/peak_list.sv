module peak_list #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        list_clear,
  input  logic        cand_valid,
  input  logic [5:0]  cand_bin,
  input  logic [7:0]  cand_code,
  input  logic [23:0] cand_power,
  input  logic        step_done,
  input  logic        list_expire,

  input  logic        cfg_auto_handoff,
  input  logic [23:0] cfg_doppler_start,
  input  logic [23:0] cfg_doppler_step,

  input  logic        host_start_valid,
  input  logic [5:0]  host_start_channel,
  input  logic [5:0]  host_start_bin,
  input  logic [7:0]  host_start_code,
  input  logic        host_stop_valid,
  input  logic [5:0]  host_stop_channel,

  output logic        handoff_valid,
  output logic [5:0]  handoff_channel,
  output logic [23:0] handoff_freq,
  output logic [7:0]  handoff_delay,
  input  logic        handoff_ready,

  output logic        rec_handoff_valid,
  output logic [5:0]  rec_handoff_channel,
  output logic [5:0]  rec_handoff_bin,
  output logic [7:0]  rec_handoff_code,
  output logic [23:0] rec_handoff_power
);

  localparam int ENTRIES = 8;
  localparam int CHANNELS = 16 * LANES;

  typedef enum logic [2:0] {
    IDLE,
    PICK,
    SCAN,
    DECIDE,
    OFFER,
    COMMIT
  } handoff_state_t;

  // candidate stage
  logic               cand_clk;
  logic               cand_valid_q;
  logic               clear_q;
  logic               step_done_q;
  logic               expire_q;
  logic [23:0]        cand_power_q;
  logic [5:0]         cand_bin_q;
  logic [7:0]         cand_code_q;
  logic [6:0]         cand_bin_below;
  logic [6:0]         cand_bin_above;
  logic [7:0]         cand_code_below;
  logic [7:0]         cand_code_above;
  logic [ENTRIES:0]   early_near;
  logic [ENTRIES:0]   early_not_weaker;
  logic [ENTRIES:0]   early_stronger;
  logic [ENTRIES-1:0] near_q;
  logic [ENTRIES-1:0] not_weaker_q;
  logic [ENTRIES-1:0] stronger_q;

  // entries
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_handed;
  logic [23:0]        entry_power [ENTRIES];
  logic [5:0]         entry_bin [ENTRIES];
  logic [7:0]         entry_code [ENTRIES];
  logic               order_clk;
  logic [ENTRIES-1:0] power_order [ENTRIES];

  // update decision
  logic [ENTRIES-1:0] adjacent;
  logic [ENTRIES-1:0] blocking;
  logic [ENTRIES-1:0] displaced;
  logic [ENTRIES-1:0] first_displaced;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] first_handed;
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] weakest;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES-1:0] insert;
  logic [ENTRIES-1:0] evict;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] mark_handed;
  logic               any_blocking;
  logic               any_displaced;
  logic               any_free;
  logic               any_handed;
  logic               beats_weakest;
  logic               insert_allowed;

  // hand-off
  handoff_state_t state;
  logic [5:0]     step_index;
  logic           found;
  logic           conflict;
  logic           free_found;
  logic           best_clk;
  logic [23:0]    best_power;
  logic [5:0]     best_bin;
  logic [7:0]     best_code;
  logic [2:0]     best_entry;
  logic           pick_eligible;
  logic           pick_better;
  logic [23:0]    pick_power;
  logic [6:0]     origin_bin_delta;
  logic [6:0]     origin_bin_distance;
  logic [2:0]     served_window;
  logic [2:0]     served_bins;
  logic [7:0]     origin_code_delta;
  logic           scan_busy;
  logic [5:0]     scan_bin;
  logic [7:0]     scan_code;
  logic           scan_conflict;
  logic           scan_take;
  logic           channel_clk;
  logic           freq_clk;
  logic           freq_load_q;
  logic           freq_first_q;
  logic           freq_final_q;
  logic           freq_bit_q;
  logic           freq_bin_bit;
  logic [23:0]    freq_base;
  logic [23:0]    freq_addend;
  logic           commit_write;

  // busy table
  logic [CHANNELS-1:0] table_clk;
  logic [CHANNELS-1:0] table_select;
  logic [CHANNELS-1:0] channel_busy;
  logic [5:0]          origin_bin [CHANNELS];
  logic [7:0]          origin_code [CHANNELS];
  logic                host_write;
  logic                table_write;
  logic [5:0]          table_channel;
  logic                table_busy;
  logic [5:0]          table_bin;
  logic [7:0]          table_code;

  // early compares
  // the incoming candidate is compared with every entry and with the candidate being
  // applied, which stands in for the entry that it writes in this cycle
  // the neighbour bins are one bit wider, so bin 0 and bin 63 never match across the edge
  always_comb begin
    cand_bin_below = {1'b0, cand_bin} - 7'd1;
    cand_bin_above = {1'b0, cand_bin} + 7'd1;
    cand_code_below = cand_code - 8'd1;
    cand_code_above = cand_code + 8'd1;
    for (int i = 0; i <= ENTRIES; i++) begin
      logic [23:0] held_power;
      logic [5:0]  held_bin;
      logic [7:0]  held_code;
      logic        bin_same;
      logic        bin_near;
      logic        code_same;
      logic        code_near;
      if (i == ENTRIES) begin
        held_power = cand_power_q;
        held_bin = cand_bin_q;
        held_code = cand_code_q;
      end else begin
        held_power = entry_power[i];
        held_bin = entry_bin[i];
        held_code = entry_code[i];
      end
      bin_same = held_bin == cand_bin;
      code_same = held_code == cand_code;
      bin_near = bin_same | ({1'b0, held_bin} == cand_bin_below) | ({1'b0, held_bin} == cand_bin_above);
      code_near = code_same | (held_code == cand_code_below) | (held_code == cand_code_above);
      early_near[i] = bin_near & code_near;
      early_not_weaker[i] = held_power >= cand_power;
      early_stronger[i] = held_power > cand_power;
    end
  end

  // candidate register
  clock_gate u_cand_gate (
    .clk(clk),
    .enable(cand_valid),
    .scan_en(scan_en),
    .gated_clk(cand_clk)
  );

  always_ff @(posedge cand_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_power_q <= '0;
      cand_bin_q <= '0;
      cand_code_q <= '0;
      near_q <= '0;
      not_weaker_q <= '0;
      stronger_q <= '0;
    end else begin
      cand_power_q <= cand_power;
      cand_bin_q <= cand_bin;
      cand_code_q <= cand_code;
      for (int i = 0; i < ENTRIES; i++) begin
        near_q[i] <= entry_write[i] ? early_near[ENTRIES] : early_near[i];
        not_weaker_q[i] <= entry_write[i] ? early_not_weaker[ENTRIES] : early_not_weaker[i];
        stronger_q[i] <= entry_write[i] ? early_stronger[ENTRIES] : early_stronger[i];
      end
    end
  end

  // a candidate that meets the clear belongs to the search being ended, so it is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      clear_q <= 1'b0;
      step_done_q <= 1'b0;
      expire_q <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid & ~list_clear;
      clear_q <= list_clear;
      step_done_q <= step_done;
      expire_q <= list_expire;
    end
  end

  // relations of the registered candidate
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      adjacent[i] = entry_valid[i] & near_q[i];
      blocking[i] = adjacent[i] & not_weaker_q[i];
      displaced[i] = adjacent[i] & ~not_weaker_q[i];
    end
  end

  // weakest entry from the kept power order, lowest index among equals
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      weakest[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          weakest[i] = weakest[i] & power_order[i][j];
        end
        if (j < i) begin
          weakest[i] = weakest[i] & ~power_order[j][i];
        end
      end
    end
  end

  // target selection
  always_comb begin
    any_blocking = |blocking;
    any_displaced = |displaced;
    any_free = ~&entry_valid;
    any_handed = |(entry_valid & entry_handed);
    beats_weakest = |(weakest & ~not_weaker_q);
    insert_allowed = cand_valid_q & ~any_blocking;
    for (int i = 0; i < ENTRIES; i++) begin
      first_displaced[i] = displaced[i] & ~|(displaced & ((ENTRIES'(1) << i) - ENTRIES'(1)));
      first_free[i] = ~entry_valid[i] & ~|(~entry_valid & ((ENTRIES'(1) << i) - ENTRIES'(1)));
      first_handed[i] = entry_handed[i] & ~|(entry_handed & ((ENTRIES'(1) << i) - ENTRIES'(1)));
      target[i] = first_displaced[i] | (~any_displaced & first_free[i]) | (~any_displaced & ~any_free & first_handed[i])
                  | (~any_displaced & ~any_free & ~any_handed & weakest[i] & beats_weakest);
      insert[i] = insert_allowed & target[i];
      evict[i] = insert_allowed & displaced[i] & ~first_displaced[i];
      entry_write[i] = insert[i];
    end
  end

  // entry fields
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [23:0] power;
    logic [5:0]  bin;
    logic [7:0]  code;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        power <= '0;
        bin <= '0;
        code <= '0;
      end else begin
        power <= cand_power_q;
        bin <= cand_bin_q;
        code <= cand_code_q;
      end
    end

    assign entry_power[i] = power;
    assign entry_bin[i] = bin;
    assign entry_code[i] = code;
  end

  // entry flags
  // an entry expires when the sweep searches its bin again; the clear comes at the start
  // of the power pass, before its first candidate
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      expired[i] = expire_q & (entry_bin[i] == cand_bin);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_handed <= '0;
    end else begin
      entry_valid <= {ENTRIES{~clear_q}} & (insert | (entry_valid & ~evict & ~expired));
      entry_handed <= {ENTRIES{~clear_q}} & entry_valid & ~insert & ~evict & ~expired & (entry_handed | mark_handed);
    end
  end

  // pairwise power order
  // bit [i][j] (i < j) is set when entry i holds at most the power of entry j, so the
  // weakest entry is known from registers and the update needs no minimum search
  clock_gate u_order_gate (
    .clk(clk),
    .enable(cand_valid_q),
    .scan_en(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          power_order[i][j] <= 1'b1;
        end
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (entry_write[i]) begin
            power_order[i][j] <= not_weaker_q[j];
          end else if (entry_write[j]) begin
            power_order[i][j] <= ~stronger_q[i];
          end
        end
      end
    end
  end

  // hand-off: strongest unhanded entry, one entry a cycle
  // an entry that a busy channel already serves is marked, and the attempt goes on with
  // the next one, so served cells found again do not use up the step's hand-off
  assign pick_power = entry_power[step_index[2:0]];
  assign pick_eligible = entry_valid[step_index[2:0]] & ~entry_handed[step_index[2:0]];
  assign pick_better = (state == PICK) & pick_eligible & (~found | (pick_power > best_power));

  clock_gate u_best_gate (
    .clk(clk),
    .enable(pick_better),
    .scan_en(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
      best_bin <= '0;
      best_code <= '0;
      best_entry <= '0;
    end else begin
      best_power <= pick_power;
      best_bin <= entry_bin[step_index[2:0]];
      best_code <= entry_code[step_index[2:0]];
      best_entry <= step_index[2:0];
    end
  end

  // hand-off: busy channels, one channel a cycle
  always_comb begin
    scan_busy = 1'b0;
    scan_bin = '0;
    scan_code = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (step_index == 6'(c)) begin
        scan_busy = channel_busy[c];
        scan_bin = origin_bin[c];
        scan_code = origin_code[c];
      end
    end
  end

  // served window: bins within two correlation bins (2^17 in the frequency word) of a busy
  // channel's origin, at least the adjacent ones and at most four, because a data transition
  // spreads one emitter's power over the neighbouring bins
  always_comb begin
    if (cfg_doppler_step <= 24'd32768) begin
      served_window = 3'd4;
    end else if (cfg_doppler_step <= 24'd43690) begin
      served_window = 3'd3;
    end else if (cfg_doppler_step <= 24'd65536) begin
      served_window = 3'd2;
    end else begin
      served_window = 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_bins <= 3'd4;
    end else begin
      served_bins <= served_window;
    end
  end

  assign origin_bin_delta = {1'b0, scan_bin} - {1'b0, best_bin};
  assign origin_bin_distance = origin_bin_delta[6] ? -origin_bin_delta : origin_bin_delta;
  assign origin_code_delta = scan_code - best_code;
  assign scan_conflict = scan_busy & (origin_bin_distance <= {4'd0, served_bins}) & (origin_code_delta == 8'd0 | origin_code_delta == 8'd1 | origin_code_delta == 8'hff);
  assign scan_take = (state == SCAN) & ~scan_busy & ~free_found;

  clock_gate u_channel_gate (
    .clk(clk),
    .enable(scan_take),
    .scan_en(scan_en),
    .gated_clk(channel_clk)
  );

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_channel <= '0;
    end else begin
      handoff_channel <= step_index;
    end
  end

  // hand-off: frequency word
  // bin times step by shift and add in scan steps 1 to 6, then the start in step 7; the
  // operand selects come from registers, so the adder has the whole cycle
  always_comb begin
    case (step_index[2:0])
      3'd0: freq_bin_bit = best_bin[5];
      3'd1: freq_bin_bit = best_bin[4];
      3'd2: freq_bin_bit = best_bin[3];
      3'd3: freq_bin_bit = best_bin[2];
      3'd4: freq_bin_bit = best_bin[1];
      default: freq_bin_bit = best_bin[0];
    endcase
    if (freq_final_q) begin
      freq_base = handoff_freq;
      freq_addend = cfg_doppler_start;
    end else if (freq_first_q) begin
      freq_base = '0;
      freq_addend = freq_bit_q ? cfg_doppler_step : '0;
    end else begin
      freq_base = {handoff_freq[22:0], 1'b0};
      freq_addend = freq_bit_q ? cfg_doppler_step : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_load_q <= 1'b0;
      freq_first_q <= 1'b0;
      freq_final_q <= 1'b0;
      freq_bit_q <= 1'b0;
    end else begin
      freq_load_q <= (state == SCAN) & (step_index <= 6'd6);
      freq_first_q <= (state == SCAN) & (step_index == 6'd0);
      freq_final_q <= (state == SCAN) & (step_index == 6'd6);
      freq_bit_q <= freq_bin_bit;
    end
  end

  clock_gate u_freq_gate (
    .clk(clk),
    .enable(freq_load_q),
    .scan_en(scan_en),
    .gated_clk(freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_freq <= '0;
    end else begin
      handoff_freq <= freq_base + freq_addend;
    end
  end

  // hand-off sequence
  // the table write of a hand-off waits for a cycle without a host update, because the
  // table has one write port
  assign host_write = host_start_valid | host_stop_valid;
  assign commit_write = (state == COMMIT) & ~host_write;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      mark_handed[i] = (best_entry == 3'(i)) & (((state == DECIDE) & conflict) | commit_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step_index <= '0;
      found <= 1'b0;
      conflict <= 1'b0;
      free_found <= 1'b0;
      handoff_valid <= 1'b0;
      rec_handoff_valid <= 1'b0;
    end else begin
      rec_handoff_valid <= 1'b0;
      case (state)
        IDLE: begin
          step_index <= '0;
          found <= 1'b0;
          conflict <= 1'b0;
          free_found <= 1'b0;
          if (step_done_q & cfg_auto_handoff) begin
            state <= PICK;
          end
        end
        PICK: begin
          found <= found | pick_better;
          if (step_index == 6'(ENTRIES - 1)) begin
            step_index <= '0;
            state <= (found | pick_better) ? SCAN : IDLE;
          end else begin
            step_index <= step_index + 6'd1;
          end
        end
        SCAN: begin
          conflict <= conflict | scan_conflict;
          free_found <= free_found | ~scan_busy;
          if (step_index == 6'(CHANNELS - 1)) begin
            step_index <= '0;
            state <= DECIDE;
          end else begin
            step_index <= step_index + 6'd1;
          end
        end
        DECIDE: begin
          found <= 1'b0;
          conflict <= 1'b0;
          free_found <= 1'b0;
          if (conflict) begin
            state <= PICK;
          end else if (free_found) begin
            handoff_valid <= 1'b1;
            state <= OFFER;
          end else begin
            state <= IDLE;
          end
        end
        OFFER: begin
          if (handoff_ready) begin
            handoff_valid <= 1'b0;
            rec_handoff_valid <= 1'b1;
            state <= COMMIT;
          end
        end
        COMMIT: begin
          if (~host_write) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign handoff_delay = best_code;
  assign rec_handoff_channel = handoff_channel;
  assign rec_handoff_bin = best_bin;
  assign rec_handoff_code = best_code;
  assign rec_handoff_power = best_power;

  // busy table
  always_comb begin
    table_write = host_write | commit_write;
    table_channel = host_start_valid ? host_start_channel : (host_stop_valid ? host_stop_channel : handoff_channel);
    table_busy = host_start_valid | ~host_stop_valid;
    table_bin = host_start_valid ? host_start_bin : best_bin;
    table_code = host_start_valid ? host_start_code : best_code;
    for (int c = 0; c < CHANNELS; c++) begin
      table_select[c] = table_write & (table_channel == 6'(c));
    end
  end

  // the gates stay open during reset, so every channel starts free even where a
  // simulator sees no reset edge
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    clock_gate u_table_gate (
      .clk(clk),
      .enable(table_select[c] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(table_clk[c])
    );

    logic       busy;
    logic [5:0] bin;
    logic [7:0] code;

    always_ff @(posedge table_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
        bin <= '0;
        code <= '0;
      end else begin
        busy <= table_busy;
        bin <= table_bin;
        code <= table_code;
      end
    end

    assign channel_busy[c] = busy;
    assign origin_bin[c] = bin;
    assign origin_code[c] = code;
  end

endmodule
