# Riser-PRX

Riser-PRX is the acquisition and tracking core of an Argos-4 platform
receiver, built as a flat IHP SG13G2 macro for a 140 MHz core clock. It
captures 8-bit complex baseband at 2.048 Msample/s, searches code phase and
Doppler with a 256-point FFT correlator, keeps the eight strongest
code-Doppler cells, hands them to time-shared correlator channels, closes
their carrier, frequency and code loops, and sends symbols, timestamps and
read-backs to the payload processor over a 32-bit result stream.
Configuration arrives as packets on a 32-bit command stream in the
processor's 50 MHz fabric clock domain. One RTL builds two levels:
`riser_prx` (release 1.0) has one correlator lane, six SRAMs and 16
channels, and `riser_prx32`, built when the define `RISER_PRX32` is set, has
two lanes, seven SRAMs and 32 channels in an outline of its own. A third
configuration, `riser_prx32_eco1`, is a functional ECO on `riser_prx32`'s
released layout: lock stamps that the host's back-pressure refuses are kept
owed and sent late, and the top cell, pins and outline stay those of
`riser_prx32`.

<p>
<img src="doc/layout32_eco1.png" width="324" alt="routed layout of riser_prx32_eco1, changed cells marked">
</p>

Routed layout of `riser_prx32_eco1` (1,900.22 x 1,357.30 um), each SRAM
labelled by its function, with the cells that the ECO added, resized or
moved in magenta. They lie in the lane channel between the sample ring and
the lane 1 memory, by the loop filter and the result path. The picture is
`build/riser_prx32_eco1/pictures/routed.png` from `make
DESIGN=riser_prx32_eco1 picture`. The released levels' pictures,
`doc/layout.png` (`riser_prx`) and `doc/layout32.png` (`riser_prx32`), come
from `make DESIGN=LEVEL picture` on the release 1.1 final DEFs.

**`riser_prx`: signed off; release 1.0 is commit `6b11e89`.** Its layout
has not changed since. The closure runs of `511324a` and `cd1c0fc`, and
`make signoff` on a clean checkout of `5fdbacd`, gave `SIGNOFF PASS
riser_prx` with the project's own checks passing (run records Closure
sign-off, `runs/final_signoff.rst`, and Closure sign-off of both levels,
`runs/closure_two_levels.rst`).

**`riser_prx32`: signed off; release 1.1 is commit `0b5d2d7`.** Its layout
has not changed since. `make signoff` on a clean checkout of `5fdbacd` gave
`SIGNOFF PASS riser_prx32` again (29 checks passed), with its netlist and
final DEF byte for byte those of release 1.1.

