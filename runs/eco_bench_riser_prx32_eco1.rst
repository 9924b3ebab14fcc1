ECO riser_prx32_eco1 bench, coverage and mutant runs
====================================================

The ECO's copy runs the runs of ``riser_prx32`` with the same plusargs,
twelve since ``host_wait`` joined them. Sign-off allows twelve runs, so the
late-stamp checks were added to the ``lock_burst`` run instead of a run of
their own, and its case was extended. The reference model follows the late-stamp rules of the
specification (Functional ECO riser_prx32_eco1) and makes the expected records
of every case, with refusals only inside windows that a case lists (result
FIFO held full by a waiting read-back, fabric reset). For a stamp that the
host may have delayed at random, the model also gives the late forms it would
take at the channel's next dumps, and the testbench accepts one of them ahead
of that dump's symbol. Every stamp received must give the model's lock time
as ``count - 16 K``.

Figures below are from the patched sources before ``host_wait`` was merged
into them (their RTL is that of the committed patch), with ``signoff run
--only design,bench,coverage,mutants -j 6`` on the patched copy. With
``host_wait`` merged, the twelve runs passed on the same copy (``--only
design,bench -j 8``, 56 s of runs on a loaded machine). The ECO's figures of
record come from its sign-off run (Runs).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed for the ECO
   * - ``lock_burst``
     - case ``lock_burst``: 32 stamps and symbols in batch 73 with
       ``res_ready`` at 1 and a drop count of 0, as released. Then the
       emitters fall silent and return twice. The stamps of 81 are refused
       with the result FIFO held full across 81 and 85 and sent late at 50%
       duty (lateness 8 or 12). The third emitter's channels lose lock at 85
       and gain it again at 89 while they owe a stamp, which is lost and
       counted. A fabric reset refuses the stamps of 105, a word is offered
       in the first cycle after it ends, and lane 0's owed stamps are sent at
       109 (lateness 4). Lane 1's are refused at 109 and 113 and lost at
       their third late turn in 117. Channel 5 is stopped while it owes a
       stamp and its locked dump before the stop's visit sends none, and
       channel 21 is started again on an empty cell and its unlocked first
       dump ends its stamp. A STATUS read gives the model's drop count
       exactly. Then a core reset comes while five stamps are owed, a word is
       offered in the first cycle after it, and two of those channels are
       started again, whose first dumps must count nothing. Case
       ``late_length`` follows in the same run: four stamps owed when the
       samples end, a TRACK write that keeps the length as taken (field 0)
       counts nothing, and one that changes it counts four.
   * - ``backpressure``, ``reset_fabric``
     - a stamp refused in a stall or a fabric reset now arrives late, and is
       accepted in one of the model's late forms (one late stamp in each
       run)
   * - ``regs_errors``, ``reset_core``, ``backpressure``
     - STATUS bit 4 reads 1
   * - all
     - ``res_ready`` now follows ``ready_percent`` (see below)

Every run passes. ``FIGURE doppler_step_cycles 2916`` (limit 3,000).

.. code-block:: text

   79 of 79 stamps arrived, 35 late (lateness of 1, 2 and 3 lengths: 11, 19, 5), lock times as the model's
   1 records dropped at random, 1 counted beyond the model's 64
   core reset at phase 2.5 ns: cmd_ready low after edge 3, 0 words lost, up 3 edges after release
   channels 5 and 18 started after the core reset, their first dumps counted nothing
   4 stamps owed, drop count 6, 6 after a TRACK write that keeps the length
   drop count 10 after a TRACK write that changes the length

The random streams of the testbench did not move before this work (run
record Testbench random streams). The fix was found here and applies to
every level.

On the released RTL
-------------------

The ECO's bench was run on the RTL of ``61e29e4`` with ``+keep_going`` (the
run does not stop at its first error). ``lock_burst`` fails:

.. code-block:: text

   error at 933193.3 ns in case lock_burst: record matches nothing left of its kind: got 51000018 007e0004, next expected 51000018 006e0014
   error at 1008789.6 ns in case lock_burst: stamp never arrived: 22800000 0000059f 08000022
   44 of 79 stamps arrived, 0 late (lateness of 1, 2 and 3 lengths: 0, 0, 0), lock times as the model's
   error at 1008789.6 ns in case lock_burst: 35 stamps missing, 0 skipped
   error at 1008789.6 ns in case lock_burst: no late stamp arrived
   error at 1008789.6 ns in case lock_burst: 0 records missing but 24 counted beyond the model's

The STATUS read before the core reset gives a drop count of 126 against the
model's 110, because the released block counts every refused stamp. Case
``late_length`` alone (``+case=late_length``) fails with
``record mismatch: got 51000018 000a0004, expected 51000018 00060014`` and
``drop count 10 after the length changed, expected 14``. ``regs_errors``,
``reset_core`` and ``backpressure`` fail on STATUS bit 4 alone, and the other
seven runs pass.

Eleven faults were also written by hand into copies of the ECO RTL, outside
the project, and ``lock_burst`` caught each: marks kept at a core reset,
stops ignored, first dumps or new locks not counting, the wrong lateness at
the second turn, late stamps at unlocked dumps, a late stamp taken with room
for three words, a fourth late turn, length changes ignored, refused stamps
counted, and header bit 23 clear.

Bench time
----------

Each run alone, one after the other, on a shared machine (load average
about 8):

.. list-table::
   :header-rows: 1

   * - run
     - ECO (s)
     - released (s)
   * - ``workload``
     - 12.40
     - 9.75
   * - ``peak_spread``
     - 4.15
     - 4.51
   * - ``one_emitter``
     - 4.26
     - 3.49
   * - ``tracking``
     - 2.77
     - 2.12
   * - ``regs_errors``
     - 2.88
     - 2.48
   * - ``reset_core``
     - 1.30
     - 1.26
   * - ``reset_fabric``
     - 1.45
     - 1.77
   * - ``backpressure``
     - 2.11
     - 1.40
   * - ``reuse``
     - 2.03
     - 2.62
   * - ``replace_adjacent``
     - 4.74
     - 4.61
   * - ``lock_burst``
     - 2.80
     - 1.41
   * - all
     - 40.9
     - 35.4

The bench check of the eleven runs (``--only design,bench -j 6``) took 37.4 s in all by the runs'
``walltime`` lines, within the 40 s that sign-off advises, with
``lock_burst`` at 2.73 s. In the function check, beside the coverage build,
they took 55 s. ``lock_burst`` simulates 1.18 ms instead of 0.68 ms.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO, with the committed patch's RTL
     - ECO, with the RTL before the timing restructure of the drop count
   * - lines
     - 98.45% (2,039 of 2,071)
     - 98.45% (2,032 of 2,064)
   * - branches
     - 95.96% (831 of 866)
     - 95.95% (829 of 864)
   * - mutants, general
     - 27 of 30
     - 28 of 30
   * - mutants, control
     - 19 of 20
     - 20 of 20
   * - bench_cycles
     - 595,143
     - 595,143

No line or branch of the ECO's logic is left uncovered. The drawn mutants in
it (general 2 and 25 and control 95 in ``loop_filter``, general 4 in
``result_mux``) are caught by ``lock_burst`` and ``reset_core``. The
survivors are those of ``riser_prx32`` (run record Two-lane bench and mutant
runs), with new numbers:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - at the ports
   * - 29
     - ``u_lane[0].u_corr.mem_carry_q`` never reset
     - none: every load from it follows a read in the same pass
   * - 31
     - ``lane_ring_gnt[1]`` stuck at 1 in ``read_now``
     - none: only unused ring reads change
   * - 32
     - ``u_acq.evt_sweep_valid`` never reset
     - none: cleared at the first clock edge of a reset while
       ``result_mux`` is still held
   * - 105 (control)
     - hand-offs to lane 0 wait for lane 1's ready
     - none in operation: both readies are 1 whenever a hand-off is made

Not run here: the gate-level bench (sign-off's gatesim runs it). No run places
a stop or a length change in the exact cycle of a late offer's decision
(design review ECO-2), and none gains a lock between a stop's entry and its
visit (ECO-4).
