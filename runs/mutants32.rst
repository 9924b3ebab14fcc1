Two-lane bench and mutant runs
==============================

``riser_prx32`` runs the same testbench as ``riser_prx`` on cases made by the
model for two lanes (``tests/cases32``). Its first bench run, at commit
``d7bc74f``, passed 10 of 12 runs. Two runs assumed one lane.

.. code-block:: text

   fail run/test=reset_fabric: BENCH FAIL sweep-done event and 20 records missing after the reset behind a read-back, 1 counted
   fail run/test=backpressure: BENCH FAIL channel 8 read back 00000000, not enabled

At two lanes the ``traffic`` case starts channels 0, 5 and 10 in lane 0 and
19, 24 and 29 in lane 1, so channel 8 never runs, and its last command comes
at sample 167 instead of 359. The ``reset_fabric`` run's one-bin
search therefore stepped on block 1, and the four earlier resets were still
going on at the block's end. No record of the case arrived between the
fourth reset and the window, so 20 symbols lost in the earlier stalls were
first found missing inside the window. Neither was a fault of the design.
The search start now waits for sample 296, which puts the step on block 2 at
either lane count, and the run fails when no record of the case has arrived
since the last reset (it did on the old timing). The back-pressure run reads
the channel of the case's fourth start, 8 at one lane and 24 at two.

Runs
----

The two-lane ``workload`` case is new. Its 32 emitters arrive in pairs, one
pair a dwell, and the peak list hands each pair to the next two channels, so
channels 0 to 31 are each handed their own emitter's cell and send symbols.
The testbench checks this from the records. Each emitter is a burst of
eight blocks. A first version kept every emitter on to the end, and only 2
of 64 model runs over seeds, powers and thresholds then handed every channel
its emitter's cell. The others, late in the run, handed up to five channels
a sidelobe cell or left emitters unfound: with some 25 emitters of one code
present, their sidelobes reached 51,000 to 81,000 against new cells of about
90,000 to 200,000. In the burst version at most eight emitters are present at once,
every cell clears the threshold by 80% in its first pass, and no other local
maximum reaches two thirds of it.

.. list-table::
   :header-rows: 1

   * - run
     - at two lanes
   * - ``workload``
     - every channel handed a cell and tracking, hand-offs in both lanes, a
       host restart in each lane while a hand-off to it is pending, a dwell
       of two, ``FIGURE doppler_step_cycles 2916``
   * - ``peak_spread``, ``one_emitter``, ``replace_adjacent``
     - peak-list rules, the busy compare over 32 channels, the served window
       and the hand-off order, as at one lane
   * - ``tracking``
     - host channels in both lanes dumping in one batch, read-backs, two
       stops in one batch in different lanes
   * - ``regs_errors``
     - headers for channels 32 and 47 rejected
   * - ``reset_core``
     - first core reset in traffic once both lanes send symbols, a command
       offered in the first cycle after two later core resets
   * - ``reset_fabric``
     - four fabric resets with both lanes sending symbols, a command offered
       in the first cycle after the second, the reset behind a read-back
   * - ``backpressure``
     - both stalls with both lanes' symbols, a read of channel 24
   * - ``reuse``
     - restarts and stops of channel 6

The reset runs now report the lanes that have sent symbols at each reset in
traffic, and fail if one has sent none. The first core reset of
``reset_core`` came before lane 1's first symbol at two lanes (``core reset
in traffic with symbols from 1 of 2 lanes``), so it now waits for symbols
from every lane, which changes nothing at one lane.

