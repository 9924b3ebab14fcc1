Gated registers without a reset edge
====================================

The bench run from random start values, as sign-off's gate simulation starts
(Verilator with ``+verilator+rand+reset+2``, seed 1), failed on commit
``e2b063a``: channels 13, 15, 2 and 7 sent stamp and symbol records with
unknown contents about 0.6 us after reset.

.. list-table::
   :header-rows: 1

   * - runs (3 start kinds x 6 seeds x 9 tests)
     - before
     - after
   * - Verilator
     - 126 of 162 passed
     - 162 of 162
   * - the project's simulator (tools/), nine runs
     - the lane's dump assertion fired at 3.571 ns in every run
     - 9 of 9

Cause: ``rst_core_n`` is low from time 0, and ``reset_sync``'s output is a flop
that can start at 0, so no falling reset edge reaches the core. A register on
the plain clock still takes its reset at the first clock edge, but one behind
a clock gate whose enable is low during reset keeps its random start value.
That held the lanes' channel enable flops, so random channels came up
enabled and dumped the memory's unknown contents. Five other gated groups
whose reset value matters had the same hole (lane reader position, capture
index and AGC count, timestamp, the engine's current bin, the hand-off busy
table).

Fix (commit ``5918474``): each of those clock gates is opened while the reset
is asserted, and the lane's assertion is disabled during reset. A scratch copy
with every core reset made synchronous, so that no reset edge is ever seen,
passed 108 of 108 runs with the fix and failed all 108 without it. Sign-off's
gate simulation then passed 18 of 18 items on the synthesized and final
netlists.
