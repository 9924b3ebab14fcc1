`timescale 1ns/1ps

module xcheck_tb;

  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam int IDLE_CYCLES = 3000;
  localparam int SAMPLES = 600;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        fe_sample_valid = 1'b0;
  logic [15:0] fe_sample_data = 16'h0;
  wire  [5:0]  fe_agc_gain;
  logic        clk_fabric = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'h0;
  wire         cmd_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  logic        res_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

`ifdef RISER_PRX32
  riser_prx32 dut (
`else
  riser_prx dut (
`endif
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .fe_sample_valid (fe_sample_valid),
    .fe_sample_data  (fe_sample_data),
    .fe_agc_gain     (fe_agc_gain),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  real    core_period_ns = 7.142;
  string  broken = "";
  bit     armed = 1'b0;
  int     errors = 0;
  string  first_error = "";
  longint core_cycle = 0;
  int     sample_count = 0;
  int     records = 0;
  int     record_fill = 0;
  int     record_length = 0;
  int     sweeps = 0;
  int     channel_reads = 0;
  logic [31:0] record_header = 32'h0;
  logic [31:0] noise = 32'h1234_5678;

  function automatic void report(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 10) $display("error at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_check();
    if (errors > 0) $display("XCHECK FAIL %s", first_error);
    else $display("XCHECK PASS");
    $finish;
  endtask

  // end soon after the first error, and never run on without end
  initial begin
    wait (errors > 0);
    #2000;
    finish_check();
  end

  initial begin
    #2.0e6;
    report("watchdog: the run did not finish");
    finish_check();
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    if (!$value$plusargs("break=%s", broken)) broken = "";
    #1;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // control outputs
  always @(negedge clk_fabric) begin
    if (armed) begin
      if ($isunknown(cmd_ready)) report($sformatf("cmd_ready is %b", cmd_ready));
      if ($isunknown(res_valid)) report($sformatf("res_valid is %b", res_valid));
      if (res_valid === 1'b1 && $isunknown(res_data)) report($sformatf("res_data is %h", res_data));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge clk_core) begin
    if (armed && $isunknown(fe_agc_gain)) report($sformatf("fe_agc_gain is %b", fe_agc_gain));
  end

  // result records
  always @(posedge clk_fabric) begin
    if (armed && res_valid === 1'b1 && res_ready === 1'b1 && !$isunknown(res_data)) begin
      if (record_fill == 0) begin
        record_header = res_data;
        record_length = int'(res_data[27:24]);
      end else if (record_header[31:28] == 4'h6 && record_header[21:16] == 6'd1 && res_data != 32'h0) begin
        report($sformatf("channel 1 was never started but reads %08h", res_data));
      end
      if (record_fill == record_length) begin
        records++;
        if (record_header[31:28] == 4'h7 && record_header[23:20] == 4'h1) sweeps++;
        if (record_header[31:28] == 4'h6) channel_reads++;
        record_fill = 0;
      end else begin
        record_fill++;
      end
    end
  end

  task automatic send(logic [31:0] word);
    @(posedge clk_fabric);
    cmd_valid <= 1'b1;
    cmd_data <= word;
    do @(posedge clk_fabric); while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;
    cmd_data <= 32'h0;
  endtask

  task automatic wait_samples(int count);
    while (sample_count < count) @(posedge clk_core);
  endtask

  // samples at the front end's rate, with random contents
  initial begin
    wait (armed);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    for (int n = 0; n < SAMPLES; n++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      repeat ((n % 64 < 23 ? 69 : 68) - 1) @(posedge clk_core);
      fe_sample_valid <= 1'b1;
      fe_sample_data <= noise[15:0];
      @(posedge clk_core);
      fe_sample_valid <= 1'b0;
      sample_count++;
    end
  end

  initial begin
    #200;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_fabric);
    armed = 1'b1;

    // an input that must not reach the outputs as an unknown
    if (broken == "cmd_valid") begin
      cmd_valid = 1'bx;
      repeat (3) @(posedge clk_fabric);
      cmd_valid = 1'b0;
    end

    repeat (IDLE_CYCLES) @(posedge clk_core);
    send(32'h0200_0009);
    send(32'h0101_0001);
    send(32'h0000_0001);
    send(32'h0801_0000);

    // a zero spectrum and one search over the next block
    send(32'h0300_0100);
    repeat (512) send(32'h0000_0000);
    wait_samples(100);
    send(32'h0400_0000);

    // one channel started, then read with a channel that never was
    wait_samples(150);
    send(32'h0600_0002);
    send(32'h0000_1000);
    send(32'h0000_0005);
    wait_samples(420);
    send(32'h0800_0000);
    send(32'h0801_0000);

    wait_samples(SAMPLES);
    repeat (2000) @(posedge clk_core);

    if (records < 5) report($sformatf("only %0d result records arrived", records));
    if (sweeps == 0) report("no sweep-done event");
    if (channel_reads < 3) report($sformatf("only %0d channel read-backs", channel_reads));
    $display("%0d records, %0d core cycles after reset", records, core_cycle);
    finish_check();
  end

endmodule
