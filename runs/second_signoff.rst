Second sign-off run
===================

The whole sign-off ran again on the RTL of commit ``5918474``, laid out with
the 4 um pin-edge halo (commit ``9b5910d``), on 8 cores in 48 minutes, with
``--record``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2900 s
   PASS  goals        7 of 7 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1207 s
   SIGNOFF OPEN riser_prx (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the mutants of the general draw, which stand in
``signoff/pending``. The NW.b1 marker of the first run is gone, and the
crossings check passes with the listed schemes.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, slow
     - +0.638 ns
     - +0.593 ns
   * - hold slack, func, fast
     - +0.094 ns
     - +0.058 ns
   * - clk_core latency, skew (sign-off)
     - 1.668, 0.154 ns
     - 1.745, 0.218 ns
   * - DRC markers
     - 1
     - 0
   * - power, IR drop
     - 9.57 mW, 0.037%
     - 9.25 mW, 0.040%
   * - placed cells, cell area
     - 36,864, 644,391 um2
     - 36,163, 638,555 um2

The RTL then changed once more (the drop count in STATUS), so the layout was
rebuilt and signed off a third time.
