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

This is release 1.6 (tag `v1.6`): a change of function made in metal
alone on release 1.5's routed tops, at both grades. Every output word with
`malformed` (bit 29) set now carries output confidence 0 (bits 23:16); the
depth, every flag, the indices, the order and timing of the words, the
filter state carried to the next group, the ports and the tiles do not
change (the specification's sections Output word, Group rules and Change in
metal of release 1.6). The block is treated as taped out: `rtl/` and
`model/` keep release 1.5's function, `eco/malformed_confidence.patch`
changes a copy, and the changed tops `pdaf_top_eco` and `pdaf_top_1200_eco`
are release 1.5's routed tops with eight spare NOR2 cells connected (and at
1.125 GHz one spare buffer), judged by sign-off's `[frozen]` table with the
base layers kept. No cell is added, removed, moved or resized. The four
levels of release 1.5 stay as they are and signed off, so `make signoff`
signs off six levels.

![Routed changed top at 1.125 GHz (pdaf_top_eco), drawn without fill](runs/top_layout_eco.png)

![The change's wiring alone over the cells: the 27 nets that the change touches at 1.125 GHz](runs/top_change_eco.png)

Release 1.5 stays buildable and signed off at tag `v1.5`: check out that
tag into a clean folder and run `make release` there (its build is the
start of this release's change, and two clean builds of it give the same
final DEF of each top). Release 1.4 is built the same way at tag `v1.4`,
releases 1.2 and 1.3 at tag `v1.3`, and release 1.1 at tag `v1.1`; beside
today's lock the lock check of tags before `v1.4` fails, since the limits
gained the power goals in release 1.4.

The figures come from run r16-release-3: `make release` in a clean
checkout of commit 47baae1, on the build that run r16-release-2 had made
from an empty `build/` in a clean checkout of commit 702c95d. The one
commit between them changes only the Makefile's sign-off recipe (sign-off
refused `--record` under the release bars), so every stage of the flow and
of the change was up to date by its content hash, and r16-release-3 ran
the sign-off of all six levels under the release bars, the own checks, the
four hand-offs and the pin map checks. The commits after 47baae1 change
documents, records and pictures only. `runs/release_1.6.rst` gives the
commands, times, verdicts, the gate-by-gate difference and the spare cells
used.

Under the release bars all six levels gave SIGNOFF PASS: `pdaf_tile` and
`pdaf_tile_1200` (28 checks each), `pdaf_top` and `pdaf_top_1200` (30),
and the changed tops `pdaf_top_eco` and `pdaf_top_1200_eco` (31 each,
`frozen` with the base layers and M8, M9 and V7 to V9 kept, `equiv`
against the changed RTL's reference netlist, `rtl` against the changed
RTL, `levels` on release 1.5's tile runs, `goals` with `nets_rerouted` at
most the patch's net count, and `record`). Every own check of both grades
and of both changed tops passed, the spare cell check with the change's
list of used cells among them, and so did every case of the change's own
checks. The four released levels' layouts and figures equal release 1.5's
(run r15-release-3).
All four hand-offs (both grades' released tops with their tiles, and both
changed tops) passed their consistency runs (`handoff timing: PASS`, the
tile's Liberty within 0.3 ps of its netlist), every hand-off case failed as
it must, and all four tops keep release 1.2's pin map ("release: every
step passed", 12:13 to 14:33 UTC).

## The change in metal

`eco/derive_patch.py` compares release 1.5's synthesized top with the
changed RTL synthesized again with release 1.5's settings, at every
register's next state, output port and macro input (4,704 points), and
finds exactly 16 registers that differ: `u_output.skid_data[16..23]` and
`u_output.out_data[16..23]`. The patch (`eco/confidence_patch.txt`) is
eight NOR2 functions of a confidence register's QN and the `malformed`
net, which exists on its own at the D pin of `u_output.skid_data[29]`;
applied to the released netlist it matches the reference at every point,
and sign-off's `equiv` proves each changed top against the reference
(`runs/change_1.6/*/difference.txt` gives both netlists' cones gate by
gate).

`eco/top_confidence.tcl` makes the change on a copy of release 1.5's
routed top, which make rebuilds and the stage holds to its recorded
SHA-256 (both tops' final DEFs equal release 1.5's in run r16-release-2,
and a clean build of tag `v1.5`, run rep16, gave the 1.2 GHz top's final
DEF, database, netlist and GDS byte-equal). Each NOR2 goes to the NOR2 or
the OAI22 (B inputs left on the tie-high) of the complete groups nearest
its loads; only the patch's pins leave their ties. Every load of each
replaced confidence net moves, so the spare cell takes over that net's
driver pin and the released inverter's output is left open. The touched
nets alone are routed again, every other net's wiring is held (checked
wire by wire, trying the router's seeds and, at 1.125 GHz, the free spare
buffers in turn), and every cell stays as released.

| Changed top | Spare cells used, by group | Distance to their loads | Nets rerouted | Wiring changed |
|---|---|---|---|---|
| `pdaf_top_eco` | NOR2 and OAI22 of `spare_g023`, `spare_g083`, `spare_g022`, `spare_g029`; BUFx2 of `spare_g015` on the `malformed` net | 6.8 to 33.2 um; buffer 38.6 um from the net's inverter | 27, the patch's 27 | M2 to M7 (M6 +255 um, M7 +325 um, M2 to M5 +149 um, -59 um), vias VIA12 to VIA67 (304 added, 93 removed); M1 through the new VIA12 enclosures |
| `pdaf_top_1200_eco` | NOR2 and OAI22 of `spare_g014`, `spare_g023`, `spare_g022`, `spare_g013` | 17.3 to 33.3 um | 25, the patch's 25 | M2 to M7 (M6 +154 um, M7 +159 um, M2 to M5 +365 um, -49 um), vias VIA12 to VIA67 (225 added, 82 removed); M1 through the new VIA12 enclosures |

The masks M1 to M7 and V1 to V6 are new; M8, M9, V7 to V9 and every base
layer are release 1.5's (the integration notes' section Changes in metal).

