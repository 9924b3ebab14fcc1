Riser-PRX interface
===================

This is what Riser-PRX shows at its ports: the signals, the command packets,
the registers, the result records, and what happens where requests meet on
one resource or a reset cuts into traffic. The units behind them are
described in the specification (Riser-PRX specification).

``riser_prx_eco1`` shows the interface of ``riser_prx``, and
``riser_prx32_eco2`` that of ``riser_prx32_eco1``, except at a core reset
(Resets, Core reset at riser_prx_eco1 and riser_prx32_eco2) and, at
``riser_prx32_eco2``, in the admission of a late stamp (Late stamps). What this
document says of the base level holds for them otherwise. No register tells
them from their base levels.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk_core
     - in
     - 1
     -
     - west
     - core clock, 140 to 160 MHz (see Clock ratios)
   * - rst_core_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - fe_sample_valid
     - in
     - 1
     - clk_core
     - west
     - sample strobe, one cycle a sample
   * - fe_sample_data
     - in
     - 16
     - clk_core
     - west
     - I in bits 15:8, Q in bits 7:0
   * - fe_agc_gain
     - out
     - 6
     - clk_core
     - west
     - AGC gain word
   * - clk_fabric
     - in
     - 1
     -
     - south
     - processor fabric clock, 50 MHz, asynchronous to clk_core
   * - rst_fabric_n
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - cmd_valid, cmd_data, cmd_ready
     - in, in, out
     - 1, 32, 1
     - clk_fabric
     - south
     - command stream
   * - res_valid, res_data, res_ready
     - out, out, in
     - 1, 32, 1
     - clk_fabric
     - south
     - result stream
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - south
     - scan shift enable, test mode (reset synchronizer bypass)
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - south
     - scan chains 0 to 6 on clk_core, 7 on clk_fabric

In functional operation ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is
driven only by the inserted scan chains and is 0 in the RTL.

Both streams use valid/ready: a word is transferred at a rising
``clk_fabric`` edge at which valid and ready are both 1. ``cmd_ready`` comes
from a register, at ``riser_prx_eco1`` and ``riser_prx32_eco2`` gated by
``rst_core_n``. ``res_valid`` and ``res_data`` come from a register that
loads at an edge when ``res_ready`` is 1 or ``res_valid`` is 0, so a word
offered is held until it is taken.

The front end presents one sample per ``fe_sample_valid`` strobe, at most one
strobe every two core cycles.

Command stream rate
~~~~~~~~~~~~~~~~~~~

Commands cross into the core through an eight-word FIFO, and ``cmd_ready``
follows the free space that the fabric side sees in it (specification, Clock
ratios). The stream is idle when the decoder has read every word taken
before and the fabric side has seen the last read, which is the case from the
fourth ``clk_fabric`` edge after that read (the free count at the third,
``cmd_ready`` at the fourth). In a burst offered at every edge from an idle
stream, words 0 to 7 are taken at consecutive edges at every ratio. A burst
that starts earlier can have fewer, because the fabric side still counts the
earlier words whose reads it has not seen. Behind the last read alone it
still gets eight or more, and behind words not yet read it gets fewer (5 to 7
in a burst four edges after a refused word). With ``res_ready`` held at 1, the
decoder spends these ``clk_core`` cycles on each word:

.. list-table::
   :header-rows: 1

   * - word
     - clk_core cycles
   * - data word, including those read and discarded after a rejected
       header
     - 2
   * - header of REG_WRITE, SPECTRUM_LOAD, SEARCH_START, SEARCH_STOP or
       CHANNEL_START that is not rejected
     - 2
   * - REG_READ header of n registers (answered by a record of
       ``L = n + 1`` words), or a rejected header (an error event, ``L = 1``)
     - ``L + 4``, once ``result_mux`` holds no record and the result FIFO
       has room for L words
   * - CHANNEL_STOP header, last data word of CHANNEL_START, CHANNEL_READ
       header
     - 2, and the next word then waits on the lane

A CHANNEL_START or CHANNEL_STOP holds the next word until the lane's host
entry is written, a few cycles when the entry is free and otherwise after the
pending entry is applied. A CHANNEL_READ holds it until its record is
written after the lane's pass over the next batch, which never comes while
the front end is idle (Shared resources). The rule below does not apply to
these commands.

The decoder reads a data word in 2 core cycles, less than a fabric period at
every ratio, so a data word never holds the stream by its own decoding. A
packet offered from an idle stream whose header also takes 2 cycles is taken
at consecutive edges whatever its length. A data word behind words that are
still waiting is held like any other word, until the decoder has read the
words ahead of it. Behind a burst of REG_READ headers, for example, a
REG_WRITE's data words are taken only as the headers ahead of them are read.

For a burst of answered headers of one length from an idle stream, count
words from 0 and ``clk_fabric`` edges from the edge that takes word 0, and
let ``t1`` be the time from edge 1 to the next ``clk_core`` edge
(0 < ``t1`` < ``Tc``, the edges never coinciding). ``cmd_ready`` is first low
for word ``n``, the least ``n`` of 8 or more with

``t1 + (3 + (n - 8) (L + 4)) Tc >= (n - 5) Tf``

and every word ``n`` from that one on is accepted at an edge ``e`` with

``5 - (L + 1) Tc / Tf < e - (n - 7) (L + 4) Tc / Tf <= 6 + 4 Tc / Tf``.

