Release 1.4: hold buffers, clock leaves and setup margin of the tops
====================================================================

Release 1.4's tops were built from release 1.3's floorplans and clock
structure, but the 1.125 GHz top ends with 2,311 hold buffers against
1,678, and the 1.2 GHz top keeps +5.6 ps of flip-flop setup slack against
+18.3 ps. This record traces both on the layouts of run r14-release-6
(commit 5e0d40b) and on a rebuild of release 1.3 (commit 08a64d1, tag
``v1.3``), and tries a clock stage step that puts the leaf buffers of the
spine's registers inside their fences.

The release 1.3 figures come from that rebuild, made on this machine with
3 threads (run v13-rebuild, about 10 minutes for both grades). Its 1.125
GHz top is release 1.2's ECO top on release 1.1's layout, and its counts
equal run r13-final's (1,678 and 1,901 hold buffers). Timing in this
record is at FF for hold and at SS for setup. Layouts of run r14-release-6
are timed on sign-off's extraction, the rebuild and the trials on the
flow's extraction, and clock stages on placement estimates.

How the figures were taken
--------------------------

A hold buffer is a cell whose name starts with ``hold``, as the flow's
cell count takes it. Each one is assigned to the worst hold path through
its input, which gives the launch and capture registers, their units and
the leaf buffers that drive their clock pins. The stage that inserted a
buffer is the first stage whose DEF holds its name (``3_clock``,
``4_1_route_global`` or ``4_3_eco``). Leaf distances are Manhattan
distances between cell centres, from a leaf buffer to the centre of its
sinks and to its farthest sink.

Hold buffers of the tops
------------------------

=========================================================  ===========  ===========  ===========  ===========
Hold paths, by launch and capture                          1.125 GHz,   1.125 GHz,   1.2 GHz,     1.2 GHz,
                                                           release 1.3  release 1.4  release 1.3  release 1.4
=========================================================  ===========  ===========  ===========  ===========
pixel inputs into ``u_input_stage``                        616          955          613          617
other inputs                                               54           1            41           25
tile outputs into spine registers (30 ps level margin)     38           662          223          177
scan inputs of the spine registers (30 ps level margin)    433          408          433          421
other scan inputs                                          225          133          275          277
other functional paths                                     221          152          198          235
SRAM inputs                                                91           0            118          112
total                                                      1,678        2,311        1,901        1,864
on scan inputs (SI)                                        658          541          708          698
on functional paths                                        1,020        1,770        1,193        1,166
inserted at the clock stage                                1,153        1,923        1,139        1,251
inserted at global route                                   120          338          450          299
inserted at the ECO stage                                  405          50           312          314
=========================================================  ===========  ===========  ===========  ===========

At 1.125 GHz the count grew on two kinds of functional paths. The outputs
of the tiles into ``u_collector.spine_word`` took 624 more buffers and the
pixel inputs into ``u_input_stage`` 339 more, while the SRAM inputs and
the ECO stage took fewer. The largest groups, by launch and capture leaf:

===================================================  =======  ============================================
Launch leaf to capture leaf                          Buffers  Units
===================================================  =======  ============================================
input ports to ``clkbuf_leaf_47`` to ``50``          398      ``s_axis_pix_*`` to ``u_input_stage``
input ports to ``clkbuf_leaf_100`` to ``102``        532      ``s_axis_pix_*`` to ``u_input_stage``
``clkbuf_leaf_1`` to ``clkbuf_leaf_43`` to ``46``    316      ``g_tile[1]``, ``g_tile[6]`` to
                                                              ``u_collector.spine_word``, skew 159 to 168
                                                              ps after the tile pins
``clkbuf_leaf_2`` to ``clkbuf_leaf_58`` to ``60``    131      ``g_tile[2]``, ``g_tile[5]`` to
                                                              ``u_collector.spine_word``, 130 to 133 ps
spine leaves to themselves (scan inputs)             310      ``u_collector.spine_word`` and ``capture``
                                                              to ``spine_word``, skew 0.0 ps at the median
===================================================  =======  ============================================

The clock arrivals at FF explain the two groups. Each figure is the mean
over a unit's registers, taken against the register that the port delays
count from (``at_mean_arrival``):

=============================================================  ===========  ===========  ===========  ===========
Clock arrival against the port delays' reference register, FF  1.125 GHz,   1.125 GHz,   1.2 GHz,     1.2 GHz,
                                                               release 1.3  release 1.4  release 1.3  release 1.4
