Testbench and model at 160 MHz
==============================

The testbench and the model held at one clock ratio only, 7.142 ns against
20 ns. Each level's design file was copied with ``clk_core`` at 6.25 ns
(``period_ns`` and ``target_ns``) and nothing else changed, and sign-off's
design and bench checks ran on a configuration naming the copy, on a clean
checkout of ``2f81f45``. Three runs failed:

.. code-block:: text

   riser_prx    fail run/test=regs_errors: BENCH FAIL one-register reads: cmd_ready still high at word 10 (1 errors)
   riser_prx    fail run/test=reset_fabric: BENCH FAIL no record of the case arrived between the last reset and the step on block 2 (1 errors)
   riser_prx32  fail run/test=regs_errors: BENCH FAIL one-register reads: cmd_ready still high at word 10 (1 errors)

All three are assumptions of the testbench on the 7.142 / 20 ns ratio. No run at
either period, with ``clk_fabric`` at 20 or 20.002 ns or at other start
phases, showed a fault of the design. The RTL is unchanged.

The review of the specification's clock ratio sections found one deviation
that these runs do not show, because it does not depend on the ratio: a core
reset takes ``cmd_ready`` low only at the third or fourth ``clk_fabric`` edge
after ``rst_core_n`` falls, so the command port accepts up to three words
while the core is in reset (design review CLK-2 and CLK-3). It holds at
140 MHz and at every level, and is listed as an open item of each.

Command bursts
--------------

After its case, the ``regs_errors`` run offers four bursts at every
``clk_fabric`` edge and records the edge at which each word is taken. It
expected the interface specification's figures at 140 and 50 MHz: the first
10, 11 and 9 words of the three answered bursts at consecutive edges, every
later word inside the window around (i - 3.5) (L + 4) T_core / T_fabric,
and the 15-register reads in pairs 42 edges apart. These figures follow from
the command FIFO's ready loop, so they move with the ratio.

``cmd_ready`` is registered and goes high while the eight-word FIFO, as the
fabric side counts it, keeps room for two words beyond the one taken at
that edge. A pop by the decoder reaches that count through the two
synchronizer flops and the registered free count. Counting edges from the
first word's, word k is then taken at edge k while k <= 7 + P(k - 4), with
P(e) the words popped before edge e. The first word is written at edge 1,
and the decoder pops it at the third ``clk_core`` edge after the first one
that follows, then one word every L + 4 cycles (traced in the simulator at
both periods). At 7.142 ns the third pop of the one-register reads comes at
least 7 ns after edge 6, so word 10 waits. At 6.25 ns it comes before edge
6, so word 10 is taken at edge 10 and ``cmd_ready`` first falls for word 11.
For the same reason the first low word of the rejected headers moves from 11
to 12. Their later words came up to 1.53 edges after the window's centre
(word 39 at edge 57, window 51.47 to 56.97), because the window's offset of
3.5 words scales with ``T_core`` while most of the delay it stands for is
counted in ``clk_fabric`` edges. The 15-register reads came in pairs 40 or
41 edges apart, since each record's round trip through the result FIFO has
a part in ``clk_core`` cycles.

The testbench now computes every word's edge from the two periods and the
phase it measures, the time of the first ``clk_core`` edge after the edge
that writes the first word. It models the ready loop with the synchronizer
and free count registers, the decoder's pops, and for 16-word records the
grant that waits for the result FIFO to drain. That grant comes at the
third ``clk_core`` edge after the previous record's last word leaves the
FIFO, 18 ``clk_fabric`` edges after the first edge that follows that
record's first write. Every word must be taken at its edge. At 140 and 50 MHz the
computed first low words must equal the specification's 10, 11 and 9, and
the windows and the pairs of 42 edges are still checked there. At
6.25 ns the computed edges put the first low words at 11, 12 and 9.

The computed edges matched the taken ones word for word in these runs of
``regs_errors`` at ``riser_prx``:

- 7.142, 7.0, 6.8, 6.5 and 6.25 ns with the default start
- 6.25 ns with ``clk_fabric`` started at 1.00025, 5.50025, 9.00025 and
  13.70025 ns
- 7.142 and 6.25 ns with ``clk_fabric`` at 20.002 ns
- 7.142 ns with ``clk_fabric`` at 19.99 ns and nine start times (below)

In a copy of ``host_if`` whose ``cmd_ready`` asks for three words of room
instead of two, the run fails at both periods:

.. code-block:: text

   6.25 ns   BENCH FAIL one-register reads: 26 words taken at other edges than the periods give, the first word 9 at edge 12, expected 9 (2 errors)
   7.142 ns  BENCH FAIL one-register reads: 27 words taken at other edges than the periods give, the first word 8 at edge 11, expected 8 (2 errors)

A copy of the testbench whose model lets the FIFO take a word while it keeps
room for one more, not two, fails at 7.142 ns against the specification's
figure:

