Testbench random streams
========================

The testbench draws three pseudo-random streams: the noise on idle sample
cycles, the gaps between command words (``gap_percent``) and the duty of
``res_ready`` (``ready_percent``). Each was stepped by one function that
took the stream's state as an ``inout`` argument. The simulator that builds
the bench kept the state at its first value, so every call returned the same
word. ``res_ready`` therefore stayed at 1 whatever a case asked (1,971 of
2,000 edges high at a requested 5%), and command gaps never came. Only the
bench's explicit stalls, which hold ``res_ready`` low for a window, ever
applied back-pressure. The fault was found while the functional ECO's
late-stamp runs were written, with a 12-line test of the function alone.

Each stream now has a function of its own that updates its state variable
directly (commit ``43d441b``). The released RTL of both levels passes with
the streams moving. Function check of ``be38617`` at each level, ``--only
lock,design,bench,coverage,mutants -j 6``, both levels side by side:

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx``
     - ``riser_prx32``
   * - bench
     - 16 of 16 items, runs 64 s beside coverage
     - 16 of 16 items, runs 50 s in all
   * - lines, branches
     - 98.46%, 95.69%
     - 98.41%, 95.96%
   * - mutants, general and control draws
     - 27 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - ``bench_cycles``, Doppler step
     - 328,268, 2,916
     - 595,143, 2,916

The mutant figures and survivors equal those of release 1.1 at both levels,
and so do the coverage figures of ``riser_prx``. The branch figure of
``riser_prx32`` rose from 95.84% with the run ``host_wait`` (Two-lane bench
and mutant runs), which was merged before this check. The runs named by ``backpressure`` and ``lock_burst`` now also
see the random duty between their stalls, which the release runs did not.