These hold while the result FIFO has room for each record when the decoder
asks for it. The port drains L words in ``L Tf`` and the decoder makes them in
``(L + 4) Tc``, so they hold for a burst of any length when
``L Tf <= (L + 4) Tc``. That is the case for error events at every period and
for one-register reads at ``Tc`` of ``Tf / 3`` or more. A faster decoder
fills the FIFO slowly, and a burst of 40 one-register reads still keeps to
the rule at 6.25 ns. A longer burst is then paced by the result stream, one
header every L ``clk_fabric`` cycles on average.

A read-back of 16 words needs the whole result FIFO, so 15-register reads are
paced by the result stream instead. One such read takes 21 ``clk_fabric``
cycles from grant to grant when ``Tc`` exceeds ``Tf / 3``, and 20 or 21
cycles by phase below that (specification, Clock ratios). The headers are
accepted in pairs at consecutive edges, and the first words of successive
pairs are 42 edges apart when ``Tc`` exceeds ``Tf / 3`` and 39 to 43 edges
apart below it.

The first word refused follows from the rule. Its thresholds are fractions of
``Tf``, and the last column gives their values at ``Tf`` = 20 ns.

.. list-table::
   :header-rows: 1

   * - burst
     - ``cmd_ready`` first low for word
     - at ``Tf`` = 20 ns
   * - REG_WRITE header and 32 data words
     - none
     - none
   * - REG_READ headers of 1 register
     - 10 when ``Tc >= Tf / 3``, 10 or 11 by phase when
       ``5 Tf / 16 < Tc < Tf / 3``, 11 when ``Tc <= 5 Tf / 16``
     - 10 from 6.667 ns up, 10 or 11 between 6.25 and 6.667 ns, 11 at
       6.25 ns
   * - rejected headers (error events)
     - 10 or 11 by phase when ``Tc > 5 Tf / 14``, 11 when
       ``Tf / 3 <= Tc <= 5 Tf / 14``, 11 or 12 by phase when
       ``6 Tf / 19 < Tc < Tf / 3``, 12 when ``Tc <= 6 Tf / 19``
     - 11 from 6.667 ns to 100/14 ns, 11 or 12 between 6.316 and 6.667 ns,
       12 from 6.25 to 6.316 ns
   * - REG_READ headers of 15 registers
     - 9
     - 9

Both ends of the range lie on a threshold at ``Tf`` = 20 ns, because
``16 Tc = 5 Tf`` at 6.25 ns and ``14 Tc = 5 Tf`` at 100/14 ns. The last
column therefore holds only for ``Tf`` of exactly 20 ns. With a fabric period
a little below 20 ns, one-register reads at 6.25 ns give 10 or 11 by phase,
and with a core period a little above 100/14 ns, or a fabric period a little
below 20 ns, rejected headers near 140 MHz give 10 or 11. A testbench takes
the word from the formula with the periods of its run.

The words and edges in this section assume that each synchronizer resolves at
the first receiving edge after its input changes. In silicon a synchronizer
that resolves a period late takes a pop one edge longer to reach
``cmd_ready``, and the first low word can come one word earlier.

Command packets
---------------

A packet is a header word followed by its data words. The header holds the
opcode in bits 31:24, an address in bits 23:16 and a count in bits 15:0.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - address
     - count
     - data words
     - action
   * - 0x01
     - REG_WRITE
     - first register
     - n, 1 to 32
     - n
     - writes registers address to address + n - 1, register addresses
       wrap from 0xFF to 0x00
   * - 0x02
     - REG_READ
     - first register
     - n, 1 to 15
     - 0
     - sends one register read-back record of n words, register addresses
       wrap from 0xFF to 0x00
   * - 0x03
     - SPECTRUM_LOAD
     - first spectrum word
     - n, 1 to 256
     - 2n
     - writes n spectrum words (low word first), addresses wrap at 256
   * - 0x04
     - SEARCH_START
     - ignored
     - 0
     - 0
     - clears the peak list and starts a search
   * - 0x05
     - SEARCH_STOP
     - ignored
     - 0
     - 0
     - ends the search at the end of the running step
   * - 0x06
     - CHANNEL_START
     - channel
     - 2
     - 2
     - word 0: bin in bits 29:24, frequency in 23:0; word 1: code delay in bits 7:0
   * - 0x07
     - CHANNEL_STOP
     - channel
     - 0
     - 0
     - stops the channel
   * - 0x08
     - CHANNEL_READ
     - channel
     - 0
     - 0
     - sends a channel read-back record

A header whose opcode is not listed, whose count is out of range for its
opcode, or whose channel does not exist is answered with an error event
(code 3), and as many words as its count field gives, whatever the opcode,
are read and discarded.
A SPECTRUM_LOAD while a search runs is answered with an error event (code 2)
and its data words are discarded. A SEARCH_START while a search runs restarts
it, with no sweep-done event for the abandoned sweep. A SEARCH_STOP with no
search running does nothing.

A core reset leaves the contents of the spectrum memory undefined (see the
specification, Resets). An accepted SPECTRUM_LOAD of 256 words clears the
spectrum-valid flag when it is decoded and sets it when its last word is
written. A shorter load, and a load rejected because a search runs, leave
the flag as it is, and a core reset clears it. A SEARCH_START while the flag is clear is answered with an error event
(code 4), starts no search and does not clear the peak list. STATUS bit 1
reads the flag. After a core reset the host therefore loads all 256 words
before it starts a search.

The spectrum memory's low word at address ``k`` holds the code spectrum
``G[k]`` and its high word at addresses 0 to 127 the twiddle
``W^k = exp(-2 pi j k / 256)`` times 32,767, rounded. The high words at
addresses 128 to 255 are not used.

