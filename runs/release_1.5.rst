Release 1.5
===========

Release 1.5 lays out all four levels anew with spare cells, so that the
next functional change can be made in metal alone. The RTL, benches,
function, ports, pin map, floorplans, outlines, macro places, pin shapes,
power grid and clock structure are release 1.4's. Each tile holds 20 spare
groups on a 5 by 4 grid, each top 85 groups that cover every free row of
the L, and each group holds 13 cells with its own tie cells
(the specification's section Spare cells). Release 1.4 stays buildable and
signed off at tag ``v1.4``.

Every figure below comes from run r15-release-3, one ``make release`` in a
clean checkout of commit c43c2db with an empty ``build/`` (started 05:20
UTC on 25 December). ``make release`` runs::

  make signoff
  make release-signoff
  make handoff handoff-consistency handoff-cases HANDOFF_SPEF_pdaf_top=build/signoff/pdaf_top/parasitics
  make pin-map-check
  make g1200-handoff g1200-handoff-consistency g1200-handoff-cases
  make g1200-pin-map-check

The commits after c43c2db change documents, records, pictures and
``runs/signoff.csv`` only.

Runs of the release
-------------------

==============  ========  ===========================================================
Run             Commit    Outcome
==============  ========  ===========================================================
trace-1.4       a21f47e   the traces of release 1.4's findings on run r14-release-6's
                          layouts and a rebuild of release 1.3 (v13-rebuild), with a
                          trial of the clock stage's leaf step
                          (``runs/trace_1.4.rst``)
dev-1           98e745c   first spare cell layouts of both levels: the tile passed the
                          spare cell check; the top's groups, placed from a trial
                          placement's cells, left 42 placed cells over 30 um (worst
                          50.9 um, repair buffers on long wires); sign-off's
                          structure check failed an allowance that named the spare
                          cells, as no finding matched it
dev-2           ff7f1bc   groups over every free row of the top: 85 groups, worst
                          reach 23.7 um at placement; the top's tree grew from 365 to
                          591 clock buffers and its hold buffers to 2,778 (1.125 GHz)
dev-3           de9d388   the clock stage's leaf step on both tops: hold buffers 2,367
                          and 1,983, setup on the flow's extraction +19.7 and +37.4 ps
r15-release-1   de9d388   ``make release``, clean: SIGNOFF PASS on all four levels;
                          every own check of both grades passed but flat timing, whose
                          count of drivers without parasitics did not take the spare
                          cells' open outputs as drivers of no load (2,325 against
                          581); stopped by hand at the release bars
rep-1           de9d388   a second clean build of ``pdaf_top`` (``make top-gds``):
                          final DEF and netlist equal to r15-release-1's, the top GDS
                          different in 728 bytes, its time stamps alone (fixed in
                          6b5cab2)
r15-release-2   6b5cab2   ``make release``, clean, stopped by hand in its flow when
                          r15-release-1 showed the flat timing fault
r15-release-3   c43c2db   the release run, below
rep-2           c43c2db   the second clean build of ``pdaf_top`` for item 7, below
ci-1, ci-2      de9d388,  ``.ci/run`` on clean clones (empty HOME, CI=true), beside the
                c43c2db   release runs
==============  ========  ===========================================================

What changed
------------

The flow inserts the spare groups as fixed cells before global placement
(``flow/common/spares.tcl``). In the tile the floorplan stage puts one
group at the centre of each field of a 5 by 4 grid, right after the taps,
and counts them in its fill check (58.93% at 1.125 GHz, 58.79% at 1.2 GHz,
band 59%). At the top the global placement stage samples every free row
of the L every 2.16 um, seeds a group in each 35.4 um field that holds
samples and adds one at each sample still more than 25 um from a group:
81 seeded and 4 added, 85 groups in both grades (52.29% and 52.30% of the
L, band 53%). The first top layout (dev-1) placed the groups from a trial
placement's cells instead; repair then put buffers on long wires far from
those cells, and 42 placed cells lay over 30 um from a group (worst 50.9
um, ``rebuffer5936``), so the groups now follow the free rows.

