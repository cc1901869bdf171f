Release 1.7
===========

Release 1.7 mends the commit protocol of the configuration ring. From a
commit's entry at the top until the top has seen its acknowledge, the
top's ring entry refuses (status 10) every write to a configuration
register, the top's and the tiles'. The RTL also holds release 1.6's rule
for malformed groups, which release 1.6 made in metal alone on release
1.5's tops. Both grades' tiles and tops are laid out from the RTL, and
``make signoff`` signs off the four levels ``pdaf_tile``, ``pdaf_top``,
``pdaf_tile_1200`` and ``pdaf_top_1200``. Release 1.6 stays buildable and
signed off at tag ``v1.6``.

Every sign-off figure below comes from run r17-release-2: ``make release``
in a clean checkout of commit 7e3aeac with an empty ``build/`` (started
02:05 UTC on 26 December). ``make release`` runs::

  make signoff SIGNOFF_FLAGS=--release
  make handoff handoff-consistency handoff-cases HANDOFF_SPEF_pdaf_top=build/signoff/pdaf_top/parasitics
  make pin-map-check
  make g1200-handoff g1200-handoff-consistency g1200-handoff-cases
  make g1200-pin-map-check

The commits after 7e3aeac change documents, records and pictures only.

Runs of the release
-------------------

==============  ========  ===========================================================
Run             Commit    Outcome
==============  ========  ===========================================================
r17-dev         8026ef3   ``make signoff`` in the development checkout on the
                to        layouts of 8026ef3's RTL (bench of c87315b for the tops):
                9c751b6   SIGNOFF PASS on all four levels; the tiles' figures equal
                          the record, the 1.125 GHz tile's final DEF and GDS
                          byte-equal to run r15-release-3's; the top mutant ``tile
                          4's request stuck at 0 in 'locked'`` survived on both tops;
                          two own checks failed on the 1.125 GHz top (below); the
                          tops' rows of ``runs/signoff.csv`` come from this run
r17-release-1   9c751b6   ``make release``, clean, stopped by hand in its flow once
                          r17-dev's own checks had failed
r17-eco         7e3aeac   the top ECO stage again on the development build, both
                          grades; sign-off ``--only parasitics,slack,electrical``
                          and the own flat timing and clock report on its output:
                          every item passed
r17-release-2   7e3aeac   the release run, below
ci-1, ci-2      7e3aeac   ``.ci/run`` on a clean clone, CI=true and an empty HOME,
                          beside the release run; ci-1 ran without the machine's
                          environment (``env -i``) and stopped at the tile's
                          synthesis, which found no kit; ci-2 passed in 21 minutes
                          ("ci: every step passed"), no top mutant surviving
==============  ========  ===========================================================

The repair
----------

The RTL change, against release 1.6's tag with its patch applied, is in
four files: ``rtl/ring_node.sv`` (a parameter ``LAST_HOP`` and the inputs
``refuse_writes`` and ``later_writable``: a pending write with hop count 1
to ``LAST_HOP`` to a writable address of a later node is answered with
status 10 and hop count 0 while ``refuse_writes`` is 1),
``rtl/top_control.sv`` (the entry refuses while ``commit_open`` is set,
decodes the tiles' ``NOISE`` and ``TEXTURE_MIN``, and locks the top's own
registers with ``commit_open`` as well), ``rtl/commit_ring_side.sv``
(``write_open`` and its wait go) and ``rtl/tile_control.sv`` (the new
inputs tied low). The tile's synthesized netlist and layout do not change.

Every run of the top bench passed on the repair in the simulator, and
sign-off's bench, coverage and mutants checks passed in the release run.
The three tests of the cases that showed the fault fail on release 1.6's
RTL (release 1.6's ``rtl/`` with ``eco/malformed_confidence.patch``
applied), in the commit run (seed 6)::

  write_behind_commit:    81 errors, first: top_commit word 38 (group 1): 0 0 0001561c509bfd04, expected 0 0 0001561c502ffd04
  commit_with_open_write: 96 errors, first: top_commit word 0 (group 0): 1 0 0000480310ca0209, expected 1 0 0000480350ca0209
  write_at_commit_return: 462 errors, first: EDGE_SHIFT write came back 01, but its data word entered the top 30 ring cycles
                          after the commit's header was loaded into ring_out_data and the top's request rose