Registers
---------

Registers are 32 bits, reset to the values given, and read back as written
with unused bits 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ID
     - 31:0
     - 0x52505801
     - read only
   * - 0x01
     - CTRL
     - 0 agc_enable, 1 auto_handoff, 2 continuous
     - 0
     -
   * - 0x02
     - AGC
     - 5:0 gain, 15:8 threshold, 23:16 high_count, 31:24 low_count
     - 0x10406020
     - see the specification, AGC
   * - 0x03
     - DOPPLER_START
     - 23:0
     - 0
     - frequency word of bin 0
   * - 0x04
     - DOPPLER_STEP
     - 23:0
     - 0
     - frequency step between bins
   * - 0x05
     - SEARCH
     - 5:0 bins - 1, 11:8 dwell - 1, 19:16 mul_shift, 23:20 pow_shift
     - 0x00470000
     -
   * - 0x06
     - THRESHOLD
     - 23:0
     - 0x000100
     - least power of a candidate
   * - 0x07
     - LOOP
     - 3:0 k_phase, 7:4 k_freq, 11:8 k_fll, 15:12 k_code
     - 0x00008A86 (0x00008A97 at ``riser_prx_eco1`` and ``riser_prx32_eco2``)
     - shifts of the loop filter (Loop settings)
   * - 0x08
     - TRACK
     - 5:0 length - 1 (3 to 63), 31:8 lock_threshold
     - 0x0004000F
     - integration length in batches, lock threshold
   * - 0x10 to 0x17
     - CODE0 to CODE7
     - 31:0
     - 0
     - code chips, chip j in CODE(j / 32) bit j % 32
   * - 0x18
     - STATUS
     - 0 search running, 1 spectrum valid, 3:2 lanes - 1 (0 at ``riser_prx``, 1 at
       ``riser_prx32``), 4 late stamps (1 in ``riser_prx32_eco1`` and
       ``riser_prx32_eco2`` only), 13:8 bin of the running or last step of the
       search (0 before its first step and while no search runs), 31:16 drop
       count
     - 0 (0x4 at ``riser_prx32``, 0x14 in ``riser_prx32_eco1`` and
       ``riser_prx32_eco2``)
     - read only

A write to a read-only or unused address is ignored, and a read of an unused
address gives 0. A TRACK length field below 3 is taken as 3. Register writes
take effect in the cycle after decoding. A search reads DOPPLER_START,
DOPPLER_STEP, SEARCH and THRESHOLD at the start of each step, and the lanes
read CODE and TRACK at each visit, so a change reaches a running search or
channel at its next step or visit.

While a channel is enabled, every word of a REG_WRITE to LOOP, TRACK or CODE0
to CODE7 must be decoded at a batch phase (sample count modulo 16) outside
every lane's pass. A lane's pass over a batch and the loop filter's updates
for it end within 5 samples of its start. Lane 0 starts when the batch is
complete (phase 0) and lane 1 of ``riser_prx32`` 8 samples later (phase 8),
so the write phases are 6 to 15 at ``riser_prx`` and 6, 7, 14 and 15 at
``riser_prx32``. Such a write falls between passes, and every channel of a
lane uses one set of values for the whole batch. A write at another phase can
give a channel a code made of old and new words for one batch. Its outcome is
not specified, and the reference model reports it as a schedule violation.

Loop settings
~~~~~~~~~~~~~

At ``riser_prx_eco1`` and ``riser_prx32_eco2`` the loop filter holds an
emitter of amplitude 30 to 50 at every integration length when LOOP is set
for that length as below (specification, Functional ECOs riser_prx_eco1 and
riser_prx32_eco2, Loop arithmetic). The reset value suits lengths 14 to 19,
which include the reset length of 16. The host writes LOOP with TRACK when
it changes the length. A larger shift than the table's halves that loop's
gain, which suits a stronger signal.

.. list-table::
   :header-rows: 1

   * - TRACK length
     - LOOP
     - k_code, k_fll, k_freq, k_phase
   * - 4
     - 0x00006655
     - 6, 6, 5, 5
   * - 5
     - 0x00006765
     - 6, 7, 6, 5
   * - 6
     - 0x00007766
     - 7, 7, 6, 6
   * - 7 to 9
     - 0x00007876
     - 7, 8, 7, 6
   * - 10 and 11
     - 0x00007986
     - 7, 9, 8, 6
   * - 12 and 13
     - 0x00008987
     - 8, 9, 8, 7
   * - 14 to 19
     - 0x00008A97
     - 8, 10, 9, 7
   * - 20 to 22
     - 0x00008BA7
     - 8, 11, 10, 7
   * - 23 to 26
     - 0x00009BA8
     - 9, 11, 10, 8
   * - 27 to 38
     - 0x00009CB8
     - 9, 12, 11, 8
   * - 39 to 45
     - 0x00009DC8
     - 9, 13, 12, 8
   * - 46 to 53
     - 0x0000ADC9
     - 10, 13, 12, 9
   * - 54 to 64
     - 0x0000AED9
     - 10, 14, 13, 9

With these settings a channel started on a clean emitter of amplitude 30 to
50 settles with the prompt's mean phase within a few degrees of 0, and its
frequency word, as channel read-backs and stamp records report it, on the
emitter's carrier within its noise (specification, Functional ECOs
riser_prx_eco1 and riser_prx32_eco2, Frequency discriminator).

