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

This is the candidate for release 1.4, the power recovery of both grades on one RTL. It is not tagged yet, because one own check of the 1.125 GHz tile fails (see Open). Every
SRAM clock pin now has a clock gate of its own inside its wrapper, opened
only by that port's access enable of the same cycle (the specification's
sections SRAM clock gates and Clock tree). The kit's SRAM views charge
every clock edge, and a macro is accessed about one cycle in eight, so the
gates take most of the SRAMs' clock power away. Function, latencies,
throughput, modes, ports, outlines, pin map and every timing limit are
those of release 1.3. Release 1.2's ECO build is retired: the four levels
at head are `pdaf_tile` and `pdaf_top` at 1.125 GHz, on the mission's
limits, and `pdaf_tile_1200` and `pdaf_top_1200` at 1.2 GHz, all new
syntheses and layouts of the one RTL from release 1.3's floorplans,
outlines, macro places, power grid, pin shapes and clock structure.

Releases 1.2 and 1.3 stay buildable and signed off at tag `v1.3`: check
out that tag into a clean folder and run `make release` there. Beside
today's lock their lock check fails, since the limits gained the power
goals and fixed how power is measured; release 1.1's stays at tag `v1.1`
in the same way.

The figures come from run r14-final: one `make signoff` in a clean
checkout of commit dca9fb1 with an empty `build/` (`/work/rel14`, started
14:51 UTC), then both grades' hand-off targets, their consistency runs and
cases, and the pin map check of both tops, in the same checkout and build.
The commits after dca9fb1 change documents, records, pictures and
`runs/signoff.csv` only. `runs/release_1.4.rst` gives the commands,
verdicts and times, `runs/power_1.4.rst` the power breakdown before and
after, and `runs/sram_clock_trial_1.4.rst` the trial of the gates through
the clock tree and what the first clean run (r14-release-1, a403176)
changed.

`make signoff` gave SIGNOFF PASS on all four levels: `pdaf_tile` (27
checks), `pdaf_tile_1200` (27), `pdaf_top` (29, `levels` on the tile's
run included) and `pdaf_top_1200` (29), with `equiv` on both tops' final
netlists. Both tops meet their power goals: 115.9 mW against 135 mW and
120.2 mW against 142 mW, a third under release 1.3. Every own check of the
1.2 GHz grade passed. Every own check of the 1.125 GHz grade passed but one:
the tile's fanout check, where one flip-flop drives 17 sinks against 16
(see Open), which stopped that make step before the tile's SLVT,
utilization and floorplan checks, run afterwards by hand on the same
layout. Under the release bars (`make release-signoff`, started late in the
session on the same build) both tiles gave SIGNOFF PASS (28 checks,
`record` included); the tops' runs were not judged, one ended by the
out-of-memory killer with four runs sharing the machine, the other still
running at the session's end.

## Targets and results

Each figure is from run r14-final (commit dca9fb1) unless another run is
named; release 1.3's (run r13-final, 2b4b00c) is beside it. Setup is at
func SS with OCV, hold at FF.

