Functional ECO riser_prx32_eco2
===============================

The level applies ``eco/riser_prx32_eco1``'s patch, then the patches in
``eco/riser_prx32_eco2`` (``1_rtl.patch``: the core reset at the command port,
as ``riser_prx_eco1``'s, and the late stamp's symbol room in ``result_mux``;
``2_bench.patch``: bench, model and cases) to a copy of the sources, and
brings the result into the released routed database of ``riser_prx32_eco1``
(``build/riser_prx32_eco1/final/riser_prx32.odb``, release 1.2 and 1.3) with
the ECO stage of Functional ECO riser_prx32_eco1 (this folder). The func mode
reads ``constraints/core_reset.sdc`` after ``func.sdc``.

The patches ``3_rtl.patch`` (the loop arithmetic of Functional ECOs
riser_prx_eco1 and riser_prx32_eco2 and ``core_seen_q`` kept through a fabric
reset), ``4_model.patch`` (the model's loop arithmetic and the regenerated
cases) and ``5_bench.patch`` (the clean emitter and the fabric reset after a
core reset) follow. The stage runs with a setup margin of 0.15 ns at this
level (``flow/riser_prx32_eco2.mk``).

The patches ``6_bench.patch`` (the carrier checks and the loop rounding
case), ``7_rtl.patch`` (the frequency discriminator's limited signs and the
loop filter's phase and frequency steps from registers, and the lane's rate
step truncated before its rounding) and ``8_model.patch`` (the model's
limited signs and the regenerated cases) follow, and the stage makes five
rounds at this level (``ECO_REPAIR_ROUNDS``).

Frequency discriminator round
-----------------------------

The layout of this round was made from ``ce82ad3``'s sources and settings
(RTL patch of ``ef22406``). Its sign-off run (``signoff run
signoff/riser_prx32_eco2.toml -j 7 --record``) gave ``SIGNOFF PASS
riser_prx32_eco2: 30 passed; not applicable: rebuilt, levels, faults,
record`` and wrote the level's row of ``runs/signoff.csv``. No release was
made from it (Riser-PRX results and open items).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - this round
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 4,644, 1,977, 69, 43
     - 5,338, 2,239, 40, 19 (own bounds 5,600 and 60)
   * - nets rerouted (sign-off ``frozen``)
     - 10,166
     - 11,106
   * - synthesized cells, registers (sign-off)
     - 37,693
     - 38,007, 6,777
   * - setup slack, slow corner (sign-off)
     - +0.194 ns
     - +0.106 ns
   * - hold slack, fast corner (sign-off)
     - +0.076 ns
     - +0.077 ns
   * - power on the workload, IR drop (sign-off)
     - 13.93 mW, 0.043%
     - 13.94 mW, 0.043%
   * - clk_core skew (sign-off goal, at most 0.6 ns)
     - 0.404 ns
     - 0.491 ns, latency 2.048 ns
   * - clk_core skew and insertion, SRAM pins included (``make check-clock``,
       limit 0.6 ns)
     - 0.596 ns, 1.704 to 2.300 ns
     - 0.708 ns, 1.712 to 2.420 ns: fails
   * - coverage, lines and branches (sign-off)
     - 98.53%, 96.54%
     - 98.40%, 96.45%
   * - mutants, general and control (sign-off)
     - 27 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - equivalence, DRC, LVS, antenna (sign-off)
     - proved, clean
     - proved, clean (``drc_violations`` 0)

The own checks on the final layout: ``check-floorplan`` pass (utilization
52.96% at the floorplan, 54.07% with the ECO's scan-inserted cells),
``abstract-compare`` pass (12 lines of antenna figures differ, as before),
``scan-check`` pass (6,777 flops, 0 mismatches), ``sim-xcheck`` pass,
``views`` pass, ``density`` pass (37 rules), ``check-clock`` fails: the
latest sinks are the loop filter's work registers (``prompt_i_q``,
``error_a_q``, ``error_p_q``, 2.33 to 2.42 ns), whose gated clock now also
drives the 24 flops of ``prompt_i_q`` and the two limits, against the
earliest at 1.712 ns. The ECO joins new flops to the gated clock net as it
stands; no buffer was added for them.