Run r17-dev's mutants check left one top survivor on both grades::

  survivor 18 (all): rtl/commit_ring_side.sv:100: g_tile[4].u_tile.u_control.u_commit_ring.request
  stuck at 0 in 'request || deferred', in the logic of g_tile[4].u_tile.u_control.u_commit_ring.locked

With the entry refusing, a write reaches a tile with its request up only
when the tile copies later than the top closes the commit, about one ring
cycle at the functional periods against the eleven that a write needs to
reach tile 4. ``write_during_slow_apply`` runs ``clk_core`` at 250 ns,
where the tiles copy two core edges (about 500 ns) after the group's first
beat while the top closes some 200 ns after it, and sends ``NOISE`` writes
from that beat on. It fails on that mutant alone (27 word errors, all in
tile 4) and on every node's lock without its request (81 errors), and
passes on the RTL with tile 4 refusing 12 writes and taking 5. CI's
mutants check on commit 7e3aeac left no top survivor.

A scratch copy of the bench, not committed, checked the repair's edge
while a commit waits for its group: every node's status and unmapped
writes returned 11, configuration writes 10, and writes with hop counts 9
to 15 came back pending, on the repair and on release 1.6's RTL alike.

Closure of the 1.125 GHz top
----------------------------

r17-dev signed off all four levels, but two own checks failed on the new
1.125 GHz top::

  flat timing: FAIL, func FF, setup -0.00 ps, hold -2.88 ps, inter-level hold 40.1 ps
  flat timing:   -2.88 ps, s_axis_pix_tdata[19] to u_input_stage.beat_data[19]$_DFF_P_/D
  clock report: top clk_core setup paths, launch after capture 33.6 ps, limit at most 27 ps, over
  clock report: top clk_core setup path of the largest skew: u_bank_array.held_address[7]$_DFFE_PP_/CLK
                to scan_lockup_scan_core_out_15_tail/CLK, slack 117.3 ps

Sign-off read 1.3 ps of hold on the same input path, where the flow's
repair had aimed at 6 ps on its own extraction. On the clock, 27 of the
2,000 worst setup paths launched more than 24 ps after capture, from
registers clocked at 403 to 415 ps (``u_back_end.u_back``,
``u_back_end.u_queue.read_pointer``, ``u_bank_array.held_address``) into
registers clocked at 378 to 389 ps (the tail lockup latches of chains 0,
5, 6 and 15, and ``u_back_end.u_queue``). The late leaves
(``clkbuf_leaf_136``, ``_46`` and ``_49``) are BUFx4 and BUFx8 with 10 to
13 sinks. The tree was built with release
1.5's 20 ps bound, under which release 1.5's top read 26.7 ps.

The top's ECO stage (``flow/pdaf_top/eco.tcl``) already grows clock leaves
that capture late on hold paths. It now grows, in the same rounds, each
leaf that launches more than 24 ps after a capture on the 2,000 worst
setup paths at SS, which brings late leaves towards the others on both
checks. Before its hold repair it gives the 225 registers behind the
stream and ring inputs 10 ps more hold. On the development build:

===================================================  ==============  ==============
Figure                                               1.125 GHz       1.2 GHz
===================================================  ==============  ==============
clock leaves grown, hold side and setup side         3 -> 19         0 -> 1
hold buffers                                         2,036 -> 2,128  2,172 -> 2,602
clock report, launch after capture at SS (27 ps)     33.6 -> 24.3    25.5 -> 22.2
clock report, capture after launch, SS (30 ps)       21.9 -> 21.9    12.8 -> 12.8
flat timing, hold at FF                              -2.88 -> 4.56   0.49 -> 7.09
sign-off hold at FF                                  1.3 -> 6.5      6.1 -> 7.1
===================================================  ==============  ==============

