Congestion at the second macro band
===================================

With one lane (commit ``e2b063a``) and the plan's band order, ``u_spectrum``
west and ``u_surface`` east, the first global route overflowed by 160 to 400
tracks, depending on the placement seed, in the gap between the two band
memories. The congestion map put all of it in that gap and at the band's west
and east passages.

Cause: every net between the butterfly channel and the south of the die
(ring data to the engine, candidates to the peak list, configuration, reset,
scan) must cross the band, and the placer filled the passages with cells,
leaving only a 20 um halo between the two memories.

Fix, in the next floorplan:

- ``u_surface`` moved west over the ring and ``u_spectrum`` east, so the
  engine's reads of the ring and the surface's candidates share the west
  passage.
- The gap between the band memories takes all the width left over (46.5 um).
- A soft placement blockage covers the band's full height in the passages.
- The Metal2 capacity cut of 0.65 applies over the cell rows only.

.. list-table::
   :header-rows: 1

   * - run
     - first-pass overflow
     - overflow after repair
   * - plan's band order
     - 160 to 400 tracks
     - not routed
   * - swapped band, free passages, seed 1
     - 1 track
     - 0
   * - the same, seeds 2 and 3
     - 19 and 8 tracks
     - 0

The detailed route was clean for all three seeds. The remaining first-pass
overflow depends on the seed and is listed as open.

Mouths of the band's gap
------------------------

With the crossing bounds of commit ``d273b14`` the first global-route pass,
before repair, still ended over the reduced capacity with every placement
seed: 10 tracks with seeds 1 and 2 and 14 with seed 3. The router's lines are
kept in ``tools/log_excerpts/band_congestion.txt``. With seed 1, five of the
six edges lay at the south mouth of the gap between ``u_surface`` and
``u_spectrum`` (x 828 to 871 um, y 741.6 to 748.8 um), the worst with 14
wires on 10 tracks, and the sixth at the spectrum's pin edge beside the gap. Counted from the router's guides across
the band's middle, the gap (46.9 um) carries 155 wires, the west passage
(116 um) 70 and the east passage (100 um) 74. Of the gap's nets, 27 carry
the ring's read data, which leave the ring's south pin edge and run north
along its east side, 27 are the spectrum's, and most of the rest join logic
in the butterfly channel to logic south of the ring. The passage widths are
the plan's and fill the core's width, so the gap could not be widened.
Inside the gap a 7.2 um gcell has 27 upright tracks. At its mouth the layout
picture showed cell rows:

- ``u_spectrum`` is 18 um shorter than ``u_surface`` and stood on the band's
  top line, so rows ran under it into the foot of the gap.
- The row cut kept rows up to 1 um from each macro, so rows also lay under
  the 20 um halos, where the halo blockage keeps every cell off them.

Over rows Metal2 is cut to 35%, and under each TopMetal1 strap the rails' via
stacks block Metal2 and Metal4 in every row. One strap (x = 849.6 um) runs
down the middle of the gap, so the mouth's gcells kept 7 to 10 tracks.

Seeds 2 and 3 also overflowed by a few tracks under the keep-out's west edge
(x 1,447 to 1,461 um, y 871 to 943 um). That is the east end of the
spectrum's pin channel, only 70.8 um deep there, and it also carries the nets
to the east passage.

The fix is in the floorplan (commit ``4728872``):

- Rows stop at the full 20 um halo on every macro edge but the pin edge, and
  the gap holds no rows from the band's south halo to its top.
- ``u_spectrum`` stands on the surface's bottom line (y = 737.10 um), which
  makes its pin channel under the keep-out 85.9 um deep. The soft blockage
  now covers only the three passages, so the placer can use that depth.

The removed rows lay under halos or in the gap, so the placement area is
unchanged and ``make check-floorplan`` passes with 53.11% as before. The
power grid step no longer has to drop 33 rail slivers in the gap, which it
warned of before. The router writes no congestion report when it finds no
congestion, so a clean run used to leave the last one in place. The flow now
removes it first (commit ``49cf2d4``), which gave the same layout.

.. list-table::
   :header-rows: 1

   * - placement seed
     - first pass, before
     - first pass, after
     - after repair, before
     - after repair, after
   * - 1
     - 10 tracks (6 edges)
     - 0
     - 9 (7 edges)
     - 2 (2 edges)
   * - 2
     - 10 (8 edges)
     - 0
     - 12 (9 edges)
     - 2 (2 edges)
   * - 3
     - 14 (12 edges)
     - 0
     - 16 (12 edges)
     - 0

The two tracks left after repair with seed 1 lie beside the spectrum's top
corner at the gap (x 864 um, y 842 um) and under the keep-out (x 1,375 um,
y 857 um). The router's most crowded area is still on the gap's east side,
estimated at 111 to 118% of the detailed router's capacity (113 to 116%
before). With seed 1 the layout went on to the final stage. The router
left 0 violations, before and after. The flow's own timing at the final
stage moved from +0.568 to +0.411 ns of setup and from +0.056 to +0.098 ns
of hold. Both worst setup paths lie inside the butterfly multiplier. The
placed cells rose from 36,129 to 36,893, and the design area at global route
spread as widely over the three seeds of either floorplan (1,167,839 to
1,172,155 um2). Sign-off's timing on the new layout is in
``worst_paths.rst``.

On the seed 1 layout, with its filled GDS, sign-off's layout checks passed
(``--only placement,macros,grid,routing,antenna``, 130 s on six cores) and
so did its DRC (``--only drc``, 1,051 s):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 10 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  macros       15 of 15 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 33 s
   PASS  routing      6 of 6 items passed, 129 s
   PASS  drc          3 of 3 items passed, 1051 s

Seeds 2 and 3 went through global routing only. LVS, power, IR drop and a
whole sign-off run were not run on the new layout.