Sign-off's `frozen` on both changed tops (run r16-release-3):
`cells_added` 0, `cells_removed` 0, `cells_resized` 0, `cells_moved` 0,
`nets_rerouted` 27 at 1.125 GHz and 25 at 1.2 GHz, the patch's net counts.
The changed paths' worst slack in sign-off's timing (func, the 25
endpoints at each top in the fanout of the patch's inputs, `runs/change_1.6/`), before
and after: setup at SS 296.4 -> 266.1 ps and hold at FF 14.8 -> 21.5 ps at
1.125 GHz, setup 270.2 -> 255.6 ps and hold 12.1 -> 21.8 ps at 1.2 GHz.

## Targets and results

The changed tops against their targets, from run r16-release-3 (commit
47baae1), beside release 1.5's tops (run r15-release-3, commit c43c2db,
whose figures r16-release-3 gave again on the byte-equal layouts).
Setup is at func SS, hold at FF, skew at the worse of SS and FF.

| Target | Limit | `pdaf_top_eco` (1.125 GHz) | `pdaf_top_1200_eco` (1.2 GHz) | Release 1.5's tops (1.125 / 1.2 GHz) | Where |
|---|---|---|---|---|---|
| Confidence of a malformed group's words | 0 | 0 in every such word of the changed cases (2,432 words) | the same | as from `SC` | sign-off `bench`, `make eco-bench-cases` |
| Power on the workload, TT, func | at most 135 mW / 142 mW | 117.54 mW | 121.10 mW | 117.53 / 121.10 mW | sign-off `power`, `goals` |
| Setup, flip-flops | met | +53.0 ps | +43.6 ps | +53.0 / +43.6 ps | sign-off `slack`, `scripts/ff_setup_slack.py` |
| Setup, every mode and corner | met | met | met | met | sign-off `slack` |
| Hold, every mode, SS and FF | met | +4.1 ps | +3.3 ps | +4.1 / +4.8 ps | sign-off `slack` |
| Changed paths (fanout of the patch's inputs), func | met | setup +266.1 ps, hold +21.5 ps | setup +255.6 ps, hold +21.8 ps | +296.4 and +14.8 / +270.2 and +12.1 ps | `make eco-paths` |
| Electrical (slew, load, fanout) | met | met, the `malformed` net behind a spare buffer | met | met | sign-off `electrical` |
| Flat timing across both levels | met | hold 6.08 ps, between the levels 35.6 ps (FF) | hold 5.05 ps, between the levels 41.0 ps (FF) | 6.08 / 3.05 ps, 35.6 / 41.0 ps | own flat timing |
| Tile port budgets, top's side at SS | 400 ps / 375 ps | 371.0 ps into tile 4, 300.9 ps out of tile 4 | 241.0 ps into tile 7, 195.6 ps out of tile 4 | the same | own clock report |
| Clock skew inside the top, launch after capture | 27 ps | 26.8 ps (SS) | 24.3 ps (FF) | 26.7 / 24.3 ps | own clock report |
| Clock skew inside the top, capture after launch on hold paths | 30 ps | 25.3 ps (`clk_core`), 29.9 ps (`clk_ring`), FF | 28.0 ps (`clk_core`, FF) | the same | own clock report |
| Scan shift through every chain, shift-mode hold | every chain | 17 chains; hold met in mode shift | the same | the same | own scan shift, sign-off `slack` |
| Four-state reset, SRAM clock pulses | | PASS; 20 pins, 18,176 pulses, each with an access | the same | the same | own checks |
| Spare cells | used cells on patch nets or ties, the rest as planned | 9 used in 5 groups; reach of complete groups 42.8 um after the change | 8 used in 4 groups; 52.1 um | 24.7 / 24.4 um, none used | own spare cell check |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | | sign-off `frozen` |
| Nets rerouted | at most the patch's 27 / 25 | 27 | 25 | | sign-off `frozen`, `goals` |
| Layers kept | ports, pins, order, outline, base layers, clock tree, M8, M9, V7 to V9 | kept | kept | | sign-off `frozen` |
| Equivalence | `equiv` with the reference netlist, `rtl` with the changed RTL | PASS | PASS | | sign-off `equiv`, `rtl` |
| Static IR drop | 2.5% / 2.6% | 1.51% | 1.67% | 1.51 / 1.67% | sign-off `ir` |
| Throughput | 1000 beats per 1000 cycles | 1000 | 1000 | 1000 | top bench copy |
| Mutants, coverage | | 30/30 and 20/20; lines 99.8%, branches 99.7% | the same | the same | sign-off `mutants`, `coverage` |
| DRC, LVS | clean | PASS | PASS | PASS | sign-off `drc`, `lvs` |
| Hand-off views against sign-off | consistency run passes | `handoff timing: PASS` | `handoff timing: PASS` | passed | `make eco-handoff-consistency` |
| Pin map of the top | release 1.2's | matches `doc/pin_map.rst` | matches `doc/pin_map.rst` | matched | `make eco-pin-map-check` |
| Sign-off | SIGNOFF PASS | PASS under the release bars (31 checks) | PASS under the release bars (31 checks) | PASS | `runs/signoff.csv` |

The released levels' table:


Each figure is from run r15-release-3 (commit c43c2db), which run
r16-release-3 (commit 47baae1) gave again on the byte-equal layouts, unless
another run is named; release 1.4's (run r14-release-6, commit 5e0d40b) is beside it.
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

No sign-off check and no own check fails in either grade or on either changed
top. What stays open:

- After the change the complete spare groups reach less far: four groups
  at each top (five at 1.125 GHz) are no longer complete, so the worst
  distance from a cell to a complete group grows from 24.7 to 42.8 um at
  1.125 GHz (1,628 cells over 30 um) and from 24.4 to 52.1 um at 1.2 GHz
  (2,147 cells), around the output stage (the spare cell check's note,
  run r16-release-3 and the development run of the same 1.2 GHz layout);
  a further change there would reach farther for its cells.
- At 1.125 GHz the `malformed` net's buffer is the fifth nearest free one
  (38.6 um from the net's inverter): with each of the four nearer, the
  router moved another net's wiring at every seed. The stage's tries of
  seeds and buffers are a search for a routing that holds every other
  net, recorded try by try in `runs/change_1.6/*/stage.log`.
- The changed cases and the bench copy live in the build
  (`build/eco/src`), made from the locked bench and the patched model;
  the project's `tests/cases/` hold release 1.5's cases for the four base
  levels.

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
must fail. For release 1.6 it also compares the changed cases with the
released ones (every case without a malformed group byte-equal), runs the
bench copy's malformed test on the changed RTL, on release 1.5's RTL and
on a change that leaves the skid register's words their confidence (both
must fail), sign-off's design and bench checks on both changed tops, and
the logic difference's case with a crossed patch, which must fail. It
took 17 minutes on a clean clone of 702c95d beside the release run (`ci:
every step passed`).

`make signoff` signs off all six levels: it builds each grade's tile and
top (`make g1200-TARGET` runs any flow target for the 1.2 GHz grade in
`build/g1200`) and each grade's changed top (`make eco-top-views`, `make
g1200-eco-top-views`, in `build/eco` and `build/g1200/eco`), runs the
sign-off command in full with `--record` on each level, the tiles beside
the top flows and the change, then the released tops, then the changed
tops, and then the own checks of both grades (`make base-own-checks`,
`make g1200-own-checks`) and of both changed tops (`make eco-checks`,
`make g1200-eco-checks`): flat timing across the levels, the clock
report, scan shift, the four-state reset, the SRAM clock pulses and the
layout checks, the spare cell check among them, and for the changed tops
the wiring changed, the changed paths' slack and the cases of the spare
cell check, the logic difference and the start check. `make handoff` and
`make g1200-handoff` write each grade's hand-off views (GDS, LEF, Liberty
and SPEF at SS, TT and FF, netlists with and without physical-only cells,
SDC of modes func and shift), and the `-handoff-consistency` targets time
them alone against sign-off, and `make eco-handoff` and `make
g1200-eco-handoff` do the same for the changed tops. `make release` runs
`make signoff` with every level under the release bars, then all four
hand-offs with their consistency runs and cases and the pin map check of
all four tops. The flow's stages are targets of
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
| `eco/` | release 1.6's change in metal: the patch of RTL and model, its logic difference, the change stage, its checks and cases |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | run table and records |
