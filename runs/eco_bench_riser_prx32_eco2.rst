ECO riser_prx32_eco2 bench, coverage and mutant runs
====================================================

The ECO's copy runs the twelve runs of ``riser_prx32_eco1`` with the same
plusargs, and the run list is unchanged. Its bench is ``riser_prx32_eco1``'s
with the bench patch ``eco/riser_prx32_eco2/2_bench.patch`` on top, which
changes ``tb/riser_prx_tb.sv``, the reference model and the case
``lock_burst``. The core reset checks are those of ``riser_prx_eco1`` (run
record ECO riser_prx_eco1 bench, coverage and mutant runs), in
``reset_core`` and in the core reset at the end of ``lock_burst``. ``make
DESIGN=riser_prx32_eco2 cases`` and ``cases-160`` with the model of
``riser_prx32_eco1``'s patch wrote every case equal to the committed one,
because the model does not model the command words lost at a core reset.
Only ``lock_burst`` changed, for the run below, and was made again at both
periods.

The core reset checks follow the interface specification (Resets, Core
reset at riser_prx_eco1 and riser_prx32_eco2) with the RTL of ``b3aae27``
and ``riser_prx32_eco2``'s result mux as rewritten for timing. Figures below
are from the patch of ``1eb07f0``, with ``make DESIGN=riser_prx32_eco2
model``, ``bench``, ``bench-160``, ``coverage`` and ``mutants`` at
``SIGNOFF_JOBS=4``.

A third late turn under partial duty
------------------------------------

No run fixed the outcome of a late stamp's third late turn with ``res_ready``
at partial duty. In ``lock_burst`` the stamps of lane 1 that were refused in
batches 109 and 113 meet their third turn in lane 1's pass over batch 117.
The stall that held the result FIFO full across both lanes' dumps of 117 now
ends at sample 1,894, after lane 0's pass and before lane 1's (which starts
at 1,896). A room window follows it. From the first ``clk_fabric`` falling
edge after sample 1,894 the testbench raises ``res_ready`` at one edge in
five for two samples, then holds it at 0 until sample 1,906.

The number of words drained is derived from the periods as the command
bursts of ``regs_errors`` are. The drain lasts two samples, 2 x 4,375 / 64
``clk_core`` cycles, which is 976.4 ns at 7.142 ns and 854.5 ns at 6.25 ns,
or 9.764 and 8.545 periods of five ``clk_fabric`` cycles. The first pulse
comes 0 to 20 ns after the window opens, so the count is the whole number of
periods plus one at every phase, as long as the fraction is above 1/5. The
case is therefore made for 10 words at 140 MHz and 9 at 160 MHz, and the
testbench checks the count against both the periods and the case. The stall
leaves one word free with a 2-word read-back waiting for room, so lane 1's
pass finds 9 free words at 7.142 ns and 8 at 6.25 ns. A late stamp needs 5,
for itself and its symbol. The first owing channel (16) takes its stamp and
symbol. The second (17) then finds 4 or 3 words, which hold a stamp's three
words but not its symbol's too, so its third turn is lost and counted and
its symbol alone is taken. At 7.142 ns the two words left after that take
a third channel's symbol as well. The model follows the same room rule in the window
(kind 3 in ``windows.hex``, whose upper bits give the duty, the length and
the words), so every record and drop count of the run is checked as before.
The testbench also checks that exactly one late stamp comes from the
window's passes, as a room under 10 words allows.

.. code-block:: text

   7.142 ns  10 words drained at one edge in 5 over 976.4 ns (9.764 duty periods), 10 derived: the passes find 9 free, a late stamp is taken with 5
             1 late stamps sent in the passes of samples 1894 to 1906 with 9 words free, 1 derived
   6.25 ns   9 words drained at one edge in 5 over 854.5 ns (8.545 duty periods), 9 derived: the passes find 8 free, a late stamp is taken with 5
             1 late stamps sent in the passes of samples 1894 to 1906 with 8 words free, 1 derived

A first version of the window drained at one edge in nine (6 words at
140 MHz, 5 at 160 MHz), so that the first owing channel's third turn was
taken at 7.142 ns and lost at 6.25 ns. Each period's case failed at the
other period:

.. code-block:: text

   7.142 ns, 160 MHz case  the case was made for 5 words drained, the periods give 6
                           unexpected record: 22900000 0000075f 0cffffb5
                           0 late stamps sent with 5 words free after the drain
   6.25 ns, 140 MHz case   the case was made for 6 words drained, the periods give 5
                           stamp never arrived: 22900000 0000075f 0cffffb5