At the released levels the code loop loses a clean emitter at the reset LOOP
and TRACK values, and no LOOP value holds one at every length. Their
frequency discriminator holds the carrier loop 13 to 20 degrees off the
emitter's phase, with the frequency word that read-backs and stamp records
report off the emitter's carrier. These are faults that they keep.

Result records
--------------

A record is a header word followed by up to 15 words. The header holds the
type in bits 31:28 and the number of following words in bits 27:24.

.. list-table::
   :header-rows: 1

   * - type
     - record
     - header bits 23:0
     - following words
   * - 0x1
     - symbol
     - channel in 21:16, dump count in 8:0
     - ``{PI[23:8], PQ[23:8]}``
   * - 0x2
     - stamp
     - channel in 21:16, sample count bits 47:32 in 15:0
     - sample count bits 31:0; carrier frequency in 23:0
   * - 0x3
     - hand-off
     - channel in 21:16, bin in 13:8, code phase in 7:0
     - power in 23:0
   * - 0x5
     - register read-back
     - first address in 7:0
     - the n registers in order
   * - 0x6
     - channel read-back
     - channel in 21:16
     - frequency in 23:0 with enable in bit 31; code phase in 23:0 with status bits 6:0 in 30:24
   * - 0x7
     - event
     - code in 23:20, detail in 19:16, drop count in 15:0
     - none

The dump count of a symbol record is the number of the channel's dumps
before this one since its start, modulo 512. Event codes:

.. list-table::
   :header-rows: 1

   * - code
     - event
     - detail
   * - 0
     - reset
     - bit 0 core reset seen, bit 1 fabric reset seen, bits 3:2 command words lost in the window (0 to 3, always 0 at ``riser_prx_eco1`` and ``riser_prx32_eco2``)
   * - 1
     - sweep done
     - bit 0 the search was stopped; the drop count field holds the sweep's longest step in cycles, 0 for a sweep stopped before its first step, and drops are reported by the next other event
   * - 2
     - spectrum busy
     - 0
   * - 3
     - bad command
     - 0
   * - 4
     - spectrum not loaded (SEARCH_START rejected)
     - 0

Except for the reset and sweep-done events, the drop count is the number of
records dropped since the previous event record that carried a count,
saturating at 65,535, and it is cleared once sent. The reset event carries
0. STATUS bits 31:16 hold the count that the next spectrum-busy,
bad-command or spectrum-not-loaded event would carry, and reading STATUS does
not clear it. A host that wants to restart a saturated count sends a header
that is rejected (for example a REG_READ of count 0), whose bad-command event
carries the count and clears it.

While both halves are out of reset, read-back records and the decoder's
error events are never dropped: the
decoder holds the command stream until the result FIFO has room for the
whole record, so every accepted CHANNEL_READ, REG_READ and rejected command
is answered, however long ``res_ready`` stays low. Only symbol, stamp,
hand-off and sweep-done records are dropped when they do not fit.

Late stamps (riser_prx32_eco1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO ``riser_prx32_eco1`` a stamp record that is refused is owed and
has up to three late turns, at the channel's next three dumps (specification,
Functional ECO riser_prx32_eco1). A late stamp is sent only at a locked dump,
ahead of that dump's symbol record, and only when the result FIFO has room
for both. STATUS bit 4 reads 1. A late stamp has these fields:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - 23
     - 1 for a late stamp, 0 for one sent at the dump that gained lock
   * - header
     - 21:16, 15:0
     - channel, sample count bits 47:32 of the dump that sends it
   * - 1
     - 31:0
     - sample count bits 31:0 of the dump that sends it
   * - 2
     - 31:24
     - lateness ``K`` in batches (``TRACK.length`` times 1, 2 or 3), 0 on time
   * - 2
     - 23:0
     - carrier frequency of the dump that sends it

The channel gained lock at the sample count ``count - 16 K``. The carrier
frequency at that dump is not sent. In the ECO a refused stamp is not
counted as dropped. The drop count counts a stamp only when it is lost:

.. list-table::
   :header-rows: 1

   * - event
     - the owed stamp
   * - its third late turn refused, or at an unlocked dump
     - lost, counted
   * - a new lock of the channel
     - lost, counted; the new stamp is offered on time
   * - the channel's first dump after a start
     - lost, counted
   * - a host CHANNEL_STOP of the channel, in the cycle its lane entry is written
     - lost, counted
   * - a REG_WRITE to TRACK that changes the length field as taken
     - every owed stamp lost, counted, in the cycle the new length takes effect
   * - core reset
     - every owed stamp lost, not counted
   * - fabric reset
     - kept, and sent after the reset

A lock gained after a stop's entry is written and before its visit can leave
a refused stamp owed on the stopped channel. It is counted at the channel's
next start or the next change of the length, and never if a core reset comes
first.

At ``riser_prx32_eco2`` a late stamp is sent only when the room that the core
sees in the result FIFO, less the words promised to records it holds, also
covers every record arriving in the stamp's cycle. That is 5 words, 2 more
with a hand-off record and 1 more with a sweep-done event (specification,
Functional ECOs riser_prx_eco1 and riser_prx32_eco2, Late stamp's symbol
room). A late stamp refused by this rule is owed like any refused stamp. It
then never costs a hand-off record or sweep-done event of its cycle, nor its
dump's symbol. At ``riser_prx32_eco1`` such a record, or the symbol, can be
left without room and is dropped and counted.

