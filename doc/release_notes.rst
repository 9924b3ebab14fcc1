Riser-PRX release notes
=======================

Each release is one commit of this repository, on which ``make release`` from
a clean checkout built every layout and its views and gave ``SIGNOFF PASS``
with the release bars at every level that the release holds. The newest
release comes first. Results and open items by level are in Riser-PRX results
and open items.


Release 1.5
-----------

Release 1.5 is commit ``7df144a``. ``make release`` on a clean checkout of it
built the five levels as in release 1.4, with the fixed levels' new patches,
their hand-off views with their checks, and ``signoff run signoff/LEVEL.toml
--release`` for each (1 h 42 min 17 s, with CI of ``864efac`` running beside
its last 40 minutes). Every level gave ``SIGNOFF PASS`` with the release
bars:

.. code-block:: text

   SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS riser_prx32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS riser_prx32_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS riser_prx_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS riser_prx32_eco2: 31 passed; not applicable: rebuilt, levels, faults

The released levels ``riser_prx``, ``riser_prx32`` and ``riser_prx32_eco1``
build as released. In the release run, ``cmp`` found their synthesized
netlists, final netlists and final DEFs equal byte for byte to those built
on the same machine from ``dc4c586``, whose sources of those levels are
release 1.4's. The fixed levels' synthesized netlists and final DEFs equal
those of the layouts that their run records name (Functional ECO
riser_prx_eco1; Functional ECO riser_prx32_eco2), made from the RTL patch of
``bd3bddd``.

CI (``.ci/run``, empty ``HOME``, clean clone) passed on ``ee701e2`` in 43 min
2 s, beside the fixed levels' whole sign-off runs and density checks, and on
``864efac``, whose sources and settings are the release's, in 40 min 10 s,
beside the release run: "ci: 9
steps passed on riser_prx (...), 7 on riser_prx32, 5 on riser_prx32_eco1
(...), 9 on riser_prx_eco1 (...), 9 on riser_prx32_eco2 (...), 0 failed".
The commits from ``ee701e2`` to ``7df144a`` change documents, records, the
layout pictures and ``riser_prx32_eco2``'s own bound on moved cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx_eco1``
     - ``riser_prx32_eco2``
   * - setup slack, slow corner
     - +0.291 ns
     - +0.194 ns
   * - hold slack, fast corner
     - +0.092 ns
     - +0.076 ns
   * - power on the workload, static IR drop
     - 9.77 mW, 0.049%
     - 13.93 mW, 0.043%
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 2,766, 1,423, 17, 12
     - 4,644, 1,977, 69, 43
   * - nets rerouted (sign-off ``frozen``)
     - 5,690
     - 10,166
   * - ``clk_core`` skew, insertion delay (own check)
     - 0.364 ns, 1.649 to 2.013 ns
     - 0.596 ns, 1.704 to 2.300 ns
   * - DRC, LVS, density
     - 0, clean, pass
     - 0, clean, pass
   * - coverage (lines, branches) and mutants (general, control)
     - 98.52%, 96.20%; 27 of 30, 19 of 20
     - 98.53%, 96.54%; 27 of 30, 19 of 20

Release 1.5 removes two more faults of the released function at the fixed
levels, by running each level's ECO stage again on its base level's released
routed database with the mended sources. The three released levels keep
both faults. It contains:

