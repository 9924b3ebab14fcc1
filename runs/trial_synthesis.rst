Trial synthesis and the lane count
==================================

The first full RTL was synthesized at the slow corner with the func
constraints, once for each allowed lane count, by changing only the default
of ``LANES`` in a scratch copy of the top. Registers were kept by name for
the equivalence proof, and no scan flops were inserted yet.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2)
     - registers
     - clock gates
     - SRAMs
     - SRAM area (um2)
   * - 1
     - 29,452
     - 495,806
     - 5,334
     - 181
     - 6
     - 528,736
   * - 2
     - 36,161
     - 612,212
     - 6,608
     - 240
     - 7
     - 579,225
   * - 3
     - 42,880
     - 729,899
     - 7,885
     - 299
     - 8
     - 629,714

One lane comes nearest the planned 31,000 cells (5% under, against 17% over
at two lanes), so ``LANES`` defaults to 1 and the block has 16 channels and
six SRAMs. Buffers and inverters are about 12% of each count. Registers are
the largest part of the area: a lane adds about 1,270 of them and 6,700
cells, of which the lane's own registers, the loop filter's per-channel
history and the hand-off busy table grow with the channel count.

The figures come from the synthesis script in ``tools/`` run on commit
``9276d42`` with only the default changed. They were not rerun after later
RTL changes, which the run table records separately.