Records of one channel leave in the order of its dumps. The order between
records of different channels, and between records of the loop filter, the
engine and the decoder, follows the order in which they reach
``result_mux`` and is not otherwise specified.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - ring port A
     - capture write and a lane read in one cycle
     - the write wins and the lane reads in its next cycle; results are unchanged
   * - spectrum memory
     - SPECTRUM_LOAD and a running search
     - the load is rejected with event code 2
   * - spectrum memory
     - SEARCH_START after a core reset, before a 256-word SPECTRUM_LOAD
     - the start is rejected with event code 4
   * - channel mailbox
     - an update and a start or stop applied at the same visit
     - the start or stop is applied and the update discarded
   * - channel mailbox
     - an update of a stopped channel and a later start of that channel
     - the start writes the whole state; the update is never applied
   * - lane host entry
     - host CHANNEL_START or CHANNEL_STOP while the lane's host entry is pending
     - the command waits, holding the command stream, until the entry is applied
   * - lane entries
     - hand-off and host command for the same slot at the same visit
     - the hand-off entry is applied first and the host entry after it
   * - busy table and peak list
     - a command other than CHANNEL_READ and a search step with its hand-off attempt
     - not allowed while a search runs (see below); the reference model reports it
   * - channel state
     - REG_WRITE of CODE, LOOP or TRACK and a lanes' pass
     - not allowed while a channel is enabled (see Registers); the reference model reports it
   * - result FIFO
     - several records in one cycle
     - taken one at a time in the order loop filter, engine, decoder; a record that does not fit is dropped, except read-backs and errors, which wait, and stamps in ``riser_prx32_eco1``, which are owed
   * - channel read-back
     - read-back and a mailbox entry applied at the same visit
     - the read-back reports the words as fetched, before the entry

A CHANNEL_START or CHANNEL_STOP takes effect at the channel's visit in batch
n / 16 + 2 (see the specification, Mailbox), where n is the sample count in
the cycle before its lane's host entry is written. The entry is written a few
cycles after decoding when it is free, and otherwise in the cycle after the
pending entry is applied, so a command that waited takes effect two or three
batches after that. The command marks the channel busy or free for the
hand-off in the cycle in which its entry is written. A host start gives the
channel the origin cell of its bin and code delay.

While a search runs, the host sends no command other than CHANNEL_READ that
is decoded within 4 samples before or 56 samples after a block boundary, that
is at a sample count n with n mod 256 of 252 or more or below 56. A step
starts at each block boundary, and its hand-off attempt ends by sample 48 of
the block. The attempt reads every channel's busy flag once, one channel a
cycle, and writes the chosen lane's hand-off entry for the visit in batch
16 (m + 1) + 4, where a host start or stop written 32 to 47 samples into the
block would also fall. The host command then decides the channel while the
busy table keeps the hand-off's cell, or a stopped channel stays busy until
the host stops it again. A SEARCH_START or CTRL write in the window changes the list or
``auto_handoff`` during the attempt. The outcome of a command in the window is
not specified, and the reference model reports it as a schedule violation.
The rule also holds from the block boundary at which a single sweep's last
step starts to sample 56 after it, although STATUS bit 0 falls when that step
ends.

A CHANNEL_READ reports the channel's state at the start of its visit in batch
n / 16 + 2, where n is the sample count in the cycle before the lane takes the
read request, a few cycles after decoding, before a start, stop or
loop update due at that visit takes effect. The lane takes these words as it writes them
back after the channel's visit in batch n / 16 + 1, and the record is written to the result
FIFO a few cycles later. The decoder holds the command stream until then, so a read decoded
before the first sample holds it until the lane's pass over batch 1, however long the front end
is idle. A channel that is not enabled reads as 0 in every field, so the unknown
contents of a memory never started since power-up never reach the port.

At ``riser_prx32`` lane 1 visits each batch 8 samples after lane 0 (see the
specification, Derivative riser_prx32). The batch rules above hold for both
lanes, but lane 1 applies its entries, answers its read-backs and sends its
records of a batch 8 samples later than lane 0, so its host entry is free and
a held command stream is released 8 samples later as well.

Resets
------

Either reset empties both FIFOs, returns the decoder to expecting a header
and ``result_mux`` to a record boundary, and takes ``cmd_ready`` and
``res_valid`` low until both halves are out of reset. A fabric reset takes
them low as ``rst_fabric_n`` falls. The core reset reaches the fabric port
registers through a ``clk_fabric`` synchronizer, so ``cmd_ready`` and
``res_valid`` fall at the third or fourth ``clk_fabric`` edge after
``rst_core_n`` falls (two synchronizer stages, then the port register). Up to
that edge the fabric side runs on. ``cmd_ready`` follows the free count and
can rise again, and result words already in the FIFO are offered and taken.
Words accepted at that edge and at the two edges before it are lost, and
their number (0 to 3) is reported in the reset event. The host can count the
same three edges from its own transfers, because it sees the edge at which
``cmd_ready`` falls. When the synchronizer resolves a cycle late, a word
accepted at the first edge after ``rst_core_n`` falls lies before that window.
It is lost with the words in the command FIFO, which are not counted.

The command port therefore accepts up to three words while the core is in
reset, although the requirements allow no port to accept a transfer while the
logic behind it is in reset. This is a known deviation of the released levels
(``riser_prx``, ``riser_prx32`` and ``riser_prx32_eco1``), whose RTL is
frozen. The host learns of every word lost in the window from the reset
event, and a word accepted before it is lost as at any reset.
``riser_prx_eco1`` and ``riser_prx32_eco2`` have no window (Core reset at
riser_prx_eco1 and riser_prx32_eco2).