- The loop arithmetic at ``riser_prx_eco1`` and ``riser_prx32_eco2``. Every
  shift of the loop filter rounds half away from zero, the code rate takes
  ``rnd(dcode, 7 + ceil(log2 L))`` in place of ``dcode >>> 3`` (held in the
  lane's new 8-bit register ``fold_rate_q``), and LOOP resets to
  0x00008A97. The interface gives the LOOP value for every TRACK length.
  The code loop now holds a clean emitter at the reset settings, where the
  released loop lost it within two dumps.
- The reset event at both fixed levels: ``core_seen_q`` is cleared by the
  command path's core reset and by the event being taken, not by the fabric
  reset, so a core reset followed by a fabric reset before the port reopens
  is reported as 0x70030000.
- Patches ``3_rtl.patch``, ``4_model.patch`` and ``5_bench.patch`` for each
  fixed level, applied after the locked ones. The bench checks a clean
  emitter's symbols against its data bits apart from the model
  (``clean_emitter``), and eight fabric resets after core resets in
  ``reset_core``. The reset-race unit bench adds 144 such sequences a period,
  with a spoiled run that clears ``core_seen_q`` by the fabric reset. Each new
  check fails on the sources before the mend (bench records).
- ``riser_prx32_eco2``'s ECO stage keeps a setup margin of 0.15 ns, and the
  fixed levels' ``[frozen]`` lists and own bounds on added and moved cells
  follow the new layouts.
- Documents: the specification's Loop arithmetic and Core reset seen through
  a fabric reset, the interface's Loop settings and reset event, the
  integration notes' section on the fixed levels, design review ECO2-5 and
  ECO2-6, and the statements and gaps corrected across the interface and the
  specification: the first block of a search, the runt core reset (ECO2-R3
  now high), and ten behaviours stated where a reader looks.
- ``signoff/riser_prx32_160.limits.toml``, the faster grade's locked limits,
  copied in unchanged, so that the lock check passes.

Open at release 1.5 (Riser-PRX results and open items): the carrier loop's
sign-based frequency discriminator leaves a phase offset of about 17 degrees
and a steady frequency error in each stamp record at every level; the LOOP
values for lengths other than 16 are run outside the project only;
``riser_prx32_eco2`` keeps 0.596 ns of ``clk_core`` skew against 0.6 ns and
control mutant 91 survives there; ECO2-R2 is covered by no committed bench.

Release 1.4
-----------

Release 1.4 is commit ``3eefb1b``. ``make release`` on a clean
checkout of it builds ``riser_prx`` and ``riser_prx32`` as in release 1.3,
then the ECOs on their released databases (``riser_prx32_eco1`` on
``riser_prx32``'s, ``riser_prx_eco1`` on ``riser_prx``'s and
``riser_prx32_eco2`` on ``riser_prx32_eco1``'s), the hand-off views of all
five with their checks, and ``signoff run signoff/LEVEL.toml --release``
for each (58 min 38 s, with CI of the same commit running beside it). Every
level gave ``SIGNOFF PASS`` with the release bars:

.. code-block:: text

   SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS riser_prx32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS riser_prx32_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS riser_prx_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS riser_prx32_eco2: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run``, empty ``HOME``, clean clone) passed on ``3eefb1b`` in 25 min
19 s, beside the release run: "ci: 9 steps passed on riser_prx (the host unit
bench and its spoiled runs among them), 7 on riser_prx32, 5 on
riser_prx32_eco1 (...), 9 on riser_prx_eco1 (...), 9 on riser_prx32_eco2
(...), 0 failed".

The released levels ``riser_prx``, ``riser_prx32`` and ``riser_prx32_eco1``
build as released. In the release run, ``cmp`` found their synthesized
netlists, final netlists and final DEFs equal byte for byte to those of the release 1.3
build (``2721404``).