Each group's logic cells, tie cells and tie nets carry ``dont_touch``; the
flip-flops do not, since the tree builder stops at such a flip-flop, and
they keep their place as fixed cells. The stitch threads the spare
flip-flops into the level's chains like every scan flip-flop, and the top's
clock stage leaves them out of the removal of buffers that drive nothing.
The flow writes each level's plan of groups (``spare_groups.txt``), to
which the new spare cell check (``scripts/check_spares.tcl``) holds the
placed and final layouts: in ``ci-floorplan`` on the placed tile, and in
the own layout checks of both grades. Its case with group ``spare_g007``
taken out of the placed tile fails as it must::

  check cases: spares failed as it must:   FAIL  19 of 20 planned groups with all 13 cells: spare_g007 lacks 13 of 13 (tiehi nand2 oai22 ...)

The sign-off configurations name the spare cells in a comment and list no
allowance: on the spare-cell tile the structure check reported no constant
output among them and failed an ``[[allow]]`` entry that named them
("[[allow]] names that match no finding: constant_output spare_g*").

The tops' clock stage now moves each leaf buffer whose sinks all belong to
one fence into that fence, at its sinks' centre (79 leaves at 1.125 GHz,
83 at 1.2 GHz), the finding of ``runs/trace_1.4.rst``. The ECO stage's
leaf step stays as a guard; in the release run it grew three leaves of the
1.125 GHz top and one leaf of the 1.2 GHz top twice, on scan paths between
spare flip-flops of distant groups and between the output stage's
registers::

  pdaf_top:      eco: leaf clkbuf_leaf_71_clk_core captures 31.0 ps after launch, BUFx4_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL
  pdaf_top:      cells: 29867 placed, 591 clock buffers, 2367 hold buffers
  pdaf_top_1200: eco: leaf clkbuf_leaf_108_clk_core captures 27.9 ps after launch, BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  pdaf_top_1200: eco: SS, largest capture after launch on hold paths 20.6 ps, spare_g041_flop1 to spare_g046_flop0
  pdaf_top_1200: cells: 29818 placed, 553 clock buffers, 1983 hold buffers

Two faults of the first release run were mended. The own flat timing check
held the timer's count of drivers without parasitics to the drivers of
nets with no load, and the spare cells' open outputs have no net; it now
counts them as drivers of no load (c43c2db). The top's GDS was written with
time stamps, unlike the tile's; it is now written without (6b5cab2).

Findings of release 1.4
-----------------------

