module acq_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] sample_count,
  output logic        ring_b_men,
  output logic [7:0]  ring_b_addr,
  input  logic [31:0] ring_b_rdata,
  input  logic [23:0] cfg_doppler_start,
  input  logic [23:0] cfg_doppler_step,
  input  logic [5:0]  cfg_bins_m1,
  input  logic [3:0]  cfg_dwell_m1,
  input  logic [3:0]  cfg_mul_shift,
  input  logic [3:0]  cfg_pow_shift,
  input  logic [23:0] cfg_threshold,
  input  logic        cfg_continuous,
  input  logic        search_start,
  input  logic        search_stop,
  input  logic        spec_wr_valid,
  input  logic [7:0]  spec_wr_addr,
  input  logic [63:0] spec_wr_data,
  output logic        running,
  output logic [5:0]  current_bin,
  output logic        list_clear,
  output logic        cand_valid,
  output logic [5:0]  cand_bin,
  output logic [7:0]  cand_code,
  output logic [23:0] cand_power,
  output logic        step_done,
  output logic        list_expire,
  output logic        evt_sweep_valid,
  output logic        evt_sweep_stopped,
  output logic [15:0] evt_sweep_cycles
);

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bitrev8[bit_index] = value[7 - bit_index];
    end
  endfunction

  // search state
  logic        preparing;
  logic        busy;
  logic        stepping;
  logic        stop_pending;
  logic [7:0]  block_end;
  logic [7:0]  block_lead;
  logic [9:0]  step_index;
  logic        block_ready;
  logic        stop_now;
  logic        step_start;
  logic        issue_start;
  logic        step_end;
  logic        pass_end;

  // modulo 256 blocks, since the search is never more than one block behind the capture
  assign block_lead = sample_count[15:8] - block_end;
  assign block_ready = ~block_lead[7];
  assign stepping = preparing | busy;
  assign stop_now = running & ~stepping & search_stop & ~search_start;
  assign step_start = running & ~stepping & block_ready & ~search_start & ~search_stop;

  // configuration taken at the start of each step
  logic [3:0]  mul_shift;
  logic [3:0]  pow_shift;
  logic [23:0] threshold;
  logic [5:0]  bins_m1;
  logic [4:0]  dwell;
  logic [23:0] doppler_start;
  logic [23:0] doppler_step;
  logic        ring_half;
  logic        clk_config;

  clock_gate u_cg_config (
    .clk(clk),
    .enable(step_start),
    .scan_en(scan_en),
    .gated_clk(clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      mul_shift <= '0;
      pow_shift <= '0;
      threshold <= '0;
      bins_m1 <= '0;
      dwell <= '0;
      doppler_start <= '0;
      doppler_step <= '0;
      ring_half <= 1'b0;
    end else begin
      mul_shift <= cfg_mul_shift;
      pow_shift <= cfg_pow_shift;
      threshold <= cfg_threshold;
      bins_m1 <= cfg_bins_m1;
      dwell <= {1'b0, cfg_dwell_m1} + 5'd1;
      doppler_start <= cfg_doppler_start;
      doppler_step <= cfg_doppler_step;
      ring_half <= ~block_end[0];
    end
  end

  // bin and place in the dwell: step_index / dwell, two quotient bits a cycle
  logic [2:0]  prepare_count;
  logic [4:0]  high_partial;
  logic        high_bit;
  logic [3:0]  high_place;
  logic [4:0]  low_partial;
  logic        low_bit;
  logic [3:0]  low_place;
  logic [9:0]  bin;
  logic [3:0]  dwell_place;
  logic        clk_divide;

  assign high_partial = {dwell_place, bin[9]};
  assign high_bit = high_partial >= dwell;
  assign high_place = high_bit ? 4'(high_partial - dwell) : high_partial[3:0];
  assign low_partial = {high_place, bin[8]};
  assign low_bit = low_partial >= dwell;
  assign low_place = low_bit ? 4'(low_partial - dwell) : low_partial[3:0];
  assign issue_start = preparing & (prepare_count == 3'd4) & ~search_start;

  clock_gate u_cg_divide (
    .clk(clk),
    .enable(step_start | preparing),
    .scan_en(scan_en),
    .gated_clk(clk_divide)
  );

  always_ff @(posedge clk_divide or negedge rst_n) begin
    if (!rst_n) begin
      prepare_count <= '0;
      bin <= '0;
      dwell_place <= '0;
    end else if (step_start) begin
      prepare_count <= '0;
      bin <= step_index;
      dwell_place <= '0;
    end else begin
      prepare_count <= prepare_count + 3'd1;
      bin <= {bin[7:0], high_bit, low_bit};
      dwell_place <= low_place;
    end
  end

  logic first_block;
  logic last_block;
  logic sweep_last;

  assign first_block = dwell_place == 4'd0;
  assign last_block = {1'b0, dwell_place} == dwell - 5'd1;
  assign sweep_last = last_block ? (bin >= {4'd0, bins_m1}) : (bin > {4'd0, bins_m1});

  // carrier frequency of the step: bin * step accumulated two quotient bits at a
  // time, one cycle behind the division, then the start frequency added
  logic [23:0] frequency;
  logic [23:0] bin_offset;
  logic [23:0] offset_high;
  logic [23:0] offset_low;
  logic        accumulate;
  logic        first_cycle;
  logic        second_cycle;
  logic        clk_offset;
  logic        clk_frequency;

  assign offset_high = bin[1] ? {doppler_step[22:0], 1'b0} : 24'd0;
  assign offset_low = bin[0] ? doppler_step : 24'd0;
  assign accumulate = step_start | (preparing & (prepare_count != 3'd0)) | first_cycle;

  clock_gate u_cg_offset (
    .clk(clk),
    .enable(accumulate),
    .scan_en(scan_en),
    .gated_clk(clk_offset)
  );

  always_ff @(posedge clk_offset or negedge rst_n) begin
    if (!rst_n) begin
      bin_offset <= '0;
    end else if (step_start) begin
      bin_offset <= '0;
    end else begin
      bin_offset <= {bin_offset[21:0], 2'b00} + offset_high + offset_low;
    end
  end

  clock_gate u_cg_frequency (
    .clk(clk),
    .enable(second_cycle),
    .scan_en(scan_en),
    .gated_clk(clk_frequency)
  );

  always_ff @(posedge clk_frequency or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= doppler_start + bin_offset;
    end
  end

  // sweep end and events
  logic stop_seen;
  logic search_end;
  logic sweep_event;
  logic sweep_stopped;

  assign stop_seen = stop_pending | search_stop;
  assign search_end = stop_now | (step_end & (stop_seen | (sweep_last & ~cfg_continuous)));
  assign sweep_event = stop_now | (step_end & (stop_seen | sweep_last));
  assign sweep_stopped = stop_now | ~sweep_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      preparing <= 1'b0;
      busy <= 1'b0;
      stop_pending <= 1'b0;
    end else if (search_start) begin
      running <= 1'b1;
      preparing <= 1'b0;
      busy <= 1'b0;
      stop_pending <= 1'b0;
    end else begin
      if (search_end) begin
        running <= 1'b0;
      end
      if (step_start) begin
        preparing <= 1'b1;
      end else if (issue_start) begin
        preparing <= 1'b0;
      end
      if (issue_start) begin
        busy <= 1'b1;
      end else if (step_end) begin
        busy <= 1'b0;
      end
      if (step_end) begin
        stop_pending <= 1'b0;
      end else if (search_stop & stepping) begin
        stop_pending <= 1'b1;
      end
    end
  end

  // block and step of the sweep
  logic clk_control;

  clock_gate u_cg_control (
    .clk(clk),
    .enable(search_start | step_end),
    .scan_en(scan_en),
    .gated_clk(clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= '0;
      step_index <= '0;
    end else if (search_start) begin
      block_end <= sample_count[15:8] + 8'(sample_count[7:0] != 8'd0) + 8'd1;
      step_index <= '0;
    end else begin
      block_end <= block_end + 8'd1;
      step_index <= sweep_last ? 10'd0 : step_index + 10'd1;
    end
  end

  // bin of the running or last step, 0 while no search runs
  // the gate stays open during reset, because the status read-back shows it
  logic clk_current;

  clock_gate u_cg_current (
    .clk(clk),
    .enable(search_start | issue_start | search_end | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(clk_current)
  );

  always_ff @(posedge clk_current or negedge rst_n) begin
    if (!rst_n) begin
      current_bin <= '0;
    end else if (issue_start) begin
      current_bin <= {bin[3:0], high_bit, low_bit};
    end else begin
      current_bin <= '0;
    end
  end

  // step cycle count and the longest step of the sweep
  logic [11:0] step_count;
  logic [11:0] step_max;
  logic [11:0] sweep_max;
  logic        clk_sequence;

  assign sweep_max = (step_count > step_max) ? step_count : step_max;

  // pass sequencer
  logic [4:0]  pass;
  logic [8:0]  pass_cycle;
  logic [8:0]  pass_length;
  logic        issue;
  logic        pass_load;
  logic        pass_fft;
  logic        pass_multiply;
  logic        pass_power;
  logic        source_b;
  logic [2:0]  stage;
  logic [4:0]  butterfly_shift;

  assign pass_length = (pass_multiply | pass_power) ? 9'd267 : 9'd139;
  assign pass_end = busy & (pass_cycle == pass_length);
  assign step_end = pass_end & pass_power;
  assign issue = busy & ~search_start & ((pass_multiply | pass_power) ? ~pass_cycle[8] : (pass_cycle[8:7] == 2'd0));

  clock_gate u_cg_sequence (
    .clk(clk),
    .enable(busy | issue_start),
    .scan_en(scan_en),
    .gated_clk(clk_sequence)
  );

  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle <= '0;
      step_count <= '0;
    end else if (issue_start) begin
      pass_cycle <= '0;
      step_count <= 12'd1;
    end else begin
      step_count <= step_count + 12'd1;
      pass_cycle <= pass_end ? 9'd0 : pass_cycle + 9'd1;
    end
  end

  logic [4:0] next_pass;
  logic       clk_pass;

  assign next_pass = issue_start ? 5'd0 : pass + 5'd1;

  clock_gate u_cg_pass (
    .clk(clk),
    .enable(issue_start | pass_end),
    .scan_en(scan_en),
    .gated_clk(clk_pass)
  );

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      pass_load <= 1'b0;
      pass_fft <= 1'b0;
      pass_multiply <= 1'b0;
      pass_power <= 1'b0;
      source_b <= 1'b0;
      stage <= '0;
      butterfly_shift <= '0;
    end else begin
      pass <= next_pass;
      pass_load <= next_pass == 5'd0;
      pass_multiply <= next_pass == 5'd9;
      pass_power <= next_pass == 5'd18;
      pass_fft <= (next_pass != 5'd0) & (next_pass != 5'd9) & (next_pass != 5'd18);
      source_b <= ~next_pass[0];
      stage <= (next_pass < 5'd9) ? 3'(next_pass - 5'd1) : 3'(next_pass - 5'd10);
      butterfly_shift <= (next_pass == 5'd9) ? {1'b0, mul_shift} : 5'd16;
    end
  end

  logic clk_max;

  clock_gate u_cg_max (
    .clk(clk),
    .enable(search_start | step_end),
    .scan_en(scan_en),
    .gated_clk(clk_max)
  );

  always_ff @(posedge clk_max or negedge rst_n) begin
    if (!rst_n) begin
      step_max <= '0;
    end else if (search_start | sweep_event) begin
      step_max <= '0;
    end else begin
      step_max <= sweep_max;
    end
  end

  logic clk_event;

  clock_gate u_cg_event (
    .clk(clk),
    .enable(sweep_event),
    .scan_en(scan_en),
    .gated_clk(clk_event)
  );

  always_ff @(posedge clk_event or negedge rst_n) begin
    if (!rst_n) begin
      evt_sweep_stopped <= 1'b0;
      evt_sweep_cycles <= '0;
    end else begin
      evt_sweep_stopped <= sweep_stopped;
      evt_sweep_cycles <= stop_now ? 16'(step_max) : 16'(sweep_max);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_sweep_valid <= 1'b0;
      step_done <= 1'b0;
      list_clear <= 1'b0;
      list_expire <= 1'b0;
    end else begin
      evt_sweep_valid <= sweep_event & ~search_start;
      step_done <= step_end & ~search_start;
      list_clear <= search_start;
      list_expire <= pass_end & (pass == 5'd17) & last_block & ~search_start;
    end
  end

  // issue delay line, tap k is high k cycles after the issue cycle
  logic [4:1] issue_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= '0;
    end else if (search_start) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[3:1], issue};
    end
  end

  // read addresses
  logic [7:0] read_index;
  logic [7:0] late_index;
  logic [6:0] twiddle_mask;

  assign read_index = pass_cycle[7:0];
  assign late_index = pass_cycle[7:0] - 8'd1;
  assign twiddle_mask = 7'h7F << stage;

  // ring port B
  logic ring_read;
  logic clk_ring_addr;

  assign ring_read = issue & pass_load;

  clock_gate u_cg_ring_addr (
    .clk(clk),
    .enable(ring_read),
    .scan_en(scan_en),
    .gated_clk(clk_ring_addr)
  );

  always_ff @(posedge clk_ring_addr or negedge rst_n) begin
    if (!rst_n) begin
      ring_b_addr <= '0;
    end else begin
      ring_b_addr <= {ring_half, read_index[6:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_b_men <= 1'b0;
    end else begin
      ring_b_men <= ring_read;
    end
  end

  assign first_cycle = busy & pass_load & (pass_cycle == 9'd0);
  assign second_cycle = busy & pass_load & (pass_cycle == 9'd1);

  // datapath units
  logic        nco_valid;
  logic [31:0] nco_even;
  logic [31:0] nco_odd;
  logic [31:0] ring_hold;
  logic [31:0] first_hold;
  logic [31:0] second_hold;
  logic [31:0] twiddle_hold;
  logic [31:0] surface_hold;
  logic [31:0] sum_word;
  logic        product_valid;
  logic [31:0] product_word;
  logic        surface_write;
  logic [7:0]  surface_write_addr;
  logic [31:0] surface_wdata;

  acq_nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(search_start),
    .start(step_start),
    .frequency(frequency),
    .advance(issue_delay[3] & pass_load),
    .ring_word(ring_hold),
    .out_valid(nco_valid),
    .even_word(nco_even),
    .odd_word(nco_odd)
  );

  acq_butterfly u_butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(search_start),
    .multiply(pass_multiply),
    .shift(butterfly_shift),
    .in_valid(issue_delay[4] & (pass_fft | pass_multiply)),
    .a_word(first_hold),
    .b_word(second_hold),
    .twiddle_word(twiddle_hold),
    .sum_word(sum_word),
    .out_valid(product_valid),
    .product_word(product_word)
  );

  acq_power u_power (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(search_start),
    .start(step_start),
    .first(first_block),
    .last(last_block),
    .pow_shift(pow_shift),
    .threshold(threshold),
    .in_valid(issue_delay[4] & pass_power),
    .y_word(first_hold),
    .surface_word(surface_hold),
    .surface_write(surface_write),
    .surface_addr(surface_write_addr),
    .surface_wdata(surface_wdata),
    .cand_valid(cand_valid),
    .cand_code(cand_code),
    .cand_power(cand_power)
  );

  assign cand_bin = bin[5:0];

  // bank writes
  logic       sum_write;
  logic       product_write;
  logic [7:0] first_count;
  logic [7:0] second_count;
  logic       clk_first_count;
  logic       clk_second_count;

  assign sum_write = issue_delay[4] & pass_fft;
  assign product_write = product_valid & (pass_fft | pass_multiply);

  clock_gate u_cg_first_count (
    .clk(clk),
    .enable(step_start | pass_end | nco_valid | sum_write),
    .scan_en(scan_en),
    .gated_clk(clk_first_count)
  );

  always_ff @(posedge clk_first_count or negedge rst_n) begin
    if (!rst_n) begin
      first_count <= '0;
    end else if (step_start | pass_end) begin
      first_count <= '0;
    end else begin
      first_count <= first_count + 8'd1;
    end
  end

  clock_gate u_cg_second_count (
    .clk(clk),
    .enable(step_start | pass_end | product_write),
    .scan_en(scan_en),
    .gated_clk(clk_second_count)
  );

  always_ff @(posedge clk_second_count or negedge rst_n) begin
    if (!rst_n) begin
      second_count <= '0;
    end else if (step_start | pass_end) begin
      second_count <= '0;
    end else begin
      second_count <= second_count + 8'd1;
    end
  end

  // bank port requests
  // in a transform pass the halved sum reaches port A three cycles before the
  // product reaches port B, which is safe because the two write even and odd words
  logic       a_a_read;
  logic       a_a_write;
  logic       a_b_read;
  logic       a_b_write;
  logic       b_a_read;
  logic       b_a_write;
  logic       b_b_read;
  logic       b_b_write;
  logic [7:0] a_a_addr;
  logic [7:0] a_b_addr;
  logic [7:0] b_a_addr;
  logic [7:0] b_b_addr;

  assign a_a_read = issue & ((pass_fft & ~source_b) | pass_multiply);
  assign a_b_read = issue & pass_fft & ~source_b;
  assign b_a_read = issue & ((pass_fft & source_b) | pass_power);
  assign b_b_read = issue & pass_fft & source_b;
  assign a_a_write = nco_valid | (sum_write & source_b);
  assign a_b_write = nco_valid | (product_write & pass_fft & source_b);
  assign b_a_write = sum_write & ~source_b;
  assign b_b_write = product_write & (pass_multiply | ~source_b);

  always_comb begin
    if (a_a_read) begin
      a_a_addr = pass_multiply ? bitrev8(read_index) : {1'b0, read_index[6:0]};
    end else begin
      a_a_addr = {first_count[6:0], 1'b0};
    end
    if (a_b_read) begin
      a_b_addr = {1'b1, read_index[6:0]};
    end else if (pass_load) begin
      a_b_addr = {first_count[6:0], 1'b1};
    end else begin
      a_b_addr = {second_count[6:0], 1'b1};
    end
    if (b_a_read) begin
      b_a_addr = pass_power ? bitrev8(read_index) : {1'b0, read_index[6:0]};
    end else begin
      b_a_addr = {first_count[6:0], 1'b0};
    end
    if (b_b_read) begin
      b_b_addr = {1'b1, read_index[6:0]};
    end else if (pass_multiply) begin
      b_b_addr = second_count;
    end else begin
      b_b_addr = {second_count[6:0], 1'b1};
    end
  end

  // bank pin registers
  logic        bank_a_a_men;
  logic        bank_a_a_wen;
  logic        bank_a_a_ren;
  logic [7:0]  bank_a_a_addr;
  logic [31:0] bank_a_a_wdata;
  logic        bank_a_b_men;
  logic        bank_a_b_wen;
  logic        bank_a_b_ren;
  logic [7:0]  bank_a_b_addr;
  logic [31:0] bank_a_b_wdata;
  logic        bank_b_a_men;
  logic        bank_b_a_wen;
  logic        bank_b_a_ren;
  logic [7:0]  bank_b_a_addr;
  logic [31:0] bank_b_a_wdata;
  logic        bank_b_b_men;
  logic        bank_b_b_wen;
  logic        bank_b_b_ren;
  logic [7:0]  bank_b_b_addr;
  logic [31:0] bank_b_b_wdata;
  logic        clk_bank_a_a;
  logic        clk_bank_a_b;
  logic        clk_bank_b_a;
  logic        clk_bank_b_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_a_men <= 1'b0;
      bank_a_a_wen <= 1'b0;
      bank_a_a_ren <= 1'b0;
      bank_a_b_men <= 1'b0;
      bank_a_b_wen <= 1'b0;
      bank_a_b_ren <= 1'b0;
      bank_b_a_men <= 1'b0;
      bank_b_a_wen <= 1'b0;
      bank_b_a_ren <= 1'b0;
      bank_b_b_men <= 1'b0;
      bank_b_b_wen <= 1'b0;
      bank_b_b_ren <= 1'b0;
    end else begin
      bank_a_a_men <= a_a_read | a_a_write;
      bank_a_a_wen <= a_a_write;
      bank_a_a_ren <= a_a_read;
      bank_a_b_men <= a_b_read | a_b_write;
      bank_a_b_wen <= a_b_write;
      bank_a_b_ren <= a_b_read;
      bank_b_a_men <= b_a_read | b_a_write;
      bank_b_a_wen <= b_a_write;
      bank_b_a_ren <= b_a_read;
      bank_b_b_men <= b_b_read | b_b_write;
      bank_b_b_wen <= b_b_write;
      bank_b_b_ren <= b_b_read;
    end
  end

  clock_gate u_cg_bank_a_a (
    .clk(clk),
    .enable(a_a_read | a_a_write),
    .scan_en(scan_en),
    .gated_clk(clk_bank_a_a)
  );

  always_ff @(posedge clk_bank_a_a or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_a_addr <= '0;
      bank_a_a_wdata <= '0;
    end else begin
      bank_a_a_addr <= a_a_addr;
      bank_a_a_wdata <= pass_load ? nco_even : sum_word;
    end
  end

  clock_gate u_cg_bank_a_b (
    .clk(clk),
    .enable(a_b_read | a_b_write),
    .scan_en(scan_en),
    .gated_clk(clk_bank_a_b)
  );

  always_ff @(posedge clk_bank_a_b or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_b_addr <= '0;
      bank_a_b_wdata <= '0;
    end else begin
      bank_a_b_addr <= a_b_addr;
      bank_a_b_wdata <= pass_load ? nco_odd : product_word;
    end
  end

  clock_gate u_cg_bank_b_a (
    .clk(clk),
    .enable(b_a_read | b_a_write),
    .scan_en(scan_en),
    .gated_clk(clk_bank_b_a)
  );

  always_ff @(posedge clk_bank_b_a or negedge rst_n) begin
    if (!rst_n) begin
      bank_b_a_addr <= '0;
      bank_b_a_wdata <= '0;
    end else begin
      bank_b_a_addr <= b_a_addr;
      bank_b_a_wdata <= sum_word;
    end
  end

  clock_gate u_cg_bank_b_b (
    .clk(clk),
    .enable(b_b_read | b_b_write),
    .scan_en(scan_en),
    .gated_clk(clk_bank_b_b)
  );

  always_ff @(posedge clk_bank_b_b or negedge rst_n) begin
    if (!rst_n) begin
      bank_b_b_addr <= '0;
      bank_b_b_wdata <= '0;
    end else begin
      bank_b_b_addr <= b_b_addr;
      bank_b_b_wdata <= product_word;
    end
  end

  // spectrum pin registers, host writes only while no search runs
  // the engine reads one cycle after the bank words, because the twiddle is first
  // needed in the multiply stage
  logic        spectrum_read;
  logic [7:0]  spectrum_read_addr;
  logic        spectrum_men;
  logic        spectrum_wen;
  logic        spectrum_ren;
  logic [7:0]  spectrum_addr;
  logic [63:0] spectrum_wdata;
  logic        clk_spectrum;

  assign spectrum_read = issue_delay[1] & (pass_fft | pass_multiply);
  assign spectrum_read_addr = pass_multiply ? late_index : {1'b0, late_index[6:0] & twiddle_mask};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_men <= 1'b0;
      spectrum_wen <= 1'b0;
      spectrum_ren <= 1'b0;
    end else begin
      spectrum_men <= spectrum_read | spec_wr_valid;
      spectrum_wen <= ~spectrum_read & spec_wr_valid;
      spectrum_ren <= spectrum_read;
    end
  end

  clock_gate u_cg_spectrum (
    .clk(clk),
    .enable(spectrum_read | spec_wr_valid),
    .scan_en(scan_en),
    .gated_clk(clk_spectrum)
  );

  always_ff @(posedge clk_spectrum or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_addr <= '0;
      spectrum_wdata <= '0;
    end else begin
      spectrum_addr <= spectrum_read ? spectrum_read_addr : spec_wr_addr;
      spectrum_wdata <= spec_wr_data;
    end
  end

  // surface port A reads, one cycle behind the bank read of the same cell
  logic       surface_read;
  logic       surface_a_men;
  logic [7:0] surface_a_addr;
  logic       clk_surface_addr;

  assign surface_read = issue_delay[1] & pass_power & ~first_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surface_a_men <= 1'b0;
    end else begin
      surface_a_men <= surface_read;
    end
  end

  clock_gate u_cg_surface_addr (
    .clk(clk),
    .enable(surface_read),
    .scan_en(scan_en),
    .gated_clk(clk_surface_addr)
  );

  always_ff @(posedge clk_surface_addr or negedge rst_n) begin
    if (!rst_n) begin
      surface_a_addr <= '0;
    end else begin
      surface_a_addr <= late_index;
    end
  end

  // memories
  logic [31:0] bank_a_a_rdata;
  logic [31:0] bank_a_b_rdata;
  logic [31:0] bank_b_a_rdata;
  logic [31:0] bank_b_b_rdata;
  logic [63:0] spectrum_rdata;
  logic [31:0] surface_a_rdata;
  logic [31:0] surface_b_rdata;

  sram_2p_256x32 u_bank_a (
    .clk(clk),
    .a_men(bank_a_a_men),
    .a_wen(bank_a_a_wen),
    .a_ren(bank_a_a_ren),
    .a_addr(bank_a_a_addr),
    .a_wdata(bank_a_a_wdata),
    .a_rdata(bank_a_a_rdata),
    .b_men(bank_a_b_men),
    .b_wen(bank_a_b_wen),
    .b_ren(bank_a_b_ren),
    .b_addr(bank_a_b_addr),
    .b_wdata(bank_a_b_wdata),
    .b_rdata(bank_a_b_rdata)
  );

  sram_2p_256x32 u_bank_b (
    .clk(clk),
    .a_men(bank_b_a_men),
    .a_wen(bank_b_a_wen),
    .a_ren(bank_b_a_ren),
    .a_addr(bank_b_a_addr),
    .a_wdata(bank_b_a_wdata),
    .a_rdata(bank_b_a_rdata),
    .b_men(bank_b_b_men),
    .b_wen(bank_b_b_wen),
    .b_ren(bank_b_b_ren),
    .b_addr(bank_b_b_addr),
    .b_wdata(bank_b_b_wdata),
    .b_rdata(bank_b_b_rdata)
  );

  sram_1p_256x64 u_spectrum (
    .clk(clk),
    .men(spectrum_men),
    .wen(spectrum_wen),
    .ren(spectrum_ren),
    .addr(spectrum_addr),
    .wdata(spectrum_wdata),
    .rdata(spectrum_rdata)
  );

  sram_2p_256x32 u_surface (
    .clk(clk),
    .a_men(surface_a_men),
    .a_wen(1'b0),
    .a_ren(surface_a_men),
    .a_addr(surface_a_addr),
    .a_wdata(32'd0),
    .a_rdata(surface_a_rdata),
    .b_men(surface_write),
    .b_wen(surface_write),
    .b_ren(1'b0),
    .b_addr(surface_write_addr),
    .b_wdata(surface_wdata),
    .b_rdata(surface_b_rdata)
  );

  // read capture at the macro pins
  logic [31:0] ring_capture;
  logic [31:0] bank_a_a_capture;
  logic [31:0] bank_a_b_capture;
  logic [31:0] bank_b_a_capture;
  logic [31:0] bank_b_b_capture;
  logic [63:0] spectrum_capture;
  logic [31:0] surface_capture;
  logic        ring_capture_en;
  logic        bank_a_a_capture_en;
  logic        bank_a_b_capture_en;
  logic        bank_b_a_capture_en;
  logic        bank_b_b_capture_en;
  logic        spectrum_capture_en;
  logic        surface_capture_en;
  logic        clk_ring_capture;
  logic        clk_bank_a_a_capture;
  logic        clk_bank_a_b_capture;
  logic        clk_bank_b_a_capture;
  logic        clk_bank_b_b_capture;
  logic        clk_spectrum_capture;
  logic        clk_surface_capture;

  assign ring_capture_en = issue_delay[2] & pass_load;
  assign bank_a_a_capture_en = issue_delay[2] & ((pass_fft & ~source_b) | pass_multiply);
  assign bank_a_b_capture_en = issue_delay[2] & pass_fft & ~source_b;
  assign bank_b_a_capture_en = issue_delay[2] & ((pass_fft & source_b) | pass_power);
  assign bank_b_b_capture_en = issue_delay[2] & pass_fft & source_b;
  assign spectrum_capture_en = issue_delay[3] & (pass_fft | pass_multiply);
  assign surface_capture_en = issue_delay[3] & pass_power & ~first_block;

  clock_gate u_cg_ring_capture (
    .clk(clk),
    .enable(ring_capture_en),
    .scan_en(scan_en),
    .gated_clk(clk_ring_capture)
  );

  always_ff @(posedge clk_ring_capture or negedge rst_n) begin
    if (!rst_n) begin
      ring_capture <= '0;
    end else begin
      ring_capture <= ring_b_rdata;
    end
  end

  clock_gate u_cg_bank_a_a_capture (
    .clk(clk),
    .enable(bank_a_a_capture_en),
    .scan_en(scan_en),
    .gated_clk(clk_bank_a_a_capture)
  );

  always_ff @(posedge clk_bank_a_a_capture or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_a_capture <= '0;
    end else begin
      bank_a_a_capture <= bank_a_a_rdata;
    end
  end

  clock_gate u_cg_bank_a_b_capture (
    .clk(clk),
    .enable(bank_a_b_capture_en),
    .scan_en(scan_en),
    .gated_clk(clk_bank_a_b_capture)
  );

  always_ff @(posedge clk_bank_a_b_capture or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_b_capture <= '0;
    end else begin
      bank_a_b_capture <= bank_a_b_rdata;
    end
  end

  clock_gate u_cg_bank_b_a_capture (
    .clk(clk),
    .enable(bank_b_a_capture_en),
    .scan_en(scan_en),
    .gated_clk(clk_bank_b_a_capture)
  );

  always_ff @(posedge clk_bank_b_a_capture or negedge rst_n) begin
    if (!rst_n) begin
      bank_b_a_capture <= '0;
    end else begin
      bank_b_a_capture <= bank_b_a_rdata;
    end
  end

  clock_gate u_cg_bank_b_b_capture (
    .clk(clk),
    .enable(bank_b_b_capture_en),
    .scan_en(scan_en),
    .gated_clk(clk_bank_b_b_capture)
  );

  always_ff @(posedge clk_bank_b_b_capture or negedge rst_n) begin
    if (!rst_n) begin
      bank_b_b_capture <= '0;
    end else begin
      bank_b_b_capture <= bank_b_b_rdata;
    end
  end

  clock_gate u_cg_spectrum_capture (
    .clk(clk),
    .enable(spectrum_capture_en),
    .scan_en(scan_en),
    .gated_clk(clk_spectrum_capture)
  );

  always_ff @(posedge clk_spectrum_capture or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_capture <= '0;
    end else begin
      spectrum_capture <= spectrum_rdata;
    end
  end

  clock_gate u_cg_surface_capture (
    .clk(clk),
    .enable(surface_capture_en),
    .scan_en(scan_en),
    .gated_clk(clk_surface_capture)
  );

  always_ff @(posedge clk_surface_capture or negedge rst_n) begin
    if (!rst_n) begin
      surface_capture <= '0;
    end else begin
      surface_capture <= surface_a_rdata;
    end
  end

  // second stage, carrying the captured words to the datapath
  logic clk_ring_hold;
  logic clk_first_hold;
  logic clk_second_hold;
  logic clk_twiddle_hold;
  logic clk_surface_hold;

  clock_gate u_cg_ring_hold (
    .clk(clk),
    .enable(issue_delay[3] & pass_load),
    .scan_en(scan_en),
    .gated_clk(clk_ring_hold)
  );

  always_ff @(posedge clk_ring_hold or negedge rst_n) begin
    if (!rst_n) begin
      ring_hold <= '0;
    end else begin
      ring_hold <= ring_capture;
    end
  end

  clock_gate u_cg_first_hold (
    .clk(clk),
    .enable(issue_delay[3] & ~pass_load),
    .scan_en(scan_en),
    .gated_clk(clk_first_hold)
  );

  always_ff @(posedge clk_first_hold or negedge rst_n) begin
    if (!rst_n) begin
      first_hold <= '0;
    end else begin
      first_hold <= source_b ? bank_b_a_capture : bank_a_a_capture;
    end
  end

  clock_gate u_cg_second_hold (
    .clk(clk),
    .enable(issue_delay[3] & pass_fft),
    .scan_en(scan_en),
    .gated_clk(clk_second_hold)
  );

  always_ff @(posedge clk_second_hold or negedge rst_n) begin
    if (!rst_n) begin
      second_hold <= '0;
    end else begin
      second_hold <= source_b ? bank_b_b_capture : bank_a_b_capture;
    end
  end

  clock_gate u_cg_twiddle_hold (
    .clk(clk),
    .enable(issue_delay[4] & (pass_fft | pass_multiply)),
    .scan_en(scan_en),
    .gated_clk(clk_twiddle_hold)
  );

  always_ff @(posedge clk_twiddle_hold or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_hold <= '0;
    end else begin
      twiddle_hold <= pass_multiply ? spectrum_capture[31:0] : spectrum_capture[63:32];
    end
  end

  clock_gate u_cg_surface_hold (
    .clk(clk),
    .enable(issue_delay[4] & pass_power & ~first_block),
    .scan_en(scan_en),
    .gated_clk(clk_surface_hold)
  );

  always_ff @(posedge clk_surface_hold or negedge rst_n) begin
    if (!rst_n) begin
      surface_hold <= '0;
    end else begin
      surface_hold <= surface_capture;
    end
  end

endmodule