**`riser_prx32_eco1`: signed off.** `make DESIGN=riser_prx32_eco1
signoff-level` on a clean checkout of `d86984d`, which rebuilt
`riser_prx32`'s released layout and then the ECO, gave `SIGNOFF PASS
riser_prx32_eco1` (30 checks passed, `frozen` among them), and the project's
own checks and the kit's density rules passed on its layout (run record
Functional ECO riser_prx32_eco1, `runs/eco_riser_prx32_eco1.rst`). Release
1.2 is commit `a99195a`, on which `make release` from a clean checkout gave
`SIGNOFF PASS` with the release bars at all three levels (Release 1.2).

## Targets and results

Records are in `runs/`. The closure run of `cd1c0fc` is `make signoff` from
a clean checkout, which built and signed off both levels side by side (run
record Closure sign-off of both levels, `runs/closure_two_levels.rst`).
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of `5fdbacd` built
all three levels side by side and gave `SIGNOFF PASS riser_prx` and
`SIGNOFF PASS riser_prx32` again (29 checks each), with the same layouts as
release 1.1 (netlists and final DEFs byte for byte equal) and the project's
own checks and the kit's density rules passing. Its figures equal the
closure run's but where a row names it.

### riser_prx

Every figure comes from the closure run of `511324a` (release 1.0). The
closure run of `cd1c0fc` gave the same figure in every row, on the same
layout, unless the source column names it.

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
| static IR drop | <= 3% a rail over the whole path | 0.050% (0.596 mV) inside the block at 9.71 mW (9.63 mW before the testbench's random streams moved), 0.5% budgeted to the block | sign-off `ir`, `power` (run of `5fdbacd`) |
| DRC, LVS | clean, no waiver | clean on the filled GDS | sign-off `drc`, `lvs` |
| density (kit's rules, run by `make signoff` beside sign-off) | Activ, Metal1 to Metal5 >= 35%, TopMetal1 >= 25%, every 800 um window >= 25% | met with the block's fill (Activ 35.53%, Metal1 to Metal5 36.75 to 45.45%, TopMetal1 37.38%); TopMetal2 left to the chip | `make density` in the closure run of `cd1c0fc` (the same figures as `make density` on the 1.0 GDS) |
| testbench, gate simulation | pass | pass (12 runs; both netlists, four starts) | sign-off `bench`, `gatesim` |
| coverage | 90% lines and branches | 98.5% lines, 95.7% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | sign-off `mutants` |
| scan | eight chains, full scan | 7 x 707 to 708 flops on clk_core, 380 on clk_fabric, shift simulated | `make scan-check` |

### riser_prx32

Every figure comes from the closure run of `cd1c0fc` unless the source
column names another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner (1.08 V, 125 C) | 140 MHz, slack >= 0 | +0.645 ns at 7.142 ns | sign-off `slack` |
| hold at the fast corner | slack >= 0 | +0.076 ns | sign-off `slack` |
| fabric clock and scan shift | 50 MHz, 25 MHz | met in both modes at all corners (shift setup +26.116 ns) | sign-off `slack` |
| setup and hold uncertainty, OCV | 3% of each period, 50 ps, 5% | in the SDC, held by sign-off `sdc` | sign-off `sdc` |
| crossings | bounded, synchronized | every crossing bounded by 7.142 ns | sign-off `crossings`, `exceptions` |
| port budgets | 2.9, 3.2, 10, 10 ns | met, port skew 0.038 ns | sign-off `clocks`, `slack` |
| clk_core skew, SRAM pins included | <= 0.6 ns | 0.374 ns (own check), 0.160 ns (sign-off) | `make check-clock`, sign-off `clocks` |
| clk_core insertion delay | <= 2.7 ns | 2.143 ns worst (own check), 2.021 ns mean (sign-off) | `make check-clock`, sign-off `clocks` |
| Doppler step | <= 3,000 cycles | 2,916 cycles | bench `workload` |
| cells | at most 72,000 (locked limits) | 35,139 logic cells, 36,175 synthesized, 44,979 placed | sign-off `size`, `placement` |
| SRAMs | seven at two lanes | seven | netlist |
| outline | 1.4 : 1 at 53% utilization | 1,900.22 x 1,357.30 um (2,579,169 um2), frozen; 52.96% with the current netlist | `make check-floorplan`, sign-off `goals` |
| keep-out, north-east | H/4 square, no cells, no Metal1 to Metal4 | 339.32 um square, clean in the layout, the GDS and the abstract | `make check-floorplan`, `make views-check` |
| pins | west and south only | as required | `make check-floorplan`, `make views-check` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | sign-off `routing`, `make check-floorplan` |
| static IR drop | <= 3% a rail over the whole path | 0.043% (0.516 mV) inside the block at 13.44 mW (13.37 mW before the testbench's random streams moved), 0.5% budgeted to the block | sign-off `ir`, `power` (run of `5fdbacd`) |
| DRC, LVS | clean, no waiver | clean on the filled GDS | sign-off `drc`, `lvs` |
| density (kit's rules, run by `make signoff` beside sign-off) | Activ, Metal1 to Metal5 >= 35%, TopMetal1 >= 25%, every 800 um window >= 25% | met with the block's fill (Activ 35.65%, Metal1 to Metal5 36.25 to 44.22%, TopMetal1 38.08%); TopMetal2 left to the chip | `make density` |
| testbench, gate simulation | pass | pass (12 runs with `host_wait`; both netlists, four starts) | sign-off `bench`, `gatesim` (run of `5fdbacd`) |
| coverage | 90% lines and branches | 98.4% lines, 96.0% branches | sign-off `coverage` (run of `5fdbacd`) |
| mutants | 85% of 30, 70% of 20 | 87% (26 of 30), 100% (20 of 20) | sign-off `mutants` |
| scan | eight chains, full scan | 7 x 888 to 891 flops on clk_core, 380 on clk_fabric, shift simulated | `make scan-check` |

### riser_prx32_eco1

The ECO changes no port, pin or supply. At the records, a stamp that the
result FIFO refuses is owed and sent at one of the channel's next three
locked dumps, with header bit 23 set and its lateness `K` in batches in
bits 31:24 of its third word, so that the host recovers the lock time as
`count - 16 K`. The drop count counts a stamp only once it is lost, and
STATUS bit 4 reads 1 (interface, Late stamps; integration notes, Functional
ECO riser_prx32_eco1).

The ECO's figures come from its sign-off run on a clean checkout of
`d86984d` (`make DESIGN=riser_prx32_eco1 signoff-level
SIGNOFF_FLAGS=--record`), which rebuilt `riser_prx32`'s released layout and
then the ECO, and from its run record (`runs/eco_riser_prx32_eco1.rst`),
unless the source column names another run. Its locked limits equal
`riser_prx32`'s.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner (1.08 V, 125 C) | 140 MHz, slack >= 0 | +0.076 ns at 7.142 ns (+0.645 before the ECO) | sign-off `slack` |
| hold at the fast corner | slack >= 0 | +0.059 ns | sign-off `slack` |
| fabric clock and scan shift | 50 MHz, 25 MHz | met in both modes at all corners | sign-off `slack` |
| clk_core skew, SRAM pins included | <= 0.6 ns | 0.588 ns (own check), 0.393 ns (sign-off) | `make check-clock`, sign-off `clocks` |
| clk_core insertion delay | <= 2.7 ns | 2.279 ns worst (own check), 2.034 ns mean (sign-off) | `make check-clock`, sign-off `clocks` |
| Doppler step | <= 3,000 cycles | 2,916 cycles | bench `workload` |
| outline, pins, pin order, ports | those of `riser_prx32` | unchanged; the abstract equals `riser_prx32`'s byte for byte | sign-off `frozen`, `make abstract-compare` |
| placement of released cells | none moved or removed but those listed | 23 moved (upsized by repair) and 339 removed (the old logic), each listed under `[frozen] except` | sign-off `frozen` |
| cells added, moved | at most 1,800 and 40 (own goals) | 1,611 added, 23 moved, 42 resized, 3,027 nets rerouted; 36,037 logic cells, 46,271 placed | sign-off `frozen`, `goals`, `size` |
| equivalence | the ECO's netlist against the resynthesized patched netlist, and against the patched RTL | proved | sign-off `equiv`, `rtl` |
| utilization | 53% at the frozen floorplan | 52.96% at the floorplan, 53.61% with the ECO's own scan-inserted cells | `make check-floorplan` |
| static IR drop | <= 3% a rail | 0.043% at 13.79 mW | sign-off `ir`, `power` |
| DRC, LVS, antenna | clean, no waiver | clean on the filled GDS | sign-off `drc`, `lvs`, `antenna` |
| density (kit's rules) | as `riser_prx32` | met with the block's fill; TopMetal2 left to the chip | `make density` |
| testbench, gate simulation | pass | pass (12 runs, the late-stamp checks in `lock_burst`; both netlists) | sign-off `bench`, `gatesim` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 98.45% lines, 96.07% branches; 90% (27 of 30), 95% (19 of 20) | sign-off `coverage`, `mutants` |
| scan | full scan, chains balanced | 7 x 908 flops on clk_core, 380 on clk_fabric, shift simulated with the new flops | `make scan-check` |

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
(2,916 cycles against 3,000), so release 1.0 (`riser_prx`) was built with
`LANES` at 1, six SRAMs and 16 channels. The payload plans 32 concurrent
channels, so both levels now exist. `riser_prx32` is the same RTL at
`LANES = 2`, with the seven SRAMs and 32 channels that the plan drew, under
its own top name, design file (`designs/riser_prx32.json`), flow settings
(`flow/riser_prx32.mk`), bench cases (`tests/cases32/`) and sign-off
configuration (`signoff/riser_prx32.toml`). Its locked limits are those of
`riser_prx` with room for 72,000 cells. `make DESIGN=riser_prx32 ...` selects
it (see Using the repository), and the specification gives its channel
numbering, schedule, loads and floorplan (Derivative riser_prx32).

Its outline was derived by the rule of `riser_prx` from the derivative's
first netlist (commit `d7bc74f`) and frozen at 1,900.22 x 1,357.30 um
(`FROZEN_DIE_HEIGHT` in `flow/riser_prx32.mk`). The sign-off configuration
holds the die width and height as goals.

## Release 1.0

Release 1.0 is commit `6b11e89`. It holds the RTL, the testbench and
reference model, the constraints, the flow and the sign-off configuration
that built the closure layout, with the records of that run. A clean
checkout of `6b11e89`, placed where sign-off finds the locked limits, ran
`make final`, `make views` and `make release` (`signoff run
signoff/riser_prx.toml --release`):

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

## Release 1.1

Release 1.1 is commit `0b5d2d7`, on which both levels are signed off with
the release bars. A clean checkout of it, placed where sign-off finds the
locked limits, ran `make release`, which built both layouts and their views
side by side and ran `signoff run signoff/LEVEL.toml --release` for each
(21 minutes on 8 threads a level):

```
riser_prx
PASS  lock         2 of 2 items passed, 0 s
PASS  slack        39 of 39 items passed, 136 s
PASS  lvs          12 of 12 items passed, 552 s
PASS  drc          3 of 3 items passed, 588 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
PASS  mutants      2 of 2 items passed, 767 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults

riser_prx32
PASS  lock         2 of 2 items passed, 0 s
PASS  slack        39 of 39 items passed, 222 s
PASS  lvs          12 of 12 items passed, 603 s
PASS  drc          3 of 3 items passed, 684 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
PASS  mutants      2 of 2 items passed, 844 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS riser_prx32: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

Both `record` checks found every main figure within the recorded tolerance
of `runs/signoff.csv`, and the figures equal the closure run's of `cd1c0fc`
(riser_prx: setup +0.497 ns, hold +0.093 ns, 9.63 mW; riser_prx32: setup
+0.645 ns, hold +0.076 ns, 13.37 mW). The release DRC left out the kit's
extra rules, as sign-off does for a release of over 10,000 cells. The
closure run's DRC ran them and passed: the release build wrote the same DEF
as the closure build at both levels. The commits after `0b5d2d7` change
only records and documents. CI (`.ci/run` with an empty HOME on a clean
clone of `0b5d2d7`) passed both levels side by side in 7 min 2 s: `ci: 6
steps passed on each of riser_prx and riser_prx32, 0 failed`.

Release 1.1 adds the derivative `riser_prx32` beside `riser_prx`. It
contains:

- The two-lane level `riser_prx32`, with its design file, bench cases made
  by the model for two lanes, the `lock_burst` run, flow settings with the
  frozen outline, sign-off configuration and locked limits, and its sections
  of the specification, the interface, the design review and the integration
  notes.
