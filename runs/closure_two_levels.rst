Closure sign-off of both levels
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on a clean checkout
of ``cd1c0fc``. It built ``riser_prx`` and ``riser_prx32`` side by side, each
from synthesis through every layout stage, the GDS merge and fill, the
hand-off views and the fill timing, ran the project's own checks on each, and
then each level's whole sign-off run with the kit's density rules beside it.
Both levels gave ``SIGNOFF PASS``, and every own check and both density runs
passed. The run took 44 minutes on 8 threads a level, 34 for ``riser_prx``
and 44 for ``riser_prx32``, most of it in DRC (1,555 s and 2,071 s). The
checkout lay where sign-off finds the locked limits, so ``lock`` passed at
both levels.

First attempt
-------------

The same command on a clean checkout of ``3d380a8`` built both levels in
``build/riser_prx``. The flow's settings export ``BUILD_DIR``, and the
derivative's make, started from the top make, took the folder from the
environment instead of setting its own. Each level then rebuilt the stage
databases (``floorplan.odb`` to ``final.odb``) that the other had just
written. The final files carry the level's name and came out as in a build of
each level alone, but the derivative's floorplan check read the scan-swapped
placement of ``riser_prx`` for its utilization and stopped the level:

.. code-block:: text

   FAIL utilization 45.31 %, target 53.0 %
   floorplan check: 1 failures

The 45.31% is the cell and SRAM area of ``riser_prx`` (573,744 and 528,736
um2) over the derivative's core. The derivative's clock, scan and X checks,
its density run and its sign-off did not run, and the configuration's files
under ``build/riser_prx32`` did not exist. The run was stopped during
``riser_prx``'s sign-off. Commit ``cd1c0fc`` starts each level's make without the exported folders and
sets ``BUILD_DIR`` from the level alone.

riser_prx
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 124 s
   PASS  slack        39 of 39 items passed, 210 s
   PASS  ir           2 of 2 items passed, 529 s
   PASS  gatesim      24 of 24 items passed, 539 s
   PASS  lvs          12 of 12 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_doppler_step_cycles=2916 bench_cycles=3.2827e+05 synth_cells=29400 die_area_um2=2.2075e+06 core_area_um2=1.9245e+06 cell_area_um2=6.4378e+05 wire_length_um=2.121e+06 power_mw=9.6349 period_ns=7.142 setup_slack_ns=0.49654 hold_slack_ns=0.093299 timed_endpoints=30980 exceptions=24 excepted_endpoints=8832 max_delays_ns=67.142
   SIGNOFF PASS riser_prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   DENSITY PASS: 37 rules, 0 failed, allowed to fail: TM2.c

The synthesized netlist is byte for byte that of the release 1.0 build of
``6b11e89``, and the final DEF is identical to that build's. Every figure
equals the closure run of ``511324a`` (run record Closure sign-off): setup
+0.497 ns, hold +0.093 ns, shift setup +26.150 ns, ``clk_core`` latency
1.876 ns and skew 0.183 ns, port skew 0.104 ns, 9.63 mW, IR drop 0.050%
(0.596 mV), 36,893 placed cells, 98.5% of lines and 95.7% of branches, 27 of
30 and 19 of 20 mutants with the same survivors (26, 29, 30 and control
110). The own checks, the density run and the fill timing also repeat that
run's figures, among them a ``clk_core`` insertion of 1.649 to 2.006 ns with
0.357 ns of skew, Activ at 35.53%, and 0.089 ns of setup lost to the
grounded fill. The twelve bench runs took 38.4 s together, the
sum of their walltime lines, beside the other level's sign-off.

riser_prx32
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  bench        15 of 15 items passed, 173 s
   PASS  slack        39 of 39 items passed, 192 s
   PASS  gatesim      22 of 22 items passed, 555 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  lvs          12 of 12 items passed, 679 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 2071 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_doppler_step_cycles=2916 bench_cycles=5.9514e+05 synth_cells=36175 die_area_um2=2.5792e+06 core_area_um2=2.5456e+06 cell_area_um2=7.9521e+05 wire_length_um=2.6287e+06 power_mw=13.369 period_ns=7.142 setup_slack_ns=0.64472 hold_slack_ns=0.075622 timed_endpoints=38894 exceptions=24 excepted_endpoints=11416 max_delays_ns=67.142
   SIGNOFF PASS riser_prx32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   DENSITY PASS: 37 rules, 0 failed, allowed to fail: TM2.c

