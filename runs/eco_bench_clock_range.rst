ECO riser_prx32_eco1 bench at 160 MHz
=====================================

The ECO's design file was copied with ``clk_core`` at 6.25 ns (``period_ns``
and ``target_ns``) after ``make DESIGN=riser_prx32_eco1 eco-sources`` on a
checkout of ``2f81f45``, and sign-off's design and bench checks ran on a
configuration naming the copy. Ten of the twelve runs passed, with the
Doppler step at 2,916 cycles. Two failed:

.. code-block:: text

   fail run/test=regs_errors,case_root=: BENCH FAIL one-register reads: cmd_ready still high at word 10 (1 errors)
   fail run/test=lock_burst,case_root=: BENCH FAIL stamp never arrived: 228b0000 0000059f 080000a8 (4 errors)

``regs_errors`` fails as at the released levels, and the fix in the main
testbench (run record Testbench and model at 160 MHz) reaches the ECO
through the rebased patch. ``lock_burst`` is an assumption of the ECO's case
on the 7.142 / 20 ns ratio. Its check holds again at both periods with the
case changed as below, and its expected records are unchanged.

lock_burst
----------

.. code-block:: text

   window 1, samples 1394 to 1536: res_ready at 50%
   error at 839096.9 ns in case lock_burst: stamp never arrived: 228b0000 0000059f 080000a8
   error at 839096.9 ns in case lock_burst: stamp never arrived: 228d0000 0000059f 08000018
   error at 839096.9 ns in case lock_burst: stamp never arrived: 228f0000 0000059f 0800006a
   76 of 79 stamps arrived, 35 late (lateness of 1, 2 and 3 lengths: 14, 13, 8), lock times as the model's
   4 records dropped at random, 4 counted beyond the model's 64

The three stamps are those of channels 11, 13 and 15, which gained lock in
batch 81 behind a full result FIFO. The model has them sent late at 89
(lateness 8), and ``late.hex`` allows 93 (lateness 12). In a copy of the
patched sources that printed ``result_mux``'s room at every stamp offer,
channel 11 found 1, 1, 4 and 4 words free at 81, 85, 89 and 93, so each late
offer was refused, and the stamp was lost at its third turn. At 7.142 ns the
same stamp was taken at 89 with 9 words free. Every loss was counted: the
drop count exceeded the model's by exactly the records missing.

A lane's pass offers a late stamp and a symbol (5 words) every 20
``clk_core`` cycles. With ``res_ready`` at 50% the host takes about 3.6
words a dump at 7.142 ns and 3.1 at 6.25 ns, so more of the stamps of 81
are refused at 89 and meet their last turn at 93 while the FIFO is full
again. The design does what the specification (Functional ECO
riser_prx32_eco1) states: a late stamp needs 5 free words, and one refused
at its third turn is lost and counted. The interface specification (Clock
ratios) lists whether a stamp is lost under partial ``res_ready`` among the
outcomes that depend on the periods and the phase. The run's check that
every stamp arrives therefore held at 7.142 ns by margin alone:

.. list-table::
   :header-rows: 1

   * - ``clk_core``, duty of window 1
     - runs of lock_burst that passed
   * - 7.142 ns, 50%
     - 64 of 64 seeds at the default phase, and 47 of 47 over nine
       ``clk_fabric`` offsets
   * - 7.142 ns, 49%
     - 31 of 32 over eight offsets
   * - 7.142 ns, 48%
     - 14 of 16 seeds at the default phase
   * - 6.25 ns, 50%
     - 12 of 16 seeds at the default phase
   * - 6.25 ns, 58%
     - 11 of 15 over five offsets, and with seed 1 at 1 of 8 other
       offsets
   * - 6.25 ns, 59%
     - 43 of 47 over nine offsets

The first fix (``75dec7f``) scaled the duty with the ``clk_fabric`` cycles
in a ``clk_core`` cycle, to 58% at 6.25 ns. It passed at the testbench's
default phase, but channel 15 lost its stamp of 81 with seven of eight
other ``clk_fabric`` offsets, so it was replaced. Since ``1b25a53`` the
case's 50% window ends after the passes of 89 (sample 1,472 in place of
1,536), and the stamps of 81 meet their third turn at 93 with ``res_ready``
at 1. Every owed stamp is then sent there at any ratio and phase, because
the core sees at least 8 free words at each dump of the pass (interface,
Clock ratios). Only ``lock_burst/windows.hex`` changes. Its ``expect.hex``
and ``late.hex``, and so every value that the run expects, are those of
release 1.2, and the run prints the same lines at 7.142 ns as before. The
testbench is that of the released patch, rebased.