When both halves are out of reset, the fabric side raises ``res_valid`` with
the reset event as the first result and raises ``cmd_ready`` at the same
edge. Each half leaves its reset only after the other has acknowledged it, so
that edge is counted as follows at every period in the range (Clock ratios):

.. list-table::
   :header-rows: 1

   * - reset
     - ``cmd_ready`` and ``res_valid`` rise at
   * - ``rst_core_n`` alone, rising after ``cmd_ready`` has fallen
     - the fourth or fifth ``clk_fabric`` edge after ``rst_core_n`` rises
   * - ``rst_core_n`` alone, with two or more ``clk_core`` edges between its
       rise and the edge at which ``cmd_ready`` falls
     - the sixth ``clk_fabric`` edge after ``rst_core_n`` falls, or the
       seventh when ``Tc`` exceeds ``Tf / 3``
   * - ``rst_fabric_n`` alone
     - the sixth ``clk_fabric`` edge after ``rst_fabric_n`` rises, whatever
       its length
   * - both, ``rst_fabric_n`` rising with or after ``rst_core_n``
     - the eighth ``clk_fabric`` edge after ``rst_fabric_n`` rises, or the
       ninth when ``Tc`` exceeds ``Tf / 3``
   * - both, ``rst_core_n`` rising 100 ns or more after ``rst_fabric_n``
     - the fifth or sixth ``clk_fabric`` edge after ``rst_core_n`` rises

Where a row gives two edges, the phase of ``clk_core`` decides. In general
``cmd_ready`` rises at the ``clk_fabric`` edge after both halves' reset
requests have ended as the fabric side sees them. The core side's request
ends at the later of the fifth ``clk_core`` edge after ``rst_core_n`` rises
and the third ``clk_core`` edge after the fabric side acknowledges it, and the
fabric side sees that two ``clk_fabric`` edges later. The fabric side's own
request ends at the ``clk_fabric`` edge after its synchronizer shows the core
side's acknowledge, at the fifth edge after ``rst_fabric_n`` rises at the
earliest. As for every crossing, a synchronizer that resolves a period late
in silicon adds one edge of its receiving clock. The core side is up by the
third ``clk_core`` edge after ``cmd_ready`` rises, before the first word taken
can reach it, so the first word accepted after any reset is decoded as a
header.

After a fabric reset, and after a core reset alone that rises after
``cmd_ready`` has fallen, a word offered in the first cycle after the reset
ends is not accepted, because ``cmd_ready`` is still low, and is accepted
once ``cmd_ready`` rises. A core reset alone that rises before the
``clk_fabric`` edge at which ``cmd_ready`` falls (such as one of a few
nanoseconds) ends inside the window. Words offered in the first cycles after
it ends, up to and including that edge, are then accepted and lost, and are
counted in the reset event. The edge at which ``cmd_ready`` and
``res_valid`` rise again follows from the general rule above, and from the
table's second row when its condition holds.

The reset event names the resets seen since the last reset event was taken,
a core reset in detail bit 0 and a fabric reset in bit 1. At the released
levels a fabric reset that falls after the fabric side has acknowledged a
core reset, from about the fourth ``clk_fabric`` edge after ``rst_core_n``
rises, and before the port reopens, clears the record of the core reset. The
port then reopens once with ``0x70020000``, and no event names the core
reset. This is a fault that the released levels keep. At ``riser_prx_eco1``
and ``riser_prx32_eco2`` a seen core reset is kept through a fabric reset
until the event that names it is taken, and that event is ``0x70030000``.

A reset overrides the hold rule of the result port. A word offered when a
reset takes effect is withdrawn without a transfer, a record begun at the
port is cut, and read-back records are lost with the FIFO. The host cannot
learn of a core reset alone from the streams in time, because ``cmd_ready``
rises in the same cycle as the reset event is offered. The system that
asserts ``rst_core_n`` must therefore tell the host, which then withdraws the
command word it offers, drops the rest of the packet in progress and sends
its next packet from its header. It also drops the result record in progress
and reads the next word as a header, which is the reset event. After a
fabric reset the host's own port logic restarts in the same way.

Samples are counted from the core reset. A strobe registered at the first or
second ``clk_core`` edge after ``rst_core_n`` rises is ignored. One at the
third edge is ignored or counted, depending on how the reset synchronizer
resolves, and every strobe from the fourth edge on is a sample. The first
strobe counted is sample 0.

A core reset alone stops every channel, ends a search and clears the peak
list and registers. A fabric reset alone leaves the core running, and records
made while it lasts are dropped and counted, except stamps in
``riser_prx32_eco1``, which are owed and sent after it. A record still held in ``result_mux``
when the core sees the fabric reset, for example one waiting behind a
read-back that is being written, is dropped and counted too. Records already
passed to the result FIFO are lost with it and are not counted.

Core reset at riser_prx_eco1 and riser_prx32_eco2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At these levels the core reset closes the command port as it asserts
(specification, Functional ECOs riser_prx_eco1 and riser_prx32_eco2, Core
reset at the command port). The rest of this section holds for them, with
these differences:

