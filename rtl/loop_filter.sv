module loop_filter #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          cfg_k_phase,
  input  logic [3:0]          cfg_k_freq,
  input  logic [3:0]          cfg_k_fll,
  input  logic [3:0]          cfg_k_code,
  input  logic [23:0]         cfg_lock_threshold,

  input  logic [LANES-1:0]    dump_valid,
  input  logic [LANES*6-1:0]  dump_channel,
  input  logic [LANES*5-1:0]  dump_batch,
  input  logic [LANES-1:0]    dump_first,
  input  logic [LANES*9-1:0]  dump_count,
  input  logic [LANES*24-1:0] dump_freq,
  input  logic [LANES*24-1:0] dump_pi,
  input  logic [LANES*24-1:0] dump_pq,
  input  logic [LANES*25-1:0] dump_early,
  input  logic [LANES*25-1:0] dump_late,

  output logic [LANES-1:0]    update_phase_code_write,
  output logic [15:0]         update_dphase,
  output logic [15:0]         update_dcode,
  output logic [LANES-1:0]    update_freq_write,
  output logic [15:0]         update_dfreq,

  output logic                stamp_load,
  output logic [4:0]          stamp_batch,
  input  logic [47:0]         stamp_count,

  output logic                rec_symbol_valid,
  output logic [5:0]          rec_symbol_channel,
  output logic [8:0]          rec_symbol_count,
  output logic [15:0]         rec_symbol_pi,
  output logic [15:0]         rec_symbol_pq,
  output logic                rec_stamp_valid,
  output logic [5:0]          rec_stamp_channel,
  output logic [47:0]         rec_stamp_count,
  output logic [23:0]         rec_stamp_freq
);

  localparam int CHANNELS = 16 * LANES;
  localparam int SELECT_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_ERRORS = 3'd1;
  localparam logic [2:0] STEP_PHASE = 3'd2;
  localparam logic [2:0] STEP_FREQ = 3'd3;
  localparam logic [2:0] STEP_DONE = 3'd4;

  logic [2:0]             step_q;
  logic [SELECT_BITS-1:0] select_q;
  logic [SELECT_BITS-1:0] oldest;
  logic                   waiting;
  logic [LANES-1:0]       seen_q;
  logic [LANES-1:0]       arrived;
  logic [LANES-1:0]       newer_q [LANES];
  logic [LANES-1:0]       candidate;

  logic [5:0]             channel;
  logic [4:0]             batch;
  logic                   first;
  logic [8:0]             count;
  logic [23:0]            freq;
  logic signed [23:0]     prompt_i;
  logic signed [23:0]     prompt_q;
  logic [24:0]            early;
  logic [24:0]            late;

  logic [CHANNELS-1:0][4:0] history;
  logic [CHANNELS-1:0]    channel_clk;

  logic                   work_clk;
  logic signed [25:0]     error_a_q;
  logic signed [24:0]     error_p_q;
  logic [1:0]             last_sign_i_q;
  logic [1:0]             last_sign_q_q;
  logic                   last_locked_q;
  logic                   locked_q;
  logic                   symbol_valid_q;
  logic                   stamp_valid_q;

  logic [1:0]             last_sign_i;
  logic [1:0]             last_sign_q;
  logic                   last_locked;
  logic [23:0]            magnitude_pi;
  logic                   locked;
  logic signed [25:0]     error_c;
  logic signed [24:0]     error_p;
  logic signed [25:0]     error_f;
  logic signed [25:0]     term_i;
  logic signed [25:0]     term_q;
  logic signed [25:0]     freq_sum;
  logic signed [25:0]     shifted_p_freq;
  logic signed [25:0]     shifted_f;

  function automatic logic [1:0] sign_of(input logic [23:0] value);
    if (value[23]) begin
      sign_of = 2'b11;
    end else if (value != 24'd0) begin
      sign_of = 2'b01;
    end else begin
      sign_of = 2'b00;
    end
  endfunction

  function automatic logic [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      sat16 = 16'h7FFF;
    end else if (value < -26'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // arrival order: a dump that was waiting goes before one that arrives,
  // and the lower lane first among dumps of one cycle
  assign arrived = dump_valid & ~seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        newer_q[lane] <= '0;
      end
    end else begin
      seen_q <= dump_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (lane == other) begin
            newer_q[lane][other] <= 1'b0;
          end else if (arrived[lane] && arrived[other]) begin
            newer_q[lane][other] <= other < lane;
          end else if (arrived[lane]) begin
            newer_q[lane][other] <= seen_q[other];
          end else if (arrived[other]) begin
            newer_q[lane][other] <= 1'b0;
          end
        end
      end
    end
  end

  // the next dump is taken in the last step of the current one
  always_comb begin
    candidate = dump_valid;
    if (step_q != STEP_IDLE && step_q != STEP_DONE) begin
      candidate = '0;
    end
    if (step_q == STEP_DONE) begin
      candidate[select_q] = 1'b0;
    end
    oldest = '0;
    waiting = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidate[lane] && (newer_q[lane] & candidate) == '0) begin
        oldest = SELECT_BITS'(lane);
        waiting = 1'b1;
      end
    end
  end

  // selected dump
  always_comb begin
    channel = '0;
    batch = '0;
    first = 1'b0;
    count = '0;
    freq = '0;
    prompt_i = '0;
    prompt_q = '0;
    early = '0;
    late = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_q == SELECT_BITS'(lane)) begin
        channel = dump_channel[6 * lane +: 6];
        batch = dump_batch[5 * lane +: 5];
        first = dump_first[lane];
        count = dump_count[9 * lane +: 9];
        freq = dump_freq[24 * lane +: 24];
        prompt_i = dump_pi[24 * lane +: 24];
        prompt_q = dump_pq[24 * lane +: 24];
        early = dump_early[25 * lane +: 25];
        late = dump_late[25 * lane +: 25];
      end
    end
  end

  // sequence: errors, then phase and code, then frequency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= STEP_IDLE;
      select_q <= '0;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (waiting) begin
            step_q <= STEP_ERRORS;
            select_q <= oldest;
          end
        end
        STEP_ERRORS: step_q <= STEP_PHASE;
        STEP_PHASE: step_q <= STEP_FREQ;
        STEP_FREQ: step_q <= STEP_DONE;
        default: begin
          step_q <= waiting ? STEP_ERRORS : STEP_IDLE;
          if (waiting) begin
            select_q <= oldest;
          end
        end
      endcase
    end
  end

  // channel history: previous signs and lock, cleared in effect on a first dump
  always_comb begin
    {last_sign_i, last_sign_q, last_locked} = history[channel[CHANNEL_BITS-1:0]];
    if (first) begin
      last_sign_i = 2'b00;
      last_sign_q = 2'b00;
      last_locked = 1'b0;
    end
  end

  assign magnitude_pi = prompt_i[23] ? 24'(-prompt_i) : prompt_i;
  assign locked = magnitude_pi >= cfg_lock_threshold;

  for (genvar index = 0; index < CHANNELS; index++) begin : g_channel
    logic [4:0] history_q;

    clock_gate u_channel_gate (
      .clk(clk),
      .enable(step_q == STEP_PHASE && channel == 6'(index)),
      .scan_en(scan_en),
      .gated_clk(channel_clk[index])
    );

    always_ff @(posedge channel_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        history_q <= '0;
      end else begin
        history_q <= {sign_of(prompt_i), sign_of(prompt_q), locked_q};
      end
    end

    assign history[index] = history_q;
  end

  // errors
  assign error_c = $signed({1'b0, early}) - $signed({1'b0, late});
  assign error_p = prompt_i[23] ? -25'(prompt_q) : 25'(prompt_q);

  always_comb begin
    case (last_sign_i_q)
      2'b01: term_i = 26'(prompt_q);
      2'b11: term_i = -26'(prompt_q);
      default: term_i = '0;
    endcase
    case (last_sign_q_q)
      2'b01: term_q = 26'(prompt_i);
      2'b11: term_q = -26'(prompt_i);
      default: term_q = '0;
    endcase
  end

  assign error_f = term_i - term_q;
  assign shifted_p_freq = 26'(error_p_q) >>> cfg_k_freq;
  assign shifted_f = error_a_q >>> cfg_k_fll;
  assign freq_sum = shifted_p_freq + shifted_f;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(step_q == STEP_ERRORS || step_q == STEP_PHASE || step_q == STEP_FREQ),
    .scan_en(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_a_q <= '0;
      error_p_q <= '0;
      last_sign_i_q <= 2'b00;
      last_sign_q_q <= 2'b00;
      last_locked_q <= 1'b0;
      locked_q <= 1'b0;
    end else begin
      case (step_q)
        STEP_ERRORS: begin
          error_a_q <= error_c;
          error_p_q <= error_p;
          last_sign_i_q <= last_sign_i;
          last_sign_q_q <= last_sign_q;
          last_locked_q <= last_locked;
          locked_q <= locked;
        end
        STEP_PHASE: begin
          error_a_q <= error_f;
        end
        default: begin
          error_a_q <= freq_sum;
        end
      endcase
    end
  end

  // update values returned to the lane
  assign update_dphase = sat16(26'(error_p_q) >>> cfg_k_phase);
  assign update_dcode = sat16(error_a_q >>> cfg_k_code);
  assign update_dfreq = sat16(error_a_q);

  always_comb begin
    update_phase_code_write = '0;
    update_freq_write = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_q == SELECT_BITS'(lane)) begin
        update_phase_code_write[lane] = step_q == STEP_PHASE;
        update_freq_write[lane] = step_q == STEP_DONE;
      end
    end
  end

  // records: the stamp in the frequency step, the symbol a cycle later
  assign stamp_load = step_q == STEP_ERRORS;
  assign stamp_batch = batch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid_q <= 1'b0;
      symbol_valid_q <= 1'b0;
    end else begin
      stamp_valid_q <= step_q == STEP_PHASE && locked_q && !last_locked_q;
      symbol_valid_q <= step_q == STEP_FREQ && locked_q;
    end
  end

  assign rec_stamp_valid = stamp_valid_q;
  assign rec_stamp_channel = channel;
  assign rec_stamp_count = stamp_count;
  assign rec_stamp_freq = freq;

  assign rec_symbol_valid = symbol_valid_q;
  assign rec_symbol_channel = channel;
  assign rec_symbol_count = count;
  assign rec_symbol_pi = prompt_i[23:8];
  assign rec_symbol_pq = prompt_q[23:8];

endmodule
