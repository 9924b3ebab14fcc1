Design review
=============

The plan was reviewed against the customer's requirements before design
work, by reviewers who had no part in it and worked concrete cases through
it. Each fault below was fixed in the plan before the specification was
written. The last column names the bench run (``+test=NAME``) or flow run
that covers it. The status of each run is in the run table (Runs).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A Doppler neighbour at 0.41 of the peak power is inserted first and
       the true peak, adjacent to it, is dropped. In code, cell 99 at 0.09 P
       blocks cell 100 at 0.49 P.
     - high
     - Three-cell local-maximum filter along code phase ahead of the list. A
       candidate is dropped only by an adjacent entry at least as strong,
       otherwise it is inserted and clears weaker adjacent entries. A
       repeated cell updates its entry.
     - ``peak_spread``, hand-off records against the model's list
   * - DR-2
     - A peak at code phase 255 spreads to 254 and 0, and the insertion of
       255 would have to remove two entries in the one-cycle update.
     - medium
     - The local-maximum filter is circular (cell 0 waits for cell 255), so
       only Doppler neighbours reach the list. The specification fixes which
       entries are cleared and which slot is taken.
     - ``peak_spread`` (wrap and diagonal neighbours); placed timing of the
       peak-list loop
   * - DR-3
     - One emitter is found again on every sweep and takes every free
       channel.
     - medium
     - Handed entries are marked and never handed again. A candidate is
       compared with the origin cell of every busy channel, one channel a
       cycle, before a hand-off.
     - ``one_emitter`` (several sweeps, exactly one channel assigned)
   * - DR-4
     - A loop update takes effect one or two batches after its dump,
       depending on the queue, and the tracking is no longer bit-exact.
     - medium
     - Every mailbox entry carries the batch at which it is applied. An
       update from batch b is applied at the visit in batch b + 2. Dumps
       carry their batch number.
     - ``tracking`` and ``workload``, symbols and stamps word for word
   * - DR-5
     - A hand-off written to the state memory while the channel's words are
       in flight is overwritten by the write-back.
     - medium
     - Every write to channel state goes through the mailbox and is applied
       at the channel's visit. Host commands name their batch from the
       sample count at decode.
     - ``tracking`` (host start, stop and read at several sample phases)
   * - DR-6
     - The state memory powers up unknown, so dump strobes and
       ``res_valid`` go unknown and every channel may start enabled.
     - medium
     - One reset enable flop per channel gates dumps and write-backs. A start
       writes all four words before it sets the flop. The first block of a
       dwell writes the surface without reading it. A disabled channel reads
       back as 0.
     - four-state simulation (``xcheck``); gate simulation from all ones
   * - DR-7
     - A registered ``res_ready`` offers a word twice or loses it.
     - medium
     - ``res_ready`` drives the output register's load enable and the
       result FIFO read. ``cmd_ready`` stays registered with two words of
       FIFO margin.
     - ``backpressure`` (random ``res_ready`` and ``cmd_valid``)
   * - DR-8
     - A fabric reset in the middle of a spectrum load leaves the decoder
       expecting data words and writes later packets into the spectrum
       memory. A flush cuts a record and leaves a tail that reads as a
       header.
     - medium
     - Either reset empties both FIFOs, returns the decoder to expecting a
       header and ``result_mux`` to a record boundary. Records are written
       whole or not at all. The first result after a reset is a reset event.
     - ``reset_core`` and ``reset_fabric`` (in mid-packet and in a spectrum
       load, then an access in the first cycle after the reset ends)
   * - DR-9
     - The core reset clears ``cmd_ready`` between ``clk_fabric`` edges, so
       a word can be accepted after the core is in reset, and the port
       outputs change outside their budget.
     - medium
     - The core reset reaches the fabric port registers through a
       ``clk_fabric`` synchronizer. Words accepted in the window are counted
       in the reset event.
     - ``reset_core`` (reset asserted at several phases of ``clk_fabric``)
   * - DR-10
     - ``res_ready`` held low for milliseconds stalls the loop filter and
       the lanes, and the capture overwrites unread ring words.
     - low
     - Records that do not fit are dropped and counted. No record ever
       stalls the loop filter, a lane or the engine.
     - ``backpressure`` (``res_ready`` low until the FIFO fills, drop count
       checked, tracking continues)
   * - DR-11
     - A spectrum load during a search waits on the single-port spectrum
       memory, and a stop command behind it waits too.
     - low
     - A command that needs the spectrum memory during a search is rejected
       with an error event.
     - ``regs_errors`` (load during a search, then a stop)
   * - DR-12
     - A dwell of four blocks needs four blocks 17,500 cycles apart, so a
       figure per Doppler bin reads at least 52,500 cycles against the limit
       of 3,000.
     - low
     - ``doppler_step_cycles`` counts one block from the first ring read of
       its load to the end of its power pass, waits for samples excluded.
       A dwell of N blocks takes N block periods per bin.
     - ``workload`` prints ``FIGURE doppler_step_cycles``
   * - DR-13
     - At the planned die the second macro band leaves a 25 um gap below the
       keep-out, through which every net between the butterfly channel and
       the south must pass.
     - high
     - The butterfly channel is at least H/4 - 77 um deep, so the band lies
       60 um below the keep-out, and the band is set in at least 120 um from
       the west edge with a similar gap at the east.
     - floorplan check; global route overflow; clock insertion against
       2.7 ns
   * - DR-14
     - The bank pair fits west of the keep-out only over a narrow range of
       die size.
     - medium
     - Utilization is defined on the scan-inserted netlist. The floorplan
       script derives the outline from the measured area, checks the fit
       condition, and otherwise places the bank pair in a full-width band
       below the keep-out.
     - floorplan stage log and floorplan check

