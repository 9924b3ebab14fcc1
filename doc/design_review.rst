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

Derivative riser_prx32
----------------------

The section Derivative riser_prx32 was reviewed from the requirements and the
specification alone. Each finding was then checked against the RTL and the
reference model. Where the logic already behaved well, the specification was
corrected. Where the fault is avoided by the host, the rule is now stated in
the interface specification, the reference model reports a command that
breaks it, and the bench cases keep it. The reviewer's numbering is kept.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R32-1
     - All 32 channels busy and an unhanded entry waiting. A CHANNEL_STOP 20
       written 36 samples into block m + 1 frees channel 20, due at batch
       16 (m + 1) + 4. The attempt ends 43 to 48 samples in and hands the
       entry to channel 20 for that visit, where the stop wins, so channel
       20 is disabled but busy with the entry's cell.
     - high
     - Host rule: while a search runs, no command but CHANNEL_READ is
       decoded from 4 samples before to 56 after a block boundary
       (interface, Shared resources). The busy table already changes when
       the host entry is written, not at decoding, so a fabric reset during
       a waiting start leaks nothing. The text now says so.
     - the model's step-window check, strict on every case; ``workload`` at
       ``riser_prx32`` (host starts at offsets 64 to 200 during the search,
       a host and a hand-off entry pending in one lane three times)
   * - R32-2
     - The scan of an attempt (338 cycles at 32 channels) passes free
       channel 20 at its cycle 28, and a host CHANNEL_START 20 is written at
       cycle 30 for the same visit. The host entry decides the channel, and
       the commit then writes the entry's cell into the busy table. A
       SEARCH_START or CTRL write during an attempt had no stated outcome.
     - medium
     - Host rule of R32-1, which covers SEARCH_START and CTRL writes too.
       Both meetings are rows of Shared resources.
     - as R32-1
   * - R32-3
     - At L = 4 with aligned hand-off starts, all 32 channels gaining lock in
       one batch offer 10 words every 20 core cycles against 7.14 drained,
       so about 14 of 64 records (stamps) are dropped with ``res_ready`` at
       1. Lock is updated anyway, so a dropped stamp is never sent again.
     - high
     - RTL: lane 1 counts its batches from the sample count less 8, so its
       pass starts half a batch (547 cycles) after lane 0's and the passes
       never overlap. The peak is 5 words every 20 cycles, as at
       ``riser_prx``. Lane 0 and ``riser_prx`` are unchanged (same netlist as
       release 1.0). The model visits lane 1 8 samples later, and the batch
       rules hold at both lanes (specification, Derivative riser_prx32). No
       stamp-owed flop was added, so a stamp dropped when the host holds
       ``res_ready`` low is still not sent again.
     - ``lock_burst`` (32 channels gain lock in one batch with ``res_ready``
       at 1, a stamp from every channel, drop count 0), which fails on the
       earlier RTL; the workload and tracking runs at two lanes
   * - R32-4
     - The plan gave saturation of the drop count after 64 ms (128 ms at
       ``riser_prx``). With hand-off and sweep-done records it is 1,040,000
       records a second, 63 ms (124 ms). The reviewer's 1.5 records a dump
       cannot occur, because a dump that gains lock follows one with none.
     - low
     - Text: figures corrected in Result path load. The interface says how
       the host clears a saturated count (a rejected header, whose event
       carries and clears it). No logic change.
     - ``backpressure`` (STATUS against the next bad-command event, drops
       against records missing); saturation is not run
   * - R32-5
     - ``rst_core_n`` falls after the host took the header and first word of
       a stamp record. ``res_valid`` falls at the third or fourth
       ``clk_fabric`` edge, also under a word not yet taken, the last word
       never comes, and the reset event is the next word.
     - medium
     - Host rule (interface, Resets): the system that asserts ``rst_core_n``
       tells the host, which drops the record in progress and reads the next
       word as a header. The text now says that a reset withdraws an offered
       word and overrides the never-dropped rule. The RTL is unchanged.
     - ``reset_core`` (core resets in mid-traffic at several ``clk_fabric``
       phases; the testbench drops the record in progress and requires the
       reset event next)
   * - R32-6
     - A core reset at data word 200 of a SPECTRUM_LOAD. The host keeps
       offering word 201, ``cmd_ready`` rises in the cycle the reset event is
       offered, and a word such as 0x01080001 is decoded as a REG_WRITE of
       TRACK.
     - medium
     - Host rule (interface, Resets): told of the core reset, the host
       withdraws the word it offers, drops the rest of the packet and starts
       again with a header. No new opcode.
     - ``reset_core`` and ``reset_fabric`` (the testbench withdraws
       ``cmd_valid`` and its queued packets at each reset, in mid-packet
       too)
   * - R32-7
     - A core reset moves the result FIFO's write pointer from 13 to 0, three
       Gray bits at once. If they pass their synchronizers an edge before the
       reset request, the fabric side could show 19 words and the stale word
       at address 13, and likewise the core for the command FIFO.
     - medium
     - None needed: the pointer and the request cross through two-flop
       synchronizers of equal depth, the pointer acts only through a
       registered empty flag or free count one edge later, and the request
       blocks reads and writes from the edge it is seen. Stated in the
       specification, Resets.
     - ``reset_core`` and ``reset_fabric``; sign-off's clock-domain crossing
       check. The one-edge lead is shown from the RTL, and no simulation adds
       a synchronizer delay.
   * - R32-8
     - CHANNEL_START 5 and then 3 on lane 0, back to back. If channel 3's
       batch were taken at decoding (n = 1,000, batch 64), its entry would be
       written after the slot 3 visit of batch 64 and match 16 batches later.
     - medium
     - Text: the RTL takes the batch from the sample count in the cycle
       before the entry is written, after any wait, and changes the busy
       table then. Channel 3 is written at the slot 5 visit of batch 64
       (sample batch 65) and starts at batch 67.
     - ``host_wait`` at ``riser_prx32``: CHANNEL_START 5, 3, 21 and 19 back
       to back from batch phase 4. Channels 3 and 21 start three batches after
       channel 5 and channel 19 three batches later, checked by read-back, and
       a read behind them is answered only once lane 1 has applied its entry.
       The run fails on RTL that takes the batch at decoding. ``tracking``
       (commands written at decoding, batch phases 2 to 10). The model still
       takes n at decoding and reports a command whose lane entry is pending,
       so no case holds a waiting command.
   * - R32-9
     - Software tells the levels apart with CHANNEL_READ 16 at boot. At
       ``riser_prx32`` the answer waits for the visit in batch n / 16 + 2,
       and with ``fe_sample_valid`` idle the decoder holds the command
       stream until a reset. ID is the same at both levels.
     - medium
     - RTL: STATUS bits 3:2 read ``LANES - 1``, 0 at ``riser_prx`` (same
       netlist as release 1.0) and 1 at ``riser_prx32``. The model and the
       interface's STATUS row give the field.
     - ``regs_errors`` at both levels (STATUS read right after reset with no
       samples). ``host_wait`` at ``riser_prx32``: CHANNEL_READ 31 before the
       first sample holds ``cmd_ready`` low for 40 us, with 6 of the 14
       words behind it refused, and its read-back comes in lane 1's pass
       over batch 1, once samples arrive.
   * - R32-10
     - Global routing of ``6e007c6`` ends 14 tracks over on 13 gcell edges
       after repair (13 on 11 after timing repair) at x = 778 to 1,008 um,
       y = 590 to 612 um, where the configuration registers', the ring's
       south pin and the corridor's nets meet. The detailed router ended with
       0 violations on that layout.
     - low
     - None in the floorplan. The overflow is against the global router's
       reduced capacity (cuts of 0.65, 0.5 and 0.15 on Metal2, Metal3 and
       Metal4 to Metal5), 1 to 2 tracks on each edge, and the router reports
       free tracks on every such edge, with its tightest area at 96% of
       what detailed routing can fill. On the layout of ``3d380a8`` it is 3
       tracks on 3 edges after repair.
     - global route and detailed route of ``3d380a8`` (0 router violations);
       sign-off ``routing``, ``antenna`` and ``drc`` of the closure run
   * - R32-11
     - The south pin region ends at x = 971.84 um, 40 um short of the lane
       memories, and the corridor starts at x = 822.83 um, so 149 um of the
       region lies under it. Only the placement of ``6e007c6`` (x = 432.48 to
       787.68 um) kept every pin west of the corridor.
     - low
     - Text: the plan states the region as the floorplan stage sets it and
       drops the claim. Pins may stand at the corridor's foot.
     - floorplan stage of ``6e007c6``; floorplan check (pin sides and
       layers)
   * - R32-12
     - The outline was derived from the synthesized netlist with flops
       counted as scan twins, 1,061 um2 below 53%, not from the scan-inserted
       netlist. Outline gave 36,084 cells, Parameters and sizes 36,161 with no
       run named.
     - low
     - Text: the rule is that of ``riser_prx``. Scan insertion only swaps
       flops and reuses the ``scan_out`` buffers (at most eight
       ``sg13g2_buf_1``, 58 um2), so the twin count is the scan-inserted
       area. The 36,161 is named as the trial synthesis of ``9276d42``.
     - floorplan stage of ``6e007c6`` (709,334.2 um2, 52.96%); floorplan
       check (utilization)
   * - R32-13
     - "About 54% of the channel, close to the block's 53%" compared a cell
       density with a utilization that counts the SRAMs as full. In the
       detailed placement of ``6e007c6`` the lane channel holds 278,863 um2
       of cells (55.0%), against 40.5% for the block outside SRAMs and
       keep-out.
     - low
     - Text: the plan gives both placed densities and drops the comparison.
     - detailed placement of ``6e007c6``, measured once on its DEF; no check
       holds a limit
   * - R32-14
     - A strobe in the first cycles after ``rst_core_n`` rises meets a capture
       held by the two-flop ``reset_sync``, whose release can resolve a cycle
       late. Samples were numbered only "from the core reset", so every later
       timestamp was ambiguous by one sample.
     - low
     - Text (interface, Resets): strobes at the first two ``clk_core`` edges
       are ignored, one at the third may count, all from the fourth count,
       and the first counted is sample 0. The RTL already acts so.
     - every bench run (a strobe at the second edge after each release must
       not count) and ``reset_core``; the third edge is not simulated
   * - R32-15
     - When the synchronizer resolves a cycle late, ``cmd_ready`` falls at the
       fourth ``clk_fabric`` edge after ``rst_core_n`` falls, and words are
       accepted at edges 1 to 4, four against "at most three".
     - low
     - Text: the count is of the words accepted at the edge where
       ``cmd_ready`` falls and the two before it, which the host can count
       itself. A word at edge 1 in the late case is lost uncounted with the
       FIFO's words. The RTL counts exactly this window.
     - ``reset_core`` (resets at five ``clk_fabric`` phases, the count checked
       against the words accepted)
   * - R32-16
     - A REG_WRITE of CODE0 to CODE7 takes 16 core cycles and a lane pass 320
       to 326. A write inside a pass gives channels a code of old and new
       words for one batch, and a one-word write between the lanes' starts of
       slot s gives channels s and 16 + s different values.
     - low
     - Host rule (interface, Registers): while a channel is enabled, CODE,
       LOOP and TRACK are written between passes, at batch phases 6 to 15
       (6, 7, 14 and 15 at ``riser_prx32``, whose lane 1 passes from phase
       8).
     - the model's lane-register check, strict on every case; no case writes
       these registers while a channel runs

