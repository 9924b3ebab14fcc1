Third sign-off run, after the RTL freeze
========================================

The RTL changed once more (commit ``4a00679``, the drop count readable in
STATUS), which added 324 um2 of cells. The flow was rerun from synthesis and
the whole sign-off ran with ``--record`` on 8 cores in 49 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2940 s
   FAIL  goals        5 of 7 items passed, 0 s
           fail die_width_um/max: 1758 (at most 1757.6)
           fail die_height_um/max: 1255.7 (at most 1255.5)
   SIGNOFF FAIL riser_prx (not signed off): 27 passed; failed: goals;
   open: mutants

The floorplan derived the outline afresh from the new netlist's area, so the
die grew by 0.42 x 0.30 um, and the goals still held the outline of the
earlier layout. The outline of this netlist, the frozen RTL's, was then fixed
in the flow settings (``FROZEN_DIE_HEIGHT``), so later netlists keep it, and
the goals moved to it. Rerun with the frozen setting, the floorplan and every
later database came out byte for byte the same. A run of ``placement`` and
``goals`` then passed, and ``make signoff`` ran the project's own checks and
the whole sign-off on this layout (``make_signoff`` row).

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup slack, func, slow
     - +0.593 ns
     - +0.390 ns
   * - hold slack, func, fast
     - +0.058 ns
     - +0.089 ns
   * - clk_core latency, skew (sign-off)
     - 1.745, 0.218 ns
     - 1.811, 0.197 ns
   * - clk_core insertion, skew (own check, SRAM pins included)
     - 
     - 1.573 to 1.956 ns, 0.384 ns
   * - power, IR drop
     - 9.25 mW, 0.040%
     - 9.31 mW, 0.033%
   * - placed cells, cell area
     - 36,163, 638,555 um2
     - 36,811, 644,703 um2
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

``runs/signoff.csv`` held this run's figures, written by ``signoff run
signoff/riser_prx.toml --record``, until the sign-off after the second
review (``second_review.rst``) wrote its own.

``make signoff`` on the same layout, started before the goals moved, ran the
own checks (floorplan, clock, scan shift and X check all passed) and the whole
sign-off in 65 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2991 s
   FAIL  goals        5 of 7 items passed, 0 s
           fail die_width_um/max: 1758 (at most 1757.6)
           fail die_height_um/max: 1255.7 (at most 1255.5)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL riser_prx (not signed off): 28 passed; failed: goals;
   open: mutants

Its goals still held the earlier outline. With the goals moved, a run of
``placement`` and ``goals`` passed both outline goals. A whole ``make
signoff`` on the final commit was not repeated.
