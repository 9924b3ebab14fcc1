`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam real PERIOD_NS = 40.0;
  localparam real FABRIC_OFFSET_NS = 13.0;
  localparam int MARGIN = 16;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        fe_sample_valid = 1'b0;
  logic [15:0] fe_sample_data = 16'h0;
  wire  [5:0]  fe_agc_gain;
  logic        clk_fabric = 1'b0;
  logic        rst_fabric_n = 1'b1;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'h0;
  wire         cmd_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  logic        res_ready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // length and inversion of each chain, in pairs, as the chain walker wrote them
  logic [31:0] chain_words [0:2*CHAINS-1];
  int          chain_length [CHAINS];
  logic        chain_inverted [CHAINS];
  int          window = 0;
  int          shift_cycles = 0;

  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          checked [CHAINS];
  int          first_mismatch [CHAINS];
  int          unknown_before [CHAINS];
  int          core_cycle = 0;
  int          fabric_cycle = 0;
  bit          shifting = 1'b0;

  // Alternating bits, a walking one in zeros, a walking zero in ones, then alternating
  // again. The walking bit sits at a different cycle on each chain and has a window
  // longer than any chain on both sides, so a chain of any other length, or one fed
  // from another chain's input, gives a mismatch.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 2 * window) return logic'((cycle + chain) % 2);
    if (cycle <= 4 * window) return logic'(cycle == 3 * window + chain);
    if (cycle <= 6 * window + 1) return logic'(cycle != 5 * window + 1 + chain);
    return logic'((cycle + chain) % 2);
  endfunction

  // scan_out is checked and scan_in driven at the falling edge, so the bit driven
  // before rising edge n must be seen before rising edge n + length
  function automatic void step(int chain, int cycle);
    logic expected;
    if (cycle < chain_length[chain] && $isunknown(scan_out[chain])) unknown_before[chain]++;
    if (cycle >= chain_length[chain]) begin
      expected = pattern(chain, cycle - chain_length[chain]) ^ chain_inverted[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
        mismatches[chain]++;
        if ($isunknown(scan_out[chain])) unknowns[chain]++;
      end
    end
    scan_in[chain] = pattern(chain, cycle);
  endfunction

  always @(negedge clk_core) begin
    if (shifting) begin
      core_cycle++;
      for (int chain = 0; chain < CORE_CHAINS; chain++) step(chain, core_cycle);
    end
  end

  always @(negedge clk_fabric) begin
    if (shifting) begin
      fabric_cycle++;
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) step(chain, fabric_cycle);
    end
  end

  task automatic pulse_core(int cycles);
    repeat (cycles) begin
      #(PERIOD_NS / 2.0) clk_core = 1'b1;
      #(PERIOD_NS / 2.0) clk_core = 1'b0;
    end
  endtask

  task automatic pulse_fabric(int cycles);
    #(FABRIC_OFFSET_NS);
    repeat (cycles) begin
      #(PERIOD_NS / 2.0) clk_fabric = 1'b1;
      #(PERIOD_NS / 2.0) clk_fabric = 1'b0;
    end
  endtask

  task automatic pulse_both(int cycles);
    fork
      pulse_core(cycles);
      pulse_fabric(cycles);
    join
  endtask

  task automatic finish_run(string failure);
    int failed = 0;
    for (int chain = 0; chain < CHAINS && window > 0; chain++) begin
      if (mismatches[chain] > 0 || checked[chain] == 0) failed++;
      $display("chain %0d: %0d flops, unknown for %0d cycles before the flush, %0d bits checked, %0d mismatches (%0d unknown)%s",
               chain, chain_length[chain], unknown_before[chain], checked[chain], mismatches[chain], unknowns[chain],
               mismatches[chain] > 0 ? $sformatf(", first at cycle %0d", first_mismatch[chain]) : "");
    end
    if (failure != "") $display("SCAN FAIL %s", failure);
    else if (failed > 0) $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  endtask

  initial begin
    string path;
    int longest;

    if (!$value$plusargs("chains=%s", path)) finish_run("no +chains=FILE with the chain lengths");
    $readmemh(path, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[2 * chain]) || $isunknown(chain_words[2 * chain + 1])
          || chain_words[2 * chain] == 0 || chain_words[2 * chain + 1] > 1)
        finish_run($sformatf("no usable length for chain %0d in %s", chain, path));
      chain_length[chain] = int'(chain_words[2 * chain]);
      chain_inverted[chain] = chain_words[2 * chain + 1][0];
      if (chain_length[chain] > longest) longest = chain_length[chain];
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      checked[chain] = 0;
      unknown_before[chain] = 0;
    end
    window = longest + MARGIN;
    shift_cycles = 7 * window;

    // the flops start unknown, and the first bits go in before the first edge
    for (int chain = 0; chain < CHAINS; chain++) step(chain, 0);
    shifting = 1'b1;

    // Both clocks, then each alone while the other is stopped. A chain that held a flop
    // of the other domain would then lose or repeat bits.
    pulse_both(window);
    pulse_core(window);
    pulse_fabric(window);
    pulse_both(shift_cycles - 2 * window);
    #(PERIOD_NS);
    finish_run("");
  end

  // no run lasts longer than its own schedule
  initial begin
    wait (window > 0);
    #(PERIOD_NS * (10 * window + 100));
    finish_run("watchdog: the shift schedule did not end");
  end

endmodule