The ``agc`` and ``reacquire`` runs are left out of ``riser_prx32``. The AGC
does not depend on the lane count, and the workload covers what
``reacquire`` shows (served cells passed over when found again, a new cell
taking a handed entry's slot in a full list). With them, the twelve runs
took 47 s, over the 40 s that sign-off advises. A cycle costs about 1.6
times as much at two lanes. Bench check, ``--only design,bench -j 4``, with
the sum of the runs' ``walltime`` lines:

.. list-table::
   :header-rows: 1

   * - level and runs
     - core cycles
     - time
   * - ``riser_prx``, 12 runs, ``28cac42``
     - 2,081,977
     - 30.3 s, 29.9 s
   * - ``riser_prx32``, 12 runs, ``28cac42``
     - 2,322,708
     - 46.8 s (load average 8)
   * - ``riser_prx32``, 10 runs, ``1711388``
     - 1,970,668
     - 34.6 s, 34.3 s

The second figures of ``riser_prx`` and of the ten runs were taken one after
the other on an idle machine. In the function check, where the bench runs
beside the coverage build, the ten runs took 47 s.

Mutants
-------

The function check of ``riser_prx32`` at ``1711388`` (``--only
design,bench,coverage,mutants -j 4``) catches 26 of 30 in the general draw and
19 of 20 in the control draw, with 98.3% of lines and 95.7% of branches
covered. Mutants 16, 19 and 108 were set aside by rule and redrawn. No
coverage exclusion or kept module is needed, as for ``riser_prx``.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no test catches it
   * - 28
     - ``u_lane[0].u_corr.mem_carry_q`` never reset
     - as survivor 26 of ``riser_prx`` (Mutant runs): every load from it
       follows a read in the same pass
   * - 30
     - ``step_q == STEP_PHASE`` read as ``STEP_FREQ`` in channel 28's
       loop-filter history gate
     - the history then loads a cycle later from the same dump, which the
       lane holds until ``STEP_DONE``, and is read only in the next dump's
       ``STEP_ERRORS``
   * - 31
     - ``lane_ring_gnt[1]`` stuck at 1 in ``read_now``
     - port A reads in every cycle, and in write cycles with ``REN`` set, but
       each lane takes ring data only from its own grant's read, so only
       unused reads change
   * - 32
     - ``u_acq.evt_sweep_valid`` never reset
     - as survivor 29 of ``riser_prx``: cleared at the first clock edge of a
       reset, while ``result_mux`` is still held
   * - 105 (control)
     - hand-offs to lane 0 wait for lane 1's ready
     - a lane's hand-off entry is free again within about 50 samples of a
       hand-off, and hand-offs come a block apart, so both readies are
       always 1 when a hand-off is made

For each survivor the RTL paths were read from the mutated expression to the
ports; none leads to a port in functional operation, so no test was written.
The prover did not decide any of them within its limits. 30, 31 and 105 exist
only at two lanes.

``riser_prx`` at ``1711388`` keeps its figures: all twelve runs pass with
2,081,977 cycles, ``bench_cycles`` 328,268 and a Doppler step of 2,916
cycles, and ``--only coverage,mutants`` gives 98.5% of lines, 95.7% of
branches, 27 of 30 and 19 of 20, with the same survivors as before. The
gate-level bench was not run at either level.

Lane offset and STATUS lanes field
----------------------------------

At two lanes both lanes passed over a batch together, so a batch in which all
32 channels gained lock offered 10 result words every 20 core cycles, and the
result FIFO dropped records with ``res_ready`` at 1. The new two-lane case
``lock_burst`` (four emitters appearing after silence, 32 host-started
channels gaining lock in batch 73) was run first on ``7e9b3ce``:

.. code-block:: text

   error at 609913.3 ns in case lock_burst: record mismatch: got 1102000f 02340090, expected 1102000e 03460050
   error at 610913.3 ns in case lock_burst: record mismatch: got 11090008 022500d2, expected 11090007 01b00103
   BENCH FAIL record mismatch: got 1102000f 02340090, expected 1102000e 03460050 (3 errors)

Symbols 14, 7 and 3 of channels 2, 9 and 13 were dropped. From ``7430116``
lane 1 counts its batches from the sample count less 8, so its pass starts
547 cycles after lane 0's and the two never share an interval. The run then
gives 32 of 32 channels stamped, no symbol before its stamp and a STATUS drop
count of 0. The fabric reset behind a read-back waits 8 samples more at two
lanes, until lane 1's pass is also in. The ``regs_errors`` run now reads
STATUS right after reset with no samples and checks bits 3:2. Before
``848f433`` it failed at ``riser_prx32`` (``STATUS 00000000 gives 1 lanes,
expected 2``), and at ``riser_prx`` it failed once on a deliberately wrong
expectation.

Function check at ``ea074ec``, ``--only design,bench,coverage,mutants -j 6``
for each level, one level after the other:

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx32`` before (``1711388``)
     - ``riser_prx32``
     - ``riser_prx``
   * - runs
     - 10
     - 11 (``lock_burst`` added)
     - 12
   * - sum of the runs' walltime, beside coverage
     - 47 s (34.6 s idle)
     - 41.5 s (36.9 s at ``baa4e41``)
     - 
   * - ``bench_cycles``, Doppler step
     - 
     - 595,143, 2,916
     - 328,268, 2,916
   * - lines, branches covered
     - 98.3%, 95.7%
     - 98.4%, 95.8%
     - 98.5%, 95.7%
   * - mutants, general and control
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20
     - 27 of 30, 19 of 20

The bench check notes that the derivative's runs took 41 s in all, over the
40 s it advises. That figure was taken beside the coverage build; the runs
were not timed on an idle machine.

The derivative's survivors are 28, 30, 31 and 32, the same as before and for
the reasons in the table above, so no test was added for them. Mutant 18
(``handoff_channel[4]`` stuck at 0 in the hand-off ready select) was proved
equivalent. Control mutant 105 was set aside by rule this time and its
replacement was caught.

At ``baa4e41`` the offset was one generate loop over all lanes, which at one
lane elaborated a constant comparator for lane 0. ``riser_prx``'s netlist was
byte for byte release 1.0's, but general mutant 17 (``handoff_channel[4]``
stuck at 0 in the same select, equivalent at one lane) was no longer set
aside and survived, giving 26 of 30 with six and with four jobs. With lane
0's count as a plain assignment (``ea074ec``) it is set aside again and
``riser_prx`` gives 27 of 30 with survivors 26, 29 and 30 and control
survivor 110, as at release 1.0.

