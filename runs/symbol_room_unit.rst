Symbol-room unit bench
======================

``riser_prx32_eco1``'s ``result_mux`` admits a late stamp on five free words
but reserves only its three. A hand-off record or sweep-done event taken in
the stamp's cycle can then leave its dump's symbol, one cycle behind it, too
little room, and the symbol is dropped where ``riser_prx32`` delivers it.
``riser_prx32_eco2`` admits a late stamp only where the room before the
cycle holds the stamp, its symbol and every record arriving in the same
cycle (``5 + 2`` per symbol or hand-off record ``+ 1`` per sweep-done
event), and still reserves three words. Reserving five instead would leave
two words in the pending count for every late stamp taken (design review
ECO2-1), and letting the stamp go first would drop the other record
(ECO2-2).

``tb/symbol_room_tb.sv`` drives ``result_mux`` alone, in the configuration of
``riser_prx32`` (records of channels 0 to 31 of both lanes, the ECO's stamp
ports). The module has no lane parameter. A model of the 16-word result
FIFO gives ``fifo_free``: a word written takes room at once, and while the
port is drained a word leaves every third ``clk_core`` cycle, about one a
``clk_fabric`` period. With the port not drained the FIFO only fills, as
with ``res_ready`` held at 0. Filler symbols and sweep-done events, one at a
time, set the room before a case. A dump is a stamp, with any hand-off
record or sweep-done event in its cycle, and the dump's symbol one cycle
later.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - ECO2-2, hand-off
     - a late stamp and a hand-off record in one cycle, at 6 and at 7 free
       words
     - at 6 the stamp is refused (``stamp_taken`` low) and the hand-off
       record and the symbol are taken. The owed stamp is taken at its next
       dump once the FIFO has drained. At 7 all three are taken
   * - ECO2-2, sweep-done
     - a late stamp and a sweep-done event in one cycle, at 5 and at 6 free
       words
     - at 5 the stamp is refused and the event and the symbol are taken,
       then the owed stamp at its next dump. At 6 all three are taken
   * - ECO2-1
     - six late stamps in a row, each with its symbol, with the FIFO not
       drained from empty. Then the port is drained, the three refused
       stamps come again at their next dumps, six more late stamps follow
       one at a time, and last a late stamp with a hand-off record and a
       sweep-done event in an empty FIFO
     - under back-pressure stamps 1 to 3 and their symbols are taken, stamps
       4 to 6 are refused and owed, and their symbols are dropped and
       counted (3). After the release every late stamp is taken, and the last
       dump's four records too

Every case checks the stamp's ``stamp_taken``, the records in the FIFO in
order and the change of ``drop_count``, and the FIFO model fails a run in
which a word is written to a full FIFO. Each run ends with ``ROOM PASS`` or
``ROOM FAIL``.

``make DESIGN=riser_prx32_eco2 symbol-room-check`` runs it on the level's
patched ``result_mux`` at 7.142 and 6.25 ns (the period does not change the
cycles of a unit on one clock). ``make DESIGN=riser_prx32_eco2
symbol-room-check-broken`` runs it on two spoiled copies and passes only
when every run fails with the error lines listed below among its own:

- ``riser_prx32_eco1``'s ``result_mux``
  (``build/riser_prx32_eco1/src/rtl/result_mux.sv``, made by ``make
  DESIGN=riser_prx32_eco1 eco-sources``, which the target calls), which must
  fail ECO2-2.
- A five-word reservation: a copy of ``riser_prx32_eco2``'s ``result_mux``
  in the build folder, whose room chain takes 5 words for a late stamp in
  place of its 3, with the admission left as it is. make changes the line
  ``assign room[x + 1] = accept[x] ? room[x] - {3'd0, slot_length[x]} :
  room[x];`` to ``assign room[x + 1] = accept[x] ? room[x] - (x == STAMP &&
  rec_stamp_late ? 5'd5 : {3'd0, slot_length[x]}) : room[x];`` with sed, and
  stops if it finds nothing to change. The pending count then grows by 5 for
  a late stamp and falls by the 3 words written.

CI runs both targets at ``riser_prx32_eco2``.

Results
-------

Commit ``6515a33``, from a clean build folder, with the same lines from
seeds 1 to 4 and from all zeros and all ones (the patched sources of both
levels, three builds and six runs, 34 s in all).

