First sign-off run
==================

The whole sign-off ran on the one-lane layout of commit ``0f679ca`` (the
flow's ``make final``), with every check, both modes and three corners, on 8
cores in 62 minutes, 44 of them in the DRC deck's extra rules.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  crossings    3 of 4 items passed
           fail unlisted/func: 790 crossings with no [[crossing]] entry
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell
           regions (different net) is 1.8 um' at (1261.52, 872.01)
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for riser_prx

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.638 / +2.703 / +3.104 ns
   * - hold slack, func, fast / typical / slow
     - +0.094 / +0.161 / +0.257 ns
   * - clk_core latency and skew (sign-off's figures)
     - 1.668 ns, 0.154 ns
   * - port skew
     - 0.049 ns
   * - power on the workload
     - 9.57 mW
   * - static IR drop
     - 0.037% (0.44 mV)
   * - router violations, antenna
     - 0, clean
   * - line and branch coverage
     - 98.5%, 95.6%

Crossings: the configuration listed only the resets. The FIFO pointers and
the reset handshake levels were listed as synchronizers and the FIFO words
as qualified data, and the check then passed on its own (7 of 7).

DRC: the marker lay between a row of tie cells 2.2 um above
``u_spectrum`` (flipped, so its n-well is at the row's bottom) and the SRAM's
own n-well near its top edge. The pin-edge halo was 2 um. It was raised to
4 um, which keeps the first row above each pin edge free. The rerouted
layout met timing in the flow (slow setup +0.555 ns, fast hold +0.063 ns)
with a clean detailed route, and the whole sign-off ran again.

Mutants: see ``signoff/pending``. The ``record`` check needs a run with
``--record``, which the next full run made.
