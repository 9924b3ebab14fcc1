Bench time
==========

The twelve bench runs took 2.51 million core cycles together at commit
``d273b14``. Sign-off's bench check ran them in 31.7 and 35.3 s (the sum of
the ``walltime`` lines of the twelve run logs, ``--only lock,design,bench
-j 4``), and up to 56 s on a loaded machine, over the 40 s that sign-off
advises. The time goes almost all into the design's own evaluation, so it
follows the simulated cycles, and idle cycles between samples cost less
than busy ones.

Three runs waited for the ``tracking`` case's commands, which end at
sample 1,146, before their first reset or stall, and every searching case
spent its first block on set-up. The fixes were these:

- Searching cases send their set-up packets before the first sample, so
  the search steps on block 0. Their signals are cut from the same
  generated waveforms one block in, so every search result is unchanged.
- The reset and back-pressure runs use a new ``traffic`` case with six
  channels whose last start is at sample 359.
- Waits are shorter: 3,000 quiet cycles after a case instead of 6,000, 256
  samples after the last reset or stall instead of 640, and stalls and
  holds of 40 to 80 us instead of 100 to 160. ``bpsk_sides`` ends after its
  second sweep, ``tracking`` after its last relock, ``one_emitter`` after
  its last sweep, and the back-pressure run's search has two bins.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles, ``d273b14``
     - core cycles, ``56c6c41``
   * - workload
     - 347,247
     - 328,268
   * - peak_spread
     - 242,247
     - 223,262
   * - one_emitter (with bpsk_sides)
     - 361,996
     - 267,156
   * - tracking
     - 180,997
     - 160,497
   * - regs_errors
     - 145,997
     - 144,975
   * - agc
     - 131,778
     - 128,778
   * - reset_core
     - 127,930
     - 71,016
   * - reset_fabric
     - 177,543
     - 71,321
   * - backpressure
     - 181,027
     - 110,971
   * - reacquire
     - 242,247
     - 223,262
   * - reuse
     - 115,372
     - 112,372
   * - replace_adjacent
     - 259,747
     - 240,757
   * - all twelve
     - 2,514,128
     - 2,082,635

Measured back to back on the same machine, sign-off's bench check gave
35.3 and 31.7 s for ``d273b14`` and 32.2 and 28.7 s for ``56c6c41``.
Repeating each run alone from its ``.log.cmd``, alternately old and new,
gave 29.6 and 36.5 s against 25.6 and 27.3 s. Single runs vary by up to a
factor of two between repeats while other jobs load the machine, so the
core cycles are the firmer figure: 17% fewer. ``regs_errors`` gained about
1,000 cycles of command bursts.

Not reached: a margin under 40 s on a loaded machine. At the loads that gave
48 to 56 s before, the new runs would take about 40 to 47 s. The rest of the
time is in the searches themselves, one block of 17,500 cycles a step.
