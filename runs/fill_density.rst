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

Global densities from the deck (``make density`` on the fill of ``32b73e3``,
7 minutes on 4 threads):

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
     - 36.93%
   * - Metal3
     - 35%
     - 17.67%
     - 37.24%
   * - Metal4
     - 35%
     - 14.89%
     - 43.47%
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

Sign-off with the fill
----------------------

A whole sign-off run on a clean checkout of ``661ebdf`` (the first fill)
passed 26 checks, left mutants open as before, and failed the DRC on 42
markers of three of its extra rules: M2Fil.b (20), M3Fil.b (11) and M4Fil.b
(11), pairs of fill shapes 0.285 um apart against 0.42 um. The kit's fill tables run by
hand had not included those rules. Within a tile, separate polygons of the
free area get fill arrays with origins of their own, and two arrays could
meet closer than the fill space. ``32b73e3`` drops every new shape of such a
pair (142 of about 247,000 shapes), and a space check of every filler layer
on the new GDS finds none. The DRC and LVS were then run again on the new
GDS:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 674 s
   PASS  drc          3 of 3 items passed, 2380 s
           note: density was not checked

Both lines come from ``signoff run signoff/riser_prx.toml --only drc,lvs``
on a clean checkout of the tree of ``32b73e3`` built at the flow's 8
threads. The DRC alone on the working tree's build (6 threads) also passed,
in 2,252 s.
The other checks of the ``661ebdf`` run do not read the GDS.