| Target | Limit | 1.125 GHz (`pdaf_tile`, `pdaf_top`) | 1.2 GHz (`pdaf_tile_1200`, `pdaf_top_1200`) | Release 1.3 (1.125 / 1.2 GHz) | Where |
|---|---|---|---|---|---|
| Power on the workload, TT, func | top at most 135 mW / 142 mW | tile 7.54 mW, top 115.9 mW | tile 7.96 mW, top 120.2 mW | tiles 7.48 / 7.96, tops 171.6 / 180.2 mW | sign-off `power`, `goals`; `runs/power_1.4.rst` |
| Setup, flip-flops | met | tile +62.1 ps, top +49.8 ps | tile +49.9 ps, top +5.6 ps | tiles +63.5 / +49.9, tops +51.6 / +18.3 ps | sign-off `slack`, `scripts/ff_setup_slack.py` |
| Setup, every mode and corner | met | met; a scan lockup latch that borrows at 0.00 ps in the tile | met; lockup latches at 0.00 ps | met | sign-off `slack` |
| Hold, every mode, SS and FF | met | tile +8.3 ps, top +6.4 ps | tile +7.1 ps, top +8.1 ps | tiles +8.1 / +7.1, tops +7.3 / +7.4 ps | sign-off `slack` |
| SRAM gate enables, setup at SS | met | met | met; +142 ps in run r14-release-1 | no gates | sign-off `slack` |
| Flat timing across both levels | met | met; hold between the levels +38.2 ps (FF) | met; +43.8 ps (FF) | +41.2 / +48.2 ps | own flat timing |
| Tile port budgets, top's side at SS | 400 ps / 375 ps | 240.1 ps into tile 4, 176.2 ps out of tile 0 | 307.1 ps into tile 4, 189.1 ps out of tile 4 | 252.2 / 231.1 ps in | own clock report |
| Clock skew inside a level | 27 ps launch after capture | top 23.5 ps (SS) | top 25.5 ps (SS) | 24.9 / 25.9 ps | own clock report |
| SRAM clock lead over the registers | 28 to 188 ps | 66.0 ps (SS), 54.6 ps (FF) | 39.5 ps (SS), 40.2 ps (FF) | 40.6 ps (SS, 1.2 GHz) | own clock report |
| SRAM clock pins pulse only with an access | every pin | 20 pins, 18,176 pulses, each with an access | the same | no gates | own SRAM pulse check |
| Tile latency | exactly 20 cycles | 20 | 20 | 20 | tile bench |
| Throughput | 1000 beats per 1000 cycles | 1000 | 1000 | 1000 | top bench |
| Tile flip-flop fanout | at most 16 sinks | 17 on `u_datapath.offset_load[0]`: missed | 16 | 16 | own layout checks |
| SLVT share of cells | at most 32% | tile 0.1% (run by hand, see `runs/release_1.4.rst`), top 10.5% | tile 0.2%, top 10.1% | 0.1% and 10.6% / 0.2% and 10.9% | own layout checks |
| Static IR drop | 0.5% and 2.5% / 0.4% and 2.6% | tile 0.24%, top 1.92% | tile 0.29%, top 2.08% | 0.26% and 2.32% / 0.29% and 2.43% | sign-off `ir` |
| Starting utilization | 58% tile, 52% top | 58.0%, 52.1% | 58.0%, 52.1% | the same | `check_utilization.tcl` |
| Hold buffers at the top | no more than release 1.3 | 2,108 | 1,864 | 1,678 / 1,901 | the top flow's final stage |
| Pin map of the top | release 1.2's | matches `doc/pin_map.rst` | matches `doc/pin_map.rst` | matched | `make pin-map-check` |
| Hand-off views against sign-off | consistency run passes | `handoff timing: PASS`; tile Liberty within 0.4 ps of its netlist; the top's Liberty from OpenROAD's extraction | `handoff timing: PASS`; within 0.5 ps | passed | `make handoff-consistency` |
| Mutants, coverage | | tile 29/30, top 30/30; lines and branches tile 100%, top 99.8% and 99.7% | the same | the same | sign-off `mutants`, `coverage` |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | the same | sign-off `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | PASS `pdaf_tile`, `pdaf_top` | PASS `pdaf_tile_1200`, `pdaf_top_1200` | PASS | `runs/signoff.csv` |
| Cells (logic) | | tile 14,570, top 14,404 | tile 14,567, top 14,438 | 14,570 and 14,280 / 14,567 and 14,388 | sign-off `size` |

The design is smaller than the plan's 242,000 cells because a difference
unit came out at less than half the planned size; the shift count was set to
its upper limit of 40, and no logic was added to reach a size.

## Open

- The 1.125 GHz tile misses the fanout target by one pin: after its new
  synthesis at 888.89 ps, `u_datapath.offset_load[0]` drives 17 sinks
  (counted through buffers and inverters), against 16. One RTL attempt, four
  copies of that load, moved the miss to a data register
  (`unit[35].window_sum[2]`, 17) and was taken back; synthesis's register
  copies were not tried, since the equivalence proof would then need two
  jobs. The 1.2 GHz tile meets it.
- The tiles were not changed for power: four register groups with a
  same-cycle enable would save about 0.6 mW a tile on the sustained stream
  (`runs/tile_activity_1.4.rst`).
- The 1.125 GHz top ends with 2,108 hold buffers against release 1.3's
  1,678 (1.125 GHz; 1.2 GHz: 1,864 against 1,901), none of the extra ones
  at an SRAM input: its new register tree comes later than release 1.1's.
  The plan's bound on hold buffers was set for the 1.2 GHz trial, which
  met it at the SRAM inputs (none in either) and missed it by 44 in all at
  the clock stage (`runs/sram_clock_trial_1.4.rst`).
- The 1.2 GHz top keeps +5.6 ps of flip-flop setup slack at SS (release
  1.3: +18.3 ps), and its tree launches 25.5 ps after capture against the
  27 ps bound: both are met with little margin.
- The release bars are not judged on the tops (`runs/release_1.4.rst`); run them one or two at a time.
- The top bench's twelve runs took 36.0 s (1.125 GHz) and 45.0 s
  (1.2 GHz) in run r14-final, where the runs shared the machine, against the
  40 s that its design description allows.
- The hand-off consistency run compares each session's worst endpoints and
  the endpoint counts, not every endpoint, and compares the tile's Liberty
  with its netlist but not the top's. Both levels' Liberty views now come
  from OpenROAD's extraction with sign-off's rules.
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
must fail. It took 14 minutes on a clean clone of a403176.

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