- Lane 1 passes over each batch half a batch after lane 0, so a batch in
  which all 32 channels gain lock drops no record while `res_ready` is 1
  (design review R32-3, commit `7430116`).
- STATUS bits 3:2 read `LANES - 1`, from which software tells the levels
  apart right after reset (R32-9, commit `848f433`).
- `make ci`, `make signoff` and `make release` run both levels side by side,
  each in its own build folder (`cd1c0fc`), and `make signoff` runs the
  kit's density rules for each level.

`riser_prx` builds as released. In the closure run of `cd1c0fc` its
synthesized netlist was byte for byte that of the release 1.0 build, and its
final DEF was identical to that build's, so its STATUS bits 3:2 read 0 as
before. Lane 0's batch count is a plain assignment (`ea074ec`), so the lane
offset adds no logic at one lane.

## Release 1.2

Release 1.2 is commit `a99195a`, on which all three levels are signed off
with the release bars. A clean checkout of it, placed where sign-off finds
the locked limits, ran `make release`, which built `riser_prx` and
`riser_prx32`'s layouts side by side, then the ECO on `riser_prx32`'s
released database, their views, and `signoff run signoff/LEVEL.toml
--release` for each (31 minutes, 8 threads a level):

```
riser_prx
PASS  lock         2 of 2 items passed, 0 s
PASS  slack        39 of 39 items passed, 116 s
PASS  drc          3 of 3 items passed, 640 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS riser_prx: 30 passed; not applicable: frozen, rebuilt, levels, faults

riser_prx32
PASS  lock         2 of 2 items passed, 0 s
PASS  slack        39 of 39 items passed, 141 s
PASS  drc          3 of 3 items passed, 961 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS riser_prx32: 30 passed; not applicable: frozen, rebuilt, levels, faults

riser_prx32_eco1
PASS  lock         2 of 2 items passed, 0 s
PASS  slack        39 of 39 items passed, 291 s
PASS  frozen       6 of 6 items passed, 336 s
PASS  drc          3 of 3 items passed, 848 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
PASS  mutants      2 of 2 items passed, 1012 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS riser_prx32_eco1: 31 passed; not applicable: rebuilt, levels, faults
```

