# Konstanz-PDAF

Konstanz-PDAF is the phase-detect depth and confidence engine of a camera
processor, built as an ASAP7 hard macro in two speed grades, 1.125 GHz and
1.2 GHz. It takes dual-pixel phase data from a stacked sensor as a 160-bit
AXI4-Stream, correlates each row in one of eight hardened correlator tiles
(`pdaf_tile`, 40 candidate shifts each), filters the estimates at the top
level (`pdaf_top`) in three confidence-weighted, edge-aware recursive passes
over sixteen estimate SRAMs and two state SRAMs, and streams a 64-bit
estimate per window: depth in shifts with six fraction bits, confidence and
flags. Configuration arrives on a ring clocked at 100 MHz.

![Routed top level of the 1.2 GHz grade: eight tiles in two rows around the spine, the banks in the west arm, the PHY notch in the northeast](runs/top_layout_1200.png)

This is release 1.3, tagged `v1.3`. It adds the 1.2 GHz grade
(`pdaf_tile_1200`, `pdaf_top_1200`): the function of release 1.2, the same
units, memories, latencies, modes, ports, outlines and pin map, synthesised
and laid out again with `clk_core` at 833.33 ps. Release 1.2, the 1.125 GHz
grade, stays built and signed off beside it (`pdaf_tile_eco`,
`pdaf_top_eco`). The specification's section Speed grades says what the
grades share and what differs.

Release 1.2's function is now in the sources themselves, with design
review L7 as the reason: the confidence term in `rtl/tile_datapath.sv`,
the model, the case generator and every case written again by it, and the
locked testbenches. Release 1.2's base layout is release 1.1's tile and
top, which `make` builds from release 1.1's RTL (`make eco-src` reverses
`eco/rtl.patch` in a copy of `rtl/`), and the ECO and the top's step follow
as before. The rebuilt base and release 1.2's final DEFs and netlists equal
a build of tag `v1.2` file for file (`make eco-compare`). Release 1.1's own
sign-off stays at its tag: beside today's lock its lock check fails,
because the locked benches hold release 1.2's checks, which release 1.1's
RTL fails on purpose.

The figures come from one `make release` in a clean checkout of commit
2b4b00c with an empty `build/` (run r13-final): `make signoff`, then
`make release-signoff`, the hand-off targets of both grades and the pin map
checks, all in the same checkout and build. The commits after 2b4b00c
change documents, records, pictures and the open list only.
`runs/release_1.3.rst` gives the commands, verdicts and times, and
`runs/g1200_paths.rst` the path analysis of the grade.

The design is signed off in both grades. `make signoff` gave SIGNOFF PASS
on `pdaf_tile_eco` (28 checks, `frozen` and `equiv` included),
`pdaf_top_eco` (30, `frozen`, `equiv` and `levels` included),
`pdaf_tile_1200` (27) and `pdaf_top_1200` (29, `levels` on the grade's
tile run included), and every own check of both grades passed, flat timing
across both levels, the clock report with the tile port budgets, scan
shift, the four-state reset and the layout checks among them (`signoff:
every step passed`, 68 minutes). `signoff run --release` gave SIGNOFF PASS on all four
levels again under the release bars (29, 31, 28 and 30 checks, `record`
included). Both grades' hand-off views pass their consistency runs, and
both tops match release 1.2's pin map (`release: every step passed`,
131 minutes).

## Targets and results

Each figure is from run r13-final (commit 2b4b00c). Setup is at func SS
with OCV, hold at FF, and the grade's period is 833.33 ps.