This is the derivative's first sign-off pass. The design has 35,139 logic
cells against the 72,000 of its locked limits, and 44,979 cells were placed
(795,210 um2). ``clk_core`` latency is 2.021 ns and its skew 0.160 ns at the
slow corner, and the port skew is 0.038 ns. The workload draws 13.37 mW, and
the static drop is 0.043% (0.516 mV). The goals include the
frozen die width and height. The eleven bench runs took 49.4 s together, the
sum of their walltime lines, beside the other level's sign-off. Coverage is
98.4% of lines and 95.8% of branches, and 26 of 30 general and 20 of 20
control mutants are caught. The survivors are 28, 30, 31 and 32, as in the
run record Two-lane bench and mutant runs. Mutants 16 and 19 of the general
draw and 105 and 108 of the control draw were set aside by rule and redrawn.

The project's own checks on the final layout passed:

.. code-block:: text

   ok   outline 1900.22 x 1357.30 um, 1.4000:1
   ok   utilization 52.96 % (709398 um2 cells, 579225 um2 macros)
   ok   keep-out 339.32 um square holds no instance
   ok   2 lane memories in the south-east, pins facing each other
   ok   8 chains hold all 6607 scan flops
   floorplan check: pass
   clk_core sinks 6238 (SRAM 11), insertion 1.769 to 2.143 ns, skew 0.374 ns
   CLOCK PASS
   scan chains: 6607 flops on 8 chains
   SCAN PASS
   XCHECK PASS (exit 0)
   ABSTRACT PASS: riser_prx32 1900.22 x 1357.3 um, 113 signal pins on their edges, 2 supply pins, keep-out 339.32 um free on Metal1 Metal2 Metal3 Metal4
   GDS PASS: top cell riser_prx32 within 1900.22 x 1357.3 um, nothing on TopMetal2, keep-out free on Metal1 Metal2 Metal3 Metal4

The chains on ``clk_core`` hold 888 to 891 flops and the one on
``clk_fabric`` 380. The kit's density rules passed 37 rules on the filled
GDS, with TopMetal2 at 0% left to the chip:

.. code-block:: text

   Activ      Density % = 35.65%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 40.36%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.25%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 36.70%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 42.36%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 44.22%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 38.08%  [Min = 25.00%,  Max = 70.00%]
   DENSITY PASS: 37 rules, 0 failed, allowed to fail: TM2.c

