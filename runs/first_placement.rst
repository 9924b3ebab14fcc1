First placement at two lanes
============================

The first full RTL (commit ``9276d42``, two lanes, seven SRAMs) was
synthesized and taken through the floorplan, scan swap, grid, global
placement, scan stitching and detailed placement at 140 MHz, with ideal
clocks and before any timing repair.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, registers, clock gates
     - 36,165, 6,608, 240
   * - cell area before scan
     - 612,380 um2
   * - die
     - 1,900.22 x 1,357.30 um
   * - utilization as defined
     - 52.92%
   * - func, slow corner, setup WNS and TNS
     - -0.033 ns, -0.047 ns
   * - hold, slow and fast (ideal clocks)
     - -0.716 ns, -0.297 ns

The setup result was within 1% of the period, well inside the 5% (0.36 ns)
aimed at for a placed design. The hold misses are the SRAMs' 1.0 ns address
and data hold with ideal clocks, and they were repaired after the clock tree
in later runs. The design was 17% over the planned cell count, which led to
the choice of one lane (see ``trial_synthesis.rst``). The run was made in a
scratch build and its database was not kept.
