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

![Routed top level of the 1.125 GHz grade: eight tiles in two rows around the spine, the banks in the west arm, the PHY notch in the northeast](runs/top_layout.png)

This is release 1.5 (tag `v1.5`): all four levels laid out anew with spare
cells, so that the next functional change can be made in metal alone and
judged by sign-off's `[frozen]` table with `base_layers` kept. Each tile
holds 20 spare groups on a 5 by 4 grid, and each top 85 groups that cover
every free row of the L; a group holds two-input NAND and NOR gates, two
inverters, an AOI22, an OAI22, an XOR2, an XNOR2, a buffer, two scan
flip-flops on `clk_core` and its own tie cells (the specification's section
Spare cells, and the integration notes' section Changes in metal). The
flow inserts the groups as fixed cells before global placement and keeps
them through repair, the clock tree, fill, the ECO stage and the netlist
writer; an own check holds every placed and final layout to the flow's plan
of groups. The RTL, benches, function, ports, pin map, floorplans,
outlines, macro places, pin shapes, power grid and clock structure are
release 1.4's. The tops' clock stage now puts the leaves of fenced
registers inside their fences (`runs/trace_1.4.rst` traces release 1.4's
findings).

Release 1.4 stays buildable and signed off at tag `v1.4`: check out that
tag into a clean folder and run `make release` there; its lock check
passes beside today's lock (run on the tag in this release's work). Releases 1.2 and 1.3
are built the same way at tag `v1.3`, and release 1.1 at tag `v1.1`; beside
today's lock their lock check fails, since the limits gained the power
goals in release 1.4.

The figures come from run r15-release-3: one `make release` in a clean
checkout of commit c43c2db with an empty `build/`: `make signoff`, the
release bars on all four levels, both grades' hand-off targets with their
consistency runs and cases, and the pin map check of both tops. The
commits after c43c2db change documents, records, pictures and
`runs/signoff.csv` only. `runs/release_1.5.rst` gives the commands,
verdicts and times, the runs before it, the traces of release 1.4's
findings and the rebuild of the top that gave the same layout.