The layouts of the two new levels are those of their run records
(Functional ECO riser_prx_eco1, layout of ``b3aae27``; Functional ECO
riser_prx32_eco2, layout of ``2a08c7d``): the release run's final DEFs of both
equal byte for byte those of the runs that the records name. Their
sign-off and own-check figures are these:

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx_eco1``
     - ``riser_prx32_eco2``
   * - setup slack, slow corner
     - +0.497 ns
     - +0.202 ns
   * - hold slack, fast corner
     - +0.093 ns
     - +0.076 ns
   * - power on the workload, static IR drop
     - 9.70 mW, 0.050%
     - 13.80 mW, 0.043%
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 104, 49, 1, 0
     - 883, 446, 36, 24
   * - nets rerouted (sign-off ``frozen``)
     - 275
     - 2,753
   * - ``clk_core`` skew, insertion delay (own check)
     - 0.357 ns, 1.649 to 2.006 ns
     - 0.587 ns, 1.706 to 2.293 ns (with the new flop ``final_q``)
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - density (kit's rules, TopMetal2 left to the chip)
     - pass
     - pass
   * - hand-off views, func and scan_shift modes
     - pass
     - pass
   * - floorplan and scan checks
     - pass
     - pass
   * - coverage (lines, branches) and mutants (general, control)
     - 98.60%, 96.28%; 27 of 30, 19 of 20 (bench patch of ``e6d9d0c``)
     - 98.60%, 96.63%; 27 of 30, 18 of 20, one control mutant short of ``riser_prx32_eco1``'s 19 (bench patch of ``1eb07f0``)

Release 1.4 removes the two faults of the released function that release
1.3 lists, at two new levels made by functional ECO on released layouts.
The three released levels keep both faults. It contains:

- The level ``riser_prx_eco1``, on ``riser_prx``'s released layout. A core
  reset is asserted on the fabric side of the command path as ``rst_core_n``
  falls, through a third reset synchronizer (``u_reset_core_fabric`` on
  ``clk_fabric``) that releases it, and ``cmd_ready`` is gated by the pin.
  The gating flop ``core_req_seen_q`` lets the port reopen only once the
  synchronized core request has been seen, and the fabric side acknowledges
  the request only then. No command word is taken while the core is in
  reset, except at the race edge within the 16.0 ns bound from
  ``rst_core_n`` to ``cmd_ready`` (``constraints/core_reset.sdc``), and the
  reset event's lost-word field reads 0.
- The level ``riser_prx32_eco2``, on ``riser_prx32_eco1``'s released layout
  and cumulative with its patch. It has the same core reset fix and keeps
  the late stamp's symbol room. A late stamp is admitted only where the room
  left after every record arriving in its cycle still holds the stamp and
  its symbol, and it reserves its own three words. Its ``result_mux`` is
  rewritten for timing, with one added ``clk_core`` flop, ``final_q``.
- For each new level, the RTL, model, bench and case patches in
  ``eco/LEVEL/``, applied by ``make`` to a copy of the sources, its make
  settings and design file, and its sign-off configuration with its locked
  limits and a ``[frozen]`` table against the base level's final DEF, whose
  except list ``scripts/eco_changes.py`` writes. The ECO stage fixes its
  branch for a changed output port and takes three settings, empty at the
  released levels: a name prefix, registers whose inputs count as changed,
  and a tap buffer for new inputs on released nets. ``riser_prx32_eco1``'s
  ECO database rebuilt byte for byte as released with the port fix
  (``f958cee``) and again with the tap buffer setting (``2a08c7d``), the
  last of these changes. The views check leaves a path from an input to an
  output port out of the input's setup and hold.
- The specification's and the interface's sections on both fixes
  (Functional ECOs riser_prx_eco1 and riser_prx32_eco2; Resets, Core reset
  at riser_prx_eco1 and riser_prx32_eco2), which reverse DR-9's choice at
  the fixed levels. The design review lists the plan review's findings
  ECO2-1 to ECO2-4 and the findings of the later review of the RTL, ECO2-R1
  to ECO2-R3, with what covers each. ECO2-1 and ECO2-2 are covered by the
  symbol-room unit bench, ECO2-2 also by the ``result_mux`` co-simulation,
  ECO2-3 by the reset-race unit bench, and ECO2-4 by the fixed levels'
  bench and the host unit bench's fixed build, which expect the field at 0.
  ECO2-R1 and ECO2-R2 are fixed in the RTL of ``b3aae27`` but covered by no
  committed bench. They were shown by unit simulations outside the
  project. ECO2-R3 is covered by the text.
- Four unit benches, which CI runs with their spoiled runs at the level
  whose RTL each tests:

  - The host unit bench (``make host-check``, run record Host unit bench)
    has a fixed build at ``riser_prx_eco1`` that checks the fixed CLK-3
    outcome, and checks CLK-4, CLK-5 and CLK-6 at both levels. Every check
    is seen to fail on a spoiled run (``make host-check-broken``), and at
    ``riser_prx_eco1`` the released host side fails the fixed outcome.
  - The reset-race unit bench (``make DESIGN=riser_prx_eco1
    reset-race-check``, run record Reset-race unit bench) delays the core
    side's reset, and with it the request, by 0 to 20 ns against the command
    path's after 3 and 15 ns core resets at three phases. A copy of
    ``host_if`` without the gating flop fails.
  - The symbol-room unit bench (``make DESIGN=riser_prx32_eco2
    symbol-room-check``, run record Symbol-room unit bench) runs a late
    stamp with a hand-off record and with a sweep-done event in its cycle,
    and six late stamps in a row under back-pressure. ``riser_prx32_eco1``'s
    ``result_mux`` and a five-word reservation fail.
  - The ``result_mux`` co-simulation (``make DESIGN=riser_prx32_eco2
    mux-cosim-check``) compares the rewritten ``result_mux`` with the
    admission rule as first written, from reset at three seeds of 400,000
    cycles. ``riser_prx32_eco1``'s ``result_mux`` fails it.

  The run records of the first three give the figures of commit
  ``6515a33``, before the fabric side's acknowledge was gated in
  ``b3aae27``.
- The fixed levels' bench (each level's ``2_bench.patch``), run at 7.142
  and 6.25 ns. ``reset_core`` makes long core resets and five pulses shorter
  than a ``clk_fabric`` period at several phases, in traffic, and a channel
  read cut by a short fabric reset. It checks that no word is taken at an
  edge 16 ns or more after ``rst_core_n`` falls until ``cmd_ready`` rises
  with the reset event, that the event reads ``0x70010000`` (lost-word field
  0), and that a read offered before the release, from the first edge after
  it or as ``cmd_ready`` rises is taken at the first edge with ``cmd_ready``
  high and answered. At ``riser_prx32_eco2``, ``lock_burst`` drains the
  result FIFO at one ``clk_fabric`` edge in five in a room window whose word
  count is derived from the periods, so that a stamp's third late turn under
  partial duty is taken for lane 1's first owing channel and lost for the
  second. The checks of a core reset fail on the released host interface,
  and those that it does not reach fail in spoiled copies. The model cannot
  place a hand-off record or sweep-done event in a late stamp's cycle, so
  the symbol room has no full-chip case. The run records (ECO
  riser_prx_eco1 bench, coverage and mutant runs; ECO riser_prx32_eco2
  bench, coverage and mutant runs) give the figures, and the second lists
  the files of ``riser_prx32_eco2``'s testbench at 6.25 ns.
