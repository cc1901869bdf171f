Tile port budgets at the top
============================

Release 1.0 signed off at both levels, but the own clock report failed at
SS in both modes: the top's side of the paths from six tiles' estimate
outputs to the collector took up to 536.1 ps, and the feeders into tile 7
475.6 ps, against the 400 ps port budget. This record covers the reading of
those paths, the four causes found, the fixes, the trial layouts that
decided them and the clean run of release 1.1.

Reading
-------

``make boundary-paths`` splits the 20 worst paths of each direction at SS
in ``func`` into their parts (``runs/boundary_paths.rst``). On the layout of
release 1.0 the clock arrivals were not the cause (the reference register
lay 4.9 ps ahead of the capture clock on the mean) and neither was hold
repair (3.9 ps on the mean output path). The time went into buffer chains
along detours:

- Out of the tiles, each ``est_valid`` selected 27 load-or-shift capture
  registers, and the capture registers of all tiles were chained by the
  shift, so the placer could not keep them at their tiles. 85 of the 95
  paths over budget started at ``est_valid``. The mean path ran 177 um
  along the top's cells for a pin 45 um from its register, with 10.8
  buffers (305 ps) for slew and wire length.
- Into tile 7, the feeder registers stood 164 to 184 um from the pins,
  because the fences were made before the scan swap and held no flop
  (design review, L3).
- The top's flow timed these paths through the tiles' real views, which
  show up to 300 ps of slack on them, so no repair step had a reason to
  keep them short.
- When the flow was held to the budget by 280 ps of extra setup
  uncertainty, repair stacked buffers in a channel that the 10.8 um strap
  pitch left without a strap of its own, and the top dropped 3.5% of VDD.

Fixes
-----

=====================================  ==============================================================
Change                                 What it does
=====================================  ==============================================================
collector (RTL, 365e508)               a plain spine register behind every tile output, the load or
                                       shift one cycle later; reviewed as design review L6
fences (1034b81)                       made after the scan swap; each tile column's spine fence
                                       holds the feeder, spine and capture registers and reset leaves
                                       of its two tiles, the reset branches go with the column of
                                       tiles 1 and 6, the input stage has its own at the inner corner
flow constraints (1034b81)             in the flow's mode every tile port is timed against its
                                       400 ps budget by an assigned delay or setup check at the tile
                                       pin, counted from the tile view's insertion delay
supply grid (1034b81)                  upright M5 and M7 straps an eighth of the tile column pitch
                                       apart (9.978 um), with a pair centred in every channel
ring clock tree (1034b81)              built again at 15 ps without skew on purpose
floorplan check (1034b81, 787be6d)     fails when a register of a fenced group lies outside its
                                       fence; failed on the layout of release 1.0 for every tile and
                                       the input stage, and on the case with one feeder register moved
=====================================  ==============================================================

The constraints hold the top to its side as follows. Each tile output is
given an assigned delay from the tile's clock pin, so that its data reaches
the pin 400 ps before the period ends at the tile's reference register, and
each tile input an assigned setup check that asks for its data 400 ps after
that register's clock. The reference's insertion is the smallest value of
the ``max_clock_tree_path`` table of the tile's SS view (184.75 ps on
``clk_core``, 48.81 ps on ``clk_ring``), written by
``flow/pdaf_top/tile_budget.py``. It counts only once the tree is built,
since before that the top's registers have ideal clocks too. The check is
tighter than the clock report's by the reference's early-to-late spread,
because the flow compares with the reference's late arrival.

Trial layouts
-------------

Each trial is the whole top flow on the tile of release 1.0, about two
minutes, judged by ``make own-clocks`` on the flow's own extraction of the
routed top. Trials 1 to 4 ran on uncommitted states of the flow, trial 5 on
the flow of 1034b81, and the clean run below repeats trial 5.