.. list-table::
   :header-rows: 1

   * - at a core reset
     - released levels
     - ``riser_prx_eco1`` and ``riser_prx32_eco2``
   * - ``cmd_ready`` falls
     - at the third or fourth ``clk_fabric`` edge after ``rst_core_n`` falls
     - within 16 ns of the fall of ``rst_core_n``, the port's 10 ns output
       budget included
   * - words accepted after ``rst_core_n`` falls
     - at the edges up to and including the one at which ``cmd_ready``
       falls, lost and counted
     - at most one, at an edge less than 16 ns after the fall, lost and not
       counted
   * - words offered after a short core reset ends
     - accepted up to and including the edge at which ``cmd_ready`` falls,
       lost and counted
     - not accepted until ``cmd_ready`` rises, except at an edge less than
       16 ns after the fall of ``rst_core_n``
   * - shortest ``rst_core_n`` low time
     - not specified
     - 2 ns
   * - reset event, detail bits 3:2
     - the words accepted in the window, 0 to 3
     - 0
   * - ``res_valid``
     - falls at the third or fourth ``clk_fabric`` edge after ``rst_core_n``
       falls
     - the same
   * - ``cmd_ready`` and ``res_valid`` rise
     - together, with the reset event, at the edge that the release table
       gives
     - together, with the reset event, at the edge that the table below
       gives

No word is accepted at an edge 16 ns or more after ``rst_core_n`` falls until
``cmd_ready`` rises with the reset event, after any core reset at least 2 ns
long. An edge less than 16 ns after the fall can still take a word, the race
of an asynchronously asserted reset, and because 16 ns is less than ``Tf`` at
most one edge does. That word is lost with the command FIFO and not counted,
like the words taken before the fall. After a core reset shorter than 16 ns,
the edge in the race can fall in the first cycle after the reset ends. As
with ``rst_fabric_n``, the fall of ``cmd_ready`` is not aligned with
``clk_fabric``, so the host's register that samples it at the race edge can
see it change. The system that asserts ``rst_core_n`` still tells the host,
which restarts its streams as above.

A core reset shorter than 2 ns is not allowed, and its outcome is not
specified. In the worst case it reaches only the command path. The command
FIFO's write side is then reset alone, while its read side and ``cmd_avail``
stay on the core reset, so the write pointer's jump to 0 makes the core read up
to 15 earlier command words again, or FIFO entries never written (power-up
contents), and decode them as commands with no error event. ``cmd_ready`` then
stays low until the next core reset.

The fabric side acknowledges a core reset at the first ``clk_fabric`` edge at
which both the synchronized request and the gating flop ``core_req_seen_q``
are 1 (specification, Functional ECOs riser_prx_eco1 and riser_prx32_eco2,
Core reset at the command port). The flop is set at the first edge at which
it sees the request after the command path's reset has ended, the third
after ``rst_core_n`` rises at the earliest, and a fabric reset does not clear
it. After a fabric reset the synchronized request is 1 again after the
fourth edge after ``rst_fabric_n`` rises. The released levels acknowledge at
the edge after the request is first seen. The general rule above then gives
these edges, later than the released levels':

.. list-table::
   :header-rows: 1

   * - reset
     - ``cmd_ready`` and ``res_valid`` rise at
   * - ``rst_core_n`` alone, of any length from 2 ns
     - the seventh ``clk_fabric`` edge after ``rst_core_n`` rises, or the
       eighth when ``Tc`` exceeds ``Tf / 3``
   * - ``rst_fabric_n`` alone
     - the sixth ``clk_fabric`` edge after ``rst_fabric_n`` rises, whatever
       its length, as at the released levels
   * - both, ``rst_fabric_n`` rising with or after ``rst_core_n``
     - the ninth ``clk_fabric`` edge after ``rst_fabric_n`` rises, or the
       tenth when ``Tc`` exceeds ``Tf / 3``
   * - both, ``rst_core_n`` rising 100 ns or more after ``rst_fabric_n``
     - the seventh ``clk_fabric`` edge after ``rst_core_n`` rises, or the
       eighth when ``Tc`` exceeds ``Tf / 3``

Where a row gives two edges, the phase of ``clk_core`` decides. The edges
hold at every ratio in the range. A skew between the branches of the
``rst_core_n`` net inside the block acts as a later rise at
``u_reset_core_fabric`` and can add an edge, but never keeps the port
closed.

The result port runs on as at the released levels up to the edge at which
``res_valid`` falls, when the fabric side first sees the core's request.
Result words already in the FIFO are offered until then, and a word taken is
delivered whole. The result FIFO's read side is cleared at that edge, and a
record begun at the port is cut there.

Clock ratios
------------

Every port rule above holds for a ``clk_core`` period ``Tc`` from 6.25 ns
(160 MHz) to 100/14 ns (140 MHz, given as 7.142 ns in the constraints)
against a ``clk_fabric`` period ``Tf`` of 20 ns, at any phase between the
clocks. Rules given as formulas take the actual periods, and every threshold
is a fraction of ``Tf`` (6.667 ns is ``Tf / 3``), so the formulas also hold
with either period a little off its nominal value. Figures in nanoseconds
are those at ``Tf`` = 20 ns exactly, and where one falls on an end of the
range the formula decides (Command stream rate). Inside the core every
schedule counts core cycles and samples, so with the samples strobed at the
same core cycles, and each command decoded at the same sample count, a run at
any period in the range gives the same dumps, records and register values at
the same core cycles. The outcomes below meet the crossings. For each, the
design fixes what the second column gives at every ratio and phase, and the
third column is what the two periods and the phase decide, so that a
testbench derives it from the periods of the run or accepts any value in the
range given.

