Host unit bench
===============

Seven findings of the clock ratio review (design review CLK-3 to CLK-9)
change only the text, and the full-chip bench does not reach them. Its core
resets all end after ``cmd_ready`` has fallen, its bursts all start from an
idle stream, it never reads the drop count after a core reset or times the
edges of a fabric reset as the core sees them, no decoder record is written
during its lock-burst pass, and no CHANNEL_READ or data word waits behind
other words. ``tb/host_tb.sv`` checks them on the host side alone: the reset
synchronizers, ``host_if``, ``cmd_decoder`` at one lane and ``result_mux``,
wired as ``riser_prx`` wires them. Behind the decoder a lane takes every
command and answers channel reads when the bench lets it, the register file
answers ``0x00c0de`` and the address, and the bench drives symbol and stamp
records into ``result_mux``. The clocks are those of the full bench. The
simulator runs at 1 fs precision, ``clk_fabric`` is 20 ns and starts
3.30025 ns in, off the picosecond grid of ``clk_core``, and each reset edge
lies off both clocks' edges. The bench fails if two clock edges ever meet.

One source has two builds. At ``riser_prx`` it runs the released host side
and checks the released outcome of CLK-3. At ``riser_prx_eco1`` the define
``CORE_RESET_ECO`` takes that level's patched ``host_if``, adds the third
reset synchronizer ``u_reset_core_fabric`` and gates ``cmd_ready`` with
``rst_core_n`` as the top does, and ``CORE_RESET_ECO_OUTCOME`` checks the
fixed outcome of CLK-3. ``riser_prx32_eco2``'s ``host_if`` is the same file,
so the bench does not run there. Every other check is the same in both
builds.

``make host-check`` runs the level's build at 7.142 and 6.25 ns, and ``make
host-check-broken`` its spoiled runs. CI runs both at ``riser_prx`` and at
``riser_prx_eco1``. Each run ends with ``HOST PASS`` or ``HOST FAIL``.

Checks
------

.. list-table::
   :header-rows: 1

   * - item
     - stimulus
     - expected (interface, Resets and Clock ratios)
   * - CLK-3, released
     - ``rst_core_n`` low for 3 ns, 2.1, 8.2 and 14.3 ns after a
       ``clk_fabric`` edge, with REG_READ headers offered at the five edges
       after it ends
     - ``cmd_ready`` falls at the third ``clk_fabric`` edge after
       ``rst_core_n`` falls. Every word offered up to and including that edge
       is taken (3), the reset event reports 3 (``0x700d0000``) and is the
       only record. ``cmd_ready`` and ``res_valid`` rise at one edge, and a
       REG_READ sent after that is answered by one read-back
   * - CLK-3, fixed
     - the same resets, with a REG_READ offered from the first cycle after
       the reset until it is taken
     - ``cmd_ready`` falls with ``rst_core_n``, and no word is taken until it
       rises with the reset event, at one edge with ``res_valid``. The event
       is ``0x70010000`` (lost-word field 0), and the REG_READ is then taken
       and answered by one read-back
   * - CLK-4
     - a lock-burst pass: 16 dumps of channels 16 to 31, a stamp and one
       cycle later its symbol every 20 ``clk_core`` cycles, ``res_ready`` at
       1. Once alone and once with a REG_READ of 11 registers sent after the
       second dump
     - without a decoder record, all 32 records and a count of 0. With it,
       the read-back whole, records in dump order, and a count equal to the
       records missing. Which records are dropped is reported, not checked
   * - CLK-5
     - ten one-register REG_READ headers and a REG_WRITE of four registers,
       offered at every edge, then the same REG_WRITE from an idle stream
     - behind the headers at least one data word is refused, the four
       registers are written in order and every header is answered. From an
       idle stream the REG_WRITE's five words go at consecutive edges
   * - CLK-6
     - twelve CHANNEL_READ headers offered at every edge from an idle stream
       while the lane holds its answer for 1000 ns, then sixteen SEARCH_STOP
       headers (no search running)
     - the decoder reads word 0 only while the lane holds back, word 9 is
       refused first (the ``L + 4`` rule with ``L`` = 3 gives 10), and then
       the twelve read-backs arrive in channel order. The SEARCH_STOP headers
       go at consecutive edges
   * - CLK-7
     - 14 symbols with ``res_ready`` at 0, then drained. Once without a
       reset, and once with one more symbol taken into ``result_mux`` and
       ``rst_core_n`` asserted before it is written (a probe checks that
       the record is held)
     - without a reset, the next rejected header reports the symbols
       missing at the port. After the core reset, the reset event
       (``0x70010000``) is the only record and the next rejected header
       reports 0
   * - CLK-8
     - a burst of rejected headers until one is refused, then a second burst
       of 16 starting at edges 1 to 6 after the decoder's last read, or 4
       edges after the refused word
     - from edges 4, 5 and 6 after the last read (an idle stream), words 0
       to 7 at consecutive edges. From 4 edges after the refused word, with
       earlier words still unread, fewer than 8
   * - CLK-9
     - ``rst_fabric_n`` low for 3 ns and for 200 ns, at four phases, with
       two symbols offered while the core sees the reset
     - the core's link state falls at the third ``clk_core`` edge after
       ``rst_fabric_n`` falls and rises at the fourth ``clk_core`` edge after
       the fifth ``clk_fabric`` edge after it rises. The reset event
       (``0x70020000``) is the only record, and the next rejected header
       reports 2

