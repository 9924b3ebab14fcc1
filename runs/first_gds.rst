One lane to GDS
===============

The full flow on commit ``0f679ca`` (one lane, six SRAMs) ran from synthesis
to GDS and the hand-off views in 2 minutes 39 seconds on 8 threads
(``make final``). Timing comes from the flow's own extraction with the kit's
rules, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS
     - fast hold WNS
     - note
   * - detailed placement
     - +0.462
     - -0.274
     - ideal clocks
   * - clock tree
     - +0.651
     - +0.100
     - after repair
   * - global route
     - +0.760
     - +0.100
     - hold was -0.040 before repair
   * - detailed route
     - +0.672
     - +0.048
     - 0 DRC, 0 antenna
   * - ECO
     - +0.609
     - +0.102
     - 88 cells, 168 nets rerouted, 0 DRC

The ECO stage repaired the fast-corner hold that detailed routing had eaten
into. ``clk_core`` insertion is 1.45 to 1.77 ns at the slow corner over every
flop and SRAM clock pin (0.33 ns spread). The OpenROAD skew report reads
1.07 ns because it pairs late flops with clock-gate pins, which sit earlier
in the tree, so skew is judged by sign-off's figure. The block has 36,864
cells (644,391 um2), 71,984 fill cells and 5 antenna diodes. The flow's IR
estimate, with default activity, is 0.28% on each supply. Sign-off was run on
this layout next.
