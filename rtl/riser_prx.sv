// The derivative riser_prx32 is this design at two lanes under its own top name,
// selected by the RISER_PRX32 define; without it the module is riser_prx at one lane.
`ifdef RISER_PRX32
module riser_prx32 #(
  parameter int LANES = 2
) (
`else
module riser_prx #(
  parameter int LANES = 1
) (
`endif
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        fe_sample_valid,
  input  logic [15:0] fe_sample_data,
  output logic [5:0]  fe_agc_gain,

  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  // configuration
  logic         cfg_agc_enable;
  logic         cfg_auto_handoff;
  logic         cfg_continuous;
  logic [5:0]   cfg_agc_gain;
  logic [7:0]   cfg_agc_threshold;
  logic [7:0]   cfg_agc_high;
  logic [7:0]   cfg_agc_low;
  logic [23:0]  cfg_doppler_start;
  logic [23:0]  cfg_doppler_step;
  logic [5:0]   cfg_bins_m1;
  logic [3:0]   cfg_dwell_m1;
  logic [3:0]   cfg_mul_shift;
  logic [3:0]   cfg_pow_shift;
  logic [23:0]  cfg_threshold;
  logic [3:0]   cfg_k_phase;
  logic [3:0]   cfg_k_freq;
  logic [3:0]   cfg_k_fll;
  logic [3:0]   cfg_k_code;
  logic [5:0]   cfg_track_length_m1;
  logic [23:0]  cfg_lock_threshold;
  logic [255:0] cfg_code;

  // capture, ring and timestamp
  logic               pair_stored;
  logic [47:0]        sample_count;
  logic               ring_b_men;
  logic [7:0]         ring_b_addr;
  logic [31:0]        ring_b_rdata;
  logic [LANES-1:0]   lane_ring_req;
  logic [LANES*8-1:0] lane_ring_addr;
  logic [LANES-1:0]   lane_ring_gnt;
  logic [31:0]        ring_a_rdata;
  logic               stamp_load;
  logic [4:0]         stamp_batch;
  logic [47:0]        stamp_count;

  // acquisition and peak list
  logic        search_start;
  logic        search_stop;
  logic        spec_wr_valid;
  logic [7:0]  spec_wr_addr;
  logic [63:0] spec_wr_data;
  logic        running;
  logic [5:0]  current_bin;
  logic        list_clear;
  logic        list_expire;
  logic        spectrum_valid;
  logic        cand_valid;
  logic [5:0]  cand_bin;
  logic [7:0]  cand_code;
  logic [23:0] cand_power;
  logic        step_done;
  logic        evt_sweep_valid;
  logic        evt_sweep_stopped;
  logic [15:0] evt_sweep_cycles;
  logic        host_start_valid;
  logic [5:0]  host_start_channel;
  logic [5:0]  host_start_bin;
  logic [7:0]  host_start_code;
  logic        host_stop_valid;
  logic [5:0]  host_stop_channel;
  logic        handoff_valid;
  logic [5:0]  handoff_channel;
  logic [23:0] handoff_freq;
  logic [7:0]  handoff_delay;
  logic        handoff_ready;
  logic        rec_handoff_valid;
  logic [5:0]  rec_handoff_channel;
  logic [5:0]  rec_handoff_bin;
  logic [7:0]  rec_handoff_code;
  logic [23:0] rec_handoff_power;

  // lanes
  logic [LANES*5-1:0]  lane_batch;
  logic [LANES-1:0]    lane_cmd_valid;
  logic                lane_cmd_stop;
  logic [3:0]          lane_cmd_slot;
  logic [3:0]          lane_cmd_tag;
  logic [23:0]         lane_cmd_freq;
  logic [7:0]          lane_cmd_delay;
  logic [LANES-1:0]    lane_cmd_ready;
  logic [LANES-1:0]    lane_handoff_ready;
  logic [LANES-1:0]    lane_read_valid;
  logic [3:0]          lane_read_slot;
  logic [3:0]          lane_read_tag;
  logic [LANES-1:0]    lane_read_ready;
  logic [LANES-1:0]    lane_read_data_valid;
  logic [LANES*32-1:0] lane_read_word0;
  logic [LANES*32-1:0] lane_read_word1;
  logic [LANES-1:0]    lane_read_data_ack;
  logic [LANES-1:0]    dump_valid;
  logic [LANES*6-1:0]  dump_channel;
  logic [LANES*5-1:0]  dump_batch;
  logic [LANES-1:0]    dump_first;
  logic [LANES*9-1:0]  dump_count;
  logic [LANES*24-1:0] dump_freq;
  logic [LANES*24-1:0] dump_pi;
  logic [LANES*24-1:0] dump_pq;
  logic [LANES*25-1:0] dump_early;
  logic [LANES*25-1:0] dump_late;
  logic [LANES-1:0]    update_phase_code_write;
  logic [LANES-1:0]    update_freq_write;
  logic [15:0]         update_dphase;
  logic [15:0]         update_dcode;
  logic [15:0]         update_dfreq;

  // loop filter records
  logic        rec_symbol_valid;
  logic [5:0]  rec_symbol_channel;
  logic [8:0]  rec_symbol_count;
  logic [15:0] rec_symbol_pi;
  logic [15:0] rec_symbol_pq;
  logic        rec_stamp_valid;
  logic [5:0]  rec_stamp_channel;
  logic [47:0] rec_stamp_count;
  logic [23:0] rec_stamp_freq;

  // host side
  logic        link_up;
  logic        cmd_avail;
  logic [31:0] cmd_word;
  logic        cmd_pop;
  logic [4:0]  res_free;
  logic        res_push;
  logic [31:0] res_word;
  logic        cfg_wr_valid;
  logic [7:0]  cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic [7:0]  cfg_rd_addr;
  logic [31:0] cfg_rd_data;
  logic        rec_req;
  logic [4:0]  rec_len;
  logic        rec_grant;
  logic        rec_word_valid;
  logic [31:0] rec_word;
  logic        rec_word_event;
  logic [15:0] drop_count;

  // the chains are stitched after placement
  assign scan_out = 8'd0;

  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_reset_fabric (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n)
  );

  // front end and sample ring
  capture #(
    .LANES(LANES)
  ) u_capture (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fe_sample_valid(fe_sample_valid),
    .fe_sample_data(fe_sample_data),
    .fe_agc_gain(fe_agc_gain),
    .cfg_agc_enable(cfg_agc_enable),
    .cfg_agc_gain(cfg_agc_gain),
    .cfg_agc_threshold(cfg_agc_threshold),
    .cfg_agc_high(cfg_agc_high),
    .cfg_agc_low(cfg_agc_low),
    .pair_stored(pair_stored),
    .ring_b_men(ring_b_men),
    .ring_b_addr(ring_b_addr),
    .ring_b_rdata(ring_b_rdata),
    .lane_ring_req(lane_ring_req),
    .lane_ring_addr(lane_ring_addr),
    .lane_ring_gnt(lane_ring_gnt),
    .ring_a_rdata(ring_a_rdata)
  );

  timestamp u_timestamp (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pair_stored(pair_stored),
    .sample_count(sample_count),
    .stamp_load(stamp_load),
    .stamp_batch(stamp_batch),
    .stamp_count(stamp_count)
  );

  // acquisition
  acq_engine u_acq (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sample_count(sample_count),
    .ring_b_men(ring_b_men),
    .ring_b_addr(ring_b_addr),
    .ring_b_rdata(ring_b_rdata),
    .cfg_doppler_start(cfg_doppler_start),
    .cfg_doppler_step(cfg_doppler_step),
    .cfg_bins_m1(cfg_bins_m1),
    .cfg_dwell_m1(cfg_dwell_m1),
    .cfg_mul_shift(cfg_mul_shift),
    .cfg_pow_shift(cfg_pow_shift),
    .cfg_threshold(cfg_threshold),
    .cfg_continuous(cfg_continuous),
    .search_start(search_start),
    .search_stop(search_stop),
    .spec_wr_valid(spec_wr_valid),
    .spec_wr_addr(spec_wr_addr),
    .spec_wr_data(spec_wr_data),
    .running(running),
    .current_bin(current_bin),
    .list_clear(list_clear),
    .cand_valid(cand_valid),
    .cand_bin(cand_bin),
    .cand_code(cand_code),
    .cand_power(cand_power),
    .step_done(step_done),
    .list_expire(list_expire),
    .evt_sweep_valid(evt_sweep_valid),
    .evt_sweep_stopped(evt_sweep_stopped),
    .evt_sweep_cycles(evt_sweep_cycles)
  );

  peak_list #(
    .LANES(LANES)
  ) u_peaks (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .list_clear(list_clear),
    .cand_valid(cand_valid),
    .cand_bin(cand_bin),
    .cand_code(cand_code),
    .cand_power(cand_power),
    .step_done(step_done),
    .list_expire(list_expire),
    .cfg_auto_handoff(cfg_auto_handoff),
    .cfg_doppler_start(cfg_doppler_start),
    .cfg_doppler_step(cfg_doppler_step),
    .host_start_valid(host_start_valid),
    .host_start_channel(host_start_channel),
    .host_start_bin(host_start_bin),
    .host_start_code(host_start_code),
    .host_stop_valid(host_stop_valid),
    .host_stop_channel(host_stop_channel),
    .handoff_valid(handoff_valid),
    .handoff_channel(handoff_channel),
    .handoff_freq(handoff_freq),
    .handoff_delay(handoff_delay),
    .handoff_ready(handoff_ready),
    .rec_handoff_valid(rec_handoff_valid),
    .rec_handoff_channel(rec_handoff_channel),
    .rec_handoff_bin(rec_handoff_bin),
    .rec_handoff_code(rec_handoff_code),
    .rec_handoff_power(rec_handoff_power)
  );

  // Lane i counts its batches from sample 8 * i, so its pass runs half a batch
  // after that of lane i - 1 and the lanes never dump in one interval.
  assign lane_batch[4:0] = sample_count[8:4];
  for (genvar i = 1; i < LANES; i++) begin : u_lane_batch
    assign lane_batch[5 * i +: 5] = sample_count < 48'(8 * i) ? 5'd0 : 5'((sample_count - 48'(8 * i)) >> 4);
  end

  // correlator lanes, routed by channel / 16
  for (genvar i = 0; i < LANES; i++) begin : u_lane
    corr_lane #(
      .LANE_INDEX(i)
    ) u_corr (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .ring_req(lane_ring_req[i]),
      .ring_addr(lane_ring_addr[8 * i +: 8]),
      .ring_gnt(lane_ring_gnt[i]),
      .ring_rdata(ring_a_rdata),
      .complete_batch(lane_batch[5 * i +: 5]),
      .cfg_code(cfg_code),
      .cfg_track_length_m1(cfg_track_length_m1),
      .host_cmd_valid(lane_cmd_valid[i]),
      .host_cmd_stop(lane_cmd_stop),
      .host_cmd_slot(lane_cmd_slot),
      .host_cmd_tag(lane_cmd_tag),
      .host_cmd_freq(lane_cmd_freq),
      .host_cmd_delay(lane_cmd_delay),
      .host_cmd_ready(lane_cmd_ready[i]),
      .handoff_valid(handoff_valid && handoff_channel[5:4] == 2'(i)),
      .handoff_slot(handoff_channel[3:0]),
      .handoff_freq(handoff_freq),
      .handoff_delay(handoff_delay),
      .handoff_ready(lane_handoff_ready[i]),
      .read_valid(lane_read_valid[i]),
      .read_slot(lane_read_slot),
      .read_tag(lane_read_tag),
      .read_ready(lane_read_ready[i]),
      .read_data_valid(lane_read_data_valid[i]),
      .read_word0(lane_read_word0[32 * i +: 32]),
      .read_word1(lane_read_word1[32 * i +: 32]),
      .read_data_ack(lane_read_data_ack[i]),
      .dump_valid(dump_valid[i]),
      .dump_channel(dump_channel[6 * i +: 6]),
      .dump_batch(dump_batch[5 * i +: 5]),
      .dump_first(dump_first[i]),
      .dump_count(dump_count[9 * i +: 9]),
      .dump_freq(dump_freq[24 * i +: 24]),
      .dump_pi(dump_pi[24 * i +: 24]),
      .dump_pq(dump_pq[24 * i +: 24]),
      .dump_early(dump_early[25 * i +: 25]),
      .dump_late(dump_late[25 * i +: 25]),
      .update_phase_code_write(update_phase_code_write[i]),
      .update_dphase(update_dphase),
      .update_dcode(update_dcode),
      .update_freq_write(update_freq_write[i]),
      .update_dfreq(update_dfreq)
    );
  end

  always_comb begin
    handoff_ready = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (handoff_channel[5:4] == 2'(i)) begin
        handoff_ready = lane_handoff_ready[i];
      end
    end
  end

  // loop filter
  loop_filter #(
    .LANES(LANES)
  ) u_loop (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_k_phase(cfg_k_phase),
    .cfg_k_freq(cfg_k_freq),
    .cfg_k_fll(cfg_k_fll),
    .cfg_k_code(cfg_k_code),
    .cfg_lock_threshold(cfg_lock_threshold),
    .dump_valid(dump_valid),
    .dump_channel(dump_channel),
    .dump_batch(dump_batch),
    .dump_first(dump_first),
    .dump_count(dump_count),
    .dump_freq(dump_freq),
    .dump_pi(dump_pi),
    .dump_pq(dump_pq),
    .dump_early(dump_early),
    .dump_late(dump_late),
    .update_phase_code_write(update_phase_code_write),
    .update_dphase(update_dphase),
    .update_dcode(update_dcode),
    .update_freq_write(update_freq_write),
    .update_dfreq(update_dfreq),
    .stamp_load(stamp_load),
    .stamp_batch(stamp_batch),
    .stamp_count(stamp_count),
    .rec_symbol_valid(rec_symbol_valid),
    .rec_symbol_channel(rec_symbol_channel),
    .rec_symbol_count(rec_symbol_count),
    .rec_symbol_pi(rec_symbol_pi),
    .rec_symbol_pq(rec_symbol_pq),
    .rec_stamp_valid(rec_stamp_valid),
    .rec_stamp_channel(rec_stamp_channel),
    .rec_stamp_count(rec_stamp_count),
    .rec_stamp_freq(rec_stamp_freq)
  );

  // processor interface
  host_if u_host (
    .scan_en(scan_en),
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
    .LANES(LANES)
  ) u_decoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_up(link_up),
    .cmd_avail(cmd_avail),
    .cmd_word(cmd_word),
    .cmd_pop(cmd_pop),
    .running(running),
    .sample_batch(sample_count[7:4]),
    .search_start(search_start),
    .search_stop(search_stop),
    .spec_wr_valid(spec_wr_valid),
    .spec_wr_addr(spec_wr_addr),
    .spec_wr_data(spec_wr_data),
    .spectrum_valid(spectrum_valid),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_data(cfg_rd_data),
    .host_start_valid(host_start_valid),
    .host_start_channel(host_start_channel),
    .host_start_bin(host_start_bin),
    .host_start_code(host_start_code),
    .host_stop_valid(host_stop_valid),
    .host_stop_channel(host_stop_channel),
    .lane_cmd_valid(lane_cmd_valid),
    .lane_cmd_stop(lane_cmd_stop),
    .lane_cmd_slot(lane_cmd_slot),
    .lane_cmd_tag(lane_cmd_tag),
    .lane_cmd_freq(lane_cmd_freq),
    .lane_cmd_delay(lane_cmd_delay),
    .lane_cmd_ready(lane_cmd_ready),
    .lane_read_valid(lane_read_valid),
    .lane_read_slot(lane_read_slot),
    .lane_read_tag(lane_read_tag),
    .lane_read_ready(lane_read_ready),
    .lane_read_data_valid(lane_read_data_valid),
    .lane_read_word0(lane_read_word0),
    .lane_read_word1(lane_read_word1),
    .lane_read_data_ack(lane_read_data_ack),
    .rec_req(rec_req),
    .rec_len(rec_len),
    .rec_grant(rec_grant),
    .rec_word_valid(rec_word_valid),
    .rec_word(rec_word),
    .rec_word_event(rec_word_event)
  );

  config_regs #(
    .LANES(LANES)
  ) u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_valid(cfg_wr_valid),
    .wr_addr(cfg_wr_addr),
    .wr_data(cfg_wr_data),
    .rd_addr(cfg_rd_addr),
    .rd_data(cfg_rd_data),
    .running(running),
    .spectrum_valid(spectrum_valid),
    .current_bin(current_bin),
    .drop_count(drop_count),
    .cfg_agc_enable(cfg_agc_enable),
    .cfg_auto_handoff(cfg_auto_handoff),
    .cfg_continuous(cfg_continuous),
    .cfg_agc_gain(cfg_agc_gain),
    .cfg_agc_threshold(cfg_agc_threshold),
    .cfg_agc_high(cfg_agc_high),
    .cfg_agc_low(cfg_agc_low),
    .cfg_doppler_start(cfg_doppler_start),
    .cfg_doppler_step(cfg_doppler_step),
    .cfg_bins_m1(cfg_bins_m1),
    .cfg_dwell_m1(cfg_dwell_m1),
    .cfg_mul_shift(cfg_mul_shift),
    .cfg_pow_shift(cfg_pow_shift),
    .cfg_threshold(cfg_threshold),
    .cfg_k_phase(cfg_k_phase),
    .cfg_k_freq(cfg_k_freq),
    .cfg_k_fll(cfg_k_fll),
    .cfg_k_code(cfg_k_code),
    .cfg_track_length_m1(cfg_track_length_m1),
    .cfg_lock_threshold(cfg_lock_threshold),
    .cfg_code(cfg_code)
  );

  result_mux u_results (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_up(link_up),
    .rec_symbol_valid(rec_symbol_valid),
    .rec_symbol_channel(rec_symbol_channel),
    .rec_symbol_count(rec_symbol_count),
    .rec_symbol_pi(rec_symbol_pi),
    .rec_symbol_pq(rec_symbol_pq),
    .rec_stamp_valid(rec_stamp_valid),
    .rec_stamp_channel(rec_stamp_channel),
    .rec_stamp_count(rec_stamp_count),
    .rec_stamp_freq(rec_stamp_freq),
    .rec_handoff_valid(rec_handoff_valid),
    .rec_handoff_channel(rec_handoff_channel),
    .rec_handoff_bin(rec_handoff_bin),
    .rec_handoff_code(rec_handoff_code),
    .rec_handoff_power(rec_handoff_power),
    .evt_sweep_valid(evt_sweep_valid),
    .evt_sweep_stopped(evt_sweep_stopped),
    .evt_sweep_cycles(evt_sweep_cycles),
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

endmodule