- The run records of both layouts, with what the patch changed, figures
  before and after, the own checks, and what failed on the way or the runs
  that closed the timing (Functional ECO riser_prx_eco1, Functional ECO
  riser_prx32_eco2), and
  each level's routed picture with the changed cells marked
  (``doc/layout_eco1.png``, ``doc/layout32_eco2.png``).
- ``make ci``, ``make signoff`` and ``make release`` run all five levels,
  each ECO level after its base. CI runs the new levels as
  ``riser_prx32_eco1`` (patched sources, model, function checks, bench at
  6.25 ns, early check) with their unit benches.

Release 1.3
-----------

Release 1.3 is commit ``2721404``. A clean checkout of it, placed where
sign-off finds the locked limits, ran ``make release``, which built
``riser_prx`` and ``riser_prx32`` side by side, then the ECO on
``riser_prx32``'s released database, the hand-off views of all three with
their checks, and ``signoff run signoff/LEVEL.toml --release`` for each
(29 min 32 s, 8 threads a level):

.. code-block:: text

   riser_prx
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  slack        39 of 39 items passed, 159 s
   PASS  drc          3 of 3 items passed, 616 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   riser_prx32
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 216 s
   PASS  drc          3 of 3 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx32: 30 passed; not applicable: frozen, rebuilt, levels, faults

   riser_prx32_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 236 s
   PASS  slack        39 of 39 items passed, 237 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx32_eco1: 31 passed; not applicable: rebuilt, levels, faults