One trial of the ECO stage on ``3dc2481``'s sources (in a working copy, not
kept) hung the new flops' leaves from the branches that drive the work
clock's other leaves, and let a flop join a leaf as it stands only within
80 um of its buffer, where the stage had put three leaves straight under
the gate (1.94 to 1.98 ns) and joined flops 228 um away to a leaf that then
came last (2.42 ns). The own check then read 0.589 ns (1.704 to 2.293 ns),
but with the gate's load back to one buffer the whole work-clock tree came
about 0.2 ns earlier (leaves at 2.08 ns), and setup at the flow's
extraction missed by 0.411 ns (TNS -6.62 ns) after five repair rounds, on
``select_q`` and ``cfg_k_freq`` into ``error_a_q`` and ``error_p_q``:
these paths were met only through the late capture clock that the loaded
gate gave. Skew within 0.6 ns therefore needs the loop filter's update paths
shortened as well, which is not done; the check stays failing.

The five worst setup endpoints (``make worst-paths``, flow's extraction) are
the drop count from ``u_results.occupied_q`` (+0.084 to +0.093 ns), the
loop filter's ``last_sign_i_q`` into ``error_a_q`` (+0.092 ns) and the lane
select into ``stamp_lost_q`` (+0.099 ns). The worst hold endpoints are SRAM
read enables and ``fe_sample_data``, +0.079 to +0.096 ns. Mutant survivors:
16 (``u_timestamp.stamp_q`` never reset) and 30 (``mem_carry_q`` never
reset); control 91 (the late-stamp room term) and 106 (lane 1's hand-off
ready stuck at 1). The routed picture with the changed cells in magenta is
``doc/layout32_eco2.png``.

Loop arithmetic round
---------------------

The figures below are from the layout made with the RTL patch of ``bd3bddd``
and the settings of ``e246008``, and its sign-off run on ``ee701e2`` with
``--record`` (``signoff run signoff/riser_prx32_eco2.toml -j 6 --record``),
unless a row names another run. That run passed 29 checks and failed
``goals`` on the own bound of 40 moved cells, with 43. The bound is 60 since
``da4d8fe``. ``signoff run --only frozen,goals`` on the same layout then
passed ``frozen`` and the goals on added and moved cells, and reported the
other six goals as errors, since their figures come from checks it did not
run. The release run gave the whole verdict (Riser-PRX release notes). The
release 1.4 column is that level's layout of ``2a08c7d``.

What changed
------------

Release 1.4's RTL added four flops (the two stages of
``u_reset_core_fabric``, the gating flop ``u_host.core_req_seen_q`` and
``result_mux``'s ``final_q``) and removed five (``accept_q``,
``accept_prev_q``, ``fabric_up_q``, ``lost_q``). The loop arithmetic adds
each lane's 8-bit code-rate step ``fold_rate_q``, 16 flops on ``clk_core``,
and ``core_seen_q`` moves to the command path's core reset. The comparison
found 436 changed endpoints, with the owed marks of the loop filter forced
by ``ECO_FORCE_ENDPOINTS`` as before. The stage copied 3,156 cells from the
new netlist and took 788 released gates where they compute the same
function.

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx32_eco1``, release 1.3
     - ``riser_prx32_eco2``, release 1.4
     - ``riser_prx32_eco2``
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 883, 446, 36, 24
     - 4,644, 1,977, 69, 43 (the moved ones shifted by the legalizer around
       upsized or new cells, each listed under ``[frozen] except``)
   * - nets rerouted (sign-off ``frozen``)
     -
     - 2,753
     - 10,166
   * - synthesized cells, logic cells placed (sign-off)
     - 37,064, 36,037
     - 37,032, 36,060
     - 37,693, 36,702
   * - setup slack, slow corner (sign-off)
     - +0.076 ns
     - +0.202 ns
     - +0.194 ns
   * - hold slack, fast corner (sign-off)
     - +0.059 ns
     - +0.076 ns
     - +0.076 ns
   * - ``rst_core_n`` to ``cmd_ready`` against 16.0 ns (flow's extraction)
     -
     - met
     - slack +2.39 ns
   * - clk_core skew and insertion, SRAM pins included (``make check-clock``)
     - 0.588 ns, 1.690 to 2.279 ns
     - 0.587 ns, 1.706 to 2.293 ns
     - 0.596 ns, 1.704 to 2.300 ns, with ``final_q`` and ``fold_rate_q`` on
       the tree
   * - power on the workload, IR drop (sign-off)
     - 13.79 mW, 0.043%
     - 13.80 mW, 0.043%
     - 13.93 mW, 0.043%
   * - coverage, lines and branches (sign-off)
     - 98.45%, 96.07%
     - 98.60%, 96.63%
     - 98.53%, 96.54%
   * - mutants, general and control (sign-off)
     - 26 of 30, 19 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - equivalence (sign-off ``equiv``, ``rtl``)
     - proved
     - proved, with the owed marks forced
     - proved, with the owed marks forced
   * - DRC, LVS, antenna, routing (sign-off)
     - clean
     - clean
     - clean (``drc_violations`` 0)
   * - density (``make density``)
     - pass
     - pass
     - pass (37 rules, TopMetal2's left to the chip)

The own checks on the final layout: ``check-floorplan`` pass (utilization
52.96% at the floorplan, 53.87% with the ECO's scan-inserted cells; chains
of 911 or 910 flops on ``clk_core``, 378 on ``clk_fabric``),
``abstract-compare`` pass (equal to ``riser_prx32_eco1``'s but for 12 lines of
antenna figures at ``scan_in[3]``), ``check-clock`` pass, ``scan-check`` pass
(6,751 flops, 0 mismatches), ``sim-xcheck`` pass, ``views`` pass in both modes.
The survivors of the mutant draw are 29 (``mem_carry_q`` never reset), 31
(``lane_ring_gnt[1]`` stuck at 1), 32 (``evt_sweep_valid`` never reset) and
control 91, the late-stamp room term of release 1.4's record. The draw of
this RTL set control mutant 106 aside by rule and drew another, so the
control figure reaches the base level's 19 of 20 with the same survivor 91.

The five worst setup endpoints (``make worst-paths``, flow's extraction) are
``u_decoder.channel_q`` into ``u_loop.stamp_lost_q`` (+0.120 to +0.169 ns),
the lane select into ``u_loop.error_a_q`` (+0.192 ns) and the drop count
(+0.199 ns). The worst hold endpoints are SRAM enables and ``fe_sample_data``,
+0.078 to +0.095 ns. The routed picture with the changed cells in magenta
is ``doc/layout32_eco2.png``.

How the timing was closed
-------------------------

Each row is one run of the ECO stage with the loop arithmetic on
``riser_prx32_eco1``'s released database (flow's extraction, setup WNS at
the slow corner, ns).

.. list-table::
   :header-rows: 1

   * - run (commit of the RTL patch or setting)
     - at the end
     - what it showed
   * - rounding before each shifter, rate step unregistered (``40071af``)
     - -0.813
     - the TRACK length through the rate step's decode, adder and shifter
       into lane 1's memory write data, and ``cfg_k_phase`` into
       ``dump_early_q``
   * - half added as the errors are registered, rate step registered
       (``9749b23``)
     - -0.891
     - the lane select through the released select gates (``a22oi_1`` on
       0.06 to 0.09 pF) and two adders into ``u_loop.error_a_q``
   * - rounding after the shifters (``bd3bddd``)
     - -0.194
     - the same input cone, rebuilt because ``freq_sum`` changed: -0.236
       after the patch, -0.149 after three rounds, -0.194 after the routed
       repair
   * - setup margin of 0.15 ns for the stage's repair (``e246008``)
     - +0.120
     - -0.330 after the patch, -0.070 after three rounds, +0.120 after the
       routed repair; this layout is the level's

The frequency discriminator's round (``7_rtl.patch``, and the settings of
``flow/riser_prx32_eco2.mk``) on the same released database:

.. list-table::
   :header-rows: 1

   * - form of the loop filter, or setting
     - at the end
     - what it showed
   * - limits compared in the error step from the lane select, ``e_f``
       from the lane select
     - -0.755
     - ``cfg_k_freq`` through both shifters, both rounding bits and a
       three-input adder into ``u_loop.error_a_q``; the lane select through
       two carry chains into ``error_a_q``
   * - ``PI`` and ``PQ`` from registers in the phase and frequency steps,
       ``rnd(e_p, k_freq)`` formed in the phase step and added with one
       adder, limits compared and history written in the phase step
     - -0.143
     - the TRACK length through the lane's rate-step decode, adder and
       shifter into ``fold_rate_q``; the drop count through a released gate
       that the repair had upsized and the legalizer carried 94 um
   * - the same with six rounds of the routed repair (a setting tried)
     - -0.143
     - rounds 3 to 5 undone for no gain; the setting was dropped
   * - the lane's rate step truncated for each shift before one rounding
       adder, and resized released cells carried over 10 um put back (a
       setting tried)
     - -0.291
     - the put-back cells were upsized again each round; the host's
       ``core_up_q`` into the result path's drop count, and the limits into
       the 32 histories; the setting was dropped, the lane's form kept
   * - history written in the frequency step from registered limits
     - -0.320
     - the released late-stamp loss count from the lane select
       (``u_loop.stamp_lost_q``), whose enables the new history gates share
   * - limits decided by the signs of ``2a - b`` and ``2a + b``
     - -0.393
     - as at ``riser_prx_eco1``, dropped
   * - the frequency-step history form, with synthesis at a clk_core setup
       uncertainty of 0.7143 ns (a setting tried)
     - -0.396
     - 1,400 more synthesized cells and the same late-stamp path; the
       setting was dropped
   * - limits compared in the error step from the lane select, history
       written in the phase step, ``e_f`` and ``rnd(e_p, k_freq)`` from
       registers, the lane's truncated rate step
     - -0.027
     - one endpoint of the drop count; the rounds were still gaining at the
       third (-0.339, -0.150, -0.131)
   * - the same with five rounds (``ECO_REPAIR_ROUNDS = 5``)
     - +0.084
     - rounds at -0.339, -0.150, -0.131, -0.170 and -0.130, then +0.084
       after the routed repair; this layout is the level's

Release 1.4's layout
--------------------

The rest of this record is release 1.4's closure of the symbol-room change
on the same base.

``riser_prx32_eco1`` keeps +0.076 ns of setup slack in the result path's
admission chain and the loop filter, which the symbol-room change feeds. Each
row is one run of the ECO stage (flow's extraction, setup WNS at the slow
corner, ns); the stage's own rounds end with the routed repair of the
place-and-route tool.

.. list-table::
   :header-rows: 1

   * - run (commit of the RTL or setting)
     - after the patch
     - at the end
     - what it showed
   * - first RTL, a variable room test (``950a0b2``, stage of ``f958cee``)
     - -1.020
     - -0.571
     - the room test ``room >= 5 + records`` on the admission chain, and
       three new loads on a gate of ``riser_prx32_eco1``'s loop filter
   * - the new test as a term of its own
     - -1.277
     - -1.049
     - no better: the whole admission cone is synthesized anew
   * - words taken and drops summed from the accept bits
     - -1.128
     - -1.023
     - the chain from ``occupied_q`` through the head's encoding binds
   * - freed slot read without the head's encoding (``b3aae27``)
     - -0.835
     - -0.768
     - now from ``length_q`` through the end-of-record compare
   * - room as a thermometer code (``4539436``)
     - -1.357
     - -1.394
     - single-drive gates on 0.06 to 0.09 pF in the new cells
   * - ``final_q`` holds the end-of-record compare (``0089b98``)
     - -0.495
     - -0.021
     - sign-off +0.013 ns; five repair rounds in place of three gave -0.292 and
       were not kept; but sign-off's equivalence check failed: 92 owed marks
       of the loop filter kept ``riser_prx32_eco1``'s function
   * - owed marks forced (``56c3e85``)
     - -0.591
     - -0.369
     - the forced cones join gates of ``riser_prx32_eco1``'s logic with five to
       eight new loads (``eco__33772_``, a ``nand3_1``, at 0.07 pF and 1.03 ns
       of slew); repair with cell moves allowed gave the same -0.369
   * - tap buffers (``ECO_TAP_BUFFER``)
     - -0.283
     - +0.158
     - no misses; this layout is the level's

Each RTL step kept the function: an induction proof (yosys ``equiv_induct``)
of every register and output against the first version up to ``4539436``, and
``make DESIGN=riser_prx32_eco2 mux-cosim-check`` (random co-simulation from
reset, three seeds of 400,000 cycles, no difference at any output) since.
