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

This is release 1.1, tagged `v1.1`. Its figures come from one
`make signoff` in a clean checkout of commit cde3b9b with an empty `build/`
(run r11-clean), followed in the same build and checkout by
`make release-signoff`, `make handoff`, `make handoff-consistency`,
`make handoff-cases`, `make pin-map-check` and `make boundary-paths`.
`runs/release_1.1.rst` gives the commands, verdicts and times; the pin
map check failed there on the committed map of release 1.0, which was then
written again from this layout.

The design is signed off: `make signoff` gave `SIGNOFF PASS pdaf_tile`
(26 checks) and `SIGNOFF PASS pdaf_top` (28 checks, the tile's run
included), and every own check passed, the clock report's check of the
tile port budgets among them (`signoff: every step passed`).
`signoff run --release` gave `SIGNOFF PASS` on both levels again under
the release bars (27 and 29 checks, `record` included). Release 1.1 closes the port
budget miss of release 1.0: each tile output now reaches a plain register
in the spine, the spine and input-stage fences hold their registers, and
the flow times every tile port against its budget. The collector's change
adds one cycle of top latency and is the one RTL change since the freeze at
386ac53 (design review, L6).

## Targets and results

| Target | Limit | Measured (run r11-clean, cde3b9b) | Where |
|---|---|---|---|
| Setup, every mode and corner | met | tile 0.00 ps and top 0.00 ps at func SS, both on scan lockup latches that borrow (top flip-flop to flip-flop +51.6 ps); top +393 ps (shift SS); flat across both levels met | `runs/port_budgets.rst`, `runs/own_checks.rst` |
| Hold, every mode, SS and FF | met | tile +8.1 ps, top +7.3 ps (FF); between the levels flat +41.2 ps (FF) | same |
| Tile latency, window's last pair to estimate | exactly 20 cycles | 20 on every window | tile bench |
| Top latency, last beat to a group's first word | 52 edges (specification) | 52 on every measured group | top bench, `test=latency` |
| Throughput | 1000 beats per 1000 cycles | 1000 | top bench, `test=workload` |
| Tile datapath flip-flop fanout after placement | at most 16 sinks | 16 at most, on 4,125 flip-flops of the routed tile | `scripts/check_fanout.tcl` in `make own-checks` |
| SLVT share of cells | at most 32% each level | tile 0.1%, top 10.6% | `scripts/check_slvt.tcl` in `make own-checks` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.26%, top 2.32% (VSS), 2.02% (VDD) | sign-off `ir` |
| Die area, frozen outline | at most 4,808 and 122,070 um2 | 4,807 and 122,068 um2 | sign-off `goals` |
| Starting utilization | 58% tile, 52% top over the L | 58.0%, 52.1% | floorplan logs, `check_utilization.tcl` |
| Tile port budgets, top's side | 400 ps each side | worst 252.2 ps into tile 3, 201.1 ps out of tile 7 (SS) | `make own-clocks`, `make boundary-paths` |
| Power on the sustained workload | none | 171.6 mW at TT, 99.0 mW of it SRAM estimates | sign-off `power` |
| Mutants, coverage | | top 30/30 and 20/20, tile 29/30 and 19/20; coverage top 99.8%/99.7%, tile 100%/100% | sign-off `mutants`, `coverage` |
| Sign-off | SIGNOFF PASS at both levels | PASS, PASS | `runs/signoff.csv` |
| Cells | 28,000 a tile and 18,000 top planned | 14,570 a tile at 40 shifts, the largest allowed; 14,280 top; 130,840 over both levels | sign-off `size`, `levels` |

The design is smaller than the plan's 242,000 cells because a difference
unit came out at less than half the planned size; the shift count was set to
its upper limit of 40, and no logic was added to reach a size.

## Open

- The hand-off consistency run judges matched endpoints and fails on two
  items. In mode `shift` the delivered views leave the registers behind
  clock gates untimed when read with the kit's clock-gate Liberty, which
  stops the rising clock under `SE` = 1, while sign-off times them. At FF in
  `func` the top's tail lockup latch of scan chain 1 reads 9.6 ps apart
  (tolerance 8.9 ps), because the flow's extraction and sign-off's place a
  long wire's coupling capacitance differently.
  `runs/handoff_consistency.rst` gives the counts and the cause; the row
  stands in `signoff/pending`.
- Against release 1.0 the pin placer moved the west edge's estimate, ring,
  scan, mode and reset pins; `doc/pin_map.rst` gives the new map.
- Timing and power on SRAM paths rest on the SRAMs' typical-only views, so
  those figures are estimates, as the sign-off derates them.
- The bump positions are an assumption of the integration notes (50 um
  pitch, staggered); the top's drop of 2.32% depends on them.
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
