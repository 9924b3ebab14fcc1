module capture #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               fe_sample_valid,
  input  logic [15:0]        fe_sample_data,
  output logic [5:0]         fe_agc_gain,

  input  logic               cfg_agc_enable,
  input  logic [5:0]         cfg_agc_gain,
  input  logic [7:0]         cfg_agc_threshold,
  input  logic [7:0]         cfg_agc_high,
  input  logic [7:0]         cfg_agc_low,

  output logic               pair_stored,

  input  logic               ring_b_men,
  input  logic [7:0]         ring_b_addr,
  output logic [31:0]        ring_b_rdata,

  input  logic [LANES-1:0]   lane_ring_req,
  input  logic [LANES*8-1:0] lane_ring_addr,
  output logic [LANES-1:0]   lane_ring_gnt,
  output logic [31:0]        ring_a_rdata
);

  localparam int TURN_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic                 data_clk;
  logic                 even_clk;
  logic                 index_clk;
  logic                 address_clk;
  logic                 pin_clk;
  logic                 carry_clk;
  logic                 agc_clk;
  logic                 gain_clk;

  logic                 sample_valid_q;
  logic [15:0]          sample_data_q;
  logic [15:0]          even_q;
  logic [8:0]           sample_index_q;
  logic                 write_now;
  logic                 read_now;
  logic [7:0]           read_address;
  logic [TURN_BITS-1:0] turn_q;

  logic                 a_men_q;
  logic                 a_wen_q;
  logic                 a_ren_q;
  logic [7:0]           a_addr_q;
  logic [31:0]          a_rdata;
  logic                 read_done_q;
  logic                 pin_valid_q;
  logic [31:0]          pin_q;
  logic [31:0]          carry_q;
  logic                 pair_stored_q;

  logic [7:0]           magnitude_i;
  logic [7:0]           magnitude_q;
  logic                 loud_q;
  logic                 block_last_q;
  logic                 counted_q;
  logic [8:0]           loud_count_q;
  logic [8:0]           block_total;
  logic                 block_end_q;
  logic                 above_q;
  logic                 below_q;
  logic [5:0]           gain_q;

  // port registers
  // The data register loads only on a strobe, so an odd sample stays in it
  // until the ring write two edges later; strobes are at least two cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= fe_sample_valid;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(fe_sample_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data_q <= '0;
    end else begin
      sample_data_q <= fe_sample_data;
    end
  end

  // sample pairing
  // the count gates stay open during reset, so the counts clear even where a
  // simulator sees no reset edge
  clock_gate u_index_gate (
    .clk(clk),
    .enable(sample_valid_q || !rst_n),
    .scan_en(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index_q <= '0;
    end else begin
      sample_index_q <= sample_index_q + 9'd1;
    end
  end

  clock_gate u_even_gate (
    .clk(clk),
    .enable(sample_valid_q && !sample_index_q[0]),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_q <= '0;
    end else begin
      even_q <= sample_data_q;
    end
  end

  assign write_now = sample_valid_q && sample_index_q[0];

  // port A arbitration: the capture write first, then the lane whose turn it is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else if (turn_q == TURN_BITS'(LANES - 1)) begin
      turn_q <= '0;
    end else begin
      turn_q <= turn_q + 1'b1;
    end
  end

  always_comb begin
    lane_ring_gnt = '0;
    read_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (turn_q == TURN_BITS'(lane)) begin
        lane_ring_gnt[lane] = lane_ring_req[lane] && !write_now;
        read_address = lane_ring_addr[8 * lane +: 8];
      end
    end
  end

  assign read_now = |lane_ring_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
    end else begin
      a_men_q <= write_now || read_now;
      a_wen_q <= write_now;
      a_ren_q <= read_now;
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(write_now || read_now),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_addr_q <= '0;
    end else if (write_now) begin
      a_addr_q <= sample_index_q[8:1];
    end else begin
      a_addr_q <= read_address;
    end
  end

  // ring
  sram_2p_256x32 u_ring (
    .clk(clk),
    .a_men(a_men_q),
    .a_wen(a_wen_q),
    .a_ren(a_ren_q),
    .a_addr(a_addr_q),
    .a_wdata({sample_data_q, even_q}),
    .a_rdata(a_rdata),
    .b_men(ring_b_men),
    .b_wen(1'b0),
    .b_ren(ring_b_men),
    .b_addr(ring_b_addr),
    .b_wdata(32'd0),
    .b_rdata(ring_b_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_stored_q <= 1'b0;
      read_done_q <= 1'b0;
      pin_valid_q <= 1'b0;
    end else begin
      pair_stored_q <= a_men_q && a_wen_q;
      read_done_q <= a_men_q && a_ren_q;
      pin_valid_q <= read_done_q;
    end
  end

  assign pair_stored = pair_stored_q;

  // lane read data: pin register, then carry register
  clock_gate u_pin_gate (
    .clk(clk),
    .enable(read_done_q),
    .scan_en(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_q <= '0;
    end else begin
      pin_q <= a_rdata;
    end
  end

  clock_gate u_carry_gate (
    .clk(clk),
    .enable(pin_valid_q),
    .scan_en(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_q <= '0;
    end else begin
      carry_q <= pin_q;
    end
  end

  assign ring_a_rdata = carry_q;

  // agc count over each block
  assign magnitude_i = sample_data_q[15] ? 8'(-sample_data_q[15:8]) : sample_data_q[15:8];
  assign magnitude_q = sample_data_q[7] ? 8'(-sample_data_q[7:0]) : sample_data_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_q <= 1'b0;
      block_end_q <= 1'b0;
    end else begin
      counted_q <= sample_valid_q;
      block_end_q <= counted_q && block_last_q;
    end
  end

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      loud_q <= 1'b0;
      block_last_q <= 1'b0;
    end else begin
      loud_q <= magnitude_i >= cfg_agc_threshold || magnitude_q >= cfg_agc_threshold;
      block_last_q <= sample_index_q[7:0] == 8'hFF;
    end
  end

  assign block_total = loud_count_q + {8'd0, loud_q};

  clock_gate u_agc_gate (
    .clk(clk),
    .enable(counted_q || !rst_n),
    .scan_en(scan_en),
    .gated_clk(agc_clk)
  );

  always_ff @(posedge agc_clk or negedge rst_n) begin
    if (!rst_n) begin
      loud_count_q <= '0;
      above_q <= 1'b0;
      below_q <= 1'b0;
    end else if (block_last_q) begin
      loud_count_q <= '0;
      above_q <= block_total > {1'b0, cfg_agc_high};
      below_q <= block_total < {1'b0, cfg_agc_low};
    end else begin
      loud_count_q <= block_total;
    end
  end

  // gain word
  clock_gate u_gain_gate (
    .clk(clk),
    .enable(!cfg_agc_enable || block_end_q),
    .scan_en(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= 6'd32;
    end else if (!cfg_agc_enable) begin
      gain_q <= cfg_agc_gain;
    end else if (above_q) begin
      if (gain_q != 6'd0) begin
        gain_q <= gain_q - 6'd1;
      end
    end else if (below_q) begin
      if (gain_q != 6'd63) begin
        gain_q <= gain_q + 6'd1;
      end
    end
  end

  assign fe_agc_gain = gain_q;

endmodule