Results
-------

Both builds pass at both periods on commit ``6515a33``, from a clean build
folder, and so do start values from seeds 1 to 4 and from all zeros and all
ones. The lane model of commit ``a12d0a5`` failed CLK-6 from seeds 2 to 4
(``0 channel read-backs, 12 in channel order expected``). It had counted a
read acknowledge seen at the first ``clk_core`` edge, before the core reset
had acted, and then never answered the real read. It is now reset with the
core. Building takes about 15 s a build at 2 threads, and each run under
a second of CPU time. ``make host-check host-check-broken`` took 23 s at
``riser_prx``. At ``riser_prx_eco1``, with the patched sources and the
reset-race bench, the level's unit steps took 57 s. The three levels' unit
steps ran side by side.

.. code-block:: text

   make DESIGN=riser_prx host-check
   7.142 ns: HOST PASS (exit 0, build/riser_prx/sim/host/host_7.142.log)
   6.25 ns: HOST PASS (exit 0, build/riser_prx/sim/host/host_6.25.log)
   make DESIGN=riser_prx_eco1 host-check
   CLK-3: rst_core_n low for 3 ns from 6155.411 ns, cmd_ready fell at 6155.411 ns and rose at 6273.300 ns, first word taken at 6293.300 ns, event 70010000
   7.142 ns: HOST PASS (exit 0, build/riser_prx_eco1/sim/host/host_7.142.log)
   6.25 ns: HOST PASS (exit 0, build/riser_prx_eco1/sim/host/host_6.25.log)

.. list-table::
   :header-rows: 1

   * - figure (``riser_prx``, released host side)
     - 7.142 ns
     - 6.25 ns
   * - words taken after a 3 ns core reset, lost count in the reset event
     - 3, 3
     - 3, 3
   * - lock-burst pass without a decoder record: stamps, symbols, count
     - 16, 16, 0
     - 16, 16, 0
   * - the same with an 11-register read after dump 2: dropped, count
     - stamp of channel 18, 1
     - stamp and symbol of channel 18, 2
   * - REG_WRITE behind 10 REG_READ headers: first word refused, edges of
       the data words
     - 10; 14, 15, 20, 21
     - 11; 14, 15, 16, 20
   * - CHANNEL_READ burst, lane holding back: words read, first refused
     - 1, 9
     - 1, 9
   * - symbols received of 14, count without a reset
     - 8, 6
     - 8, 6
   * - consecutive words from edges 4 to 6 after the last read
     - 11
     - 12
   * - consecutive words from 4 edges after a refused word
     - 5
     - 7