| Target | Limit | 1.125 GHz (`pdaf_tile_eco`, `pdaf_top_eco`) | 1.2 GHz (`pdaf_tile_1200`, `pdaf_top_1200`) | Where |
|---|---|---|---|---|
| Setup, every mode and corner | met | 0.00 ps at func SS on both levels, a scan lockup latch that borrows; flip-flops tile +63.5 ps, top +51.6 ps; shift SS +692.6 and +392.8 ps | tile 0.00 ps (lockup latch), top +5.2 ps (a scan lockup latch that borrows); flip-flops tile +49.9 ps, top +18.3 ps (from the input `s_axis_pix_tvalid`, whose 360 ps outside delay does not scale with the grade); shift SS +602.5 and +395.4 ps | sign-off `slack`, `scripts/ff_setup_slack.py` |
| Hold, every mode, SS and FF | met | tile +8.1 ps, top +7.3 ps (FF) | tile +7.1 ps, top +7.4 ps (FF) | sign-off `slack` |
| Flat timing across both levels, both modes, SS and FF | met | met; hold between the levels +41.2 ps (FF) | met; hold between the levels +48.2 ps (FF) | `make eco-own-checks`, `make g1200-own-checks` |
| Tile port budgets, top's side at SS | 400 ps (1.125 GHz), 375 ps (1.2 GHz) | 252.2 ps into tile 3, 201.1 ps out of tile 7 | 231.1 ps into tile 5, 166.2 ps out of tile 4 | own clock report |
| Clock skew inside a level, own clock report | 27 ps launch after capture, 30 ps capture after launch | 24.9 ps and 20.4 ps (SS) | 25.9 ps and 15.7 ps (SS) | own clock report |
| Tile latency, window's last pair to estimate | exactly 20 cycles | 20 | 20 | tile bench |
| Throughput | 1000 beats per 1000 cycles | 1000 | 1000 | top bench, `test=workload` |
| Tile datapath flip-flop fanout after placement | at most 16 sinks | 16 at most | 16 at most | own layout checks |
| SLVT share of cells | at most 32% each level | tile 0.1%, top 10.6% | tile 0.2%, top 10.9% | own layout checks |
| Static IR drop | 0.5% and 2.5% (1.125 GHz), 0.4% and 2.6% (1.2 GHz) | tile 0.26%, top 2.32% | tile 0.29%, top 2.43% | sign-off `ir` |
| Die area, frozen outline | at most 4,808 and 122,070 um2 | 4,807 and 122,068 um2 | 4,807 and 122,068 um2 | sign-off `goals` |
| Starting utilization | 58% tile, 52% top over the L | 58.0%, 52.1% | 58.0%, 52.1% | floorplan, `check_utilization.tcl` |
| Power on the sustained workload, TT | none | tile 7.48 mW, top 171.6 mW (158.8 mW SRAM and tile estimates) | tile 7.96 mW, top 180.2 mW (166.6 mW SRAM and tile estimates) | sign-off `power` |
| Pin map of the top | release 1.2's | matches `doc/pin_map.rst` | matches `doc/pin_map.rst`; the west pins are copied from release 1.2 | `make pin-map-check`, `make g1200-pin-map-check` |
| Hand-off views against sign-off | consistency run passes | `handoff timing: PASS` | `handoff timing: PASS`; the tile's Liberty and SPEF from one extraction, within 0.5 ps of its netlist | `make eco-handoff-consistency`, `make g1200-handoff-consistency` |
| Mutants, coverage | | tile 29/30 and 19/20, top 30/30 and 20/20; lines and branches tile 100%/100%, top 99.8%/99.7% | the same RTL and benches: the same figures | sign-off `mutants`, `coverage` |
| DRC, LVS | clean, no class beyond a stock block's | 0 router and DRC markers, LVS pass | 0 router and DRC markers, LVS pass | sign-off `drc`, `lvs` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS `pdaf_tile_eco` and `pdaf_top_eco` | SIGNOFF PASS `pdaf_tile_1200` and `pdaf_top_1200` | `runs/signoff.csv` |
| Cells | 28,000 a tile and 18,000 top planned | 14,570 a tile, 14,280 top | 14,567 a tile, 14,388 top | sign-off `size` |

The design is smaller than the plan's 242,000 cells because a difference
unit came out at less than half the planned size; the shift count was set to
its upper limit of 40, and no logic was added to reach a size.

