Second review: peak list, spectrum after reset, served window
=============================================================

A second reading of the plan against the requirements raised five cases
(DR-21 to DR-25 in the design review). Each was written as a bench run or a
model case and run on the RTL of the freeze. Two failed and changed the RTL:
the peak list stopped acquiring once eight served cells filled it (DR-21),
and a core reset left a possibly corrupted spectrum memory in use (DR-24).
Three held and are now stated in the specification: read-backs and error
events wait for room in a full result FIFO (DR-22), a restarted channel
never takes the earlier burst's loop update (DR-23), and a candidate that
beats an adjacent entry takes that entry's slot (DR-25). The same work
closed DR-17, one BPSK emitter taking two channels.

Changes
-------

- Peak list (``a14c678``): a handed entry gives way to any new cell that
  needs a slot but still suppresses its neighbours; every entry expires when
  the last block of its bin's dwell is searched again; a hand-off attempt
  that meets a served cell marks it and goes on with the next entry.
- Same-cell rule removed (``b18301d``): with the expiry a pass never meets an
  entry of its own cell, so the rule, its compare and eight flops went.
- Spectrum-valid flag (``a14c678``): cleared by a core reset and by an
  accepted 256-word load, set by that load's last word. SEARCH_START is
  rejected with event code 4 while it is clear, and STATUS bit 1 reads it.
- Served window (``6006646``): a busy channel serves cells within one code
  phase and ``floor(2^17 / DOPPLER_STEP)`` bins (1 to 4) of its origin.

Seen to fail
------------

Each new check was run against the RTL before the change or against a
scratch copy with one change, outside ``rtl/``.

.. list-table::
   :header-rows: 1

   * - check
     - RTL
     - result
   * - ``reacquire``
     - ``fc5f343`` (before the change)
     - ``missing record: 310802a4 00010efa`` (the ninth hand-off)
   * - ``reset_core``, spectrum flag
     - ``fc5f343``
     - STATUS 0 after a whole load, flag expected
   * - ``reset_core``, spectrum flag
     - SEARCH_START accepted while the flag is clear
     - event ``70400000`` missing
   * - ``reset_core``, spectrum flag
     - a short load sets the flag; a decoded whole load does not clear it
     - STATUS 2 after a load of 100 words; STATUS 2 after a cut load
   * - ``backpressure``, replies in a full FIFO
     - decoder grant without the room check
     - ``command stream not held by a waiting reply``, records garbled
   * - ``reuse``
     - a start that folds the pending update
     - read-back ``80fef30c`` against ``80fedc56``
   * - ``replace_adjacent``
     - weakest slot taken, every adjacent entry cleared
     - ``missing record: 310703b4`` (the 20 entry)
   * - ``one_emitter`` run, second case ``bpsk_sides``
     - served window of one bin
     - ``unexpected record: 31010080 0004ed50`` (second channel)

Served window study
-------------------

``python3 model/bpsk_study.py --jobs 6`` (100 s) ran one BPSK emitter over
five bins, four sweeps with auto hand-off from the second, at half-bin and
full-bin Doppler steps, six offsets, four bit periods, three code phases and
three seeds:

.. code-block:: text

   rule      dwell      step  runs  two or more  none  other cells
   adjacent      1  half-bin   216           55     0            0
   adjacent      2  half-bin   216           27     0            0
   window        1  half-bin   216            0     0            0
   window        2  half-bin   216            0     0            0

The full-bin rows are 0 for both rules. The grid uses synthetic signals with
one code and one signal-to-noise ratio, and data transitions aligned with
the code epoch.

Layout
------

The flow was rerun from synthesis at each RTL change (``make final``, 8
threads at ``a14c678``, 6 at the later two). Figures are the flow's own
reports after the ``final`` stage; the frozen RTL's are in the third
sign-off's record.

.. list-table::
   :header-rows: 1

   * - commit
     - cells (synthesis)
     - setup, func slow
     - hold, func fast
     - first global-route pass
     - router violations
   * - ``a14c678``
     - 29,420
     - +0.531
     - +0.051
     - 11 tracks on 8 edges
     - 0
   * - ``b18301d``
     - 29,396
     - +0.590
     - +0.058
     - 
     - 0
   * - ``6006646``
     - 29,442
     - +0.531
     - +0.092
     - 14 tracks on 14 edges
     - 0

The outline stayed at the frozen 1,757.98 x 1,255.70 um.

Sign-off
--------

The whole sign-off ran on a clean checkout of ``9ddeb2f`` after ``make
final`` and the project's own checks (floorplan, clock, scan shift and X
check, all passing), with ``--record``, on 10 jobs in 45 minutes, and again
on ``1af975c``, which adds one bench check and the pending row, in 48
minutes. The layout and every figure but the control mutants came out the
same. The second run:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 2605 s
   PASS  lvs          12 of 12 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN riser_prx (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - third sign-off (``4a00679``)
     - this run (``1af975c``)
   * - setup slack, func, slow
     - +0.390 ns
     - +0.633 ns
   * - hold slack, func, fast
     - +0.089 ns
     - +0.089 ns
   * - clk_core latency, skew (sign-off)
     - 1.811, 0.197 ns
     - 1.647, 0.204 ns
   * - clk_core insertion, skew (own check, SRAM pins included)
     - 1.573 to 1.956 ns, 0.384 ns
     - 1.432 to 1.803 ns, 0.371 ns
   * - power, IR drop
     - 9.31 mW, 0.033%
     - 9.40 mW, 0.039%
   * - logic cells (sign-off ``size``), placed cells, cell area
     - 28,675, 36,811, 644,703 um2
     - 28,609, 36,738, 644,397 um2
   * - coverage, lines and branches
     - 98.5%, 95.6%
     - 98.4%, 95.6%
   * - mutants, general and control draws
     - 25 of 30, 18 of 20
     - 24 of 30, 19 of 20 (18 at ``9ddeb2f``)

The mutant draw moved with the RTL. Control mutant 100 (the spectrum flag
cleared by any command word that reads as 256) survived the first run and
is caught in the second by a ``reset_core`` check added in ``70f761e``, which
also fails on a scratch copy of the decoder with that change. The last
control survivor, 110, loads the step's frequency register at cycle 0 of
the load pass, one accumulation early, and again on every cycle from 2 on.
Every run still passed, so the NCO reads only the final value, and the
change stays unobserved. The six survivors of the
general draw and their reasons are in ``signoff/pending``.
``runs/signoff.csv`` holds this run's figures.
