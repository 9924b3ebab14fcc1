Riser-PRX specification
=======================

Riser-PRX is the acquisition and tracking core of an Argos-4 platform
receiver. It takes complex baseband from the front end at 2.048 Msample/s,
searches code phase and Doppler with a 256-point FFT correlator, hands the
strongest cells to correlator channels, tracks them, and sends symbols and
timestamps to the payload processor. The RTL is built as two flat macros in
IHP SG13G2, ``riser_prx`` with one correlator lane and ``riser_prx32`` with
two, each closed at 140 MHz at the slow corner (1.08 V, 125 C).

What is seen at the ports, the packet and record formats and the registers
are given in the interface specification (Riser-PRX interface). This
document gives the units, their arithmetic and schedules, the memories, the
clocking and the floorplan.

Block diagram
-------------

.. code-block:: text

   fe_sample ──► capture ──► u_ring (2P 256x32) ──port B──► acq_engine ──► u_bank_a / u_bank_b
                    │             │ port A                     │  ▲              (ping-pong)
                    ▼             ▼                            ▼  │
               fe_agc_gain    corr_lane x LANES ◄── mailbox    u_spectrum (1P 256x64)
                              (u_state 1P 64x64)     ▲          u_surface (2P 256x32)
                                   │ dumps           │                │ candidates
                                   ▼                 │                ▼
                              loop_filter ───────────┘           peak_list ──► hand-off
                                   │ symbols, stamps                  │
                                   ▼                                  ▼
   cmd stream ──► async_fifo ──► cmd_decoder ──► config_regs     result_mux ──► async_fifo ──► res stream
   (clk_fabric)                                                  (clk_core)                  (clk_fabric)

Parameters and sizes
--------------------

``LANES`` on the top module sets the number of correlator lanes (1 to 3).
Each lane serves 16 channels, so the block has ``16 * LANES`` channels,
numbered from 0. Channel ``c`` belongs to lane ``c / 16`` and slot
``c % 16`` of that lane. ``riser_prx`` is built at ``LANES = 1``, chosen from
the first synthesis as the lane count whose cell count comes nearest the
planned 31,000 cells (29,452 cells at one lane, 36,161 at two and 42,880 at
three, before scan, in the trial synthesis of commit ``9276d42``, run record
Trial synthesis and the lane count), so it has six SRAMs and 16 channels. ``riser_prx32`` is
built at ``LANES = 2`` and has seven SRAMs and 32 channels (see Derivative
riser_prx32).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock
     - 140 MHz (7.142 ns)
   * - sample rate
     - 2.048 Msample/s, one sample every 68.36 core cycles on average
   * - block
     - 256 samples (17,500 core cycles)
   * - batch
     - 16 samples (1,094 core cycles)
   * - Doppler bins in one sweep
     - 1 to 64
   * - dwell
     - 1 to 16 blocks for each bin
   * - Doppler step
     - 2,916 cycles (at most 3,000 by requirement)

Number formats
--------------

Every value is two's complement unless called unsigned. ``sat16(v)`` limits
``v`` to [-32768, 32767], ``sat24(v)`` to [-2^23, 2^23 - 1] and ``usat24(v)``
to [0, 2^24 - 1]. ``rsh(v, n)`` is the rounded arithmetic shift
``(v + 2^(n-1)) >>> n`` for ``n > 0`` and ``v`` itself for ``n = 0``, so a
value exactly halfway is rounded up (towards plus infinity). Phases and
frequencies are 24-bit words that wrap modulo 2^24.

A complex value held in one 32-bit memory word has its real part in bits
31:16 and its imaginary part in bits 15:0.

Carrier table
~~~~~~~~~~~~~

Carrier wipe-off in the acquisition load and in the lanes uses one 16-entry
table, indexed by the top four bits of a 24-bit phase (``k = phase[23:20]``).

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C[k]
     - 127
     - 117
     - 90
     - 49
     - 0
     - -49
     - -90
     - -117
     - -127
     - -117
     - -90
     - -49
     - 0
     - 49
     - 90
     - 117
   * - S[k]
     - 0
     - 49
     - 90
     - 117
     - 127
     - 117
     - 90
     - 49
     - 0
     - -49
     - -90
     - -117
     - -127
     - -117
     - -90
     - -49

A sample ``I + jQ`` (8-bit each) is wiped off as

``re = I*C[k] + Q*S[k]``, ``im = Q*C[k] - I*S[k]``

which always fits 16 bits (at most 32,512 in magnitude).

Capture and sample ring
-----------------------

``capture`` registers ``fe_sample_valid`` and ``fe_sample_data`` at the port.
Each registered strobe is one sample. Samples are numbered from 0 after the
core reset, and the 48-bit ``timestamp`` counter holds the number of samples
written to the ring, which is always even. Sample ``n`` lies in ring word
``(n >> 1) % 256``: an even sample in bits 15:0 and an odd one in bits 31:16,
each as ``{I[7:0], Q[7:0]}``.
The word is written on port A once its odd sample has been registered, so the
ring holds the last 512 samples.

Block ``m`` is samples ``256m`` to ``256m + 255`` (ring words ``128 * (m % 2)``
onward). Batch ``b`` is samples ``16b`` to ``16b + 15``. A block or batch is
complete once the word holding its last sample has been written.

Port A serves the capture writes and the lanes' reads. A capture write has
priority. The lanes read in alternate cycles (lane ``l`` in cycles whose
count modulo ``LANES`` equals ``l``), and a lane that loses its cycle to a
capture write waits for its next one. Port B serves the acquisition load
only.

AGC
~~~

The AGC loop counts, over each block, the samples in which ``|I|`` or ``|Q|``
is at least ``AGC.threshold``. At the end of the block, when ``CTRL.agc_enable``
is set, the gain word is lowered by one if the count is above
``AGC.high_count`` (not below 0), raised by one if it is below
``AGC.low_count`` (not above 63), and otherwise kept. While
``CTRL.agc_enable`` is clear, the gain equals ``AGC.gain``, which is also
the value from which the loop starts. A write to AGC while
``CTRL.agc_enable`` is set leaves the running gain as it is. ``fe_agc_gain``
comes straight from the gain register. The count restarts at each block boundary whatever the
enable, and after reset the gain is 32.

Acquisition engine
------------------