At 1.2 GHz the stream inputs' registers took 430 more hold buffers, the
larger share of the cost, and the grade's flat hold rose from 0.49 to
7.09 ps.

Verdicts of the release run
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` (129 minutes)::

  SIGNOFF PASS pdaf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS pdaf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  own checks: every check passed        (both grades)
  signoff: every step passed

The lock check read N/A because the clean checkout lay in
``/var/cache``, away from the shared lock. It ran on a clean checkout of
7e3aeac beside the lock, each level with ``--only lock``::

  PASS  lock         3 of 3 items passed, 0 s     (pdaf_tile, pdaf_tile_1200, pdaf_top, pdaf_top_1200)
  LOCK PASS                                       (signoff lock)

``record`` passed on every level against ``runs/signoff.csv``, whose tops'
rows come from r17-dev, on the layouts before the ECO stage's change::

  pdaf_top       cell_area_um2 4068.8, recorded as 4061.4 (within 81.2)
  pdaf_top_1200  cell_area_um2 4079.1, recorded as 4045.7 (within 80.9)

Sign-off's mutants on the tops: 30 of 30 and 20 of 20 caught in both
grades (r17-dev: 29 of 30, the survivor above). Coverage of the tops:
lines 99.78% (902 of 904), branches 99.74% (383 of 384); the points left
are ``rtl/commit_ring_side.sv`` lines 70 and 71, the deferral of a commit,
which the top's node no longer reaches and the tile bench covers.

Both tops' final DEFs equal the development build's by SHA-256
(``pdaf_top`` 82a801288dc2bc35, ``pdaf_top_1200`` bb6c874517446371), and
the 1.125 GHz tile's final DEF equals run r15-release-3's
(d08d4ca2166f5f83).

Hand-off (both grades, after the sign-off)::

  handoff timing: PASS                                   (pdaf_top with pdaf_tile, 1.125 GHz)
  ok   pdaf_tile Liberty SS setup at  92 ports: largest difference  -0.3 ps (est_valid)
  check cases: handoff_timing_endpoint failed as it must: FAIL  pdaf_tile func FF hold at est_valid (output hold) differs by 35.2 ps
  pin map: doc/pin_map.rst matches build/pdaf_top/5_final.def
  handoff timing: PASS                                   (1.2 GHz)
  check cases: handoff_timing_endpoint failed as it must: FAIL  pdaf_tile func FF hold at est_valid (output hold) differs by 35.8 ps
  pin map: doc/pin_map.rst matches build/g1200/pdaf_top/5_final.def
  release: every step passed                             (04:34 UTC)

Every other hand-off case (the abstract's notch and pin, the missing
netlist) failed as it must in both grades.

Figures
-------

============================================  ==============  ===============  ==============  ===============
Figure                                        ``pdaf_tile``   ``pdaf_top``     tile, 1.2 GHz   top, 1.2 GHz
============================================  ==============  ===============  ==============  ===============
power on the workload, TT (mW)                7.58            117.30           7.97            121.55
clock power (mW)                              1.88            4.01             1.93            4.40
flip-flop setup, func SS (ps)                 +60.4           +48.2            +38.6           +38.7
hold, worst of modes and corners (ps)         +6.1            +6.5             +6.6            +7.1
IR drop, worst rail                           0.22%           1.31%            0.26%           1.54%
logic cells                                   14,611          14,495           14,567          14,586
cell area (um2)                               2,822.4         4,068.8          2,822.5         4,079.1
clock buffers, hold buffers (top)                             576, 2,128                       670, 2,602
flat hold at FF, between the levels (ps)                      4.56, 39.7                       7.09, 43.5
launch after capture, top, SS (ps)                            24.3                             22.2
tile port budget at SS, in and out (ps)                       298.1, 344.9                     259.5, 218.6
============================================  ==============  ===============  ==============  ===============

Release 1.6's changed tops drew 117.54 and 121.10 mW and held +4.1 and
+3.3 ps of hold (run r16-release-3).