The layouts are those of release 1.2. ``cmp`` found the synthesized netlist,
the final netlist and the final DEF of each level in this build equal byte
for byte to those of the release 1.2 build (``a99195a``), and the timing,
power and record figures are unchanged (setup +0.497, +0.645 and +0.076 ns;
hold +0.093, +0.076 and +0.059 ns; 9.71, 13.44 and 13.79 mW). The views
checks passed at every level, the new scan shift models among them:

.. code-block:: text

   MODEL PASS: build/riser_prx/views/riser_prx_scan_shift_slow.lib (riser_prx_scan_shift_slow) reads against build/riser_prx/views/riser_prx.v, 113 ports, setup and hold at scan_in and clock to output at scan_out of 8 chains on their clocks
   ARCS PASS: build/riser_prx/views/riser_prx_scan_shift_slow.lib, 34 arcs as the block's, setup and hold within 0.01 ns, clock to output within 0.05 ns

Coverage and mutant figures equal release 1.2's at every level:

.. list-table::
   :header-rows: 1

   * - level
     - lines, branches
     - mutants, general and control
     - bench time at 7.142 ns, this run
   * - ``riser_prx``
     - 98.46%, 95.69%
     - 27 of 30, 19 of 20
     - 29.6 s
   * - ``riser_prx32``
     - 98.41%, 95.96%
     - 26 of 30, 20 of 20
     - 46.6 s
   * - ``riser_prx32_eco1``
     - 98.45%, 96.07%
     - 27 of 30, 19 of 20
     - 55.4 s

The bench time is the sum of the twelve runs' ``walltime`` lines in the
release run, with the three levels' sign-off runs side by side. CI's bench
checks of ``0b25104`` took 38.4, 49.9 and 48.0 s at 7.142 ns and 34.3, 42.6
and 55.4 s at 6.25 ns (``make bench-160``), also side by side. The runs of
``riser_prx32`` and the ECO took 30.4 to 40.9 s on a quieter
machine (run records Testbench and model at 160 MHz, ECO riser_prx32_eco1
bench at 160 MHz), about the 40 s that sign-off advises. CI
(``.ci/run`` with an empty HOME on a clean clone of ``0b25104``, whose
sources equal this release's) passed in 8 min 12 s: ``ci: 7 steps passed on
each of riser_prx and riser_prx32, 5 on riser_prx32_eco1 (patched sources,
model, function checks, bench at 6.25 ns, early check), 0 failed``.

The commits after ``2721404`` change records and documents, and add the
host unit bench (``make host-check``, run record Host unit bench), an own
check of the host interface's reset and command stream outcomes that CI runs
once. The RTL, the sign-off bench, the flow and the layouts are those of the
release.

Release 1.3 makes the testbench and the model hold across core clock
periods from 6.25 to 7.142 ns, ahead of the faster grade, with the three
layouts unchanged. It contains:

- The testbench takes the ``clk_fabric`` period and the case folder from
  plusargs, runs at 1 fs resolution with ``clk_fabric`` started a quarter
  picosecond off the grid of whole-picosecond edges, so that no edge of one
  clock falls on an edge of the other, and fails a run in which they meet.
  The released bench's 3.3 ns offset let them meet at 8,213.3 ns at
  7.142 ns.
- Each word of the ``regs_errors`` command bursts is expected at the edge
  that the two periods and the measured phase give, and the ``reset_fabric``
  holds scale with the core period. The specification's figures at 140 and
  50 MHz are still checked there. ``reset_fabric`` runs with ``clk_fabric``
  at 20.002 ns at every level, so that every phase between the clocks is
  visited (run record Testbench and model at 160 MHz).
- The model takes both periods. Cases at 6.25 ns for each level
  (``tests/cases_160``, ``tests/cases32_160`` and the ECO's in its patch),
  and ``make bench-160``, which CI runs at every level. The ECO's
  ``lock_burst`` ends its 50% window before its stamps' third late turn,
  whose outcome under partial duty depends on the phase (run record ECO
  riser_prx32_eco1 bench at 160 MHz). The ECO's patch is rebased with its
  RTL part unchanged.
- The specification's and the interface's Clock ratios sections, reviewed
  from the requirements and the interface, with findings CLK-1 to CLK-9 in
  the design review, and the faster grade's plan (Faster grade
  riser_prx32_160).
- Timing models of the scan_shift mode at the slow and fast corners in each
  level's hand-off views, read by the views check (run record Hand-off
  views).
