Release 1.3
===========

Release 1.3 adds the 1.2 GHz speed grade of the block, ``pdaf_tile_1200``
and ``pdaf_top_1200``: release 1.2's function, synthesised and laid out
again with ``clk_core`` at 833.33 ps from the same floorplans, outlines,
macro places, power grid, pin map and clock structure. Release 1.2, the
1.125 GHz grade, is rebuilt and signed off beside it. Every figure below
comes from run r13-final, one ``make release`` in a clean checkout of
commit 2b4b00c with an empty ``build/`` (started 05:31
UTC), which ran ``make signoff``, the release bars on all four levels, both
grades' hand-off views, their consistency runs and cases, and the pin map
check of both tops. The tag ``v1.3`` is on the commit that holds this
record. Its RTL, benches, constraints, flow and sign-off settings equal
those of 2b4b00c. The commits after it change documents, records,
``runs/signoff.csv``, the pictures, and the open list ``tb/pending``, whose
one row (the grade top's own clock report, which failed in run r13-clean)
was removed because nothing fails under it in run r13-final.

Sources
-------

The sources hold release 1.2's function, with design review L7 as the
reason: the confidence term of ``eco/rtl.patch`` in
``rtl/tile_datapath.sv``, the model and generator of release 1.2's test
patch, every case of ``tests/cases/`` written again by that generator (equal
to the copy that release 1.2's ``make eco-src`` wrote), and the locked
benches, which equal release 1.2's patched benches but for the case folder.
The test patch is gone. ``make eco-src`` now copies ``rtl/`` and reverses
``eco/rtl.patch`` there, which gives release 1.1's RTL for the base layout.
The ECO and the top's step follow as before, and the ECO's sign-off reads
the sources at head.

``make eco-compare`` holds the rebuilt base and release 1.2 to another build
of them by content hash. The build folder of run r12-clean was on a machine
that has since been replaced, so the comparison was made against a build of
tag ``v1.2`` (``make eco-tile-handoff eco-top-handoff`` in a clean clone).
Both builds of the tile ECO write the gate at
20.196/67.230 um, as r12-clean did, and every sign-off figure of release
1.2 below equals r12-clean's. ``make eco-compare-cases`` shows the check
failing on one changed DEF. Both ran on run r13-final's build once its
base and ECO were written, against the build of tag ``v1.2``::

  eco-compare: equal pdaf_tile/synth/pdaf_tile.v 9c5842c84c4503d1
  eco-compare: equal pdaf_tile/5_final.def 2a543457ebde8a65
  eco-compare: equal pdaf_tile/5_final.v 092ce4d573d42017
  eco-compare: equal pdaf_top/synth/pdaf_top.v 3bed8379716c6f33
  eco-compare: equal pdaf_top/5_final.def 3a094931056892de
  eco-compare: equal pdaf_top/5_final.v 336ca767073909ff
  eco-compare: equal eco/pdaf_tile/synth/pdaf_tile.v faecafd52e1d1258
  eco-compare: equal eco/pdaf_tile/5_final.def 83d52f8af6221246
  eco-compare: equal eco/pdaf_tile/5_final.v b927b80cce5307e7
  eco-compare: equal eco/pdaf_top/5_final.def a340418863e0a67d
  eco-compare: equal eco/pdaf_top/5_final.v 336ca767073909ff
  eco-compare: PASS, every file equal
  check cases: eco_compare_changed_def failed as it must: eco-compare: FAIL, pdaf_tile/5_final.def differs (2a543457ebde8a65 here, e629136c864e7e2b there)

Release 1.1's configurations left the sources, and its sign-off stays at
its tag. Beside today's lock its lock check fails, since the locked benches
hold release 1.2's checks, which release 1.1's RTL fails on purpose::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 4 of 6 locked files are missing or changed: signoff/pdaf_tile_1200.limits.toml, signoff/pdaf_top_1200.limits.toml, tb/pdaf_tile_tb.sv, tb/pdaf_top_tb.sv

Commands and verdicts
---------------------

=============================================  =======  ===================================
Command                                        Time     Verdict
=============================================  =======  ===================================
``make release`` (2b4b00c, empty ``build/``)   131 min  ``release: every step passed``
as run r13-final, of which:
``make signoff``                               68 min   ``SIGNOFF PASS`` on
                                                        ``pdaf_tile_eco`` (28 checks,
                                                        ``frozen`` and ``equiv``
                                                        included), ``pdaf_top_eco`` (30,
                                                        ``frozen``, ``equiv`` and
                                                        ``levels``), ``pdaf_tile_1200``
                                                        (27) and ``pdaf_top_1200`` (29,
                                                        ``levels``); every own check of
                                                        both grades passed;
                                                        ``signoff: every step passed``
``make release-signoff``, sign-off with        56 min   ``SIGNOFF PASS`` on
``--release`` on the four levels side by                ``pdaf_tile_eco`` (29 checks,
side, each with its own ``--out``                       ``record`` included),
                                                        ``pdaf_top_eco`` (31),
                                                        ``pdaf_tile_1200`` (28) and
                                                        ``pdaf_top_1200`` (30)
``make eco-handoff``,                                   ``handoff timing: PASS``; every
``eco-handoff-consistency``,                            case failed as it must; the pin
``eco-handoff-cases``, ``pin-map-check``                map matches
``make g1200-handoff``,                                 ``handoff timing: PASS``, the
``g1200-handoff-consistency``,                          tile's Liberty within 0.5 ps of
``g1200-handoff-cases``,                                its netlist at SS and FF; every
``g1200-pin-map-check``                                 case failed as it must; the
                                                        grade's top matches
                                                        ``doc/pin_map.rst``
``make eco-compare``, ``eco-compare-cases``    1 min    every file equal to the build of
(on the same build, against tag v1.2's)                 tag ``v1.2``; the case failed as
                                                        it must
CI (``.ci/run``, clean clone of 2b4b00c,       18 min   ``ci: every step passed``
empty ``HOME``, beside the release run)
=============================================  =======  ===================================

The clean checkout stood beside the working one, so the lock check read the
locked limits and passed in every run.

Figures
-------

==============================  ===================  ===================  ===================  ===================
Figure                          ``pdaf_tile_eco``    ``pdaf_top_eco``     ``pdaf_tile_1200``   ``pdaf_top_1200``
==============================  ===================  ===================  ===================  ===================
``clk_core`` in func            888.89 ps            888.89 ps            833.33 ps            833.33 ps
setup, func SS                  0.00 ps (latch)      0.00 ps (latch)      0.00 ps (latch)      +5.2 ps (latch)
setup at a flip-flop, func SS   +63.5 ps             +51.6 ps             +49.9 ps             +18.3 ps
setup, shift SS                 +692.6 ps            +392.8 ps            +602.5 ps            +395.4 ps
hold, FF (both modes)           +8.1 ps              +7.3 ps              +7.1 ps              +7.4 ps
flat hold between levels, FF    n/a                  +41.2 ps             n/a                  +48.2 ps
tile ports, top's side, SS      n/a                  252.2 ps in,         n/a                  231.1 ps in,
(limit 400 and 375 ps)                               201.1 ps out                              166.2 ps out
skew in a level, own report     n/a                  24.9 and             n/a                  25.9 and
(27 and 30 ps, SS)                                   20.4 ps                                   15.7 ps
IR drop, static                 0.26% (0.5%)         2.32% (2.5%)         0.29% (0.4%)         2.43% (2.6%)
power on the workload, TT       7.48 mW              171.6 mW             7.96 mW              180.2 mW
cell area without fill          2,785 um2            3,785 um2            2,782 um2            3,845 um2
SLVT share                      0.1%                 10.6%                0.2%                 10.9%
utilization, floorplan          58.0%                52.1%                58.0%                52.1%
router and DRC markers          0, 0                 0, 0                 0, 0                 0, 0
logic cells                     14,570               14,280               14,567               14,388
mutants (all, control)          29/30, 19/20         30/30, 20/20         29/30, 19/20         30/30, 20/20
coverage (lines, branches)      100%, 100%           99.8%, 99.7%         100%, 100%           99.8%, 99.7%
bench, all runs                 1.1 s                46.1 s               1.3 s                48.3 s
==============================  ===================  ===================  ===================  ===================

The 1.125 GHz grade's figures equal run r12-clean's. The grade's power is
5% above release 1.2's at the top (SRAM and tile estimates 166.6 mW of the
180.2) and 6% in the tile, against the 7% that the architecture expects
from the clock.

The flip-flop figures are read by ``scripts/ff_setup_slack.py`` from the
sign-off runs' endpoint lists. The worst setup slack of the 0.00 ps entries
is a scan chain's lockup latch that borrows.

Path analysis of the grade
--------------------------

``runs/g1200_paths.rst`` times release 1.2's own layouts at 833.33 ps before
anything was changed. No flip-flop endpoint misses there with the flow's
estimates and extraction (placed: tile +25.0 ps at the minimum search into
the offset divider, top +16.4 ps at the back pass's store; routed: top
+18.2 ps at the vertical pass's accumulator). On sign-off's figures the
released tile would keep about +8 ps and the released top would miss by
about 4 ps at the vertical pass. The grade's own synthesis and placement
at 833.33 ps won back about 31 ps at placement on both levels, at the same
area in the tile and with 5% more cell area and SLVT from 10.7% to 12.4% at
the top. No path needed the RTL or placement changes near the state SRAMs
or at the tile ports, so the RTL is unchanged. The tightest flip-flop path
left at the top in run r13-final starts at the input ``s_axis_pix_tvalid``
(+18.3 ps at func SS), whose 360 ps outside delay does not scale with the
grade. In run g1200-1 it was ``m_axis_est_tready`` into the output stage's
clock gates, for the same reason.

Changes made while closing the grade
------------------------------------

- The tile's views of the grade take their SPEF from OpenROAD's extraction
  of the final DEF with sign-off's settings and their Liberty from that
  SPEF (``runs/handoff_consistency.rst``). The layout tool's own extractor
  reads 14% more capacitance at the median net, which put the tile's
  Liberty 3.8 ps from its netlist on sign-off's SPEF, against 2 ps. Release
  1.2's views are unchanged.
- The grade's hand-off delivers the top's sign-off SPEF, as release 1.2
  does.
- The grade's top copies release 1.2's 140 west pin shapes
  (``flow/pdaf_top/pins_release_1.2.txt``), since ``place_pins`` orders them
  by the netlist's connections. In run r13-clean (commit d892fc8) it had
  given the grade's top another pin map.
- ``release-signoff`` waits for its four runs by process id. In run
  r13-clean it read an empty job list and went on to the hand-off while two
  release runs were still going.

- The top's repair at placement puts a buffer back on every input port
  that repair left driving a cell itself. In run r13-release (commit
  b63e341) repair had taken out ``rst_core_n``'s buffer at the grade's top,
  and sign-off's electrical check failed on it. On release 1.2's base the
  step changes nothing.

Two earlier release runs decided these changes. Run r13-clean (d892fc8)
gave SIGNOFF PASS on all four levels and passed release 1.2's own checks,
hand-off and pin map, but failed the grade's own clock report (30.3 and
31.6 ps against 27 and 30 ps), the grade's pin map check, and did not wait
for its release runs. Run r13-release (b63e341) passed every own check of
both grades (the grade top's clock report at 26.6 and 16.8 ps) and gave
SIGNOFF PASS on three levels, but ``pdaf_top_1200`` failed ``electrical``
on the unbuffered ``rst_core_n``. It was stopped during its release runs
once the cause was known. Both runs' figures of release 1.2 and of the
grade's tile equal those of run r13-final.

Listed misses
-------------

- The grade top's skew inside the level passes the clock report at 25.9
  ps against 27 ps, on a tree that changes with each placement: run
  r13-clean's placement gave 30.3 and 31.6 ps, and four tree settings did
  not close that one (``g1200_paths.rst``).
- The top bench's runs took 46.1 s (1.125 GHz) and 48.3 s (1.2 GHz) in
  this run, with four sign-off runs on the machine, over the 40 s that the
  bench's guideline allows; run r13-clean measured 36.1 and 32.5 s, and
  run r12-clean 38.3 s. The bench check itself passed.
- The consistency run compares each session's worst endpoints and the
  endpoint counts. The top's own Liberty views still come from the layout
  tool's extraction.
- Release 1.2's top DEF equals release 1.1's but for a comment line, and the
  ECO stage's repair branch is untested, as in release 1.2.
- The byte-equal comparison of release 1.2 was made with a build of tag
  ``v1.2`` on this machine, since run r12-clean's files were lost with its
  machine.
- SRAM timing and power rest on typical-only views and are estimates. The
  tops' IR figures rest on the integration notes' bump positions.
- Two tile mutants survive in each grade, one proved and one argued
  equivalent.
