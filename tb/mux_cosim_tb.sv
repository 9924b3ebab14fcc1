// The rewritten admission of riser_prx32_eco2's result_mux against the rule as
// first written on riser_prx32_eco1's (a late stamp needs 5 words plus those of the
// records arriving in its cycle), both driven by the same random inputs from reset;
// every output must agree at every cycle.
module mux_cosim_tb;
  logic clk = 0, rst_n = 0, link_up;
  logic rec_symbol_valid, rec_stamp_valid, rec_stamp_late, rec_handoff_valid, evt_sweep_valid, evt_sweep_stopped;
  logic [5:0] rec_symbol_channel, rec_stamp_channel, rec_handoff_channel, rec_handoff_bin, stamp_lost;
  logic [8:0] rec_symbol_count; logic [15:0] rec_symbol_pi, rec_symbol_pq, evt_sweep_cycles;
  logic [47:0] rec_stamp_count; logic [23:0] rec_stamp_freq, rec_handoff_power; logic [7:0] rec_stamp_lateness, rec_handoff_code;
  logic [1:0] stamp_lost_dump; logic dec_req, dec_word_valid, dec_word_event; logic [4:0] dec_len, fifo_free; logic [31:0] dec_word;
  logic st_g, st_n, dg_g, dg_n, fp_g, fp_n; logic [31:0] fw_g, fw_n; logic [15:0] dc_g, dc_n;
`define PORTS .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .link_up(link_up), .rec_symbol_valid(rec_symbol_valid), .rec_symbol_channel(rec_symbol_channel), .rec_symbol_count(rec_symbol_count), .rec_symbol_pi(rec_symbol_pi), .rec_symbol_pq(rec_symbol_pq), .rec_stamp_valid(rec_stamp_valid), .rec_stamp_channel(rec_stamp_channel), .rec_stamp_count(rec_stamp_count), .rec_stamp_freq(rec_stamp_freq), .rec_stamp_late(rec_stamp_late), .rec_stamp_lateness(rec_stamp_lateness), .stamp_lost(stamp_lost), .stamp_lost_dump(stamp_lost_dump), .rec_handoff_valid(rec_handoff_valid), .rec_handoff_channel(rec_handoff_channel), .rec_handoff_bin(rec_handoff_bin), .rec_handoff_code(rec_handoff_code), .rec_handoff_power(rec_handoff_power), .evt_sweep_valid(evt_sweep_valid), .evt_sweep_stopped(evt_sweep_stopped), .evt_sweep_cycles(evt_sweep_cycles), .dec_req(dec_req), .dec_len(dec_len), .dec_word_valid(dec_word_valid), .dec_word(dec_word), .dec_word_event(dec_word_event), .fifo_free(fifo_free)
  result_mux_reference u_reference (`PORTS, .stamp_taken(st_g), .dec_grant(dg_g), .fifo_push(fp_g), .fifo_word(fw_g), .drop_count(dc_g));
  result_mux u_result_mux (`PORTS, .stamp_taken(st_n), .dec_grant(dg_n), .fifo_push(fp_n), .fifo_word(fw_n), .drop_count(dc_n));
  always #5 clk = ~clk;
  int errors = 0, pushes = 0, taken = 0;
  initial begin
    int seed; if (!$value$plusargs("cosim_seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk); rst_n = 1;
    for (int c = 0; c < 400000; c++) begin
      @(negedge clk);
      link_up = ($urandom % 200) != 0;
      rec_symbol_valid = ($urandom % 4) == 0; rec_stamp_valid = ($urandom % 4) == 0; rec_stamp_late = $urandom % 2;
      rec_handoff_valid = ($urandom % 5) == 0; evt_sweep_valid = ($urandom % 6) == 0; evt_sweep_stopped = $urandom;
      rec_symbol_channel = $urandom; rec_stamp_channel = $urandom; rec_handoff_channel = $urandom; rec_handoff_bin = $urandom;
      stamp_lost = ($urandom % 8 == 0) ? $urandom : 0; stamp_lost_dump = ($urandom % 8 == 0) ? $urandom : 0;
      rec_symbol_count = $urandom; rec_symbol_pi = $urandom; rec_symbol_pq = $urandom; evt_sweep_cycles = $urandom;
      rec_stamp_count = {$urandom, $urandom}; rec_stamp_freq = $urandom; rec_handoff_power = $urandom; rec_stamp_lateness = $urandom; rec_handoff_code = $urandom;
      dec_req = ($urandom % 3) == 0; dec_len = 1 + $urandom % 16; dec_word_valid = ($urandom % 3) != 0; dec_word = $urandom; dec_word_event = ($urandom % 4) == 0;
      fifo_free = ($urandom % 3 == 0) ? $urandom % 17 : (($urandom % 2) ? 16 : 5 + $urandom % 4);
      #1;
      if ({st_g, dg_g, fp_g} !== {st_n, dg_n, fp_n} || (fp_g && fw_g !== fw_n) || dc_g !== dc_n) begin
        errors++; if (errors < 5) $display("MISMATCH cycle %0d: taken %b/%b grant %b/%b push %b/%b word %h/%h drops %0d/%0d", c, st_g, st_n, dg_g, dg_n, fp_g, fp_n, fw_g, fw_n, dc_g, dc_n);
      end
      pushes += fp_g; taken += st_g;
    end
    $display("COSIM %s: %0d mismatches, %0d pushes, %0d stamps taken", errors ? "FAIL" : "PASS", errors, pushes, taken);
    $finish;
  end
endmodule
