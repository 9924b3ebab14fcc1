Fill and timing
===============

The density fill is drawn on the merged GDS after routing, so it is not in the
routed database. The flow's SPEF, the hand-off views and sign-off's timing are
therefore of a layout without its 243,661 metal boxes (Metal1 to Metal5 and
TopMetal1), which stand at least 0.5 um from every drawn shape (3.5 um on
TopMetal1). This record measures what the fill costs in slack and decides
whether it can be carried in the database instead.

Fill in the database
--------------------

A one-net test was run by hand: an 80 um Metal3 wire, extracted alone and then
with one box at a time (80 x 10 um beside it, 80 x 20 um above or below),
held as database fill and as a wire of a grounded special net. Added capacitance in fF, with 6.27 fF for the wire alone:

.. list-table::
   :header-rows: 1

   * - box
     - flow's extraction, fill
     - flow's extraction, grounded
     - OpenROAD, fill
     - OpenROAD, grounded
   * - Metal3, 0.4 um beside
     - 1.79
     - 3.79
     - 0
     - 3.93
   * - Metal4, above
     - 0.57
     - 2.86
     - 0
     - 2.85
   * - Metal2, below
     - 0.06
     - 1.55
     - 0
     - 1.55
   * - Metal5, two layers above
     - 0
     - 0.59
     - 0
     - 0.59

The flow's extraction counts database fill at 0 to 47% of the capacitance of
grounded metal. OpenROAD's ``extract_parasitics``, which sign-off runs on the
DEF with the same rules file, ignores it. Obstructions are ignored by both.
Sign-off confirmed this on the whole block. The final DEF was written again
with the 243,661 boxes as ``FILLS`` (nothing else changed), copied over the
final DEF for one ``signoff run --only slack`` and then restored. Its figures and the net capacitances in its
SPEF were identical to those of the DEF without fill (0.640 ns setup, 0.053
ns hold).

Fill in the database would thus change the flow's own SPEF, and only in
part, but never the signed-off timing, so the DEF, the SPEF and sign-off would
still disagree. The flow keeps the fill in the GDS alone and measures its
effect instead.

Measurement
-----------

``make fill-timing`` lists the fill boxes of the filled GDS and extracts the
final database three times in one session: bare, with the boxes as database
fill, and with the boxes as wires of a grounded net. Fill floats in silicon
and couples less than grounded metal, so the grounded case bounds the effect
from above. Activ fill is left out, since no extraction layer covers it. Each
case gets the flow's corner spread (1.12 slow, 0.88 fast). The same grounded
DEF was also given to sign-off's slack, electrical and clocks checks, in
output folders of their own.

Run on ``892220f`` (the design of ``d273b14``, whose fill is that of
``32b73e3``), at 3 threads, in 19 s:

.. code-block:: text

   scene      check       bare      fill  grounded    d fill  d ground
   func_slow  setup      0.568     0.514     0.484    -0.055    -0.084
   func_fast  hold       0.056     0.064     0.069     0.008     0.013

   scene      check  endpoints    d fill  d ground      bare  endpoint of the largest grounded loss
   func_slow  setup  all         -0.198    -0.417     4.550  u_acq.u_power.current[11]$_DFF_PP0_/D
   func_slow  setup  < 1 ns      -0.148    -0.254     0.964  u_config.u_cg_loop.u_cell/GATE
   func_fast  hold   all         -0.005    -0.011     0.133  u_acq.pow_shift[3]$_DFF_PP0_/SCD

Worst slack in the func mode, in ns:

.. list-table::
   :header-rows: 1

   * - extraction
     - check
     - without fill
     - database fill
     - grounded fill
     - change
   * - flow
     - setup, slow
     - 0.568
     - 0.514
     - 0.484
     - -0.084
   * - flow
     - hold, fast
     - 0.056
     - 0.064
     - 0.069
     - +0.013
   * - sign-off
     - setup, slow
     - 0.640
     - 0.640
     - 0.566
     - -0.074
   * - sign-off
     - hold, fast
     - 0.053
     - 0.053
     - 0.067
     - +0.014

The worst setup path (``u_acq.u_butterfly.im_low[22]``) keeps 0.48 ns with
grounded fill. The worst hold endpoint (``u_capture.u_ring.u_macro/A_DIN[27]``)
gains, because the fill slows its data more than the SRAM's clock. The largest loss at any endpoint is
0.417 ns, on a path with 4.55 ns to spare. A minimum inverter
(``rebuffer1404``, ``sg13g2_inv_1``) that repair left on a long net sees its
load grow from 0.121 to 0.179 pF. No endpoint within 1 ns of failing loses
more than 0.254 ns, and no hold endpoint loses more than 0.011 ns.

The clock figures stay within their limits. The check of ``make check-clock``
read the grounded slow-corner SPEF of the flow's extraction, and sign-off's
clocks and electrical checks read the grounded DEF. They passed 16 of 16 and
19 of 19 items:

.. list-table::
   :header-rows: 1

   * - figure
     - without fill
     - grounded fill
     - limit
   * - insertion, slow (own check)
     - 1.802 ns
     - 1.943 ns
     - 2.7 ns
   * - skew, slow (own check)
     - 0.334 ns
     - 0.363 ns
     - 0.6 ns
   * - clock latency (sign-off)
     - 1.695 ns
     - 1.805 ns
     - 2.7 ns
   * - clock skew (sign-off)
     - 0.167 ns
     - 0.191 ns
     - 0.6 ns
   * - port skew (sign-off)
     - 0.059 ns
     - 0.061 ns
     -
   * - clock slew (sign-off)
     - 54.5 ps
     - 55.2 ps
     - 150 ps

Not covered
-----------

Neither extraction models floating fill. The database-fill column is the flow
extraction's own reduction, which is not documented, and the true loss lies
between it and the grounded bound. Activ fill is left out. The scan-shift
mode moved by at most 0.026 ns of worst slack (in ``fill_timing.rpt``) and
was not examined further. The hand-off SPEF and timing views leave the fill
out. The one-net test and the sign-off runs on edited DEFs were run by hand,
and their scripts are not kept.