## Open

- The grade top's clock skew inside the level passes the own clock
  report at 25.9 ps against 27 ps (launch after capture, func SS), but
  that figure depends on the tree that each placement gets: an earlier
  placement of the same top gave 30.3 and 31.6 ps against 27 and 30 ps,
  and four tree settings did not close it there (`runs/g1200_paths.rst`).
  A balancing step after the tree was not tried.
- The top bench's twelve runs took 46.1 s (1.125 GHz) and 48.3 s (1.2 GHz) in run r13-final, where four sign-off runs shared the machine, and 32.5 s for the 1.2 GHz top in run r13-clean, against the 40 s that its
  design description allows; a slower host may cross that bound.
- The hand-off consistency run compares each session's worst endpoints
  and the endpoint counts, not every endpoint. The grade delivers the
  tile's SPEF and Liberty from sign-off's extraction, and both grades
  deliver the top's sign-off SPEF, but the top's own Liberty views still
  come from the layout tool's extraction, which reads 14% more
  capacitance than sign-off's at the median net of the tile
  (`runs/handoff_consistency.rst`). Release 1.2's tile keeps its views
  from the layout tool's extraction, as released.
- Release 1.2's top DEF differs from release 1.1's only by a comment
  naming the ECO step, since sign-off's `frozen` check refuses a start that
  is byte-equal to the final layout. The ECO stage's repair branch did not
  run and is untested.
- Run r12-clean's build folder was on a machine that has since been
  replaced, so the rebuilt release 1.2 was compared with a build of tag
  `v1.2` made on this machine, not with r12-clean's own files; its sign-off
  figures equal r12-clean's.
- Timing and power on SRAM paths rest on the SRAMs' typical-only views, so
  those figures are estimates, as the sign-off derates them.
- The bump positions are an assumption of the integration notes (50 um
  pitch, staggered); the tops' drops depend on them.
- Two tile mutants survive in each grade (one proved equivalent by the
  sign-off, one argued equivalent in the design review).

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, layout,
equivalence and simulation), OpenROAD, Verilator, KLayout, Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7`; no kit file
is copied into the repository.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on
release 1.2's levels and the design and bench checks on the grade's (the
benches at 833.33 ps), the model's self-test, the grade's tile through
global placement with its stage, floorplan and scan chain checks, the
equivalence of that netlist with the RTL, the early sign-off of both of the
grade's levels in both modes, the own checks on their bad inputs, and the
locked tile bench on release 1.1's RTL, which must fail.

`make signoff` signs off all four levels. It rebuilds release 1.1's tile
and top from release 1.1's RTL, applies release 1.2's ECO and the top's
step, builds the grade's tile and top (`make g1200-TARGET` runs any flow
target for the grade in `build/g1200`), runs the sign-off command in full
with `--record` on each level, the tiles beside the top flows, and then
the own checks of both grades (`make eco-own-checks`,
`make g1200-own-checks`). `make eco-handoff` and `make g1200-handoff`
write each grade's hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and
FF, netlists with and without physical-only cells, SDC of modes func and
shift), and the `-handoff-consistency` targets time them alone against
sign-off. `make release` runs all of it with the release bars. The flow's
stages are targets of their own (`make tile-place`, `make top-route`, and
so on). The constraints read the grade's period, crossing bound and tile
port budget from `SDC_CORE_PERIOD`, `SDC_CROSSING_BOUND` and
`SDC_PORT_BUDGET`, and keep the 1.125 GHz grade's values when these are
unset.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the two locked self-checking testbenches and the open list |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, both modes, both grades |
| `flow/` | the layout flow, one folder per level, and the grade's make rules |
| `scripts/` | own checks: flat timing, clock report, scan shift, four-state reset, fanout, SLVT share, utilization, floorplan, pin map; hand-off scripts |
| `eco/` | release 1.2's ECO: the RTL patch, the tile and top stages, their make rules |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | run table and records |