=============================================================  ===========  ===========  ===========  ===========
``u_input_stage``                                              0.0 ps       +12.6 ps     +3.6 ps      +1.7 ps
``u_collector.spine_word``, mean                               +2.7 ps      +18.5 ps     +4.5 ps      +12.0 ps
``u_collector.spine_word``, last                               +13.3 ps     +46.8 ps     +12.9 ps     +19.3 ps
tile clock pins                                                -115.5 ps    -132.4 ps    -111.8 ps    -106.0 ps
tile clock to output, FF, median                               180.5 ps     168.8 ps     165.6 ps     165.6 ps
=============================================================  ===========  ===========  ===========  ===========

At the clock stage the input stage was +19.4 ps late in release 1.4's
1.125 GHz top and +6.1 ps in release 1.3's. The scan inputs of the spine
registers need buffers in every layout although launch and capture share
a leaf (skew 0.0 ps at the median): ``add_level_hold_margin`` gives the 30
ps to the clock pins of the registers that capture a tile output, and so
to their scan inputs too.

**Cause.** The extra buffers of the 1.125 GHz top sit on functional paths
into the collector's spine registers and the input stage, and 1,923 of the
2,311 were inserted at the clock stage. Release 1.4's register tree clocks
the spine leaves, which stand in the channels beside the fences, 18.5 ps
after the reference on average and up to 46.8 ps, and the input stage
12.6 ps after it, where release 1.3's tree had 2.7 and 0.0 ps. The tile
clock pins come 17 ps earlier and the new tile's outputs switch about 12 ps
sooner, so every tile output path with its 38 ps of hold and every pixel
input is padded for that skew. The 1.2 GHz top, with the same tile as in
release 1.3 and the spine 12.0 ps late, stays at release 1.3's count.

A tree with the register tree's bound at 30 ps in place of 20 ps, on the
same placement, gave 1,811 hold buffers at the clock stage against 1,927,
so the tighter bound explains only a small part.

Clock leaves of the spine's registers
-------------------------------------

Every leaf of the 1.125 GHz top whose sinks are fenced stands outside its
fence, at the clock stage and in the final layout: 41 leaves, none inside.
The ten farthest from their sinks in the final layout:

============================  =======  ===========  =====  =========  ========  =================================
Leaf                          Cell     Place (um)   Sinks  To centre  Farthest  Units
============================  =======  ===========  =====  =========  ========  =================================
``clkbuf_leaf_104_clk_core``  BUFx12f  323.6, 94.6  14     47.6 um    79.9 um   ``g_tile[4].u_feeder``,
                                                                                ``spine_word[4]``, ``g_tile[3]``
``clkbuf_leaf_60_clk_core``   BUFx12f  320.2, 94.6  17     44.2 um    50.6 um   ``spine_word[2]``, ``capture[2]``
``clkbuf_leaf_103_clk_core``  BUFx12f  324.3, 71.4  19     43.0 um    52.8 um   ``spine_word[3]``,
                                                                                ``g_tile[3].u_feeder``
``clkbuf_leaf_42_clk_core``   BUFx12f  240.5, 71.1  18     41.5 um    48.8 um   ``g_tile[1].u_feeder``,
                                                                                ``spine_word[1]``, ``capture[1]``
``clkbuf_leaf_89_clk_core``   BUFx12f  159.5, 71.4  14     39.4 um    51.8 um   ``g_tile[0]``, ``g_tile[7]``
                                                                                feeders
``clkbuf_leaf_41_clk_core``   BUFx12f  163.8, 94.6  20     38.9 um    55.5 um   ``g_tile[6].u_feeder``,
                                                                                ``capture[6]``
``clkbuf_leaf_40_clk_core``   BUFx12f  165.3, 71.7  14     32.2 um    40.5 um   ``g_tile[1]``, ``g_tile[6]``
                                                                                feeders
``clkbuf_leaf_43_clk_core``   BUFx12f  242.6, 94.1  18     31.9 um    45.9 um   ``spine_word[6]``, ``capture[6]``
``clkbuf_leaf_64_clk_core``   BUFx12f  323.5, 94.4  20     31.1 um    36.6 um   ``g_tile[3].u_feeder``,
                                                                                ``spine_word[4]``
``clkbuf_leaf_59_clk_core``   BUFx12f  320.6, 94.9  21     29.4 um    37.8 um   ``spine_word[5]``, ``capture[5]``
============================  =======  ===========  =====  =========  ========  =================================