.. code-block:: text

   BENCH FAIL one-register reads: cmd_ready first low at word 12 by the periods, specified 10 (3 errors)

The specification's figures are exact at the nominal periods only. Word 10
of the rejected headers is taken at edge 10 when the third pop comes before
edge 6, which holds at every phase only while 5 T_fabric >= 14 T_core
(T_fabric >= 19.998 ns at 7.142 ns). A fabric clock 120 ppm fast therefore
makes word 10 the first low word at some phases, which the testbench
computes as well. With ``clk_fabric`` at 19.99 ns and 7.142 ns, started at
8.42025 to 8.44025 ns so that the first ``clk_core`` edge after the burst's
first write comes 7.112 to 7.132 ns after that edge, ``cmd_ready`` first
fell for word 10 of the rejected headers and the run passed. At six other
start times it fell for word 11, as at 20 ns. The fixed figure of 11 would
have failed those three runs. This is no fault of the design, whose
decoder keeps its stated rate. The specification's burst table holds at 140
and 50 MHz exactly, and the testbench checks it only there.

Fabric resets
-------------

The ``reset_fabric`` run starts a one-bin search whose step falls on block 2,
and needs case records to arrive between its fourth fabric reset and that
step. Its first reset is held 40 us, and it waits 80 us for symbol records
to fill the result FIFO and 30 us for a channel read's visit before the
fourth. These 150 us span 307 samples at 7.142 ns and 351 at 6.25 ns, since
the testbench drives a sample every 4,375 / 64 core cycles. At 6.25 ns the
fourth reset therefore ended after the step. The three times are now given
at 140 MHz and scale with the ``clk_core`` period, so every reset comes on
the same samples at any period, and the run is unchanged at 7.142 ns. At
6.25 ns it then passes, with the timed reset behind the read-back counting
the sweep-done event and no missing record (1 counted), as at 7.142 ns. At
``riser_prx32`` the run had passed at 6.25 ns before the change.

Clock edges
-----------

Both clocks start at time 0. ``clk_core`` toggles every H_c and ``clk_fabric``
every H_f after an offset o, so the edges meet when o + m H_f = k H_c for
some m and k, which needs o to be a multiple of gcd(H_c, H_f). With
``clk_fabric`` started at 3.3 ns, as before, that gcd is 1 ps at 7.142 ns
(H_c 3.571 ns) and the edges met: at 7.142 ns the new monitor fails the
released runs at 8,213.3 ns. At 6.25 ns the gcd is 0.625 ns and 3.3 ns is
not a multiple of it, but the edges repeat every 100 ns.

The testbench now runs at 1 fs resolution (its own ``timescale``, which the
simulator takes as the finest of the design), and ``clk_fabric`` starts at
3.30025 ns. With both periods in whole picoseconds, every half period is a
multiple of 0.5 ps, so every edge of either clock lies on a 0.5 ps grid
from time 0, and an offset 0.25 ps off that grid keeps every ``clk_fabric``
edge off every ``clk_core`` edge. This holds at 7.142, 6.25 and 20.002 ns
alike. A monitor in the clock generators fails a run at the first time step
that holds edges of both clocks. With the start offset set to 0 at 6.25 ns
it fails at once:

.. code-block:: text

   error at 50.0 ns in case agc: clk_core and clk_fabric edges at the same time, 50.000000 ns
   BENCH FAIL clk_core and clk_fabric edges at the same time, 50.000000 ns (1 errors)

With the new offset (commit ``0e93b58``), every run of both levels at
7.142 ns printed the same lines as with 3.3 ns, apart from the simulator's
closing lines.

Off-period run
--------------

The ``reset_fabric`` run of both levels now takes ``+fabric_period_ns=20.002``
(run ``test=reset_fabric,fabric_period_ns=20.002``). The other eleven keep
20 ns, which sign-off needs in some run. At 6.25 ns the clocks alone visit
five phases, 1.25 ns apart. At 20.002 ns every five ``clk_fabric`` cycles move
that pattern by 10 ps, so every phase is within 10 ps of one visited after
625 cycles (12.5 us), and all 3,125 phases 2 ps apart are visited every
3,125 cycles (62.5 us). At 7.142 ns the phase takes 3,571 values 2 ps apart
every 3,571 cycles (71.4 us). The run lasts 443 us at ``riser_prx`` at
6.25 ns. Half of 20.002 ns is on the 0.5 ps grid, so the edges stay apart. Every run of both levels passed
at 7.142 and at 6.25 ns with ``clk_fabric`` at 20.002 ns.

To look for a fault of the design at other phases and fabric periods, every
run of both levels was also made at 7.142 and 6.25 ns with ``clk_fabric``
at 20 ns started at 1.70025 and 11.10025 ns, and at 19.99 and 20.01 ns
started at 3.30025 ns (192 runs on commit ``482e20b``). Every one passed.