At 6.25 ns the run prints ``79 of 79 stamps arrived, 38 late (lateness of
1, 2 and 3 lengths: 14, 13, 11)`` and the other lines as above.

The other late-stamp scenarios of the run are unchanged, and their lines
read as in release 1.2 at 7.142 ns. The stamps of 81 are still refused at
81 and 85 and offered at 50% duty at 89, where a late stamp and its symbol
need 5 free words. The third emitter's channels gain lock again at 89 and
113 while they owe a stamp, which is lost and counted. Lane 1's stamps of
105 are refused at 109 and 113 and lost at their third late turn in the
stall across 117. Channel 5 is stopped and channel 21 started again while
they owe a stamp, and the core reset and ``late_length`` follow. The model
counts 29 lost stamps among the 64 drops that it expects (11 of them lost at
the third turn), and the testbench checks that the design reports exactly
those and one more for the one symbol it lost at random:

.. code-block:: text

   window 1, samples 1394 to 1472: res_ready at 50%
   79 of 79 stamps arrived, 35 late (lateness of 1, 2 and 3 lengths: 11, 19, 5), lock times as the model's
   1 records dropped at random, 1 counted beyond the model's 64
   channels 5 and 18 started after the core reset, their first dumps counted nothing
   4 stamps owed, drop count 6, 6 after a TRACK write that keeps the length
   drop count 10 after a TRACK write that changes the length

What the run no longer has is a third turn under partial duty, whose
outcome the specification leaves to timing.

``lock_burst`` passed 36 of 36 times at each period (nine ``clk_fabric``
offsets, four seeds), at 25% duty, and with ``clk_fabric`` at 19.998 and
20.002 ns. With a late stamp taken on room for three words in a copy of
``result_mux`` (design review ECO-1), it still fails at both periods:

.. code-block:: text

   error at 839096.9 ns in case lock_burst: late stamp without its dump's symbol record: 22870000 0000059f 080000d2

A design fault of the ECO at any clock ratio
--------------------------------------------

``result_mux`` checks that a late stamp finds 5 free words, but reserves
only its own 3. The dump's symbol comes a cycle later. A hand-off record,
or a sweep-done event, that arrives in the same ``clk_core`` cycle as the
late stamp is taken after it from the same room, and the symbol then finds
too little and is dropped and counted. ``riser_prx32`` delivers both
records there, which breaks the specification's statement (Functional ECO
riser_prx32_eco1, Load) that a late stamp never causes a symbol to be
dropped that ``riser_prx32`` would deliver. The failing case, run on
``result_mux`` alone in a scratch testbench outside the project with no
word leaving the FIFO:

.. list-table::
   :header-rows: 1

   * - free words seen by the core
     - same cycle as the late stamp
     - words written
     - drop count
   * - 5
     - hand-off record
     - 5 (stamp, hand-off)
     - 1, the symbol
   * - 5
     - sweep-done event
     - 4 (stamp, event)
     - 1, the symbol
   * - 5
     - nothing
     - 5 (stamp, symbol)
     - 0
   * - 5, no late stamp (as ``riser_prx32``)
     - hand-off record
     - 4 (hand-off, symbol)
     - 0
   * - 7
     - hand-off record
     - 7
     - 0

A hand-off needs 5 or 6 free words and a sweep-done event exactly 5. The
room seen by the core moves with the host's ``res_ready`` and the phase of
the clocks, and the cycle of a hand-off with the search, so this occurs at
140 MHz as at 160 MHz. The loss is counted, so the drop count stays exact.
No case of the bench places a hand-off or sweep event in the cycle of a
late offer, and the whole design was not simulated in this case. The RTL is
not changed here. It stays an open item of ``riser_prx32_eco1``, and the
faster grade, which takes the ECO's function, needs the fix (for example,
counting the symbol's 2 words as promised in ``pending_q`` when a late
stamp is taken).

Rebased patch
-------------

``eco/riser_prx32_eco1/riser_prx32_eco1.patch`` is regenerated as before:
``rtl``, ``model``, ``tb`` and ``tests`` of the sources and of the patched
copy are committed into a scratch repository, and the patch is its
``git diff --cached --no-renames``. The same commands on ``2f81f45`` and its
patched copy give the release 1.2 patch byte for byte. The old patch
applied to the new sources with one hunk refused (``+case_root``, already in
the main testbench) and two hunks at fuzz 2, whose result was read and
equals that of the rebased patch.

- The RTL part (``config_regs``, ``loop_filter``, ``result_mux``,
  ``riser_prx``, 14,402 bytes) equals release 1.2's byte for byte, and all
  21 files of the patched copy's ``rtl`` equal those of release 1.2's copy.
  The synthesis scripts, settings and constraints are unchanged, so the
  synthesized netlist and the ECO's layout are unchanged. Neither was
  rebuilt, and the ``[frozen]`` list of ``signoff/riser_prx32_eco1.toml`` is
  not touched.
