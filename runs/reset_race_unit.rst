Reset-race unit bench
=====================

At the fixed levels a core reset reaches the fabric side twice: as the
command path's reset, asserted with ``rst_core_n`` and released through the
``clk_fabric`` synchronizer ``u_reset_core_fabric``, and as the core's reset
request through the released handshake. After a short core reset the new
synchronizer can release before the request is seen. Without the gating
flop ``core_req_seen_q``, ``cmd_ready`` then rises for one cycle without the
reset event and takes a header that is lost (design review ECO2-3). In a
simulation without delays the request is always seen first, so the full
bench cannot show it.

``tb/reset_race_tb.sv`` takes ``riser_prx_eco1``'s patched host side (the
three reset synchronizers, ``host_if``, ``cmd_decoder`` at one lane and
``result_mux``) wired as the top wires it, with ``cmd_ready`` gated by
``rst_core_n``. One path is delayed: ``u_reset_core``, whose output resets
``host_if``'s core side and with it the request, takes a copy of
``rst_core_n`` that is late by 0 to 20 ns in steps of 2.5 ns. The command
path's synchronizer and the port gate take the pin itself. Core resets of 3
and 15 ns start 2.1, 8.2 and 14.3 ns after a ``clk_fabric`` edge, 54 cases
in all, and REG_READ headers are offered from the first cycle after each
reset ends until three are taken. The clocks are those of the host unit
bench (``clk_fabric`` 20 ns from 3.30025 ns, 1 fs precision, no two edges
meeting).

Each case checks that ``cmd_ready`` first rises at the edge at which
``res_valid`` rises with the reset event ``0x70010000``, that no word is
taken before that, and that every header taken is answered by one read-back,
so none is lost. The bench also counts the cases in which the command path's
reset was released before the synchronized request was first seen, and
fails if there are none, because the stimulus would then miss the race.

``make DESIGN=riser_prx_eco1 reset-race-check`` runs it at 7.142 and
6.25 ns and ends each run with ``RACE PASS`` or ``RACE FAIL``. ``make
DESIGN=riser_prx_eco1 reset-race-check-broken`` runs a copy of
``host_if`` without the gating flop, made by make in the build folder:

.. code-block:: text

   sed 's/cmd_ready <= fabric_up_next && core_req_seen_q && cmd_free/cmd_ready <= fabric_up_next \&\& cmd_free/'

so that ``cmd_ready <= fabric_up_next && cmd_free >= 4'd2 + 4'(cmd_push)``,
as before the fix. It passes only when both periods end in ``RACE FAIL
ECO2-3`` with both checks among the error lines, and stops if the edit
finds nothing to change. CI runs both at
``riser_prx_eco1``. ``riser_prx32_eco2``'s ``host_if`` is the same file.

Results
-------