Each `record` check found every main figure within the recorded tolerance of
`runs/signoff.csv`. The release DRC left out the kit's extra rules, as
sign-off does for a release of over 10,000 cells; the sign-off runs of
`5fdbacd` (`riser_prx`, `riser_prx32`) and `d86984d` (the ECO) ran them and
passed on the same layouts (the ECO's final DEF of the release build equals
that of its sign-off build). The commits after `a99195a` change only records
and documents. CI (`.ci/run` with an empty HOME on a clean clone of
`a09128d`, the release record) passed the three levels side by side in 8 min
26 s: `ci: 6 steps passed on each of riser_prx and riser_prx32, 4 on
riser_prx32_eco1 (patched sources, model, function checks, early check), 0
failed`.

Release 1.2 adds the functional ECO `riser_prx32_eco1` beside the two
released levels, whose layouts are unchanged. It contains:

- The ECO: one patch of the RTL, the reference model, the testbench and the
  cases (`eco/riser_prx32_eco1/`), applied by `make` to a copy under
  `build/riser_prx32_eco1/src`; the scripted ECO stage on `riser_prx32`'s
  released routed database (`flow/functional_eco.tcl`, with the netlist
  comparison `scripts/eco_compare.py`); its sign-off configuration with a
  `[frozen]` table against the released database and goals on the cells
  added and moved; its level settings (`flow/riser_prx32_eco1.mk`) and design
  file.
- The ECO's sections of the specification and the interface (Functional ECO
  riser_prx32_eco1, Late stamps), reviewed from the requirements and those
  documents alone, with findings ECO-1 to ECO-11 in the design review. Each
  changed the specification and the RTL before the ECO's bench ran, except
  ECO-4, which is stated. The integration notes say what an integrator
  keeps and what changes.
- The testbench's random streams move: before `43d441b` the simulator kept
  them at their first value, so `res_ready` never followed its duty and
  command gaps never came (run record Testbench random streams). Both
  released levels pass with the fix, with the same mutant figures.
- The `riser_prx32` run `host_wait` for design review R32-8 and R32-9, and
  the arguments for its four surviving mutants (run record Two-lane bench
  and mutant runs).
- Every SRAM labelled by its function in the layout pictures, and the ECO's
  picture with its changed cells marked.
- `make ci`, `make signoff` and `make release` run the three levels side by
  side, building `riser_prx32`'s layout before the ECO starts from it. CI
  checks the ECO's patch, model, function checks and early check.

## RTL freeze

The RTL of `riser_prx` is frozen at commit `4a00679`, after the runs in
`runs/`, the first sign-off and the review finding that made the drop count
readable in STATUS. Later RTL changes need a reason from a report, a review or a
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

### riser_prx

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
- Not run: ATPG and a capture-mode scan simulation (only shift is simulated),
  and gate simulation of the scan-shift bench with delays.

### riser_prx32

- Four mutants of the general draw survive (28, 30, 31 and 32), for the
  reasons in `runs/mutants32.rst`: two registers that are never reset
  (`mem_carry_q` of lane 0 and the engine's `evt_sweep_valid`, as survivors 26
  and 29 of `riser_prx`), the loop-filter history gate of channel 28 loading a
  cycle later from a dump that the lane still holds, and a grant that changes
  only unused ring reads. Each was traced from the mutation to the ports, and
  none changes a port in functional operation, so no test can catch them. The
  prover did not decide them within its limits.
- A stamp record dropped while the host holds `res_ready` low is never sent
  again, because no flop remembers that a stamp is owed (R32-3). The host
  must keep `res_ready` high for the share of a lane's pass that the
  specification gives (Result path load), or lose the stamp of a channel
  that gains lock in that batch. The ECO `riser_prx32_eco1` sends such
  stamps late; `riser_prx32` itself is unchanged, and so is `riser_prx`.
