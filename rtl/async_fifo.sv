module async_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32
) (
  input  logic             scan_en,

  input  logic             w_clk,
  input  logic             w_rst_n,
  input  logic             w_clear,
  input  logic             w_push,
  input  logic [WIDTH-1:0] w_data,
  output logic [$clog2(DEPTH):0] w_free,

  input  logic             r_clk,
  input  logic             r_rst_n,
  input  logic             r_clear,
  input  logic             r_pop,
  output logic [WIDTH-1:0] r_data,
  output logic             r_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [ADDR:0] w_bin;
  logic [ADDR:0] w_bin_next;
  logic [ADDR:0] w_gray_q;
  logic [ADDR:0] w_gray_sync;
  logic [ADDR:0] w_bin_sync;
  logic [ADDR:0] r_bin;
  logic [ADDR:0] r_bin_next;
  logic [ADDR:0] r_gray_q;
  logic [ADDR:0] r_gray_sync;
  logic [ADDR:0] r_bin_sync;
  logic [ADDR:0] w_used_next;
  logic [DEPTH-1:0][WIDTH-1:0] words;

  // write pointer
  assign w_bin_next = w_clear ? '0 : w_bin + {{ADDR{1'b0}}, w_push};
  assign w_used_next = w_bin_next - r_bin_sync;

  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      w_bin <= '0;
      w_gray_q <= '0;
      w_free <= (ADDR + 1)'(DEPTH);
    end else begin
      w_bin <= w_bin_next;
      w_gray_q <= w_bin_next ^ (w_bin_next >> 1);
      w_free <= w_clear ? (ADDR + 1)'(DEPTH) : (ADDR + 1)'(DEPTH) - w_used_next;
    end
  end

  // storage, one gated clock a word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    clock_gate u_cg_word (
      .clk(w_clk),
      .enable(w_push && !w_clear && w_bin[ADDR-1:0] == ADDR'(i)),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= w_data;
    end

    assign words[i] = word_q;
  end

  // pointer crossings
  for (genvar i = 0; i <= ADDR; i++) begin : g_sync
    sync_bit u_sync_write (
      .clk(r_clk),
      .rst_n(r_rst_n),
      .d(w_gray_q[i]),
      .q(w_gray_sync[i])
    );

    sync_bit u_sync_read (
      .clk(w_clk),
      .rst_n(w_rst_n),
      .d(r_gray_q[i]),
      .q(r_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i <= ADDR; i++) begin
      w_bin_sync[i] = ^(w_gray_sync >> i);
      r_bin_sync[i] = ^(r_gray_sync >> i);
    end
  end

  // read pointer
  assign r_bin_next = r_clear ? '0 : r_bin + {{ADDR{1'b0}}, r_pop};

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      r_bin <= '0;
      r_gray_q <= '0;
      r_empty <= 1'b1;
    end else begin
      r_bin <= r_bin_next;
      r_gray_q <= r_bin_next ^ (r_bin_next >> 1);
      r_empty <= r_clear || r_bin_next == w_bin_sync;
    end
  end

  assign r_data = words[r_bin[ADDR-1:0]];

endmodule
