Density fill
============

Sign-off's DRC leaves the kit's density rules out ("density was not
checked"). Run on the GDS of ``1af975c``, the kit's density deck failed 13
rules: the global minimums of Activ and Metal1 to Metal5 (35%), of TopMetal1
and TopMetal2 (25%), and the 800 um window minimum (25%) of every metal. The
block carried no fill.

``scripts/fill.py`` now fills the merged GDS in 200 um tiles on the kit's
filler datatypes (``6f4a514``), and the GDS target runs it after the merge
(``661ebdf``). Spacings are the kit's fill rules read from its rule values at
run time, with small margins (``scripts/fill_rules.json``). Activ fill stays
out of the standard cells and the SRAMs, metal and TopMetal1 fill out of the
SRAMs, and Activ and Metal1 to Metal4 fill out of the north-east keep-out. TopMetal2 is the
chip's and stays empty. The fill takes about 7 minutes on four processes.

Global densities from the deck (``make density``, 7 minutes on 4 threads):

.. list-table::
   :header-rows: 1

   * - layer
     - minimum
     - before fill
     - after fill
   * - Activ
     - 35%
     - 32.40%
     - 35.55%
   * - Metal1
     - 35%
     - 25.90%
     - 40.91%
   * - Metal2
     - 35%
     - 13.79%
     - 36.95%
   * - Metal3
     - 35%
     - 17.67%
     - 37.25%
   * - Metal4
     - 35%
     - 14.89%
     - 43.48%
   * - Metal5
     - 35%
     - 23.43%
     - 44.63%
   * - TopMetal1
     - 25%
     - 8.30%
     - 37.28%
   * - TopMetal2
     - 25%
     - 0%
     - 0% (the chip's)

.. code-block:: text

   allowed  TM2.c: 1 markers
   DENSITY PASS: 37 rules, 0 failed, allowed to fail: TM2.c

``make density-broken`` runs the same check on the merged GDS before the fill
and must fail; it did, with 12 failed rules besides TM2.c (the before column
above). The kit's DRC tables for Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and their filler tables showed no violation on the GDS before and
after the fill (run by hand, about 6 and 7 minutes). Activ is the closest to
its limit, 0.55 points over it.

The fill is not in the routed database, so the flow's and sign-off's
extraction leave out its capacitance to the signal wires, which it keeps at
least 0.5 um away. No timing run includes it.
