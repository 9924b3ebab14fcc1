ECO riser_prx_eco1 bench, coverage and mutant runs
==================================================

The ECO's copy runs the twelve runs of ``riser_prx`` with the same plusargs.
The run list is unchanged, and the checks of the core reset at the command
port are part of ``reset_core``. The bench patch
(``eco/riser_prx_eco1/2_bench.patch``) changes ``tb/riser_prx_tb.sv`` alone.
The reference model makes only the power-up reset event, and the testbench
builds the event of every later reset itself, so no case changes. ``make
DESIGN=riser_prx_eco1 cases`` and ``cases-160``, run with the patched model,
wrote every case equal to the committed one.

The checks follow the interface specification (Resets, Core reset at
riser_prx_eco1 and riser_prx32_eco2) with the RTL of ``b3aae27``, whose
fabric side acknowledges a core reset only once the gating flop has seen
the request. Figures below are from the patch of ``e6d9d0c`` (the commit
that follows it leaves this patch as it is), with ``make
DESIGN=riser_prx_eco1 model``, ``bench``, ``bench-160``, ``coverage`` and
``mutants`` at ``SIGNOFF_JOBS=4`` (3 for coverage).

Checks of a core reset
----------------------

``reset_core`` makes eleven core resets. The first comes in mid-traffic with
every lane tracking and is held 300 ns. Five are held 100 to 248 ns and come
0.5 to 19.7 ns after a ``clk_fabric`` edge. The last five are pulses shorter
than a ``clk_fabric`` period. Before each one a packet is cut with 30 words
still offered, a record is at the port or inside it, samples flow and
``res_ready`` follows 25% (60% for the first). The rest of the cut packet
stays offered through the reset, or the read that follows the reset
replaces it at the first edge, so a word is on the port at every edge while
the port is closed.

.. list-table::
   :header-rows: 1

   * - check
     - released levels
     - fixed levels
   * - words taken after ``rst_core_n`` falls
     - up to three, at the edges up to the one at which ``cmd_ready``
       falls (the third or fourth)
     - none at an edge 16 ns or more after the fall, up to the first edge
       at which ``cmd_ready`` is high again after the release. A word taken
       at an earlier edge is reported and allowed, because it falls inside
       the bound of the path from ``rst_core_n`` to ``cmd_ready``
   * - ``cmd_ready`` falls
     - at the third or fourth edge
     - low 16 ns after the fall. It may change between ``clk_fabric``
       edges only as it falls within 16 ns of ``rst_core_n``
   * - ``res_valid``
     - falls with ``cmd_ready``
     - a word held at the port stays there up to the second edge, and
       ``res_valid`` is low after the fourth
   * - ``cmd_ready`` rises
     - 2 to 8 edges after the release
     - at the seventh edge after the release, or the eighth when ``Tc``
       exceeds ``Tf / 3``, with the reset event at the port
   * - lost-word field of the reset event
     - the words counted
     - 0, the event reads ``70010000``
   * - word after the reset
     - a read offered before the release or from the first edge after it,
       accepted once ``cmd_ready`` rises
     - a read offered before the release, from the first edge after it, or
       from the edge at which ``cmd_ready`` rises. In the first two cases it
       must be refused at the first or second edge after the release. In
       every case it must be taken at the first edge at which ``cmd_ready``
       is high, and answered with the registers at their reset values
   * - channel read cut by a short fabric reset
     - not run
     - no record for it in 48 samples, and the next read is answered

The pulses:

.. list-table::
   :header-rows: 1

   * - after a ``clk_fabric`` edge (ns)
     - width (ns)
     - ``clk_fabric`` edge inside
     - read offered
   * - 1.5
     - 3.0
     - no
     - before the release
   * - 4.3
     - 11.2
     - no
     - as ``cmd_ready`` rises
   * - 9.7
     - 12.9
     - yes, 10.3 ns after the fall
     - from the first edge after the release
   * - 14.1
     - 5.3
     - no
     - before the release
   * - 18.9
     - 17.6
     - yes, 1.1 ns after the fall
     - as ``cmd_ready`` rises

Every run passes at both periods. ``FIGURE doppler_step_cycles 2916``. From
``reset_core`` at 7.142 ns:

.. code-block:: text

   core reset at phase 2.5 ns, hold of 300.0 ns, inside a record, 1 of 1 lanes tracking: res_valid low after edge 3, 0 words in the race window, 0 after it, read offered from edge 2 after the release and refused at 6 edges, taken at edge 8 with the reset event
   core reset at phase 1.5 ns, pulse of 3.0 ns, inside a record: res_valid low after edge 3, 0 words in the race window, 0 after it, read offered from edge 2 after the release and refused at 6 edges, taken at edge 8 with the reset event
   core reset at phase 18.9 ns, pulse of 17.6 ns, inside a record: res_valid low after edge 3, 0 words in the race window, 0 after it, read offered as cmd_ready rose, taken at edge 8 with the reset event
   channel read of channel 12 cut by a fabric reset: no record in 48 samples, the next read answered

``cmd_ready`` rose at the seventh edge after the release at nine resets
and at the eighth at two, so the read was taken at the eighth or ninth. At
6.25 ns it rose at the seventh every time. In the zero-delay simulation
``cmd_ready`` falls at once with ``rst_core_n``, so no word is ever taken
inside the race window at the fixed level.

Clean emitter and a fabric reset after a core reset
---------------------------------------------------

``eco/riser_prx_eco1/4_model.patch`` carries the loop arithmetic into the model
(Functional ECOs riser_prx_eco1 and riser_prx32_eco2, Loop arithmetic), with
every case regenerated and the LOOP reset value in the bench's register
shadow. ``5_bench.patch`` adds the case ``clean_emitter``, which the
``tracking`` run also runs, and extends ``reset_core``.