The drain of one edge in five was chosen so that a late stamp also meets 3
or 4 free words (channel 17), which hold the stamp's own three words but not
its symbol's, at both periods. A late stamp admitted on three words is then
taken and fails the run at either period. Sign-off's mutant check runs at
7.142 ns only, where the first version left no late stamp between 3 and 5
free words.

Symbol room in the full chip
----------------------------

No full-chip case places a hand-off record or a sweep-done event in the
``clk_core`` cycle of a late stamp's admission. The model counts records by
dump and batch, not by cycle, and a hand-off's write cycle within a search
step, against a lane visit 20 cycles long, is not in it. Such a case would
need a cycle-accurate model of the peak list's hand-off timing and of the
loop filter's stamp cycle, which was not written in this work.

Checks of a core reset
----------------------

As at ``riser_prx_eco1``, ``reset_core`` makes eleven core resets in
traffic, five of them pulses of 3.0 to 17.6 ns, and a channel read cut by a
short fabric reset. No word may be taken at an edge 16 ns or more after
``rst_core_n`` falls until ``cmd_ready`` rises with the reset event, at the
seventh ``clk_fabric`` edge after the release or the eighth when ``Tc``
exceeds ``Tf / 3``. The reset event must read ``70010000``. The quiet core
reset at the end of ``lock_burst`` is checked the same way, with the read
offered before the release.

.. code-block:: text

   core reset at phase 2.5 ns, hold of 300.0 ns, inside a record, 2 of 2 lanes tracking: res_valid low after edge 3, 0 words in the race window, 0 after it, read offered from edge 2 after the release and refused at 6 edges, taken at edge 8 with the reset event
   core reset at phase 9.7 ns, pulse of 12.9 ns, inside a record: res_valid low after edge 3, 0 words in the race window, 0 after it, read offered from edge 2 after the release and refused at 7 edges, taken at edge 9 with the reset event
   core reset at phase 2.5 ns, hold of 300.0 ns: res_valid low, 0 words in the race window, 0 after it, read offered from edge 1 after the release and refused at 7 edges, taken at edge 8 with the reset event

At 7.142 ns ``cmd_ready`` rose at the seventh edge after eight of the twelve
releases and at the eighth after four, and at 6.25 ns at the seventh after
all twelve, so the read was taken at the eighth or ninth edge.

Clean emitter and a fabric reset after a core reset
---------------------------------------------------

``eco/riser_prx32_eco2/4_model.patch`` carries the loop arithmetic into the model
(Functional ECOs riser_prx_eco1 and riser_prx32_eco2, Loop arithmetic), with
every case regenerated and the LOOP reset value in the bench's register
shadow. ``5_bench.patch`` adds the case ``clean_emitter``, which the
``tracking`` run also runs, and extends ``reset_core``.