- `lock_burst` runs with `res_ready` held at 1. A lock burst with `res_ready`
  at 50% duty and a fabric reset during a lock burst are not simulated.
- The bench's twelve runs took 42 to 51 s together in the bench check of
  `df83773` (`runs/mutants32.rst`), over the 40 s that sign-off advises. The
  eleven runs of `61e29e4` took 42 to 45 s in the same check on the same
  machine, and 49.4 s in the closure run beside the other level's sign-off.
- The two-lane workload keeps at most about eight emitters present at once.
  With some 25 emitters of one code present, the sidelobes of strong cells
  came within reach of new cells, and most model runs handed up to five
  channels a sidelobe cell or left emitters unfound (`runs/mutants32.rst`).
  Acquisition with many emitters present at once is therefore limited, and
  the limit has not been measured.
- After timing repair, global routing ends 3 tracks over the router's
  reduced capacity on 3 gcell edges, with free tracks on each edge (design
  review R32-10, closure run of `cd1c0fc`). Detailed routing ends with no violation.
- Not simulated: a strobe at the third clock edge after the core
  reset is released (R32-14), saturation of the drop count (R32-4), and
  register writes to CODE, LOOP or TRACK while a channel runs (R32-16).
- As at `riser_prx`, the timing models cover the func mode only, the SPEF
  and the signed-off timing leave out the density fill, and ATPG, a
  capture-mode scan simulation and a gate simulation of scan shift with
  delays were not run. Counted as grounded metal, the fill takes the flow's
  worst setup slack at the slow corner from +0.552 to +0.447 ns, and hold
  goes from +0.078 to +0.089 ns (`make fill-timing`).

### riser_prx32_eco1

- Setup slack fell from +0.645 to +0.076 ns. The worst paths are the drop
  count's, from `result_mux`'s holding slots and the loop filter's lost-stamp
  counts into `dropped_q` and `drop_count_q` (run record Functional ECO
  riser_prx32_eco1). Counted as grounded metal, the density fill leaves
  +0.009 ns at the flow's extraction (`make fill-timing`).
- The `clk_core` skew of the own check is 0.588 ns against the 0.6 ns limit.
  The new clock gates joined the nearest gate leaf with room, whatever its
  arrival, and set both ends of the spread.
- With the ECO's cells, the scan-inserted netlist takes 53.61% of the frozen
  core, over the floorplan's 53% and its check's half-point tolerance. The
  floorplan check holds the target on the frozen floorplan (52.96%) and
  prints the ECO's figure.
- No run places a CHANNEL_STOP entry or a change of `TRACK.length` in the
  exact cycle in which a late stamp is decided (design review ECO-2), and
  none gains a lock between a stop's entry and its visit (ECO-4, where the
  stamp stays owed on the stopped channel and is counted only at a later
  start or length change).
- A host that holds `res_ready` low for longer than three integration
  lengths (12 to 192 batches) still loses the stamps, counted, and symbol
  records are dropped as in `riser_prx32`.
- A late stamp is taken only with 5 free words, but `result_mux` reserves
  only its own 3. A hand-off record (5 or 6 words free) or a sweep-done
  event (5 free) taken in the same `clk_core` cycle leaves the dump's symbol
  too little room, and it is dropped and counted where `riser_prx32`
  delivers it, at any clock ratio. Shown on `result_mux` alone, not in a
  run of the bench (run record ECO riser_prx32_eco1 bench at 160 MHz).
- The ECO's bench runs carry `+case_root` to read the patched copy's cases,
  so their names in sign-off's reports read `test=NAME,case_root=`.
- The ECO's survivors are those of `riser_prx32` under new numbers (run
  record ECO riser_prx32_eco1 bench, coverage and mutant runs). Every drawn
  mutant in the ECO's logic is caught.
- As at both levels: the timing models cover the func mode only, the SPEF
  leaves out the fill, and ATPG and capture-mode scan simulation were not
  run. The new scan flops change the chains, so patterns must be made again.

## Own checks

Each check runs on the level that `DESIGN` selects. `make signoff` runs the
floorplan, clock, scan, X, density and view checks for every level, with the
abstract comparison for the ECO, and `make ci` the floorplan check and
equivalence of the two released levels.