``clean_emitter`` holds one BPSK emitter (amplitude 39, fraction 0.62, delay 76, carrier word -7001, noise sigma 3, data bits
of 2,048 samples) on a random code in CODE0 to CODE7, with LOOP and TRACK at
their reset values, 64 samples every 4,375 core cycles, and a CHANNEL_START
at sample count 40 with the emitter's carrier word and whole code delay, one
channel a lane (channel 0), for 40 dumps. The case generator writes the data sign of
each dump (0 where a bit edge falls inside) from the emitter it made, not
from the model. Besides the match with the model's records, the bench
checks from dump 8 on that every dump without a data transition sends a
symbol, that the sign of ``PI`` follows the data bit (one polarity, the
majority's), and that ``|PI|`` stays at least half the prompt's magnitude in
dumps 0 and 1. The level of one half lies between the released loop's
highest (0.01) and the fixed loop's lowest (0.71) over 47 emitters run on
the model outside the project.

``reset_core`` now ends with eight core resets of 2 to 62 ns, each followed by
a fabric reset of 1 to 41 ns that falls 15.3, 37.9, 55.1, 75.0, 104.3, 118.7,
134.1 or 150.0 ns after ``rst_core_n`` rises, with the ports idle and
``res_ready`` at 1. The bench checks that no word is taken before the port
reopens, that it reopens with 0x70030000 while the core reset's event has not
been taken, and with 0x70010000 and then 0x70020000 once it has, and that the
ID and eight registers read back at their reset values. The port reopens
from a core reset alone 120 to 140 ns after ``rst_core_n`` rises, so the
last falls can come after that.

On the sources before the mend (patches 1, 2 and 5), at 7.142 and 6.25 ns:

.. code-block:: text

   fail run/test=tracking: BENCH FAIL channel 0: symbol signs follow the data bits in 18 of 29 clean dumps from dump 8, the first miss at dump 9 (2 errors)
   (|PI| down to 0.01 of the first dumps' level of 3018, at dump 15)
   fail run/test=reset_core: BENCH FAIL res_valid 1, res_data 70020000 when cmd_ready rose after a core reset and a fabric reset 75.0 ns after it, expected 70030000

The falls of 15.3 to 55.1 ns gave 0x70030000 on the released ``host_if``
too, and 75.0 and 104.3 ns gave 0x70020000. With only the ``host_if`` change
added, ``reset_core`` passes and ``clean_emitter`` still fails. With every
patch, ``clean_emitter`` passes with 29 of 29 clean dumps following the data and ``|PI|`` at least 0.94 of the first dumps' level, and each reset
sequence reopens with 0x70030000, except at 6.25 ns after the fall at 150 ns,
where the core reset's event had been taken and 0x70020000 followed, as
expected.

Carrier and frequency checks
----------------------------

``6_bench.patch`` adds the cases ``clean_length4`` and ``clean_length64``,
which the ``tracking`` run runs after ``clean_emitter`` (sign-off's design
check allows at most twelve bench runs), and makes ``clean_emitter`` read
each channel back from dump 10 on. The two new cases are ``clean_emitter`` at the ends of the
interface's Loop settings table: LOOP 0x00006655 with length 4 for 40 dumps,
and LOOP 0x0000AED9 with length 64 for 20 dumps, written with TRACK before
the start, each emitter drawn from a seed of its own. ``data.hex`` also names
each channel's emitter carrier word. Apart from the match with the model,
whose loops are the design's, the bench checks from dump 10 on that the mean
of ``|atan(PQ / PI)|`` over the clean dumps with a symbol is at most 10
degrees, and that the mean of the read-back frequency words less the
emitter's is within 1,000, over at least four read-backs.
``7_rtl.patch`` and ``8_model.patch`` then bring the limited signs of the
frequency discriminator into the RTL and the model (specification, Frequency
discriminator), with every case regenerated.

The runs before the mend were made on the level's sources with patches 1 to
6, each case alone (``+case=NAME``, since a run stops at its first failing
case), the bench built as sign-off's bench check builds it but outside the
project; the runs after it are sign-off's bench runs of the layout's
sources. Both periods gave the same lines.

.. list-table::
   :header-rows: 1

   * - case (channel)
     - before the mend: mean ``|atan(PQ / PI)|``, mean word offset
     - with the mend
   * - ``clean_emitter``, length 16 (0)
     - 16.2 degrees over 27 clean dumps, -1,705 over 60 read-backs: fail
     - 0.9 degrees, +3: pass
   * - ``clean_length4`` (0)
     - 18.3 degrees over 30 clean dumps, +9,560 over 30 read-backs: fail
     - 2.4 degrees, -2: pass
   * - ``clean_length64`` (0)
     - 9.1 degrees over 8 clean dumps, +227 over 20 read-backs: pass
     - 4.9 degrees, -19: pass

``clean_length64`` passes before the mend at this level: its emitter is the
weakest of the three (amplitude 33), the loop is still turning towards its
offset in dumps 10 to 19, and the case's 20 dumps hold only eight clean ones
from dump 10. The check there does not tell the mend from the fault. The
symbols follow the data in every clean dump of all three cases, before and
after.

On the released host interface
------------------------------

The ECO's bench was run with ``rtl/host_if.sv`` and ``rtl/riser_prx.sv`` of
the released levels put in place of the patched ones, in a copy outside the
project, built as sign-off's bench is and run with ``+keep_going``. Of the
twelve runs only ``reset_core`` uses a core reset alone and checks the
port, and it fails. At the first three resets:

.. code-block:: text

   error at 199111.8 ns in case traffic: cmd_ready 1 16.0 ns after rst_core_n fell
   error at 199113.3 ns in case traffic: command word 7c596783 taken 17.500 ns after rst_core_n fell, before cmd_ready rose with the reset event
   error at 199613.3 ns in case traffic: first record after a reset is 700d0000, expected the reset event 70010000
   error at 199623.3 ns in case traffic: cmd_ready rose 5 clk_fabric edges after the core reset ended
   error at 199623.3 ns in case traffic: res_valid 1, res_data 700d0000 when cmd_ready rose
   error at 204763.3 ns in case traffic: first edge with cmd_ready high after the core reset took no word, not the offered read 02000009
   error at 204763.3 ns in case traffic: read 02000009 offered after the core reset was refused at 0 edges, the first at edge 0 after the release

The run stops at the third reset, whose read was taken and lost during the
reset (``records missing after the core reset``). Each pulse was then run
after the first reset alone (``+first_core_reset=N`` starts the list of
resets at the Nth), and every pulse fails, for example:

.. code-block:: text

   pulse of 3.0 ns at 1.5 ns    command word 02000009 taken 38.500 ns after rst_core_n fell, before cmd_ready rose with the reset event
   pulse of 5.3 ns at 14.1 ns   command word 02000009 taken 25.900 ns after rst_core_n fell, before cmd_ready rose with the reset event
                                first edge with cmd_ready high after the core reset took no word, not the offered read 02000009
   pulse of 17.6 ns at 18.9 ns  res_valid low after edge 3, 1 words in the race window, 1 after it, read offered as cmd_ready rose, ...
                                command word 9b9b80ee taken 21.100 ns after rst_core_n fell, before cmd_ready rose with the reset event

The last pulse shows a word taken 1.1 ns after the fall, inside the race
window, which the check allows, and one taken 21.1 ns after it, which
fails. After the pulse of 11.2 ns at 4.3 ns the only word taken came 15.7 ns
after the fall, inside the window, and that run fails on the reset event
and on ``cmd_ready`` rising at the sixth edge after the release.

Spoiled copies
--------------

Three checks that the released interface does not reach were each spoiled
once in a copy of the testbench outside the project:

.. code-block:: text

   fabric reset left out before the cut channel read  unexpected record: 620c0000 00000000 00000000
   res_valid required low after the second edge        res_valid 1 after clk_fabric edge 2 after rst_core_n, last high after edge 2
   race window of 0 ns                                 cmd_ready 0 changed between clk_fabric edges

Sign-off run of the frequency discriminator's round
---------------------------------------------------

The whole sign-off run with ``--record`` on the layout of this round
(sources of ``ce82ad3``) gave, from its bench, coverage and mutant checks:
16 of 16 bench items passed, the runs taking 79 s in all (sign-off notes
this as over the 40 s it advises); lines 98.53% (2,011 of 2,041), branches
96.23% (817 of 849); mutants 26 of 30 (two set aside and redrawn), control
18 of 20 (one proved equivalent). The survivors are 17 (a hand-off channel
bit stuck at 0, which cannot change a one-lane block), 26, 29 and 30, and
control 95 and 110. CI's run on ``3f174e3``, the same draw before the case
``loop_rounding``, caught 25 of 30: survivor 5 there held bit 14 of the
rounding mask of ``rnd(e_p, k_freq)`` at 1, which changes every negative
exact half. ``loop_rounding`` catches it: with that mutant written into a
copy of the RTL, the ``reuse`` run fails on a read-back frequency word of
0xfff937 for 0xfff936, and passes without it.

Bench time
----------

The runs' ``walltime`` lines add up to 22.0 s at 7.142 ns and 18.8 s at
6.25 ns, on a shared machine, within the 40 s that sign-off advises.
``reset_core`` took 0.77 s and 0.62 s.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx_eco1``, patch of ``e6d9d0c``
     - before the channel read cut by a fabric reset (``687a0a0``, RTL before ``b3aae27``)
     - ``riser_prx`` (release 1.3)
   * - lines
     - 98.60% (1,976 of 2,004)
     - 98.45% (1,973 of 2,004)
     - 98.46%
   * - branches
     - 96.28% (803 of 834)
     - 95.80% (799 of 834)
     - 95.69%
   * - mutants, general
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
     - 19 of 20

The ECO's RTL removes the lost-word counter, whose lines were covered, so
with the same lines left uncovered the line figure fell below
``riser_prx``'s. The channel read cut by a short fabric reset was added to
``reset_core`` for that reason. It reaches the decoder's flush of a channel
read that is still waiting for its lane when the link comes back, three
lines and four branches of ``cmd_decoder`` that no run reached before. No
line or branch of ``host_if`` is left uncovered. The mutant draw puts none
in the new logic of ``host_if`` or in the new synchronizer. The survivors
are those of ``riser_prx`` (run record Mutant runs): 26 (``mem_carry_q``
never reset), 29 (``evt_sweep_valid`` never reset), 30 (``step_q[3]`` stuck
at 0 in a compare) and control 110 (``pass_cycle == 1`` inverted in
``second_cycle``).

The mutant figures are from a run at ``-j 4``. A first run of the same
patch at ``-j 3``, beside other jobs, gave 26 of 30: general mutant 17 (a
hand-off channel bit stuck at 0, which one lane never sets) survived there
because its analysis did not finish, where the run at ``-j 4`` set it aside
by rule and drew another.

Not run here: the gate-level bench (sign-off's gatesim runs it). The race
window is exercised only on the released interface, because the
simulation has no delay from ``rst_core_n`` to ``cmd_ready``.
