module acq_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        start,
  input  logic        first,
  input  logic        last,
  input  logic [3:0]  pow_shift,
  input  logic [23:0] threshold,
  input  logic        in_valid,
  input  logic [31:0] y_word,
  input  logic [31:0] surface_word,
  output logic        surface_write,
  output logic [7:0]  surface_addr,
  output logic [31:0] surface_wdata,
  output logic        cand_valid,
  output logic [7:0]  cand_code,
  output logic [23:0] cand_power
);

  // squared magnitude
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [31:0] re_square;
  logic signed [31:0] im_square;
  logic               total_valid;
  logic [31:0]        total;
  logic               clk_total;

  assign y_re = y_word[31:16];
  assign y_im = y_word[15:0];
  assign re_square = y_re * y_re;
  assign im_square = y_im * y_im;

  clock_gate u_cg_total (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(clk_total)
  );

  always_ff @(posedge clk_total or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= re_square + im_square;
    end
  end

  // scaled power and accumulation into the surface word
  logic [31:0] scaled;
  logic [23:0] power;
  logic [24:0] accumulated;
  logic [23:0] sum;

  assign scaled = total >> pow_shift;
  assign power = (scaled[31:24] != 8'd0) ? 24'hFFFFFF : scaled[23:0];
  assign accumulated = {1'b0, power} + {1'b0, surface_word[23:0]};

  always_comb begin
    if (first) begin
      sum = power;
    end else if (accumulated[24]) begin
      sum = 24'hFFFFFF;
    end else begin
      sum = accumulated[23:0];
    end
  end

  logic [23:0] value;
  logic        clk_value;

  clock_gate u_cg_value (
    .clk(clk),
    .enable(total_valid | start),
    .scan_en(scan_en),
    .gated_clk(clk_value)
  );

  // the address starts one below zero so that the first write goes to word 0
  always_ff @(posedge clk_value or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      surface_addr <= 8'hFF;
    end else begin
      value <= sum;
      surface_addr <= start ? 8'hFF : surface_addr + 8'd1;
    end
  end

  assign surface_wdata = {8'd0, value};

  // local-maximum filter, cell 0 held until cell 255 is known
  logic        wrap_last;
  logic        wrap_first;
  logic [23:0] current;
  logic [23:0] previous;
  logic [23:0] zero_value;
  logic        zero_ge_one;
  logic        evaluate;
  logic [23:0] next_value;
  logic        next_ok;
  logic        candidate;
  logic [7:0]  code;

  assign evaluate = last & ((surface_write & (surface_addr >= 8'd2)) | wrap_last | wrap_first);
  assign next_value = wrap_last ? zero_value : value;
  assign next_ok = wrap_first ? zero_ge_one : (current >= next_value);
  assign candidate = (current >= threshold) & (current > previous) & next_ok;

  always_comb begin
    if (wrap_first) begin
      code = 8'd0;
    end else if (wrap_last) begin
      code = 8'd255;
    end else begin
      code = surface_addr - 8'd1;
    end
  end

  logic clk_filter;

  clock_gate u_cg_filter (
    .clk(clk),
    .enable(last & (surface_write | wrap_last | wrap_first)),
    .scan_en(scan_en),
    .gated_clk(clk_filter)
  );

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      previous <= '0;
    end else begin
      previous <= current;
      current <= next_value;
    end
  end

  // cell 0 and its comparison with cell 1, kept for the end of the pass
  logic clk_zero;
  logic clk_zero_ge_one;

  clock_gate u_cg_zero (
    .clk(clk),
    .enable(last & surface_write & (surface_addr == 8'd0)),
    .scan_en(scan_en),
    .gated_clk(clk_zero)
  );

  always_ff @(posedge clk_zero or negedge rst_n) begin
    if (!rst_n) begin
      zero_value <= '0;
    end else begin
      zero_value <= value;
    end
  end

  clock_gate u_cg_zero_ge_one (
    .clk(clk),
    .enable(last & surface_write & (surface_addr == 8'd1)),
    .scan_en(scan_en),
    .gated_clk(clk_zero_ge_one)
  );

  always_ff @(posedge clk_zero_ge_one or negedge rst_n) begin
    if (!rst_n) begin
      zero_ge_one <= 1'b0;
    end else begin
      zero_ge_one <= zero_value >= value;
    end
  end

  // the filter moves on in the evaluating cycle, so the candidate is then the previous cell
  assign cand_power = previous;

  logic clk_candidate;

  clock_gate u_cg_candidate (
    .clk(clk),
    .enable(evaluate),
    .scan_en(scan_en),
    .gated_clk(clk_candidate)
  );

  always_ff @(posedge clk_candidate or negedge rst_n) begin
    if (!rst_n) begin
      cand_code <= '0;
    end else begin
      cand_code <= code;
    end
  end

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      surface_write <= 1'b0;
      wrap_last <= 1'b0;
      wrap_first <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      total_valid <= in_valid & ~flush;
      surface_write <= total_valid & ~flush;
      wrap_last <= surface_write & (surface_addr == 8'd255) & ~flush;
      wrap_first <= wrap_last & ~flush;
      cand_valid <= evaluate & candidate & ~flush;
    end
  end

endmodule
