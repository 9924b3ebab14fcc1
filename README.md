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

**Status: not signed off.** The last whole sign-off run (commit `1af975c`,
`runs/second_review.rst`) passed every check but one: the mutant check's
general draw caught 24 of 30 mutants against 26 needed. With the tests added
since, the mutant check alone catches 27 of 30 and 19 of 20 at commit
`9cee794` (`runs/mutants.rst`), and its pending row is removed. The GDS has since
gained density fill (`runs/fill_density.rst`); sign-off's DRC and LVS were
run again on the filled GDS and passed, and the kit's density rules, which
sign-off leaves out, hold but for TopMetal2, which is the chip's. The
layout meets timing, DRC, LVS and IR drop at 140 MHz within the frozen
outline.

## Targets and results

Figures come from the sign-off run named in the last column (records in
`runs/`), or from the project's own checks where sign-off does not measure
the target.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner (1.08 V, 125 C) | 140 MHz, slack >= 0 | +0.633 ns at 7.142 ns | sign-off, `second_review.rst` |
| hold at the fast corner | slack >= 0 | +0.089 ns | sign-off, `second_review.rst` |
| fabric clock, scan shift | 50 MHz, 25 MHz | met in both modes at all corners (shift setup +26.5 ns) | sign-off `slack` |
| setup and hold uncertainty, OCV | 3% of each period, 50 ps, 5% | in the SDC, held by sign-off `sdc` | sign-off |
| port budgets | 2.9, 3.2, 10, 10 ns | met, port skew 0.052 ns | sign-off `clocks`, `slack` |
| clk_core skew, SRAM pins included | <= 0.6 ns | 0.371 ns (own check), 0.204 ns (sign-off) | `make check-clock`, sign-off |
| clk_core insertion delay | <= 2.7 ns | 1.803 ns (own check), 1.647 ns (sign-off) | `make check-clock`, sign-off |
| Doppler step | <= 3,000 cycles | 2,916 cycles | bench `workload` |
| cells | about 31,000 | 28,609 logic cells synthesized, 36,738 placed | sign-off `size`, `placement` |
| SRAMs | seven planned at two lanes | six (one lane, see `runs/trial_synthesis.rst`) | netlist |
| outline | 1.4 : 1 at 53% utilization | 1,757.98 x 1,255.70 um, frozen; 53.13% with the current netlist | `make check-floorplan`, sign-off `goals` |
| keep-out, north-east | H/4 square, no cells, no Metal1 to Metal4 | 313.93 um square, clean | `make check-floorplan` |
| pins | west and south only | as required | `make check-floorplan` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | sign-off `routing`, `make check-floorplan` |
| static IR drop | <= 3% a rail | 0.039% (9.40 mW workload) | sign-off `ir`, `power` |
| DRC, LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| density (kit's deck, which sign-off leaves out) | Activ, Metal1 to Metal5 >= 35%, TopMetal1 >= 25%, every 800 um metal window >= 25% | met with the block's fill (Activ 35.55%, Metal1 to Metal5 36.93 to 44.63%, TopMetal1 37.28%); TopMetal2 left to the chip | `make density` |
| testbench, gate simulation | pass | pass (12 runs, 49 s; both netlists, four starts) | sign-off `bench`, `gatesim` |
| coverage | 90% lines and branches | 98.5% lines, 95.7% branches (`9cee794`) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 | 90%, 95% (mutant check alone, `9cee794`) | sign-off `mutants` |
| scan | eight chains, full scan | 7 x 707 to 708 flops on clk_core, 380 on clk_fabric, shift simulated | `make scan-check` |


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

- Mutants: 27 of 30 caught in the general draw (26 needed) and 19 of 20 in
  the control draw at commit `9cee794`. The three general survivors change
  no output in functional operation as far as reasoning shows, but the
  prover stopped undecided on them (`runs/mutants.rst`).
- A busy channel's served window (two correlation bins, one code phase)
  also keeps a second emitter with the same code phase within one chip
  from being acquired until that channel stops. An emitter's one channel
  can still start on a side cell, half a bin off, and relies on the
  frequency loop to pull in.
- Entries of bins that a running search no longer sweeps, after
  `SEARCH.bins` is lowered, stay in the peak list until the next search
  start.
- The bench's twelve runs take 2.08 million core cycles together and 29 to
  32 s in sign-off's bench check on a lightly loaded machine at commit
  `56c6c41` (31.7 to 35.3 s and 2.51 million cycles before). On a loaded
  machine the same runs have taken up to 56 s, over the 40 s that sign-off
  advises for gate simulation and mutants.
- After timing repair, global routing ends up to 2 tracks over the router's
  reduced capacity, depending on the placement seed. The first pass is clean
  with seeds 1 to 3 (`runs/band_congestion.rst`), and detailed routing is
  clean.
- The timing models are written from the func constraints only. The
  stand-alone constraints cover both modes.
- The density fill is not in the routed database, so the extracted
  parasitics and the timing sign-off leave out its capacitance. Counted as
  grounded metal, it costs 0.084 ns of worst setup slack at the slow corner,
  and the worst hold slack at the fast corner rises by 0.013 ns (`make
  fill-timing`, run record Fill and timing). TopMetal2 carries no fill and
  its density rule is the chip's.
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
| `make bench` | sign-off's bench check alone (about 1.5 min: twelve runs of about 30 s in all, after the build) |
| `make place`, `make cts`, `make route`, `make final` | layout stages; each keeps its database in `build/riser_prx/` and reruns only when its inputs' content changes |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/riser_prx/views/`, checked (integration notes, Views) |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off run and the project's own checks |
| `make cases` | regenerates the bench cases from the reference model |

`.ci/run` calls `make ci`. `build/` is created empty in a clean checkout.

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
| `scripts/` | floorplan and scan check, pictures |
| `tools/` | everything that names a specific tool: make includes, synthesis script, notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