Commit ``6515a33``, from a clean build folder (run again on ``b3aae27``, whose fabric side acknowledges a core reset only once the gating flop has seen it: ``reset-race-check`` passes and ``reset-race-check-broken`` fails as before, the spoiled copy's ``cmd_ready`` rising at 44993.300 ns at 7.142 ns). Start values from seeds 1 to 4
and from all zeros and all ones give the same lines. Each build takes about 15 s
at 2 threads and each run about a second.

.. code-block:: text

   make DESIGN=riser_prx_eco1 reset-race-check
   RACE: 54 short core resets, 12 with the command path's reset released before the request was seen
   7.142 ns: RACE PASS (exit 0, build/riser_prx_eco1/sim/reset_race/race_7.142.log)
   RACE: 54 short core resets, 12 with the command path's reset released before the request was seen
   6.25 ns: RACE PASS (exit 0, build/riser_prx_eco1/sim/reset_race/race_6.25.log)

   make DESIGN=riser_prx_eco1 reset-race-check-broken
   7.142 ns, no_flop: RACE FAIL ECO2-3: 3 ns reset 2.111 ns after an edge, delay 20.0 ns: cmd_ready rose at 44833.300 ns, res_valid at 44913.300 ns with 70010000 (24 errors)
   6.25 ns, no_flop: RACE FAIL ECO2-3: 3 ns reset 2.111 ns after an edge, delay 20.0 ns: cmd_ready rose at 44813.300 ns, res_valid at 44893.300 ns with 70010000 (24 errors)

The release comes first in the same 12 cases at both periods, those in which
the late request passes the first ``clk_fabric`` edge after ``rst_core_n``
rises:

.. list-table::
   :header-rows: 1

   * - reset
     - phase after a ``clk_fabric`` edge
     - delays with the release first
   * - 3 ns
     - 2.1 ns
     - 20 ns
   * - 3 ns
     - 8.2 ns
     - 12.5 to 20 ns
   * - 3 ns
     - 14.3 ns
     - 7.5 to 20 ns
   * - 15 ns
     - 2.1 ns
     - 20 ns
   * - 15 ns
     - 8.2 and 14.3 ns
     - none (the reset spans an edge)

With the gating flop every case passes: the flop is released with the
command path and sets at the first edge at which it sees the request, so
``cmd_ready`` waits for the handshake and rises with the event. Without it
each of the 12 cases fails twice, and the other 42 pass:

.. code-block:: text

   ECO2-3: 3 ns reset 2.111 ns after an edge, delay 20.0 ns: cmd_ready rose at 44833.300 ns, res_valid at 44913.300 ns with 70010000
   ECO2-3: 3 ns reset 2.111 ns after an edge, delay 20.0 ns: 3 headers taken, 2 answered, 3 records

``cmd_ready`` rises at the third edge after ``rst_core_n`` rises, before the
request is seen, and falls again at the next edge. The header offered there
is taken, but not written into the command FIFO, because the request is seen
at that edge. The reset event follows four edges after the rise.

A fabric reset after a core reset
--------------------------------

The item FABRIC-AFTER-CORE runs a core reset of 2.0, 29.7 or 62.0 ns at three
phases, each followed by a fabric reset of 1 or 41 ns that falls 15, 35, 55,
75, 96.5, 118, 134 or 150 ns after ``rst_core_n`` rises, 144 sequences at each
period, with the ports idle and ``res_ready`` at 1. While the core reset's
event has not been taken, the port must reopen once, with 0x70030000 and no
word taken before it. Once it has been taken, 0x70010000 must have come
first and 0x70020000 follow. The bench also checks that a core reset alone
reopens the port at the seventh ``clk_fabric`` edge after ``rst_core_n`` rises,
or the eighth when ``Tc`` exceeds ``Tf / 3``. The falls from 15 to 55 ns are the
case of design review ECO2-R1, and those from 75 ns the case of ECO2-6.

At 7.142 ns 118 fabric resets fell before the port reopened, 14 as it
reopened and 12 after the event was taken, and at 6.25 ns 114, 18 and 12.
Every sequence passes. The spoiled run of ``reset-race-check-broken`` clears
``core_seen_q`` by the fabric reset as the released ``host_if`` does, in a copy
made with sed, and fails with 140 errors at 7.142 ns and 144 at 6.25 ns, for
example:

.. code-block:: text

   RACE FAIL FABRIC-AFTER-CORE ... fabric reset 96.5 ns after its end for 1.0 ns: ... with 70020000

The released ``host_if`` itself gave the same counts. The falls of 15 to 55 ns
pass on it, because the core still holds its request then.

Left out
--------

- Only the request's path is delayed, and by a fixed amount for both edges
  of the pulse. A delay of the command path's reset against the pin, or of
  the port gate, is not modelled, and neither is a synchronizer resolving a
  period late.
- No word is offered while ``rst_core_n`` is low, so the race edge of the
  fall (a word taken within the delay from ``rst_core_n`` to ``cmd_ready``)
  is not simulated. Its width is bounded by the constraint on that path.
- Resets of 3 and 15 ns only, at three phases, one phase between the clocks
  at each period.
