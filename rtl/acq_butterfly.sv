module acq_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        multiply,
  input  logic [4:0]  shift,
  input  logic        in_valid,
  input  logic [31:0] a_word,
  input  logic [31:0] b_word,
  input  logic [31:0] twiddle_word,
  output logic [31:0] sum_word,
  output logic        out_valid,
  output logic [31:0] product_word
);

  // operands
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a_word[31:16];
  assign a_im = a_word[15:0];
  assign b_re = multiply ? 16'sd0 : b_word[31:16];
  assign b_im = multiply ? 16'sd0 : b_word[15:0];

  // halved sum, written as soon as the operands arrive
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;

  assign sum_re = a_re + b_re + 17'sd1;
  assign sum_im = a_im + b_im + 17'sd1;
  assign sum_word = {sum_re[16:1], sum_im[16:1]};

  // difference stage
  logic               diff_valid;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic               clk_diff;

  clock_gate u_cg_diff (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(clk_diff)
  );

  always_ff @(posedge clk_diff or negedge rst_n) begin
    if (!rst_n) begin
      diff_re <= '0;
      diff_im <= '0;
    end else begin
      diff_re <= a_re - b_re;
      diff_im <= a_im - b_im;
    end
  end

  // first multiply stage: twiddle split into a signed high byte and an unsigned low byte
  logic signed [7:0]  w_re_high;
  logic signed [7:0]  w_im_high;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_low;

  assign w_re_high = twiddle_word[31:24];
  assign w_im_high = twiddle_word[15:8];
  assign w_re_low = {1'b0, twiddle_word[23:16]};
  assign w_im_low = {1'b0, twiddle_word[7:0]};

  logic               partial_valid;
  logic signed [25:0] re_high;
  logic signed [25:0] re_low;
  logic signed [25:0] im_high;
  logic signed [25:0] im_low;
  logic               clk_partial;

  clock_gate u_cg_partial (
    .clk(clk),
    .enable(diff_valid),
    .scan_en(scan_en),
    .gated_clk(clk_partial)
  );

  always_ff @(posedge clk_partial or negedge rst_n) begin
    if (!rst_n) begin
      re_high <= '0;
      re_low <= '0;
      im_high <= '0;
      im_low <= '0;
    end else begin
      re_high <= diff_re * w_re_high - diff_im * w_im_high;
      re_low <= diff_re * w_re_low - diff_im * w_im_low;
      im_high <= diff_re * w_im_high + diff_im * w_re_high;
      im_low <= diff_re * w_im_low + diff_im * w_re_low;
    end
  end

  // second multiply stage with the rounding constant
  logic [3:0]         round_index;
  logic [15:0]        round_bit;
  logic signed [34:0] round_value;

  assign round_index = 4'(shift - 5'd1);

  always_comb begin
    round_bit = '0;
    if (shift != 5'd0) begin
      round_bit[round_index] = 1'b1;
    end
  end

  assign round_value = {19'd0, round_bit};

  logic               total_valid;
  logic signed [34:0] re_total;
  logic signed [34:0] im_total;
  logic               clk_total;

  clock_gate u_cg_total (
    .clk(clk),
    .enable(partial_valid),
    .scan_en(scan_en),
    .gated_clk(clk_total)
  );

  always_ff @(posedge clk_total or negedge rst_n) begin
    if (!rst_n) begin
      re_total <= '0;
      im_total <= '0;
    end else begin
      re_total <= (35'(re_high) <<< 8) + 35'(re_low) + round_value;
      im_total <= (35'(im_high) <<< 8) + 35'(im_low) + round_value;
    end
  end

  // shift and saturate, the multiply's imaginary part negated after rounding
  logic signed [34:0] re_shifted;
  logic signed [34:0] im_shifted;
  logic signed [35:0] im_signed;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  assign re_shifted = re_total >>> shift;
  assign im_shifted = im_total >>> shift;
  assign im_signed = multiply ? -36'(im_shifted) : 36'(im_shifted);

  always_comb begin
    if (re_shifted > 35'sd32767) begin
      out_re = 16'sd32767;
    end else if (re_shifted < -35'sd32768) begin
      out_re = -16'sd32768;
    end else begin
      out_re = re_shifted[15:0];
    end
    if (im_signed > 36'sd32767) begin
      out_im = 16'sd32767;
    end else if (im_signed < -36'sd32768) begin
      out_im = -16'sd32768;
    end else begin
      out_im = im_signed[15:0];
    end
  end

  // registered here, because the bank pin registers sit far away at the macros
  logic clk_product;

  clock_gate u_cg_product (
    .clk(clk),
    .enable(total_valid),
    .scan_en(scan_en),
    .gated_clk(clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_word <= '0;
    end else begin
      product_word <= {out_re, out_im};
    end
  end

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      partial_valid <= 1'b0;
      total_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid & ~flush;
      partial_valid <= diff_valid & ~flush;
      total_valid <= partial_valid & ~flush;
      out_valid <= total_valid & ~flush;
    end
  end

endmodule
