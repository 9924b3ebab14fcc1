Functional ECO riser_prx_eco1
=============================

The level takes the patches in ``eco/riser_prx_eco1`` (``1_rtl.patch``: the
core reset at the command port; ``2_bench.patch``: bench, model and cases)
into the released routed database of ``riser_prx``
(``build/riser_prx/final/riser_prx.odb``, release 1.0 to 1.3). The method is
riser_prx32_eco1's (Functional ECO riser_prx32_eco1, this folder): ``make
DESIGN=riser_prx_eco1 final`` patches a copy of the sources in
``build/riser_prx_eco1/src``, synthesizes it with ``riser_prx``'s settings,
compares the new netlist with the released one (``scripts/eco_compare.py``)
and runs the ECO stage (``flow/functional_eco.tcl``) on the released database.
The func mode reads ``constraints/core_reset.sdc`` after ``func.sdc``, which
bounds ``rst_core_n`` to ``cmd_ready`` at 16.0 ns.

The figures below are from the layout of ``b3aae27`` (RTL patch of that
commit; the ECO stage and its settings of ``f958cee``) and its sign-off run
with the configuration of ``65f3398`` (``signoff run
signoff/riser_prx_eco1.toml``, out folder ``try2``), unless a row names
another run. That run's bench, coverage, mutants and gate simulation ran on
the released bench, which fails at the fixed level by design (``cmd_ready``
falls between ``clk_fabric`` edges); the bench of the level is in Bench of the
functional ECO riser_prx_eco1 (this folder). With that bench's patch
(``e6d9d0c``), the whole sign-off run on the same layout with ``--record``, on
``abb6213``, gave ``SIGNOFF PASS riser_prx_eco1: 30 passed`` and wrote the
level's row of ``runs/signoff.csv``.

What changed
------------

The patch adds three ``clk_fabric`` flops (the two stages of
``u_reset_core_fabric`` and the gating flop ``u_host.core_req_seen_q``) and
removes five (``accept_q``, ``accept_prev_q``, ``fabric_up_q`` and the two
bits of ``lost_q``). 33 of the endpoints changed, among them the port
``cmd_ready``, now gated by ``rst_core_n``, and the reset pins of the command
FIFO's write side. The ECO stage copied 86 cells from the new netlist and took
5 released gates where they compute the same function.

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx``, release 1.3
     - ``riser_prx_eco1``
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 104, 49, 1, 0
   * - nets rerouted (sign-off ``frozen``)
     -
     - 275
   * - setup slack, slow corner (sign-off)
     - +0.497 ns
     - +0.497 ns (the same butterfly path)
   * - hold slack, fast corner (sign-off)
     - +0.093 ns
     - +0.093 ns
   * - ``rst_core_n`` to ``cmd_ready`` against 16.0 ns (flow's extraction)
     -
     - arrives at 3.91 ns, slack +2.09 ns (the input delay of 1.93 ns, the mean
       ``clk_core`` arrival, included)
   * - removal at ``u_reset_core_fabric``'s reset, slow / fast corner (sign-off)
     -
     - +0.743 / +0.263 ns (``u_reset_core_fabric.synced`` to
       ``u_host.core_req_seen_q``)
   * - crossings (sign-off)
     -
     - pass; ``rst_core_n`` seen as a reset crossing (6), none unlisted
   * - exceptions (sign-off)
     -
     - 25, each with a reason and each matching paths
   * - power on the workload, IR drop (sign-off)
     - 9.71 mW, 0.050%
     - 9.70 mW, 0.050%
   * - clk_core skew and insertion, SRAM pins included (``make check-clock``)
     - 0.357 ns, 1.649 to 2.006 ns
     - 0.357 ns, 1.649 to 2.006 ns (the new flops are on ``clk_fabric``)
   * - DRC, LVS, antenna, routing (sign-off)
     - clean
     - clean (``drc_violations`` 0)

The own checks on the final layout, run with ``THREADS=4`` after the ECO of
``b3aae27``: ``check-floorplan`` pass, ``abstract-compare`` (the LEF equals
``riser_prx``'s) pass, ``check-clock`` pass, ``scan-check`` pass (chain 7 of
``clk_fabric`` with the new flops, 378 flops, 0 mismatches), ``sim-xcheck``
pass, ``views`` (func and scan_shift models, 34 shift arcs within 0.01 ns of
the block's) pass. ``fill-timing`` (flow's extraction) gave a worst setup slack of
+0.374 ns with the fill counted and +0.323 ns with it grounded, against
+0.411 ns bare; hold moved by at most 0.015 ns.

The worst setup paths are ``riser_prx``'s (``make worst-paths``, flow's
extraction: +0.412 to +0.448 ns in the FFT butterfly); the worst hold paths
are its SRAM inputs (+0.098 ns). The routed picture with the changed cells in
magenta is ``doc/layout_eco1.png`` (``make DESIGN=riser_prx_eco1 picture``):
they sit by the host interface near the south edge.

What failed on the way
----------------------

- The ECO stage had never changed an output port: its ``output`` branch took
  the reference from the wrong field and stopped (``invalid command name
  "NULL"``). Fixed in ``f958cee``; riser_prx32_eco1's ECO database rebuilt
  byte for byte equal to release 1.3's with the fix.
- The scan_shift model check compared ``rst_core_n``'s setup with a block arc
  of 11.684 ns: the block's arcs counted the new combinational path to
  ``cmd_ready`` (with its output delay) as setup. ``scripts/view_arcs.tcl``
  leaves paths to output ports out of an input's setup and hold since
  ``2d5f9eb``.
- The first ``[frozen]`` list wrote bracketed names with ``?`` and listed a
  resized cell; sign-off matched neither. ``scripts/eco_changes.py`` writes
  such names as a stem and a star and lists only removed and moved cells.
- With the first RTL (``950a0b2``) the bound was 14.0 ns; it held here
  (+0.36 ns) but not at ``riser_prx32_eco2``, whose reset net reaches the
  south edge through 1.8 ns of buffers, so both levels take 16.0 ns.