- A short README, with the releases, results by level and open items here
  and in Riser-PRX results and open items.

Release 1.2
-----------

Release 1.2 is commit ``a99195a``, on which all three levels are signed off
with the release bars. A clean checkout of it, placed where sign-off finds
the locked limits, ran ``make release``, which built ``riser_prx`` and
``riser_prx32``'s layouts side by side, then the ECO on ``riser_prx32``'s
released database, their views, and ``signoff run signoff/LEVEL.toml
--release`` for each (31 minutes, 8 threads a level):

.. code-block:: text

   riser_prx
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 116 s
   PASS  drc          3 of 3 items passed, 640 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   riser_prx32
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  drc          3 of 3 items passed, 961 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx32: 30 passed; not applicable: frozen, rebuilt, levels, faults

   riser_prx32_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 291 s
   PASS  frozen       6 of 6 items passed, 336 s
   PASS  drc          3 of 3 items passed, 848 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx32_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each ``record`` check found every main figure within the recorded tolerance of
``runs/signoff.csv``. The release DRC left out the kit's extra rules, as
sign-off does for a release of over 10,000 cells; the sign-off runs of
``5fdbacd`` (``riser_prx``, ``riser_prx32``) and ``d86984d`` (the ECO) ran them and
passed on the same layouts (the ECO's final DEF of the release build equals
that of its sign-off build). The commits after ``a99195a`` change only records
and documents. CI (``.ci/run`` with an empty HOME on a clean clone of
``a09128d``, the release record) passed the three levels side by side in 8 min
26 s: ``ci: 6 steps passed on each of riser_prx and riser_prx32, 4 on
riser_prx32_eco1 (patched sources, model, function checks, early check), 0
failed``.

Release 1.2 adds the functional ECO ``riser_prx32_eco1`` beside the two
released levels, whose layouts are unchanged. It contains:

- The ECO: one patch of the RTL, the reference model, the testbench and the
  cases (``eco/riser_prx32_eco1/``), applied by ``make`` to a copy under
  ``build/riser_prx32_eco1/src``; the scripted ECO stage on ``riser_prx32``'s
  released routed database (``flow/functional_eco.tcl``, with the netlist
  comparison ``scripts/eco_compare.py``); its sign-off configuration with a
  ``[frozen]`` table against the released database and goals on the cells
  added and moved; its level settings (``flow/riser_prx32_eco1.mk``) and design
  file.
- The ECO's sections of the specification and the interface (Functional ECO
  riser_prx32_eco1, Late stamps), reviewed from the requirements and those
  documents alone, with findings ECO-1 to ECO-11 in the design review. Each
  changed the specification and the RTL before the ECO's bench ran, except
  ECO-4, which is stated. The integration notes say what an integrator
  keeps and what changes.