- ``python3 model/make_cases.py --lanes 2`` in the patched copy gives
  ``tests/cases32`` file for file, but ``lock_burst/windows.hex``.
  ``--core-ns 6.25`` gives ``tests/cases32_160``, which the patch adds to
  the main 6.25 ns cases (the late-stamp files and ``late_length``) and
  which equals ``tests/cases32`` file for file.
- ``flow/riser_prx32_eco1.mk`` sets ``BENCH_160_CASES`` to the patched
  copy's ``tests/cases32_160`` and adds ``bench-160`` to the ECO's
  ``CI_STEPS``. ``make model`` now checks ``lock_burst`` and ``late_length``
  too, at both periods. With one lateness of ``late.hex`` changed from 12 to
  8 it fails: ``late.hex differs or is missing``, ``FAIL``.
- The ECO's ``reset_fabric`` run takes ``clk_fabric`` at 20.002 ns, as at
  the released levels.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 patch (``2f81f45``)
     - rebased patch (``9b2f4dd``)
   * - runs passing at 7.142 ns
     - 12 of 12
     - 12 of 12, with ``lock`` (``make bench``)
   * - runs passing at 6.25 ns
     - 10 of 12
     - 12 of 12 (``make bench-160``)
   * - stamps of ``lock_burst`` at 6.25 ns, seed 1
     - 76 of 79, 3 lost and counted
     - 79 of 79
   * - ``lock_burst`` over phases and seeds
     - see above
     - 36 of 36 at each period (``1b25a53``)
   * - lines, branches (``--only coverage``)
     - 98.45%, 96.07%
     - 98.45%, 96.07%
   * - mutants, general and control (``--only mutants``)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - bench time, sum of the runs' ``walltime`` lines (``-j 4``)
     - 33.9 and 36.7 s at 7.142 ns, 34.3 s at 6.25 ns (two runs stopped
       early)
     - 39.6 s at 7.142 ns, 40.9 s at 6.25 ns, and 48.6 and 45.0 s on a
       loaded machine

Coverage and mutants ran at 7.142 ns with ``-j 4`` (``signoff run
signoff/riser_prx32_eco1.toml --only design,coverage,mutants``, each into
its own folder) on ``2f81f45``, ``b5e63e5``, ``1b25a53`` and ``9b2f4dd``,
with the same figures and survivors each time (29, 31, 32 and control 105,
those of ``riser_prx32``). On ``9b2f4dd`` the coverage check took 69 s and
the mutant check 501 s. A first run on ``1b25a53`` stopped without a verdict
after 7 minutes, with nothing in its log, and was repeated.

Bench time
----------

Sign-off's bench check on ``9b2f4dd`` (``make bench`` and ``make
bench-160``, ``-j 4``, load average about 1), ``walltime`` of each run in
seconds:

.. list-table::
   :header-rows: 1

   * - run
     - 7.142 ns
     - 6.25 ns
   * - ``workload``
     - 10.49
     - 10.13
   * - ``peak_spread``
     - 3.79
     - 5.29
   * - ``one_emitter``
     - 4.69
     - 5.42
   * - ``tracking``
     - 3.23
     - 3.40
   * - ``regs_errors``
     - 2.70
     - 2.16
   * - ``reset_core``
     - 0.96
     - 1.41
   * - ``reset_fabric``, ``clk_fabric`` 20.002 ns
     - 1.22
     - 1.58
   * - ``backpressure``
     - 1.50
     - 1.97
   * - ``reuse``
     - 1.95
     - 1.99
   * - ``replace_adjacent``
     - 4.49
     - 3.65
   * - ``lock_burst``
     - 3.53
     - 3.26
   * - ``host_wait``
     - 1.00
     - 0.68
   * - all
     - 39.6
     - 40.9

Samples are strobed at the same ``clk_core`` cycles at both periods, so the
runs simulate the same core cycles, and the time follows them. The release
1.2 patch on its own sources took 33.9 and 36.7 s in the same check at
7.142 ns. Between the two, the main testbench gained 1 fs precision, the
clock edge monitor and the burst expectations of its runs, and which of
these costs the time was not measured. The sum is about the 40 s that
sign-off advises.

Not run
-------

The ECO's layout, gate simulation and the whole sign-off were not run, and
``lock`` only with ``make bench`` at 7.142 ns. Mutants and coverage ran at
7.142 ns only. The hand-off collision above was shown on ``result_mux``
alone, not in the whole design. Stops and length changes in the decision
cycle (ECO-2) and a lock gained between a stop's entry and its visit (ECO-4)
are still not simulated.