Functional ECO riser_prx32_eco1
-------------------------------

The section Functional ECO riser_prx32_eco1 of the specification and the
interface's Late stamps were reviewed from the requirements, the
specification and the interface alone, by working the cases named in each
row. The first version offered a late stamp at any later dump, took it when
three words were free, kept the marks in flops with enables, counted refused
stamps in ``result_mux`` on their last offer, and took ``TRACK.length`` as
constant. Every finding below changed the specification and the RTL patch
before the ECO's testbench was run, except ECO-4, which is stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - ``TRACK.length`` 4, all 32 channels gain lock in batch b with
       ``res_ready`` at 0 until b + 10, then at 50% duty. At b + 12 each
       dump offers a late stamp and a symbol (5 words) while about 3.6 words
       drain a dump, so the late stamps take the room and the symbols of
       channels 11, 12, 14, 15, 24, 25, 27, 28, 30 and 31 are dropped, which
       ``riser_prx32`` delivers at 14% duty.
     - high
     - A late stamp is offered only at a locked dump and taken only when the
       FIFO has room for five words, its own three and its dump's symbol.
     - ``lock_burst`` (bursts behind a full FIFO, then 50% duty, every symbol
       and stamp against the model, each late stamp followed by its symbol)
   * - ECO-2
     - A CHANNEL_STOP entry written in the cycle after the late offer is
       decided and before the mark is updated counts the stamp as lost, and
       the stamp is then taken (counted and delivered) or refused and owed
       again (counted twice at the next start).
     - medium
     - A stop or length change in the phase step takes the turn away before
       the offer is made. One in the frequency step acts after the dump's
       update, so the stamp is counted once.
     - ``lock_burst`` (a stop while owed, outside the decision cycle); a stop
       in the decision cycle itself is not simulated
   * - ECO-3
     - ``TRACK.length`` 4, a stamp refused twice, then a REG_WRITE of length
       8 at phase 6 while channels are enabled (allowed by Registers). The
       late stamp carries lateness (1 + 1) x 8 = 16, and the host computes a
       lock time 64 samples early.
     - medium
     - A REG_WRITE to TRACK that changes the length as taken ends every owed
       stamp, counted as lost. A write that keeps the length changes nothing.
     - ``lock_burst``, case ``late_length`` (a write that keeps the length
       counts nothing, one that changes it counts the four owed stamps)
   * - ECO-4
     - A lock gained between a stop's entry and its visit, with the stamp
       refused, leaves the stamp owed on a stopped channel, counted only at
       a later start, or never.
     - low
     - Stated in the interface (Late stamps): it is counted at the
       channel's next start or length change, and not if a core reset comes
       first. No fix, because the loop filter does not see the lane's
       pending entry.
     - not simulated
   * - ECO-5
     - 105 new flops on the nearest leaf nets of the clock tree can give a
       leaf buffer more than the library's fanout of 8.
     - medium
     - The marks sit behind 32 new clock gates, so only 32 gate inputs and
       the stamp slot's 9 flops join the tree. The ECO stage adds a leaf
       buffer where a leaf would exceed 8 sinks.
     - sign-off's electrical and clocks checks, the project's clock check on
       the ECO's layout
   * - ECO-6
     - The 96 mark flops were clocked every cycle with enable multiplexers,
       against clock gating throughout.
     - low
     - One clock gate for each channel's three mark flops, enabled by its
       dump update, a stop of the channel or a length change.
     - sign-off's equivalence and gate-level bench of the ECO
   * - ECO-7
     - A stamp refused at gain dump k is sent late at dump k + 1, which is
       unlocked (a fade), with that dump's frequency and no symbol after it.
     - low
     - A late turn at an unlocked dump offers nothing and uses up the turn,
       so every late stamp comes from a locked dump, ahead of its symbol.
     - ``lock_burst``
   * - ECO-8
     - Older sentences say that every record made during a fabric reset is
       dropped and counted, and that a record that does not fit is dropped;
       ``L`` stood for both ``TRACK.length`` and the lateness.
     - low
     - The sentences name the ECO's exception, and the lateness is ``K``.
     - text
   * - ECO-9
     - A new lock with a stamp owed, a refused symbol and a stop in one cycle
       add 3 or more to the drop count; only "up to two stamps" was stated.
     - low
     - Stated: one cycle adds up to 33 lost stamps besides the other records,
       and the count saturates at 65,535.
     - text
   * - ECO-10
     - The released layout is at 52.96% utilization; the ECO's cells add to
       it, and no bound on added cells was given.
     - medium
     - The 53% is the figure held at the freeze; the ECO's layout reports its
       measured figure, and its sign-off configuration bounds the cells added
       and moved.
     - the ECO's run record and sign-off's frozen and goals checks
   * - ECO-11
     - ID and STATUS are those of ``riser_prx32``, so host software cannot
       tell whether late stamps may come.
     - low
     - STATUS bit 4 reads 1 in the ECO (reset value 0x14).
     - ``regs_errors`` (STATUS after reset)