Later findings
--------------

These were found while the reference model was written, by running the
model on the bench cases, and were reviewed as changes to the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - With auto hand-off on from the first step, an emitter at bin 4 is
       handed off at bin 3, half a step away, before bin 4 is searched. The
       true peak is then adjacent to a busy channel's origin and is skipped.
     - medium
     - None in logic. An entry is final only once the next bin has been
       searched, so the specification says that auto hand-off is switched on
       after the first sweep. The workload and ``peak_spread`` cases do so.
     - ``workload``, ``peak_spread``
   * - DR-16
     - A host CHANNEL_START for a lane, decoded 32 to 47 samples after a
       block boundary, holds the lane's single command entry while a
       hand-off waits for it. The hand-off entry is then written after its
       own visit and its tag matches only 16 batches later.
     - medium
     - Each lane has two command entries, one for the hand-off and one for
       the host. At a shared visit the hand-off entry is applied first.
     - ``workload`` (a host start decoded while a hand-off waits in the
       lane, twice)
   * - DR-17
     - One emitter with BPSK data: a data transition weakens the true bin's
       block, and the side cells two bins apart, which are not adjacent,
       both get channels.
     - medium
     - Adjacency in the list stays one bin, as the requirements define it.
       The hand-off's busy-channel check takes a wider window: a cell within
       one code phase and two correlation bins (1 to 4 Doppler steps) of a
       busy channel's origin counts as served. The model study
       ``model/bpsk_study.py`` (one BPSK emitter, 432 runs a dwell setting
       over half-bin and full-bin steps, offsets, bit periods, code phases
       and seeds) gave a second channel in 55 runs at dwell 1 and 27 at
       dwell 2 with adjacency alone, all at the half-bin step, and in none
       with the window; every run handed the emitter off once.
     - ``one_emitter`` run, second case ``bpsk_sides`` (one emitter, data
       transitions in every block of its true bin, exactly one hand-off; two
       before the change)
   * - DR-18
     - Channels that lock in the same batch send their first-lock stamps
       and symbols in one burst, faster than the fabric side drains them, so
       the 16-word result FIFO can overflow (about 10 words in 20 cycles
       against 7 drained with two lanes).
     - low
     - The records that do not fit are dropped and counted (DR-10). The bench
       cases keep their bursts below the FIFO's depth.
     - ``backpressure``
   * - DR-19
     - One tagged update entry per channel (53 bits) costs 848 flops a lane,
       about 107,000 um2 for two lanes with scan flops, for a value that is
       needed only between a dump and the visit two batches later.
     - low
     - The update is written into word 2 of the channel's state, which holds
       only the cleared integrators after a dump, and is added to the NCO
       fields at the write-back of the visit in batch b + 1, so the words
       fetched for batch b + 2 carry it.
     - ``tracking`` and ``workload``, symbols and stamps word for word
   * - DR-20
     - A host that makes no command errors never learns that result records
       were dropped, because only error events carry the drop count and the
       sweep-done event uses that field for the step count.
     - low
     - STATUS bits 31:16 read the pending drop count without clearing it.
     - ``backpressure`` (STATUS read after the first stall against the next
       error event's count)

Second review of the plan
-------------------------

These cases were found by a second reading of the plan against the
requirements. Each was worked through the specification and the RTL as they
stood, and has its own bench run. DR-22, DR-23 and DR-25 already held in the
RTL and are now stated in the specification. DR-21 and DR-24 changed the
specification, the reference model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-21
     - Eight strong bursts are handed off and their entries stay marked in
       the list for ever. A ninth, weaker platform finds no free entry and is
       below the weakest one, so it is dropped on every sweep while channels
       are free, even after the eight bursts have ended.
     - high
     - A handed entry still suppresses its neighbours but gives way to any
       new cell that needs a slot. Every entry expires when the last block of
       its bin's dwell is searched again. A hand-off attempt that meets a
       served cell marks it and goes on with the next entry, so found-again
       cells do not use up a step's hand-off. With the expiry a candidate
       can no longer meet its own cell, so the same-cell rule was removed.
     - ``reacquire`` (nine emitters, nine hand-offs); ``one_emitter`` and
       ``workload`` unchanged
   * - DR-22
     - The processor sends a register read and then holds ``res_ready``
       low. Symbol records fill the result FIFO, and if the read-back were
       dropped like a symbol record the processor would wait for ever. The
       same holds for the error event of a rejected spectrum load.
     - high
     - Already held: read-back records and the decoder's error events wait
       for room and hold the command stream, and only symbol, stamp, hand-off
       and sweep-done records are dropped. The rule is now stated in the
       interface specification.
     - ``backpressure`` (replies sent during the second stall)
   * - DR-23
     - A channel dumps burst A in batch b, is stopped or restarted at the
       visit in batch b + 1, and starts burst B before b + 2. If A's loop
       update were applied at b + 2, B would start with A's carrier and code
       rate.
     - high
     - Already held in the RTL: a start writes all four state words and
       suppresses the fold at its visit, a stop clears the enable flop so
       nothing is written back, and the loop filter restarts its history on
       the first dump after a start. The specification now states it.
     - ``reuse`` (restarts at the visit after a dump, read back before the
       first new dump)
   * - DR-24
     - An asynchronous core reset during a search clears the spectrum
       memory's address and enable registers between clock edges and can
       corrupt stored words. The processor restarts the search without a
       reload and every later correlation is wrong, with no error.
     - high
     - A core reset makes every SRAM's contents undefined. A spectrum-valid
       flag, cleared by the core reset and by the start of a 256-word load
       and set by its last word, gates SEARCH_START, which is otherwise
       rejected with event code 4. STATUS bit 1 reads the flag.
     - ``reset_core`` (the flag read after power-up, after a core reset and
       after short, whole and cut loads)
   * - DR-25
     - The list is full, and a candidate in the next bin beats an adjacent
       entry. If the candidate took the weakest slot and cleared the
       adjacent entry, the weakest unrelated entry would be lost and only
       seven entries would remain.
     - medium
     - Already held: the insertion rule writes the candidate into the lowest adjacent
       weaker entry and uses a free or weakest slot only when no adjacent
       entry is removed.
     - ``replace_adjacent`` (the weakest entry handed off later)
