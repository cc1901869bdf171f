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

![Placed top level: eight tiles in two rows around the spine, the banks in the west arm, the PHY notch in the northeast](runs/top_placed.png)

The design is **not signed off**. Both levels are synthesized, placed and
clock-tree synthesized at full size; routing, GDS and the full sign-off runs
are in progress, and every open item is listed below and in `signoff/pending`.

## Targets and results

Figures are from commit 5ab9f7e (layout) and fd2cd0e (benches), from the runs
named in the last column; the runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | met | tile 0.00 ps, top +42.3 ps at SS after placement; top -9.6 ps after its first clock tree | `runs/m1_placement.rst` |
| Hold, every mode, SS and FF | met | +6.05 ps tile, +6.1 ps top after the clock tree, estimated parasitics | `runs/m1_placement.rst` |
| Tile latency, window's last pair to estimate | exactly 20 cycles | 20 on every window | tile bench, `test=latency` |
| Throughput | 1000 beats per 1000 cycles | 1000 | top bench, `test=workload` |
| Tile datapath fanout after placement | at most 16 sinks | 16 | `make check-tile` |
| SLVT share | at most 32% | tile 0.1%, top 4.9% | `make check-tile`, `make check-top` |
| Static IR drop | 3% a rail (0.5% tile, 2.5% top) | not measured yet | |
| Starting utilization | 58% tile, 52% top over the L | 58.0%, 52.0% at the floorplan | `make checks` |
| Tile cells | 28,000 planned | 14,570 logic cells | `runs/m1_shift_count.rst` |
| Top's own cells | 18,000 planned | 14,250 logic cells | `runs/m1_shift_count.rst` |
| Sign-off | SIGNOFF PASS at both levels | not run in full yet | |

## Open

- Routing, fill, GDS, hand-off views and the full sign-off run of both
  levels.
- The top's clock tree: about 4,000 hold buffers and -9.6 ps of setup in the
  first cut.
- IR drop, DRC, LVS, flat timing across both levels, the scan shift
  simulation and the four-state reset check.
- Coverage is not yet measured; mutants pass at both levels with listed
  survivors.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, layout,
equivalence and simulation), OpenROAD, Verilator, KLayout, Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7`; no kit file
is copied into the repository.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench and mutant checks on both levels, the
model's self-test, the tile through global placement with its stage check,
the equivalence of that netlist with the RTL, the early sign-off of both
levels, the floorplan check and the own checks on their bad inputs.

Other targets: `make tile-place`, `make top-place`, `make tile-clock`,
`make top-clock` and `make checks`. `make help` lists them all.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the two self-checking testbenches |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | the layout flow, one folder per level |
| `scripts/` | own checks: fanout, SLVT share, utilization, floorplan |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | run table and records |