Model and cases
---------------

``make_cases.py`` takes ``--core-ns`` and ``--fabric-ns`` (7.142 and 20 by
default), and ``riser_model.burst_window`` took both already. The periods
enter the generator's result FIFO check, which drains one word every
ceil(T_fabric / T_core) core cycles (3 at 7.142 ns, 4 at 6.25 ns), and a new
refusal of periods at which the command stream carries fewer than the 20
words a sample that the packet spacing assumes (21.4 at 6.25 ns, 24.4 at
7.142 ns):

.. code-block:: text

   make_cases.py: error: clk_fabric carries 16.27 words a sample at these periods, the schedule needs 20

Regenerated at the defaults, ``tests/cases`` and ``tests/cases32`` equal the
committed folders (``diff -r``, no file differs). ``tests/cases_160`` and
``tests/cases32_160`` are made at 6.25 ns (``make cases-160``). Every case
passes the generator's checks there, and their files equal those at
7.142 ns, since nothing the model writes depends on the periods. The
testbench derives its timing expectations itself. ``make model`` checks the
cases at both periods against the model.

``make bench-160`` writes a copy of the level's design file with
``clk_core`` at 6.25 ns and ``+case_root`` naming the level's cases at
6.25 ns in every run, and a copy of its sign-off configuration naming it,
and runs sign-off's design and bench checks on the copy. CI runs it at both
released levels. The ECO level can use it by setting ``BENCH_160_CASES``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level, ``clk_core``
     - before (``2f81f45``)
     - after
   * - ``riser_prx``, 7.142 ns
     - 12 of 12
     - 12 of 12
   * - ``riser_prx``, 6.25 ns
     - 10 of 12 (``regs_errors``, ``reset_fabric``)
     - 12 of 12
   * - ``riser_prx32``, 7.142 ns
     - 12 of 12
     - 12 of 12
   * - ``riser_prx32``, 6.25 ns
     - 11 of 12 (``regs_errors``)
     - 12 of 12

The function check of commit ``5190976`` at each level (``make
function-checks``, sign-off's lock, design, bench, coverage and mutant checks,
two jobs each, both levels side by side) passed, with figures equal to
release 1.2's and the same survivors (26, 29, 30 and control 110 at
``riser_prx``, 28, 30, 31 and 32 at ``riser_prx32``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx``
     - ``riser_prx32``
   * - lines, branches
     - 98.46%, 95.69% (1.2: 98.5%, 95.7%)
     - 98.41%, 95.96% (1.2: 98.4%, 96.0%)
   * - mutants, general and control draws
     - 27 of 30, 19 of 20 (1.2: the same)
     - 26 of 30, 20 of 20 (1.2: the same)
   * - ``bench_cycles``, Doppler step
     - 328,268, 2,916
     - 595,143, 2,916

``make bench`` (lock, design and bench) and ``make bench-160`` passed at both
levels on commits ``482e20b`` and ``22e3fa0``, and ``make model`` on
``5190976``, whose model and cases are the last ones. The bench times
below are the sums of the twelve runs' ``walltime`` lines, from sign-off's
design and bench checks with two jobs, run twice in turn with the same
checks on a worktree of ``2f81f45``, on a machine shared with other work.
They vary by up to 9 s between the two turns, and no difference between
the commits shows above that.

.. list-table::
   :header-rows: 1

   * - level, ``clk_core``
     - ``2f81f45``
     - ``482e20b``
   * - ``riser_prx``, 7.142 ns
     - 24.9 s, 23.6 s
     - 21.6 s, 30.3 s
   * - ``riser_prx``, 6.25 ns
     - 
     - 25.1 s, 28.2 s
   * - ``riser_prx32``, 7.142 ns
     - 34.9 s, 42.7 s
     - 38.9 s, 40.2 s
   * - ``riser_prx32``, 6.25 ns
     - 
     - 32.1 s, 30.4 s

Sign-off notes when the runs take more than 40 s together, which
``riser_prx32`` reached in the second turn at both commits.

Not run
-------

Gate simulation, the ECO level and a whole sign-off were not run on these
changes, nor ``make sim-bench`` in the four-state simulator. Single runs in
the four-state simulator (``make sim-run``) agree with the others: ``agc``
passes at 7.142 ns, ``regs_errors`` passes at 6.25 ns with the same accept
edges, and the edge monitor fails ``agc`` with the start offset at 0
(6.25 ns, at 50 ns) and at 3.3 ns (7.142 ns, at 8,213.3 ns). The RTL,
constraints and layout scripts are unchanged, so synthesis and layout were
not run either. At 6.25 ns the testbench drives samples at 4,375 / 64 core
cycles as at 7.142 ns, so those runs present 2.34 Msample/s. Runs at the
front end's 2.048 Msample/s (78.125 core cycles a sample at 160 MHz) were
not made.
