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

The figures below are from the layout of ``2a08c7d`` (RTL patch of ``0089b98``,
the stage with the tap buffers) and its sign-off run with the configuration of
``8d16046`` (out folder ``try3``), whose bench, coverage, mutants and gate
simulation ran on an earlier bench patch and are not counted here (Bench of the
functional ECO riser_prx32_eco2, this folder), unless a row names another run.

What changed
------------

The RTL adds four flops (the two stages of ``u_reset_core_fabric``, the gating
flop ``u_host.core_req_seen_q`` and ``result_mux``'s ``final_q``) and removes
five (``accept_q``, ``accept_prev_q``, ``fabric_up_q``, ``lost_q``). The
comparison found 73 changed endpoints (register and gate inputs, memory
inputs, output ports) by value, among them the port ``cmd_ready``. The setting
``ECO_FORCE_ENDPOINTS`` adds every input of the 96 owed-mark registers of the
loop filter, 261 endpoints in all. The stage copied 479 cells from the new
netlist and took 184 released gates where they compute the same function.

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx32_eco1``, release 1.3
     - ``riser_prx32_eco2``
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 883, 446, 36, 24 (the moved ones shifted by the legalizer around upsized
       or new cells, each listed under ``[frozen] except``)
   * - nets rerouted (sign-off ``frozen``)
     -
     - 2,753
   * - logic cells, placed cells (sign-off)
     - 36,037, 46,271
     - 36,060, 46,726
   * - setup slack, slow corner (sign-off)
     - +0.076 ns
     - +0.202 ns
   * - hold slack, fast corner (sign-off)
     - +0.059 ns
     - +0.076 ns
   * - setup and hold at the flow's extraction
     - +0.074, +0.078 ns
     - +0.158, +0.078 ns
   * - ``rst_core_n`` to ``cmd_ready`` against 16.0 ns (flow's extraction)
     -
     - met (the stage's ``func_slow_setup.rpt`` lists no miss)
   * - clk_core skew and insertion, SRAM pins included (``make check-clock``)
     - 0.588 ns, 1.690 to 2.279 ns
     - 0.587 ns, 1.706 to 2.293 ns, with ``final_q`` on the tree
   * - setup with the GDS fill counted, and as grounded metal (``fill-timing``,
       flow's extraction)
     - +0.031, +0.009 ns
     - +0.125, +0.104 ns (+0.158 bare)
   * - power on the workload, IR drop (sign-off)
     - 13.79 mW, 0.043%
     - 13.80 mW, 0.043%
   * - equivalence (sign-off ``equiv``, ``rtl``)
     - proved
     - proved, with the owed marks forced
   * - DRC, LVS, antenna, routing (sign-off)
     - clean
     - clean (``drc_violations`` 0)
   * - density (``make density``)
     - pass
     - pass (37 rules, TopMetal2's left to the chip)

The own checks on the final layout of ``2a08c7d``: ``check-floorplan`` pass
(utilization 52.96% at the floorplan, 53.57% with the ECO's scan-inserted
cells; chains 909 and 6 x 908 on ``clk_core``, 378 on ``clk_fabric``),
``abstract-compare`` pass (equal to ``riser_prx32_eco1``'s but for 12 lines of
antenna figures at ``scan_in[3]``, whose chain now starts at a new flop),
``check-clock`` pass, ``scan-check`` pass, ``sim-xcheck`` pass, ``views`` pass
in both modes. The routed picture with the changed cells in magenta is
``doc/layout32_eco2.png``.

How the timing was closed
-------------------------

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