At the clock stage the same leaves read 17.3 um to the centre on average
and 45.1 um at most; the ECO stage moved none of them and grew
``clkbuf_leaf_43_clk_core`` from BUFx8 to BUFx12f. The four leaves that
drive two tile clock pins each (``clkbuf_leaf_0`` to ``3``) lie 35 to 51
um from the midpoint of their pins, as the tiles stand.

The spine fences are INCLUSIVE regions whose groups hold the feeders, the
collector's spine registers and the reset leaves, and the flow's repairs
add their own buffers to them (the clock stage leaves 1,703 cells in the
four groups, 827 of them hold buffers). The tree builder's buffers join no
group, and the detailed placer keeps every cell that is not in a region's
group out of that region: no logic cell outside the groups lies in a fence,
and a leaf put at its sinks' centre inside the fence is legalized back to
the fence's edge. The builder places its cells at legal places itself
(``-obstruction_aware`` cannot be turned off) and logs nothing about the
regions. Turning the regions into suggested ones while the tree is built
left the tree the same.

The step tried
--------------

After both register trees are built, each clock buffer whose sinks all
belong to one group joins that group and moves to its sinks' centre, and
the detailed placer then legalizes it inside the fence. The patch to
``flow/pdaf_top/clock.tcl`` comes with this record as ``clock_leaf.diff``.
It was run by hand on a copy of run r14-release-6's placed top (trial
leaf-a), with 4 threads for the clock stage and 3 for the later stages,
and once with the released script (trial leaf-0), whose clock stage
equals the release's byte for byte:

==================================================================  ===============  ===============
Clock stage of the 1.125 GHz top                                    Released script  With the step
==================================================================  ===============  ===============
fenced leaves inside their fence                                    0 of 41          33 of 41
leaf to its sinks' centre, mean and largest                         17.3, 45.1 um    1.6, 12.1 um
farthest sink of a fenced leaf                                      77.5 um          35.2 um
capture after launch on hold paths, SS and FF                       14.3, 32.2 ps    15.3, 23.0 ps
spine registers' clock at FF, mean and last, against the reference  +20.6, +50.1 ps  +15.4, +40.8 ps
register clock spread at FF                                         62.9 ps          53.9 ps
hold buffers at the clock stage                                     1,927            1,713
==================================================================  ===============  ===============

The eight leaves left outside drive registers of two fences, or fenced
and unfenced registers together. The
clock stage's own log prints::

  clock: 39 leaf buffers moved into the fences of their registers
      final |       2 |    1701 |            0 |    +0.3% |   6.140 |   0.000 | g_tile\[1\].u_feeder.row_left\[0\]$_DFF_P_/SI
  timing: setup worst slack -0.00 ps, tns 0.00 ps, hold worst slack 6.12 ps

Trial leaf-0 carried through route, ECO and fill wrote a final DEF equal
to the release's, so the two columns below differ by the step alone.
Routed, the step lost what it had won at the clock stage:

====================================================  ===============  =============
Later stages of the 1.125 GHz top                     Released script  With the step
====================================================  ===============  =============
hold buffers after global route                       2,261            2,604
setup worst slack after detailed route                +27.90 ps        -28.22 ps
capture after launch at the ECO, SS and FF            25.4, 29.7 ps    27.2, 15.5 ps
leaves grown by the ECO                               ``leaf_43``      none
hold buffers in the final layout                      2,311            2,615
setup and hold worst slack, final                     +27.90, +6.21    +7.28, +6.05
fenced leaf to its sinks' centre in the final layout  18.1, 47.6 um    1.7, 12.1 um
====================================================  ===============  =============

Global route added 891 hold buffers against 334, 491 of them on tile
outputs into the spine and 276 on pixel inputs. On the global router's
parasitics the spine registers read about 26 ps after the reference before
the route stage evens the tree out and 18 to 19 ps after it, with the step
as without it, although on the flow's extraction after detailed routing
they come 4.2 ps earlier on average (+10.9 against +15.1 ps) and 6.7 ps
earlier at the last. The moved leaves also hang farther from
their drivers: ``clkbuf_leaf_103`` moved 33 um east, and at SS its
registers now capture 27.3 ps after launch. The detailed route's setup
miss was a tile 3 output into ``u_collector.spine_word[3][19]``, behind
the added hold buffers, and the ECO mended it.

A variant that also moves the nine drivers of the moved leaves to their
own sinks' centre (trial leaf-b) gave 1,744 hold buffers and 15.4 and 23.2
ps at the clock stage, about as the step alone.

The step as it stands should not go into the flow: it places the leaves
as intended, but the route stage pads for a clock that its estimates read
late, and the release's count and setup margin are both better. It would
need the tree to be built with the leaves where they end, or the route
stage's hold repair to wait for extraction.

