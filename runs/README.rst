Runs
====

Each row is one run that decided something. Timing figures are worst slack
in the func mode, setup at the slow corner and hold at the fast corner, in
ns. Rows whose run names no level are ``riser_prx``'s. Figures up to the
``final`` stage come from the flow's own reports (``build/riser_prx/reports``
or ``build/riser_prx32/reports``), with the flow's extraction after routing.
Sign-off figures come from ``signoff`` and name that run. ``signoff.csv``
holds the figures of each level's last sign-off run, written by ``make
signoff SIGNOFF_FLAGS=--record``. Overflow is the
global router's, in tracks, after its repair passes. DRC is the detailed
router's count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, LANES 1 to 3
     - ``9276d42``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 495,806 (one lane)
     - ``trial_synthesis.rst``
   * - first placement, two lanes
     - ``9276d42``
     - detailed placement
     - -0.033
     - -0.047
     - -0.297 (ideal clocks)
     - 
     - 
     - 612,380 before scan
     - ``first_placement.rst``
   * - second band, spectrum west
     - ``e2b063a``
     - global route
     - 
     - 
     - 
     - 160 to 400 at the band's gap
     - 
     - 
     - ``band_congestion.rst``
   * - one lane to GDS
     - ``0f679ca``
     - final, GDS
     - +0.609
     - 0
     - +0.102
     - 0 (1 in the first pass)
     - 0
     - 644,391
     - ``first_gds.rst``
   * - first sign-off
     - ``0f679ca``
     - sign-off
     - +0.638
     - 0
     - +0.094
     - 
     - 1 (DRC deck), 0 (router)
     - 644,391
     - ``first_signoff.rst``
   * - random start values
     - ``e2b063a``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``random_start.rst``
   * - mutants
     - ``5918474``
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - second sign-off
     - ``9b5910d``
     - sign-off
     - +0.593
     - 0
     - +0.058
     - 0 short of tracks, 15 over the reduced capacity
     - 0
     - 638,555
     - ``second_signoff.rst``
   * - third sign-off, frozen RTL
     - ``4a00679``
     - sign-off
     - +0.390
     - 0
     - +0.089
     - 0 short of tracks, 6 over the reduced capacity
     - 0
     - 644,703
     - ``third_signoff.rst``
   * - make signoff, frozen RTL
     - ``4a00679``
     - sign-off
     - +0.390
     - 0
     - +0.089
     - as above
     - 0
     - 644,703
     - ``third_signoff.rst``
   * - second review, peak list and spectrum flag
     - ``a14c678``
     - final, GDS (flow reports)
     - +0.531
     - 0
     - +0.051
     - 11 over the reduced capacity
     - 0
     - 
     - ``second_review.rst``
   * - served window (DR-17)
     - ``6006646``
     - final, GDS (flow reports)
     - +0.531
     - 0
     - +0.092
     - 14 over the reduced capacity
     - 0
     - 
     - ``second_review.rst``
   * - sign-off after the second review
     - ``9ddeb2f``, ``1af975c``
     - sign-off
     - +0.633
     - 0
     - +0.089
     - as above
     - 0
     - 644,397
     - ``second_review.rst``
   * - density fill
     - ``661ebdf``
     - GDS, density deck
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fill_density.rst``
   * - hand-off views
     - ``f21de61``
     - views, clean checkout
     - 
     - 
     - 
     - 
     - 
     - 
     - ``views.rst``
   * - fill counted in timing
     - ``892220f``
     - final, GDS, fill timing
     - +0.484 (+0.568 without fill)
     - 0
     - +0.069 (+0.056 without fill)
     - 
     - 
     - 
     - ``fill_timing.rst``
   * - crossings bounded by the core period
     - ``d273b14``
     - final (flow reports)
     - +0.568
     - 0
     - +0.056
     - 9 over the reduced capacity (10 in the first pass)
     - 0
     - 640,119
     - ``band_congestion.rst``
   * - rows clear of halos and the band's gap
     - ``4728872``
     - final (flow reports)
     - +0.411
     - 0
     - +0.098
     - 2 over the reduced capacity (0 in the first pass, seeds 1 to 3)
     - 0
     - 643,782
     - ``band_congestion.rst``
   * - timing sign-off, crossing bounds
     - ``4728872``, ``49cf2d4``
     - sign-off timing and electrical
     - +0.497
     - 0
     - +0.093
     - as above
     - 
     - 
     - ``worst_paths.rst``
   * - closure sign-off, ``make signoff`` from a clean checkout
     - ``511324a``
     - whole sign-off, SIGNOFF PASS
     - +0.497
     - 0
     - +0.093
     - 2 over the reduced capacity (0 in the first pass)
     - 0
     - 643,782
     - ``final_signoff.rst``
   * - release 1.0, ``make release`` on a clean build
     - ``6b11e89``
     - whole sign-off with the release bars, SIGNOFF PASS
     - +0.497
     - 0
     - +0.093
     - as above
     - 0
     - 643,782
     - ``final_signoff.rst``
   * - riser_prx32 lane channel 120 um, memories at the east edge
     - ``d7bc74f``
     - global route
     - -0.678
     - 
     - 
     - 2,510 (2,755 in the first pass)
     - 
     - 
     - ``lane_floorplan32.rst``
   * - riser_prx32 lane channel 250 um, memories at the east edge
     - ``d7bc74f``, channel edited, not committed
     - global route
     - -1.752
     - 
     - 
     - 4,042 (16,889 in the first pass)
     - 
     - 
     - ``lane_floorplan32.rst``
   * - riser_prx32 lane memories under the spectrum
     - ``6e007c6``
     - final, GDS (flow reports)
     - +0.603
     - 0
     - +0.095
     - 14 over the reduced capacity (11,966 in the first pass)
     - 0
     - 791,028
     - ``lane_floorplan32.rst``
   * - ``riser_prx32`` bench, coverage and mutants
     - ``1711388``
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants32.rst``
   * - ``riser_prx32`` and ``riser_prx`` bench, coverage and mutants, lane 1
       offset by half a batch
     - ``ea074ec``
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants32.rst``
   * - both levels side by side, ``make signoff`` from a clean checkout, one
       build folder for both
     - ``3d380a8``
     - ``riser_prx32``: views and fill timing, stopped at the floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``closure_two_levels.rst``
   * - ``riser_prx`` closure sign-off, both levels side by side
     - ``cd1c0fc``
     - whole sign-off, SIGNOFF PASS
     - +0.497
     - 0
     - +0.093
     - 2 over the reduced capacity
     - 0
     - 643,782
     - ``closure_two_levels.rst``
   * - ``riser_prx32`` closure sign-off, both levels side by side
     - ``cd1c0fc``
     - whole sign-off, SIGNOFF PASS
     - +0.645
     - 0
     - +0.076
     - 3 over the reduced capacity (6 before timing repair)
     - 0
     - 795,210
     - ``closure_two_levels.rst``
   * - release 1.1, ``make release`` on a clean checkout, both levels
     - ``0b5d2d7``
     - whole sign-off with the release bars, SIGNOFF PASS at both levels
     - +0.497 and +0.645
     - 0
     - +0.093 and +0.076
     - as above
     - 0
     - 643,782 and 795,210
     - ``closure_two_levels.rst``
   * - ``riser_prx32`` bench, coverage and mutants, run ``host_wait`` added
       (design review R32-8 and R32-9)
     - ``df83773``
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants32.rst``
   * - both levels, bench, coverage and mutants with the testbench's random
       streams moving
     - ``be38617``
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_streams.rst``
   * - ``riser_prx32_eco1`` bench, coverage and mutants on the patched copy
     - patch of ``995f437``
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco_bench_riser_prx32_eco1.rst``
   * - ``riser_prx32_eco1``, functional ECO on ``riser_prx32``'s released layout
     - ``c9711bf``
     - ECO stage, final and views, sign-off without the function group (its
       bench goal unmeasured)
     - +0.076
     - 0
     - +0.059
     - over the reduced capacity only
     - 0
     - 814,907
     - ``eco_riser_prx32_eco1.rst``
   * - three levels side by side, ``make signoff`` with ``--record`` from a
       clean checkout
     - ``5fdbacd``
     - whole sign-off: SIGNOFF PASS at ``riser_prx`` and ``riser_prx32``; the
       ECO's bench read the released cases and failed
     - +0.497 and +0.645
     - 0
     - +0.093 and +0.076
     - as before
     - 0
     - 643,782 and 795,210
     - ``eco_riser_prx32_eco1.rst``
   * - ``riser_prx32_eco1`` sign-off with ``--record`` from a clean checkout,
       ``riser_prx32``'s layout rebuilt first
     - ``d86984d``
     - whole sign-off, SIGNOFF PASS
     - +0.076
     - 0
     - +0.059
     - over the reduced capacity only
     - 0
     - 814,907
     - ``eco_riser_prx32_eco1.rst``
   * - release 1.2, ``make release`` on a clean checkout, three levels
     - ``a99195a``
     - whole sign-off with the release bars, SIGNOFF PASS at every level
     - +0.497, +0.645 and +0.076
     - 0
     - +0.093, +0.076 and +0.059
     - as above
     - 0
     - 643,782, 795,210 and 814,907
     - ``eco_riser_prx32_eco1.rst``
   * - both levels, testbench and model across ``clk_core`` periods of
       6.25 to 7.142 ns, bench at both periods, coverage and mutants
     - ``5190976``, ``482e20b``, ``22e3fa0``
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_clock_range.rst``
   * - ``riser_prx32_eco1`` bench at 7.142 and 6.25 ns, the patch rebased
       onto the testbench and model that take both periods
     - ``9b2f4dd``
     - bench at both periods, coverage, mutants; layout not rebuilt (RTL
       part of the patch unchanged)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco_bench_clock_range.rst``
   * - release 1.3, ``make release`` on a clean checkout, three levels,
       with the scan_shift timing models
     - ``2721404``
     - whole sign-off with the release bars, SIGNOFF PASS at every level;
       netlists and final DEFs equal release 1.2's (``cmp``)
     - +0.497, +0.645 and +0.076
     - 0
     - +0.093, +0.076 and +0.059
     - as above
     - 0
     - 643,782, 795,210 and 814,907
     - Riser-PRX release notes, Release 1.3
   * - host unit bench (reset synchronizers, ``host_if``, ``cmd_decoder``,
       ``result_mux``) at 7.142 and 6.25 ns, design review CLK-3, CLK-7,
       CLK-8 and CLK-9
     - ``619aa3b``
     - ``make host-check``, HOST PASS at both periods
     - 
     - 
     - 
     - 
     - 
     - 
     - ``host_unit.rst``
   * - host unit bench with CLK-4, CLK-5 and CLK-6, at ``riser_prx`` and
       at ``riser_prx_eco1`` (patched host side, fixed CLK-3 outcome)
     - ``6515a33``
     - ``make host-check``, HOST PASS at both periods and both levels;
       ``host-check-broken``, every spoiled run fails on its item
     - 
     - 
     - 
     - 
     - 
     - 
     - ``host_unit.rst``
   * - reset-race unit bench, ``riser_prx_eco1``, core side's reset 0 to
       20 ns late (design review ECO2-3)
     - ``6515a33``
     - ``make reset-race-check``, RACE PASS at both periods, 12 of 54 resets
       with the release first; without the gating flop RACE FAIL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``reset_race_unit.rst``
   * - symbol-room unit bench, ``riser_prx32_eco2``'s ``result_mux``
       (design review ECO2-1, ECO2-2)
     - ``6515a33``
     - ``make symbol-room-check``, ROOM PASS at both periods;
       ``riser_prx32_eco1``'s and a five-word reservation ROOM FAIL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``symbol_room_unit.rst``
   * - ``riser_prx_eco1``, functional ECO on ``riser_prx``'s released
       layout (core reset at the command port)
     - ``b3aae27`` (RTL patch), ECO stage of ``f958cee``
     - ECO stage, no misses after the patch, no repair rounds (flow reports,
       ``build/riser_prx_eco1/reports/functional_eco/timing.rpt``)
     - +0.411
     - 0
     - +0.098
     - 
     - 0
     - 644,105
     - ``eco_riser_prx_eco1.rst``
   * - ``riser_prx32_eco2`` ECO, first RTL: a variable room test on the
       admission chain
     - ``950a0b2``, ECO stage of ``f958cee``
     - ECO stage, setup missed (-1.020 after the patch)
     - -0.571
     - 
     - 
     - 
     - 
     - 
     - ``eco_riser_prx32_eco2.rst``
   * - ``riser_prx32_eco2`` ECO, the room test as a term of its own
     - RTL between ``950a0b2`` and ``b3aae27``, no commit of its own
     - ECO stage, setup missed (-1.277 after the patch)
     - -1.049
     - 
     - 
     - 
     - 
     - 
     - ``eco_riser_prx32_eco2.rst``
   * - ``riser_prx32_eco2`` ECO, words taken and drops summed from the
       accept bits
     - RTL between ``950a0b2`` and ``b3aae27``, no commit of its own
     - ECO stage, setup missed (-1.128 after the patch)
     - -1.023
     - 
     - 
     - 
     - 
     - 
     - ``eco_riser_prx32_eco2.rst``
   * - ``riser_prx32_eco2`` ECO, freed slot read without the head's
       encoding
     - ``b3aae27``
     - ECO stage, setup missed (-0.835 after the patch)
     - -0.768
     - 
     - 
     - 
     - 
     - 
     - ``eco_riser_prx32_eco2.rst``
   * - ``riser_prx32_eco2`` ECO, room as a thermometer code
     - ``4539436``
     - ECO stage, setup missed (-1.357 after the patch)
     - -1.394
     - 
     - 
     - 
     - 
     - 
     - ``eco_riser_prx32_eco2.rst``
   * - ``riser_prx32_eco2`` ECO, ``final_q`` holds the end-of-record compare
     - ``0089b98``
     - ECO stage (-0.495 after the patch), then sign-off: setup +0.013,
       equivalence failed (92 owed marks of the loop filter unchanged)
     - -0.021
     - 
     - 
     - 
     - 
     - 
     - ``eco_riser_prx32_eco2.rst``
   * - ``riser_prx32_eco2`` ECO, owed marks taken as changed
       (``ECO_FORCE_ENDPOINTS``)
     - ``56c3e85``
     - ECO stage, setup missed (-0.591 after the patch)
     - -0.369
     - 
     - 
     - 
     - 
     - 
     - ``eco_riser_prx32_eco2.rst``
   * - ``riser_prx32_eco2`` ECO, tap buffers on released nets
       (``ECO_TAP_BUFFER``), the level's layout
     - ``2a08c7d``
     - ECO stage, no misses after its three rounds and the routed repair
       (-0.283 after the patch; flow reports,
       ``build/riser_prx32_eco2/reports/functional_eco/timing.rpt``)
     - +0.158
     - 0
     - +0.078
     - 
     - 0
     - 819,042
     - ``eco_riser_prx32_eco2.rst``
   * - ``riser_prx_eco1`` bench at 7.142 and 6.25 ns on the patched copy,
       core reset checks at the command port, coverage and mutants
     - patch of ``e6d9d0c``
     - bench at both periods, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco_bench_riser_prx_eco1.rst``
   * - ``riser_prx32_eco2`` bench at 7.142 and 6.25 ns on the patched copy,
       core reset checks and a third late turn at partial duty, coverage
       and mutants
     - patch of ``1eb07f0``
     - bench at both periods, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco_bench_riser_prx32_eco2.rst``
