module corr_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         ring_req,
  output logic [7:0]   ring_addr,
  input  logic         ring_gnt,
  input  logic [31:0]  ring_rdata,

  input  logic [4:0]   complete_batch,
  input  logic [255:0] cfg_code,
  input  logic [5:0]   cfg_track_length_m1,

  input  logic         host_cmd_valid,
  input  logic         host_cmd_stop,
  input  logic [3:0]   host_cmd_slot,
  input  logic [3:0]   host_cmd_tag,
  input  logic [23:0]  host_cmd_freq,
  input  logic [7:0]   host_cmd_delay,
  output logic         host_cmd_ready,

  input  logic         handoff_valid,
  input  logic [3:0]   handoff_slot,
  input  logic [23:0]  handoff_freq,
  input  logic [7:0]   handoff_delay,
  output logic         handoff_ready,

  input  logic         read_valid,
  input  logic [3:0]   read_slot,
  input  logic [3:0]   read_tag,
  output logic         read_ready,
  output logic         read_data_valid,
  output logic [31:0]  read_word0,
  output logic [31:0]  read_word1,
  input  logic         read_data_ack,

  output logic         dump_valid,
  output logic [5:0]   dump_channel,
  output logic [4:0]   dump_batch,
  output logic         dump_first,
  output logic [8:0]   dump_count,
  output logic [23:0]  dump_freq,
  output logic [23:0]  dump_pi,
  output logic [23:0]  dump_pq,
  output logic [24:0]  dump_early,
  output logic [24:0]  dump_late,

  input  logic         update_phase_code_write,
  input  logic [15:0]  update_dphase,
  input  logic [15:0]  update_dcode,
  input  logic         update_freq_write,
  input  logic [15:0]  update_dfreq
);

  // boundary sequence steps, counted from the edge of a visit's last ring grant
  localparam logic [3:0] STEP_FOLD_READ = 4'd3;
  localparam logic [3:0] STEP_READ0 = 4'd4;
  localparam logic [3:0] STEP_READ1 = 4'd5;
  localparam logic [3:0] STEP_READ2 = 4'd6;
  localparam logic [3:0] STEP_WRITE0 = 4'd7;
  localparam logic [3:0] STEP_LOAD0 = 4'd8;
  localparam logic [3:0] STEP_WRITE1 = 4'd9;
  localparam logic [3:0] STEP_WRITE2 = 4'd10;
  localparam logic [3:0] STEP_WRITE3 = 4'd11;
  localparam logic [3:0] STEP_LOAD3 = 4'd12;
  localparam logic [3:0] STEP_RING_FREE = 4'd6;

  localparam logic [1:0] LANE_BITS = 2'(LANE_INDEX);

  // clocks
  logic reader_clk;
  logic odd_clk;
  logic carrier_clk;
  logic code_clk;
  logic word0_clk;
  logic word1_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic integ_high_clk;
  logic integ_mid_clk;
  logic integ_low_clk;
  logic address_clk;
  logic wdata_clk;
  logic pin_clk;
  logic carry_clk;
  logic hold_clk;
  logic host_entry_clk;
  logic handoff_entry_clk;
  logic enable_clk;
  logic request_clk;
  logic readback_word0_clk;
  logic readback_word1_clk;
  logic dump_info_clk;
  logic dump_freq_clk;
  logic dump_prompt_clk;
  logic dump_sums_clk;

  // ring reader
  logic [2:0]   word_index_q;
  logic [3:0]   visit_slot_q;
  logic [4:0]   visit_batch_q;
  logic [3:0]   grant_pipe_q;
  logic         last_grant;
  logic         batch_ready;
  logic [3:0]   step_q;
  logic [3:0]   prev_slot;
  logic [4:0]   prev_batch;

  // sample stream
  logic         arrival;
  logic         odd_pending_q;
  logic [15:0]  odd_q;
  logic         sample_valid;
  logic [15:0]  sample;

  // channel working state
  logic [23:0]  carrier_phase_q;
  logic [23:0]  carrier_freq_q;
  logic [15:0]  status_q;
  logic [23:0]  code_phase_q;
  logic [23:0]  code_advance_q;
  logic [23:8]  integ_ei_high_q;
  logic [7:0]   integ_ei_low_q;
  logic [23:0]  integ_ei;
  logic [23:0]  integ_eq_q;
  logic [23:0]  integ_pi_q;
  logic [23:16] integ_pq_high_q;
  logic [15:0]  integ_pq_low_q;
  logic [23:0]  integ_pq;
  logic [23:0]  integ_li_q;
  logic [23:0]  integ_lq_q;

  // code chips
  logic [9:0]   code_window [32];
  logic [9:0]   window;
  logic [2:0]   chips;
  logic         chip_early;
  logic         chip_prompt;
  logic         chip_late;

  // pipeline
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [8:0] rotated_i;
  logic signed [8:0] rotated_q;
  logic         stage1_valid_q;
  logic signed [8:0] stage1_i_q;
  logic signed [8:0] stage1_q_q;
  logic [1:0]   stage1_fine_q;
  logic [2:0]   stage1_chips_q;
  logic signed [7:0] table_cos;
  logic signed [7:0] table_sin;
  logic         stage2_valid_q;
  logic [2:0]   stage2_chips_q;
  logic signed [14:0] full_ic;
  logic signed [14:0] full_qs;
  logic signed [14:0] full_qc;
  logic signed [14:0] full_is;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [14:0] product_ic_q;
  logic signed [14:0] product_qs_q;
  logic signed [14:0] product_qc_q;
  logic signed [14:0] product_is_q;
  logic         stage3_valid_q;
  logic [2:0]   stage3_chips_q;
  logic [15:0]  wiped_re_q;
  logic [15:0]  wiped_im_q;
  logic [23:0]  next_ei;
  logic [23:0]  next_eq;
  logic [23:0]  next_pi;
  logic [23:0]  next_pq;
  logic [23:0]  next_li;
  logic [23:0]  next_lq;

  // state memory
  logic         mem_men_q;
  logic         mem_wen_q;
  logic         mem_ren_q;
  logic [5:0]   mem_addr_q;
  logic [63:0]  mem_wdata_q;
  logic [63:0]  mem_rdata;
  logic         mem_read_done_q;
  logic         mem_pin_valid_q;
  logic [63:0]  mem_pin_q;
  logic [63:0]  mem_carry_q;
  logic         mem_access;
  logic         mem_write;
  logic         mem_read;
  logic [5:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic         sequence_owns_memory;
  logic         update_write;

  // boundary
  logic         load0;
  logic         load1;
  logic         load2;
  logic         load3;
  logic         prev_enabled;
  logic         dump_now;
  logic         dump_now_q;
  logic         fold_q;
  logic         init_zero_q;
  logic [15:0]  fold_dcode_q;
  logic [15:0]  fold_dcode;
  logic [23:0]  fold_phase;
  logic [23:0]  fold_freq;
  logic [15:0]  status_next;
  logic [5:0]   batch_next;
  logic [63:0]  word0_out;
  logic [63:0]  word1_out;
  logic [63:0]  word2_out;
  logic [63:0]  word3_out;
  logic [63:0]  start_word0;
  logic [47:0]  start_word1;
  logic [63:0]  word0_in;
  logic [47:0]  word1_in;

  // command entries and enables
  logic         host_valid_q;
  logic         host_stop_q;
  logic [3:0]   host_slot_q;
  logic [3:0]   host_tag_q;
  logic [23:0]  host_freq_q;
  logic [7:0]   host_delay_q;
  logic         handoff_valid_q;
  logic [3:0]   handoff_slot_q;
  logic [23:0]  handoff_freq_q;
  logic [7:0]   handoff_delay_q;
  logic         host_due;
  logic         handoff_due;
  logic         host_due_q;
  logic         handoff_due_q;
  logic         apply_start_q;
  logic         apply_stop_q;
  logic [23:0]  start_freq;
  logic [7:0]   start_delay;
  logic [15:0]  enable_q;

  // read-back
  logic         request_valid_q;
  logic [3:0]   request_slot_q;
  logic [3:0]   request_tag_q;
  logic         request_due;
  logic         capture_q;
  logic         readback_valid_q;
  logic         readback_enable_q;
  logic [23:0]  readback_freq_q;
  logic [6:0]   readback_status_q;
  logic [23:0]  readback_code_q;

  // dump and returned update
  logic         dump_valid_q;
  logic         update_pending_q;
  logic [3:0]   dump_slot_q;
  logic [4:0]   dump_batch_q;
  logic         dump_first_q;
  logic [8:0]   dump_count_q;
  logic [23:0]  dump_freq_q;
  logic [23:0]  dump_pi_q;
  logic [23:0]  dump_pq_q;
  logic [24:0]  dump_early_q;
  logic [24:0]  dump_late_q;

  function automatic logic [23:0] accumulate(input logic [23:0] total, input logic [15:0] value,
                                             input logic negate);
    logic [15:0] term;
    logic [24:0] sum;
    term = value ^ {16{negate}};
    sum = {total[23], total} + {{9{term[15]}}, term} + {24'd0, negate};
    if (sum[24] != sum[23]) begin
      accumulate = sum[24] ? 24'h800000 : 24'h7FFFFF;
    end else begin
      accumulate = sum[23:0];
    end
  endfunction

  // |a| + |b| as one sum of three rows: each negative term is inverted and
  // its one is added with the other's
  function automatic logic [24:0] magnitude_sum(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] folded_a;
    logic [23:0] folded_b;
    folded_a = a ^ {24{a[23]}};
    folded_b = b ^ {24{b[23]}};
    magnitude_sum = {1'b0, folded_a} + {1'b0, folded_b} + {23'd0, a[23]} + {23'd0, b[23]};
  endfunction

  // ring reader
  assign batch_ready = complete_batch != visit_batch_q;
  assign ring_req = batch_ready && !grant_pipe_q[0] && (step_q == 4'd0 || step_q >= STEP_RING_FREE);
  assign ring_addr = {visit_batch_q, word_index_q};
  assign last_grant = ring_gnt && word_index_q == 3'd7;

  // the gates of registers whose reset value is used stay open during reset,
  // so the value loads even where a simulator sees no reset edge
  clock_gate u_reader_gate (
    .clk(clk),
    .enable(ring_gnt || !rst_n),
    .scan_en(scan_en),
    .gated_clk(reader_clk)
  );

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= '0;
      visit_slot_q <= '0;
      visit_batch_q <= '0;
    end else begin
      word_index_q <= word_index_q + 3'd1;
      if (word_index_q == 3'd7) begin
        visit_slot_q <= visit_slot_q + 4'd1;
        if (visit_slot_q == 4'd15) begin
          visit_batch_q <= visit_batch_q + 5'd1;
        end
      end
    end
  end

  // The sequence also runs once after reset, so that slot 0 is fetched before
  // the first visit; slot 15 is disabled then and writes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pipe_q <= '0;
      step_q <= 4'd1;
    end else begin
      grant_pipe_q <= {grant_pipe_q[2:0], ring_gnt};
      if (last_grant) begin
        step_q <= 4'd1;
      end else if (step_q == STEP_LOAD3) begin
        step_q <= 4'd0;
      end else if (step_q != 4'd0) begin
        step_q <= step_q + 4'd1;
      end
    end
  end

  assign prev_slot = visit_slot_q - 4'd1;
  assign prev_batch = visit_batch_q - {4'd0, visit_slot_q == 4'd0};

  assign load0 = step_q == STEP_LOAD0;
  assign load1 = step_q == STEP_WRITE1;
  assign load2 = step_q == STEP_WRITE2;
  assign load3 = step_q == STEP_LOAD3;

  // samples: the even one straight from the ring data, the odd one a cycle later
  assign arrival = grant_pipe_q[3];
  assign sample_valid = arrival || odd_pending_q;
  assign sample = arrival ? ring_rdata[15:0] : odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending_q <= 1'b0;
    end else begin
      odd_pending_q <= arrival;
    end
  end

  clock_gate u_odd_gate (
    .clk(clk),
    .enable(arrival),
    .scan_en(scan_en),
    .gated_clk(odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= '0;
    end else begin
      odd_q <= ring_rdata[31:16];
    end
  end

  // code chips from a ten-bit window around the prompt chip
  always_comb begin
    for (int group = 0; group < 32; group++) begin
      code_window[group] = {cfg_code[(8 * group + 8) % 256], cfg_code[8 * group +: 8],
                            cfg_code[(8 * group + 255) % 256]};
    end
  end

  assign window = code_window[code_phase_q[23:19]];
  assign chips = 3'(window >> code_phase_q[18:16]);
  assign chip_prompt = chips[1];
  assign chip_early = code_phase_q[15] ? chips[2] : chips[1];
  assign chip_late = code_phase_q[15] ? chips[1] : chips[0];

  // numerically controlled oscillators
  clock_gate u_carrier_gate (
    .clk(clk),
    .enable(sample_valid || load0),
    .scan_en(scan_en),
    .gated_clk(carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase_q <= '0;
    end else if (load0) begin
      carrier_phase_q <= word0_in[63:40];
    end else begin
      carrier_phase_q <= carrier_phase_q + carrier_freq_q;
    end
  end

  clock_gate u_code_gate (
    .clk(clk),
    .enable(sample_valid || load1),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase_q <= '0;
    end else if (load1) begin
      code_phase_q <= word1_in[47:24];
    end else begin
      code_phase_q <= code_phase_q + code_advance_q;
    end
  end

  // stage 1: sample turned by the carrier quadrant, and chips
  // C[k] - jS[k] is (-j)^q times the entry of the first quadrant, so the
  // quadrant turns the sample here and the products use four positive entries.
  assign sample_i = sample[15:8];
  assign sample_q = sample[7:0];

  always_comb begin
    case (carrier_phase_q[23:22])
      2'd0: begin
        rotated_i = 9'(sample_i);
        rotated_q = 9'(sample_q);
      end
      2'd1: begin
        rotated_i = 9'(sample_q);
        rotated_q = -9'(sample_i);
      end
      2'd2: begin
        rotated_i = -9'(sample_i);
        rotated_q = -9'(sample_q);
      end
      default: begin
        rotated_i = -9'(sample_q);
        rotated_q = 9'(sample_i);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= sample_valid;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end
  end

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(sample_valid),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_i_q <= '0;
      stage1_q_q <= '0;
      stage1_fine_q <= '0;
      stage1_chips_q <= '0;
    end else begin
      stage1_i_q <= rotated_i;
      stage1_q_q <= rotated_q;
      stage1_fine_q <= carrier_phase_q[21:20];
      stage1_chips_q <= {chip_early, chip_prompt, chip_late};
    end
  end

  // stage 2: wipe-off products
  always_comb begin
    case (stage1_fine_q)
      2'd0: begin
        table_cos = 8'sd127;
        table_sin = 8'sd0;
      end
      2'd1: begin
        table_cos = 8'sd117;
        table_sin = 8'sd49;
      end
      2'd2: begin
        table_cos = 8'sd90;
        table_sin = 8'sd90;
      end
      default: begin
        table_cos = 8'sd49;
        table_sin = 8'sd117;
      end
    endcase
  end

  assign full_ic = stage1_i_q * table_cos;
  assign full_qs = stage1_q_q * table_sin;
  assign full_qc = stage1_q_q * table_cos;
  assign full_is = stage1_i_q * table_sin;

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid_q),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_chips_q <= '0;
      product_ic_q <= '0;
      product_qs_q <= '0;
      product_qc_q <= '0;
      product_is_q <= '0;
    end else begin
      stage2_chips_q <= stage1_chips_q;
      product_ic_q <= full_ic;
      product_qs_q <= full_qs;
      product_qc_q <= full_qc;
      product_is_q <= full_is;
    end
  end

  // stage 3: wiped-off sample
  assign sum_re = product_ic_q + product_qs_q;
  assign sum_im = product_qc_q - product_is_q;

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid_q),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_chips_q <= '0;
      wiped_re_q <= '0;
      wiped_im_q <= '0;
    end else begin
      stage3_chips_q <= stage2_chips_q;
      wiped_re_q <= sum_re;
      wiped_im_q <= sum_im;
    end
  end

  // integrators
  assign integ_ei = {integ_ei_high_q, integ_ei_low_q};
  assign integ_pq = {integ_pq_high_q, integ_pq_low_q};

  assign next_ei = accumulate(integ_ei, wiped_re_q, stage3_chips_q[2]);
  assign next_eq = accumulate(integ_eq_q, wiped_im_q, stage3_chips_q[2]);
  assign next_pi = accumulate(integ_pi_q, wiped_re_q, stage3_chips_q[1]);
  assign next_pq = accumulate(integ_pq, wiped_im_q, stage3_chips_q[1]);
  assign next_li = accumulate(integ_li_q, wiped_re_q, stage3_chips_q[0]);
  assign next_lq = accumulate(integ_lq_q, wiped_im_q, stage3_chips_q[0]);

  // The integrators are split at the state word boundaries, so that each
  // group loads in the cycle its word arrives.
  clock_gate u_integ_high_gate (
    .clk(clk),
    .enable(stage3_valid_q || load1),
    .scan_en(scan_en),
    .gated_clk(integ_high_clk)
  );

  always_ff @(posedge integ_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_ei_high_q <= '0;
    end else if (load1) begin
      integ_ei_high_q <= init_zero_q ? 16'd0 : mem_carry_q[15:0];
    end else begin
      integ_ei_high_q <= next_ei[23:8];
    end
  end

  clock_gate u_integ_mid_gate (
    .clk(clk),
    .enable(stage3_valid_q || load2),
    .scan_en(scan_en),
    .gated_clk(integ_mid_clk)
  );

  always_ff @(posedge integ_mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_ei_low_q <= '0;
      integ_eq_q <= '0;
      integ_pi_q <= '0;
      integ_pq_high_q <= '0;
    end else if (load2) begin
      {integ_ei_low_q, integ_eq_q, integ_pi_q, integ_pq_high_q} <=
          init_zero_q ? 64'd0 : mem_carry_q;
    end else begin
      integ_ei_low_q <= next_ei[7:0];
      integ_eq_q <= next_eq;
      integ_pi_q <= next_pi;
      integ_pq_high_q <= next_pq[23:16];
    end
  end

  clock_gate u_integ_low_gate (
    .clk(clk),
    .enable(stage3_valid_q || load3),
    .scan_en(scan_en),
    .gated_clk(integ_low_clk)
  );

  always_ff @(posedge integ_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_pq_low_q <= '0;
      integ_li_q <= '0;
      integ_lq_q <= '0;
    end else if (load3) begin
      {integ_pq_low_q, integ_li_q, integ_lq_q} <= init_zero_q ? 64'd0 : mem_carry_q;
    end else begin
      integ_pq_low_q <= next_pq[15:0];
      integ_li_q <= next_li;
      integ_lq_q <= next_lq;
    end
  end

  // end of visit: dump decision and words written back
  assign prev_enabled = enable_q[prev_slot];
  assign dump_now = prev_enabled && status_q[5:0] >= cfg_track_length_m1;
  assign batch_next = status_q[5:0] + 6'd1;
  assign status_next = dump_now ? {status_q[15:7] + 9'd1, 1'b0, 6'd0}
                                : {status_q[15:7], status_q[6], batch_next};

  // The update returned for the dump of batch b sits in word 2 while the
  // integrators are clear; it is added when the words of batch b+1 are written,
  // which is the state fetched for batch b+2.
  assign fold_phase = fold_q ? {mem_carry_q[63:48], 8'd0} : 24'd0;
  assign fold_freq = fold_q ? {{8{mem_carry_q[47]}}, mem_carry_q[47:32]} : 24'd0;
  assign fold_dcode = fold_q ? mem_carry_q[31:16] : 16'd0;

  assign word0_out = {carrier_phase_q + fold_phase, carrier_freq_q + fold_freq, status_next};
  assign word1_out = {code_phase_q + {{8{fold_dcode_q[15]}}, fold_dcode_q},
                      code_advance_q - 24'h010000 + {{11{fold_dcode_q[15]}}, fold_dcode_q[15:3]},
                      dump_now_q ? 16'd0 : integ_ei_high_q};
  assign word2_out = dump_now_q ? 64'd0
                                : {integ_ei_low_q, integ_eq_q, integ_pi_q, integ_pq_high_q};
  assign word3_out = dump_now_q ? 64'd0 : {integ_pq_low_q, integ_li_q, integ_lq_q};

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(step_q == STEP_WRITE0),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_dcode_q <= '0;
      dump_now_q <= 1'b0;
      host_due_q <= 1'b0;
      handoff_due_q <= 1'b0;
      apply_start_q <= 1'b0;
      apply_stop_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      fold_dcode_q <= fold_dcode;
      dump_now_q <= dump_now;
      host_due_q <= host_due;
      handoff_due_q <= handoff_due;
      apply_start_q <= host_due ? !host_stop_q : handoff_due;
      apply_stop_q <= host_due && host_stop_q;
      capture_q <= request_due;
    end
  end

  // start of visit: words fetched, or the start values
  assign start_freq = host_due_q ? host_freq_q : handoff_freq_q;
  assign start_delay = host_due_q ? host_delay_q : handoff_delay_q;
  assign start_word0 = {24'd0, start_freq, 9'd0, 1'b1, 6'd0};
  assign start_word1 = {8'({visit_batch_q[3:0], 4'd0} - start_delay), 16'd0, 24'd0};
  assign word0_in = apply_start_q ? start_word0 : mem_carry_q;
  assign word1_in = apply_start_q ? start_word1 : mem_carry_q[63:16];

  clock_gate u_word0_gate (
    .clk(clk),
    .enable(load0),
    .scan_en(scan_en),
    .gated_clk(word0_clk)
  );

  always_ff @(posedge word0_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_freq_q <= '0;
      status_q <= '0;
      fold_q <= 1'b0;
      init_zero_q <= 1'b0;
    end else begin
      carrier_freq_q <= word0_in[39:16];
      status_q <= word0_in[15:0];
      fold_q <= enable_q[visit_slot_q] && !apply_start_q && !apply_stop_q
                && mem_carry_q[5:0] == 6'd0;
      init_zero_q <= apply_start_q || mem_carry_q[5:0] == 6'd0;
    end
  end

  clock_gate u_word1_gate (
    .clk(clk),
    .enable(load1),
    .scan_en(scan_en),
    .gated_clk(word1_clk)
  );

  // the code rate is kept with the nominal chip a sample added
  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_advance_q <= '0;
    end else begin
      code_advance_q <= word1_in[23:0] + 24'h010000;
    end
  end

  // command entries: one for the host and one for the hand-off
  // When both are due at one visit, the hand-off is applied first and the
  // host after it, so the host entry alone decides the result.
  assign host_cmd_ready = !host_valid_q;
  assign handoff_ready = !handoff_valid_q;
  assign host_due = host_valid_q && host_slot_q == visit_slot_q && host_tag_q == visit_batch_q[3:0];
  assign handoff_due = handoff_valid_q && handoff_slot_q == visit_slot_q
                       && visit_batch_q[3:0] == 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid_q <= 1'b0;
      handoff_valid_q <= 1'b0;
    end else begin
      if (host_cmd_valid && !host_valid_q) begin
        host_valid_q <= 1'b1;
      end else if (load1 && host_due_q) begin
        host_valid_q <= 1'b0;
      end
      if (handoff_valid && !handoff_valid_q) begin
        handoff_valid_q <= 1'b1;
      end else if (load1 && handoff_due_q) begin
        handoff_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_host_entry_gate (
    .clk(clk),
    .enable(host_cmd_valid && !host_valid_q),
    .scan_en(scan_en),
    .gated_clk(host_entry_clk)
  );

  always_ff @(posedge host_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stop_q <= 1'b0;
      host_slot_q <= '0;
      host_tag_q <= '0;
      host_freq_q <= '0;
      host_delay_q <= '0;
    end else begin
      host_stop_q <= host_cmd_stop;
      host_slot_q <= host_cmd_slot;
      host_tag_q <= host_cmd_tag;
      host_freq_q <= host_cmd_freq;
      host_delay_q <= host_cmd_delay;
    end
  end

  clock_gate u_handoff_entry_gate (
    .clk(clk),
    .enable(handoff_valid && !handoff_valid_q),
    .scan_en(scan_en),
    .gated_clk(handoff_entry_clk)
  );

  always_ff @(posedge handoff_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_slot_q <= '0;
      handoff_freq_q <= '0;
      handoff_delay_q <= '0;
    end else begin
      handoff_slot_q <= handoff_slot;
      handoff_freq_q <= handoff_freq;
      handoff_delay_q <= handoff_delay;
    end
  end

  clock_gate u_enable_gate (
    .clk(clk),
    .enable(load0 && (apply_start_q || apply_stop_q) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q[visit_slot_q] <= apply_start_q;
    end
  end

  // state memory port
  assign sequence_owns_memory = step_q >= STEP_FOLD_READ && step_q <= STEP_WRITE3;
  assign update_write = update_pending_q && !sequence_owns_memory;

  always_comb begin
    mem_read = 1'b0;
    mem_write = 1'b0;
    mem_addr = '0;
    mem_wdata = word0_out;
    case (step_q)
      STEP_FOLD_READ: begin
        mem_read = 1'b1;
        mem_addr = {prev_slot, 2'd2};
      end
      STEP_READ0: begin
        mem_read = 1'b1;
        mem_addr = {visit_slot_q, 2'd0};
      end
      STEP_READ1: begin
        mem_read = 1'b1;
        mem_addr = {visit_slot_q, 2'd1};
      end
      STEP_READ2: begin
        mem_read = 1'b1;
        mem_addr = {visit_slot_q, 2'd2};
      end
      STEP_WRITE0: begin
        mem_write = prev_enabled;
        mem_addr = {prev_slot, 2'd0};
        mem_wdata = word0_out;
      end
      STEP_LOAD0: begin
        mem_read = 1'b1;
        mem_addr = {visit_slot_q, 2'd3};
      end
      STEP_WRITE1: begin
        mem_write = prev_enabled;
        mem_addr = {prev_slot, 2'd1};
        mem_wdata = word1_out;
      end
      STEP_WRITE2: begin
        mem_write = prev_enabled;
        mem_addr = {prev_slot, 2'd2};
        mem_wdata = word2_out;
      end
      STEP_WRITE3: begin
        mem_write = prev_enabled;
        mem_addr = {prev_slot, 2'd3};
        mem_wdata = word3_out;
      end
      default: begin
        mem_write = update_write;
        mem_addr = {dump_slot_q, 2'd2};
        mem_wdata = {dump_early_q[15:0], dump_freq_q[15:0], dump_late_q[15:0], 16'd0};
      end
    endcase
  end

  assign mem_access = mem_read || mem_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men_q <= 1'b0;
      mem_wen_q <= 1'b0;
      mem_ren_q <= 1'b0;
      mem_read_done_q <= 1'b0;
      mem_pin_valid_q <= 1'b0;
    end else begin
      mem_men_q <= mem_access;
      mem_wen_q <= mem_write;
      mem_ren_q <= mem_read;
      mem_read_done_q <= mem_men_q && mem_ren_q;
      mem_pin_valid_q <= mem_read_done_q;
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(mem_access),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr_q <= '0;
    end else begin
      mem_addr_q <= mem_addr;
    end
  end

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(mem_write),
    .scan_en(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_q <= '0;
    end else begin
      mem_wdata_q <= mem_wdata;
    end
  end

  sram_1p_64x64 u_state (
    .clk(clk),
    .men(mem_men_q),
    .wen(mem_wen_q),
    .ren(mem_ren_q),
    .addr(mem_addr_q),
    .wdata(mem_wdata_q),
    .rdata(mem_rdata)
  );

  clock_gate u_pin_gate (
    .clk(clk),
    .enable(mem_read_done_q),
    .scan_en(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_pin_q <= '0;
    end else begin
      mem_pin_q <= mem_rdata;
    end
  end

  clock_gate u_carry_gate (
    .clk(clk),
    .enable(mem_pin_valid_q),
    .scan_en(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_carry_q <= '0;
    end else begin
      mem_carry_q <= mem_pin_q;
    end
  end

  // channel read-back, taken from the words written after the visit before
  // the requested batch, which are the words that batch fetches
  assign read_ready = !request_valid_q && !readback_valid_q;
  assign request_due = request_valid_q && request_slot_q == prev_slot
                       && request_tag_q == prev_batch[3:0] + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      readback_valid_q <= 1'b0;
    end else begin
      if (read_valid && read_ready) begin
        request_valid_q <= 1'b1;
      end else if (load1 && capture_q) begin
        request_valid_q <= 1'b0;
      end
      if (load1 && capture_q) begin
        readback_valid_q <= 1'b1;
      end else if (read_data_ack) begin
        readback_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(read_valid && read_ready),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_slot_q <= '0;
      request_tag_q <= '0;
    end else begin
      request_slot_q <= read_slot;
      request_tag_q <= read_tag;
    end
  end

  clock_gate u_readback_word0_gate (
    .clk(clk),
    .enable(step_q == STEP_WRITE0 && request_due),
    .scan_en(scan_en),
    .gated_clk(readback_word0_clk)
  );

  always_ff @(posedge readback_word0_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_enable_q <= 1'b0;
      readback_freq_q <= '0;
      readback_status_q <= '0;
    end else begin
      readback_enable_q <= prev_enabled;
      readback_freq_q <= prev_enabled ? carrier_freq_q : 24'd0;
      readback_status_q <= prev_enabled ? status_next[6:0] : 7'd0;
    end
  end

  clock_gate u_readback_word1_gate (
    .clk(clk),
    .enable(load1 && capture_q),
    .scan_en(scan_en),
    .gated_clk(readback_word1_clk)
  );

  always_ff @(posedge readback_word1_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_code_q <= '0;
    end else begin
      readback_code_q <= readback_enable_q ? code_phase_q : 24'd0;
    end
  end

  assign read_data_valid = readback_valid_q;
  assign read_word0 = {readback_enable_q, 7'd0, readback_freq_q};
  assign read_word1 = {1'b0, readback_status_q, readback_code_q};

  // dump register; the loop filter returns the update into the early and late
  // sums, which it has read by then, and into the low bits of the frequency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
      update_pending_q <= 1'b0;
    end else begin
      if (load1 && dump_now_q) begin
        dump_valid_q <= 1'b1;
      end else if (update_freq_write) begin
        dump_valid_q <= 1'b0;
      end
      if (update_freq_write) begin
        update_pending_q <= 1'b1;
      end else if (update_write) begin
        update_pending_q <= 1'b0;
      end
    end
  end

  clock_gate u_dump_info_gate (
    .clk(clk),
    .enable(step_q == STEP_WRITE0 && dump_now),
    .scan_en(scan_en),
    .gated_clk(dump_info_clk)
  );

  always_ff @(posedge dump_info_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_slot_q <= '0;
      dump_batch_q <= '0;
      dump_first_q <= 1'b0;
      dump_count_q <= '0;
    end else begin
      dump_slot_q <= prev_slot;
      dump_batch_q <= prev_batch;
      dump_first_q <= status_q[6];
      dump_count_q <= status_q[15:7];
    end
  end

  clock_gate u_dump_freq_gate (
    .clk(clk),
    .enable((step_q == STEP_WRITE0 && dump_now) || update_freq_write),
    .scan_en(scan_en),
    .gated_clk(dump_freq_clk)
  );

  always_ff @(posedge dump_freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_freq_q <= '0;
    end else if (update_freq_write) begin
      dump_freq_q[15:0] <= update_dfreq;
    end else begin
      dump_freq_q <= carrier_freq_q;
    end
  end

  clock_gate u_dump_prompt_gate (
    .clk(clk),
    .enable(load1 && dump_now_q),
    .scan_en(scan_en),
    .gated_clk(dump_prompt_clk)
  );

  always_ff @(posedge dump_prompt_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pi_q <= '0;
      dump_pq_q <= '0;
    end else begin
      dump_pi_q <= integ_pi_q;
      dump_pq_q <= integ_pq;
    end
  end

  clock_gate u_dump_sums_gate (
    .clk(clk),
    .enable((load1 && dump_now_q) || update_phase_code_write),
    .scan_en(scan_en),
    .gated_clk(dump_sums_clk)
  );

  always_ff @(posedge dump_sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_early_q <= '0;
      dump_late_q <= '0;
    end else if (update_phase_code_write) begin
      dump_early_q[15:0] <= update_dphase;
      dump_late_q[15:0] <= update_dcode;
    end else begin
      dump_early_q <= magnitude_sum(integ_ei, integ_eq_q);
      dump_late_q <= magnitude_sum(integ_li_q, integ_lq_q);
    end
  end

  // The loop filter returns an update within a few cycles, and the free
  // memory cycles before the next boundary write it; a new dump must find
  // the register empty.
  dump_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      !(step_q == STEP_WRITE0 && dump_now && (dump_valid_q || update_pending_q)));

  assign dump_valid = dump_valid_q;
  assign dump_channel = {LANE_BITS, dump_slot_q};
  assign dump_batch = dump_batch_q;
  assign dump_first = dump_first_q;
  assign dump_count = dump_count_q;
  assign dump_freq = dump_freq_q;
  assign dump_pi = dump_pi_q;
  assign dump_pq = dump_pq_q;
  assign dump_early = dump_early_q;
  assign dump_late = dump_late_q;

endmodule
