# Riser-PRX

Riser-PRX is the acquisition and tracking core of an Argos-4 platform
receiver, built as a flat IHP SG13G2 macro for a 140 MHz core clock. It
captures 8-bit complex baseband at 2.048 Msample/s, searches code phase and
Doppler with a 256-point FFT correlator, keeps the eight strongest
code-Doppler cells, hands them to time-shared correlator channels, closes
their carrier, frequency and code loops, and sends symbols, timestamps and
read-backs to the payload processor over a 32-bit result stream.
Configuration arrives as packets on a 32-bit command stream in the
processor's 50 MHz fabric clock domain.

One RTL builds five levels:

| level | what it is | lanes, channels | SRAMs | outline (um) |
|---|---|---|---|---|
| `riser_prx` | the first release | 1, 16 | 6 | 1,757.98 x 1,255.70 |
| `riser_prx32` | the same RTL with the define `RISER_PRX32` | 2, 32 | 7 | 1,900.22 x 1,357.30 |
| `riser_prx32_eco1` | a functional ECO on `riser_prx32`'s released layout: lock stamps that the host's back-pressure refuses are owed and sent late; top cell, pins and outline are `riser_prx32`'s | 2, 32 | 7 | 1,900.22 x 1,357.30 |
| `riser_prx_eco1` | a functional ECO on `riser_prx`'s released layout: no command word is taken while the core is in reset, a core reset cut by a fabric reset is still reported, and the tracking loops hold an emitter at the reset settings and at every integration length | 1, 16 | 6 | 1,757.98 x 1,255.70 |
| `riser_prx32_eco2` | a functional ECO on `riser_prx32_eco1`'s released layout: the same three fixes, and a late stamp is taken only with room for its symbol and the records of its cycle | 2, 32 | 7 | 1,900.22 x 1,357.30 |

<p>
<img src="doc/layout32_eco2.png" width="280" alt="routed layout of riser_prx32_eco2, changed cells marked">
</p>

Routed layout of `riser_prx32_eco2`, each SRAM labelled by its function, with
the cells that its ECO added, resized or moved in magenta (`make
DESIGN=riser_prx32_eco2 picture`): the loop filter and result path in the
middle, lane 0 beside them, lane 1 and the host interface by the south
edge. The other levels' pictures are
`doc/layout.png`, `doc/layout32.png`, `doc/layout32_eco1.png` and
`doc/layout_eco1.png`.

## Status

The fixed levels `riser_prx_eco1` and `riser_prx32_eco2` now have a
frequency discriminator that lets the carrier loop settle on the emitter's
phase and frequency, laid out by ECO on each base level's released database
from the sources of `ce82ad3`. `make release` on a clean checkout of
`a9ff40a` (50 min 58 s) gave `SIGNOFF PASS` with the release bars at
`riser_prx`, `riser_prx32`, `riser_prx32_eco1` and `riser_prx32_eco2`, and
`SIGNOFF FAIL` at `riser_prx_eco1`: 30 checks passed, and sign-off's
equivalence check left 114 registers of the FFT butterfly's products and the
NCO's words undecided at its prover's limits. That check is a pending row
with a `tool:` reason (`signoff/pending`); the equivalence checker of
`tools/` proves the level's final netlist equal to its patched RTL in 7 s
and stands in (`make signoff` runs it there), but only `SIGNOFF PASS` is
signed off, so `riser_prx_eco1`'s new layout is not, and no release was
made. The released layouts of both fixed levels are still release 1.5's.
The three released levels' synthesized netlists and final DEFs from that
clean checkout equal byte for byte those built from `3dc2481`. The table
gives the new layouts' figures for the fixed levels (sign-off runs with
`--record`, own checks of the same layouts) and the released figures for
the other three.

Release 1.5 is commit `7df144a`: `make release` on a clean checkout of it gave
`SIGNOFF PASS` with the release bars at all five levels in 1 h 42 min 17 s, and the
three released levels' synthesized netlists and final DEFs equal byte for
byte those built from release 1.4's sources. CI passed on `864efac`, whose sources and settings are the release's, in
40 min 10 s beside the release run. The sign-off figures below come from the
release runs and the fixed levels' runs with `--record`; the clock,
utilization and scan figures from the own checks on the same layouts (closure
runs of `511324a` and `cd1c0fc`, the ECO's run of `d86984d`, and the records
of the two fixed levels).