Survivors traced to the ports, and held host commands
-----------------------------------------------------

The four survivors of the general draw (28, 30, 31 and 32) were traced from
the mutated signal through every reader to the ports, for functional
operation (``scan_en`` and ``test_mode`` at 0) with a reset of either domain
at any time, back-pressure on the result stream, commands at any batch phase
and channel reads. None of them can change a port, so no bench run can catch
them and no test was written. They stay survivors for the reasons below. No
formal proof was made of these arguments, and sign-off's prover again
stopped at its limits on all four.

Survivor 28 (``u_lane[0].u_corr.mem_carry_q`` never reset). The register
holds the state word read four steps earlier in the lane's boundary
sequence and loads only when a read reaches it (``mem_pin_valid_q``). It is
read by the loads at ``load0`` (step 8: carrier phase and frequency, status,
``fold_q``, ``init_zero_q``), at ``load1``, ``load2`` and ``load3`` (steps 9,
10 and 12: code phase, code rate and the three integrator groups), by the
fold terms of word 0 and of ``fold_dcode_q`` at step 7, which ``fold_q``
gates, and as the memory's write data, which is registered only on a write.
Through these it reaches dumps, records and read-backs. A core reset puts
the sequence at step 1 and clears the read pipeline, ``fold_q`` and every
slot's enable flop. The first pass after the reset reads word 2 of slot 15
at step 3, and that word reaches ``mem_carry_q`` at the edge that ends step
6. Before that edge no reader takes the register: the loads come at steps 8
to 12, the fold terms are 0 and no slot is enabled to be written. A ring
grant can restart the sequence only after eight grants two cycles apart,
which begin at step 6 at the earliest. From step 7 on the register holds the
same word with and without the mutant.

