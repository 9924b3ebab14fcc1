Lane memories of riser_prx32
============================

The first floorplan of ``riser_prx32`` (commit ``d7bc74f``, netlist of the
same commit) placed both lane memories against the core's east edge, x =
1,111.20 to 1,895.68 um. ``u_lane[1]`` lay on the south edge with its pins
facing north and ``u_lane[0]`` above it with its pins facing south, across a
lane channel of 117.08 um (120 um asked, rounded down to the row grid). The
first global route ended 2,755 tracks over, and 2,510 after the router's
repair passes. The overflow was tightest at the channel's west mouth (x =
1,101 to 1,123 um, y = 79 to 266 um, on horizontal edges). Setup at global
route was -0.678 ns at the slow corner, from
``u_lane[0].u_corr.u_state.u_macro/A_DOUT[47]`` to
``u_lane[0].u_corr.mem_pin_q[47]``, through a buffer driving 0.42 pF because
the pin register had been placed far from the pins.

Cell density was even, about 55% in every 100 um bin, so the overflow came
from wires and not from cells. The memories block Metal1 to Metal4, so no
upright route crosses them. The upper lane memory was a wall across the
south-east, and every north-south net east of it had to pass its west end,
where the channel's own nets also leave. Lane 1's logic was split between
the channel and the area north of the upper memory.

A wider channel was tried next, 250 um asked with the same netlist (not
committed). The first pass ended 16,889 tracks over and 4,042 after repair,
with setup at -1.752 ns. The wall moved north with the upper memory and the
congestion with it (x = 1,000 to 1,300 um, y = 200 to 700 um).

The fix, in commit ``6e007c6``, removes the wall. Both lane memories stand
under ``u_spectrum`` at its x (1,011.84 to 1,796.32 um). ``u_lane[1]`` stays
on the core's south edge (MX, y = 7.56 to 71.92 um) and ``u_lane[0]`` stands
against the band (R0, y = 725.76 to 790.12 um), 22.58 um under the bottom of
``u_spectrum`` (one halo and the row grid). The upper memory and
``u_spectrum`` form one wall with the band, which was already there. The
lanes' logic lies between the two memories in a channel 653.84 um deep. It
is open to the rest of the block at the west, and at the east to a strip of
99.7 um that continues the band's east passage to the south edge. Between ``u_ring`` and the lane memories a corridor of 189.0 um lines up
with the band's gap for north-south nets. The south pins' region now ends 40
um short of the lane memories' west edge (x = 971.84 um), and the placed
pins span x = 432.48 to 787.68 um. The floorplan check gained
the lane memories' item, and the turned copy of its broken case fails it:

.. code-block:: text

   FAIL upper lane memory is MX, its pins must face south (R0)

.. list-table::
   :header-rows: 1

   * - floorplan
     - first-pass overflow (tracks)
     - overflow after repair (tracks)
     - setup at global route, slow
   * - channel 120 um, memories at the east edge
     - 2,755
     - 2,510
     - -0.678 ns
   * - channel 250 um, memories at the east edge
     - 16,889
     - 4,042
     - -1.752 ns
   * - memories under ``u_spectrum``, channel 653.84 um
     - 11,966 (on 8,678 gcell edges)
     - 14 (on 13 gcell edges)
     - +0.881 ns

After the timing repair at global route 13 tracks on 11 edges stay over,
all at the south-east corner of ``u_ring`` and the foot of the corridor (x
= 778 to 1,008 um, y = 590 to 612 um), none in the lane channel. The adopted
floorplan went on through the final stage and the filled GDS. The flow's
timing at the final stage (``build/riser_prx32/reports/final/timing.rpt``):

.. code-block:: text

   func_slow  setup wns    0.603 tns      0.000   hold wns    0.286 tns      0.000
   func_fast  setup wns    3.127 tns      0.000   hold wns    0.095 tns      0.000
   shift_slow setup wns   25.769 tns      0.000   hold wns    0.286 tns      0.000
   shift_fast setup wns   27.608 tns      0.000   hold wns    0.095 tns      0.000

.. list-table::
   :header-rows: 1

   * - figure (``6e007c6``)
     - value
   * - router violations after detailed routing
     - 0
   * - setup, func, slow, and hold, func, fast
     - +0.603 ns, +0.095 ns
   * - setup and hold, scan_shift
     - +25.769 ns, +0.095 ns
   * - cells, cell area
     - 44,579, 791,028 um2 (1,370,253 um2 with the SRAMs)
   * - ``clk_core`` insertion at the slow corner, lane memories' clock pins
     - 1.67 to 2.05 ns, 1.915 and 1.956 ns
   * - stage times on 8 threads (global and detailed placement, clock tree,
       global and detailed route)
     - 10, 7, 22, 16 and 15 s

The five worst setup paths lie inside the butterfly multiplier (+0.60 to
+0.65 ns). A timing query on the final database, with the flow's
extraction, gave the worst setup slack of the paths between the lanes and
the shared units:

.. list-table::
   :header-rows: 1

   * - path
     - setup slack (ns)
   * - lane memory read to its pin register, lane 1 and lane 0
     - +0.990, +1.158
   * - lane 1 step register to the ring's address clock gate (ring port A)
     - +1.795
   * - lane dump registers to the loop filter
     - +1.122
   * - configuration registers to the loop filter
     - +0.874
   * - loop filter to the lanes' dump registers
     - +1.337
   * - peak list to the lanes' hand-off entries, lane ready to the peak list
     - +4.046, +3.362
   * - lane dump registers to ``result_mux``
     - +2.726

On the final DEF of ``6e007c6`` the floorplan check passes every item,
among them:

.. code-block:: text

   ok   utilization 52.96 % (709334 um2 cells, 579225 um2 macros)
   ok   2 lane memories in the south-east, pins facing each other
   ok   113 signal pins, front end west and processor and test south
   ok   8 chains hold all 6607 scan flops

The channel 120 um and 250 um runs stopped at global route, and only the
figures above were kept from them (no TNS, hold or cell area). Every run
used one placement seed. No sign-off run has been made on the adopted
layout. Its clock, scan shift, X, equivalence and density checks and its
hand-off views are not recorded here.
