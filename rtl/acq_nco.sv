module acq_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        start,
  input  logic [23:0] frequency,
  input  logic        advance,
  input  logic [31:0] ring_word,
  output logic        out_valid,
  output logic [31:0] even_word,
  output logic [31:0] odd_word
);

  // phase of the even sample of the next pair
  logic [23:0] phase;
  logic [23:0] odd_phase;
  logic        clk_phase;

  assign odd_phase = phase + frequency;

  clock_gate u_cg_phase (
    .clk(clk),
    .enable(start | advance),
    .scan_en(scan_en),
    .gated_clk(clk_phase)
  );

  always_ff @(posedge clk_phase or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= '0;
    end else begin
      phase <= phase + {frequency[22:0], 1'b0};
    end
  end

  // carrier table, first quarter turn
  // entry 4q + r of the table is entry r applied to the sample turned by q quarter
  // turns, with no rounding, so only the first four entries are multiplied
  function automatic logic signed [7:0] cosine(input logic [1:0] r);
    case (r)
      2'd0: cosine = 8'sd127;
      2'd1: cosine = 8'sd117;
      2'd2: cosine = 8'sd90;
      default: cosine = 8'sd49;
    endcase
  endfunction

  function automatic logic signed [7:0] sine(input logic [1:0] r);
    case (r)
      2'd0: sine = 8'sd0;
      2'd1: sine = 8'sd49;
      2'd2: sine = 8'sd90;
      default: sine = 8'sd117;
    endcase
  endfunction

  // table index, one cycle ahead of the samples
  logic       index_valid;
  logic [3:0] even_index;
  logic [3:0] odd_index;
  logic       clk_index;

  clock_gate u_cg_index (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(clk_index)
  );

  always_ff @(posedge clk_index or negedge rst_n) begin
    if (!rst_n) begin
      even_index <= '0;
      odd_index <= '0;
    end else begin
      even_index <= phase[23:20];
      odd_index <= odd_phase[23:20];
    end
  end

  // quarter turns of the samples
  logic signed [8:0] even_x;
  logic signed [8:0] even_y;
  logic signed [8:0] odd_x;
  logic signed [8:0] odd_y;

  always_comb begin
    case (even_index[3:2])
      2'd0: begin
        even_x = 9'(signed'(ring_word[15:8]));
        even_y = 9'(signed'(ring_word[7:0]));
      end
      2'd1: begin
        even_x = 9'(signed'(ring_word[7:0]));
        even_y = -9'(signed'(ring_word[15:8]));
      end
      2'd2: begin
        even_x = -9'(signed'(ring_word[15:8]));
        even_y = -9'(signed'(ring_word[7:0]));
      end
      default: begin
        even_x = -9'(signed'(ring_word[7:0]));
        even_y = 9'(signed'(ring_word[15:8]));
      end
    endcase
    case (odd_index[3:2])
      2'd0: begin
        odd_x = 9'(signed'(ring_word[31:24]));
        odd_y = 9'(signed'(ring_word[23:16]));
      end
      2'd1: begin
        odd_x = 9'(signed'(ring_word[23:16]));
        odd_y = -9'(signed'(ring_word[31:24]));
      end
      2'd2: begin
        odd_x = -9'(signed'(ring_word[31:24]));
        odd_y = -9'(signed'(ring_word[23:16]));
      end
      default: begin
        odd_x = -9'(signed'(ring_word[23:16]));
        odd_y = 9'(signed'(ring_word[31:24]));
      end
    endcase
  end

  // wipe-off
  logic signed [7:0]  even_cos;
  logic signed [7:0]  even_sin;
  logic signed [7:0]  odd_cos;
  logic signed [7:0]  odd_sin;
  logic signed [15:0] even_re;
  logic signed [15:0] even_im;
  logic signed [15:0] odd_re;
  logic signed [15:0] odd_im;

  assign even_cos = cosine(even_index[1:0]);
  assign even_sin = sine(even_index[1:0]);
  assign odd_cos = cosine(odd_index[1:0]);
  assign odd_sin = sine(odd_index[1:0]);
  assign even_re = even_x * even_cos + even_y * even_sin;
  assign even_im = even_y * even_cos - even_x * even_sin;
  assign odd_re = odd_x * odd_cos + odd_y * odd_sin;
  assign odd_im = odd_y * odd_cos - odd_x * odd_sin;

  logic clk_out;

  clock_gate u_cg_out (
    .clk(clk),
    .enable(index_valid),
    .scan_en(scan_en),
    .gated_clk(clk_out)
  );

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      even_word <= '0;
      odd_word <= '0;
    end else begin
      even_word <= {even_re, even_im};
      odd_word <= {odd_re, odd_im};
    end
  end

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      index_valid <= advance & ~flush;
      out_valid <= index_valid & ~flush;
    end
  end

endmodule
