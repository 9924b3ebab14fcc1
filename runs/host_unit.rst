Host unit bench
===============

Four findings of the clock ratio review (design review CLK-3, CLK-7, CLK-8
and CLK-9) change only the text, and the full-chip bench does not reach
them. Its core resets all end after ``cmd_ready`` has fallen, its bursts all
start from an idle stream, and it never reads the drop count after a core
reset or times the edges of a fabric reset as the core sees them.
``tb/host_tb.sv`` checks them on the host side alone: both reset
synchronizers, ``host_if``, ``cmd_decoder`` at one lane and ``result_mux``,
wired as ``riser_prx`` wires them. Behind the decoder a lane takes every
request and is never read, the register file answers ``0x00c0de`` and the
address, and the bench drives symbol records into ``result_mux``. The clocks
are those of the full bench. The simulator runs at 1 fs precision,
``clk_fabric`` is 20 ns and starts 3.30025 ns in, off the picosecond grid of
``clk_core``, and each reset edge lies off both clocks' edges. The bench
fails if two clock edges ever meet.

``make host-check`` builds it in Verilator with the full bench's flags and
random start values and runs it at 7.142 and 6.25 ns. It ends with
``HOST PASS`` or ``HOST FAIL``. CI runs it once, at ``riser_prx``, because
the unit RTL is the same at every level.

Checks
------

.. list-table::
   :header-rows: 1

   * - item
     - stimulus
     - expected (interface, Resets and Clock ratios)
   * - CLK-3
     - ``rst_core_n`` low for 3 ns, 2.1, 8.2 and 14.3 ns after a
       ``clk_fabric`` edge, with REG_READ headers offered at the five edges
       after it ends
     - ``cmd_ready`` falls at the third ``clk_fabric`` edge after
       ``rst_core_n`` falls. Every word offered up to and including that edge
       is taken (3), the reset event reports 3 (``0x700d0000``) and is the
       only record, so no read-back of the lost words arrives.
       ``cmd_ready`` and ``res_valid`` rise at one edge, and a REG_READ sent
       after that is answered by one read-back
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

Both periods pass on commit ``619aa3b`` (a build of 14 s, each run under a
second of CPU time). Start values from seeds 1 to 4 give the same result.

.. code-block:: text

   7.142 ns: HOST PASS (exit 0, build/riser_prx/sim/host/host_7.142.log)
   6.25 ns: HOST PASS (exit 0, build/riser_prx/sim/host/host_6.25.log)

.. list-table::
   :header-rows: 1

   * - figure
     - 7.142 ns
     - 6.25 ns
   * - words taken after a 3 ns core reset, lost count in the reset event
     - 3, 3
     - 3, 3
   * - symbols received of 14, count without a reset
     - 8, 6
     - 8, 6
   * - count after a core reset with 6 pending and 1 held
     - 0
     - 0
   * - consecutive words from edges 4 to 6 after the last read
     - 11
     - 12
   * - consecutive words from edges 1 to 3 after the last read (not checked)
     - 11
     - 12
   * - consecutive words from 4 edges after a refused word
     - 5
     - 7
   * - core sees a 3 ns fabric reset (two phases)
     - 107.13 and 99.99 ns
     - 106.25 and 100.00 ns
   * - count for 2 symbols inside the span
     - 2
     - 2

Seen to fail
------------

``make host-check-broken`` runs the bench with each ``+break`` at both
periods and passes only when every run ends in ``HOST FAIL`` on its own item.
``clk3`` lengthens the core reset to 70 ns, so that it ends after
``cmd_ready`` has fallen. ``clk3_edge`` expects ``cmd_ready`` to fall one
edge later. ``clk7`` leaves out the core reset. ``clk8`` starts the second
bursts after the refused word instead of the last read, and the one behind
unread words 20 edges later. ``clk9`` expects both ends of the span one
``clk_core`` edge early and offers the symbols after the span. Lines at
7.142 ns (times cut):

.. code-block:: text

   clk3       CLK-3: 0 words taken after the reset ended, 3 expected
   clk3       CLK-3: 1 records after the reset, the first 70010000, expected only the reset event 700d0000
   clk3_edge  CLK-3: cmd_ready fell at 6213.300 ns, the third clk_fabric edge after rst_core_n fell is 6233.300 ns
   clk3_edge  CLK-3: 3 words taken after the reset ended, 4 edges up to the one at which cmd_ready fell
   clk7       CLK-7: 1 records after the reset, the first 1105001d, expected only the reset event 70010000
   clk7       CLK-7: the first count after the core reset is 6, expected 0 (6 pending, 1 held)
   clk8       CLK-8: burst from edge 4 after the last read: 5 words at consecutive edges, 8 or more expected
   clk8       CLK-8: burst from edge 4 after a refused word: 11 words at consecutive edges, fewer than 8 expected
   clk9       CLK-9: the core saw the fabric reset from 88814.341 ns, the third clk_core edge after the fall is 88807.199 ns
   clk9       CLK-9: the core saw the fabric reset until 88921.471 ns, expected 88914.329 ns
   clk9       CLK-9: 3 records after the reset, the first 70020000, expected only the reset event 70020000
   clk9       CLK-9: count 0 for 2 symbols offered inside the span

Three checks were not seen to fail: that ``cmd_ready`` and ``res_valid``
rise at one edge after the short core reset, that the REG_READ after it is
answered, and that the count without a reset equals the symbols missing.
Nor were the guards on the stimulus, which fail a run whose stimulus did
not do what it should: records dropped and one held at the core reset, the
decoder's last read seen as it happens, the second burst starting at the
planned edge, and no two clock edges meeting.

Left out
--------

- The interface said that a burst starting before the stream is idle gets
  fewer words. Bursts starting at the first to third edge after the
  decoder's last read, when only that read is still unseen at the fabric
  side, took as many words as from an idle stream (11 at 7.142 ns, 12 at
  6.25 ns), so the interface now says such a burst can have fewer, and
  gives both cases. The bench reports the early bursts without a check.
  The check covers the review's case, a burst behind words still unread.
- One phase between the clocks at each period, with the resets at a few
  offsets from a ``clk_fabric`` edge. The full bench's off-period runs are
  not repeated here, and synchronizers resolve at the first edge only.
- The span of a fabric reset is taken from the core's link state inside
  ``host_if``, and its effect on records from the count only. No dump near
  either end of the span is offered.
- The ECO's ``result_mux`` (``riser_prx32_eco1``), whose stamps are owed
  rather than dropped during a fabric reset, and two lanes.
- CLK-4 and CLK-5, which the review also showed only in unit simulations.
