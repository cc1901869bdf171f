1.2 GHz grade: path analysis and trial layout
=============================================

The 1.2 GHz grade cuts ``clk_core`` from 888.89 to 833.33 ps, 55.6 ps. In
release 1.2 (run r12-clean) the worst flip-flop setup slack at sign-off was
+63.5 ps in the tile and +51.6 ps at the top, so before anything was changed
release 1.2's own layouts were timed at the new period to see which paths
lose the cut. ``make g1200-paths`` (``scripts/grade_paths.tcl``) times a
saved stage with the grade's constraints at SS, placed stages on placement
estimates with ideal clocks, routed ones on the flow's extraction behind the
tree, and lists the flip-flop endpoints that miss, by unit, with the worst
five paths and the cells' threshold voltages and area. All figures below
come from the development build of commit ef4e485 (run g1200-1), whose
release 1.2 base equals a build of tag ``v1.2`` file for file
(``make eco-compare``). The tile's views were written from the layout
tool's extraction in that run. From commit 9542725 on they come from the
same extraction as sign-off's (``handoff_consistency.rst``), which changed
the top's synthesis and layout, and the clock tree section below follows
from that.

Release 1.2's layouts at 833.33 ps
----------------------------------

No flip-flop endpoint misses at either stage. The paths that the cut
reaches first are the same as at 888.89 ps::

  grade paths: clk_core 833.33 ps, worst flip-flop endpoint 24.97 ps at u_datapath.u_offset.remainder[12]$_DFF_P_/D
  grade paths: clk_core 833.33 ps, worst flip-flop endpoint 16.38 ps at u_back_end.u_back.store[7][44]$_DFF_P_/D
  grade paths: clk_core 833.33 ps, worst flip-flop endpoint 18.24 ps at u_back_end.u_vertical.vertical_c[14]$_DFF_P_/D

The first line is the placed tile, the second the placed top, the third the
routed top. In the tile it is the minimum search into the sub-shift offset
divider (``u_min.cost_left`` to ``u_offset.remainder``). At the top it is the
back pass's store and, once routed and clocked, the vertical pass's
accumulator (``stage_step`` to ``vertical_c``) and the normalizer's divider
stages. The flow's extraction reads these paths 10 to 30 ps better than
sign-off does, so on sign-off's figures release 1.2's tile would keep about
+8 ps and its top would miss by about 4 ps at the vertical pass (+63.5 and
+51.6 ps less 55.6 ps). That is an estimate, since sign-off was not run on
release 1.2's layouts with the grade's constraints.

What the grade's own synthesis and layout won back
--------------------------------------------------

With the flow's targets moved to 833.33 ps at every stage (the constraints'
``SDC_CORE_PERIOD``, which synthesis, placement, repair, the tree and the
routing stages all read) and nothing else changed, both levels closed at
the first trial. Each figure is the worst flip-flop endpoint at 833.33 ps.

=====================  ==============  ==============  ===================
Level and stage        Release 1.2     Grade, run      Cells, area, SLVT
                       layout          g1200-1         (release 1.2 to grade)
=====================  ==============  ==============  ===================
tile, placed           +25.0 ps        +56.3 ps        2,626 to 2,630 um2,
                                                       SLVT 0.1% to 0.1%
tile, routed (flow)    +16.2 ps        +58.9 ps        2,785 to 2,782 um2,
                                                       SLVT 0.1% to 0.2%
top, placed            +16.4 ps        +47.1 ps        3,220 to 3,380 um2,
                                                       SLVT 7.1% to 8.4%
top, routed (flow)     +18.2 ps        +65.1 ps        3,778 to 3,834 um2,
                                                       SLVT 10.7% to 12.4%
tile, sign-off         +63.5 ps at     +49.9 ps at     ``ff_setup_slack.py``
                       888.89 ps       833.33 ps
top, sign-off          +51.6 ps at     +34.4 ps at     ``ff_setup_slack.py``
                       888.89 ps       833.33 ps
=====================  ==============  ==============  ===================

About 31 ps came back at placement on both levels, from synthesis and
placement repair at the tighter target. In the tile it came at almost the
same area and threshold mix, and the worst path moved from
``remainder[12]`` to ``sharpness[14]`` of the same divider. At the top the
cells grew by 5% of area at placement and by 1.5% after routing, with SLVT
rising from 10.7% to 12.4% of the cells, well under the 32% limit. Neither level needed placement changes
near the state SRAMs or at the tile ports: the clock report puts the top's
side of the tile ports at 261.3 ps at most (into tile 4) against the 375 ps
budget, and the SRAM clocks lead the registers by 61.6 to 74.2 ps. No path needed the RTL, so the RTL is unchanged.