- The testbench's random streams move: before ``43d441b`` the simulator kept
  them at their first value, so ``res_ready`` never followed its duty and
  command gaps never came (run record Testbench random streams). Both
  released levels pass with the fix, with the same mutant figures.
- The ``riser_prx32`` run ``host_wait`` for design review R32-8 and R32-9, and
  the arguments for its four surviving mutants (run record Two-lane bench
  and mutant runs).
- Every SRAM labelled by its function in the layout pictures, and the ECO's
  picture with its changed cells marked.
- ``make ci``, ``make signoff`` and ``make release`` run the three levels side by
  side, building ``riser_prx32``'s layout before the ECO starts from it. CI
  checks the ECO's patch, model, function checks and early check.

Release 1.1
-----------

Release 1.1 is commit ``0b5d2d7``, on which both levels are signed off with
the release bars. A clean checkout of it, placed where sign-off finds the
locked limits, ran ``make release``, which built both layouts and their views
side by side and ran ``signoff run signoff/LEVEL.toml --release`` for each
(21 minutes on 8 threads a level):

.. code-block:: text

   riser_prx
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 136 s
   PASS  lvs          12 of 12 items passed, 552 s
   PASS  drc          3 of 3 items passed, 588 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 767 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   riser_prx32
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 222 s
   PASS  lvs          12 of 12 items passed, 603 s
   PASS  drc          3 of 3 items passed, 684 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 844 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx32: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both ``record`` checks found every main figure within the recorded tolerance
of ``runs/signoff.csv``, and the figures equal the closure run's of ``cd1c0fc``
(riser_prx: setup +0.497 ns, hold +0.093 ns, 9.63 mW; riser_prx32: setup
+0.645 ns, hold +0.076 ns, 13.37 mW). The release DRC left out the kit's
extra rules, as sign-off does for a release of over 10,000 cells. The
closure run's DRC ran them and passed: the release build wrote the same DEF
as the closure build at both levels. The commits after ``0b5d2d7`` change
only records and documents. CI (``.ci/run`` with an empty HOME on a clean
clone of ``0b5d2d7``) passed both levels side by side in 7 min 2 s: ``ci: 6
steps passed on each of riser_prx and riser_prx32, 0 failed``.

Release 1.1 adds the derivative ``riser_prx32`` beside ``riser_prx``. It
contains:

- The two-lane level ``riser_prx32``, with its design file, bench cases made
  by the model for two lanes, the ``lock_burst`` run, flow settings with the
  frozen outline, sign-off configuration and locked limits, and its sections
  of the specification, the interface, the design review and the integration
  notes.
- Lane 1 passes over each batch half a batch after lane 0, so a batch in
  which all 32 channels gain lock drops no record while ``res_ready`` is 1
  and the decoder writes no record during the pass (design review R32-3,
  commit ``7430116``, and CLK-4).
- STATUS bits 3:2 read ``LANES - 1``, from which software tells the levels
  apart right after reset (R32-9, commit ``848f433``).
- ``make ci``, ``make signoff`` and ``make release`` run both levels side by side,
  each in its own build folder (``cd1c0fc``), and ``make signoff`` runs the
  kit's density rules for each level.

``riser_prx`` builds as released. In the closure run of ``cd1c0fc`` its
synthesized netlist was byte for byte that of the release 1.0 build, and its
final DEF was identical to that build's, so its STATUS bits 3:2 read 0 as
before. Lane 0's batch count is a plain assignment (``ea074ec``), so the lane
offset adds no logic at one lane.

Release 1.0
-----------