.. list-table::
   :header-rows: 1

   * - outcome
     - fixed
     - depends on timing
   * - command acceptance
     - words 0 to 7 of a burst from an idle stream at consecutive edges, a
       data word never held by its own decoding, every word taken decoded
       once and in order
     - the first word refused and the edge of every later word, by the rule
       and table in Command stream rate, and the edges of data words behind
       waiting words
   * - result back-pressure
     - a word offered is held until taken, read-backs and error events wait
       for room and are never dropped, records of one channel in dump order,
       no record dropped in a batch in which every channel of a lane gains
       lock while ``res_ready`` is 1, provided that the decoder writes no
       record (read-back or error event) during the lane's pass
     - the edge at which each word is offered, 60 to 80 ns after its write
       when the FIFO and the port register hold no earlier word. A decoder
       record written during the pass sits between two dumps and takes room
       from the next ones, so whether records are then dropped depends on
       its length and on when it is granted
   * - records dropped under back-pressure
     - with ``res_ready`` held at 0 from a point at which the core has seen the
       result FIFO empty, the FIFO and the port register together hold 17
       words, counting a word already waiting at the port. An empty port
       register takes the first word written, and the core sees that room by
       the third ``clk_core`` edge after the fourth ``clk_fabric`` edge after
       the write. From then on each record offered is taken when the free
       words hold it (5 for a late stamp, at ``riser_prx32_eco2`` with the
       words of the records arriving in its cycle) and is otherwise dropped,
       refused (a stamp of ``riser_prx32_eco1``) or held back (a read-back or
       error event)
     - which records are dropped while ``res_ready`` toggles or the FIFO
       drains during a pass, because the core sees the room two to three
       ``clk_core`` cycles after each transfer
   * - drop counts
     - every record that ``result_mux`` drops is counted once (in
       ``riser_prx32_eco1`` a stamp when it is lost, never when it is
       refused). Between core resets the count that an event carries
       therefore equals the records missing at the port since the previous
       count, less those lost with a FIFO in a reset, which are not counted.
       A core reset clears the pending count, and the records held in
       ``result_mux`` when it is asserted are lost uncounted, so the reset
       event and the first count after it carry none of them
     - the value of the count wherever the dropped records depend on timing,
       and whether a record dropped near the decoding of a rejected header
       or STATUS read is counted in that answer or the next, because the
       header reaches the decoder one ``clk_fabric`` edge and two to three
       ``clk_core`` edges after it is taken
   * - late stamps (``riser_prx32_eco1``)
     - with ``res_ready`` at 1 from a point at which the core sees the result
       FIFO empty and through a lane's pass in which the decoder writes no
       record, every stamp of the pass is taken on time and every owed stamp
       whose turn falls on a locked dump of the pass is sent there, because
       the core sees at least 8 of the 16 words free at each dump. At
       ``riser_prx32_eco2`` a late stamp needs at most 8 (Late stamps), so
       this holds there as well. A stamp refused at its third turn is lost
       and counted, and the lateness is 1, 2 or 3 times ``TRACK.length``
     - under partial ``res_ready`` or a stall that ends inside a pass, or
       with a decoder record written during the pass, which stamps are
       refused, the turn at which an owed stamp is sent (its lateness) and
       whether it is lost, and with that the drop count
   * - dumps inside a fabric reset
     - records offered while the core sees the reset are dropped and counted,
       stamps in ``riser_prx32_eco1`` owed
     - which dumps fall inside. The core sees the reset from the third
       ``clk_core`` edge after ``rst_fabric_n`` falls to the fourth
       ``clk_core`` edge after the fifth ``clk_fabric`` edge after it rises
   * - first transfer after each reset
     - ``cmd_ready`` and ``res_valid`` low from the fall of ``rst_fabric_n``,
       or from the third ``clk_fabric`` edge after the fall of ``rst_core_n``,
       until they rise together at one edge, the reset event the first
       result with the resets seen, the first word taken decoded as a header.
       At ``riser_prx_eco1`` and ``riser_prx32_eco2`` ``cmd_ready`` is low
       at every edge 16 ns or more after the fall of ``rst_core_n`` (Resets,
       Core reset at riser_prx_eco1 and riser_prx32_eco2)
     - the edge at which they rise, by the release table in Resets (at
       ``riser_prx_eco1`` and ``riser_prx32_eco2`` the table in Core reset
       at riser_prx_eco1 and riser_prx32_eco2), and whether
       ``cmd_ready`` is high at the edges after ``rst_core_n`` falls up to
       and including the one at which it falls, which follows the free
       count. At ``riser_prx_eco1`` and ``riser_prx32_eco2``, only whether
       an edge less than 16 ns after the fall takes a word
   * - command words lost at a core reset
     - the words taken at the edge at which ``cmd_ready`` falls and at the
       two edges before it are lost and their number (0 to 3) is reported.
       They are accepted while the core is in reset, or after a short core
       reset has ended, a deviation of the released levels (Resets).
       ``riser_prx_eco1`` and ``riser_prx32_eco2`` take no word at an edge
       16 ns or more after the fall of ``rst_core_n`` and report 0
     - how many earlier words were still in the command FIFO and are lost
       uncounted, which depends on how far the decoder had read, and at
       ``riser_prx_eco1`` and ``riser_prx32_eco2`` whether a word is taken
       at an edge less than 16 ns after the fall, lost uncounted

Every edge count in this section assumes that each synchronizer resolves at
the first receiving edge after its input changes, which is what the
simulator shows when no edge of one clock falls on an edge of the other. A
testbench that keeps the edges of the two clocks apart can therefore expect
the values given, and one that lets them coincide cannot. In silicon a
synchronizer that resolves a period late adds one edge of its receiving
clock, so that ``cmd_ready`` (at ``riser_prx_eco1`` and ``riser_prx32_eco2``
``res_valid`` alone) falls at the fourth edge after ``rst_core_n``.
