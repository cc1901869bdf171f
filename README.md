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

This is release 1.4 (tag `v1.4`), the power recovery of both grades on one
RTL. Every SRAM clock pin now has a clock gate of its own inside its
wrapper, opened only by that port's access enable of the same cycle (the
specification's sections SRAM clock gates and Clock tree). The kit's SRAM
views charge every clock edge, and a macro is accessed about one cycle in
eight, so the gates take most of the SRAMs' clock power away. Function,
latencies, throughput, modes, ports, outlines, pin map and every timing
limit are those of release 1.3. Release 1.2's ECO build is retired: the
four levels at head are `pdaf_tile` and `pdaf_top` at 1.125 GHz, on the
mission's limits, and `pdaf_tile_1200` and `pdaf_top_1200` at 1.2 GHz, all
new syntheses and layouts of the one RTL from release 1.3's floorplans,
outlines, macro places, power grid, pin shapes and clock structure. The
1.125 GHz tile's synthesis copies the registers that more than 16 pins
read, and the top's ECO stage grows a clock leaf that captures late on hold
paths (`runs/release_1.4.rst`, section What changed after r14-final).

Releases 1.2 and 1.3 stay buildable and signed off at tag `v1.3`: check
out that tag into a clean folder and run `make release` there. Beside
today's lock their lock check fails, since the limits gained the power
goals and fixed how power is measured; release 1.1's stays at tag `v1.1`
in the same way.

The figures come from run r14-release-6: one `make release` in a clean
checkout of commit 5e0d40b with an empty `build/`, alone on
the machine: `make signoff`, the release bars on all four levels, both
grades' hand-off targets with their consistency runs and cases, and the pin
map check of both tops. The commits after 5e0d40b change documents,
records, pictures and `runs/signoff.csv` only. `runs/release_1.4.rst` gives
the commands, verdicts and times and the runs before it,
`runs/power_1.4.rst` the power breakdown before and after, and
`runs/sram_clock_trial_1.4.rst` the trial of the gates through the clock
tree.

