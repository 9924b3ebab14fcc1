Crossing bounds and worst paths
===============================

Commit ``d273b14`` bounds every Gray pointer, reset handshake and FIFO word
crossing by 7.142 ns in both directions. Before it, the crossings into the
fabric side (the core-side pointers and handshake, and the result FIFO words)
were bounded by 20 ns. The flow was run with the new bounds, and the final
layout of commit ``4728872`` (``49cf2d4`` gives the same DEF) went through
sign-off's timing and electrical checks on six cores:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        39 of 39 items passed, 75 s
   PASS  constrained  19 of 19 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 134 s
   PASS  sdc          21 of 21 items passed, 134 s
   PASS  exceptions   3 of 3 items passed, 134 s
   figures: period_ns=7.142 setup_slack_ns=0.49654 hold_slack_ns=0.093299

Parasitics and corners passed too. Setup and hold close at both corners in
both modes:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ns)
     - hold slack (ns)
   * - func, slow
     - +0.497
     - +0.271
   * - func, fast
     - +3.115
     - +0.093
   * - scan_shift, slow
     - +26.150
     - +0.271
   * - scan_shift, fast
     - +27.728
     - +0.093

``clk_core`` latency is 1.876 ns and its skew 0.183 ns at the slow corner,
and the port skew is 0.104 ns. The crossings keep most of the new bound, so
placement needed no change for them:

.. list-table::
   :header-rows: 1

   * - crossing
     - worst path
     - slack against 7.142 ns
   * - fabric to core synchronizers
     - ``u_host.fabric_reset_req_q`` to ``u_host.u_sync_fabric_req.stage_q[0]``
     - +6.214
   * - core to fabric synchronizers
     - ``u_host.core_reset_req_q`` to ``u_host.u_sync_core_req.stage_q[0]``
     - +6.291
   * - command words to the core
     - ``u_host.u_cmd_fifo.g_word[6].word_q[10]`` to ``u_decoder.command_q[10]``
     - +5.272
   * - result words to the fabric
     - ``u_host.u_res_fifo.g_word[12].word_q[16]`` to ``u_host.res_data[16]``
     - +5.481

Worst paths
-----------

The five worst setup paths of the func mode at the slow corner, and the five
worst hold paths at the fast corner. The unit is the register's instance,
with its module.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - start point
     - end point
     - unit
   * - setup
     - +0.497
     - ``u_acq.u_butterfly.diff_im[1]``
     - ``u_acq.u_butterfly.re_high[23]``
     - ``u_acq.u_butterfly`` (acq_butterfly)
   * - setup
     - +0.507
     - ``u_acq.u_butterfly.diff_re[5]``
     - ``u_acq.u_butterfly.im_high[24]``
     - ``u_acq.u_butterfly`` (acq_butterfly)
   * - setup
     - +0.515
     - ``u_acq.u_butterfly.diff_im[1]``
     - ``u_acq.u_butterfly.re_high[24]``
     - ``u_acq.u_butterfly`` (acq_butterfly)
   * - setup
     - +0.518
     - ``u_acq.butterfly_shift[3]``
     - ``u_acq.u_butterfly.im_total[33]``
     - ``u_acq`` (acq_engine) to ``u_acq.u_butterfly``
   * - setup
     - +0.522
     - ``u_acq.u_butterfly.diff_im[1]``
     - ``u_acq.u_butterfly.re_high[20]``
     - ``u_acq.u_butterfly`` (acq_butterfly)
   * - hold
     - +0.093
     - ``u_acq.second_hold[13]``
     - ``u_acq.bank_b_a_wdata[11]``, SCD
     - ``u_acq`` (acq_engine)
   * - hold
     - +0.094
     - ``u_acq.bank_a_b_wdata[31]``
     - ``u_acq.bank_b_b_wdata[1]``, SCD
     - ``u_acq`` (acq_engine)
   * - hold
     - +0.095
     - ``u_acq.bank_a_b_wdata[30]``
     - ``u_acq.bank_b_a_wdata[3]``, SCD
     - ``u_acq`` (acq_engine)
   * - hold
     - +0.095
     - ``u_acq.u_nco.odd_index[0]``
     - ``u_acq.pass_load``, SCD
     - ``u_acq.u_nco`` (acq_nco) to ``u_acq``
   * - hold
     - +0.097
     - ``u_lane[0].u_corr.carrier_freq_q[0]``
     - ``u_lane[0].u_corr.readback_freq_q[1]``, SCD
     - ``u_lane[0].u_corr`` (corr_lane)

Every setup path among the five is the butterfly's multiplier, from the
difference register to the high partial products. Every hold path among the
five ends on a scan data input, from the chain's previous flop, which the
flow's hold repair left near its 0.1 ns margin.

The peak list and the butterfly's round trip stand against the 7.142 ns
period as follows (setup at the slow corner, hold at the fast one):

.. list-table::
   :header-rows: 1

   * - path
     - worst setup path
     - setup slack (ns)
     - hold slack (ns)
   * - peak list, insertion loop (entry flags, compare results, power order, entry clock gates)
     - ``u_peaks.entry_valid[1]`` to ``u_peaks.power_order[3][6]``
     - +1.357
     - +0.131
   * - peak list, any path
     - ``u_peaks.freq_first_q`` to ``u_peaks.handoff_freq[23]``
     - +0.796
     - +0.126
   * - bank read to its capture register
     - ``u_acq.u_bank_b.u_macro/B_DOUT[31]`` to ``u_acq.bank_b_b_capture[31]``
     - +0.817
     - +1.765
   * - butterfly
     - ``u_acq.u_butterfly.diff_im[1]`` to ``u_acq.u_butterfly.re_high[23]``
     - +0.497
     - +0.098
   * - butterfly to the bank write registers
     - ``u_acq.u_butterfly.product_word[1]`` to ``u_acq.bank_a_b_wdata[1]``
     - +4.597
     - +0.142
   * - bank write, register to SRAM pin
     - ``u_acq.bank_b_b_wen`` to ``u_acq.u_bank_b.u_macro/B_WEN``
     - +5.233
     - +0.102

The insertion loop keeps 1.36 ns, a fifth of the period, and the peak list's
worst path is the hand-off frequency sum at +0.80 ns. The clock is set by
the butterfly's multiplier (+0.50 ns) and then by the SRAM read into its
capture register (+0.82 ns). The write side of the round trip has more than
4.5 ns to spare.

The five worst paths of each corner come from sign-off's own reports
(``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt`` in its output folder). Those give
five paths a group, so the peak list, the round trip and the crossings come
from ``make worst-paths`` (commit ``a64803f``) on the final DEF, with the
func SDC and sign-off's extracted parasitics:

.. code-block:: text

   make worst-paths \
       PATHS_SPEF_SLOW=build/signoff/timing/parasitics/slow_1p08V_125C.spef \
       PATHS_SPEF_FAST=build/signoff/timing/parasitics/fast_1p32V_m40C.spef

Its five worst paths equal sign-off's to the picosecond. On the flow's own
extraction, its default, the worst setup path reads +0.412 ns. The scan_shift
mode and the typical corner were not listed by unit. The closure sign-off of
``511324a`` (run record Closure sign-off) built the same layout, and its
reports give the same five setup and five hold paths with the same slacks.