Clock ratios
------------

The section Clock ratios of the specification and the interface's text on
the core clock range (the ``clk_core`` row, Command stream rate, the release
table in Resets and Clock ratios) were reviewed from the requirements and the
interface by a reviewer who had no part in them. Cases were worked from the
RTL and run in small simulations of the host interface, decoder and result
mux units outside the bench (both reset synchronizers, ``host_if``,
``cmd_decoder`` with one lane and ``result_mux``, also with the ECO's
``result_mux``), at periods in whole picoseconds with no clock edges
meeting. Every finding changed the text only, and the RTL of the released
levels is unchanged. CLK-2 and CLK-3 are a deviation from the requirements
that the released levels keep as an open item. ``riser_prx_eco1`` and
``riser_prx32_eco2`` remove it by functional ECO, and the faster grade is to
carry their fix (Functional ECOs riser_prx_eco1 and riser_prx32_eco2,
below).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - CLK-1
     - The command-rate table gave 11 for one-register reads at 6.25 ns and
       11 for rejected headers up to 7.142 ns, but both ends of the range lie
       on a threshold at 20 ns (``16 Tc = 5 Tf``, ``14 Tc = 5 Tf``). With
       ``Tf`` = 19.99 ns, or ``Tc`` = 7.144 ns, word 10 is refused first at
       some phases. The text said the figures held with ``Tf`` a little off
       20 ns.
     - high
     - Text (interface, Command stream rate): every threshold is written as
       its fraction of ``Tf`` (``Tf / 3``, ``5 Tf / 16``, ``5 Tf / 14``,
       ``6 Tf / 19``), the values at 20 ns hold for ``Tf`` of exactly 20 ns,
       and at the ends or off 20 ns the formula decides. 7.142 ns is named as
       the constraint value of 100/14 ns.
     - ``regs_errors`` at 7.142 ns, and at 6.25 ns through
       ``make bench-160``: every burst word's edge is computed from the two
       periods and the measured phase, and the figures at 20 ns are checked
       at 7.142 ns. No standing run offers a burst with ``Tf`` off 20 ns
       (the off-period run, ``reset_fabric``, offers none). Single runs of
       ``regs_errors`` at 7.142 ns with ``Tf`` at 19.99 ns, where word 10 is
       refused first at some phases, are in the run record Testbench and
       model at 160 MHz (Command bursts).
   * - CLK-2
     - A REG_WRITE stream at every edge and ``rst_core_n`` low for 200 ns.
       Words are taken at the first three ``clk_fabric`` edges with
       ``rst_core_n`` low, and the reset event reports 3. ``cmd_ready`` can
       even rise again in that window. The Clock ratios row said
       ``cmd_ready`` and ``res_valid`` are low while either half is in reset,
       and nothing recorded the conflict with "no port accepts a transfer
       while the logic behind it is in reset".
     - high
     - Text (interface, Resets and Clock ratios; specification, Resets): the
       ports fall at the third ``clk_fabric`` edge after ``rst_core_n``, and
       the window is stated as a deviation of the released levels, whose RTL
       is frozen. ``riser_prx_eco1`` and ``riser_prx32_eco2`` assert the
       core reset on the fabric side of the command path asynchronously from
       ``rst_core_n`` and release it through a ``clk_fabric`` synchronizer,
       and the faster grade is to carry that (specification, Functional ECOs
       riser_prx_eco1 and riser_prx32_eco2).
     - ``reset_core``: ``cmd_ready`` falls at the third or fourth edge and
       the words accepted in the window are counted in the reset event, as
       for DR-9 and R32-15. The deviation is kept at the released levels and
       listed as an open item. At the fixed levels, as CLK-3 and ECO2-4.
   * - CLK-3
     - ``rst_core_n`` low for 3 ns. Words offered in the first three cycles
       after it ends are accepted at the first three edges, since
       ``cmd_ready`` falls only at the third, and are lost. The reset event
       reports 3. The text said a word offered in the first cycle after a
       reset ends is not accepted.
     - high
     - Text (interface, Resets): that sentence holds for a fabric reset and
       for a core reset that rises after ``cmd_ready`` has fallen. For a
       shorter core reset, words offered up to and including the fall edge
       are accepted, lost and counted in the reset event. Same deviation and
       fix as CLK-2. Fixed at ``riser_prx_eco1`` and ``riser_prx32_eco2``,
       where no word is taken after the race edge until ``cmd_ready`` rises
       with the reset event.
     - ``make host-check`` at ``riser_prx`` (host unit bench, 7.142 and
       6.25 ns): a 3 ns core reset at three phases, with words taken at every edge after it ends
       up to the one at which ``cmd_ready`` falls (the third), 3 reported in
       the reset event and none answered, and the first word after
       ``cmd_ready`` rises decoded as a header. Not in the full-chip bench,
       whose core resets end after ``cmd_ready`` has fallen. The counted
       window itself is checked by ``reset_core`` (DR-9, R32-15). The
       deviation is kept at the released levels and listed as an open item.
       At ``riser_prx_eco1``, ``make host-check`` runs the fixed host side
       on the same resets with a REG_READ offered from the first cycle after
       each ends: ``cmd_ready`` falls with ``rst_core_n``, no word is taken
       until it rises with the reset event ``0x70010000`` at one edge with
       ``res_valid``, and the REG_READ is then answered. The released
       ``host_if`` fails it (``make host-check-broken``). Run record Host
       unit bench.
   * - CLK-4
     - ``res_ready`` at 1 through a lock-burst pass, and a REG_READ of 11
       registers decoded after the second dump. ``result_mux`` grants it in
       the gap, and the next dump finds room for its symbol only. The third
       stamp is dropped, or refused and owed in ``riser_prx32_eco1``. The
       text said no record is dropped and every stamp is taken on time.
     - high
     - Text (interface, Clock ratios, result back-pressure and late stamps;
       specification, Result path and Result path load): the claims hold
       while the decoder writes no record during the pass. A read-back or
       error event written then takes room from the next dumps, and what is
       dropped or refused depends on timing.
     - ``make host-check`` at ``riser_prx`` and ``riser_prx_eco1``, 7.142
       and 6.25 ns (host unit bench): a lock-burst pass of 16 dumps with
       ``res_ready`` at 1, once alone (all 32 records, count 0) and once
       with a REG_READ of 11 registers sent after the second dump (the
       read-back whole, records in dump order, the count equal to the
       records missing). Which records are dropped is reported, not
       checked (the third dump's stamp, and at 6.25 ns its symbol too).
       The bench has one lane and no late stamp, so the refused and owed
       stamp of ``riser_prx32_eco1`` is not run. ``lock_burst`` checks the
       pass without a decoder record in the full-chip bench. Run record
       Host unit bench.
   * - CLK-5
     - Ten one-register REG_READ headers and a REG_WRITE of four registers at
       every edge at 7.142 ns. The last two data words are held until edges
       20 and 21, behind the headers that still fill the FIFO. The text said
       data words are never held.
     - high
     - Text (interface, Command stream rate and Clock ratios; specification,
       Command path): a data word is never held by its own decoding (2 core
       cycles against one fabric period), and is held like any word while
       earlier words fill the command FIFO or the decoder waits.
     - ``make host-check`` (host unit bench): ten one-register REG_READ
       headers and a REG_WRITE of four registers offered at every edge. At
       least one data word is refused behind the headers, the four
       registers are written in order and every header is answered. The
       data words' edges are reported, not checked (14, 15, 20 and 21 at
       7.142 ns at ``riser_prx``). The same REG_WRITE from an idle stream
       goes at consecutive edges. ``regs_errors`` checks the REG_WRITE burst
       of 33 words at consecutive edges at both periods. Run record Host
       unit bench.
   * - CLK-6
     - By its wording the ``L + 4`` row covered CHANNEL_READ (``L`` = 3),
       which instead holds the stream until the lane's pass over the next
       batch, so a burst rule predicting word 10 is wrong (word 9 is refused
       until the lane answers). Headers without a record were not listed.
     - medium
     - Text (interface, Command stream rate; specification, Command path):
       ``L + 4`` names REG_READ and rejected headers, other headers take 2
       cycles, and CHANNEL_START, CHANNEL_STOP and CHANNEL_READ wait on the
       lane, so the formula does not apply to them.
     - ``make host-check`` (host unit bench): twelve CHANNEL_READ headers
       offered at every edge from an idle stream while the lane model holds
       its answer for 1000 ns. The decoder reads only word 0 until the lane
       answers, word 9 is refused first and the twelve read-backs arrive in
       channel order. Sixteen SEARCH_STOP headers then go at consecutive
       edges. The lane model answers after a fixed time, not after its pass
       over the next batch, and CHANNEL_START and CHANNEL_STOP are not
       offered. Run record Host unit bench.
   * - CLK-7
     - ``res_ready`` at 0 through a pass drops 26 records. A core reset
       follows, and the next rejected header reports a count of 0. The core
       reset clears the pending count and the records held in
       ``result_mux`` without counting them, against "the count equals the
       records missing since the previous count".
     - medium
     - Text (interface, Clock ratios, drop counts): the equation holds
       between core resets. A core reset clears the pending count, and the
       records held in ``result_mux`` when it is asserted are lost
       uncounted.
     - ``make host-check``: drops pending and one symbol held in
       ``result_mux`` when a core reset is asserted. The reset event is the
       only record after it and the next rejected header reports 0, against
       the symbols missing without the reset. Not in the full-chip bench.
   * - CLK-8
     - A burst of rejected headers at 7.142 ns pauses for three edges after
       word 11, and the next burst gets six words at consecutive edges, not
       eight, because reads not yet seen at the fabric side still count.
       "From an idle stream" was not defined.
     - medium
     - Text (interface, Command stream rate; specification, Command path):
       the stream is idle from the fourth ``clk_fabric`` edge after the
       decoder's read of the last word (the free count at the third,
       ``cmd_ready`` at the fourth), and a burst that starts earlier can get
       fewer words (it does behind words not yet read).
     - ``make host-check``: bursts starting at the fourth to sixth edge
       after the decoder's last read take words 0 to 7 at consecutive edges,
       and one starting four edges after a refused word, behind unread words,
       takes fewer. A burst starting in the three edges after the last read
       is not checked (it took as many words as from an idle stream). Not in
       the full-chip bench, where every burst of ``regs_errors`` starts from
       an idle stream.
   * - CLK-9
     - The specification put a fabric reset's span as the core sees it
       within one core period of ``rst_fabric_n`` falling and within
       ``Tf + Tc`` of its rise. The span starts at the third ``clk_core``
       edge after the fall and ends 4 ``Tf`` + 3 ``Tc`` to 5 ``Tf`` + 4 ``Tc``
       after the rise, so only the uncertainty is ``Tf + Tc``.
     - low
     - Text (specification, Result path): the start is uncertain by one core
       period and the end by one fabric period and one core period, as the
       interface's rule gives them.
     - ``make host-check``: fabric resets of 3 and 200 ns at four phases,
       with the core's link state falling at the third ``clk_core`` edge after
       ``rst_fabric_n`` falls and rising at the fourth ``clk_core`` edge after
       the fifth ``clk_fabric`` edge after it rises, and two records offered
       inside dropped and counted. Not in the full-chip bench
       (``reset_fabric`` runs its resets at every phase with ``clk_fabric``
       at 20.002 ns, but accepts a dump near an end on either side).