Setup margin of the 1.2 GHz top
-------------------------------

The README's flip-flop figure is that of ``scripts/ff_setup_slack.py``:
the worst setup slack at a flip-flop endpoint, from any startpoint, over
func and shift at SS, TT and FF in the sign-off run's endpoint lists. For
both releases it falls at func SS, not at FF.

=============================================================  ===========  ===========  ==================
Worst flip-flop setup paths, func SS                           1.2 GHz,     1.2 GHz,     1.125 GHz,
                                                               r13-final    r14-         r14-release-6
                                                                            release-6
=============================================================  ===========  ===========  ==================
``s_axis_pix_tvalid`` to ``u_input_stage.held_words[9]``       +18.3 ps     +51.4 ps     +33.4 ps
``u_collector.capture[0][7]`` to ``u_collector.row_class[0]``  +74.8 ps     +5.6 ps      +78.2 ps from
                                                               (rebuild,                 ``capture[0][6]``
                                                               flow)
worst from a start other than ``capture[0][7]``                +18.3 ps     +39.1 ps     +33.4 ps
=============================================================  ===========  ===========  ==================

The nine worst flip-flop endpoints of the 1.2 GHz top all start at one
register, ``u_collector.capture[0][7]``, and end in the row classifier
(``row_class[0]`` to ``[2]`` at +5.6 to +10.5 ps, ``row_weighted[13]`` to
``[19]`` at +14.4 to +39.4 ps). The pixel input that set release 1.3's
figure now keeps +51.4 ps. The path to ``row_class[0]`` at SS:

=============================================  ==================  ==================
``capture[0][7]`` to ``row_class[0]``, SS      Release 1.3 (flow)  Release 1.4 (flow)
=============================================  ==================  ==================
launch leaf                                    ``clkbuf_leaf_71``  ``clkbuf_leaf_63``
capture leaf                                   ``clkbuf_leaf_47``  ``clkbuf_leaf_34``
launch clock, capture clock                    338.5, 286.5 ps     382.3, 319.9 ps
launch after capture                           52.0 ps             62.4 ps
clock reconvergence pessimism given back       15.1 ps             28.2 ps
clock to data at the endpoint                  673.6 ps            746.0 ps
of which buffers on the register's output net  115 ps, 3 buffers   226 ps, 6 buffers
slack                                          +74.8 ps            +11.8 ps (sign-off
                                                                   +5.6 ps)
=============================================  ==================  ==================

Almost all of the loss is on the one output net of ``capture[0][7]``. The
register sits in the spine fence at 128.8/91.0 um and its loads in the row
classifier at about 106/223 um. In release 1.3 its buffers climbed
straight up (176 um of path). In release 1.4 the placement's repair ran
the net 46 um west and up to 196.6 um, the global route's repair put
``load_slew13414``, which drives all seven classifier loads, back in the
spine at 105.6/91.8 um, and the net crossed the upper tile row twice. At
detailed route the path still had +96.0 ps. The ECO stage's repair then
split both crossings at the tile row's top edge with ``max_length18551``
and ``max_length18552`` and replaced ``load_slew7474`` (BUFx16f) and
``load_slew13414`` (BUFx12f) by BUFx3 cells, which left +11.8 ps on the
flow's extraction and +5.6 ps at sign-off. The 412 um of path against the
154 um between register and loads cost about 110 ps of buffer delay.

The clock adds 10 ps: the launch leaf ``clkbuf_leaf_63`` stands at the
corner of the ``spine_0_7`` fence, 35.7 um from the register, behind a
BUFx4. The four buffers ahead of the register tree's root lie on the
common clock path, and the pessimism that the timer gives back grew by 13
ps with them, so they cost this path nothing. Nothing on it passes an SRAM,
an SRAM gate or the SRAM tree, and the 1.2 GHz tile's views are release
1.3's (the same clock tree and output tables). What changed it is the new
top synthesis and placement on the RTL with the SRAM gates, and the repairs
of the route and ECO stages on that placement.

Not checked
-----------

- The sign-off command was not run on any trial or on the rebuild; their
  figures are the flow's extraction.
- Which of the ECO stage's repairs resized the two buffers (design rules or
  hold) was not separated; the ECO log gives only counts.
- A margin between the levels that covers only paths from the tiles, which
  would spare the 408 to 433 buffers on the spine registers' scan inputs,
  was not tried.
- The stage of a buffer is taken from its name; a name removed and used
  again by a later stage would count at the earlier one.
