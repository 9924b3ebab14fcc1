Mutant runs
===========

Sign-off draws 30 mutants over all modules (26 must be caught) and 20 more in
control logic (14 must be caught).

.. list-table::
   :header-rows: 1

   * - run
     - general draw
     - control draw
   * - first bench, commit ``5918474``
     - 23 of 30
     - 16 of 20
   * - better tests, commit after ``2f085ca``
     - 25 of 30
     - 18 of 20
   * - the same with ten times the prover's patience
     - 25 of 30
     - 18 of 20
   * - hand-off and command-rate tests, commit ``56c6c41``
     - 26 of 30
     - 19 of 20

The new tests came from the specification's behaviour: a SEARCH_STOP in the
middle of a sweep (the sweep-done event's stopped bit), a sample strobe while
the core is still held by its reset synchronizer, a full peak list in which a
stronger candidate replaces the weakest entry, and a fabric reset while a
channel read-back waits for room in the result FIFO.

Five survivors of the general draw remain. Three of them change no output that
the specification defines, but the prover timed out on them, also with ten
times the patience: a lane register that is always loaded before use, an
event pulse that clears in the first clock of any reset, and a step counter
whose extra states act as its idle state. One is unobservable with one lane,
since it changes bit 4 of a channel number that is always below 16. The last
makes the decoder spend one idle cycle after each read-back record, which the
result FIFO hides. The miss is listed in ``signoff/pending``.

Closing the hand-off and decoder survivors
------------------------------------------

The mutant check of commit ``56c6c41`` (same seed and draw) catches 26 of
30 in the general draw and 19 of 20 in the control draw, so the general
draw now passes and its row in ``signoff/pending`` is removed.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome at ``56c6c41``
   * - 0
     - ``state == SCAN`` also true in the idle state, for ``free_found`` only
     - caught by ``replace_adjacent``
   * - 2
     - the decoder leaves a record one cycle late
     - caught by ``regs_errors``
   * - 26
     - ``mem_carry_q`` never reset
     - survives, not worked on (the prover is run again with more patience)
   * - 29
     - ``evt_sweep_valid`` never reset
     - survives, not worked on
   * - 30
     - ``step_q[3]`` stuck at 0 in the ``STEP_LOAD3`` compare
     - survives, not worked on
   * - 32
     - records held in ``result_mux`` not counted when a fabric reset takes
       the link down
     - survives, no test written

Survivor 0 makes ``free_found`` collect the free state of channel 0 while
the hand-off is idle, because the SCAN item then wins the idle state's mux.
Once set it stays set into the next attempt, so the scan never loads
``handoff_channel`` and the hand-off goes to whatever channel it last
named. No case took or freed channel 0 between attempts. ``replace_adjacent``
now starts channel 0 from the host on an empty cell before the first
hand-off and stops it after the third, so the hand-offs must go to
channels 1, 2, 3 and then 0:

.. code-block:: text

   error at 781893.3 ns in case replace_adjacent: record mismatch: got 31000014 00089f78, expected 31010014 00089f78

Survivor 2 only slowed the command stream, whose rate the interface
specification did not give. The rate is now specified (Command stream rate)
from bursts measured on the RTL, ``model/riser_model.py`` states it in
``answer_cycles`` and ``burst_window``, and the ``regs_errors`` run checks
the accept edge of every word of four bursts after its case. With the
mutant the 40 one-register reads take 86 cycles instead of 75:

.. code-block:: text

   one-register reads: 40 words in 86 clk_fabric cycles, cmd_ready first low at word 10
   error at ... one-register reads: 24 words outside the specified accept window, the last at edge 85

Survivor 32 needs a record in a ``result_mux`` slot at the cycle in which
``link_up`` falls. A slot is only filled when the result FIFO has room for
the whole record, and the record is written at one word a cycle from the
next cycle, so it is held for at most a few cycles, and never while the
FIFO is full. A fabric reset with a full FIFO therefore finds no held
record, and the accounting over delivered words, the FIFO's lost words and
the counted drops adds up with or without the mutant. With room in the
FIFO, a record lost in a slot looks at the ports exactly like one written a
cycle earlier and lost with the FIFO, so no port-level accounting can tell
them apart without the cycle in which the record reached ``result_mux``. A
test would have to place the link-down inside a long hold: for example a
stopped sweep's event, which arrives 2,916 cycles after its block is
complete, held behind a 16-word read-back that the decoder is writing,
with the reset timed from the sample strobes. This was not written.

A held sweep-done event and the lane's carry register
------------------------------------------------------

The mutant check of commit ``9cee794`` (same seed and draw) catches 27 of
30 in the general draw and 19 of 20 in the control draw.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome at ``9cee794``
   * - 26
     - ``mem_carry_q`` never reset
     - survives, no output differs in functional operation (below)
   * - 29
     - ``evt_sweep_valid`` never reset
     - survives, not worked on
   * - 30
     - ``step_q[3]`` stuck at 0 in the ``STEP_LOAD3`` compare
     - survives, not worked on
   * - 32
     - a sweep-done event held in ``result_mux`` not counted when a fabric
       reset takes the link down
     - caught by ``reset_fabric``

Survivor 32 is narrower than its text suggests. The mutated ``!link_up``
is the one of the sweep slot, so only a sweep-done event held at the
link-down goes uncounted, and held symbols and stamps are still counted. A
symbol held behind a read-back was tried first and was counted with and
without the mutant. The ``reset_fabric`` run now loads the spectrum before
the first sample and starts a one-bin search after the case's commands, so
the step runs on block 2 and its event reaches ``result_mux`` 2,927 cycles
after the block's last sample. With ``res_ready`` low and the result FIFO
empty, a read of 14 registers (15 words) is offered 2,911 cycles after that
sample and granted a few cycles before the event, which fits the one free
word and waits behind the read-back. The fabric reset falls 2,931 cycles
after the sample, and the link 3 cycles later. The FIFO then holds only the
read-back, so the bad-command event after the reset must count the sweep-done
event and exactly the case's records missing from the window. The interface
specification (Resets) now states that a record held in ``result_mux`` when
the core sees the fabric reset is dropped and counted, and that records
already passed to the FIFO are not. The mutant's run, repeated from
``mutants/runs/32.log.cmd``:

.. code-block:: text

   fabric reset behind a read-back after sample 767: sweep-done event and 0 records missing, 0 counted
   BENCH FAIL sweep-done event and 0 records missing after the reset behind a read-back, 0 counted (1 errors)

The placement was found by moving the header and the reset over a grid on
the RTL. The event is held at the link-down for headers offered 2,906 to
2,915 cycles after the sample and, with the header at 2,911, for resets
from 2,925 to 2,938 cycles, so both settings have four to seven cycles of
margin. A design that moves the event or the read-back grant by more than
that fails the check without a fault in its drop count. Mutants 21, 23 and
107 were caught by ``reset_fabric`` before and are now caught there first
by this check, which receives the sweep-done event after the reset
(``unexpected record: 70100b64``).

Survivor 26 cannot change an output in functional operation. A core reset
puts the lane's boundary sequence at step 1 and clears the read pipeline, so
the first read after it (the fold read at step 3) reaches ``mem_carry_q`` at
step 7. Every register that loads from ``mem_carry_q`` does so at step 8
(``load0``: carrier phase and frequency, status, ``fold_q``,
``init_zero_q``), 9, 10 or 12 (code phase and the integrator groups), each
from the word read four steps earlier in the same pass. The only
combinational readers are the fold terms, which ``fold_q`` gates and the
reset clears, and the SRAM write data, which is registered only on a write
and no slot is enabled after the reset. A restart of the sequence by the
next ring grant begins again at step 1, so no load can come before its
read. The prover's counterexample (frame 6) is not kept in its log, and
sign-off's analysis that sets aside differences seen only at a RAM's pins or
with a clock gate's test pin high ran out of time on this mutant. A likely
path, not checked, is ``scan_en`` at 1: every clock gate is then open and
``mem_carry_q`` loads each cycle, so an old value reaches the state words
within a few cycles. The interface specification defines no result with
``scan_en`` at 1 in the RTL, so no test was written for it.

The twelve bench runs took 2,082,635 core cycles at ``56c6c41`` and
2,081,977 at ``9cee794``. The new check added 8,093 cycles to
``reset_fabric``, and the run's tail after its last reset was halved to 128
samples, since the check already waits for the next dump batch. Sign-off's
bench check (``--only lock,design,bench -j 4``), run alternately on the two
commits on the same machine, gave these sums of the twelve ``walltime``
lines:

.. list-table::
   :header-rows: 1

   * - commit
     - first run
     - second run
     - ``reset_fabric`` alone
   * - ``91d4609`` (before)
     - 24.4 s
     - 25.0 s
     - 0.66 and 0.81 s
   * - ``9cee794``
     - 23.3 s
     - 24.4 s
     - 0.75 and 1.34 s

The ``reset_fabric`` run costs a little more time per cycle with the search
step in it, and the totals differ by less than the spread between repeats.
Coverage at ``9cee794`` (``--only coverage``) passes with 98.5% of lines
and 95.7% of branches, and ``make model`` passes.

Not run in this step: the gate-level bench. The prover's larger patience
was tried separately (next section).

Prover patience
---------------

Sign-off's mutant check was run twice more on the RTL of ``d273b14`` with
the same draw, once with ``patience = 30`` and once with ``patience =
300`` (the configuration holds 3), each with ``--only mutants -j 3``. Both
took about 670 s and gave the same tally, 24 of 30 and 19 of 20. Every
proof command in both runs carries the same limits (20 s of CPU, two
frames of induction, 500 conflicts), so a larger patience does not reach
the prover on this design. What the prover decided:

.. list-table::
   :header-rows: 1

   * - survivor
     - prover's last line
     - outcome
   * - 26
     - output of the miter asserted in frame 6, networks not equivalent
     - not equivalent with the SRAMs cut out as free inputs; stays a
       survivor (no functional difference found, see above)
   * - 29
     - no output failed in 6 frames, frame limit reached
     - undecided, stays a survivor
   * - 30
     - none (stopped at the CPU limit)
     - undecided, stays a survivor
   * - 110 (control)
     - none (stopped at the CPU limit)
     - undecided, stays a survivor

No completed proof shows that 29, 30 or 110 change no output, so each
counts as a survivor.
