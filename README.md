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

This is release 1.4, the power recovery of both grades on one RTL. Every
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

Release 1.4 is not yet tagged. Its clean run (r14-final: `make signoff`,
then both grades' hand-off targets and pin map checks, in a clean checkout
of dca9fb1 with an empty `build/`) was running when this page was last
written, and the figures below are release 1.3's until it ends. The first
clean run (r14-release-1, a403176) gave SIGNOFF PASS on both tiles, and
on both tops it showed the faults that dca9fb1 mends: the delay buffers'
nets named like their cells, which stopped sign-off's netlist reader, the
1.125 GHz register tree's skew over the clock report's 27 ps, and the
1.2 GHz SRAM clocks 11.8 ps ahead of the registers against the 28 ps floor
(`runs/sram_clock_trial_1.4.rst`). In the same run the own SRAM pulse check
passed on both tops' final netlists, every SRAM pin pulsing only with an
access.

## Targets and results

Release 1.3's figures, run r13-final (commit 2b4b00c), stand here until
run r14-final ends; `runs/release_1.3.rst` gives them in full. Release 1.3
measured 171.6 mW (1.125 GHz) and 180.2 mW (1.2 GHz) on the workload,
against release 1.4's goals of 135 and 142 mW.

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
- At the 1.2 GHz top the clock stage inserted 44 more hold buffers than
  release 1.3 (1,183 against 1,139 in the trial), none of them at an SRAM
  input.
- The top bench's twelve runs took 44 to 51 s in the loaded runs of this
  release, against the 40 s that its design description allows.
- The hand-off consistency run compares each session's worst endpoints and
  the endpoint counts, not every endpoint.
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