Survivor 30 (``step_q == STEP_PHASE`` read as ``STEP_FREQ`` in the clock
gate of channel 28's history). The gate clocks only the five history flops
of channel 28 (previous signs and lock), which then load at the edge that
ends ``STEP_FREQ`` instead of the edge that ends ``STEP_PHASE``. ``STEP_FREQ``
always follows ``STEP_PHASE``, and the loaded values are equal in both
cycles. ``select_q`` changes only in ``STEP_IDLE`` and ``STEP_DONE``,
``locked_q`` only in ``STEP_ERRORS``, and the selected lane's channel number
and prompt sums only at its next dump, which comes after ``STEP_DONE`` has
cleared ``dump_valid``. A lane dumps at most once a visit, 20 cycles apart,
and the filter returns each update within 7 cycles of the dump
(specification, Mailbox), which the lane's ``dump_overrun`` assertion checks
in every run. The history therefore differs only during that one
``STEP_FREQ`` cycle, and it is read only into ``last_sign_i_q``,
``last_sign_q_q`` and ``last_locked_q``, which load in ``STEP_ERRORS``. A core reset clears the history with and without the
mutant, and a fabric reset does not reach the filter.

Survivor 31 (``lane_ring_gnt[1]`` stuck at 1 in ``read_now``). Only
``capture``'s ``read_now`` becomes 1 in every cycle, and the grants to the
lanes are unchanged. Port A of the ring then has ``MEN`` and ``REN`` set in
every cycle, its address register loads in every cycle (the capture address
in write cycles, as before, and the turn lane's address otherwise), and the
pin and carry registers behind it load in every cycle. In a write cycle
``WEN`` is set as before and the kit's model of the macro writes the same
word, with ``REN`` only putting the written word on ``A_DOUT``. The ring's
contents and port B are unchanged, and only ``ring_a_rdata`` differs. A lane takes
``ring_rdata`` only in its arrival cycle, four cycles after its own grant
(the even sample, with ``odd_q`` loading in the same cycle). A grant in
cycle t puts its address at the macro in t + 1 with ``WEN`` clear, its word
on ``A_DOUT`` in t + 2, in the pin register in t + 3 and in the carry
register in t + 4, and the mutant loads each of these registers in those
cycles exactly as the design does. The lane reads the same word, and the
extra reads reach no other register.

Survivor 32 (``u_acq.evt_sweep_valid`` never reset). The flop loads
``sweep_event & ~search_start`` at every ``clk_core`` edge, so it can differ
from the design only between a core reset and the next edge. ``sweep_event``
needs ``running`` or ``busy``, which the core reset clears, so the flop
loads 0 at every edge inside the reset, and the synchronizer keeps the reset
in effect through at least one edge after ``rst_core_n`` rises. Its one reader is ``result_mux``, where an event
arriving while ``link_up`` is 0 is counted as a drop and so would reach
STATUS and the next error event. During the reset the slots and drop
registers are held clear, and ``link_up`` stays 0 for several ``clk_fabric``
edges after it, by which time the flop has been 0 for at least one edge. A
fabric reset alone does not reach the engine.

As a check on these arguments, each mutation was applied by hand to a copy
of the RTL outside the repository (in lane 0 alone for 28 and in channel 28
alone for 30), and the testbench of that copy folded every output port at
every edge of its clock into one hash. All four mutants gave the design's
hash in each of the twelve runs with seed 1, and in ``reset_core``,
``reset_fabric`` and ``backpressure`` with seeds 2 and 3. A simulation shows
only the cases that it runs: a core reset in the cycle after a sweep-done
event, the one case where 32 holds a 1 into a reset, was not among them.

The ``host_wait`` run
~~~~~~~~~~~~~~~~~~~~~

Design review findings R32-8 and R32-9 had no run. The new run
``host_wait`` of ``riser_prx32`` covers both in 36,067 core cycles. It takes
the samples of the ``tracking`` case and none of its commands or records,
and the bench computes every expected record itself, because the model takes
a command's batch at decoding and reports a waiting command.

Before any sample, the run sends CHANNEL_READ of the last channel (31),
then a write of TRACK (length 64, so that no channel dumps in the run) and
twelve one-register reads. For 40 us ``cmd_ready`` must stay low, no word
may be taken and no record may arrive. Once samples come, the read-back
(zeros, the channel is not enabled) must arrive in lane 1's pass over batch
1, which writes the words that batch 2 fetches and starts at sample 40, and
the held reads follow. The interface gave the reported state
but not when the record is sent, and the specification said the answer
waits for the visit in batch ``n / 16 + 2``. Both now give the lane's visit
in batch ``n / 16 + 1``.

At sample 100 (batch 6, phase 4) the run sends CHANNEL_START 5 and 3 for
lane 0 and 21 and 19 for lane 1 back to back, then a STATUS read. Channel 5
takes batch ``6 + 2 = 8``. Channel 3 waits for lane 0's entry, which is
applied in lane 0's pass over batch 8, and takes batch 11. Channel 21 is
written right after it and takes 11 too, and channel 19 waits for lane 1's
entry and takes 14. The STATUS read must be answered in lane 1's pass over
batch 11, from sample 200. Each channel is then read back, four batches
apart, and must show its start frequency, ``first`` and the batch count
since its start in the status bits, and its code phase.

.. code-block:: text

   channel 31 read with no samples: 6 words left to send, 0 taken and cmd_ready high at 0 edges in the next 40 us
   channel 31 read back after sample 45, its lane's pass over batch 1 starts at 40
   STATUS behind 4 starts answered after sample 201, the last waiting entry written from 200
   channel 5 read at batch 15, started at batch 8
   channel 3 read at batch 19, started at batch 11
   channel 21 read at batch 23, started at batch 11
   channel 19 read at batch 27, started at batch 14
   BENCH PASS

Each check was seen to fail on a bad input, built in a copy outside the
repository:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - start batch of a waiting start
     - RTL whose decoder keeps the batch tag of decoding (``tag_q`` loaded
       only when a header is taken)
     - ``record mismatch: got 62030000 00000000 00000000, expected 62030000
       80013456 48000000`` (channel 3 still disabled at batch 19)
   * - read behind waiting starts held until the last entry is written
     - RTL whose decoder leaves ``LANE_CMD`` without waiting for the lane's
       entry
     - ``STATUS behind the waiting starts answered after sample 102, expected
       200 to 208``
   * - read held with no samples
     - bench that starts the samples before the 40 us
     - ``command stream not held by channel read 31 with no samples``
   * - read-back in the lane's pass over batch 1
     - read of lane 0's channel 15 judged by lane 1's window
     - ``channel 15 read back after sample 37, expected 40 to 48``

``riser_prx`` already has twelve runs, the most that sign-off takes, so
``host_wait`` is not in its list. Run by hand at one lane it passes (channel
15 read back after sample 37, channels 5 and 3 started at batches 8 and 11),
and the twelve runs of ``riser_prx`` pass with the changed testbench.

Function check of ``riser_prx32``, ``--only design,bench,coverage,mutants -j
6`` (lock left out, because this checkout is not placed where sign-off finds
the locked limits), on the commit before the run and on the run's commit:

.. list-table::
   :header-rows: 1

   * - figure
     - ``61e29e4``
     - ``df83773``
   * - runs, core cycles
     - 11, 2,066,607
     - 12, 2,102,674
   * - lines, branches covered
     - 98.41%, 95.84%
     - 98.41%, 95.96%
   * - mutants, general and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - survivors
     - 28, 30, 31, 32
     - 28, 30, 31, 32

The new branch covered is the decoder's wait in ``LANE_CMD`` for a busy
lane entry. Mutant 18 was proved equivalent and 16, 19, 105 and 108 were set
aside by rule, in both runs. The mutant list now names ``host_wait`` as the
catching run of 12 mutants (1, 4, 10, 13, 14, 90, 92, 94, 97, 98, 99 and
109), which other runs caught before.

Bench time, sign-off's bench check (``--only design,bench -j 6``) with the
sum of the runs' ``walltime`` lines, run alternately on the two commits on a
machine with a load average of about 5:

.. list-table::
   :header-rows: 1

   * - commit
     - first run
     - second run
     - ``host_wait`` alone
   * - ``61e29e4`` (before)
     - 42.1 s
     - 45.1 s
     - 
   * - ``df83773``
     - 51.1 s
     - 45.5 s
     - 0.81 and 0.59 s

The run adds 1.7% of the bench's core cycles. The totals differ by more than
that between repeats, and both commits are over the 40 s that sign-off
advises. In the function checks above, beside the coverage build, the runs
took 44 s and 43 s. Not run: the gate-level bench.