`make signoff` (70 minutes) gave SIGNOFF PASS on all four levels:
`pdaf_tile` (27 checks), `pdaf_tile_1200` (27), `pdaf_top` (29, `levels`
on the tile's run included) and `pdaf_top_1200` (29), with `equiv` and
`rtl` on every level's final netlist with the spare flip-flops in, and
every own check of both grades passed, the spare cell check included
("signoff: every step passed"). Under the release bars
(`make release-signoff`) all four gave SIGNOFF PASS again (tiles 28
checks, tops 30, `record` included). Both hand-offs, which hold the spare
cells, passed their consistency runs (`handoff timing: PASS`, the tile's
Liberty within 0.3 ps of its netlist in both grades), every hand-off case
failed as it must, and both tops keep release 1.2's pin map ("release:
every step passed", 136 minutes). Both tops meet their power goals:
117.53 mW against 135 mW and 121.10 mW against 142 mW. A second clean
build of `pdaf_top` gave a byte-equal final DEF, database, netlist and
GDS (`runs/release_1.5.rst`, section Two clean builds of the top).

## Targets and results

Each figure is from run r15-release-3 (commit c43c2db) unless another run
is named; release 1.4's (run r14-release-6, commit 5e0d40b) is beside it.
Setup is at func SS with OCV, hold at FF, skew at the worse of SS and FF.

| Target | Limit | 1.125 GHz (`pdaf_tile`, `pdaf_top`) | 1.2 GHz (`pdaf_tile_1200`, `pdaf_top_1200`) | Release 1.4 (1.125 / 1.2 GHz) | Where |
|---|---|---|---|---|---|
| Power on the workload, TT, func | top at most 135 mW / 142 mW | tile 7.58 mW, top 117.53 mW | tile 7.97 mW, top 121.10 mW | tiles 7.50 / 7.96, tops 115.66 / 120.18 mW | sign-off `power`, `goals` |
| Setup, flip-flops | met | tile +60.4 ps, top +53.0 ps | tile +38.6 ps, top +43.6 ps | tiles +67.4 / +49.9, tops +33.4 / +5.6 ps | sign-off `slack`, `scripts/ff_setup_slack.py` |
| Setup, every mode and corner | met | met; scan lockup latches that borrow at 0.00 ps | met; the same | met | sign-off `slack` |
| Hold, every mode, SS and FF | met | tile +6.1 ps, top +4.1 ps | tile +6.6 ps, top +4.8 ps | tiles +8.2 / +7.1, tops +6.5 / +8.1 ps | sign-off `slack` |
| Flat timing across both levels | met | met; hold 6.08 ps, between the levels 35.6 ps (FF) | met; hold 3.05 ps, between the levels 41.0 ps (FF) | hold 6.50 / 7.16 ps, between the levels 34.6 / 43.8 ps | own flat timing |
| Tile port budgets, top's side at SS | 400 ps / 375 ps | 371.0 ps into tile 4, 300.9 ps out of tile 4 | 241.0 ps into tile 7, 195.6 ps out of tile 4 | 330.8 and 253.8 / 307.1 and 189.1 ps | own clock report |
| Clock skew inside a level, launch after capture | 27 ps | top 26.7 ps (SS), tile 13.9 ps | top 24.3 ps (FF), tile 17.2 ps | tops 24.5 / 25.5 ps | own clock report |
| Clock skew inside a level, capture after launch on hold paths | 30 ps | top 25.3 ps (`clk_core`, FF), 29.9 ps (`clk_ring`, FF), tile 11.9 ps | top 28.0 ps (`clk_core`, FF), tile 11.9 ps | tops 25.8 / 14.7 ps | own clock report |
| SRAM clock lead over the registers | 28 to 188 ps | 103.3 ps (FF) to 132.1 ps (SS) | 56.5 ps (FF) to 92.4 ps (SS) | 52.2 to 54.2 / 39.5 to 40.2 ps | own clock report |
| SRAM clock pins pulse only with an access | every pin | 20 pins, 18,176 pulses, each with an access | the same | the same | own SRAM pulse check |
| Spare cells | groups complete, fixed, tied, on chains, in reach | tile 20 groups, 10.7 of 15 um; top 85 groups, 24.7 of 30 um (final layouts) | the same counts; tile 10.7 um, top 24.4 um | none | own spare cell check |
| Tile latency | exactly 20 cycles | 20 | 20 | 20 | tile bench |
| Throughput | 1000 beats per 1000 cycles | 1000 | 1000 | 1000 | top bench |
| Tile flip-flop fanout | at most 16 sinks | 16, with 12 register copies | 16, no copies | 16 | own layout checks |
| SLVT share of cells | at most 32% | tile 0.1%, top 11.2% | tile 0.3%, top 12.8% | 0.2% and 9.0% / 0.2% and 10.1% | own layout checks |
| Static IR drop | 0.5% and 2.5% / 0.4% and 2.6% | tile 0.22%, top 1.51% | tile 0.26%, top 1.67% | 0.29% and 1.92% / 0.29% and 2.08% | sign-off `ir` |
| Starting utilization | 58% tile, 52% top | 58.9%, 52.1% (spare cells counted in the tile) | 58.8%, 52.2% | 58.1% and 52.1% / 58.0% and 52.1% | `check_utilization.tcl` |
| Hold buffers at the top | no more than release 1.3 (1,678 / 1,901) | 2,367: missed | 1,983: missed | 2,311 / 1,864 | the top flow's final stage |
| Pin map of the top | release 1.2's | matches `doc/pin_map.rst` | matches `doc/pin_map.rst` | matched | `make pin-map-check` |
| Hand-off views against sign-off | consistency run passes | `handoff timing: PASS`; tile Liberty within 0.3 ps of its netlist; views hold the spare cells | `handoff timing: PASS`; within 0.3 ps | passed | `make handoff-consistency` |
| Mutants, coverage | | tile 29/30 and 19/20, top 30/30 and 20/20; lines and branches tile 100%, top 99.8% and 99.7% | the same | the same | sign-off `mutants`, `coverage` |
| DRC, LVS | clean | DRC and LVS PASS at both levels | DRC and LVS PASS at both levels | the same | sign-off `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | PASS `pdaf_tile`, `pdaf_top`, in full and under the release bars | PASS `pdaf_tile_1200`, `pdaf_top_1200`, in full and under the release bars | PASS | `runs/signoff.csv` |
| Cells (logic) | | tile 14,611, top 14,464 | tile 14,567, top 14,658 | 14,611 and 14,349 / 14,567 and 14,438 | sign-off `size` |

The spare cells' cost, from the same run (the specification's section
Spare cells gives the derivation): 35.9 um2 in each tile (0.80 points of
the tile's fill, to 58.93% and 58.79%) and 152.4 um2 at each top (0.15
points of the L). Their own power on the workload is 0.057 / 0.061 mW in
a tile and 0.24 / 0.26 mW in a top's own groups, nearly all of it the
spare flip-flops' clock pins, with 0.3 uW of leakage a tile and 1.3 uW a
top. The larger cost is the top's clock tree, which now reaches the
groups in every free row: 591 clock buffers at 1.125 GHz against 365 in
release 1.4 (553 against 438 at 1.2 GHz), clock power 4.09 mW against 3.18
mW (4.00 against 3.44), and about 80 ps more insertion delay at the
registers (488 against 408 ps at the clock stage). In all the tops take
1.9 mW and 0.9 mW more than in release 1.4, inside both power goals.

The design is smaller than the plan's 242,000 cells because a difference
unit came out at less than half the planned size; the shift count was set to
its upper limit of 40, and no logic was added to reach a size.

## Open

No sign-off check and no own check fails in either grade. What stays open:

- The tops end with more hold buffers than release 1.3: 2,367 at 1.125 GHz
  against 1,678, and 1,983 at 1.2 GHz against 1,901. The trace of release
  1.4 (`runs/trace_1.4.rst`) found the growth on tile outputs into the
  spine registers, whose leaves stood outside their fences and clocked
  late, and on the pixel inputs into the input stage. The clock stage now
  puts those leaves inside their fences, which took the spare-cell layouts
  from 2,778 to 2,367 and from 2,100 to 1,983 hold buffers. Two causes are
  not worked: the tree now reaches the spare flip-flops in every free row
  (591 clock buffers against 365, about 80 ps more insertion delay), and
  the 30 ps hold margin between the levels also lands on the scan inputs
  of the spine registers (about 420 buffers in every layout).
- Thin margins in the clock report: the 1.125 GHz top's tree launches
  26.7 ps after capture at SS against 27 ps, and its ring clock captures
  29.9 ps after launch at FF against 30 ps; the 1.2 GHz top's captures
  28.0 ps after launch at FF. The port budget into tile 4 reads 371.0 ps
  of 400 ps at 1.125 GHz (330.8 ps in release 1.4), and the 1.2 GHz
  grade's flat hold 3.05 ps at FF.
- Sign-off configurations name the spare cells in a comment, not in an
  allowance: sign-off's structure check reports no constant output among
  them, and an allowance that matches no finding fails that check.
- The tiles were not changed for power: four register groups with a
  same-cycle enable would save about 0.6 mW a tile on the sustained stream
  (`runs/tile_activity_1.4.rst`).
- The top bench's twelve runs take over the 40 s that its design
  description allows (53 s in all in CI beside a release run).
- A sign-off run of `pdaf_top` was ended by the out-of-memory killer in
  release 1.4's work with more than two top runs sharing the machine's
  47 GB; `make release-signoff` runs at most two at a time, and nothing
  else should run beside it.
- The hand-off consistency run compares each session's worst endpoints and
  the endpoint counts, not every endpoint, and compares the tile's Liberty
  with its netlist but not the top's.
- Timing and power on SRAM paths rest on the SRAMs' typical-only views, so
  those figures are estimates.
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
`pdaf_tile` and `pdaf_top` and the design and bench checks on the 1.2 GHz
levels (the benches at 833.33 ps), the model's self-test, the 1.125 GHz
tile through global placement with its stage, floorplan, scan chain and
spare cell checks, the equivalence of that netlist with the RTL, the early sign-off of
all four levels in both modes, the own checks on their bad inputs, and the
SRAM pulse check on a synthesized top whose bank gate is held open, which
must fail. It took 10 minutes on a clean clone of d422782 alone on the
machine, and 16 minutes on one of c43c2db beside a release run (`ci:
every step passed`).

`make signoff` signs off all four levels: it builds each grade's tile and
top (`make g1200-TARGET` runs any flow target for the 1.2 GHz grade in
`build/g1200`), runs the sign-off command in full with `--record` on each
level, the tiles beside the top flows, and then the own checks of both
grades (`make base-own-checks`, `make g1200-own-checks`): flat timing
across the levels, the clock report, scan shift, the four-state reset, the
SRAM clock pulses and the layout checks, the spare cell check among them. `make handoff` and
`make g1200-handoff` write each grade's hand-off views (GDS, LEF, Liberty
and SPEF at SS, TT and FF, netlists with and without physical-only cells,
SDC of modes func and shift), and the `-handoff-consistency` targets time
them alone against sign-off. `make release` runs all of it with the release
bars and the pin map check of both tops. The flow's stages are targets of
their own (`make tile-place`, `make top-route`, and so on). The constraints
read the grade's period, crossing bound and tile port budget from
`SDC_CORE_PERIOD`, `SDC_CROSSING_BOUND` and `SDC_PORT_BUDGET`, and keep the
1.125 GHz grade's values when these are unset.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the two locked self-checking testbenches and the open list |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, both modes, both grades |
| `flow/` | the layout flow, one folder per level, and the grade's make rules |
| `scripts/` | own checks: flat timing, clock report, scan shift, four-state reset, SRAM clock pulses, fanout, SLVT share, utilization, floorplan, spare cells, pin map; hand-off scripts; power breakdown and tile activity measurement |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | run table and records |