A search sweeps ``SEARCH.bins`` Doppler bins. Bin ``d`` has the carrier
frequency word ``f_d = (DOPPLER_START + d * DOPPLER_STEP) mod 2^24`` (cycles
per sample times 2^24). Each bin takes ``SEARCH.dwell`` consecutive blocks,
and each block is one Doppler step. Step ``k`` of a sweep therefore uses
bin ``k / dwell`` and block ``m0 + k``, where ``m0`` is the first block whose
first sample is written to the ring after the start command has been decoded,
block ``ceil(n' / 256)`` for a start decoded at sample count ``n``, where ``n'``
is ``n`` rounded down to even. A step
starts once its block is complete. In continuous mode (``CTRL.continuous``)
a new sweep follows at once with the next block, without clearing the peak
list.

One step has five passes, each a fixed number of issue cycles followed by a
drain of exactly 12 cycles before the next pass issues. So each pass's read
to write latency must not exceed 12 cycles.

.. list-table::
   :header-rows: 1

   * - pass
     - reads
     - writes
     - cycles
   * - load with wipe-off
     - ring port B, one word (two samples) a cycle
     - bank A, both ports
     - 128 + 12
   * - forward FFT, stages 0 to 7
     - source bank, both ports
     - other bank, both ports
     - 8 x (128 + 12)
   * - spectrum multiply
     - bank A, spectrum memory
     - bank B, one word a cycle
     - 256 + 12
   * - second FFT, stages 0 to 7
     - source bank
     - other bank
     - 8 x (128 + 12)
   * - power
     - bank B, surface port A
     - surface port B
     - 256 + 12

A step is 2,916 cycles from the first ring read of its load to the end of the
power pass's drain. The engine counts this for every step and reports the
longest of a sweep in the sweep-done event (``steps_cycles``); the bench prints
it as ``FIGURE doppler_step_cycles``. The next step may not start its load
before the previous one has ended, and a wait for an incomplete block is not
counted.

Load
~~~~

For block sample ``n`` (0 to 255) the wipe-off phase is ``(n * f_d) mod
2^24``. The wiped-off value (see Carrier table) is written to bank A address
``n`` without scaling. Ring word ``w`` supplies samples ``2w`` and ``2w + 1``,
written on bank ports A and B in the same cycle.

FFT stage
~~~~~~~~~

Both FFTs use the same constant-geometry decimation-in-frequency stage. For
stage ``s`` (0 to 7) and butterfly ``i`` (0 to 127), issued in order of
``i``, the stage reads ``a = x[i]`` on port A and ``b = x[i + 128]`` on port
B of the source bank, and writes

``y[2i]     = ( rsh(a.re + b.re, 1), rsh(a.im + b.im, 1) )``

``y[2i + 1] = ( sat16(rsh(d.re*W.re - d.im*W.im, 16)), sat16(rsh(d.re*W.im + d.im*W.re, 16)) )``

with ``d = a - b`` (17 bits a part) and ``W`` the twiddle at spectrum address
``e = (i >> s) << s``. Stage 0 reads bank A and writes bank B, and the banks
alternate from there, so each FFT ends in the bank it started from. After
eight stages, address ``j`` holds bin ``bitrev8(j)`` of the transform, scaled
by 1/256.

Spectrum multiply
~~~~~~~~~~~~~~~~~

For ``k`` from 0 to 255 the pass reads ``X = bankA[bitrev8(k)]`` and the
low word ``G`` of spectrum address ``k``, and writes bank B address ``k``:

``re = sat16(rsh(X.re*G.re - X.im*G.im, SEARCH.mul_shift))``

``im = sat16(-rsh(X.re*G.im + X.im*G.re, SEARCH.mul_shift))``

The negated imaginary part makes the second FFT, which is the forward stage
again, produce the conjugate of the circular correlation scaled by 1/256. Its
power is that of the correlation, so no inverse stage is needed. The host
stores ``G[k]`` as the conjugate of bin ``k`` of the code's DFT, scaled to 16
bits (for the model's default, by 2^7 of a ±1 code).

Power and surface
~~~~~~~~~~~~~~~~~

For code phase ``p`` from 0 to 255 the pass reads ``Y = bankB[bitrev8(p)]``
and, unless the block is the first of its dwell, the surface word ``p`` on
port A. It writes surface word ``p`` on port B:

``power = usat24((Y.re^2 + Y.im^2) >> SEARCH.pow_shift)``

``surface[p] = power`` on the first block of a dwell, else
``usat24(surface[p] + power)``, in bits 23:0 (bits 31:24 written as 0).

Because the first block of a dwell writes without reading, the surface needs
no clearing pass and never holds an unknown value. Code phase ``p`` is the
delay of the received code: a signal whose code chip at sample ``n`` is
``code[(n - p) mod 256]`` peaks at ``p``.

Candidates
~~~~~~~~~~

On the last block of a dwell each new value ``v[p]`` is offered to a
three-cell local-maximum filter along code phase. Cell ``p`` is a candidate
when

``v[p] >= THRESHOLD`` and ``v[p] > v[p-1]`` and ``v[p] >= v[p+1]``

with indices modulo 256, so of a flat top only its first cell qualifies.
Candidates reach the peak list in the order ``p = 1, 2, ..., 255, 0``,
because cell 0 waits for cell 255. Each carries its bin ``d``, its code phase
``p`` and its power ``v[p]``.

Peak list
---------

The list holds eight entries, each with a valid flag, a handed flag, a 24-bit
power, a 6-bit bin and an 8-bit code phase (40 bits, 320 flops). It is
cleared by the search start command and by reset. Two cells are adjacent
when their bins differ by at most one and their code phases by at most one
modulo 256, and they are not the same cell. Each candidate is handled in one
cycle:

1. If a valid entry adjacent to the candidate has equal or greater power,
   the candidate is dropped.
2. Otherwise the candidate is inserted, with its handed flag clear. Let K be
   the valid entries adjacent to it (all weaker). The target is the lowest
   entry of K if K is not empty, else the lowest invalid entry, else the
   lowest handed entry, else the lowest of the entries with the least power
   if the candidate is stronger than that power. If there is no target the
   candidate is dropped. Every entry of K other than the target is cleared in
   the same cycle.

A candidate that beats an adjacent entry therefore takes that entry's slot,
and an unrelated entry is replaced only when no adjacent entry is removed.
A handed entry stands for a cell that a channel serves. It still suppresses
its neighbours under rule 1, which keeps the side cells of a served
emitter out of the list, but it gives way to any new cell that needs a slot,
so served cells never keep a weaker platform from being acquired.

Every entry expires when the sweep returns to its bin. When the power pass
of the last block of a dwell starts, every valid entry whose bin is the
step's bin is cleared, before the pass offers its first candidate. A cell
that is still present is found again in that pass with its new power, and a
cell whose burst has ended leaves no stale entry behind. Since a pass offers
each code phase of its bin at most once, a candidate never meets an entry
of its own cell. Entries of bins that a running search no longer sweeps,
after ``SEARCH.bins`` was lowered, stay until the next search start.

Hand-off
~~~~~~~~

When ``CTRL.auto_handoff`` is set, the end of each step's power pass starts
one hand-off attempt. It takes the strongest valid entry whose handed flag is
clear (the lowest entry among equals) and compares its cell, one channel a
cycle, with the origin cell of every busy channel. A channel's origin cell is
the cell it was started from (by hand-off or by the host), with no
projection, because the code drifts by far less than one cell over a sweep.
A busy channel serves every cell within one code phase (modulo 256) of its
origin cell and within ``W`` bins of it, where ``W`` is the number of
Doppler steps in two correlation bins, ``floor(2^17 / DOPPLER_STEP)``,
limited to 1 to 4. The window is wider than adjacency because a data
transition inside a block spreads one emitter's power over the bins around
its own, so that side cells two or more bins apart can beat the true cell
(DR-17). A second emitter inside a busy channel's window, which needs the
same code phase within one chip, is not acquired until that channel stops.
If a busy channel serves the entry's cell, the entry is marked
handed and the attempt goes on with the next strongest unhanded entry, so cells of served emitters that are found again on every
sweep never use up a step's hand-off. Otherwise, if a channel is free, the
lowest free channel is started from the entry, the entry is marked handed,
a hand-off record is sent and the attempt ends. With no free channel the
entry is left as it is and the attempt ends. So at most one channel is
started a step, and an entry is never handed twice. The channel is started
with ``f_d`` of the entry's bin, and ``W`` is taken, from DOPPLER_START and
DOPPLER_STEP as they are at the attempt.

An entry of bin ``d`` is final only once bin ``d + 1`` has been searched, so
auto hand-off is meant to be switched on after the first sweep of a search.
Switched on earlier, it can hand off a Doppler side cell and then skip the
true peak next to it. With ``C`` channels an attempt takes at most
``10 + 8 (9 + C)`` cycles (210 with 16 channels, 338 with 32): eight rounds
of eight entry cycles, ``C`` channel cycles and a decision, one more pass
over the entries that finds none, and two cycles to start. It ends well
before the next power pass, so it never meets a candidate or an expiry.

Correlator lanes
----------------

A lane visits its 16 channel slots in order in every batch, once the batch is
complete (lane 1 of ``riser_prx32`` half a batch later, see Derivative
riser_prx32), and processes the batch's 16 samples for each enabled channel at one
sample a cycle. Each visit reads the batch's eight ring words again. The
channel's four state words are fetched from ``u_state`` during the previous
visit and written back during the next, so a visit takes about 20 cycles and
a batch about 320 of its 1,094.

Channel state
~~~~~~~~~~~~~

Slot ``s`` owns ``u_state`` words ``4s`` to ``4s + 3``. The six 24-bit
integrators form one 144-bit vector ``{EI, EQ, PI, PQ, LI, LQ}`` (EI in bits
143:120), spread over words 1 to 3.

.. list-table::
   :header-rows: 1

   * - word
     - bits 63:40
     - bits 39:16
     - bits 15:0
   * - 0
     - carrier phase
     - carrier frequency
     - status
   * - 1
     - code phase (8.16 samples)
     - code rate (2^-16 sample a sample, signed)
     - integrators 143:128
   * - 2
     - integrators 127:104
     - integrators 103:80
     - integrators 79:64
   * - 3
     - integrators 63:40
     - integrators 39:16
     - integrators 15:0

Status bits 5:0 hold the batch count of the running integration, bit 6 is
set until the channel's first dump, and bits 15:7 count the channel's dumps
since its start, modulo 512.

Each slot also has one enable flop in the lane. The flop is cleared by reset.
While it is clear the slot's words are neither used nor written, which keeps
the unknown contents of the memory after power-up away from every output.

Per sample
~~~~~~~~~~

For each of the batch's 16 samples, in order:

1. Wipe off with ``k = carrier_phase[23:20]`` (see Carrier table).
2. Chips: prompt ``c_p = code[code_phase[23:16]]``, early
   ``c_e = code[(code_phase + 0x008000)[23:16]]``, late
   ``c_l = code[(code_phase - 0x008000)[23:16]]``, where ``code`` is the
   256-chip code of registers ``CODE0`` to ``CODE7`` (chip ``j`` is bit
   ``j % 32`` of ``CODE(j / 32)``) and a chip of 1 negates.
3. Each of the six integrators adds its product with ``sat24``.
4. ``carrier_phase += carrier_frequency`` and ``code_phase += 0x010000 +
   code_rate``, both modulo 2^24.

Dumps
~~~~~

After the 16 samples, ``batch_count`` is incremented. When it is at least
``TRACK.length`` (integration length in batches, 4 to 64) the channel dumps:
its integrators, carrier frequency, ``first`` flag, dump count and batch
number go to the loop filter, the integrators, ``batch_count`` and ``first``
are cleared, and the dump count is incremented. A dump never waits.

Mailbox
~~~~~~~

Every write to a channel's state is applied at the channel's visit, before
its samples are processed, because the copy in flight would overwrite a
direct write. Each write names the batch at whose visit it takes effect, so
the moment never depends on the cycle in which it was written.

A loop update needs no register of its own. When a channel dumps in batch
``b``, its integrators are cleared, so word 2 of its state holds only zeros
until the channel's next visit. The loop filter returns the update within a
few cycles, and the lane writes it into that word in a free memory cycle.
At the visit in batch ``b + 1`` the lane sees ``batch_count`` 0, starts the
integrators from zero, and reads word 2 again at the end of the visit. It adds
the update to the NCO fields as it writes the words back, so the words fetched
for batch ``b + 2`` carry it. The effect is exactly that of an entry applied
at the visit in batch ``b + 2``.

Starts and stops go through command entries, each with a 4-bit batch tag
(the batch number modulo 16). Each lane has two: one written by the hand-off
and one by the decoder.

.. list-table::
   :header-rows: 1

   * - write
     - from
     - takes effect at the visit in batch
     - effect
   * - update
     - loop filter, for a dump of batch b
     - b + 2
     - carrier phase += ``dphase << 8``, frequency += ``dfreq``, code phase
       += ``dcode``, code rate += ``dcode >>> 3`` (each term sign-extended
       to 24 bits)
   * - start
     - hand-off at the end of the step on block m
     - 16 (m + 1) + 4
     - sets the enable flop and writes all four words: phase 0, the given
       frequency, code phase ``((16 * B - delay) mod 256) << 16`` for the
       batch ``B`` of the visit and the given code delay, rate 0,
       integrators 0, ``batch_count`` 0, ``first`` 1
   * - start
     - decoder, CHANNEL_START whose entry is written when the sample count is n
     - n / 16 + 2
     - as above
   * - stop
     - decoder, CHANNEL_STOP whose entry is written when the sample count is n
     - n / 16 + 2
     - clears the enable flop

A start writes all four words, so it discards an update that has not yet
taken effect, and the loop filter restarts the channel's signs and lock flag
on the first dump after a start. A stop clears the enable flop, so the
stopped channel's words are neither written back nor folded, and an update
left in word 2 is overwritten by the next start. Nothing of a channel's
earlier burst therefore reaches the burst that a later start gives it,
whether the start is applied at the visit after the dump or later. When both command entries name the same slot at the same
visit, the hand-off entry is applied first and the host entry after it, so
the host command defines the channel. A host command entry that is still
pending holds a new CHANNEL_START or CHANNEL_STOP for the same lane in the
decoder. The hand-off entry is free again long before the next hand-off,
which comes at least one block later. The loop filter takes at most 7 cycles
from dump to update, and each lane holds one dump in flight, which always
drains before the lane's next dump.

Loop filter
-----------

The loop filter takes dumps in arrival order (lane 0 before lane 1 in the
same cycle) and, for each, computes with ``PI, PQ, EI, EQ, LI, LQ`` the
dumped integrators:

``e_p = PI >= 0 ? PQ : -PQ`` (carrier phase error, Costas)

``e_f = sgn_i * PQ - sgn_q * PI`` (frequency error), where ``sgn_i`` and
``sgn_q`` are the signs (-1, 0 or +1) of the channel's previous ``PI`` and
``PQ``, both 0 on a first dump

``e_c = (|EI| + |EQ|) - (|LI| + |LQ|)`` (code error)

``dphase = sat16(e_p >>> LOOP.k_phase)``

``dfreq = sat16((e_p >>> LOOP.k_freq) + (e_f >>> LOOP.k_fll))``

``dcode = sat16(e_c >>> LOOP.k_code)``

and returns the update to the channel's lane. It keeps for each channel the
two signs and a lock flag (five flops). The released levels keep this
arithmetic, whose code loop loses a clean emitter at the reset LOOP and
TRACK values and whose carrier loop settles off the emitter's phase and
frequency, and the fixed levels replace it (Functional ECOs riser_prx_eco1
and riser_prx32_eco2, Loop arithmetic and Frequency discriminator). The channel is locked on this dump
when ``|PI| >= TRACK.lock_threshold``. On a dump that is locked after one that
was not (or after the first dump), a stamp record goes out, and on every
locked dump a symbol record. The flag is then updated.

Timestamp
---------

``timestamp`` counts samples in 48 bits from the core reset. A dump of batch
``b`` is stamped with the sample count ``16b + 15``, its last sample, and
the stamp record carries that count and the carrier frequency of the dump.

Host interface
--------------

Commands arrive as packets on the 32-bit command stream (``clk_fabric``),
cross into the core domain through an eight-word asynchronous FIFO, and are
decoded by ``cmd_decoder``. Results are written by ``result_mux`` into a
16-word asynchronous FIFO and leave on the result stream. The formats are
in the interface specification.

``result_mux`` takes whole records only. A symbol, stamp, hand-off or event
record that does not fit the free space of the result FIFO is dropped and
counted (16 bits, saturating), and the count goes out in the next error
event record and can be read at any time in STATUS. No record ever stalls the loop filter, a lane or the engine.
Read-back and error records from the decoder wait for room, holding the
command stream.

A command that needs the spectrum memory while a search runs is rejected
with an error event, so the command stream never waits on the engine.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asserted asynchronously and released
through a two-flop ``reset_sync`` in their own domain. In test mode the
synchronizers are bypassed. The core reset clears every core register,
stops every channel, clears the peak list and the timestamp, and ends a
search. The fabric reset clears the fabric side of both FIFOs and the port
registers.

A core reset asserted while a memory is being accessed clears the
registers at the memory's pins between clock edges, inside the memory's
setup or hold window, and can corrupt stored words. Static timing does not
check this and simulation does not show it, so the specification treats
the contents of every SRAM as undefined after a core reset. Every memory
but one is written before it is read again: the ring by the capture, the
banks by the load pass, the surface by the first block of a dwell and a
channel's state by its start. The spectrum memory holds the host's data,
so the core keeps a spectrum-valid flag. The flag is cleared by a core reset
and when a SPECTRUM_LOAD of 256 words is accepted, and set when that
load's last word is written. A shorter load, or one rejected because a
search runs, leaves it as it is. A SEARCH_START
while the flag is clear is rejected with an error event (code 4) and starts
nothing. STATUS bit 1 reads the flag. A load cut short by a reset therefore
leaves the flag clear, and the host reloads the whole spectrum, twiddles
included, after every core reset.

Each domain learns of the other's reset through a ``sync_bit``. While either
reset is in effect both FIFOs are held empty, ``cmd_decoder`` returns to
expecting a header, ``result_mux`` drops every record (and counts it, except
stamps in ``riser_prx32_eco1``, which stay owed), and
``cmd_ready`` and ``res_valid`` are held low. The port registers of the
fabric side see the core reset only through a ``clk_fabric`` synchronizer, so
they change only on clock edges, and ``cmd_ready`` and ``res_valid`` fall at
the third ``clk_fabric`` edge after ``rst_core_n`` falls. The command port can
therefore accept up to three words while the core is in reset, against the
requirement that no port accept a transfer while the logic behind it is in
reset. The released levels keep this deviation, and ``riser_prx_eco1`` and
``riser_prx32_eco2`` remove it (see Functional ECOs riser_prx_eco1 and
riser_prx32_eco2). When both halves are out of reset, the first
result is a reset event that names the resets seen and the command words
lost in the window (see the interface specification).

A reset moves its own side's FIFO pointers to 0 at once, by several Gray
steps. The other side receives that pointer and the reset request through
two-flop synchronizers of equal depth, so a pointer bit can be seen at most
one edge before the request. A synchronized pointer is used only through a
register, the read side's empty flag or the write side's free count, so it
acts one edge later. The request itself stops reads and writes (``cmd_avail``
and the result FIFO write in the core, the command FIFO write and the result
FIFO read at the fabric port) from the edge at which it is seen. A
pointer moved by a reset therefore never shows a stale word or false room on
the other side.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - scan_shift
     - setup uncertainty
   * - clk_core
     - 7.142 ns
     - 40 ns
     - 3% of the period
   * - clk_fabric
     - 20 ns
     - 40 ns
     - 3% of the period

Hold uncertainty is 50 ps and on-chip variation 5% early and late. The
clocks are asynchronous. Every crossing is a Gray-coded FIFO pointer or a
level through ``sync_bit`` or ``reset_sync``, bounded by a maximum delay of
7.142 ns (the shorter period) in both directions with the hold check
removed. The core side can change a pointer again one core period after the
last change, so a longer bound would let two pointer bits be in flight at
once. FIFO words carry the same bound, so no word arrives later than the
pointer that covers it, and the reader uses a word at least one receiving
period after that pointer reached its first synchronizer stage. No other
exception is used. Port budgets count from the mean clock arrival at the
port registers: samples in 2.9 ns, gain out 3.2 ns, command and result
streams 10 ns each way. At ``riser_prx_eco1`` and ``riser_prx32_eco2`` the
path from ``rst_core_n`` to ``cmd_ready`` has a bound of its own (Functional
ECOs riser_prx_eco1 and riser_prx32_eco2, Core reset at the command port).

Every input is registered at the port and every output comes from a
register, except that ``res_ready`` drives the load enable of the result
output register and the result FIFO read directly, because a registered
ready would repeat or lose words. At ``riser_prx_eco1`` and
``riser_prx32_eco2`` the ``cmd_ready`` register is also gated by the
``rst_core_n`` pin.

Every SRAM read is captured in a register at the macro's pins with no logic
before it, a second register carries it to its user, and ``MEN``, ``WEN`` and
``REN`` come straight from registers. The SRAM read takes 5.32 ns of the
7.142 ns period at the slow corner.

The peak-list update is one cycle by requirement. The candidate is
registered, everything that depends only on the candidate is computed a
cycle earlier, and the eight compares, adjacency tests and selects drive
the 320 entry flops through a buffer tree. The butterfly multiplier has two
pipeline stages.

Clock ratios
------------

The function is specified for a core clock period ``Tc`` from 6.25 ns
(160 MHz) to 100/14 ns (140 MHz, 7.142 ns in the constraints) against the
fabric period ``Tf`` of 20 ns, at any phase between the two clocks. The ratio
``Tf / Tc`` therefore lies between 2.80 and 3.20. The released levels are
laid out and signed off at 7.142 ns only. A layout closed at a shorter
period bounds every crossing by its own core period, for the reason given in
Clocks and timing.

Every schedule inside the core counts core cycles and samples, and every rule
at the fabric ports counts ``clk_fabric`` edges. Only the crossings between the
two depend on the ratio. The command port's reopening after a core reset at
``riser_prx_eco1`` and ``riser_prx32_eco2`` sets no condition on the ratio
(Functional ECOs riser_prx_eco1 and riser_prx32_eco2, Core reset at the
command port). The front end delivers
2.048 Msample/s, which is one sample every 68.36 core cycles at 140 MHz and
every 78.13 at 160 MHz. Strobes
placed at the same core cycles at two periods (for example 64 samples every
4,375 cycles at both) give the same core schedule, cycle for cycle, as long as
each command is decoded at the same sample count. Only the outcomes listed in
the interface specification (Clock ratios) can then differ between the two
runs. Every threshold is a fraction of ``Tf`` (6.667 ns is ``Tf / 3``) and
moves with a fabric period a little off 20 ns. Both ends of the range lie on
thresholds of the command stream at ``Tf`` = 20 ns (``16 Tc = 5 Tf`` at
6.25 ns, ``14 Tc = 5 Tf`` at 100/14 ns), so there a period a little off its
nominal value changes the outcome, and the interface specification's
formulas, not its figures at 20 ns, decide.

Crossing latency
~~~~~~~~~~~~~~~~

A ``sync_bit`` takes its input at the first receiving edge after the change
and shows it after the second. That is what the simulator shows when no edge
of one clock falls on an edge of the other. In silicon the first stage can
resolve one receiving period late, which adds one receiving edge to the
latency of that crossing. A synchronized pointer acts through a registered
flag, so the FIFO latencies below are one edge longer than the synchronizer's.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - acts at
     - at 7.142 ns
     - at 6.25 ns
   * - command word to the decoder
     - ``clk_fabric`` edge that takes it
     - the next ``clk_fabric`` edge writes it, and ``cmd_avail`` rises at the
       third ``clk_core`` edge after that
     - 34.3 to 41.4 ns
     - 32.5 to 38.8 ns
   * - decoder read to ``cmd_ready``
     - ``clk_core`` edge of the pop
     - the fabric free count at the third ``clk_fabric`` edge, ``cmd_ready``
       at the fourth
     - 60 to 80 ns
     - 60 to 80 ns
   * - result word to ``res_valid``
     - ``clk_core`` edge of the write
     - the read side's empty flag at the third ``clk_fabric`` edge, the port
       register at the fourth
     - 60 to 80 ns
     - 60 to 80 ns
   * - result word taken to ``res_free``
     - ``clk_fabric`` edge of the transfer
     - the third ``clk_core`` edge
     - 14.3 to 21.4 ns
     - 12.5 to 18.8 ns
   * - core reset to the fabric port
     - ``rst_core_n`` falling
     - the request after the second ``clk_fabric`` edge, ``cmd_ready`` and
       ``res_valid`` low at the third
     - 40 to 60 ns
     - 40 to 60 ns
   * - fabric reset to the core
     - ``rst_fabric_n`` falling
     - ``cmd_avail`` off after the second ``clk_core`` edge, ``link_up`` low at
       the third
     - 14.3 to 21.4 ns
     - 12.5 to 18.8 ns

The lower end of each range is excluded and the upper end included, because
the first receiving edge comes between 0 and one receiving period after the
change. At ``riser_prx_eco1`` and ``riser_prx32_eco2`` the row on the core
reset holds for ``res_valid`` alone. There ``cmd_ready`` falls within the
16.0 ns bound on its path from ``rst_core_n`` and is low, as the host sees
it, at every ``clk_fabric`` edge 16 ns or more after the fall (Functional
ECOs riser_prx_eco1 and riser_prx32_eco2, Core reset at the command port).

Command path
~~~~~~~~~~~~

At each ``clk_fabric`` edge the fabric side sets ``cmd_ready`` when the words
taken at earlier edges, less the decoder reads that it has seen, number at
most six. Because ``cmd_ready`` is a register and each word waits one edge in
``cmd_data_q``, that keeps room for the two words that can still arrive, and
the eight-word FIFO never overflows at any ratio. The fabric side sees a read
in its free count at the third ``clk_fabric`` edge after it, and
``cmd_ready`` follows at the fourth. A stream is idle once the decoder has
read every word and that edge has passed. From an idle stream the first
eight words of a burst are therefore taken at consecutive edges whatever the
decoder does, and words 8, 9 and later only as the decoder's reads come back
through the crossing. A burst that starts earlier gets fewer words at
consecutive edges, because reads not yet seen still count.

The decoder reads a word every ``D`` core cycles while words are waiting: 2 for
a data word and for a header that needs no record (REG_WRITE, SPECTRUM_LOAD,
SEARCH_START, SEARCH_STOP and CHANNEL_START when not rejected), and ``L + 4``
for a REG_READ or rejected header, answered by a record of ``L`` words, once
``result_mux`` holds no other record and the result FIFO has room for it.
CHANNEL_START, CHANNEL_STOP and CHANNEL_READ then wait on the lane (interface
specification, Shared resources), so no rate applies to them. A data word
every 2 core cycles (at most 14.3 ns) is faster than the fabric offers words,
so a data word never meets back-pressure through its own decoding. It is
held like any word while earlier words fill the command FIFO or the decoder
waits. Headers are slower, and the rate at which they are taken, and the word
at which ``cmd_ready`` first falls, depend on ``D Tc / Tf`` as the interface
specification gives them (Command stream rate).

A REG_READ of 15 registers needs all 16 words of the result FIFO free as the
core sees them. Its record leaves at one word a ``clk_fabric`` cycle, the last
read crosses back, and the decoder is granted the next record at the fourth
``clk_core`` edge after the last word is taken. Its first word is written
three core cycles after the grant and taken at the fourth ``clk_fabric`` edge
after that. One 15-register read therefore takes 21 ``clk_fabric`` cycles from
grant to grant while ``6 Tc`` exceeds two fabric periods (``Tc`` above
``Tf / 3``), and 20 or 21 cycles, by phase, at shorter core periods.

Result path
~~~~~~~~~~~

The result stream takes one word a ``clk_fabric`` cycle while ``res_ready`` is
1. In a batch in which every channel of a lane gains lock, the lane offers a
stamp and a symbol (5 words) every 20 core cycles for its 320-cycle pass (see
Result path load). The port drains more than that at every period in the
range:

.. list-table::
   :header-rows: 1

   * - figure
     - 7.142 ns
     - 6.25 ns
   * - ``clk_fabric`` period in core cycles
     - 2.80
     - 3.20
   * - words drained every 20 core cycles with ``res_ready`` at 1
     - 7.14
     - 6.25
   * - lane pass of 320 core cycles in ``clk_fabric`` cycles
     - 114
     - 100
   * - ``res_ready`` duty that a pass of stamps and symbols needs, about
     - 56%
     - 64%
   * - the same with symbols only, about
     - 14%
     - 16%

With ``res_ready`` at 1 the words of one dump have left the port within eight
``clk_fabric`` edges of their write, and the core sees at least two of them
gone before the lane's next dump. The core therefore sees at most 8 of the 16
words held when the next dump's records arrive, at least 8 words free, and
every record of such a pass is taken, including a late stamp of
``riser_prx32_eco1``, which needs 5. This holds while the decoder writes no
record during the pass. ``result_mux`` grants the decoder in a gap between
dumps, when it holds and receives no other record, so a read-back or error
event written there takes room from the next dumps. A read-back of 11
registers granted after a dump, for example, can leave the next dump room for
its symbol only, so that its stamp is dropped (refused and owed in
``riser_prx32_eco1``). Whether and which records are lost then depends on
the record's length and on timing. Below the duty in the table records are
dropped or stamps refused, and which ones depends on the phase of the stream
against the dumps.

Records offered while the core sees a fabric reset are dropped and counted,
or owed in ``riser_prx32_eco1``. The span that the core sees is given in the
interface specification (Clock ratios). Its start is uncertain by one core
period and its end by one fabric period and one core period, by phase, so a
dump near either end can fall on either side.

Faster grade riser_prx32_160
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``riser_prx32_160`` is planned and not built. It is to carry the function of
``riser_prx32_eco2`` at a 6.25 ns core clock, laid out afresh inside the
outline and pins of ``riser_prx32``. The analysis of this section sets what
it changes and what it keeps:

- Every crossing is bounded by its own core period of 6.25 ns, for the reason
  given in Clocks and timing. The released bound of 7.142 ns would let two
  pointer bits be in flight at once.
- The command port closes at a core reset as at ``riser_prx32_eco2``
  (Functional ECOs riser_prx_eco1 and riser_prx32_eco2, Core reset at the
  command port), which removes the deviation that the released levels keep
  (Resets). ``res_valid`` falls as at the released levels, and both ports
  rise again at the edges that the interface specification gives for the
  fixed levels (Resets, Core reset at riser_prx_eco1 and riser_prx32_eco2),
  which hold at every ratio in the range.
- The command stream at 6.25 ns lies on a threshold at ``Tf`` = 20 ns
  (``16 Tc = 5 Tf``), so the testbench takes every ratio-dependent
  expectation from the periods of its run, and one run takes a fabric period
  a little off 20 ns.
- A decoder record written during a lane pass still takes room from the
  dumps, and a core reset still clears the pending drop count. Both stay as
  the interface specification gives them (Clock ratios).
- A late stamp is admitted as at ``riser_prx32_eco2`` (Functional ECOs
  riser_prx_eco1 and riser_prx32_eco2, Late stamp's symbol room).

Scan
----

Both modes are full scan. Every flop is a scan flop, clock gates have
``scan_en`` on their test enable, and no chain ends on a synchronizer's first
stage. Eight chains: 0 to 6 on ``clk_core``, balanced in length, and 7 on
``clk_fabric``. In ``scan_shift``, ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 25 MHz. The SRAMs are not in the chains, and their
contents are undefined after a scan test.

Floorplan
---------

The outline is derived from the scan-inserted netlist. Utilization is the
standard-cell area of that netlist (before taps, tree and repair) plus the
macro area, over the core area less the keep-out, and is set to 53%. The
floorplan stage measures that area on the synthesized netlist with every flop
counted as its scan twin. Scan insertion only swaps flops for their twins and
stitches the chains through the buffer that already drives each ``scan_out``
(adding one ``sg13g2_buf_1`` of 7.26 um2 where a chain has none), so the
figure is the cell area of the scan-inserted netlist. The
outline was derived from the netlist of the RTL freeze and is fixed from
then on (``FROZEN_DIE_HEIGHT`` in the flow settings). The figures and
placements in this section are those of ``riser_prx``. Those of
``riser_prx32`` are given in Derivative riser_prx32.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 573,523 um2
   * - six SRAMs
     - 528,736 um2
   * - core area less keep-out at 53%
     - 2,079,000 um2
   * - die (1.4 : 1)
     - 1,757.98 x 1,255.70 um
   * - core
     - 1,749.60 x 1,243.62 um, inset 4.32 um and 7.56 um from the die
   * - keep-out, north-east
     - 313.93 um square (a quarter of the die height)

The keep-out holds no cells and no shapes on Metal1 to Metal4. Metal5 and
TopMetal1 supply straps cross it.

The SRAMs are placed from the data flow. Every pin edge faces a logic channel
at least 60 um deep, and every other edge keeps a 20 um halo.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - pins face
   * - ``u_bank_a``
     - 4.32, 1,111.32
     - R0
     - south, the butterfly channel
   * - ``u_bank_b``
     - 727.20, 1,111.32
     - R0
     - south, the butterfly channel
   * - ``u_surface``
     - 120.00, 737.10
     - MX
     - north, the butterfly channel
   * - ``u_spectrum``
     - 869.76, 737.10
     - MX
     - north, the butterfly channel
   * - ``u_ring``
     - 120.00, 555.66
     - R0
     - south, the capture logic and the lanes
   * - ``u_lane[0].u_state``
     - 969.12, 7.56
     - MX
     - north, the lane logic

The bank pair fits west of the keep-out when ``W - H/4 >= 1,436 um``, the two
banks and their clearances. Here ``W - H/4 = 1,444.1 um``, so the pair stands
in the north band with 14.0 um to the keep-out. The butterfly channel under
it is 237 um deep, at least ``H/4 - 77 um``, so the second band (``u_surface``
and ``u_spectrum``) ends 67.5 um below the keep-out. That band is set in 120 um
from the west edge and 103.7 um from the east, and its two memories stand
46.9 um apart. The three passages carry the clock trunk and every net
between the butterfly channel and the south, and they are kept free of cells
by placement blockages. ``u_surface`` is placed west of ``u_spectrum``, so that
the surface's candidate logic and the ring's reads share the west passage.
``u_spectrum``, 18 um shorter, stands on the band's bottom line, so its pin
channel under the keep-out is 85.9 um deep.

Cell rows stop at the full halo on every macro edge but the pin edge, and the
gap between the band's memories holds none. Over rows the router keeps only
35% of Metal2, and the rails' via stacks under each TopMetal1 strap block
Metal2 and Metal4, which took most of the gap's tracks at its mouth.

Pins lie on the west edge (clocks, reset and front end, centred on the
capture logic) and on the south edge (processor streams, fabric clock and
scan). Signals route on Metal2 to Metal5, because Metal1 carries the rails.

Power grid
~~~~~~~~~~

Metal1 followpins carry the rows. TopMetal1 straps run north to south and are
the block's supply pins. Metal5 straps run east to west in pairs over
same-net rails every eight rows, joined to the TopMetal1 straps, and a Metal5
grid at a 10 um pitch over each SRAM crosses its Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``). TopMetal2 is left to the chip. The
static drop must stay within 3% on VDD and on VSS. The block is flat, so the
whole limit belongs to this level.

Clock tree
~~~~~~~~~~

``clk_core`` is one tree from the west pin, SRAM clock pins included, built
for skew alone with a bound of 0.3 ns and at most eight sinks a buffer (the
library's fanout limit). The limits are 2.7 ns of insertion and 0.6 ns of
skew at the slow corner. ``clk_fabric`` has its own small tree from the south
pin. ``scan_en`` and ``test_mode`` get buffer trees. After the tree the SDC is
read again, so the port budgets count from the built tree's mean arrival,
and setup and hold are repaired at the slow and fast corners with 0.1 ns of
hold margin at the SRAM inputs.

Fill
~~~~

The GDS carries the block's own fill, so that the kit's density rules hold
within the block: at least 35% of Activ and of each of Metal1 to Metal5 over
the die, at least 25% of each metal in every 800 um window, and at least 25%
of TopMetal1. Fill is drawn after the merge on the kit's filler datatypes, in
200 um tiles, with the kit's spacing to every drawn shape. Activ fill stays
out of the standard cells and the SRAMs, metal fill out of the SRAMs, and
Activ and Metal1 to Metal4 fill out of the north-east keep-out. TopMetal2 is left to the
chip, and its density rule is the chip's.

Fill stays in the GDS alone and is not carried in the routed database.
Sign-off's extraction ignores fill held in a database or given as DEF
``FILLS``, and the flow's extraction counts it only in part, so carrying it
would not bring it into the signed-off timing. Its cost is measured instead
(``make fill-timing``). The final database is extracted with the fill's boxes
as the wires of a grounded net, which bounds the effect of floating fill from
above. In the run of ``892220f`` the worst setup slack at the slow corner fell
by 0.084 ns in the flow's extraction (0.568 to 0.484 ns) and by 0.074 ns in
sign-off's (0.640 to 0.566 ns). The worst hold slack at the fast corner rose
by 0.013 and 0.014 ns. No endpoint within 1 ns of failing lost more than 0.254
ns of setup slack, and no endpoint more than 0.011 ns of hold slack. Setup and
hold are signed off without the fill. On the signed-off layout (clean
checkout of ``511324a``) the flow's extraction gave a worst setup slack of
0.411 ns without the fill and 0.323 ns with it grounded (a loss of 0.089 ns,
against sign-off's +0.497 ns), and the worst hold slack moved from 0.098 to
0.097 ns. A layout meets setup with its fill only while sign-off's setup
slack at the slow corner exceeds the measured loss. The measurement is repeated on every new layout. The run record Fill and
timing gives the method and its limits.

Derivative riser_prx32
----------------------

``riser_prx32`` is the RTL of ``riser_prx`` built at ``LANES = 2`` under its
own top name, which the top module takes when the define ``RISER_PRX32`` is
set. The second correlator lane brings its own state memory, so the block has
32 channels and seven SRAMs. Ports, clocks, modes, pin sides, the keep-out
rule, the register map, the packet and record formats and the timing targets
are those of ``riser_prx``. Without the define the same RTL builds
``riser_prx`` as released.

Channels and ports
~~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 31) is slot ``c % 16`` of lane ``c / 16``, so bit 4 of the
channel number selects the lane. No port changes. The channel number is
carried in these fields of the interface specification (Riser-PRX interface,
Command packets and Result records):

.. list-table::
   :header-rows: 1

   * - field
     - ``riser_prx``
     - ``riser_prx32``
   * - address, header bits 23:16 of CHANNEL_START, CHANNEL_STOP and
       CHANNEL_READ
     - 0 to 15
     - 0 to 31
   * - channel, header bits 21:16 of the symbol, stamp, hand-off and channel
       read-back records
     - 0 to 15
     - 0 to 31

No register holds a channel number. ID reads 0x52505801 at both levels, and
STATUS bits 3:2 give ``LANES - 1`` (0 at ``riser_prx``, 1 at ``riser_prx32``),
which software reads to tell the levels apart. The field is a constant of the
build, so it reads the same right after reset and with no samples arriving. A
CHANNEL_READ of channel 16 is no probe for it, because at ``riser_prx32`` the
answer waits for the lane's visit in batch ``n / 16 + 1``, which writes the
words that batch ``n / 16 + 2`` fetches, and the decoder holds the command
stream until then, which never ends while ``fe_sample_valid`` is idle.

Hand-off across the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The peak list's busy table has 32 entries (busy flag, origin bin and origin
code phase, 15 flops each). The attempt of each step (see Hand-off) scans
channels 0 to 31 in order, one a cycle, compares the entry's cell with the
origin of every busy channel of both lanes, and takes the lowest free
channel. Lane 0 therefore fills first, and lane 1 gets a hand-off only while
all 16 channels of lane 0 are busy. At most one channel is started a step.

Each lane has its own hand-off entry and host entry, four entries in all. The
peak list offers the hand-off to the lane of the chosen channel and holds it
until that lane's hand-off entry is free. It never turns to the other lane. In
operation the entry is always free when offered: a hand-off made at the end
of the step on block ``m`` is applied at the visit in batch ``16 (m + 1) +
4``, and the next attempt comes at the end of the step on block ``m + 1``,
about 14 batches later. An entry still pending would be written after its
visit and applied 16 batches late, which the reference model reports as a
schedule fault.

The entry must also be written before the lane visits batch ``16 (m + 1) +
4``, which is complete 80 samples (5,469 cycles) after block ``m``. The step
ends about 2,920 cycles after its block is complete and the attempt adds at
most 338 (see Hand-off), so the entry is written at least 2,200 cycles before
its visit.

A host CHANNEL_START or CHANNEL_STOP waits only for the host entry of its own
lane. Its batch is taken from the sample count ``n`` in the cycle before the
entry is written, after any wait, and the entry is applied at the visit in
batch ``n / 16 + 2``, two to three batches later. A command that waited is
therefore never 16 batches late. The decoder takes packets in order, so while
one command waits the command stream is held, and commands for the other lane
wait behind it.

The busy table changes in the cycle in which the host entry is written, not
at decoding, so a fabric reset that returns the decoder to a header while a
command waits leaves the table as it was. A host start or stop written 32 to
47 samples into a block is due at the same visit as the hand-off of the step
that ends then, and the attempt reads each busy flag only once in its scan. It
can then hand off a channel that the host is stopping, or one that the host
has just started. The host therefore sends no command but CHANNEL_READ while
a search step runs (Riser-PRX interface, Shared resources).

Lane and loop-filter load
~~~~~~~~~~~~~~~~~~~~~~~~~

Port A of the ring grants the lanes in alternate cycles, lane 0 in even and
lane 1 in odd cycles counted from the core reset, whenever no capture write
takes the cycle. A lane never requests in the cycle after its own grant, so at
both levels it reads a word every second cycle, and its eight grants of a
visit fall in cycles 0, 2, ..., 14. The boundary sequence frees the ring at
its sixth step, 20 cycles after the visit's first grant, so a visit takes 20
cycles and 16 visits take 320. A capture write that takes a lane's cycle
delays that lane by two cycles. At the nominal 136.7 cycles between writes at
most three fall in the 320 cycles, so each lane finishes a batch within 326 of
its 1,093.75 cycles, and port A carries 8 reads every 20 cycles during that
time.

Lane ``l`` counts its batches from the sample count less ``8 l``, and takes no
batch before sample ``8 l``. Lane 0 therefore starts its pass over batch ``b``
once the batch is complete (sample count ``16 b + 16``), exactly as the one
lane of ``riser_prx``, and lane 1 starts half a batch later, at sample count
``16 b + 24``, 547 cycles after lane 0. Lane 0 ends within 326 cycles and lane
1 within 547 + 326 = 873 of the 1,093.75 cycles, so the two passes never
overlap and never share a 20-cycle interval. Batch ``b`` stays in the ring
until sample ``16 b + 512`` is written, so lane 1's later pass has 487 samples
to spare. Every rule that ties a visit to a batch (the command entries and
their batch tags, read-backs, the mailbox, the loop filter's history) is kept
in batches, not cycles, and holds at lane 1 as at lane 0. Lane 1 applies a
command entry, takes a read-back and sends its dumps 8 samples after lane 0
would, so its host entry is free again 8 samples later, and a channel read of
lane 1 returns 8 samples later. The entry of a hand-off made at the end of the
step on block ``m`` is written long before lane 1 visits batch ``16 (m + 1) +
4``, at sample count ``256 (m + 1) + 88``.

A lane dumps at the ninth step of the boundary after a visit. The loop filter
has no queue. It takes a dump in four cycles (errors, phase and code update,
frequency sum, and frequency update, in whose cycle the next dump is
selected), and each lane holds one dump in its dump register until its update
returns. Because the passes do not overlap, the filter sees the dumps of one
lane at a time, at most one every 20 cycles, and never holds one lane behind
the other. The select between two dumps in one cycle (lane 0 first) stays in
the RTL but is not reached in operation.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core cycles a sample
     - 68.36
     - 140 MHz / 2.048 Msample/s = 4,375 / 64
   * - batch
     - 1,093.75 cycles (7.8125 us)
     - 16 samples
   * - lane visit
     - 20 cycles
     - eight grants two cycles apart, ring free at the sixth boundary step
   * - lane batch
     - 320 to 326 cycles
     - 16 visits, plus two cycles for each capture write in the lane's cycle
   * - loop-filter update
     - 4 cycles
     - errors, phase and code, frequency sum, frequency and select
   * - lane 1 pass start after lane 0's
     - 547 cycles
     - 8 samples of 68.36 cycles
   * - dump to update
     - 4 cycles
     - the passes do not overlap, so no dump waits for the other lane's
   * - dump to update written in word 2
     - 6 cycles at most
     - 4 cycles, then the lane's next free memory cycle, against 20 cycles to
       the lane's next dump
   * - filter busy, all 32 channels dumping in one batch
     - 128 cycles (11.7% of the batch)
     - one dump every 20 cycles in each lane's pass, 4 of the 20 cycles busy
   * - filter busy, 32 channels at TRACK length ``L``
     - ``128 / L`` cycles a batch, 32 at most (2.9%)
     - ``L`` is at least 4 batches

Result path load
~~~~~~~~~~~~~~~~

A tracking channel dumps every ``L`` batches (``L`` from 4 to 64), at most
32,000 times a second. Each locked dump gives a symbol record, and a locked
dump after an unlocked one also gives a stamp record, so stamps come at most
on every second dump. The figures are for ``L = 4``.

.. list-table::
   :header-rows: 1

   * - record
     - words
     - one channel
     - 32 channels
   * - symbol, every locked dump
     - 2
     - 32,000/s, 64,000 words/s
     - 1,024,000/s, 2.048 Mword/s
   * - stamp, at most every second dump
     - 3
     - 16,000/s, 48,000 words/s
     - 512,000/s, 1.536 Mword/s
   * - worst mix, lock gained on every second dump
     - 2.5 a dump
     - 80,000 words/s
     - 2.560 Mword/s

Hand-off records (2 words) and sweep-done events (1 word) come at most once a
step, 8,000 times a second, and add 24,000 words/s. The worst sustained load
is 2.58 Mword/s, 5.2% of the result stream's 50 Mword/s (one word each
``clk_fabric`` cycle while ``res_ready`` is 1).

The result FIFO holds 16 words, and ``result_mux`` holds five records (stamp,
symbol, a second symbol, hand-off and sweep-done) and takes a record only when
the FIFO has room for all of it. Channels started by hand-off start at batch
``16 (m + 1) + 4``, so with ``L`` a divisor of 16 they all dump in the same
batches. In such a batch each lane delivers one dump every 20 core cycles
(142.8 ns) for 320 cycles, lane 0 first and lane 1 547 cycles later, while the
stream drains 7.1 words in 142.8 ns:

- Symbols only: 2 words every 20 cycles.
- A stamp and a symbol on every dump, when all 32 channels gain lock in one
  batch: 5 words every 20 cycles, as at ``riser_prx``. The FIFO drains faster
  than it fills, so no record is dropped while ``res_ready`` is 1 and the
  decoder writes no record during the pass (Clock ratios), and lane
  0's words have left the FIFO before lane 1's pass begins. The testbench's
  ``lock_burst`` run checks this case (32 stamps and 32 symbols in one batch,
  drop count 0).
- A lane's pass lasts 320 cycles (114 ``clk_fabric`` cycles) and offers 80
  words in that case, 32 with symbols only. The 16-word FIFO takes up the
  rest, so the host must hold ``res_ready`` high in about 56% of the fabric
  cycles of a pass ((80 - 16) / 114), or 14% with symbols only, to lose no
  record. Below that, records are dropped and counted.

Before the lanes were offset, both lanes dumped in the same 20-cycle
intervals and such a batch offered 10 words every 20 cycles, so about one
stamp record a pair of dumps was dropped. The ``lock_burst`` run fails on
that RTL.

While the fabric side is in reset every record is dropped and counted (in
``riser_prx32_eco1`` stamps are owed instead, see Functional ECO
riser_prx32_eco1). A
channel gives at most one record a dump on average, because a dump that gains
lock (a stamp and a symbol) follows one that gives none. With 32 channels at
``L = 4`` that is 1,024,000 records a second, and hand-off and sweep-done
records add 16,000, so the 16-bit count saturates after 63 ms (528,000
records a second and 124 ms at ``riser_prx``).

Outline
~~~~~~~

The outline follows the rule of Floorplan, as for ``riser_prx``, applied by
the floorplan stage to the derivative's first netlist (commit ``d7bc74f``)
with every flop counted as its scan twin. Its cell count differs from the
36,161 cells of Parameters and sizes, which come from the trial synthesis of
commit ``9276d42``, before later RTL changes. The height is the least
on a 0.1 um step at which utilization is at most 53%, and the core is set on
the site grid (0.48 um) and the row grid (3.78 um) 4 um inside the die. The
outline is fixed at that size, with the die height frozen at 1,357.30 um
(``FROZEN_DIE_HEIGHT`` in the derivative's flow settings), and the die's width
and height are goals of its sign-off configuration. The figures below come
from that stage alone.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - logic cells after synthesis
     - 36,084
   * - standard cells, flops counted as their scan twins
     - 709,334.2 um2
   * - seven SRAMs
     - 579,225.3 um2
   * - core area less keep-out needed at 53%
     - 2,431,244 um2
   * - die (1.4 : 1)
     - 1,900.22 x 1,357.30 um (2.579 mm2, 17% more than ``riser_prx``)
   * - core
     - 4.32, 7.56 to 1,896.00, 1,353.24 um (1,891.68 x 1,345.68 um)
   * - keep-out, north-east
     - 339.325 um square, from x = 1,560.895 um and y = 1,017.975 um
   * - core area less keep-out
     - 2,433,247 um2
   * - utilization
     - 52.96%

Floorplan of the seven SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros are placed by the rules of Floorplan. Positions are those of the
floorplan stage of commit ``6e007c6``.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - box (um)
     - pins face
   * - ``u_acq.u_bank_a.u_macro``
     - R0
     - 4.32, 1,213.38 to 707.15, 1,350.35
     - south, the butterfly channel
   * - ``u_acq.u_bank_b.u_macro``
     - R0
     - 727.20, 1,213.38 to 1,430.03, 1,350.35
     - south, the butterfly channel
   * - ``u_acq.u_surface.u_macro``
     - MX
     - 120.00, 812.70 to 822.83, 949.67
     - north, the butterfly channel
   * - ``u_acq.u_spectrum.u_macro``
     - MX
     - 1,011.84, 812.70 to 1,796.32, 931.48
     - north, the butterfly channel
   * - ``u_capture.u_ring.u_macro``
     - R0
     - 120.00, 608.58 to 822.83, 745.55
     - south, the capture logic
   * - ``u_lane[0].u_corr.u_state.u_macro``
     - R0
     - 1,011.84, 725.76 to 1,796.32, 790.12
     - south, the lane channel
   * - ``u_lane[1].u_corr.u_state.u_macro``
     - MX
     - 1,011.84, 7.56 to 1,796.32, 71.92
     - north, the lane channel

Here ``W - H/4 = 1,560.9 um``, above the 1,436 um that the bank pair needs, so
the pair stands in the north band, 130.9 um clear of the keep-out. The
butterfly channel under it is 263.71 um deep (at least ``H/4 - 77 um`` =
262.3 um), so the second band ends 68.3 um below the keep-out. The band starts
120.0 um from the west edge, its memories stand 189.0 um apart, and
``u_spectrum`` ends 103.9 um from the east edge (99.7 um inside the core). The
pin channel of ``u_spectrum`` under the keep-out is 86.5 um deep. ``u_ring``
stands at mid-height, in line with ``u_surface`` and 67.15 um under it, with
its pins facing the capture logic and the west pins.

A lane memory blocks Metal1 to Metal4, so no upright route crosses it. An
upper lane memory that stands across the south-east, clear of both the core's
south edge and the band, is a second wall, and every north-south net of the
east half must pass its west end. With both memories against the east edge
and the upper one 117 um or 250 um above the lower one, global routing ended
2,510 and 4,042 tracks over after repair (run record Lane memories of
riser_prx32). Both lane memories are therefore placed under ``u_spectrum``,
whose width they share, at its x (1,011.84 to 1,796.32 um). ``u_lane[1]``
lies on the core's south edge with its pins facing north. ``u_lane[0]``
stands one halo under the band with its pins facing south, and its bottom is
rounded down to the row grid:

``y = 7.56 + 3.78 * floor((812.70 - 20 - 64.36 - 7.56) / 3.78) = 725.76 um``

Its top (790.12 um) lies 22.58 um under ``u_spectrum``, so the upper memory
and ``u_spectrum`` make one wall with the band, which was already there. The
lane channel between the two pin edges is 725.76 - 71.92 = 653.84 um deep,
far more than the 60 um that each pin edge needs. Inside the 4 um pin halos it is 784.48 x 645.84 um (about 507,000 um2). The
derivative has about 136,000 um2 more cells than ``riser_prx`` (709,334
against 573,523 um2), nearly all of it the second lane. In the detailed
placement of ``6e007c6`` the standard cells inside that box cover
278,863 um2, a cell density of 55.0%. Over the whole block the placed cells
(750,225 um2) cover 40.5% of the core less the keep-out and the SRAMs
(1,854,022 um2), so the lane channel is about 1.36 times as dense as the
block's average. The 53% of the outline is a utilization that counts the
SRAMs as full and does not compare with either figure.

The channel is open at both ends. At the west it joins the rest of the block
through the corridor between ``u_ring`` (east edge 822.83 um) and the lane
memories (west edge 1,011.84 um), 189.0 um wide and on the same x span as the
band's gap above it, which takes the north-south nets. At the east a strip of
99.7 um between the memories and the core edge continues the band's east
passage down to the south edge.

The logic fills the L of space that the keep-out leaves. The butterfly channel
holds the engine's logic, and the passages west of, between and east of the
second band carry its nets to the south. The capture logic lies between the
pins of ``u_ring`` and the west pins, the peak list south of it, and the host
interface and its FIFOs at the south pins. In the placement of ``6e007c6``
lane 0 fills the upper half of the lane channel and lane 1 the lower half.
The loop filter, the timestamp and ``result_mux`` lie at the channel's west
mouth and the configuration registers at the foot of the corridor.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - count
     - layer
     - region (um)
     - placed in ``6e007c6`` (um)
   * - west
     - clk_core, rst_core_n, fe_sample_valid, fe_sample_data, fe_agc_gain
     - 25
     - Metal3
     - y = 458.58 to 708.58, from 150 um below to 100 um above the pin edge
       of ``u_ring``
     - y = 459.06 to 599.34
   * - south
     - clk_fabric, rst_fabric_n, cmd_*, res_*, scan_en, test_mode, scan_in,
       scan_out
     - 88
     - Metal2
     - x = 24.32 to 971.84, from 20 um inside the core to 40 um short of
       the lane memories
     - x = 432.48 to 787.68
   * - north, east
     - none
     - 0
     -
     -
     -

The 113 pins are those of ``riser_prx``. The south region ends 40 um short of
the lane memories, so its last 149 um lie under the corridor (from x = 822.83
um), and pins may stand at the corridor's foot. Every south pin of ``6e007c6``
was placed west of the corridor, but the region does not require it.

Risks
~~~~~

The peak-list update, the butterfly and the bank round trips are the same
logic as in ``riser_prx``. The derivative adds the risks below. Slacks are
setup slacks at the slow corner on the routed layout of ``6e007c6``, in the
flow's extraction, and none of these paths is among that layout's worst
(+0.603 ns, inside the butterfly multiplier).

- Ring port A. A lane's request comes from its step and batch registers, is
  arbitrated in ``capture`` against the capture write and the other lane's
  turn, and the grant returns to the lane's reader registers and their clock
  gate in the same cycle. The capture logic lies by ``u_ring`` and the lanes
  in the lane channel, several hundred micrometres apart, so this path
  crosses that distance twice in one period. The worst request, from lane
  1's step register to the ring's address clock gate, kept 1.795 ns.
- Lane memory reads. A read takes 5.32 ns of the 7.142 ns period, so the
  register at the pins must stand next to them. With the 117 um channel the
  register of ``u_lane[0]`` bit 47 was placed far from the pins behind a
  buffer driving 0.42 pF, and the path failed by 0.678 ns at global route.
  In ``6e007c6`` the reads kept 0.990 ns (lane 1) and 1.158 ns (lane 0).
- Hand-off. ``handoff_valid`` and the chosen channel go from the peak list
  south of ``u_ring`` to both lanes' hand-off entries, clock-gate enables
  included, and the chosen lane's ready returns to the peak list's state
  register. The offer kept 4.046 ns and the return 3.362 ns.
- Loop filter. The dump registers of both lanes feed the filter's lane
  select, then the code error (a 25-bit difference), the lock compare of
  ``|PI|`` and the read of the 32-entry history, into the filter's registers.
  The update values (a variable shift and saturation) return to both lanes'
  dump registers and clock-gate enables. The worst path into the filter
  starts at the configuration registers (0.874 ns), the lanes' dumps kept
  1.122 ns and the updates 1.337 ns.
- Result path. Symbol and stamp fields pass from the lane's dump registers
  through the loop filter's lane select into the holding registers of
  ``result_mux``, whose clock-gate enables come from the admission chain.
  Channel read-backs (two 32-bit words from each lane) pass the decoder's
  lane select. The worst lane-to-``result_mux`` path kept 2.726 ns.
- Hand-off scan. The busy-table select grows to 32 entries ahead of the
  served-window compare. It lies outside the one-cycle update loop, and the
  worst peak-list path of ``riser_prx``, the hand-off frequency sum, kept
  0.796 ns (run record Crossing bounds and worst paths).
- Routing by the corridor. The first global-route pass of ``6e007c6`` ends
  11,966 tracks over, and the router's repair passes bring it down to 14
  tracks over on 13 gcell edges (13 on 11 after timing repair). They lie at
  the south-east corner of ``u_ring`` and at the foot of the corridor (x = 778
  to 1,008 um, y = 590 to 612 um), where the ring's pin nets, the configuration registers' nets and
  the corridor's north-south nets meet. Overflow after repair and the
  router's violations are the figures to watch on every new layout.
- Clock insertion. The lane memories are the sinks farthest from the west
  clock pin. The limit is 2.7 ns. In ``6e007c6`` the flow's report gives a
  ``clk_core`` insertion of 1.67 to 2.05 ns at the slow corner, the latest
  at a configuration register, and the lane memories' clock pins are reached
  at 1.915 ns (lane 0) and 1.956 ns (lane 1). At ``riser_prx`` it was 1.876
  ns (run record Crossing bounds and worst paths), on a die 142 um narrower
  and 102 um shorter.

Functional ECO riser_prx32_eco1
-------------------------------

``riser_prx32`` offers a lock stamp once, at the dump that gains lock. When
``result_mux`` cannot take the record (the result FIFO lacks room because the
host holds ``res_ready`` low, the stamp slot is still held, or the fabric side
is in reset), the stamp is counted as dropped and the host never learns when
that channel gained lock. The ECO ``riser_prx32_eco1`` keeps such a stamp owed
and sends it late, at one of the channel's next dumps. It is made on the
released routed database of ``riser_prx32``. The top cell, its ports, pins,
outline, memories and clocks are unchanged, and the released level still
builds from the frozen RTL. STATUS bit 4 reads 1 in the ECO, so that host
software can tell it from ``riser_prx32``.

Owed marks
~~~~~~~~~~

The loop filter keeps for each of the 32 channels an owed flag and a 2-bit
count of late turns, beside the five history flops of the channel. The lane
memories have no room for them, because the 16 status bits of a slot's word 0
are all used (batch count, first flag and dump count), and the mark must be
written at the dump, which only the loop filter sees. The marks are therefore
96 flops on the core reset, three behind each of 32 new clock gates, whose
enables are the channel's dump update, a host stop of the channel and a
change of the integration length. The stamp slot of ``result_mux`` gains a
late flag and an 8-bit lateness, and the loop filter registers the offered
stamp's lateness, the registered length change and two counts of lost
stamps (129 new flops in all). No memory or port is added.

At each dump of a channel the loop filter decides, in its phase step:

- ``gain``: the dump is locked and the one before was not (or it is the first
  dump), as before.
- ``turn``: the channel's owed flag is set, the dump is not its first since a
  start, and no host stop of the channel or change of the integration length
  ends the stamp in this cycle.
- An on-time stamp is offered when ``gain`` holds. A late stamp is offered
  when ``turn`` holds without ``gain`` and the dump is locked. A late turn at
  an unlocked dump offers nothing, so every late stamp is followed by its
  dump's symbol record.
- A late stamp's lateness ``K`` is ``(t + 1) * TRACK.length`` batches, where
  ``t`` is the channel's count of late turns already taken (0, 1 or 2).

``result_mux`` takes an on-time stamp when its slot is free and the FIFO has
room for its three words, as before, and a late stamp only when the FIFO has
room for five words, so that the late stamp never displaces the symbol record
that follows it. In the frequency step the record is taken or refused, and the
channel's mark is updated:

.. list-table::
   :header-rows: 1

   * - dump
     - record
     - owed flag and count after the dump
     - stamps counted lost
   * - first dump, no ``gain``
     - none
     - cleared
     - 1 if the flag was set
   * - ``gain``
     - on time, taken
     - cleared
     - 1 if the flag was set
   * - ``gain``
     - on time, refused
     - set, count 0
     - 1 if the flag was set
   * - ``turn``, count 0 or 1
     - late and taken
     - cleared
     - 
   * - ``turn``, count 0 or 1
     - late and refused, or none at an unlocked dump
     - set, count + 1
     - 
   * - ``turn``, count 2
     - late and taken
     - cleared
     - 
   * - ``turn``, count 2
     - late and refused, or none at an unlocked dump
     - cleared
     - 1
   * - any other
     - as ``riser_prx32``
     - unchanged
     - 

A stamp therefore has its own dump and at most three late turns, at the
channel's next three dumps, which come ``TRACK.length`` batches apart (4 to
64). Held back for longer than three integration lengths (12 to 192 batches,
192 to 3,072 samples), it is lost and counted.

Late stamp record
~~~~~~~~~~~~~~~~~

A late stamp is a stamp record (type 0x2, three words) with header bit 23 set
and its lateness ``K`` in bits 31:24 of the third word. Its sample count and
carrier frequency are those of the locked dump at which it is sent. The host
recovers the original stamp's sample count exactly as ``count - 16 K``,
because the channel dumps every ``TRACK.length`` batches from its start, and
a change of the length ends every owed stamp. The carrier frequency at the
moment of lock is not recovered. An on-time stamp has bit 23 and bits 31:24
clear, so its three words are those of ``riser_prx32``.

Records of one channel still leave in the order of its dumps. A late stamp
belongs to the dump that sends it and comes ahead of that dump's symbol
record. The symbol record of the dump that gained lock is not kept, and is
dropped and counted as before when it does not fit. Stamps of one channel
still leave at most on every second dump, because a late stamp leaves at a
locked dump and the next ``gain`` needs an unlocked dump before it.

Starts, stops, resets and length changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event while a stamp is owed
     - outcome
   * - new lock (``gain`` again after the channel lost lock)
     - the new stamp is offered on time, and the owed one is lost and counted
   * - host CHANNEL_STOP
     - the flag is cleared in the cycle in which the command's lane entry is
       written, and the stamp is counted as lost. A lock gained between that
       cycle and the stop's visit is stamped and, if refused, owed again. It
       is then counted at the channel's next start or at the next change of
       the integration length, and never if neither comes before a core reset
   * - CHANNEL_START, from the host or by hand-off
     - the channel's first dump after the start clears the flag and counts the
       stamp as lost. Dumps before the start's visit still give it its late
       turns
   * - REG_WRITE to TRACK that changes the length (as taken, below 3 read as 3)
     - every flag is cleared in the cycle after the write, when the new
       length takes effect, and every owed stamp is counted as lost, because
       its lateness could no longer be given. A write that keeps the length
       (a new lock threshold) changes nothing
   * - core reset
     - every flag is cleared. Owed stamps are lost and not counted, since
       the reset event carries a drop count of 0
   * - fabric reset
     - flags are kept. While the fabric side is in reset every offer is
       refused, so on-time stamps become owed and late ones use up a turn.
       After the reset the owed stamps are sent at the channels' next locked
       dumps. A stamp already taken into the stamp slot when the core sees the
       reset is lost and counted, as before, and one already in the result
       FIFO is lost with it and not counted

A stop entry written, or a length change taking effect, in the phase step of
a dump of the same channel takes the turn away before it is offered. One in
the frequency step acts after the dump's own update, so a stamp that is
refused there and kept owed is then ended and counted once. A late stamp's
lateness is taken in the phase step, with the length in force before any
change that takes effect in the frequency step.

Drop count
~~~~~~~~~~

The drop count counts records that are lost. Stamps are counted by the loop
filter when they are lost as above, a cycle later than the other records (the
dumping channel's losses and those of the other channels in two registers),
never when one is refused and kept owed. Symbol, hand-off and sweep-done
records are counted as before. One cycle can add up to 33 lost stamps (a
length change with every channel owing one, and a dump's own loss) besides the
other records, and the count saturates at 65,535 as before.

Load
~~~~

A late stamp is offered only at a locked dump, whose symbol it precedes, and
only when the FIFO has room for both, and a dump still gives at most five
words. That keeps the symbol's room only while no other record arrives in the
stamp's cycle. A hand-off record or sweep-done event in that cycle is taken
from the same room, and the symbol can then be dropped where ``riser_prx32``
delivers it (run record ECO riser_prx32_eco1 bench at 160 MHz), a fault that
``riser_prx32_eco2`` removes (Functional ECOs riser_prx_eco1 and
riser_prx32_eco2, Late stamp's symbol room). A host that holds
``res_ready`` low for a while and then drains the FIFO receives the owed
stamps of a burst spread over the next dumps, as room allows.

ECO method
~~~~~~~~~~

The frozen RTL and flow scripts of ``riser_prx32`` are not edited. The RTL,
model and testbench changes are one patch, applied to a copy of the sources
under the ECO's build folder, which is synthesized with the settings of
``riser_prx32``. A scripted stage reads ``riser_prx32``'s released routed
database and brings in the changed logic of the new netlist, matching
registers by name. New cells are placed in the gaps with every unchanged
cell fixed, new flops become scan flops and join the ``clk_core`` chains,
their clock pins join the nearest leaf net of their clock (the 32 new clock
gates take the core clock, and the stamp slot's new flops the slot's gated
clock), with a new leaf buffer where a leaf would exceed the library's fanout
of eight, and the changed nets are routed incrementally before timing repair,
fill and the GDS. The sign-off configuration holds ports, pins, pin order,
outline and placement against the released database and bounds the cells
added and moved. The floorplan's utilization of 53% is the figure held at the
freeze; the ECO's cells add to it, and its layout reports the measured figure.

Functional ECOs riser_prx_eco1 and riser_prx32_eco2
---------------------------------------------------

Five faults of the released function are removed by functional ECO on the
released layouts, ahead of the faster grade, whose testbench is to check the
corrected function. At every released level the command port accepts words
while the core is in reset (Resets), against the requirement that no port
accepts a transfer while the logic behind it is in reset. At every released
level the code loop loses a clean emitter at the reset LOOP and TRACK values,
the carrier loop settles off the emitter's phase with its frequency word off
the emitter's carrier (Loop filter), and a fabric reset that falls after the fabric side has
acknowledged a core reset, but before the port has reopened, hides the core
reset from the reset event. At ``riser_prx32_eco1`` a late stamp can cost a
record of its cycle, or its dump's symbol, that ``riser_prx32`` delivers
(Functional ECO riser_prx32_eco1, Load).

.. list-table::
   :header-rows: 1

   * - level
     - base layout
     - changes
     - top cell, outline and pins
   * - ``riser_prx_eco1``
     - ``riser_prx``'s released routed database
     - core reset at the command port, loop arithmetic, frequency
       discriminator, core reset seen through a fabric reset
     - ``riser_prx``'s
   * - ``riser_prx32_eco2``
     - ``riser_prx32_eco1``'s released routed database, with
       ``riser_prx32_eco1``'s patch applied ahead of its own
     - core reset at the command port, late stamp's symbol room, loop
       arithmetic, frequency discriminator, core reset seen through a
       fabric reset
     - ``riser_prx32``'s

Everything else is as at the base level, and what this specification says
of ``riser_prx`` and ``riser_prx32_eco1`` holds for ``riser_prx_eco1`` and
``riser_prx32_eco2`` except where this section differs. ID and STATUS read as
at the base level, so no register tells a fixed level from its base. LOOP
reads its own reset value (Loop arithmetic).

Core reset at the command port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At both fixed levels ``rst_core_n`` also resets the fabric side of the
command path. A third ``reset_sync``, ``u_reset_core_fabric`` on
``clk_fabric``, takes the ``rst_core_n`` pin. Its output is asserted as the
pin falls and released at the second ``clk_fabric`` edge after the pin rises,
and test mode bypasses it like the other two. The command path's reset is
the fabric reset or this one. It clears ``push_q``, the ``cmd_ready``
register and the write side of the command FIFO. The read side is on the
core reset, so a core reset moves both pointers of the command FIFO to 0 as
it asserts, and both restart together. The fabric reset and the result path
are those of the released levels, and the reset handshake differs only in
the fabric side's acknowledge of a core reset (below).

The ``cmd_ready`` port is its register gated by the ``rst_core_n`` pin. The
register falls through the clear of the synchronizer and of its own flop,
which timing does not trace to the port. The gate gives the fall a
combinational path, and the func mode bounds it with a maximum delay of
16.0 ns from ``rst_core_n`` to ``cmd_ready``. The port's output budget of
10 ns is the host's part of that bound, which leaves the block 6.0 ns. The
timer takes the fall of ``rst_core_n`` at the mean ``clk_core`` arrival at
the registers (about 2 ns), as it does every input (Clocks and timing), so
about 4 ns of the 6.0 ns is the block's own delay. The bound is set by
``riser_prx32``'s layout, whose reset net reaches the south edge through
1.8 ns of buffers. The register stays cleared after the pin rises, so the
port stays low until the handshake raises it. The fabric side's own accept
uses the register.

A ``clk_fabric`` edge less than 16 ns after ``rst_core_n`` falls can still
take a word. This is the race that every asynchronously asserted reset has
at its outputs. The word is lost with the command FIFO and is not counted,
and at most one edge falls in the race, because 16 ns is less than the
20 ns fabric period. After any core reset at least 2 ns long, no word is
taken at a later edge until ``cmd_ready`` rises with the reset event. The
reset event's lost-word field (detail bits 3:2) therefore reads 0 at the
fixed levels. It keeps its place in the word, and at the released levels it
still counts the words taken in the window (0 to 3).

At the fixed levels ``rst_core_n`` must stay low for at least 2 ns. The pin
drives ``u_reset_core``, ``u_reset_core_fabric`` and the port gate over
separate branches of the reset net, and a shorter pulse can be filtered on
one branch and not on another, so its outcome is not specified. In the worst
case it resets only the command path. The command FIFO's write side is then
reset alone, while its read side and ``cmd_avail`` stay on the core reset, so
the write pointer's jump to 0 makes the core read up to 15 earlier command
words again, or FIFO entries never written (power-up contents), and decode
them as commands with no error event. The pulse also clears the gating flop
below without a request from the core, so ``cmd_ready`` then stays low until
the next core reset.

The new reset and the core's reset request reach the fabric side over
different paths. After a short core reset the new reset can therefore be
released before the synchronized request is seen, and ``cmd_ready`` would
rise for one cycle without the reset event, take a header and lose it when
the request arrives. In a zero-delay simulation the release never comes
before the request, so only a bench that delays the request path can show
this. A flop on ``clk_fabric``, ``core_req_seen_q``, closes it. It is
cleared by the new reset alone, not by the fabric reset, and set at an edge
at which the synchronized request is 1, and the ``cmd_ready`` register is set
only while it is set.

The fabric side acknowledges the core's request only once
``core_req_seen_q`` is set (``core_reset_ack_q`` takes the synchronized
request and the flop together), so the core holds its request until the
flop has seen it. The flop is released at the second ``clk_fabric`` edge
after ``rst_core_n`` rises at ``u_reset_core_fabric`` and sets at the third,
because the request is still held then, whatever the pulse length, the ratio
of the clocks and the skew between the rise of ``rst_core_n`` at
``u_reset_core`` and at ``u_reset_core_fabric``. A fabric reset in between
clears the request's synchronizer, and the flop sets once the request, still
held, is seen again after the fabric reset. After a core reset the port
therefore reopens only through the handshake, once the request has been
seen and dropped, and no timing condition remains.

An acknowledge that follows the synchronized request alone, as at the
released levels, needed ``4 Tc > Tf``: the core then drops its request as
early as its fifth ``clk_core`` edge after ``rst_core_n`` rises, and the flop
samples only from the third ``clk_fabric`` edge. That condition left out the
skew between the two synchronizers' copies of ``rst_core_n``, and at 6.25 ns
a skew of 5.5 ns or more left ``cmd_ready`` low for good. A fabric reset
falling 15 to 55 ns after ``rst_core_n`` rises did the same at any ratio,
because the core had its acknowledge and dropped the request before the flop
sampled it (Design review, ECO2-R1 and ECO2-R2). With the acknowledge gated
by the flop, the ratio and the skew no longer matter, and ``4 Tc > Tf`` is no
design condition.

The gated acknowledge makes the reopening later. During a core reset the
flop is cleared, so the acknowledge comes at the fourth ``clk_fabric`` edge
after ``rst_core_n`` rises at the earliest. The core drops its request at the
third ``clk_core`` edge after that, and the fabric side sees the drop two
``clk_fabric`` edges later and raises the ports at the next. After a core
reset alone of at least 2 ns, ``cmd_ready`` and ``res_valid`` therefore rise
at the seventh ``clk_fabric`` edge after ``rst_core_n`` rises, or the eighth
when ``Tc`` exceeds ``Tf / 3``. The released levels raise them at the fourth
or fifth edge after a long core reset. The
interface specification gives every release edge of the fixed levels
(Resets, Core reset at riser_prx_eco1 and riser_prx32_eco2).

The result port keeps the released behaviour. ``res_valid`` falls at the
``clk_fabric`` edge at which the fabric side first sees the synchronized
request, the third or fourth after ``rst_core_n`` falls, and the result
FIFO's read side is cleared at that edge. A word offered before that edge
and taken is delivered whole. ``res_valid`` rises again with the reset event,
at the edge at which ``cmd_ready`` rises. The result port accepts no word
from the host, and the logic behind it, the FIFO's read side and the port
register, is on ``clk_fabric`` and not in reset, so the requirement does not
close it.

This reverses the choice of DR-9 (Design review), which took the core reset
to the fabric port registers only through a ``clk_fabric`` synchronizer, so
that the port outputs changed only at clock edges, and counted the words
accepted in the window. The window let the port accept up to three words
while the core was in reset, and after a short core reset the words offered
in the first cycles after it (CLK-2 and CLK-3). The requirement that no port
accepts a transfer while the logic behind it is in reset holds over that
choice. ``cmd_ready`` now falls as the core reset
asserts, as any asynchronously reset output does, and the bound on its path
limits the race in place of the clock edge.

Core reset seen through a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric-side flop ``core_seen_q`` holds that a core reset was seen until
the reset event that names it is taken. At the released levels it is cleared
by ``rst_fabric_n``. The core drops its reset request once it has the
acknowledge, at about the fourth ``clk_fabric`` edge after ``rst_core_n``
rises, so a fabric reset that falls after that and before the port reopens
clears the flop, and nothing sets it again. The port then reopens once with
the event ``0x70020000``, and no event names the core reset.

At the fixed levels ``core_seen_q`` is cleared by the command path's core
reset (``u_reset_core_fabric``'s output) and by the event being taken, and
set by the synchronized request, so a fabric reset does not clear it. The
event after a core reset followed by a fabric reset before the port reopens
is ``0x70030000``, wherever the fabric reset falls. Every other reset outcome
is that of Core reset at the command port.

Loop arithmetic
~~~~~~~~~~~~~~~

At the fixed levels every shift of the loop filter rounds to nearest, with
halves away from zero, so that noise adds no drift:

``rnd(x, k) = x`` for ``k = 0``, and ``(x + 2^(k-1) - [x < 0]) >>> k`` otherwise

``dphase = sat16(rnd(e_p, LOOP.k_phase))``

``dfreq = sat16(rnd(e_p, LOOP.k_freq) + rnd(e_f, LOOP.k_fll))``

``dcode = sat16(rnd(e_c, LOOP.k_code))``

The update adds ``rnd(dcode, s)`` to the code rate in place of
``dcode >>> 3``, sign-extended to 24 bits, where ``s = 7 + ceil(log2 L)`` and
``L`` is ``TRACK.length`` as the lane uses it at the visit that folds the
update, the visit in batch ``b + 1`` for a dump of batch ``b`` (Mailbox).
``s`` is 9 for a length of 4, 10 for 5 to 8, 11 for 9 to 16, 12 for 17 to 32
and 13 for 33 to 64. The lane computes the step at the first write of that
visit and holds it in an 8-bit register, ``fold_rate_q``, so the rounding
stays off the path into the memory's write data. At ``riser_prx32_eco2`` the
lane truncates the quotient for each of the five shifts and adds the rounding
bit after the length has picked one. The carrier phase, frequency and code phase take their
terms as at the released levels. LOOP resets to ``0x00008A97`` (``k_phase``
7, ``k_freq`` 9, ``k_fll`` 10, ``k_code`` 8), the setting for lengths 14 to
19, and the interface specification gives the setting for each length
(Registers, Loop settings).

The gains follow from the dump's ``N = 16 L`` samples. For an emitter of
amplitude ``A`` the prompt reaches about ``P = 127 A N`` at lock, the code
discriminator gives ``e_c = 2 P t`` for a code error of ``t`` samples below
half a sample, and the Costas discriminator ``e_p = P sin(phi)``. Per dump the
code phase moves by ``2 P t / 2^(k_code + 16)`` samples, 0.16 ``t`` at ``A``
= 40, length 16 and ``k_code`` 8, and the carrier phase by
``2 pi P phi / 2^(k_phase + 16)`` radians, 0.97 ``phi`` at ``k_phase`` 7
(1.2 at ``A`` = 50). The rate term acts at each of the next dump's ``N``
samples, so it moves the code ``N / 2^s`` times as far as the phase term, a
ratio between 1/16 and 1/8 at every length, and the frequency term moves the
carrier ``N 2^(k_phase - k_freq) / 256`` times as far as the phase term, 1/4
at the reset setting. ``P`` grows with ``N``, so the table raises
``k_phase`` and ``k_code`` by one for each doubling of the length and
``k_freq`` and ``k_fll``, whose terms also act over ``N`` samples, by two,
each rounded to the nearest whole shift. Both loops then keep their gains and
damping within a factor of about 1.4 at every length from 4 to 64.

The released arithmetic fails on three counts. The rate term ``dcode >>> 3``,
added at each of ``N`` samples, moves the code ``2 L`` times as far as the
phase term, 32 times at length 16, so the code loop is unstable at the reset
``k_code``. The released ``k_phase`` of 6 gives the carrier loop a gain near
2, the edge of stability, at an amplitude of 40, and beyond it at 50. Both
shifts round towards minus infinity, so with a weak signal noise alone makes
``dcode`` -1 about half the time and the code rate runs away negative.

Frequency discriminator
~~~~~~~~~~~~~~~~~~~~~~~

At the fixed levels the frequency discriminator takes an arm's sign from the
previous dump only where that arm is at least half the other's magnitude:

``sgn_i = |PI| >= (|PQ| >> 1) ? sign(PI) : 0``

``sgn_q = |PQ| >= (|PI| >> 1) ? sign(PQ) : 0``

with the magnitudes as 24-bit unsigned numbers (``|-2^23| = 2^23``), both 0
on a first dump, and ``e_f = sgn_i * PQ - sgn_q * PI`` as before. The loop
filter registers ``PI`` in its error step (``prompt_i_q``, 24 flops), beside
``error_p_q``, which holds ``PQ`` with ``PI``'s sign taken out. The phase step
takes ``e_f`` from these registers, and replaces ``e_p`` in ``error_p_q`` by
``rnd(e_p, k_freq)``, which the frequency step adds to ``rnd(e_f, k_fll)``
with one adder, the rounding bit as its carry in. No lane select lies on the
error paths of these steps. The two limits are held in ``keep_sign_i_q`` and
``keep_sign_q_q`` and written with the lock flag into the channel's history,
which keeps its five flops a channel. At ``riser_prx_eco1`` the phase step
compares the magnitudes from the registers and the frequency step writes the
history. At ``riser_prx32_eco2`` the error step compares them from the
selected lane's dump, and the phase step writes the history, as at the
released levels, which leaves the history's write enables as they were
(run record Functional ECO riser_prx32_eco2, How the timing was closed).

The released discriminator takes the plain signs, which place the previous
prompt on one of the four diagonals. At lock ``PQ`` is near 0 and its sign
follows the phase error's, so ``-sgn_q * PI`` adds a push of the whole ``PI``
against the phase error to the frequency term. The frequency word then
settles where that push balances ``rnd(e_p, k_freq)``, near ``PQ = PI / 3``:
a phase offset of 13 to 20 degrees, held by a steady ``dphase`` at every
dump, with the frequency word 1,100 to 2,600 (``2^-24`` cycles a sample)
off the emitter's at lengths 14 to 22 and 4,000 to 10,500 at lengths 4 to 11,
which each stamp record and read-back carries. The released levels keep this
fault.

With the limited signs the previous prompt lies on one of eight directions:
an axis where the prompt is within 26.6 degrees of it, a diagonal between. Near lock
``sgn_q`` is 0 and ``e_f = sgn_i * PQ``, which is 0 on average at zero
phase, so the carrier loop settles on the emitter's phase and the frequency
word on its carrier. While the phase turns by ``d`` a dump, the mean of
``e_f`` over the turn is about ``1.14 P sin(d)`` against ``1.27 P sin(d)``
with the plain signs, so the pull-in keeps nine tenths of its gain. The Loop
settings are unchanged.

Late stamp's symbol room
~~~~~~~~~~~~~~~~~~~~~~~~

At ``riser_prx32_eco1`` ``result_mux`` admits a late stamp when the room
before its cycle (the free words that the core sees, less the words promised
to held records) holds 5 words, and reserves the stamp's 3. The stamp comes
first in the admission chain, so a hand-off record or sweep-done event
arriving in the same cycle is taken from what the stamp leaves. Either that
record is dropped, or it takes the 2 words that the dump's symbol, one cycle
behind its stamp, needs, and the symbol is dropped. ``riser_prx32`` delivers
both.

At ``riser_prx32_eco2`` a late stamp is admitted only when the room before
its cycle holds ``5 + 2 s + 2 h + e`` words, where ``s``, ``h`` and ``e`` are 1
when a symbol, hand-off or sweep-done record arrives in the stamp's cycle.
The room left after every record of that cycle then still holds the stamp
and its symbol. The loop filter offers a dump's stamp and symbol in
consecutive cycles and spends four cycles on a dump, so ``s`` is always 0
with this loop filter, and a late stamp needs at most 8 words. An on-time
stamp still needs 3.

The stamp still reserves only its own 3 words, and its symbol reserves 2
when it arrives. ``result_mux`` reserves room only through its pending count,
which grows by the words of each record taken and falls by one with each
word written. A stamp that reserved 5 words and wrote 3 would leave 2 in the
count for ever, and after six such stamps no late stamp could be admitted.

A late stamp refused by the new rule stays owed and uses a turn, as any
refused late stamp (Functional ECO riser_prx32_eco1, Owed marks), because a
stamp can be sent later and the other records cannot. A late stamp
therefore costs no record of its own cycle and never its dump's symbol,
records that ``riser_prx32`` delivers. Its 3 words take room from records of
later cycles until they leave the FIFO, as any record's do.

``result_mux`` tests the late stamp's room as a term of its own,
``room >= 5 + 2 s + 2 h + e`` from the registered valid bits and the room
before the cycle, beside ``riser_prx32_eco1``'s test (``room >= 5`` for a late
stamp, 3 for one on time). The admission chain is also rewritten for its
timing, with the same function. The room before each slot is held as a
thermometer code (``fits[x][k]`` is 1 when the room before slot ``x`` is at
least ``k``), which a record taken shifts by its length. The words taken and
the records dropped are summed from the accept bits. The slot freed in a
cycle is found without the head's encoding. A record written from its first
word ends in the same cycle only when it has one word, which only the
sweep-done event has, and a record already being written ends when the
writer's flop ``final_q``, loaded with the index and the length, shows that
its last word is due. ``final_q`` is the one ``clk_core`` flop that the
change adds. The first version compared the stamp with the sum in the room
chain. An induction proof of every register and output showed the rewrite
without ``final_q`` equal to it (commit ``4539436``), and ``make
DESIGN=riser_prx32_eco2 mux-cosim-check`` compares the rewrite with
``final_q`` against it by random co-simulation from reset (three seeds of
400,000 cycles, every output at every cycle).

Timing and layout
~~~~~~~~~~~~~~~~~

The core reset change adds a path from the ``rst_core_n`` pin on the west
edge to ``u_reset_core_fabric``, the command path's flops and the
``cmd_ready`` gate by the south edge, across the die. It is buffered as a
reset net. The synchronizer's own flops take ``rst_core_n`` under the
one-period bound of every path from it (Clocks and timing), and the recovery
and removal of the flops that its output clears are checked on
``clk_fabric``, as for the released synchronizers. The path from
``rst_core_n`` to ``cmd_ready`` has the 16.0 ns bound in place of the
one-period bound, in a second constraint file that only the fixed levels
read in the func mode. The crossing check sees ``u_reset_core_fabric`` as a
reset synchronizer. The change adds three flops on ``clk_fabric`` (the
synchronizer's two and ``core_req_seen_q``) and removes the five of the
window count (``accept_q``, ``accept_prev_q``, ``fabric_up_q`` and the two
of ``lost_q``), so ``clk_core``'s tree and its skew (0.588 of 0.6 ns at
``riser_prx32_eco1``) are not touched.

The symbol-room change lies in the admission logic of ``result_mux`` on
``clk_core``, beside the drop count's paths that are ``riser_prx32_eco1``'s
worst (+0.076 ns of setup slack at the slow corner), and that logic is
restructured for it (Late stamp's symbol room). Its one new flop,
``final_q``, is a leaf of ``clk_core``'s tree, so ``riser_prx32_eco2``'s
``clk_core`` skew and insertion delay are checked again at that level.

ECO method
~~~~~~~~~~

The released RTL and flow scripts are not edited. The RTL, model, testbench
and case changes of each fixed level are patches in its folder under
``eco/``, applied in order to a copy of the sources (at ``riser_prx32_eco2``
after ``riser_prx32_eco1``'s patch) and synthesized with the base level's
settings. The ECO stage of ``riser_prx32_eco1`` (Functional ECO
riser_prx32_eco1, ECO method) brings the new netlist into the base level's
released routed database. New flops join the chains of their clock (the
``clk_fabric`` flops chain 7, ``final_q`` the nearest ``clk_core`` chain),
and removed ones leave theirs. Each lane's code-rate step ``fold_rate_q``
(Loop arithmetic) joins the ``clk_core`` chains in the same way. At
``riser_prx32_eco2`` the stage takes three settings of its own. The owed marks of ``riser_prx32_eco1``'s loop filter take
the stamp's admission, and their change lies in states that the comparison's
random patterns do not reach, so their inputs are taken as changed by name.
The cones so copied join nets of ``riser_prx32_eco1``'s logic, so each new input
on a released net goes behind one buffer of that net, set by its driver, and
the released driver carries one input more. Both settings are empty at the
other levels, whose stages run as released. The third is a setup margin of
0.15 ns for the stage's repair, because the loop arithmetic rebuilds the input
cone of the loop filter's error register, whose routed delay came out 0.2 to
0.3 ns above the placed estimate. Each fixed level has its own sign-off configuration,
which includes its locked limits (the base level's) and holds ports, pins,
pin order, outline and placement against the base level's final DEF, every
exception with its reason. The released levels build as released.
