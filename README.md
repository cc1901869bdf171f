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

This is release 1.8 (tag `v1.8`). Its RTL and layouts are release 1.7's:
the four levels' final DEFs are byte-equal to release 1.7's, and so are
the sign-off figures below. From a commit's entry at the top until the
top has seen its acknowledge, the top's ring entry refuses (status 10)
every write to a configuration register, the top's and the tiles'. Every
write that returns 01 is then in force once the next commit behind it is
applied, and no node's configuration register changes while its commit
request is up (the interface description's sections Configuration ring
and Conflicts, the integration notes' section Configuration). Every
output word of a malformed group carries output confidence 0 (the
specification's section Group rules). `make signoff` signs off four
levels, `pdaf_tile`, `pdaf_top`, `pdaf_tile_1200` and `pdaf_top_1200`.
CI runs sign-off's lock check on all four levels, so a configuration of
either grade that does not include its own locked limits fails it, and
both testbenches are the locked copies.

Earlier releases stay buildable and signed off at their commits: check
out the commit into a clean folder and run `make release` there. Release
1.7 is at commit 6ec1c0e (tag `v1.7`); release 1.6, with its changed tops
`pdaf_top_eco` and `pdaf_top_1200_eco` and the change stage, at 7170c68
(`v1.6`); release 1.5 at 47a50ee (`v1.5`); release 1.4 at a21f47e
(`v1.4`); releases 1.2 and 1.3 at 08a64d1 (`v1.3`); release 1.1 at
acd4547 (`v1.1`); and release 1.0 at 01ff7f3 (`v1.0`). Beside today's
lock the lock check of commits before release 1.4 fails, since the limits
gained the power goals in release 1.4.

Release 1.6's change stage is in the tree: `eco/` (the patch, the change
scripts and checks, their make rules), the changed tops' sign-off
configurations `signoff/pdaf_top_eco.toml` and
`signoff/pdaf_top_1200_eco.toml` with their locked limits, their designs
`designs/pdaf_top_eco.json` and `designs/pdaf_top_1200_eco.json`, and
`tests/cases/checks/malformed_skid_ungated.patch`. They run at commit
7170c68 (tag `v1.6`), whose `make release` builds their start, release
1.5's routed tops. They are not part of the build: the Makefile includes
none of `eco/`, and `make signoff`, `make release` and CI do not run them.

The figures come from run r18-release: one `make release` in a clean
checkout of commit aa6b106 beside the shared lock, with an empty `build/`
(05:20 to 07:50 UTC on 26 December). Its `make signoff` took 128 minutes
("signoff: every step passed"): SIGNOFF PASS under the release bars on
`pdaf_tile` and `pdaf_tile_1200` (28 checks each) and `pdaf_top` and
`pdaf_top_1200` (30 each), with `lock` and with `record` against
`runs/signoff.csv`, and every own check of both grades. Both grades'
hand-off views passed their consistency runs (`handoff timing: PASS`, the
tile's Liberty within 0.3 ps of its netlist), every hand-off case failed
as it must, both tops match `doc/pin_map.rst`, and the run ended with
"release: every step passed". The four final DEFs equal release 1.7's
(run r17-release-2) by SHA-256, and every sign-off figure equals that
run's but the bench's simulation time. The commits after aa6b106 change
documents, records and pictures only. `runs/release_1.8.rst` gives the
runs of this release, `runs/release_1.7.rst` the commit protocol's tests
and the closure of the 1.125 GHz top.

## The commit protocol

The top's entry node (`rtl/ring_node.sv`, `rtl/top_control.sv`) refuses
a pending write while `commit_open` is set: a write to the top's own
configuration registers at hop count 0, and a write with hop count 1 to 8
to a tile's `NOISE` or `TEXTURE_MIN`, which the entry answers with status
10 and hop count 0, as the tile answers a refused write. Addresses outside
a node's map, status registers, reads and hop counts beyond 8 pass as
before, and commits are merged while one is open. A write taken before
the commit entered has passed every node ahead of the commit, so no write
can be open at the top when its commit returns, and the commit handshake
(`rtl/commit_ring_side.sv`) does not wait for one. The tiles' ring nodes
tie these inputs low. The reference model holds no ring protocol (commits
enter it as the group that applies them).

The top-level testbench holds a test of each case that showed the fault
and one for a mutant of a tile's lock, each failing on release 1.6's RTL
or the mutant and passing on the RTL, at both periods (simulator runs on
the bench of commit ed553ea, which differs from the locked bench only in
comments):

| Test | Drives | Release 1.6's RTL | Release 1.8's RTL |
|---|---|---|---|
| `write_behind_commit` | a tile 6 `NOISE` write and a second commit behind a waiting commit, a group 2, 5 or 9 ring cycles after the write | 81 errors: group 1 runs without the written value | pass, the write refused and sent again |
| `commit_with_open_write` | a `SMOOTH_H` write with a 250-cycle data gap behind a commit, group 0 exactly 20 core cycles after the header leaves | 96 errors: group 0 keeps the old set | pass |
| `write_at_commit_return` | an `EDGE_SHIFT` write entering as the commit's header reaches the exit, a group 6, 8 or 11 core cycles later | 462 errors: the write returns 01 with its data word after the request rose | pass |
| `write_during_slow_apply` | `clk_core` at 250 ns, `NOISE` writes from the applying group's first beat | (the mutant: tile 4's request stuck at 0 in its lock) 27 errors in tile 4 | pass; tile 4 refuses 12 writes and takes 5 |

## Closure

Run r17-dev signed off all four levels, but the new 1.125 GHz top missed
two own checks: the clock report read 33.6 ps of launch after capture
(limit 27 ps), from late BUFx4 leaves of `u_back_end.u_back` and
`u_bank_array` into early ones of `u_back_end.u_queue` and the chains'
tail lockup latches, and flat timing read -2.88 ps of hold at FF on
`s_axis_pix_tdata[19]` into the input stage, where sign-off read +1.3 ps.
The top's ECO stage now grows clock leaves that launch late on setup
paths, as it grew those that capture late on hold paths, and gives the
registers behind the stream and ring inputs 10 ps more hold before its
repair (`runs/release_1.7.rst`).

| Figure | 1.125 GHz, r17-dev -> r17-release-2 | 1.2 GHz |
|---|---|---|
| Clock report, launch after capture at SS (27 ps) | 33.6 -> 24.3 ps | 25.5 -> 22.2 ps |
| Flat timing, hold at FF | -2.88 -> 4.56 ps | 0.49 -> 7.09 ps |
| Sign-off hold at FF | +1.3 -> +6.5 ps | +6.1 -> +7.1 ps |
| Clock leaves grown by the ECO stage | 3 -> 19 | 0 -> 1 |
| Hold buffers | 2,036 -> 2,128 | 2,172 -> 2,602 |

## Targets and results

Each figure is from run r18-release (commit aa6b106), whose layouts and
figures equal release 1.7's (run r17-release-2, commit 7e3aeac), beside
release 1.6's tops (run r16-release-3, commit 47baae1: the changed tops
`pdaf_top_eco` and `pdaf_top_1200_eco`, release 1.5's layouts changed in
metal) and release 1.5's tiles, which these equal. Setup is at
func SS with OCV, hold at FF, skew at the worse of SS and FF.

