Functional ECO riser_prx32_eco1
===============================

The ECO level takes the patch in ``eco/riser_prx32_eco1`` into the released
routed database of ``riser_prx32`` (``build/riser_prx32/final/riser_prx32.odb``
of release 1.1). ``make DESIGN=riser_prx32_eco1 final`` copies ``rtl``,
``model``, ``tb`` and ``tests`` into ``build/riser_prx32_eco1/src``, applies
the patch there, synthesizes the copy with ``riser_prx32``'s settings and
compares the new netlist with the released layout's netlist
(``scripts/eco_compare.py``). The ECO stage (``flow/functional_eco.tcl``)
then copies the changed logic into the database, places it with the released
cells locked, stitches and clocks the new flops, reroutes incrementally and
repairs. The final stage, the GDS, the views and the checks are those of the
other levels. The figures below are from the layout of ``c9711bf`` on the
patch of ``ccb7273``, and its sign-off run with the configuration of ``b5daba7``
(``--only logic,layout,decks,timing,goals``), unless a row names another run.

The patch adds 129 flops and 32 clock gates: the owed mark and try count of
each channel behind a gate of its own, the late stamp's fields, the
registered lost-stamp counts and the result path's stamp slot. 513 of the
16,104 endpoints (register and gate inputs, memory inputs, output ports)
changed. 1,115 cells were copied from the new netlist, and 114 released gates
were taken where they compute the same function.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx32``, release 1.1 (``0b5d2d7``)
     - ECO (``c9711bf``)
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 
     - 1,611, 339, 42, 23
   * - nets rerouted (sign-off ``frozen``)
     - 
     - 3,027
   * - placed cells, cell area
     - 44,979, 795,210 um2
     - 46,271, 814,907 um2
   * - wire length Metal2, Metal3, Metal4, Metal5 (um)
     - 502,995, 933,811, 524,992, 666,919
     - 519,806, 962,571, 552,085, 694,122 (+3 to +5 % on each)
   * - vias
     - 348,249
     - 362,732
   * - setup slack, slow corner (sign-off)
     - +0.645 ns
     - +0.076 ns
   * - hold slack, fast corner (sign-off)
     - +0.076 ns
     - +0.059 ns
   * - setup and hold at the flow's extraction
     - +0.552, +0.078 ns
     - +0.074, +0.078 ns
   * - setup with the GDS fill counted, and as grounded metal (``fill-timing``)
     - 
     - +0.031, +0.009 ns
   * - power (sign-off workload)
     - 13.37 mW
     - 13.79 mW
   * - static IR drop (sign-off)
     - 0.043 %
     - 0.043 %
   * - clk_core insertion and skew (``check-clock``)
     - 1.769 to 2.143 ns, 0.374 ns
     - 1.690 to 2.279 ns, 0.588 ns
   * - scan chains on clk_core, clk_fabric
     - 7 of 888 to 891, 1 of 380
     - 7 of 908, 1 of 380
   * - utilization (``check-floorplan``)
     - 52.96 %
     - 52.96 % at the frozen floorplan, 53.61 % with the ECO's own cells
   * - DRC, LVS (sign-off)
     - 0, clean
     - 0, clean

The worst setup paths are the drop count's (``worst-paths``, flow
extraction):

.. code-block:: text

   0.075  u_results.occupied_q[1]$_DFF_PP0_/Q (u_results) -> u_results.dropped_q[4]$_DFF_PP0_/D (u_results)
   0.105  u_results.occupied_q[3]$_DFF_PP0_/Q (u_results) -> u_results.drop_count_q[10]$_DFF_PP0_/D (u_results)
   0.119  u_decoder.channel_q[1]$_DFF_PP0_/Q (u_decoder) -> u_loop.stamp_lost_q[4]$_DFF_PP0_/D (u_loop)

The new cells lie in the lane channel south of the ring, between the result
path and the loop filter (``build/riser_prx32_eco1/pictures/routed.png``,
changed cells in magenta). The new flops and gates set both ends of the clock
spread: the gates joined leaves of different depth, and each gate's three
flops sit behind one buffer.

What failed on the way
----------------------

A structural comparison of the two synthesized netlists flagged 3,869
endpoints and 25,350 cells to copy, because the whole design is resynthesized
and the mapping changes far from the patch. Endpoints are now compared by
their values over random patterns, which flagged 365 on the first patch.