| check | command | seen to fail on |
|---|---|---|
| floorplan and scan targets | `make check-floorplan` | DEFs with a cell or wire in the keep-out, a turned macro, a north pin, a broken chain, a wrong setting (`runs/` and `tools/README.rst`), and a placed design with its first lane memory flipped to face the wrong way (`make check-floorplan-broken`, run record Lane memories of riser_prx32) |
| clock insertion and skew | `make check-clock` | the placed design before its tree (`make check-clock-broken`) |
| scan shift through every chain | `make scan-check` | a netlist with two scan inputs swapped (`make scan-check-broken`) |
| four-state X check after reset | `make sim-xcheck` | an unknown driven on `cmd_valid` (`make sim-xcheck-broken`) |
| equivalence of the placed netlist with the RTL | `make equiv` | a netlist with one gate changed (`make equiv-broken`) |
| the kit's density rules, TopMetal2 excepted | `make density` | the merged GDS before the fill (`make density-broken`) |
| hand-off views: abstract, GDS, stand-alone constraints | `make views-check` | damaged copies of each, one fault a copy (`make views-check-broken`) |
| the ECO's abstract equals `riser_prx32`'s | `make DESIGN=riser_prx32_eco1 abstract-compare` | a copy with one pin moved by a track (`make DESIGN=riser_prx32_eco1 abstract-compare-broken`) |

Both levels are flat, so flat timing across a hierarchy does not apply.

## Using the repository

`DESIGN=riser_prx` (the default), `DESIGN=riser_prx32` or
`DESIGN=riser_prx32_eco1` selects the level of every target but `ci`,
`signoff` and `release`, which run every level side by side, each into its
own log under `build/logs/`. A level's files are kept in `build/LEVEL/`. The
ECO's targets first build `riser_prx32`'s released layout, then copy the
sources into `build/riser_prx32_eco1/src` and apply the patch of
`eco/riser_prx32_eco1/` there.

| command | what it does |
|---|---|
| `make ci` | the test command, every level side by side: for `riser_prx` and `riser_prx32` the reference model check, sign-off's lock, design, bench, coverage and mutant checks, the flow through detailed placement, the floorplan and scan check, equivalence of the placed netlist with the RTL, and sign-off's early check; for the ECO its patch applied to the copy, the patched model's check, the same sign-off function checks and the early check on its synthesized netlist (one level: `make DESIGN=... ci-level`) |
| `make bench` | sign-off's lock, design and bench checks of the level |
| `make place`, `make cts`, `make route`, `make final` | layout stages; each keeps its database in `build/LEVEL/` and reruns only when its inputs' content changes |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/LEVEL/views/`, checked (integration notes, Views) |
| `make signoff` | for every level, every stage from a clean checkout to GDS, the hand-off views and the fill timing, the project's own checks, then the whole sign-off run with the kit's density rules beside it (one level: `make DESIGN=... signoff-level`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | for every level, the final layout and the hand-off views, built where a clean checkout lacks them, then sign-off's release bars (one level: `make DESIGN=... release-level`) |
| `make density`, `make fill-timing`, `make worst-paths` | the kit's density rules on the filled GDS, the slack with the fill counted, the worst paths of the final layout |
| `make cases` | regenerates the level's bench cases from the reference model |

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
| `tests/cases/`, `tests/cases32/` | bench cases generated by the model for one and two lanes |
| `constraints/` | one SDC for each mode (`func`, `scan_shift`) |
| `flow/` | layout stages from floorplan to GDS, settings in `flow/config.mk` (`flow/riser_prx32.mk` for the derivative, `flow/riser_prx32_eco1.mk` for the ECO), and the ECO stage `flow/functional_eco.tcl` |
| `eco/riser_prx32_eco1/` | the ECO's one patch of the RTL, model, testbench and cases, applied to a copy |
| `scripts/` | floorplan, clock, abstract, GDS, constraint and density checks, the GDS merge and fill, pictures, worst paths, the ECO's source copy and netlist comparison |
| `tools/` | everything that names a specific tool: make includes, synthesis script, notes |
| `signoff/` | sign-off configuration and locked limits of each level, open items |
| `designs/` | the design files of the derivative and the ECO (`riser_prx`'s is `design.json`) |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `runs/` | run table and records |