=====  ==========================================  ==============================================
Trial  Flow                                        Result of the clock report
=====  ==========================================  ==============================================
1      spine registers, feeders and reset leaves   every port within budget (worst 285 ps at
       fenced, budget constraints, new grid        global route); a spine register clocked 36.1 ps
                                                   after a far capture register (FF, limit 27),
                                                   ring hold skew 33.6 ps (SS, limit 30)
2      capture registers and reset branches        clk_core within limits; ring hold skew
       fenced too                                  31.3 ps at FF (a reset branch to a leaf)
3      tree skew limit 25 ps in place of 30        launch after capture 44.9 ps at SS; undone
4      ring tree built again at 15 ps              ring hold skew 31.7 ps at SS; the builder's
                                                   log gives 62 ps of skew on purpose on clk_ring
5      ring tree built again at 15 ps without      every figure within its limit in both modes at
       regard to timing                            SS and FF
=====  ==========================================  ==============================================

Sign-off's slack, clocks, electrical, grid, placement, routing, sdc,
constrained, exceptions and ir checks passed on trial 5, with a static drop
of 2.02% on VDD and 2.32% on VSS.

Clean run
---------

``make signoff`` ran in a clean checkout of commit cde3b9b with an empty
``build/`` (run r11-clean, 42 minutes) and ended ``signoff: every step
passed``: ``SIGNOFF PASS pdaf_tile`` (26 checks), ``SIGNOFF PASS
pdaf_top`` (28 checks, ``levels`` included), and every own check passed.
Its layout stages gave the same lines as trial 5, since every stage runs
at a pinned thread count. The clock report at SS and FF in both modes:

==========================================  ==================  ==================  ===========
Figure (func, worst over the tiles)         release 1.0, SS     r11-clean, SS       limit
==========================================  ==================  ==================  ===========
output delay needed, setup (clk_core)       536.1 ps (tile 6)   201.1 ps (tile 7)   400 ps
input delay, setup (clk_core)               475.6 ps (tile 7)   252.2 ps (tile 3)   400 ps
output delay needed, hold (clk_core)        41.5 ps             9.7 ps (SS),        -30 ps
                                                                -10.6 ps (FF)
input delay, hold (clk_core)                75.6 ps             46.6 ps (SS),       -30 ps
                                                                23.5 ps (FF)
top launch after capture, setup paths       24.4 ps             24.9 ps (SS),       27 ps
                                                                16.2 ps (FF)
top capture after launch, hold paths        23.0 / 29.7 ps      20.4 / 16.9 ps      30 ps
(clk_core / clk_ring)
top register insertion, mean                349.2 ps            342.7 ps
SRAM lead, latest / earliest SRAM           40.4 / 48.2 ps      60.9 / 73.2 ps      28 to 188 ps
==========================================  ==================  ==================  ===========

Flat timing across both levels passed in both modes (inter-level hold
+84.4 ps at SS and +41.2 ps at FF, against +56.8 ps at FF before). The
hold side of the output budget lost most: the spine register now takes the
tile's output straight off the crossing net, with 20 ps of margin left to
the -30 ps limit at FF.

Sign-off's figures moved as follows: top setup at func SS 0.00 ps (was
+73.7 ps), on the tail lockup latch of scan chain 1, whose last flip-flop
is a spine register and which borrows 63 ps of its open phase; the worst
setup between flip-flops is +51.6 ps. Top hold at FF +7.3 ps (was
+8.1 ps). Static IR drop 2.02% on VDD and 2.32% on VSS (limit 2.5%; was
2.01% and 2.23%), with the worst VSS point still at state SRAM 0, so the
channels carry their cells within the limit. Power 171.6 mW at TT (was
170.8 mW), 224 registers more at the top.

``make boundary-paths`` on this layout gives the after column of
``runs/boundary_paths.rst``.

Left unchecked: as before, the SRAMs' timing and power rest on their
typical views and the IR figure on the integration notes' bump positions.
The lock check read N/A in this run, because the clean checkout stood
outside the folder that holds the lock. It passes in the working checkout.