The fill timing (``make fill-timing``, the flow's extraction) gives the cost
of the GDS fill:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - without fill (ns)
     - fill as fill shapes (ns)
     - fill as grounded metal (ns)
   * - func, slow, setup
     - +0.552
     - +0.501
     - +0.447
   * - func, fast, hold
     - +0.078
     - +0.084
     - +0.089
   * - scan_shift, slow, setup
     - +26.084
     - +26.063
     - +26.049

Global routing ended 6 tracks over the router's reduced capacity on 6 gcell
edges after its repair passes and 3 on 3 after timing repair, with free
tracks on each edge. The detailed router ended with no violation.

The layout of ``6e007c6`` (run record Lane memories of riser_prx32) had the
same floorplan. The RTL changes since then (lane 1 offset by half a batch,
the STATUS lanes field) moved the figures as below. The 6e007c6 figures are
the flow's own, those of ``cd1c0fc`` the flow's and sign-off's as named.

.. list-table::
   :header-rows: 1

   * - figure
     - ``6e007c6``
     - ``cd1c0fc``
   * - setup, func, slow, flow's extraction
     - +0.603 ns
     - +0.552 ns
   * - hold, func, fast, flow's extraction
     - +0.095 ns
     - +0.078 ns
   * - setup and hold, sign-off
     -
     - +0.645 ns, +0.076 ns
   * - placed cells, cell area
     - 44,579, 791,028 um2
     - 44,979, 795,210 um2
   * - utilization (floorplan check)
     - 52.96%
     - 52.96%
   * - ``clk_core`` insertion, slow
     - 1.67 to 2.05 ns
     - 1.769 to 2.143 ns (``make check-clock``)
   * - global route after timing repair
     - 13 tracks on 11 edges
     - 3 tracks on 3 edges

Worst paths
-----------

``make DESIGN=riser_prx32 worst-paths THREADS=8`` was run after the closure
run on its final DEF, with sign-off's extracted parasitics
(``PATHS_SPEF_SLOW`` and ``PATHS_SPEF_FAST`` set to the SPEF files of
``parasitics/`` in the level's sign-off folder). Its five worst paths of each
corner equal those of sign-off's own reports to the picosecond. Setup and
hold close at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ns)
     - hold slack (ns)
   * - func, slow
     - +0.645
     - +0.242
   * - func, fast
     - +3.078
     - +0.076
   * - scan_shift, slow
     - +26.116
     - +0.242
   * - scan_shift, fast
     - +27.715
     - +0.076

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
     - +0.645
     - ``u_acq.butterfly_shift[0]``
     - ``u_acq.u_butterfly.re_total[33]``
     - ``u_acq`` (acq_engine) to ``u_acq.u_butterfly`` (acq_butterfly)
   * - setup
     - +0.657
     - ``u_peaks.step_index[1]``
     - ``u_peaks.u_best_gate``, enable
     - ``u_peaks`` (peak_list) to its clock gate
   * - setup
     - +0.689
     - ``u_acq.butterfly_shift[0]``
     - ``u_acq.u_butterfly.re_total[34]``
     - ``u_acq`` to ``u_acq.u_butterfly``
   * - setup
     - +0.691
     - ``u_acq.butterfly_shift[0]``
     - ``u_acq.u_butterfly.re_total[32]``
     - ``u_acq`` to ``u_acq.u_butterfly``
   * - setup
     - +0.700
     - ``u_acq.butterfly_shift[0]``
     - ``u_acq.u_butterfly.im_total[33]``
     - ``u_acq`` to ``u_acq.u_butterfly``
   * - hold
     - +0.076
     - ``u_lane[0].u_corr.mem_ren_q``
     - ``u_lane[0].u_corr.u_state.u_macro/A_REN``
     - ``u_lane[0].u_corr`` (corr_lane) to its state memory
   * - hold
     - +0.076
     - port ``fe_sample_data[15]``
     - ``u_capture.sample_data_q[15]``
     - ``u_capture`` (capture)
   * - hold
     - +0.077
     - port ``scan_in[3]``
     - ``u_decoder.command_q[31]``, SCD
     - ``u_decoder`` (cmd_decoder)
   * - hold
     - +0.078
     - port ``fe_sample_data[10]``
     - ``u_capture.sample_data_q[10]``
     - ``u_capture`` (capture)
   * - hold
     - +0.078
     - port ``fe_sample_data[4]``
     - ``u_capture.sample_data_q[4]``
     - ``u_capture`` (capture)

The clock is set by the butterfly, as at ``riser_prx``, here from the
engine's shift select into the butterfly's sums. The peak list's worst path
ends at the enable of its clock gate ``u_best_gate``, from the step index. The worst hold paths are a
lane memory's read enable, the front-end sample inputs at their 0 ns minimum
delay, and one scan input.

The paths that decide the clock stand against the 7.142 ns period as
follows:

.. list-table::
   :header-rows: 1

   * - path
     - worst setup path
     - setup slack (ns)
     - hold slack (ns)
   * - peak list, insertion loop
     - ``u_acq.bin[0]`` to ``u_peaks.near_q[4]``
     - +1.380
     - +0.107
   * - peak list, any path
     - ``u_peaks.step_index[1]`` to ``u_peaks.u_best_gate``
     - +0.657
     - +0.107
   * - bank read to its capture register
     - ``u_acq.u_bank_b.u_macro/B_DOUT[9]`` to ``u_acq.bank_b_b_capture[9]``
     - +0.952
     - +1.743
   * - butterfly
     - ``u_acq.butterfly_shift[0]`` to ``u_acq.u_butterfly.re_total[33]``
     - +0.645
     - +0.132
   * - butterfly to the bank write registers
     - ``u_acq.u_butterfly.product_word[13]`` to ``u_acq.bank_a_b_wdata[13]``
     - +4.136
     - +0.144
   * - bank write, register to SRAM pin
     - ``u_acq.bank_a_a_men`` to ``u_acq.u_bank_a.u_macro/A_MEN``
     - +5.232
     - +0.085

The crossings keep most of their 7.142 ns bound:

.. list-table::
   :header-rows: 1

   * - crossing
     - worst path
     - slack (ns)
   * - fabric to core synchronizers
     - ``u_host.u_cmd_fifo.w_gray_q[1]`` to ``u_host.u_cmd_fifo.g_sync[1].u_sync_write.stage_q[0]``
     - +6.063
   * - core to fabric synchronizers
     - ``u_host.core_reset_req_q`` to ``u_host.u_sync_core_req.stage_q[0]``
     - +6.215
   * - command words to the core
     - ``u_host.u_cmd_fifo.g_word[2].word_q[14]`` to ``u_decoder.command_q[14]``
     - +5.273
   * - result words to the fabric
     - ``u_host.u_res_fifo.g_word[11].word_q[17]`` to ``u_host.res_data[17]``
     - +5.538

Release 1.1
-----------

The release bars ran on a separate clean checkout of ``0b5d2d7`` (release
1.1), whose commits after ``cd1c0fc`` change only records, documents and the
``release`` target. ``make release`` built both layouts and views side by
side and ran ``--release`` at each level in 21 minutes. Both gave ``SIGNOFF
PASS`` with 30 checks, ``lock`` and ``record`` among them, and each level's
final DEF was identical to this closure build's. The release DRC left out the
kit's extra rules (a release of over 10,000 cells); this closure run ran
them.

.. code-block:: text

   SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS riser_prx32: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run
-------
 ATPG, a
capture-mode scan simulation and gate simulation of the scan-shift bench with
delays were not run at either level. The derivative's lane paths (ring port
A, lane memory reads, hand-off, loop filter and result path) were not listed
by unit.
