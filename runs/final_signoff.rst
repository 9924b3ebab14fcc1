Closure sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``511324a`` with ``THREADS=8`` and ``-j 8``. It rebuilt synthesis, every
layout stage, the GDS merge and fill, the hand-off views and the fill timing,
ran the project's own checks, and then the whole sign-off run. The run took
32 minutes, most of it in DRC (1,549 s). The checkout lay outside the
project's folder, so the locked limits were not found there and ``lock``
reports N/A. ``signoff lock`` in the project's folder passes.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 112 s
   PASS  ir           2 of 2 items passed, 445 s
   PASS  gatesim      24 of 24 items passed, 448 s
   PASS  lvs          12 of 12 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1549 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS riser_prx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks before it passed as well:

.. code-block:: text

   floorplan check: pass
   clk_core sinks 4963 (SRAM 10), insertion 1.649 to 2.006 ns, skew 0.357 ns
   CLOCK PASS
   scan chains: 5333 flops on 8 chains
   SCAN PASS
   XCHECK PASS (exit 0)
   ABSTRACT PASS: riser_prx 1757.98 x 1255.7 um, 113 signal pins on their edges, 2 supply pins, keep-out 313.93 um free on Metal1 Metal2 Metal3 Metal4
   GDS PASS: top cell riser_prx within 1757.98 x 1255.7 um, nothing on TopMetal2, keep-out free on Metal1 Metal2 Metal3 Metal4

The kit's density rules (``make density``'s script on the same GDS) passed
37 rules, with TopMetal2 at 0% left to the chip:

.. code-block:: text

   Activ      Density % = 35.53%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 40.56%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.75%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.06%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 43.78%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 45.45%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 37.38%  [Min = 25.00%,  Max = 70.00%]
   DENSITY PASS: 37 rules, 0 failed, allowed to fail: TM2.c

.. list-table::
   :header-rows: 1

   * - figure
     - second review (``1af975c``)
     - closure (``511324a``)
   * - setup slack, func, slow corner
     - +0.633 ns
     - +0.497 ns
   * - hold slack, fast corner
     - +0.089 ns
     - +0.093 ns
   * - clk_core latency and skew (sign-off)
     - 1.647 ns, 0.204 ns
     - 1.876 ns, 0.183 ns
   * - port skew
     - 0.052 ns
     - 0.104 ns
   * - power, workload
     - 9.40 mW
     - 9.63 mW
   * - static IR drop
     - 0.039%
     - 0.050% (0.596 mV)
   * - placed cells
     - 36,738
     - 36,893
   * - mutants, general and control draws
     - 24 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - lines and branches covered
     - 98.4%, 95.6%
     - 98.5%, 95.7%

The setup slack fell with the floorplan change at the band's gap and the
tighter crossing bounds. Its worst paths are inside the butterfly multiplier
(run record Crossing bounds and worst paths). With the density fill counted
as grounded metal, the flow's extraction loses 0.089 ns of that slack
(specification, Fill). The bench's twelve runs took 26.6 s together in this
run, the sum of their walltime lines, on a machine loaded by the other
checks (40 s advised).

Release run
-----------

A clean checkout of ``6b11e89``, placed where sign-off finds the locked
limits, ran ``make final``,
``make views`` and ``make release`` (``signoff run --release``, 17.6
minutes). It passed 30 checks, ``lock`` and ``record`` among them, with the
same figures as the closure run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 522 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release's DRC left out the kit's extra rules. Both builds wrote the same
final DEF, and a record-by-record comparison of the two GDS files found
differences only in the library and cell time stamps (1 BGNLIB and 352
BGNSTR records), so the closure run's DRC, which ran the extra rules, covers
the released layout.
