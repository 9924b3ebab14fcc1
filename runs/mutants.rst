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