Functional ECOs riser_prx_eco1 and riser_prx32_eco2
---------------------------------------------------

The plan's section Functional ECOs riser_prx_eco1 and riser_prx32_eco2 was
reviewed from the requirements and the interface by a reviewer who had no
part in it (ECO2-1 to ECO2-4). The patched RTL and the written sections
were reviewed again later, with cases run in unit simulations outside the
project (ECO2-R1 to ECO2-R3). ECO2-5 and ECO2-6 are faults of the released
function found after release 1.4 by simulation of the fixed levels, and
ECO2-7 one found after release 1.5, and are removed there. The core reset change reverses the choice of DR-9 at the fixed
levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - ECO2-1
     - A late stamp reserves five words for its three. The pending count
       grows by 5 and falls by the 3 words written, so 2 words stay held for
       every late stamp taken, and after six late stamps in a row under
       back-pressure no late stamp is admitted again.
     - high
     - The stamp reserves its own 3 words, and only its admission counts the
       symbol's 2 (specification, Functional ECOs riser_prx_eco1 and
       riser_prx32_eco2, Late stamp's symbol room).
     - ``make DESIGN=riser_prx32_eco2 symbol-room-check`` (symbol-room unit
       bench, 7.142 and 6.25 ns): six late stamps in a row under
       back-pressure, the three refused then taken at their next dumps, and
       six more taken one at a time. A copy of ``result_mux`` that
       reserves five words fails (``symbol-room-check-broken``). Run record
       Symbol-room unit bench.
   * - ECO2-2
     - The stamp, first in the admission chain, is taken on the room before
       its cycle, and a hand-off record or sweep-done event arriving in the
       same cycle, which ``riser_prx32`` delivers, is dropped.
     - medium
     - A late stamp is admitted only where the room holds every record of
       its cycle as well (``5 + 2 s + 2 h + e`` words), and otherwise stays
       owed.
     - ``make DESIGN=riser_prx32_eco2 symbol-room-check``: a late stamp with
       a hand-off record at 6 and 7 free words, and with a sweep-done event
       at 5 and 6. ``riser_prx32_eco1``'s ``result_mux`` fails
       (``symbol-room-check-broken``). Run record Symbol-room unit bench.
       ``make DESIGN=riser_prx32_eco2 mux-cosim-check`` holds the
       ``result_mux`` rewritten for timing to this rule as first written
       (random co-simulation, every output at every cycle), and
       ``riser_prx32_eco1``'s fails it (``mux-cosim-check-broken``).
   * - ECO2-3
     - A 3 ns core reset whose request reaches the fabric side after the new
       synchronizer has released. ``cmd_ready`` rises for a cycle without
       the reset event, and the header taken then is lost. A zero-delay
       simulation cannot show it.
     - high
     - The gating flop ``core_req_seen_q``: the ``cmd_ready`` register is
       set only once the synchronized request has been seen after the new
       reset.
     - ``make DESIGN=riser_prx_eco1 reset-race-check`` (reset-race unit
       bench, 7.142 and 6.25 ns): the core side's copy of ``rst_core_n``,
       and with it the request, 0 to 20 ns late against the command path's
       reset, after 3 and 15 ns core resets at three phases (54 cases, 12 of
       them with the release first). A copy of ``host_if`` without the
       gating flop fails (``reset-race-check-broken``). Run record
       Reset-race unit bench.
   * - ECO2-4
     - The word taken at the race edge is lost, but the window count
       reports it as 0 or 1 words lost by layout and phase.
     - medium
     - The lost-word field reads 0 at the fixed levels, and the interface
       states the race and its width (Resets, Core reset at riser_prx_eco1
       and riser_prx32_eco2).
     - The fixed levels' full-chip bench expects the field at 0 in every
       reset event, the event ``0x70010000`` after each core reset of
       ``reset_core`` (run records ECO riser_prx_eco1 bench, coverage and
       mutant runs; ECO riser_prx32_eco2 bench, coverage and mutant runs).
       ``make DESIGN=riser_prx_eco1 host-check``'s fixed build expects the
       same event after each short core reset.
   * - ECO2-R1
     - ``rst_fabric_n`` falling 15 to 55 ns after ``rst_core_n`` rises. The
       core had its acknowledge and dropped its request before
       ``core_req_seen_q`` sampled it, and the fabric reset cleared the
       request's synchronizer, so ``cmd_ready`` stayed low for good.
     - high
     - RTL (commit ``b3aae27``): the fabric side acknowledges a core reset
       only once the gating flop has seen its request, so the core holds the
       request until then (specification, Functional ECOs riser_prx_eco1
       and riser_prx32_eco2, Core reset at the command port).
     - ``make DESIGN=riser_prx_eco1 reset-race-check``, item
       FABRIC-AFTER-CORE: core resets of 2.0, 29.7 and 62.0 ns at three
       phases, each followed by a fabric reset falling 15 to 150 ns after it
       ends, at 7.142 and 6.25 ns, with the reopening and the event checked.
       The fixed levels' full-chip ``reset_core`` run ends with eight such
       sequences, falling 15.3 to 150.0 ns after the core reset (run records
       ECO riser_prx_eco1 bench, coverage and mutant runs; ECO
       riser_prx32_eco2 bench, coverage and mutant runs). Neither was run on
       the RTL before the fix of ``b3aae27``.
   * - ECO2-R2
     - ``Tc`` = 6.25 ns and ``rst_core_n`` rising at ``u_reset_core_fabric``
       5.5 ns or more after it rises at ``u_reset_core``. The core dropped
       its request before the gating flop was released, and ``cmd_ready``
       stayed low for good. The derivation of ``4 Tc > Tf`` left the skew
       out.
     - medium
     - As ECO2-R1. The request is held until the flop has seen it, so
       ``4 Tc > Tf`` is no longer a design condition.
     - Not covered by a committed bench. Shown by unit simulations outside
       the project. The reset-race bench delays the core side's copy of
       ``rst_core_n`` against the pin, which the command path's synchronizer
       and the port gate take, so it makes only the skew of the other sign.
       It passed on the RTL before the fix (commit ``6515a33``).
   * - ECO2-R3
     - No minimum low time of ``rst_core_n`` was given, yet the text said
       that no word is taken after the race edge however short the core
       reset. A runt that reaches only the command path resets the command
       FIFO's write side alone, so the core reads up to 15 earlier command
       words again, or FIFO entries never written, and decodes them as
       commands with no error event, before ``cmd_ready`` stays low until the
       next core reset.
     - high
     - Text (specification, Functional ECOs riser_prx_eco1 and
       riser_prx32_eco2, Core reset at the command port; interface, Core
       reset at riser_prx_eco1 and riser_prx32_eco2): ``rst_core_n`` is low
       for at least 2 ns at the fixed levels, the rule holds for such
       pulses, and a shorter pulse's outcome is not specified, with this
       worst case named.
     - text
   * - ECO2-5
     - A channel started on a clean emitter (amplitude 30 to 50, noise sigma
       3) at the reset LOOP and TRACK values loses it within two dumps. The
       code rate term ``dcode >>> 3``, added at each of the dump's ``16 L``
       samples, moves the code ``2 L`` times as far as the phase term, the
       carrier loop's gain at ``k_phase`` 6 is near 2, and both shifts round
       towards minus infinity, so a weak signal drives the code rate
       negative.
     - high
     - RTL, model and text (specification, Functional ECOs riser_prx_eco1
       and riser_prx32_eco2, Loop arithmetic; interface, Registers, Loop
       settings): shifts round half away from zero, the code rate takes
       ``rnd(dcode, 7 + ceil(log2 L))``, LOOP resets to 0x00008A97, and the
       interface gives LOOP for every length. The released levels keep the
       fault.
     - The fixed levels' full-chip ``tracking`` run also runs the case
       ``clean_emitter`` (40 dumps at the reset settings, one emitter a
       lane) and checks, apart from the model, that from dump 8 every dump
       without a data transition sends a symbol whose sign follows the
       emitter's data bit, and that ``|PI|`` stays at half the first dumps'
       level or more. It fails on the released arithmetic at both levels and
       periods. The cases ``clean_length4`` and ``clean_length64``, which the
       ``tracking`` run runs next, make the same checks at the ends of the
       Loop settings table; lengths 5 to 63 other than 16 are covered by no committed
       test.
   * - ECO2-7
     - A channel started on a clean emitter's exact carrier word settles 13
       to 20 degrees off the emitter's phase, with its frequency word 1,100
       to 2,600 off the emitter's at lengths 14 to 22 and 4,000 to 10,500 at
       lengths 4 to 11, held by a steady ``dphase``. The frequency
       discriminator takes the plain sign of the previous ``PQ``, which at
       lock follows the phase error, so ``-sgn_q * PI`` pushes the whole
       ``PI`` against it and balances the phase term near ``PQ = PI / 3``.
     - medium
     - RTL, model and text (specification, Functional ECOs riser_prx_eco1
       and riser_prx32_eco2, Frequency discriminator): an arm's sign is
       kept for the next dump only where the arm is at least half the
       other's magnitude. The released levels keep the fault.
     - The cases ``clean_emitter`` (length 16, reset settings),
       ``clean_length4`` and ``clean_length64`` (the Loop settings table's
       ends) read each channel back from dump 10 and check, apart from the
       model, that the mean ``|atan(PQ / PI)|`` over the clean dumps from
       dump 10 is at most 10 degrees and the mean read-back frequency word
       within 1,000 of the emitter's. On the plain signs
       ``clean_emitter`` and ``clean_length4`` fail at both levels, and
       ``clean_length64`` at ``riser_prx32_eco2`` only: at
       ``riser_prx_eco1`` its eight clean dumps from dump 10 read 9.1
       degrees. ``loop_rounding`` checks the rounding of small loop errors
       of either sign. The layouts with the fix are signed off at
       ``riser_prx32_eco2`` only, and not released.
   * - ECO2-6
     - ``rst_fabric_n`` falling 75 ns or more after ``rst_core_n`` rises, once
       the fabric side has acknowledged the core reset and before the port
       reopens: ``core_seen_q``, cleared by the fabric reset, loses the core
       reset, and the port reopens with 0x70020000 in place of 0x70030000.
     - medium
     - RTL: ``core_seen_q`` is cleared by the command path's core reset and
       by the event being taken, and set by the synchronized request
       (specification, Functional ECOs riser_prx_eco1 and riser_prx32_eco2,
       Core reset seen through a fabric reset). The released levels keep the
       fault.
     - ``make DESIGN=riser_prx_eco1 reset-race-check`` (FABRIC-AFTER-CORE, as
       for ECO2-R1), whose spoiled run clears ``core_seen_q`` by the fabric
       reset and fails, and the fixed levels' full-chip ``reset_core`` run.
       Both fail on the released ``host_if``.