.. code-block:: text

   make DESIGN=riser_prx32_eco2 symbol-room-check
   ROOM: late stamp with a hand-off at 6 free words, stamp refused, records handoff symbol20, dropped 0
   ROOM: late stamp with a hand-off at 7 free words, stamp taken, records late_stamp20 handoff symbol20, dropped 0
   ROOM: late stamp with a sweep-done at 5 free words, stamp refused, records sweep symbol20, dropped 0
   ROOM: late stamp with a sweep-done at 6 free words, stamp taken, records late_stamp20 sweep symbol20, dropped 0
   ROOM: six late stamps under back-pressure taken as 111000, records late_stamp24 symbol24 late_stamp25 symbol25 late_stamp26 symbol26, dropped 3
   ROOM: after back-pressure late stamps taken as 111111111, then late_stamp31 handoff sweep symbol31
   7.142 ns: ROOM PASS (exit 0, build/riser_prx32_eco2/sim/symbol_room/room_7.142.log)
   6.25 ns: ROOM PASS (exit 0, build/riser_prx32_eco2/sim/symbol_room/room_6.25.log)

   make DESIGN=riser_prx32_eco2 symbol-room-check-broken
   7.142 ns, eco1: ROOM FAIL ECO2-2 hand-off: late stamp with a hand-off at 6 free words taken (6 errors)
   6.25 ns, eco1: ROOM FAIL ECO2-2 hand-off: late stamp with a hand-off at 6 free words taken (6 errors)
   7.142 ns, five_words: ROOM FAIL ECO2-2 hand-off: late stamp with a hand-off at 7 free words refused (11 errors)
   6.25 ns, five_words: ROOM FAIL ECO2-2 hand-off: late stamp with a hand-off at 7 free words refused (11 errors)

Both periods give the same lines. ``riser_prx32_eco1``'s ``result_mux``
takes the stamp at 6 free words with the hand-off record and at 5 with the
sweep-done event, and drops the symbol. It passes ECO2-1, since it reserves
three words:

.. code-block:: text

   ECO2-2 hand-off: late stamp with a hand-off at 6 free words taken
   ECO2-2 hand-off: records with a hand-off at 6 free words: late_stamp20 handoff, expected handoff symbol20
   ECO2-2 hand-off: 1 records dropped with a hand-off at 6 free words
   ECO2-2 sweep-done: late stamp with a sweep-done at 5 free words taken
   ECO2-2 sweep-done: records with a sweep-done at 5 free words: late_stamp20 sweep, expected sweep symbol20
   ECO2-2 sweep-done: 1 records dropped with a sweep-done at 5 free words

The five-word copy keeps two words for each late stamp it takes. The owed
stamps taken at their next dumps in the first cases leave 4, so it refuses
the stamps that fit at 7 and 6 words. Under back-pressure it then takes two
stamps instead of three, and after the sixth late stamp taken in all, no
late stamp is taken again even with the FIFO empty:

.. code-block:: text

   ECO2-2 hand-off: late stamp with a hand-off at 7 free words refused
   ECO2-2 sweep-done: late stamp with a sweep-done at 6 free words refused
   ECO2-1: six late stamps under back-pressure taken as 110000, expected 111000
   ECO2-1: records under back-pressure: late_stamp24 symbol24 late_stamp25, expected late_stamp24 symbol24 late_stamp25 symbol25 late_stamp26 symbol26
   ECO2-1: 5 records dropped under back-pressure, 3 symbols expected
   ECO2-1: late stamps after back-pressure taken as 110000000, expected 111111111
   ECO2-1: a late stamp with a hand-off and a sweep-done in an empty fifo refused, records handoff sweep
   ECO2-1: 7 records dropped in all, 3 expected

Left out
--------

- ``result_mux`` alone, with a FIFO model that shows the room at once. The
  crossing that delays the room the core sees by two to three cycles, the
  loop filter that keeps the owed stamps and decides their turns, and the
  decoder's records are not in this bench, and the full bench's cases are
  not run here.
- A late stamp with a symbol of another channel in its own cycle, which the
  admission also counts, is not offered, and neither is a stamp that finds
  its slot still held.
- The guard on the FIFO model (no word written to a full FIFO) is not seen
  to fail.
