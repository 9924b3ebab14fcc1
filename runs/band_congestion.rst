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