At ``riser_prx_eco1`` the fixed CLK-3 outcome holds at all three phases and
both periods. ``cmd_ready`` falls at the instant ``rst_core_n`` falls, rises
with the reset event, and the REG_READ offered since the reset ended is taken
at the next edge and answered. On ``6515a33`` it rose at the sixth
``clk_fabric`` edge after the fall (118 ns later at the first phase). Since
``b3aae27``, whose fabric side acknowledges a core reset only once the gating
flop has seen it, it rises at the seventh (6155.411 ns to 6293.300 ns, 138 ns,
at the first phase at 7.142 ns; ``make DESIGN=riser_prx_eco1 host-check`` and
``host-check-broken`` passed again on that commit and after it). The other items give the figures of
the released host side, except the edges of the data words behind the
headers at 7.142 ns (14, 15, 19 and 20), which depend on the phase at which
the burst starts.

The 11-register read reproduces the review's CLK-4 case: the third dump's
stamp is dropped at both periods, and at 6.25 ns its symbol too. Every drop
is counted. The CLK-5 and CLK-6 figures at 7.142 ns are those of the review
(data words held until edges 20 and 21, word 9 refused first).

Seen to fail
------------

``make host-check-broken`` runs the level's build with each ``+break`` at
both periods and passes only when every run ends in ``HOST FAIL`` on its own
item and the error lines include each check that the break is for
(``HOST_FAILS_name`` in the Makefile, a part of each line). At ``riser_prx_eco1`` it also runs the released host side built
against the fixed outcome (``host_released``), which must fail CLK-3.
``clk3`` and ``clk3_edge`` spoil only the released outcome and run at
``riser_prx`` alone.

.. list-table::
   :header-rows: 1

   * - spoiled run
     - what it changes
   * - ``clk3``
     - the core reset lasts 70 ns and ends after ``cmd_ready`` has fallen
   * - ``clk3_edge``
     - ``cmd_ready`` is expected to fall one edge later
   * - ``clk3_rise``
     - ``res_valid`` is expected one edge after ``cmd_ready``
   * - ``clk3_read``
     - a rejected header is sent where the REG_READ belongs
   * - ``clk7``
     - no core reset
   * - ``clk7_count``
     - 15 symbols offered where the checks count 14
   * - ``clk8``
     - second bursts from the refused word instead of the last read, and
       the one behind unread words 20 edges later
   * - ``clk9``
     - both ends of the span expected one ``clk_core`` edge early, symbols
       offered after the span
   * - ``clk4``
     - the read sent in the pass that expects no drop, and 10 registers
       asked for in the other
   * - ``clk4_order``
     - the channels of dumps 6 and 7 swapped
   * - ``clk4_count``
     - ``rst_fabric_n`` low for 3 ns during the pass, so that the words in
       the result FIFO are lost uncounted
   * - ``clk5``
     - the REG_WRITE sent alone where it should wait, and behind the headers
       where it should not
   * - ``clk5_data``
     - another value in the last data word
   * - ``clk6``
     - the lane answers at once, and REG_READ headers replace SEARCH_STOP
   * - ``clk6_word``
     - REG_READ headers replace CHANNEL_READ
   * - ``host_released``
     - the released ``host_if``, without the new synchronizer or the gate,
       against the fixed outcome

Every check has failed on at least one of these runs. Failing lines at
7.142 ns (times cut, the same checks fail at 6.25 ns):

