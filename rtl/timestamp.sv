module timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pair_stored,
  output logic [47:0] sample_count,

  input  logic        stamp_load,
  input  logic [4:0]  stamp_batch,
  output logic [47:0] stamp_count
);

  logic        count_clk;
  logic        request_clk;
  logic        stamp_clk;
  logic        stamp_pending_q;
  logic [4:0]  stamp_batch_q;
  logic [46:0] pairs_q;
  logic [43:0] stamp_q;
  logic [38:0] batch_high;
  logic        borrow;

  // stored-sample count, always even
  // the gate stays open during reset, so the count clears even where a
  // simulator sees no reset edge
  clock_gate u_count_gate (
    .clk(clk),
    .enable(pair_stored || !rst_n),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_q <= '0;
    end else begin
      pairs_q <= pairs_q + 47'd1;
    end
  end

  assign sample_count = {pairs_q, 1'b0};

  // full batch number from its low five bits, two cycles after the request
  // The dumped batch is complete, so it lies below the count of complete
  // batches and at most 31 batches behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_pending_q <= 1'b0;
    end else begin
      stamp_pending_q <= stamp_load;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(stamp_load),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_batch_q <= '0;
    end else begin
      stamp_batch_q <= stamp_batch;
    end
  end

  assign borrow = stamp_batch_q >= sample_count[8:4];
  assign batch_high = sample_count[47:9] - {38'd0, borrow};

  clock_gate u_stamp_gate (
    .clk(clk),
    .enable(stamp_pending_q),
    .scan_en(scan_en),
    .gated_clk(stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= {batch_high, stamp_batch_q};
    end
  end

  assign stamp_count = {stamp_q, 4'hF};

endmodule