``runs/trace_1.4.rst`` traces the three findings on run r14-release-6's
layouts and on a rebuild of release 1.3 (v13-rebuild, commit 08a64d1,
whose counts equal r13-final's).

- Hold buffers at the 1.125 GHz top (2,311 against 1,678): the growth is
  on tile outputs into the collector's spine registers (38 to 662 buffers)
  and on pixel inputs into the input stage (616 to 955). The leaves of
  the spine registers (``clkbuf_leaf_43`` to ``46`` and ``58`` to ``60``)
  clocked 18.5 ps late on average and up to 46.8 ps (release 1.3: 2.7 and
  13.3 ps), the input stage 12.6 ps late, and the new tile's clock pins
  came 17 ps earlier; the paths from the tiles carry 38 ps of hold (the 30
  ps margin between the levels and 8 ps), so every picosecond of that skew
  was padded, most of it at the clock stage. About 420 buffers in every
  layout sit on the scan inputs of the spine registers, which the 30 ps
  margin reaches through their clock pins.
- The leaves of the collector's spine registers: all 41 leaves of fenced
  registers stood outside their fences (mean 18.1 um, at most 47.6 um from
  their sinks' centre), since the detailed placer keeps every cell that is
  not a member of a fence's group out of it. The clock stage now makes such
  a leaf a member and moves it to its sinks. On the spare-cell layouts this
  took the 1.125 GHz top from 2,778 to 2,367 hold buffers and from +10.4 to
  +19.7 ps of setup, and the 1.2 GHz top from 2,100 to 1,983 and from +5.4
  to +37.4 ps (the flow's extraction, dev-2 against dev-3). On release
  1.4's own placement the same step gave 2,615 buffers against 2,311 and
  less setup slack (trial in ``runs/trace_1.4.rst``); the spare flip-flops
  changed the tree it works on.
- The 1.2 GHz top's setup margin (+18.3 to +5.6 ps, func SS): all nine
  worst endpoints start at ``u_collector.capture[0][7]`` and end in
  ``row_class`` and ``row_weighted``. Earlier repairs had routed that
  register's output net twice across the upper tile row, and the ECO's
  repair split and resized it, about 110 ps more buffer delay than in
  release 1.3; the clock added 10 ps. In this release the grade's worst
  flip-flop setup slack is +43.6 ps, from ``u_collector.row_class[2]`` to
  ``u_forward_pass.state_n[7][25]``.
- The README and run records now name runs by id and commit only.

Verdicts
--------

``make signoff`` took 70 minutes and ended "signoff: every step passed"::

  SIGNOFF PASS pdaf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pdaf_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pdaf_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS pdaf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures lines of the tops::

  pdaf_top:      power_mw=117.53 period_ns=0.88889 setup_slack_ns=0.020455 hold_slack_ns=0.004095 synth_cells=14485 cell_area_um2=4079.1
  pdaf_top_1200: power_mw=121.1 period_ns=0.83333 setup_slack_ns=0.043635 hold_slack_ns=0.00481 synth_cells=14679 cell_area_um2=4038.6

``equiv`` and ``rtl`` passed on all four levels with the spare flip-flops
in (scan_en held at 0). Own checks of the 1.125 GHz grade
(``make base-own-checks``), lines joined where they give two corners::

  flat timing: PASS, func SS, setup -0.00 ps, hold 10.66 ps, inter-level hold 98.1 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 6.08 ps, inter-level hold 35.6 ps
  flat timing: note, 2325 drivers without parasitics, 2789 with no load
  clock report: top clk_core setup paths, launch after capture          26.7 ps (SS), 18.5 ps (FF), limit at most 27 ps, ok
  clock report: top clk_core hold paths, capture after launch           24.9 ps (SS), 25.3 ps (FF), limit at most 30 ps, ok
  clock report: top clk_ring hold paths, capture after launch           18.4 ps (SS), 29.9 ps (FF), limit at most 30 ps, ok
  clock report: top SRAM clock lead, mean register less latest SRAM    120.2 ps (SS), 103.3 ps (FF), limit at least 28 ps, ok
  clock report: g_tile[4].u_tile clk_core input max delay              371.0 ps, limit at most 400.0 ps, ok
  clock report: g_tile[4].u_tile clk_core output max delay             300.9 ps, limit at most 400.0 ps, ok
  scan shift: PASS, 3 chains of pdaf_tile
  scan shift: PASS, 17 chains of pdaf_top
  reset xcheck: PASS, 5 control outputs of pdaf_top known after reset
  sram pulses: simulation PASS, 20 ports pulsed 18176 times in 12150 cycles, each with an access
  check slvt: PASS, SLVT 0.1% of cells (tile), 11.2% (top), limit 32%
  check utilization: PASS, 58.9% and 63.0% (tile), 52.1% and 53.6% (top)
  spares: PASS, 20 groups, 40 spare flops on chains, worst reach 10.69 of 15.0 um (tile, final)
  spares: PASS, 85 groups, 170 spare flops on chains, worst reach 24.73 of 30.0 um (top, final)
  own checks: every check passed

Own checks of the 1.2 GHz grade (``make g1200-own-checks``)::

  flat timing: PASS, func SS, setup -0.00 ps, hold 16.45 ps, inter-level hold 110.2 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 3.05 ps, inter-level hold 41.0 ps
  clock report: top clk_core setup paths, launch after capture          22.1 ps (SS), 24.3 ps (FF), limit at most 27 ps, ok
  clock report: top clk_core hold paths, capture after launch           16.8 ps (SS), 28.0 ps (FF), limit at most 30 ps, ok
  clock report: top SRAM clock lead, mean register less latest SRAM     61.8 ps (SS), 56.5 ps (FF), limit at least 28 ps, ok
  clock report: g_tile[7].u_tile clk_core input max delay              241.0 ps, limit at most 375.0 ps, ok
  clock report: g_tile[4].u_tile clk_core output max delay             195.6 ps, limit at most 375.0 ps, ok
  check slvt: PASS, SLVT 0.3% of cells (tile), 12.8% (top), limit 32%
  spares: PASS, 20 groups, 40 spare flops on chains, worst reach 10.74 of 15.0 um (tile, final)
  spares: PASS, 85 groups, 170 spare flops on chains, worst reach 24.35 of 30.0 um (top, final)
  own checks: every check passed

The release bars (``make release-signoff``, ``signoff run --release``),
the two tiles side by side, then the two tops side by side::

  SIGNOFF PASS pdaf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pdaf_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off of both grades (``make handoff``, ``make g1200-handoff``), whose
netlists, LEF, GDS, Liberty and SPEF hold the spare cells, with their
consistency runs, cases and the pin map check::

  ok   pdaf_tile Liberty SS setup at  92 ports: largest difference  -0.3 ps (est_valid)
  handoff timing: PASS
  check cases: handoff_timing_endpoint failed as it must: FAIL  pdaf_tile func FF hold at est_valid (output hold) differs by 35.2 ps
  pin map: doc/pin_map.rst matches build/pdaf_top/5_final.def
  ok   pdaf_tile Liberty SS setup at  92 ports: largest difference  -0.3 ps (est_data[7])
  handoff timing: PASS
  pin map: doc/pin_map.rst matches build/g1200/pdaf_top/5_final.def
  release: every step passed

``make release`` took 136 minutes in all. Two CI runs (``.ci/run`` with an
empty HOME and CI=true, on clean clones) passed beside the release runs:
on de9d388 (ci-1) and on c43c2db (ci-2), 16 minutes each. On the records'
commit d422782 it passed alone in 10 minutes (ci-3), both equivalence
jobs EQUIVALENT and every check case failing as it must.

Two clean builds of the top
---------------------------

Run rep-2 built ``pdaf_top`` once more (``make top-gds``) in another clean
checkout of c43c2db with an empty ``build/``, at the same thread counts.
Its files against r15-release-3's, by SHA-256 (first 16 digits):

=============================  ================  =====
File                           Both builds       Equal
=============================  ================  =====
``pdaf_tile/5_final.def``      d08d4ca2166f5f83  yes
``pdaf_tile/5_final.gds``      8535d2beba3a0321  yes
``pdaf_top/spare_groups.txt``  11d23a1558dd89d0  yes
``pdaf_top/5_final.def``       bbc91af42df42462  yes
``pdaf_top/5_final.odb``       c199f343af489658  yes
``pdaf_top/5_final.v``         d61d7e049226b9ae  yes
``pdaf_top/5_final.gds``       537a03b62b78d12f  yes
=============================  ================  =====

The final DEF and netlist also equal those of r15-release-1 and rep-1
(de9d388), whose top GDS files differed from each other by their time
stamps alone.

Before and after
----------------

===============================  =============  ===============  ==================  =================
Figure                           ``pdaf_tile``  ``pdaf_top``     ``pdaf_tile_1200``  ``pdaf_top_1200``
===============================  =============  ===============  ==================  =================
flip-flop setup, 1.4 / 1.5 (ps)  +67.4 / +60.4  +33.4 / +53.0    +49.9 / +38.6       +5.6 / +43.6
hold, 1.4 / 1.5 (ps)             +8.2 / +6.1    +6.5 / +4.1      +7.1 / +6.6         +8.1 / +4.8
starting fill, 1.4 / 1.5         58.1% / 58.9%  52.1% / 52.1%    58.0% / 58.8%       52.1% / 52.2%
power, 1.4 / 1.5 (mW)            7.50 / 7.58    115.66 / 117.53  7.96 / 7.97         120.18 / 121.10
clock power, 1.4 / 1.5 (mW)      1.85 / 1.88    3.18 / 4.09      1.97 / 1.93         3.44 / 4.00
spare cells' power (mW)          0.057          0.241            0.061               0.257
skew, launch after capture (ps)  n/a / 13.9     24.5 / 26.7      n/a / 17.2          25.5 / 24.3
skew, capture after launch (ps)  n/a / 11.9     25.8 / 25.3      n/a / 11.9          14.7 / 28.0
hold buffers, 1.4 / 1.5          n/a            2,311 / 2,367    n/a                 1,864 / 1,983
===============================  =============  ===============  ==================  =================

The top's starting fill is that of its floorplan, before the spare groups
come in at global placement; with them the L is filled 52.29% and 52.30%.
The spare cells' power is the sum of their instances' rows in sign-off's
``power/instances.tsv`` (the tops' rows count their own 85 groups), nearly
all of it the spare flip-flops' clock pins. Release 1.4's tile skew was
not recorded in its README.

What was not done
-----------------

The 30 ps hold margin between the levels still reaches the scan inputs of
the spine registers, and the top's tree now reaches the spare flip-flops in
every free row; neither was changed, and both tops keep more hold buffers
than release 1.3 (listed in the README). The clock report's margins are
thin at the 1.125 GHz top (26.7 of 27 ps at SS, 29.9 of 30 ps on the ring
clock at FF) and at the 1.2 GHz top (28.0 of 30 ps at FF).