| Target | Limit | 1.125 GHz (`pdaf_tile`, `pdaf_top`) | 1.2 GHz (`pdaf_tile_1200`, `pdaf_top_1200`) | Release 1.6 (1.125 / 1.2 GHz) | Where |
|---|---|---|---|---|---|
| Every write that returns 01 in force after the next commit; no register changes under its request | the interface description | the three cases and the slow-core case pass | the same | the three cases fail | top bench (`commit` and `ring` runs) |
| Confidence of a malformed group's words | 0 | 0 | 0 | 0 on the changed tops | top bench (`malformed`) |
| Power on the workload, TT, func | top at most 135 mW / 142 mW | tile 7.58 mW, top 117.30 mW | tile 7.97 mW, top 121.55 mW | tiles 7.58 / 7.97, tops 117.54 / 121.10 mW | sign-off `power`, `goals` |
| Setup, flip-flops | met | tile +60.4 ps, top +48.2 ps | tile +38.6 ps, top +38.7 ps | tiles +60.4 / +38.6, tops +53.0 / +43.6 ps | sign-off `slack`, `scripts/ff_setup_slack.py` |
| Setup, every mode and corner | met | met; scan lockup latches that borrow at 0.00 ps | met; the same | met | sign-off `slack` |
| Hold, every mode, SS and FF | met | tile +6.1 ps, top +6.5 ps | tile +6.6 ps, top +7.1 ps | tiles +6.1 / +6.6, tops +4.1 / +3.3 ps | sign-off `slack` |
| Flat timing across both levels | met | met; hold 4.56 ps, between the levels 39.7 ps (FF) | met; hold 7.09 ps, between the levels 43.5 ps (FF) | hold 6.08 / 5.05 ps, between the levels 35.6 / 41.0 ps | own flat timing |
| Tile port budgets, top's side at SS | 400 ps / 375 ps | 298.1 ps into tile 3, 344.9 ps out of tile 3 | 259.5 ps into tile 4, 218.6 ps out of tile 4 | 371.0 and 300.9 / 241.0 and 195.6 ps | own clock report |
| Clock skew inside a level, launch after capture | 27 ps | top 24.3 ps (SS), tile 13.9 ps | top 22.2 ps (SS), tile 17.2 ps | tops 26.8 / 24.3 ps | own clock report |
| Clock skew inside a level, capture after launch on hold paths | 30 ps | top 21.9 ps (`clk_core`, SS), 27.3 ps (`clk_ring`, FF), tile 11.9 ps | top 12.8 ps (`clk_core`, SS), 23.4 ps (`clk_ring`, FF), tile 11.9 ps | tops 25.3 and 29.9 / 28.0 ps | own clock report |
| SRAM clock lead over the registers | 28 to 188 ps | 49.4 ps (FF) to 83.9 ps (SS) | 69.0 ps (FF) to 102.5 ps (SS) | 103.3 to 132.1 / 56.5 to 92.4 ps | own clock report |
| SRAM clock pins pulse only with an access | every pin | 20 pins, 18,176 pulses, each with an access | the same | the same | own SRAM pulse check |
| Spare cells | groups complete, fixed, tied, on chains, in reach | tile 20 groups, 10.7 of 15 um; top 85 groups, 24.6 of 30 um (final layouts) | tile 10.7 um, top 24.6 um | 42.8 / 52.1 um after the change | own spare cell check |
| Tile latency | exactly 20 cycles | 20 | 20 | 20 | tile bench |
| Throughput | 1000 beats per 1000 cycles | 1000 | 1000 | 1000 | top bench |
| Tile flip-flop fanout | at most 16 sinks | 16, with 12 register copies | 16, no copies | the same | own layout checks |
| SLVT share of cells | at most 32% | tile 0.1%, top 11.1% | tile 0.3%, top 12.3% | 0.1% and 11.2% / 0.3% and 12.8% | own layout checks |
| Static IR drop | 0.5% and 2.5% / 0.4% and 2.6% | tile 0.22%, top 1.31% | tile 0.26%, top 1.54% | 1.51 / 1.67% at the tops | sign-off `ir` |
| Starting utilization | 58% tile, 52% top | 58.9%, 52.1% (spare cells counted in the tile) | 58.8%, 52.1% | the same | `check_utilization.tcl` |
| Hold buffers at the top | no more than release 1.3 (1,678 / 1,901) | 2,128: missed | 2,602: missed | 2,367 / 1,983 | the top flow's final stage |
| Pin map of the top | release 1.2's | matches `doc/pin_map.rst` | matches `doc/pin_map.rst` | matched | `make pin-map-check` |
| Hand-off views against sign-off | consistency run passes | `handoff timing: PASS`; tile Liberty within 0.3 ps of its netlist | `handoff timing: PASS`; within 0.3 ps | passed | `make handoff-consistency` |
| Mutants, coverage | | tile 29/30 and 19/20, top 30/30 and 20/20; lines and branches tile 100%, top 99.8% and 99.7% | the same | the same | sign-off `mutants`, `coverage` |
| DRC, LVS | clean | DRC and LVS PASS at both levels | DRC and LVS PASS at both levels | the same | sign-off `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | PASS `pdaf_tile` (28 checks), `pdaf_top` (30), under the release bars | PASS `pdaf_tile_1200` (28), `pdaf_top_1200` (30), under the release bars | PASS, six levels | `runs/signoff.csv` |
| Cells (logic) | | tile 14,611, top 14,495 | tile 14,567, top 14,586 | tops 14,464 / 14,658 | sign-off `size` |

The spare groups are those of release 1.5 and every group is complete
again, since the tops are laid out from the RTL rather than changed in
metal. The tops draw 117.30 and 121.55 mW on the workload; the 1.2 GHz
top's 0.45 mW over release 1.6 comes with its 2,602 hold buffers, 430 of
them on the stream inputs' 10 ps of margin.

The spare cells cost 35.9 um2 in each tile and 152.4 um2 at each top (the
specification's section Spare cells gives the derivation and release 1.5's
figures of their power). The tops' trees reach the spare flip-flops in
every free row: 576 clock buffers at 1.125 GHz and 670 at 1.2 GHz, clock
power 4.01 and 4.40 mW (release 1.5's tops: 591 and 553, 4.09 and
4.00 mW).

The design is smaller than the plan's 242,000 cells because a difference
unit came out at less than half the planned size; the shift count was set to
its upper limit of 40, and no logic was added to reach a size.

## Open

No sign-off check and no own check fails in either grade. What stays open:

- The tops' rows of `runs/signoff.csv` come from run r17-dev, on the
  layouts before the ECO stage's change of commit 7e3aeac; the release
  runs' record check held every figure within 2% of them (pdaf_top's
  cell area 4,068.8 against 4,061.4 um2, hold 6.5 against 1.3 ps).
- The three case tests see the outcome at the ports:
  `write_at_commit_return` catches a write that returns 01 and is not in
  force, not a register seen changing under the raised request, and the
  variant with the data word 12 ring cycles behind is not run. On the
  RTL every such write is refused, so the tests' path for a
  write that returns 01 runs only on release 1.6's RTL.
- `write_during_slow_apply` relies on fixed clock phases and dense writes
  (three of tile 4's writes land in the window on the mutant), reaches the
  other tiles' windows only by phase, and runs the slow clock with the
  functional high phase of 0.44 ns, which the RTL simulation does not
  mind. The top's own lock is hidden behind the entry's refusal and is not
  tested the same way.
- The entry decodes the tiles' register map (`NOISE`, `TEXTURE_MIN`) to
  refuse their writes, so a new tile register must be added there too.
  Bad addresses and hop counts beyond 8 while a commit waits were checked
  by a scratch bench run that is not committed (design review C5).
- Writes can no longer be loaded while a commit waits for its group: they
  are refused until the commit is applied (the integration notes' section
  Configuration).
- The top's coverage leaves out `rtl/commit_ring_side.sv` lines 70 and 71,
  the deferral of a commit, which the top's node no longer reaches; the
  tile bench covers them.
- The tops end with more hold buffers than release 1.3: 2,128 at 1.125 GHz
  against 1,678, and 2,602 at 1.2 GHz against 1,901. The stream and ring
  inputs' 10 ps of extra hold margin added 92 and 430 of them. The causes
  traced in release 1.4 stand (`runs/trace_1.4.rst`): the tree reaches the
  spare flip-flops in every free row, and the 30 ps hold margin between
  the levels also lands on the scan inputs of the spine registers.
- Thin margins in the clock report: the 1.125 GHz top launches 24.3 ps
  after capture at SS against 27 ps, after the ECO stage grew 19 clock
  leaves (10 of them to the largest clock buffer, which cannot grow),
  and its ring clock captures 27.3 ps after launch at FF against 30 ps.
  The 1.125 GHz grade's flat hold is 4.56 ps at FF.
- Sign-off configurations name the spare cells in a comment, not in an
  allowance: sign-off's structure check reports no constant output among
  them, and an allowance that matches no finding fails that check.
- The tiles were not changed for power: four register groups with a
  same-cycle enable would save about 0.6 mW a tile on the sustained stream
  (`runs/tile_activity_1.4.rst`).
- The top bench's twelve runs take over the 40 s that its design
  description allows (66 s in all in CI beside the release run; 51.7 s
  at 1.125 GHz and 53.4 s at 1.2 GHz in the release run's sign-off).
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

It runs sign-off's lock, design and bench checks on all four levels (the
1.2 GHz levels' benches at 833.33 ps; each level's lock check also holds
that its own configuration includes its locked limits), the coverage and
mutant checks on `pdaf_tile` and `pdaf_top`, the model's self-test, the
1.125 GHz tile through global placement with its stage, floorplan, scan
chain and spare cell checks, the equivalence of that netlist with the
RTL, the early sign-off of all four levels in both modes, the own checks
on their bad inputs, and the SRAM pulse check on a synthesized top whose
bank gate is held open, which must fail. It took 22 minutes on a clean
clone of aa6b106 (CI=true, an empty HOME) beside the release run (`ci:
every step passed`).

`make signoff` signs off all four levels: it builds each grade's tile and
top (`make g1200-TARGET` runs any flow target for the 1.2 GHz grade in
`build/g1200`), runs the sign-off command in full with `--record` on each
level, the tiles beside the top flows, then the tops, and then the own
checks of both grades (`make base-own-checks`, `make g1200-own-checks`):
flat timing across the levels, the clock report, scan shift, the
four-state reset, the SRAM clock pulses and the layout checks, the spare
cell check among them. `make handoff` and `make g1200-handoff` write each
grade's hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF,
netlists with and without physical-only cells, SDC of modes func and
shift), and the `-handoff-consistency` targets time them alone against
sign-off. `make release` runs `make signoff` with every level under the
release bars, then both hand-offs with their consistency runs and cases
and the pin map check of both tops. The flow's stages are targets of
their own (`make tile-place`, `make top-route`, and so on). The constraints
read the grade's period, crossing bound and tile port budget from
`SDC_CORE_PERIOD`, `SDC_CROSSING_BOUND` and `SDC_PORT_BUDGET`, and keep the
1.125 GHz grade's values when these are unset.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the two self-checking testbenches, both locked copies, and the open list |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, both modes, both grades |
| `flow/` | the layout flow, one folder per level, and the grade's make rules |
| `scripts/` | own checks: flat timing, clock report, scan shift, four-state reset, SRAM clock pulses, fanout, SLVT share, utilization, floorplan, spare cells, pin map; hand-off scripts; power breakdown and tile activity measurement |
| `signoff/` | sign-off configurations and the locked limits |
| `eco/` | release 1.6's change stage, which runs at commit 7170c68 and is not part of the build |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | run table and records |