Release 1.0 is commit ``6b11e89``. It holds the RTL, the testbench and
reference model, the constraints, the flow and the sign-off configuration
that built the closure layout, with the records of that run. A clean
checkout of ``6b11e89``, placed where sign-off finds the locked limits, ran
``make final``, ``make views`` and ``make release`` (``signoff run
signoff/riser_prx.toml --release``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 112 s
   PASS  lvs          12 of 12 items passed, 474 s
   PASS  drc          3 of 3 items passed, 522 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 700 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check found every main figure within the recorded tolerance of
``runs/signoff.csv``, and its figures equal the closure run's (setup +0.497
ns, hold +0.093 ns, 9.63 mW, IR drop 0.050%). The release run's DRC left
out the kit's extra rules, as sign-off does for a release of over 10,000
cells. The closure run's DRC ran them and passed on the same layout: both
builds wrote the same DEF, and their GDS files differ only in the cells'
time stamps. The views of the release are those that ``make views`` builds
from this commit (integration notes, Views). CI (``.ci/run`` with an empty
HOME on a clean clone of ``6b11e89``) passed in 6 min 50 s: ``ci: 6 passed, 0
failed``.

RTL freeze
----------

The RTL of ``riser_prx`` is frozen at commit ``4a00679``, after the runs in
``runs/``, the first sign-off and the review finding that made the drop count
readable in STATUS. Later RTL changes need a reason from a report, a review or a
failing test. The frozen outline, derived from the frozen netlist's area at
53% utilization (see the specification, Floorplan):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 1,757.98 x 1,255.70 um (2,207,496 um2), 1.4 : 1
   * - core
     - 1,749.60 x 1,243.62 um, inset 4.32 um (x) and 7.56 um (y)
   * - keep-out
     - north-east square of 313.93 um
   * - standard cells after scan swap
     - 573,523 um2
   * - SRAMs
     - six, 528,736 um2

The flow keeps this outline (``FROZEN_DIE_HEIGHT`` in ``flow/config.mk``), and
the sign-off configuration holds the die width and height as goals.

A second review of the plan changed the RTL after the freeze, inside the
frozen outline (design review DR-21, DR-24 and DR-17;
``runs/second_review.rst``). The peak list keeps acquiring once served cells
fill it (commits ``a14c678``, ``b18301d``), a core reset makes the spectrum
memory invalid until a whole reload (``a14c678``), and a busy channel serves
cells within two correlation bins of its origin, so one BPSK emitter takes
one channel (``6006646``). The netlist changed by under 0.2% of its area.

Lane count
----------

The plan sizes the correlator by its lane count and asks for about 31,000
cells. The first full RTL was synthesized at each allowed count (run record
Trial synthesis and the lane count, ``runs/trial_synthesis.rst``):

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - cell area (um2)
     - SRAMs
     - SRAM area (um2)
   * - 1
     - 29,452
     - 495,806
     - 6
     - 528,736
   * - 2
     - 36,161
     - 612,212
     - 7
     - 579,225
   * - 3
     - 42,880
     - 729,899
     - 8
     - 629,714

One lane comes nearest to 31,000 cells and still meets the Doppler step
(2,916 cycles against 3,000), so release 1.0 (``riser_prx``) was built with
``LANES`` at 1, six SRAMs and 16 channels. The payload plans 32 concurrent
channels, so both levels now exist. ``riser_prx32`` is the same RTL at
``LANES = 2``, with the seven SRAMs and 32 channels that the plan drew, under
its own top name, design file (``designs/riser_prx32.json``), flow settings
(``flow/riser_prx32.mk``), bench cases (``tests/cases32/``) and sign-off
configuration (``signoff/riser_prx32.toml``). Its locked limits are those of
``riser_prx`` with room for 72,000 cells. ``make DESIGN=riser_prx32 ...`` selects
it (see Using the repository), and the specification gives its channel
numbering, schedule, loads and floorplan (Derivative riser_prx32).

Its outline was derived by the rule of ``riser_prx`` from the derivative's
first netlist (commit ``d7bc74f``) and frozen at 1,900.22 x 1,357.30 um
(``FROZEN_DIE_HEIGHT`` in ``flow/riser_prx32.mk``). The sign-off configuration
holds the die width and height as goals.