| target | limit | `riser_prx` | `riser_prx32` | `riser_prx32_eco1` | `riser_prx_eco1` | `riser_prx32_eco2` |
|---|---|---|---|---|---|---|
| setup slack, slow corner, clk_core at 7.142 ns | >= 0 | +0.497 ns | +0.645 ns | +0.076 ns | +0.303 ns | +0.106 ns |
| hold slack, fast corner | >= 0 | +0.093 ns | +0.076 ns | +0.059 ns | +0.093 ns | +0.077 ns |
| fabric clock 50 MHz, scan shift 25 MHz | met in both modes | met | met | met | met | met |
| `rst_core_n` to `cmd_ready` (fixed levels) | <= 16.0 ns with the port's 10 ns | | | | met, +2.09 ns | met, +2.38 ns |
| clk_core skew, SRAM pins included (own check) | <= 0.6 ns | 0.357 ns | 0.374 ns | 0.588 ns | 0.456 ns | 0.708 ns (fails; sign-off's goal 0.491 ns) |
| clk_core insertion delay (own check) | <= 2.7 ns | 2.006 ns | 2.143 ns | 2.279 ns | 2.105 ns | 2.420 ns |
| Doppler step | <= 3,000 cycles | 2,916 | 2,916 | 2,916 | 2,916 | 2,916 |
| cells | about 31,000 (at most 72,000 at two lanes) | 29,400 synthesized | 36,175 synthesized | 37,064 synthesized | 30,654 synthesized | 38,007 synthesized |
| utilization at the frozen outline | 53% | 53.11% | 52.96% | 52.96% (53.61% with the ECO's cells) | 53.11% (53.70%) | 52.96% (54.07%) |
| static IR drop, power on the workload | <= 3% a rail, 0.5% budgeted to the block | 0.050%, 9.71 mW | 0.043%, 13.44 mW | 0.043%, 13.79 mW | 0.048%, 9.74 mW | 0.043%, 13.94 mW |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean | clean |
| density (kit's rules) | Activ, Metal1 to Metal5 >= 35%, TopMetal1 >= 25% | met | met | met | met | met |
| testbench at 7.142 ns, gate simulation | pass | pass | pass | pass | pass | pass |
| testbench at 6.25 ns (the faster grade's clock) | pass | pass (12 runs) | pass (12 runs) | pass (12 runs) | pass (12 runs) | pass (12 runs) |
| coverage, lines and branches | 90% | 98.5%, 95.7% | 98.4%, 96.0% | 98.45%, 96.07% | 98.53%, 96.23% | 98.40%, 96.45% |
| mutants caught | 26 of 30, 14 of 20 | 27, 19 | 26, 20 | 27, 19 | 26, 18 | 28, 18 |
| scan | full scan, eight chains | 7 x 708 + 380 flops | 7 x 891 + 380 | 7 x 908 + 380 | 7 x 713 or 712 + 378 | 7 x 915 or 914 + 378 |

The detailed tables, with the source of each figure, and every open item by
level are in Riser-PRX results and open items (`doc/results.rst`). The
releases, what each contains and their sign-off excerpts are in Riser-PRX
release notes (`doc/release_notes.rst`).

Closed at every level in release 1.5: `SIGNOFF PASS` with the release bars, the project's own
checks (floorplan, clock, scan shift, four-state X check, equivalence,
density, hand-off views) and CI. Open, in short:

- Thin margins: `riser_prx32_eco1` has setup +0.076 ns (+0.009 ns with the
  density fill counted as grounded metal) and 0.588 ns of clock skew against
  0.6 ns.
- `riser_prx_eco1`'s new layout fails sign-off's equivalence check (114
  registers of the FFT butterfly's products and the NCO's words undecided;
  the ECO keeps those unchanged modules' released gates, and the
  resynthesized netlist maps them differently). The check is a `tool:`
  pending row and the equivalence checker of `tools/` stands in, but the
  level is not signed off and the fixed levels' frequency discriminator is
  not released. A synthesis guided by the base's operator record and an ECO
  that copies the new cones were tried and did not mend it (run record
  Functional ECO riser_prx_eco1, Equivalence round). On a planted gate
  fault the stand-in check ends inconclusive (it fails, but finds no
  difference).
- Surviving mutants are argued from the RTL, not proved. At
  `riser_prx32_eco2` control mutant 91, which holds the late-stamp room term
  at 1, survives the full-chip bench, whose model cannot place a record in a
  late stamp's admission cycle; only the symbol-room unit bench checks that
  term. The level catches 19 of 20 because its draw set another mutant
  aside.
- The SPEF leaves out the density fill. ATPG and a capture-mode scan
  simulation were not run.
- Core reset at the command port: at `riser_prx`, `riser_prx32` and
  `riser_prx32_eco1`, whose RTL is frozen, the port accepts up to three words
  while the core is in reset (counted in the reset event), against the
  requirements. `riser_prx_eco1` and `riser_prx32_eco2` remove it: no word is
  taken at an edge 16 ns or more after `rst_core_n` falls, for pulses of at
  least 2 ns, and the one edge inside that race may take a word that is lost
  uncounted.
- Late stamp's symbol room: at `riser_prx32_eco1` a hand-off record or
  sweep-done event in a late stamp's cycle can push its symbol out (shown on
  the result multiplexer alone). `riser_prx32_eco2` removes it.
- Tracking loops: at the three released levels the code loop loses a clean
  emitter at the reset LOOP and TRACK values, the sign-based frequency
  discriminator holds the carrier loop 13 to 20 degrees off the emitter's
  phase with the frequency word that stamps and read-backs report 130 to
  320 Hz off at lengths 14 to 22 (up to 1.3 kHz at length 4), and a fabric
  reset shortly after a core reset hides the core reset from the reset
  event. `riser_prx_eco1` and `riser_prx32_eco2` remove all three. Their
  carrier checks run at lengths 16, 4 and 64; at `riser_prx_eco1` the
  length-64 case also passes on the sources before the mend. The LOOP values
  for the other lengths were run outside the project only, where the carrier
  loop rings by up to 9 degrees at the high-gain end of some table rows with
  the strongest emitter.
- Review finding ECO2-R2 (the port left closed with a skew between the two
  resets' releases) is fixed in the RTL and covered by no committed bench.
- CI near its aim of about 20 minutes: run alone on a clean clone of
  `a9ff40a` (`.ci/run`, empty `HOME`) it passed in 22 min 49 s, every step
  at every level. The longest chain is `riser_prx32_eco2`'s function checks
  (22 min 45 s: sign-off's bench, coverage and mutant checks on the two-lane
  bench); the released levels' chains ended within 9 min 10 s.
- `riser_prx32_eco2`'s own clock check reads 0.708 ns of `clk_core` skew
  (SRAM pins included) against 0.6 ns, since the loop filter's gated work
  clock now also drives the 26 new flops; sign-off's skew goal reads 0.491
  ns. An ECO trial that hung the new flops' leaves level with the tree's
  others read 0.589 ns but missed setup by 0.411 ns, since the loop
  filter's update paths are met only through that clock's late arrival
  (run record Functional ECO riser_prx32_eco2).
- The layouts are signed off at 140 MHz only. The testbench and the model
  hold from 140 to 160 MHz, with cases for each level at 6.25 ns.

## Using the repository

`DESIGN=riser_prx` (the default), `DESIGN=riser_prx32`,
`DESIGN=riser_prx32_eco1`, `DESIGN=riser_prx_eco1` or `DESIGN=riser_prx32_eco2`
selects the level of every target but `ci`, `signoff` and `release`, which run
every level side by side, each into its own log under `build/logs/`. A level's
files are kept in `build/LEVEL/`. An ECO level's targets first build its base
level's released layout (`riser_prx`, `riser_prx32`, or `riser_prx32_eco1` on
`riser_prx32`), then apply the patches of `eco/LEVEL/` (at `riser_prx32_eco2`
after `riser_prx32_eco1`'s) to a copy of the sources in `build/LEVEL/src`.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: the model check, sign-off's function checks, the bench at 6.25 ns, the flow through detailed placement with the floorplan check and equivalence, and sign-off's early check, at every level, and the unit benches with their spoiled runs: the host unit bench at `riser_prx` and `riser_prx_eco1`, the reset-race bench at `riser_prx_eco1`, the symbol-room bench and the result_mux co-simulation at `riser_prx32_eco2` |
| `make bench`, `make bench-160` | sign-off's bench check of the level at 7.142 ns, and its runs at 6.25 ns against the 6.25 ns cases |
| `make place`, `make cts`, `make route`, `make final` | layout stages; each keeps its database in `build/LEVEL/` and reruns only when its inputs' content changes |
| `make views` | the hand-off views (GDS, LEF, Liberty for func and scan shift, netlist, SPEF, SDC) in `build/LEVEL/views/`, checked |
| `make signoff` | every level from a clean checkout to GDS, its views and own checks, then the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | every level's final layout and views, built where missing, then sign-off's release bars |
| `make cases` | the level's bench cases, regenerated by the reference model |
| `make help` | every other target: pictures, worst paths, fill timing, the own checks and their broken twins |

Required tools: the sign-off command `signoff` (version 1.6d; only its
`SIGNOFF PASS` counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools described in `tools/README.rst` with their
versions and the steps each runs, OpenROAD and KLayout for pictures and the
GDS merge, Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK under
`$PDK_ROOT` (default `/opt/pdk`).

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, arithmetic, memories, clocking, floorplan |
| `doc/interface.rst` | ports, packets, records and registers, as the host sees them |
| `doc/integration.rst` | hand-off views and what the chip must provide |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/results.rst`, `doc/release_notes.rst` | results and open items by level, releases |
| `runs/README.rst` | the run records |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/` | self-checking testbench and X check, bit-exact reference model and case generator, bench cases by level and clock |
| `constraints/` | one SDC for each mode (`func`, `scan_shift`), and the fixed levels' bound from `rst_core_n` to `cmd_ready` |
| `flow/` | layout stages from floorplan to GDS, level settings, the ECO stage |
| `eco/LEVEL/` | each ECO level's patches of the RTL, model, testbench and cases |
| `scripts/` | own checks, GDS merge and fill, pictures, worst paths, ECO helpers |
| `tools/` | everything that names a specific tool: make includes, synthesis script, notes |
| `signoff/` | sign-off configuration and locked limits of each level, open items |
| `designs/` | the design files of `riser_prx32` and the ECO levels (`riser_prx`'s is `design.json`) |
