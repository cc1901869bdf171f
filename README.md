# Konstanz-PDAF

Konstanz-PDAF is the phase-detect depth and confidence engine of a camera
processor, built as an ASAP7 hard macro at 1.125 GHz. It takes dual-pixel
phase data from a stacked sensor as a 160-bit AXI4-Stream, correlates each row
in one of eight hardened correlator tiles (`pdaf_tile`, 40 candidate shifts
each), filters the estimates at the top level (`pdaf_top`) in three
confidence-weighted, edge-aware recursive passes over sixteen estimate SRAMs
and two state SRAMs, and streams a 64-bit estimate per window: depth in shifts
with six fraction bits, confidence and flags. Configuration arrives on a ring
clocked at 100 MHz.

![Routed top level: eight tiles in two rows around the spine, the banks in the west arm, the PHY notch in the northeast](runs/top_layout.png)

This is release 1.0, tagged `v1.0`. Its figures come from one `make signoff`
in a clean checkout of commit 8f5c84b with an empty `build/` (run m3-clean),
followed in the same build by `make release-signoff`, `make handoff` and
`make handoff-consistency` at commit e8e6aa9, which differs only in the
hand-off scripts, the release target and records. `runs/release_1.0.rst`
gives the commands, verdicts and times.

Both levels are signed off: `make signoff` gave `SIGNOFF PASS pdaf_tile`
(27 checks) and `SIGNOFF PASS pdaf_top` (29 checks, the tile's run
included), and `signoff run --release` gave `SIGNOFF PASS` on both levels
again under the release bars, each figure within 2% of `runs/signoff.csv`. The project's
own checks pass except the clock report's check of the tile port budgets at
SS, which stands in `signoff/pending` with three recorded attempts. The RTL
is frozen at 386ac53.

## Targets and results

| Target | Limit | Measured (run m3-clean, 8f5c84b) | Where |
|---|---|---|---|
| Setup, every mode and corner | met | tile 0.00 ps (scan lockup latches, which borrow), top +73.7 ps (func SS), +382 ps (shift SS); flat across both levels met | `runs/m3_closure.rst`, `runs/own_checks.rst` |
| Hold, every mode, SS and FF | met | tile +8.1 ps, top +8.1 ps (FF); between the levels flat +56.8 ps (FF) | same |
| Tile latency, window's last pair to estimate | exactly 20 cycles | 20 on every window | tile bench |
| Throughput | 1000 beats per 1000 cycles | 1000 | top bench, `test=workload` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.26%, top 2.23% (VSS), 2.01% (VDD) | sign-off `ir` |
| Die area, frozen outline | at most 4,808 and 122,070 um2 | 4,807 and 122,068 um2 | sign-off `goals` |
| Starting utilization | 58% tile, 52% top over the L | 57.99%, 52.05% | floorplan logs |
| Tile port budgets, top's side | 400 ps each side | missed at SS: 536.1 ps out of tile 6, 475.6 ps into tile 7; met at FF | `make own-clocks`, `signoff/pending` |
| Power on the sustained workload | none | 170.8 mW at TT, 99.0 mW of it SRAM estimates | sign-off `power` |
| Mutants, coverage | | top 30/30 and 20/20, tile 29/30 and 19/20; coverage top 99.8%/99.7%, tile 100%/100% | sign-off `mutants`, `coverage` |
| Sign-off | SIGNOFF PASS at both levels | PASS, PASS | `runs/signoff.csv` |
| Cells | 28,000 a tile and 18,000 top planned | 14,570 a tile at 40 shifts, the largest allowed; 14,299 top; 130,859 over both levels | sign-off `size`, `levels` |

The design is smaller than the plan's 242,000 cells because a difference
unit came out at less than half the planned size; the shift count was set to
its upper limit of 40, and no logic was added to reach a size.

## Open

- The top's side of the tile ports misses the 400 ps port budget at SS on
  the paths from six tiles' estimate outputs to the collector's capture
  registers (up to 536 ps) and into tile 7 (476 ps). Flat timing meets
  setup on them. Fences that took effect met the budgets but broke the top's
  IR limit; the attempts are in `runs/m3_closure.rst`.
- The spine and input-stage fences hold no flip-flop, because the scan swap
  replaces the flops after the fences are made (design review, L3).
- The hand-off consistency run, `runs/release_1.0.rst`, names its
  differences from sign-off and their causes.
- Timing and power on SRAM paths rest on the SRAMs' typical-only views, so
  those figures are estimates, as the sign-off derates them.
- The bump positions are an assumption of the integration notes (50 um
  pitch, staggered); the top's drop of 2.23% depends on them.
- Two tile mutants survive, each argued equivalent in the design review.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, layout,
equivalence and simulation), OpenROAD, Verilator, KLayout, Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7`; no kit file
is copied into the repository.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on both
levels, the model's self-test, the tile through global placement with its stage check,
the equivalence of that netlist with the RTL, the early sign-off of both
levels, the floorplan check and the own checks on their bad inputs.

`make signoff` rebuilds both levels from the sources to GDS, ECO stages
included, runs the sign-off command on each in full with `--record`, and
then the own checks (`make own-checks`). `make handoff` writes the hand-off
views of both levels into `build/handoff/` (GDS, LEF, Liberty and SPEF at SS,
TT and FF, netlists with and without physical-only cells, SDC of modes func
and shift), as the integration notes list, and `make handoff-consistency`
times them alone against sign-off. `make release` runs all of it with the
release bars. The flow's stages are also targets of their own
(`make tile-place`, `make top-route`, and so on).

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the two self-checking testbenches |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | the layout flow, one folder per level |
| `scripts/` | own checks: flat timing, clock report, scan shift, four-state reset, fanout, SLVT share, utilization, floorplan, pin map; hand-off scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | run table and records |
