# Riser-PRX

Riser-PRX is the acquisition and tracking core of an Argos-4 platform
receiver, built as one flat IHP SG13G2 macro (`riser_prx`) for a 140 MHz
core clock. It captures 8-bit complex baseband at 2.048 Msample/s, searches
code phase and Doppler with a 256-point FFT correlator, keeps the eight
strongest code-Doppler cells, hands them to 16 time-shared correlator
channels, closes their carrier, frequency and code loops, and sends symbols,
timestamps and read-backs to the payload processor over a 32-bit result
stream. Configuration arrives as packets on a 32-bit command stream in the
processor's 50 MHz fabric clock domain.

![routed layout](doc/layout.png)

**Status: signed off; release 1.0 is commit `6b11e89`.** A whole `make
signoff` from a clean checkout of commit `511324a` gave `SIGNOFF PASS` (28
checks passed, the rest not applicable with their reasons), and the
project's own checks passed with it (run record Closure sign-off,
`runs/final_signoff.rst`). The release run on a clean build of `6b11e89`
gave `SIGNOFF PASS` with the release bars (below).

## Targets and results

Every figure comes from the closure run of `511324a` unless the last column
names another run. Records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner (1.08 V, 125 C) | 140 MHz, slack >= 0 | +0.497 ns at 7.142 ns | sign-off `slack` |
| hold at the fast corner | slack >= 0 | +0.093 ns | sign-off `slack` |
| fabric clock and scan shift | 50 MHz, 25 MHz | met in both modes at all corners (shift setup +26.150 ns) | sign-off `slack` |
| setup and hold uncertainty, OCV | 3% of each period, 50 ps, 5% | in the SDC, held by sign-off `sdc` | sign-off `sdc` |
| crossings | bounded, synchronized | every crossing bounded by 7.142 ns, worst +5.27 ns | sign-off `crossings`, `worst_paths.rst` (`4728872`, same layout) |
| port budgets | 2.9, 3.2, 10, 10 ns | met, port skew 0.104 ns | sign-off `clocks`, `slack` |
| clk_core skew, SRAM pins included | <= 0.6 ns | 0.357 ns (own check), 0.183 ns (sign-off) | `make check-clock`, sign-off `clocks` |
| clk_core insertion delay | <= 2.7 ns | 2.006 ns worst (own check), 1.876 ns mean (sign-off) | `make check-clock`, sign-off `clocks` |
| Doppler step | <= 3,000 cycles | 2,916 cycles | bench `workload` |
| cells | about 31,000 | 28,582 logic cells, 29,400 synthesized, 36,893 placed | sign-off `size`, `placement` |
| SRAMs | seven planned at two lanes | six, at one lane (see Lane count) | netlist |
| outline | 1.4 : 1 at 53% utilization | 1,757.98 x 1,255.70 um (2,207,495 um2), frozen; 53.11% with the current netlist | `make check-floorplan`, sign-off `goals` |
| keep-out, north-east | H/4 square, no cells, no Metal1 to Metal4 | 313.93 um square, clean in the layout, the GDS and the abstract | `make check-floorplan`, `make views-check` |
| pins | west and south only | as required | `make check-floorplan`, `make views-check` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | sign-off `routing`, `make check-floorplan` |
| static IR drop | <= 3% a rail over the whole path | 0.050% (0.596 mV) inside the block at 9.63 mW, 0.5% budgeted to the block | sign-off `ir`, `power` |
| DRC, LVS | clean, no waiver | clean on the filled GDS | sign-off `drc`, `lvs` |
| density (kit's deck, which sign-off leaves out) | Activ, Metal1 to Metal5 >= 35%, TopMetal1 >= 25%, every 800 um window >= 25% | met with the block's fill (Activ 35.53%, Metal1 to Metal5 36.75 to 45.45%, TopMetal1 37.38%); TopMetal2 left to the chip | `make density`'s script on the same GDS |
| testbench, gate simulation | pass | pass (12 runs, 26.6 s together; both netlists, four starts) | sign-off `bench`, `gatesim` |
| coverage | 90% lines and branches | 98.5% lines, 95.7% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | sign-off `mutants` |
| scan | eight chains, full scan | 7 x 707 to 708 flops on clk_core, 380 on clk_fabric, shift simulated | `make scan-check` |

## Lane count

The plan sizes the correlator by its lane count and asks for about 31,000
cells. The first full RTL was synthesized at each allowed count (run record
Trial synthesis and the lane count, `runs/trial_synthesis.rst`):

| lanes | cells | cell area (um2) | SRAMs | SRAM area (um2) |
|---|---|---|---|---|
| 1 | 29,452 | 495,806 | 6 | 528,736 |
| 2 | 36,161 | 612,212 | 7 | 579,225 |
| 3 | 42,880 | 729,899 | 8 | 629,714 |

One lane comes nearest to 31,000 cells and still meets the Doppler step
(2,916 cycles against 3,000), so `LANES` is 1. The block therefore has six
SRAMs and 16 channels, against the seven SRAMs that the plan drew at two
lanes.

## Release 1.0

Release 1.0 is commit `6b11e89`. It holds the RTL, the testbench and
reference model, the constraints, the flow and the sign-off configuration
that built the closure layout, with the records of that run. The commits
after it change only records and documents. A clean checkout of `6b11e89`,
placed where sign-off finds the locked limits, ran `make final`, `make
views` and `make release` (`signoff run signoff/riser_prx.toml --release`):

```
PASS  lock         2 of 2 items passed, 0 s
PASS  slack        39 of 39 items passed, 112 s
PASS  lvs          12 of 12 items passed, 474 s
PASS  drc          3 of 3 items passed, 522 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
PASS  mutants      2 of 2 items passed, 700 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

Its `record` check found every main figure within the recorded tolerance of
`runs/signoff.csv`, and its figures equal the closure run's (setup +0.497
ns, hold +0.093 ns, 9.63 mW, IR drop 0.050%). The release run's DRC left
out the kit's extra rules, as sign-off does for a release of over 10,000
cells. The closure run's DRC ran them and passed on the same layout: both
builds wrote the same DEF, and their GDS files differ only in the cells'
time stamps. The views of the release are those that `make views` builds
from this commit (integration notes, Views). CI (`.ci/run` with an empty
HOME on a clean clone of `6b11e89`) passed in 6 min 50 s: `ci: 6 passed, 0
failed`.

## RTL freeze

The RTL is frozen at commit `4a00679`, after the runs in `runs/`, the
first sign-off and the review finding that made the drop count readable in
STATUS. Later RTL changes need a reason from a report, a review or a
failing test. The frozen outline, derived from the frozen netlist's area at
53% utilization (see the specification, Floorplan):

| item | value |
|---|---|
| die | 1,757.98 x 1,255.70 um (2,207,496 um2), 1.4 : 1 |
| core | 1,749.60 x 1,243.62 um, inset 4.32 um (x) and 7.56 um (y) |
| keep-out | north-east square of 313.93 um |
| standard cells after scan swap | 573,523 um2 |
| SRAMs | six, 528,736 um2 |

The flow keeps this outline (`FROZEN_DIE_HEIGHT` in `flow/config.mk`), and
the sign-off configuration holds the die width and height as goals.

A second review of the plan changed the RTL after the freeze, inside the
frozen outline (design review DR-21, DR-24 and DR-17;
`runs/second_review.rst`). The peak list keeps acquiring once served cells
fill it (commits `a14c678`, `b18301d`), a core reset makes the spectrum
memory invalid until a whole reload (`a14c678`), and a busy channel serves
cells within two correlation bins of its origin, so one BPSK emitter takes
one channel (`6006646`). The netlist changed by under 0.2% of its area.

## Open items

- Three mutants of the general draw (26, 29, 30) and one of the control
  draw (110) survive. Reasoning finds no functional output that they change,
  but no completed proof shows it: the prover stops at its own limits, which
  a larger patience does not raise (`runs/mutants.rst`).
- The check that catches mutant 32 rests on cycle timing measured on this
  RTL, with margins of 4 to 7 cycles. An RTL change that moves the sweep
  event or the read-back grant by more can fail it without a real fault.
- A busy channel's served window (two correlation bins, one code phase)
  also keeps a second emitter with the same code phase within one chip
  from being acquired until that channel stops. An emitter's one channel
  can still start on a side cell, half a bin off, and relies on the
  frequency loop to pull in.
- Entries of bins that a running search no longer sweeps, after
  `SEARCH.bins` is lowered, stay in the peak list until the next search
  start.
- After timing repair, global routing ends up to 2 tracks over the router's
  reduced capacity, depending on the placement seed. The first pass is clean
  with seeds 1 to 3 (`runs/band_congestion.rst`), and detailed routing is
  clean.
- The density fill is in the GDS only, so the SPEF and the signed-off timing
  leave out its capacitance. Counted as grounded metal on the closure
  layout, it costs 0.089 ns of the flow's worst setup slack at the slow
  corner (0.411 to 0.323 ns), and hold moves by 0.001 ns (`make
  fill-timing`, specification Fill). TopMetal2 carries no fill and its
  density rule is the chip's.
- The timing models are written from the func constraints only. The
  stand-alone constraints cover both modes.
- The closure run's checkout lay outside the project's folder, where the
  locked limits are not found, so its `lock` check reads N/A; `signoff lock`
  in the project passes, and the release run below compares them.
- Not run: ATPG and a capture-mode scan simulation (only shift is simulated),
  and gate simulation of the scan-shift bench with delays.

## Own checks

| check | command | seen to fail on |
|---|---|---|
| floorplan and scan targets | `make check-floorplan` | DEFs with a cell or wire in the keep-out, a turned macro, a north pin, a broken chain, a wrong setting (`runs/` and `tools/README.rst`) |
| clock insertion and skew | `make check-clock` | the placed design before its tree (`make check-clock-broken`) |
| scan shift through every chain | `make scan-check` | a netlist with two scan inputs swapped (`make scan-check-broken`) |
| four-state X check after reset | `make sim-xcheck` | an unknown driven on `cmd_valid` (`make sim-xcheck-broken`) |
| equivalence of the placed netlist with the RTL | `make equiv` | a netlist with one gate changed (`make equiv-broken`) |
| the kit's density rules, TopMetal2 excepted | `make density` | the merged GDS before the fill (`make density-broken`) |
| hand-off views: abstract, GDS, stand-alone constraints | `make views-check` | damaged copies of each, one fault a copy (`make views-check-broken`) |

The design is flat, so flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command (about 12 minutes): reference model check, sign-off's lock, design, bench, coverage and mutant checks, the flow through detailed placement, the floorplan and scan check, equivalence of the placed netlist with the RTL, and sign-off's early check |
| `make bench` | sign-off's bench check alone (about 1.5 min: twelve runs of about 27 s in all, after the build) |
| `make place`, `make cts`, `make route`, `make final` | layout stages; each keeps its database in `build/riser_prx/` and reruns only when its inputs' content changes |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/riser_prx/views/`, checked (integration notes, Views) |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views and the fill timing, the project's own checks, then the whole sign-off run (about 35 minutes on 8 cores; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | sign-off's release bars on the layout that `make signoff` built |
| `make density`, `make fill-timing`, `make worst-paths` | the kit's density rules on the filled GDS, the slack with the fill counted, the worst paths of the final layout |
| `make cases` | regenerates the bench cases from the reference model |

`.ci/run` checks that the flow's tools are installed (`make check-tools`,
see `tools/README.rst`) and calls `make ci`. `build/` is created empty in a
clean checkout.

Required tools: the sign-off command `signoff` (version 1.6d), the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst` (with their versions and which runs each step), OpenROAD
and KLayout for pictures and the GDS merge, Verilator, Python 3 with NumPy,
and the IHP SG13G2 PDK under `$PDK_ROOT` (default `/opt/pdk`). Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the four-state X check |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench cases generated by the model |
| `constraints/` | one SDC for each mode (`func`, `scan_shift`) |
| `flow/` | layout stages from floorplan to GDS, settings in `flow/config.mk` |
| `scripts/` | floorplan, clock, abstract, GDS, constraint and density checks, the GDS merge and fill, pictures, worst paths |
| `tools/` | everything that names a specific tool: make includes, synthesis script, notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