`make signoff` (64 minutes) gave SIGNOFF PASS on all four levels:
`pdaf_tile` (27 checks), `pdaf_tile_1200` (27), `pdaf_top` (29, `levels`
on the tile's run included) and `pdaf_top_1200` (29), with `equiv` on both
tops' final netlists, and every own check of both grades passed ("signoff:
every step passed"). Under the release bars (`make release-signoff`) all
four gave SIGNOFF PASS again (tiles 28 checks, tops 30, `record`
included). Both hand-offs passed their consistency runs, every hand-off
case failed as it must, and both tops keep release 1.2's pin map
("release: every step passed"). Both tops meet their power goals: 115.66
mW against 135 mW and 120.18 mW against 142 mW, a third under release
1.3.

## Targets and results

Each figure is from run r14-release-6 (commit 5e0d40b) unless another run
is named; release 1.3's (run r13-final, 2b4b00c) is beside it. Setup is at
func SS with OCV, hold at FF.

| Target | Limit | 1.125 GHz (`pdaf_tile`, `pdaf_top`) | 1.2 GHz (`pdaf_tile_1200`, `pdaf_top_1200`) | Release 1.3 (1.125 / 1.2 GHz) | Where |
|---|---|---|---|---|---|
| Power on the workload, TT, func | top at most 135 mW / 142 mW | tile 7.50 mW, top 115.66 mW | tile 7.96 mW, top 120.18 mW | tiles 7.48 / 7.96, tops 171.6 / 180.2 mW | sign-off `power`, `goals`; `runs/power_1.4.rst` |
| Setup, flip-flops | met | tile +67.4 ps, top +33.4 ps | tile +49.9 ps, top +5.6 ps | tiles +63.5 / +49.9, tops +51.6 / +18.3 ps | sign-off `slack`, `scripts/ff_setup_slack.py` |
| Setup, every mode and corner | met | met; a scan lockup latch that borrows at 0.00 ps in the tile | met; lockup latches at 0.00 ps | met | sign-off `slack` |
| Hold, every mode, SS and FF | met | tile +8.2 ps, top +6.5 ps | tile +7.1 ps, top +8.1 ps | tiles +8.1 / +7.1, tops +7.3 / +7.4 ps | sign-off `slack` |
| SRAM gate enables, setup at SS | met | met | met; +142 ps in run r14-release-1 | no gates | sign-off `slack` |
| Flat timing across both levels | met | met; hold 6.50 ps, between the levels 34.6 ps (FF) | met; hold 7.16 ps, between the levels 43.8 ps (FF) | +41.2 / +48.2 ps between the levels | own flat timing |
| Tile port budgets, top's side at SS | 400 ps / 375 ps | 330.8 ps into tile 4, 253.8 ps out of tile 4 | 307.1 ps into tile 4, 189.1 ps out of tile 4 | 252.2 / 231.1 ps in | own clock report |
| Clock skew inside a level, launch after capture | 27 ps | top 17.6 ps (SS), 24.5 ps (FF) | top 25.5 ps (SS) | 24.9 / 25.9 ps | own clock report |
| Clock skew inside a level, capture after launch on hold paths | 30 ps | top 22.8 ps (SS), 25.8 ps (FF); 30.9 ps (FF) before the ECO's clock leaf step, run r14-release-4 | top 14.7 ps (SS), 8.7 ps (FF) | met | own clock report |
| SRAM clock lead over the registers | 28 to 188 ps | 54.2 ps (SS), 52.2 ps (FF) | 39.5 ps (SS), 40.2 ps (FF) | 40.6 ps (SS, 1.2 GHz) | own clock report |
| SRAM clock pins pulse only with an access | every pin | 20 pins, 18,176 pulses, each with an access | the same | no gates | own SRAM pulse check |
| Tile latency | exactly 20 cycles | 20 | 20 | 20 | tile bench |
| Throughput | 1000 beats per 1000 cycles | 1000 | 1000 | 1000 | top bench |
| Tile flip-flop fanout | at most 16 sinks | 16, with 12 register copies | 16, no copies | 16 | own layout checks |
| SLVT share of cells | at most 32% | tile 0.2%, top 9.0% | tile 0.2%, top 10.1% | 0.1% and 10.6% / 0.2% and 10.9% | own layout checks |
| Static IR drop | 0.5% and 2.5% / 0.4% and 2.6% | tile 0.29%, top 1.92% | tile 0.29%, top 2.08% | 0.26% and 2.32% / 0.29% and 2.43% | sign-off `ir` |
| Starting utilization | 58% tile, 52% top | 58.1%, 52.1% | 58.0%, 52.1% | the same | `check_utilization.tcl` |
| Hold buffers at the top | no more than release 1.3 | 2,311: missed | 1,864 | 1,678 / 1,901 | the top flow's final stage |
| Pin map of the top | release 1.2's | matches `doc/pin_map.rst` | matches `doc/pin_map.rst` | matched | `make pin-map-check` |
| Hand-off views against sign-off | consistency run passes | `handoff timing: PASS`; tile Liberty within 0.3 ps of its netlist; the top's Liberty from OpenROAD's extraction | `handoff timing: PASS`; within 0.5 ps | passed | `make handoff-consistency` |
| Mutants, coverage | | tile 29/30 and 19/20, top 30/30 and 20/20; lines and branches tile 100%, top 99.8% and 99.7% | the same | tile 29/30, top 30/30 | sign-off `mutants`, `coverage` |
| DRC, LVS | clean | DRC and LVS PASS at both levels | DRC and LVS PASS at both levels | the same | sign-off `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | PASS `pdaf_tile`, `pdaf_top`, in full and under the release bars | PASS `pdaf_tile_1200`, `pdaf_top_1200`, in full and under the release bars | PASS | `runs/signoff.csv` |
| Cells (logic) | | tile 14,611, top 14,349 | tile 14,567, top 14,438 | 14,570 and 14,280 / 14,567 and 14,388 | sign-off `size` |

The design is smaller than the plan's 242,000 cells because a difference
unit came out at less than half the planned size; the shift count was set to
its upper limit of 40, and no logic was added to reach a size.

## Open

No sign-off check and no own check fails in either grade. What stays open:

- The tiles were not changed for power: four register groups with a
  same-cycle enable would save about 0.6 mW a tile on the sustained stream
  (`runs/tile_activity_1.4.rst`).
- The tops end with more hold buffers than release 1.3: 2,311 at
  1.125 GHz against 1,678, and 1,864 at 1.2 GHz against 1,901. In run
  r14-final (2,108 at 1.125 GHz) none of the extra ones was at an SRAM
  input, and the register tree came later than release 1.1's; this
  release's layout was not traced again. The plan's bound on hold buffers was set for the 1.2
  GHz trial, which met it at the SRAM inputs (none in either) and missed it
  by 44 in all at the clock stage (`runs/sram_clock_trial_1.4.rst`).
- Thin margins: the 1.2 GHz top keeps +5.6 ps of flip-flop setup slack at
  SS (release 1.3: +18.3 ps), and its tree launches 25.5 ps after capture
  against the clock report's 27 ps; the 1.125 GHz top's tree launches
  24.5 ps after capture at FF. On the 1.2 GHz top the register
  tree's tighter skew bounds (20 and 25 ps) made the tree longer and the
  hold repair larger (`runs/release_1.4.rst`, g1200 trials); a tile netlist
  with register copies drew that top anew and missed the 27 ps (run
  r14-release-3), so the 1.2 GHz tile keeps its netlist without copies.
- The clock leaf step of the top's ECO grows a leaf buffer but does not
  move it: the leaves of the collector's spine registers stay in the
  channels beside the spine's fences, up to 36 um from their registers.
- The top bench's twelve runs took 42 s at 1.125 GHz in run r14-release-6 (the two tops' runs side by side; the 1.2 GHz runs stayed within it) against the 40 s that its
  design description allows.
- A sign-off run of `pdaf_top` was ended by the out-of-memory killer twice
  in this release's work, each time with more than two top runs or a CI run
  sharing the machine's 47 GB; `make release-signoff` runs at most two at a
  time, and nothing else should run beside it.
- The hand-off consistency run compares each session's worst endpoints and
  the endpoint counts, not every endpoint, and compares the tile's Liberty
  with its netlist but not the top's. Both levels' Liberty views come from
  OpenROAD's extraction with sign-off's rules.
- Timing and power on SRAM paths rest on the SRAMs' typical-only views, so
  those figures are estimates, and most of the power saving is the views'
  (the specification's section SRAM clock gates).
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
tile through global placement with its stage, floorplan and scan chain
checks, the equivalence of that netlist with the RTL, the early sign-off of
all four levels in both modes, the own checks on their bad inputs, and the
SRAM pulse check on a synthesized top whose bank gate is held open, which
must fail. It took 13 minutes on a clean clone of 5e0d40b, alone on the
machine (`ci: every step passed`).

`make signoff` signs off all four levels: it builds each grade's tile and
top (`make g1200-TARGET` runs any flow target for the 1.2 GHz grade in
`build/g1200`), runs the sign-off command in full with `--record` on each
level, the tiles beside the top flows, and then the own checks of both
grades (`make base-own-checks`, `make g1200-own-checks`): flat timing
across the levels, the clock report, scan shift, the four-state reset, the
SRAM clock pulses and the layout checks. `make handoff` and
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
| `scripts/` | own checks: flat timing, clock report, scan shift, four-state reset, SRAM clock pulses, fanout, SLVT share, utilization, floorplan, pin map; hand-off scripts; power breakdown and tile activity measurement |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | run table and records |