Released gates were first taken where the synthesized netlist of
``riser_prx32`` gave them the wanted function. The layout's repair had
rebuilt some of that logic under the same names, so the sign-off run on the
layout of ``f09ccca`` failed ``equiv`` and ``rtl`` on 47 registers of lane 1's
owed marks. Values from the released netlist itself (``4b3f8f3``) left two
registers in the run on that layout, ``u_results.pending_q[0]`` and ``[4]``,
whose released net
differed from the wanted one only in rare cases that 8,192 even patterns
missed. Since ``c9711bf`` the patterns also carry sets with ones at 1/8 and
7/8, and a released gate is taken only where both nets have at most 16
leaves and agree over every combination of them. ``equiv`` and ``rtl`` pass
on ``c9711bf``, and the project's own equivalence run (``make
DESIGN=riser_prx32_eco1 equiv``, final netlist against the patched RTL)
passes too.

The new flops first joined the nearest clock leaf with room, which for seven
of them drove a clock gate and so sat early in the tree. ``check-clock``
failed with 0.938 ns of skew; flops now join leaves that clock flops alone
(``e31f05e``).

On the first patch the drop count missed setup by 0.78 ns after repair
(``bfd9d22``). Its paths went from the result path's arbitration to the
loop filter's owed marks and back, about 2 mm of wire and 25 cells. Adding
the lost stamps last in a copy of the RTL met timing (+0.096 ns at the flow's
extraction), and the patch of ``ccb7273`` registers the losses and the length
change. The ECO meets that after three repair rounds and the place-and-route
tool's own routed repair (``tools/``).

Repair and legalization shifted up to 881 released cells, and a
timing-driven placement of the new cells resized 1,848 of them. Released
cells are now put back and locked after each repair, so only cells that
repair upsized move (23).

Not run here
------------

The sign-off run gave 23 passes. Its ``goals`` check failed only because the
bench did not run, so ``bench_doppler_step_cycles`` was not measured. The
bench, gate simulation, coverage, mutants and ``lock`` were not run on this
layout, and ``lock`` can only pass in a checkout beside the locked limits.
The project's own checks passed on the same layout: ``check-floorplan``,
``check-clock``, ``scan-check``, ``sim-xcheck``, ``views``,
``abstract-compare``, ``fill-timing``, ``early`` on the synthesized netlist,
and the kit's density rules (``DENSITY PASS: 37 rules, 0 failed``).
``abstract-compare-broken`` failed the comparison on a copy with one pin
moved by a track, as it must.

Fresh builds of ``riser_prx`` and ``riser_prx32`` at ``81e3eca``, in folders
of their own, gave synthesized netlists and final DEF files byte for byte
equal to those of release 1.1, and every content gate of both levels keeps
its result.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``5fdbacd``
built the three levels side by side, ``riser_prx32``'s layout first. It gave
``SIGNOFF PASS`` at ``riser_prx`` and ``riser_prx32``, whose netlists and final
DEFs were byte for byte those of release 1.1. At the ECO, the layout checks
passed, but ``bench``, ``gatesim``, ``coverage`` and ``mutants`` failed:

.. code-block:: text

   fail run/test=lock_burst: BENCH FAIL case lock_burst has no result path windows (1 errors)
   fail run/test=regs_errors: BENCH FAIL record mismatch: got ... 00000014, expected ... 00000004

The testbench names its cases relative to the project's root
(``tests/cases32``), so the patched bench read the released cases, not the
patched copy's. In the sources where the patch was written the two folders
are one. The testbench now takes ``+case_root``, and the ECO's runs name
``build/riser_prx32_eco1/src/tests/cases32`` (``d86984d``). The layout does
not change with it.

``make DESIGN=riser_prx32_eco1 signoff-level SIGNOFF_FLAGS=--record`` on a
clean checkout of ``d86984d``, which rebuilt ``riser_prx32``'s released layout
and then the ECO, gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 516 s
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 1273 s
   SIGNOFF PASS riser_prx32_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   DENSITY PASS: 37 rules, 0 failed, allowed to fail: TM2.c

with setup +0.076 ns, hold +0.059 ns, 13.79 mW, IR drop 0.043%, 98.45% of
lines and 96.07% of branches, 27 of 30 and 19 of 20 mutants, 1,611 cells
added, 339 removed, 42 resized, 23 moved and 3,027 nets rerouted, the same
layout as above. The project's own checks passed in the same run:
``clk_core`` insertion 1.690 to 2.279 ns and skew 0.588 ns, chains of 908
flops (7) and 380, shift simulated through all eight, utilization 52.96% at
the floorplan and 53.61% with the ECO's cells, and the abstract equal to
``riser_prx32``'s.