``clean_emitter`` holds one BPSK emitter (amplitude 32, fraction 0.78, delay 162, carrier word 6236, noise sigma 3, data bits
of 2,048 samples) on a random code in CODE0 to CODE7, with LOOP and TRACK at
their reset values, 64 samples every 4,375 core cycles, and a CHANNEL_START
at sample count 40 with the emitter's carrier word and whole code delay, one
channel a lane (channels 0 and 16), for 40 dumps. The case generator writes the data sign of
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

   fail run/test=tracking: BENCH FAIL channel 0: symbol signs follow the data bits in 15 of 28 clean dumps from dump 8, the first miss at dump 9
   (both channels; |PI| down to 0.00 of the first dumps' level of 2998)
   fail run/test=reset_core: BENCH FAIL res_valid 1, res_data 70020000 when cmd_ready rose after a core reset and a fabric reset 75.0 ns after it, expected 70030000

The falls of 15.3 to 55.1 ns gave 0x70030000 on the released ``host_if``
too, and 75.0 and 104.3 ns gave 0x70020000. With only the ``host_if`` change
added, ``reset_core`` passes and ``clean_emitter`` still fails. With every
patch, ``clean_emitter`` passes with 28 of 28 clean dumps following the data on both channels and ``|PI|`` at least 0.93 of the first dumps' level, and each reset
sequence reopens with 0x70030000, except at 6.25 ns after the fall at 150 ns,
where the core reset's event had been taken and 0x70020000 followed, as
expected.

On the released host interface
------------------------------

The ECO's bench was run with ``riser_prx32_eco1``'s ``rtl/host_if.sv``
(which equals the released levels') and ``rtl/riser_prx.sv`` in place of
the patched ones, in a copy outside the project, built as sign-off's bench
is and run with ``+keep_going``. ``reset_core`` and ``lock_burst`` fail,
and the ten other runs pass:

.. code-block:: text

   reset_core  error at 140531.8 ns in case traffic: cmd_ready 1 16.0 ns after rst_core_n fell
               error at 140533.3 ns in case traffic: command word 770b261c taken 17.500 ns after rst_core_n fell, before cmd_ready rose with the reset event
               error at 141043.3 ns in case traffic: cmd_ready rose 5 clk_fabric edges after the core reset ended
               error at 141043.3 ns in case traffic: res_valid 1, res_data 700d0000 when cmd_ready rose
               error at 141073.3 ns in case traffic: first record after a reset is 700d0000, expected the reset event 70010000
   lock_burst  error at 958831.8 ns in case lock_burst: cmd_ready 1 16.0 ns after rst_core_n fell
               error at 958853.3 ns in case lock_burst: command word 02000009 taken 37.500 ns after rst_core_n fell, before cmd_ready rose with the reset event
               error at 959333.3 ns in case lock_burst: first record after a reset is 70050000, expected the reset event 70010000
               error at 959343.3 ns in case lock_burst: first edge with cmd_ready high after the core reset took no word, not the offered read 02000009
               error at 959343.3 ns in case lock_burst: read 02000009 offered after the core reset was refused at 0 edges, the first at edge 0 after the release

These runs used the bench and cases of ``e6d9d0c``. ``lock_burst`` passed
its room window (then one edge in nine) on the released interface, which has
the same result side. The pulses, run after the first reset alone
(``+first_core_reset=5`` and ``8``), fail as well:

.. code-block:: text

   pulse of 3.0 ns at 1.5 ns   command word 02000009 taken 38.500 ns after rst_core_n fell, before cmd_ready rose with the reset event
   pulse of 5.3 ns at 14.1 ns  command word 02000009 taken 25.900 ns after rst_core_n fell, before cmd_ready rose with the reset event
                               first edge with cmd_ready high after the core reset took no word, not the offered read 02000009

The spoiled copies of ``riser_prx_eco1``'s run record (the channel read
without its fabric reset, ``res_valid`` required low after the second edge,
a race window of 0 ns) spoil checks that this bench shares.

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

   * - case (channels 0 and 16)
     - before the mend: mean ``|atan(PQ / PI)|``, mean word offset
     - with the mend
   * - ``clean_emitter``, length 16
     - 17.4 degrees over 27 clean dumps, +1,721 over 30 read-backs each: fail
     - 1.3 degrees, +4: pass
   * - ``clean_length4``
     - 17.3 degrees over 29 clean dumps, -8,148 and -8,181 over 15 read-backs
       each: fail
     - 4.3 degrees, +43 and +76: pass
   * - ``clean_length64``
     - 16.2 degrees over 7 clean dumps, -472 over 10 read-backs each: fail
     - 5.3 degrees, -23: pass

The symbols follow the data in every clean dump of all three cases, before
and after.

Sign-off run of the frequency discriminator's round
---------------------------------------------------

The whole sign-off run with ``--record`` on the layout of this round
(sources of ``ce82ad3``) gave, from its bench, coverage and mutant checks:
16 of 16 bench items passed, the runs taking 121 s in all (sign-off notes
this as over the 40 s it advises); lines 98.40% (2,087 of 2,121), branches
96.45% (842 of 873); mutants 28 of 30 (one proved equivalent, one set aside
and redrawn), control 18 of 20. The survivors are 16
(``u_timestamp.stamp_q`` never reset) and 30 (``mem_carry_q`` never reset),
and control 91 and 106, the two that this record explains below. The
``tracking`` run, with its four cases, is the longest run.

Bench time
----------

The runs' ``walltime`` lines add up to 37.3 s at 7.142 ns and 45.0 s at
6.25 ns on a shared machine, and sign-off notes the second as over the 40 s
it advises. The two runs that the patch changes took 1.34 s and 1.46 s
(``reset_core``) and 2.74 s and 2.92 s (``lock_burst``), against 1.30 s
and 2.80 s for ``riser_prx32_eco1``'s at 7.142 ns in its run record.
``workload``, which no patch changes, took 8.7 s and 11.4 s, so the spread
between the two checks is the machine's load.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``riser_prx32_eco2``, patch of ``1eb07f0``
     - the same with the drain of one edge in nine (``e6d9d0c``)
     - ``riser_prx32_eco1`` (release 1.3)
   * - lines
     - 98.60% (2,047 of 2,076)
     - 98.60% (2,047 of 2,076)
     - 98.45%
   * - branches
     - 96.63% (831 of 860)
     - 96.63% (831 of 860)
     - 96.07%
   * - mutants, general
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
     - 19 of 20

The control figure is one below ``riser_prx32_eco1``'s. Control mutant 91
holds the new term of ``result_mux`` at 1 (``room >= stamp_room_late`` in
``stamp_room_ok``). That term only matters where a symbol, hand-off record
or sweep-done event arrives in the late stamp's cycle, because the room
chain still asks a late stamp for 5 words. No full-chip case makes that
cycle (Symbol room in the full chip), so no run of this bench can catch it,
and the drain of one edge in five did not change that (``1eb07f0``'s commit
message says otherwise, wrongly). It is the symbol-room unit bench's case.
Control mutant 106 (a hand-off's lane compare stuck at 1 in
``handoff_ready``) is the survivor that ``riser_prx32_eco1`` also keeps,
harmless in operation because both lanes' readies are 1 whenever a hand-off
is made. The general survivors are 29 (``mem_carry_q`` never reset), 31
(``lane_ring_gnt[1]`` stuck at 1 in ``read_now``) and 32
(``evt_sweep_valid`` never reset), as at ``riser_prx32_eco1``. Mutant 18, a
hand-off channel bit stuck at 0, was proved to change no output. Mutants 4
(``result_mux``) and 13 (``host_if``) are caught by ``host_wait`` and 15
(the core reset synchronizer's first flop never reset) by ``reset_core``.

No line or branch of ``host_if`` is left uncovered, and of ``result_mux``
only what ``riser_prx32_eco1`` left (the drop count's saturation and the
spare symbol slot). The channel read cut by a short fabric reset reaches the
decoder's flush with the link back up, as at ``riser_prx_eco1``.

Testbench at 6.25 ns
--------------------

``make DESIGN=riser_prx32_eco2 bench-160`` builds the testbench at 6.25 ns
from these files:

.. list-table::
   :header-rows: 1

   * - part
     - files
   * - bench
     - ``tb/riser_prx_tb.sv``, patched by the three patches below
   * - cases
     - ``tests/cases32_160/`` (``README.rst`` and the folders ``agc``,
       ``bpsk_sides``, ``lock_burst``, ``one_emitter``, ``peak_spread``,
       ``reacquire``, ``regs_errors``, ``replace_adjacent``, ``reuse``,
       ``tracking``, ``traffic`` and ``workload``, each with ``samples.hex``,
       ``cmds.hex``, ``expect.hex``, ``info.hex`` and ``agc.hex``), patched
       by the three patches below, which add ``late.hex`` to every folder,
       ``windows.hex`` to ``lock_burst`` and the folder ``late_length``
       (81 files in the patched copy)
   * - generator
     - ``model/make_cases.py``, ``model/riser_model.py`` and
       ``model/selftest.py``, patched by the three patches below
   * - patches, in this order
     - ``eco/riser_prx32_eco1/riser_prx32_eco1.patch``,
       ``eco/riser_prx32_eco2/1_rtl.patch``,
       ``eco/riser_prx32_eco2/2_bench.patch``
   * - run list
     - ``designs/riser_prx32_eco2.json`` (bench top, file, cases and the
       twelve plusargs), ``signoff/riser_prx32_eco2.toml``
   * - make settings and scripts
     - ``Makefile`` (``bench-160``, ``BENCH_160_NS``),
       ``flow/riser_prx32_eco2.mk`` (``ECO_PATCHES``, ``BENCH_160_CASES``),
       ``flow/eco_level.mk`` (the copied folders), ``tools/eco.mk``
       (``eco-sources``), ``scripts/eco_sources.sh`` (applies the patches)
       and ``scripts/clock_copy.py`` (the design file and configuration at
       6.25 ns)

Not run here: the gate-level bench (sign-off's gatesim runs it). The race
window is exercised only on the released interface.
