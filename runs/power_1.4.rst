Power recovery: breakdown before and after
==========================================

Sign-off measures power in mode ``func`` at TT, on the top bench's
``test=workload,seed=1`` run for a top and on the tile bench's
``test=random,seed=1`` run for a tile, over the whole run, as the locked
limits fix it. A top's figure counts each tile with its own run's figure and
each SRAM with the power of its Liberty view plus the 2.0 mW that the
limits add to it. ``scripts/power_breakdown.py`` prints a run's figures and
its instances' power by unit from ``report.json`` and
``power/instances.tsv``; the tables below come from it.

Release 1.3, before any change
------------------------------

Run r13-final (commit 2b4b00c), all figures in mW:

================  =========  ===========  ======  ==========  =============  =====  =======
Level             Total      Macros       Clock   Sequential  Combinational  Leak-  Switch-
                                                                             age    ing
================  =========  ===========  ======  ==========  =============  =====  =======
pdaf_tile         7.48       0            1.82    3.79        1.86           0.02   2.45
pdaf_tile_1200    7.96       0            1.97    4.03        1.96           0.02   2.58
pdaf_top          171.57     158.82       3.36    4.85        4.55           2.41   4.99
pdaf_top_1200     180.19     166.61       3.71    5.07        4.80           2.41   5.27
================  =========  ===========  ======  ==========  =============  =====  =======

At 1.125 GHz the top's 171.6 mW split as follows:

==========================================================  ==========
Part                                                        Power (mW)
==========================================================  ==========
eight tiles at 7.48 mW                                      59.8
16 banks at 3.03 mW and 2 state memories at 6.06 mW,        60.6
internal power of the views, all of it clock-pin charge
the SRAMs' leakage, 0.13 mW each                            2.3
18 SRAMs at 2.0 mW added by the limits                      36.0
the top's own cells: clock tree 3.3, registers 4.9,         12.8
other cells 4.6
==========================================================  ==========

The per-instance table confirms the plan's estimate. Every bank shows
3.03 mW of internal power and every state memory 6.06 mW, the same for
each instance whatever its traffic, which is 1.345 pJ on each of the two
clock edges of each cycle and of each clock pin: the views charge the clock
and nothing else. The 20 clock pins thus take 60.6 mW at 1.125 GHz and
64.7 mW at 1.2 GHz. The own pulse check counts the accesses on the same
workload run: 1,024 for each bank, 384 reads and 512 writes for each state
memory, in 12,150 cycles, so a bank is accessed in 8.4% of the cycles
(one in eight while the stream runs) and a state memory port in 3.2% and
4.2%. With a gate that passes only those edges, the SRAMs' internal power
should fall to about 4.5 mW at 1.125 GHz and 4.9 mW at 1.2 GHz, a saving of
about 56 and 60 mW, 33% of each top's figure. The 36 mW that the limits
add and the tiles' share do not change with the gates.

In the top's own cells the registers are spread over the units (collector
1.05 mW, forward pass 0.77, back pass 0.76, normalizer 0.74, input stage
0.50), each a stream stage that loads on nearly every beat; the clock tree
takes 3.3 mW. Neither is large enough to matter against the goals once the
SRAM clocks are gated.

In the tile, the registers take 3.8 mW (the 40 difference units 1.77, the
delay lines 0.96, the datapath's own stages 0.86, the minimum search 0.11),
the clock tree 1.63 and the other cells 1.86. The measurement in
``runs/tile_activity_1.4.rst`` counts, for every register group, the edges
in which it holds on the tile bench's random run and on tile 0 inside the
top's sustained stream. The large groups hold because of their data, with
no enable that could gate them in the same cycle. Four groups have such an
enable (the sample copies, ``load``, ``unit_restart`` and the two
configuration words), worth about 0.6 mW a tile, 4.8 mW at each top, on the
sustained stream. The tile was not changed in this release: the SRAM gates
meet both goals by a wide margin on their own, and a tile change would have
needed a second tile layout and sign-off in both grades. That saving stays
listed.

After the change
----------------

Run r14-release-6 (commit 5e0d40b, a clean ``make release``), all figures
in mW, beside release 1.3's:

================  =========  =========  =======  ======  ==========  =============
Level             Release    Release    Macros   Clock   Sequential  Combinational
                  1.3        1.4
================  =========  =========  =======  ======  ==========  =============
pdaf_tile         7.48       7.50       0        1.85    3.80        1.85
pdaf_tile_1200    7.96       7.96       0        1.97    4.03        1.96
pdaf_top          171.57     115.66     102.94   3.18    4.87        4.68
pdaf_top_1200     180.19     120.18     106.88   3.44    5.09        4.77
================  =========  =========  =======  ======  ==========  =============

The tops' limits are 135 mW (``pdaf_top``) and 142 mW (``pdaf_top_1200``),
both met, by 19.3 and 21.8 mW. Each top came down by a third (55.9 and
60.0 mW).

=================================================  ==========  ==========
Part of ``pdaf_top`` (1.125 GHz)                   Release     Release
                                                   1.3         1.4
=================================================  ==========  ==========
eight tiles                                        59.8        60.0
18 SRAMs, the kit's views (internal and leakage)   63.0        6.9
18 SRAMs at 2.0 mW added by the limits             36.0        36.0
the top's own cells                                12.8        12.7
total                                              171.6       115.7
=================================================  ==========  ==========

The SRAMs' views now draw 6.9 mW (7.2 mW at 1.2 GHz), of which 2.3 mW is
leakage, against the 4.5 mW of clock charge and 2.3 mW of leakage that the
access counts predicted. A bank's view now reads 0.39 mW against 3.16 mW.
The own pulse check found every SRAM pin pulsing 18,176 times in 12,150
cycles in all, each pulse with an access, on both tops' final netlists.
The 20 gates themselves add well under 0.1 mW. The new 1.125 GHz tile draws
0.02 mW more than release 1.1's, a new synthesis and layout of the same
function with 12 register copies; the 1.2 GHz tile is release 1.3's again to the last figure. The
top's own cells are unchanged within 0.2 mW: the gates and the delay
buffers at the register tree's root added cells, and the tree itself came
out 0.1 to 0.3 mW lighter.

Of the 55.9 mW saved at 1.125 GHz, 56.1 mW is the SRAM views' clock charge.
A memory that gated its own clock inside would not have drawn it in the
first place, so on such a macro this release would save little: the part
of the saving that does not rest on the kit's views is about nil. The goals
are met with the views as the kit gives them.
