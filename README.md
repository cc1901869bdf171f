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

Both levels pass the sign-off command in full: `SIGNOFF PASS pdaf_tile`
(28 checks) and `SIGNOFF PASS pdaf_top` (29 checks, the tile's run
included), and the project's own checks (flat timing across both levels,
scan shift through every chain, four-state reset, fanout, SLVT share,
utilization, floorplan) pass on the same layouts. The RTL is frozen at
386ac53.

## Targets and results

The tile's figures come from its sign-off run on the layout of commit
5e5fd0e, the top's from its run on the layout of commit 257a0d2 judged at
90bf093, and the own checks from their run at 111a040; `runs/` records each
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | met | tile +63.6 ps flop to flop, 0 ps at the scan lockup latches, which borrow; top +64.7 ps (func SS), +391 ps (shift SS); flat across both levels met | `runs/tile_signoff.rst`, `runs/top_signoff.rst`, `runs/own_checks.rst` |
| Hold, every mode, SS and FF | met | tile +4.1 ps, top +5.4 ps (FF); between the levels flat +48.4 ps (FF) | same |
| Tile latency, window's last pair to estimate | exactly 20 cycles | 20 on every window | tile bench, `test=latency` |
| Throughput | 1000 beats per 1000 cycles | 1000 | top bench, `test=workload` |
| Tile datapath fanout after placement | at most 16 sinks | 16 | `make check-tile`, routed tile |
| SLVT share | at most 32% | tile 0.1%, top 10.0% | own layout checks |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.26%, top 2.22% (VSS), 1.82% (VDD) | sign-off `ir` |
| Starting utilization | 58% tile, 52% top over the L | 58.0%, 52.0% | `make checks` |
| Sign-off | SIGNOFF PASS at both levels | PASS, PASS | `runs/signoff.csv` |
| Tile cells | 28,000 planned | 14,570 logic cells at 40 shifts, the largest allowed | `runs/m1_shift_count.rst` |
| Top's own cells | 18,000 planned | 14,319 logic cells; 130,879 over both levels | sign-off `size`, `levels` |

The design is smaller than the plan's 242,000 cells because a difference
unit came out at less than half the planned size; the shift count was set to
its upper limit of 40, and no logic was added to reach a size.

## Open

- Timing and power on SRAM paths rest on the SRAMs' typical-only views, so
  those figures are estimates, as the sign-off derates them.
- The bump positions are an assumption of the integration notes (50 um
  pitch, staggered); the top's drop of 2.22% depends on them.
- One mutant survives at the top, the group index's bit 11, which needs 2,048
  groups in a frame; three survive in the tile, each shown unreachable by a
  legal input (`runs/rtl_freeze.rst` and the testbench commits give why).
- The `record` check reads `runs/signoff.csv`; a layout change that moves
  the main figures needs a run with `--record`.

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

`make signoff` rebuilds both levels from the sources to GDS, runs the
sign-off command on each in full and then the own checks
(`make own-checks`). `make tile-handoff` and `make top-views` write the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), as
the integration notes list. The flow's stages are also targets of their own
(`make tile-place`, `make top-route`, and so on).

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the two self-checking testbenches |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | the layout flow, one folder per level |
| `scripts/` | own checks: flat timing, scan shift, four-state reset, fanout, SLVT share, utilization, floorplan |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | run table and records |