.. code-block:: text

   clk3           CLK-3: 0 words taken after the reset ended, 3 expected
   clk3           CLK-3: 1 records after the reset, the first 70010000, expected only the reset event 700d0000
   clk3_edge      CLK-3: cmd_ready fell at 6213.300 ns, the third clk_fabric edge after rst_core_n fell is 6233.300 ns
   clk3_edge      CLK-3: 3 words taken after the reset ended, 4 edges up to the one at which cmd_ready fell
   clk3_rise      CLK-3: cmd_ready rose at 6273.300 ns and res_valid at 6273.300 ns, expected at 6293.300 ns
   clk3_read      CLK-3: 1 records for a REG_READ after the reset, 0 of them read-backs, expected one read-back
   clk3_read      CLK-3: 1 records after the reset event, 0 of them read-backs, expected one read-back (fixed build)
   host_released  CLK-3: cmd_ready fell at 6213.300 ns, rst_core_n at 6155.411 ns
   host_released  CLK-3: the first word after the reset was taken at 6173.300 ns, cmd_ready rose at 6273.300 ns
   host_released  CLK-3: the first record after the reset is 70050000, expected the reset event 70010000 (no word lost)
   clk7           CLK-7: 1 records after the reset, the first 1105001d, expected only the reset event 70010000
   clk7           CLK-7: the first count after the core reset is 6, expected 0 (6 pending, 1 held)
   clk7_count     CLK-7: 8 of 14 symbols received, count 7
   clk8           CLK-8: burst from edge 4 after the last read: 5 words at consecutive edges, 8 or more expected
   clk8           CLK-8: burst from edge 4 after a refused word: 11 words at consecutive edges, fewer than 8 expected
   clk9           CLK-9: the core saw the fabric reset from 88814.341 ns, the third clk_core edge after the fall is 88807.199 ns
   clk9           CLK-9: the core saw the fabric reset until 88921.471 ns, expected 88914.329 ns
   clk9           CLK-9: 3 records after the reset, the first 70020000, expected only the reset event 70020000
   clk9           CLK-9: count 0 for 2 symbols offered inside the span
   clk4           CLK-4: 15 stamps and 16 symbols of 16 each received without a decoder record, dropped: stamp 18
   clk4           CLK-4: the 11-register read-back during the pass is missing or not whole
   clk4_order     CLK-4: records of the pass out of dump order
   clk4_count     CLK-4: count 0, 15 stamps and 14 symbols of 16 each received
   clk5           CLK-5: the REG_WRITE's data words behind 0 headers taken at edges 1 to 4, never held
   clk5           CLK-5: the REG_WRITE's words refused 7 times, none expected from an idle stream
   clk5_data      CLK-5: 4 register writes not as sent (4 expected, in order), 10 read-backs of 10
   clk6           CLK-6: the decoder read 12 words while the lane held its answer, 1 expected
   clk6           CLK-6: 16 headers without a record refused 7 times, first word 10
   clk6_word      CLK-6: word 11 refused first while the lane held its answer, 9 expected
   clk6_word      CLK-6: 0 channel read-backs, 12 in channel order expected

The three checks that release 1.3 never saw fail now have spoiled runs of
their own: both ports rising at one edge after the short reset
(``clk3_rise``, a wrong expectation, since no stimulus of the unit makes the
two rise apart), the REG_READ after the reset answered (``clk3_read``) and
the count without a reset (``clk7_count``). With the lane answering at once
(``clk6``), word 9 is still refused first, because the read then takes
longer than ``L + 4`` cycles, so the word check is seen to fail only on
``clk6_word``. The guards on the stimulus are still not seen to fail:
records dropped and one held at the core reset, the decoder's last read seen
as it happens, the second burst starting at the planned edge, and no two
clock edges meeting.

Left out
--------

- One phase between the clocks at each period, with the resets at a few
  offsets from a ``clk_fabric`` edge. The full bench's off-period runs are
  not repeated here, and synchronizers resolve at the first edge only.
- A simulation without delays has no race edge: ``cmd_ready`` falls at the
  same instant as ``rst_core_n``, so the fixed build cannot show a word
  taken inside the delay from ``rst_core_n`` to ``cmd_ready``. The order in
  which the new reset and the core request reach the fabric side is checked
  by the reset-race bench (``reset_race_unit.rst``).
- The span of a fabric reset is taken from the core's link state inside
  ``host_if``, and its effect on records from the count only. No dump near
  either end of the span is offered.
- The CLK-4 pass has one lane, stamps that are never late, and the read at
  one point of the pass. Which records are dropped with a decoder record is
  timing and is reported only. The ECO's ``result_mux``
  (``riser_prx32_eco1`` and ``riser_prx32_eco2``) and two lanes are left
  to the symbol-room bench (``symbol_room_unit.rst``), which does not write
  decoder records.
- CLK-6's lane answers 1000 ns after the first read instead of after its
  pass over the next batch, and at once for the later reads. CHANNEL_START
  and CHANNEL_STOP, which also wait on the lane, are not offered.