The tightest path left at the top is not a flip-flop path: the input
``m_axis_est_tready`` into the enables of the output stage's clock gates,
+23.5 ps at sign-off. Its 440 ps outside delay does not scale with the
grade, so it lost the whole cut. Registering ``tready`` ahead of the gates
would widen it, at the cost of one cycle of the output handshake, and is
not needed at this grade.

Trial layout
------------

One trial was run, the one above (run g1200-1, flow at ef4e485). The
pictures of the grade's routed tile and top are ``tile_layout_1200.png`` and
``top_layout_1200.png``. The tile's global route had no overflow. The top's
left 297 gcell edges over the adjusted capacity by 304 tracks, each with
free tracks in its full capacity, against 261 edges and 269 tracks in
release 1.2's top. Detailed routing left no violation at either level. The flow's stage summaries::

  tile 4_1_route_global  timing: setup worst slack -0.00 ps, tns 0.00 ps, hold worst slack 7.43 ps
  tile 5_final           timing: setup worst slack -0.00 ps, tns 0.00 ps, hold worst slack 7.43 ps
  top  4_1_route_global  timing: setup worst slack 0.33 ps, tns 0.00 ps, hold worst slack 5.39 ps
  top  5_final           timing: setup worst slack 23.94 ps, tns 0.00 ps, hold worst slack 6.32 ps

The tile's 0.00 ps is a scan lockup latch that borrows, as in every
release. The top's 0.33 ps at global route is the output stage's clock-gate
enable from ``m_axis_est_tready``, which read +23.9 ps once routed and
extracted.

Clock skew inside the grade's top
---------------------------------

Once the tile's views came from sign-off's extraction, the top was
synthesised and laid out again on them. Sign-off passed, but the own clock
report (``make g1200-own-checks``) failed at func SS in the release run
r13-clean (commit d892fc8)::

  clock report: FAIL, func SS, top clk_core setup paths, launch after capture 30.3 ps over 27 ps; top clk_core hold paths, capture after launch 31.6 ps over 30 ps

Run g1200-1 had passed the same check with 21.7 and 15.1 ps. The tree
leaves 42 ps of spread between the top's registers (308.3 to 350.4 ps at
SS), against 34.5 ps in release 1.2's top, and most of it lies inside the
groups of registers fenced in the spine beside each tile: tile 2's feeder
registers arrive between 309.6 and 342.4 ps. Which of the 2,000 worst
setup and hold paths land on the extremes changes with every tree. Four
trees were built on the same placement, each for a reason read from the
tree builder's log, and each was judged with sign-off's extraction
(``signoff run --only parasitics``) and the clock report:

====================================  ===========  ===========  ==========
Tree of ``clk_core`` at the top       Launch       Capture      Register
                                      after        after        spread
                                      capture      launch
                                      (27 ps)      (30 ps)
====================================  ===========  ===========  ==========
``-max_skew 30``, as both levels      30.3 ps      31.6 ps      42.1 ps
have it (run r13-clean)
``-max_skew 20``, a tighter bound     43.8 ps      17.9 ps      n/a
``-no_timing``, no skew on purpose    47.5 ps      21.6 ps      59.1 ps
``-max_skew 50``, the room that the   23.8 ps      44.6 ps      48.1 ps
builder's CTS-0911 asks for
``-sink_clustering_size 16``,         28.9 ps      14.6 ps      55.5 ps
smaller leaves in the fences
====================================  ===========  ===========  ==========

A bound of ``-may_skew 10`` built the same tree as the first row. None of
the settings brings both figures under their limits on this placement, so
the released flow keeps ``-max_skew 30``, the bound that the specification
gives both levels. On the first row's tree the paths concerned have slack
to spare (207.6 ps of setup on the worst setup skew, from
``u_collector.spine_valid[5]`` to ``u_collector.capture[5][23]``, and
39.5 ps of hold on the worst hold skew, from
``u_back_end.u_output.group_index[1]`` to ``g_group[2].value[4]``), and
sign-off's setup and hold pass at every corner.

The next release run (r13-release, commit b63e341) placed the top's west
pins as release 1.2 has them, which gave another placement and another
tree with ``-max_skew 30``: 26.6 and 16.8 ps, both within their limits.
That run's top failed sign-off's port buffer check instead
(``rst_core_n``, whose buffer repair had taken out), which commit 2b4b00c
mends, so the final run r13-final built a tree of its own again. Its
figures are in ``release_1.3.rst``. A balancing step after the tree, which
delays the early leaves in the spine fences one leaf net at a time, was not
tried.
