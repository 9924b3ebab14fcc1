module config_regs #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [31:0]  wr_data,
  input  logic [7:0]   rd_addr,
  output logic [31:0]  rd_data,

  input  logic         running,
  input  logic         spectrum_valid,
  input  logic [5:0]   current_bin,
  input  logic [15:0]  drop_count,

  output logic         cfg_agc_enable,
  output logic         cfg_auto_handoff,
  output logic         cfg_continuous,
  output logic [5:0]   cfg_agc_gain,
  output logic [7:0]   cfg_agc_threshold,
  output logic [7:0]   cfg_agc_high,
  output logic [7:0]   cfg_agc_low,
  output logic [23:0]  cfg_doppler_start,
  output logic [23:0]  cfg_doppler_step,
  output logic [5:0]   cfg_bins_m1,
  output logic [3:0]   cfg_dwell_m1,
  output logic [3:0]   cfg_mul_shift,
  output logic [3:0]   cfg_pow_shift,
  output logic [23:0]  cfg_threshold,
  output logic [3:0]   cfg_k_phase,
  output logic [3:0]   cfg_k_freq,
  output logic [3:0]   cfg_k_fll,
  output logic [3:0]   cfg_k_code,
  output logic [5:0]   cfg_track_length_m1,
  output logic [23:0]  cfg_lock_threshold,
  output logic [255:0] cfg_code
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_AGC = 8'h02;
  localparam logic [7:0] ADDR_DOPPLER_START = 8'h03;
  localparam logic [7:0] ADDR_DOPPLER_STEP = 8'h04;
  localparam logic [7:0] ADDR_SEARCH = 8'h05;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h06;
  localparam logic [7:0] ADDR_LOOP = 8'h07;
  localparam logic [7:0] ADDR_TRACK = 8'h08;
  localparam logic [7:0] ADDR_CODE0 = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5250_5801;

  logic       ctrl_clk;
  logic       agc_clk;
  logic       doppler_start_clk;
  logic       doppler_step_clk;
  logic       search_clk;
  logic       threshold_clk;
  logic       loop_clk;
  logic       track_clk;
  logic [7:0] code_clk;
  logic [5:0] track_length_m1;
  logic [7:0][31:0] code_word;

  // one gated clock a register
  // the gates stay open during reset, so the reset values load even where a
  // simulator sees no reset edge
  clock_gate u_cg_ctrl (
    .clk(clk),
    .enable(wr_valid && wr_addr == ADDR_CTRL || !rst_n),
    .scan_en(scan_en),
    .gated_clk(ctrl_clk)
  );

  clock_gate u_cg_agc (
    .clk(clk),
    .enable(wr_valid && wr_addr == ADDR_AGC || !rst_n),
    .scan_en(scan_en),
    .gated_clk(agc_clk)
  );

  clock_gate u_cg_doppler_start (
    .clk(clk),
    .enable(wr_valid && wr_addr == ADDR_DOPPLER_START || !rst_n),
    .scan_en(scan_en),
    .gated_clk(doppler_start_clk)
  );

  clock_gate u_cg_doppler_step (
    .clk(clk),
    .enable(wr_valid && wr_addr == ADDR_DOPPLER_STEP || !rst_n),
    .scan_en(scan_en),
    .gated_clk(doppler_step_clk)
  );

  clock_gate u_cg_search (
    .clk(clk),
    .enable(wr_valid && wr_addr == ADDR_SEARCH || !rst_n),
    .scan_en(scan_en),
    .gated_clk(search_clk)
  );

  clock_gate u_cg_threshold (
    .clk(clk),
    .enable(wr_valid && wr_addr == ADDR_THRESHOLD || !rst_n),
    .scan_en(scan_en),
    .gated_clk(threshold_clk)
  );

  clock_gate u_cg_loop (
    .clk(clk),
    .enable(wr_valid && wr_addr == ADDR_LOOP || !rst_n),
    .scan_en(scan_en),
    .gated_clk(loop_clk)
  );

  clock_gate u_cg_track (
    .clk(clk),
    .enable(wr_valid && wr_addr == ADDR_TRACK || !rst_n),
    .scan_en(scan_en),
    .gated_clk(track_clk)
  );

  // control and agc
  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_agc_enable <= 1'b0;
      cfg_auto_handoff <= 1'b0;
      cfg_continuous <= 1'b0;
    end else begin
      cfg_agc_enable <= wr_data[0];
      cfg_auto_handoff <= wr_data[1];
      cfg_continuous <= wr_data[2];
    end
  end

  always_ff @(posedge agc_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_agc_gain <= 6'd32;
      cfg_agc_threshold <= 8'h60;
      cfg_agc_high <= 8'h40;
      cfg_agc_low <= 8'h10;
    end else begin
      cfg_agc_gain <= wr_data[5:0];
      cfg_agc_threshold <= wr_data[15:8];
      cfg_agc_high <= wr_data[23:16];
      cfg_agc_low <= wr_data[31:24];
    end
  end

  // search
  always_ff @(posedge doppler_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_doppler_start <= 24'd0;
    end else begin
      cfg_doppler_start <= wr_data[23:0];
    end
  end

  always_ff @(posedge doppler_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_doppler_step <= 24'd0;
    end else begin
      cfg_doppler_step <= wr_data[23:0];
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bins_m1 <= 6'd0;
      cfg_dwell_m1 <= 4'd0;
      cfg_mul_shift <= 4'd7;
      cfg_pow_shift <= 4'd4;
    end else begin
      cfg_bins_m1 <= wr_data[5:0];
      cfg_dwell_m1 <= wr_data[11:8];
      cfg_mul_shift <= wr_data[19:16];
      cfg_pow_shift <= wr_data[23:20];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 24'h000100;
    end else begin
      cfg_threshold <= wr_data[23:0];
    end
  end

  // tracking
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_k_phase <= 4'd6;
      cfg_k_freq <= 4'd8;
      cfg_k_fll <= 4'd10;
      cfg_k_code <= 4'd8;
    end else begin
      cfg_k_phase <= wr_data[3:0];
      cfg_k_freq <= wr_data[7:4];
      cfg_k_fll <= wr_data[11:8];
      cfg_k_code <= wr_data[15:12];
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_length_m1 <= 6'd15;
      cfg_lock_threshold <= 24'h000400;
    end else begin
      track_length_m1 <= wr_data[5:0];
      cfg_lock_threshold <= wr_data[31:8];
    end
  end

  // the field reads back as written, but a length below 4 batches runs as 4
  assign cfg_track_length_m1 = track_length_m1 < 6'd3 ? 6'd3 : track_length_m1;

  // code chips
  for (genvar i = 0; i < 8; i++) begin : g_code
    logic [31:0] code_q;

    clock_gate u_cg_code (
      .clk(clk),
      .enable(wr_valid && wr_addr == ADDR_CODE0 + 8'(i) || !rst_n),
      .scan_en(scan_en),
      .gated_clk(code_clk[i])
    );

    always_ff @(posedge code_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        code_q <= 32'd0;
      end else begin
        code_q <= wr_data;
      end
    end

    assign code_word[i] = code_q;
  end

  assign cfg_code = code_word;

  // read back
  always_comb begin
    rd_data = 32'd0;
    case (rd_addr)
      ADDR_ID: rd_data = ID_VALUE;
      ADDR_CTRL: rd_data = {29'd0, cfg_continuous, cfg_auto_handoff, cfg_agc_enable};
      ADDR_AGC: rd_data = {cfg_agc_low, cfg_agc_high, cfg_agc_threshold, 2'd0, cfg_agc_gain};
      ADDR_DOPPLER_START: rd_data = {8'd0, cfg_doppler_start};
      ADDR_DOPPLER_STEP: rd_data = {8'd0, cfg_doppler_step};
      ADDR_SEARCH: rd_data = {8'd0, cfg_pow_shift, cfg_mul_shift, 4'd0, cfg_dwell_m1, 2'd0, cfg_bins_m1};
      ADDR_THRESHOLD: rd_data = {8'd0, cfg_threshold};
      ADDR_LOOP: rd_data = {16'd0, cfg_k_code, cfg_k_fll, cfg_k_freq, cfg_k_phase};
      ADDR_TRACK: rd_data = {cfg_lock_threshold, 2'd0, track_length_m1};
      ADDR_STATUS: rd_data = {drop_count, 2'd0, current_bin, 4'd0, 2'(LANES - 1), spectrum_valid, running};
      default: begin
        if (rd_addr[7:3] == ADDR_CODE0[7:3]) begin
          rd_data = code_word[rd_addr[2:0]];
        end
      end
    endcase
  end

endmodule
