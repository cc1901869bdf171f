Milestone 3: closure from a clean rebuild
=========================================

Both levels had signed off on layouts of earlier commits. This record
covers the changes that a reading of those layouts asked for, the attempts
that did not land, and the one ``make signoff`` from an empty ``build/``
whose figures now stand in ``runs/signoff.csv``.

Frozen outline
--------------

The locked limits now bound ``die_area_um2`` (4,808 um2 tile, 122,070 um2
top). Both floorplans take the outline as fixed numbers from their settings
and rebuild the same floorplan DEF as before, byte for byte. Each fails when
the cells with scan flip-flops, taps and macros overfill the frozen core.
The first bound, the starting utilization to a tenth of a percent, failed
on a real input: the top netlist resynthesized against the tile with its
ECO filled the L to 52.050%::

  Error: floorplan.tcl, 86 top floorplan: FAIL, cells, taps and macros fill 52.05% of the frozen L, over 52.0%

The bound is now the top of the utilization check's band, one point above
the starting figure (59% and 53%), as the specification's section on sizes
says. The clean run filled 57.99% of the tile's core and 52.05% of the L.

Tile ECO and hold margins
-------------------------

The tile had no ECO stage. ``flow/pdaf_tile/eco.tcl`` now runs between
detailed route and fill, as the top's does: extraction, repair with the
hold margin of the tree and global route (6 ps at both levels; the top's
ECO had 4), a route of the touched nets, the wiring check, and the slacks
before and after, also when nothing needs repair. Lines of the clean run::

  tile  eco: before, setup worst slack -0.00 ps, hold worst slack 5.15 ps
  tile  eco: after, setup worst slack -0.00 ps, hold worst slack 8.49 ps
  top   eco: before, setup worst slack 68.11 ps, hold worst slack 0.12 ps
  top   eco: after, setup worst slack 67.99 ps, hold worst slack 8.21 ps

The tile added 219 hold buffers and the top 548, each routed clean. The
lines are the same in the clean run and in the trial run of the same
flow, since every stage runs at a pinned thread count.

=====================  ==============  ==============
Hold at FF, sign-off   before (M2)     clean run
=====================  ==============  ==============
tile                   +4.1 ps         +8.1 ps
top                    +5.4 ps         +8.1 ps
=====================  ==============  ==============

The worst 20 hold endpoints of each level at FF, read from sign-off's
timing tables of the clean run (``build/signoff/LEVEL/timing/MODE/FF``):

==========  =====  ===============  ==========================  ================================
Level       Mode   20 worst         kinds                       worst functional endpoint
==========  =====  ===============  ==========================  ================================
tile        func   +8.1 to +9.0 ps  19 scan inputs, 1 lockup    +10.0 ps, ``u_control.u_node``
                                    latch                       word from ``ring_in_data[7]``
tile        shift  the same         the same                    the same
top         func   +8.1 to +12.2    20 scan inputs              +12.2 ps, ``u_control.u_entry``
                   ps                                           word from ``ring_in_data[1]``
top         shift  the same         the same                    the same
==========  =====  ===============  ==========================  ================================

The thin hold is on scan paths, flop to neighbouring flop with no logic,
which both modes time. Every one of them now sits above the 6 ps margin
that the tree, global route and both ECOs repair to, on top of the 8 ps
uncertainty, so a rebuild that reads parasitics a few ps apart still lands
above zero.

Clock report and the tile port budgets
--------------------------------------

``make own-clocks`` (``scripts/clock_report.tcl``) reports insertion delay
at registers, clock gates and SRAM clock pins, the skew over the timed
paths of each level, and every path between a tile and the top held to the
tile's port budgets, at SS and FF in both modes. The specification's clock
tree section derives its limits. It failed once on each bad input of
``make own-cases``.

Its first figures explained the two numbers the milestone named. The SRAMs
take their clock from a tree of their own on purpose, and the 186 ps is
that tree's latency below its root in the tree builder's log, not a lead.
Sign-off's 44 ps clock skew of the top is the spread of the top's own
register arrivals.

On the released layout the check fails on one item, the top's side of the
tile ports at SS (listed in ``signoff/pending``):

==========================================  ===========  ===========  ==========
Figure (func, SS unless named)              tile         top          limit
==========================================  ===========  ===========  ==========
register insertion, least / mean / largest  171.6 /      334.0 /
                                            185.4 /      349.2 /
                                            192.5 ps     370.3 ps
spread at the registers                     21.0 ps      36.3 ps
launch after capture, setup paths           13.3 ps      24.4 ps      27 ps
capture after launch, hold paths            12.4 ps      23.0 ps      30 ps
SRAM lead, latest / earliest SRAM (SS)      n/a          40.4 /       28 to
                                                         48.2 ps      188 ps
tile port budgets, worst input (tile 7)     n/a          475.6 ps     400 ps
tile port budgets, worst output (tile 6)    n/a          536.1 ps     400 ps
==========================================  ===========  ===========  ==========

Every figure at FF passes, and every hold-side budget passes at both
corners.

The paths from a tile's ``est_valid`` to the collector's capture registers
run through the 27-mux load select of each tile and chains of repair
buffers, because the top's timer sees the tile's real views with 100 to
300 ps of slack on them. Flat timing meets setup there. The reading also
found that the spine and input-stage fences have held no flip-flop since
the scan swap, which replaces every flop by a new instance after the fences
are made. Three attempts followed, each a full top layout:

==============================================  ==================  ==========================================
Attempt                                         worst budget (SS)   result
==============================================  ==================  ==========================================
fences after the scan swap, one box a tile      out 538, in 283 ps  outputs still over (tiles 0 to 3
column in the spine                                                 read)
the same with the tile's unused 280 ps as       out 347, in 279 ps  every budget met, but sign-off's IR drop
extra setup uncertainty at the top's                                3.51% on VDD (limit 2.5%), 24.5 mV where
capture registers                                                   repair stacked 20 buffers in a channel
                                                                    stub; a path of the top's own registers
                                                                    33.0 ps launch after capture (limit 27)
the same with the channels beyond the spine     n/a                 detailed placement failed (DPL-0033),
blocked for cells                                                   setup -54 ps at placement
==============================================  ==================  ==========================================

The released flow is the one without fences that take effect, whose
layout signs off. Two attempts at the 33 ps skew of the second row (a tree
target of 20 ps, which raised the register insertion by 96 ps, and an
evening of the trees to 20 ps at global route) changed nothing that
helped; that skew does not occur on the released layout.

Core reset and the streams
--------------------------

The specification now says that both streams can still transfer at the
first three ``clk_core`` edges after ``rst_core_n`` falls (four when the
synchronizer samples late), and that such a word belongs to the interrupted
frame. The top bench checks the bound in every run, and its run
``reset_traffic`` asserts 40 core resets during output bursts with a beat
offered every cycle. Words were taken at edges 1, 2 and 3 in 40, 35 and 30
of them and never later, on the RTL and on both netlists, and each was a
correct word of the interrupted frame. The check was seen to fail with the
bound set to two edges.

Mutants
-------

The top's run ``long_frame`` sends 2,120 one-window groups in one frame
(84,800 beats, 14 s) and checks the group index in every word. It kills
the mutant on the index's bit 11, so the top's control mutants are 20 of
20. The tile's run ``commit_after_reset`` kills the mutant on the armed
register's reset. The tile's other two survivors are argued equivalent in
the design review's section on mutant survivors.

Tool names
----------

The layout tool's own steps, its extraction for timing among them, stand in
``tools/layout_steps.tcl``, and no script outside ``tools/`` names a tool.

Clean run
---------

``make signoff`` ran in a clean checkout of commit 8f5c84b with ``build/``
empty and took 37 minutes: both levels from the sources to GDS with both
ECO stages, the tile's full sign-off beside the top's flow, the top's full
sign-off, both with ``--record``, and the own checks. Its last line was
``signoff: a step failed``, for the one own check listed above.

==========  ===============  ==========  =========  ========  =====  =====  ==========  =======
Level       Stage reached    WNS (ps)    TNS (ps)   Hold      Ovfl   DRC    Area (um2)  Commit
==========  ===============  ==========  =========  ========  =====  =====  ==========  =======
tile        SIGNOFF PASS     0.00        0          +8.1      0      0      2785        8f5c84b
top         SIGNOFF PASS     +73.7       0          +8.1      0      0      3751        8f5c84b
==========  ===============  ==========  =========  ========  =====  =====  ==========  =======

Tile: 27 checks passed, IR drop 0.26% (limit 0.5%), 7.48 mW, die
4,807 um2. Top: 29 checks passed with the tile's run, setup +382 ps in
mode shift, IR drop 2.23% (limit 2.5%), 170.8 mW of which 158.8 mW in the
macros (tiles' own runs and the SRAMs' estimates), die 122,068 um2, 130,859
cells over both levels, mutants 30 of 30 and 20 of 20. Own checks: flat
timing passed in both modes at SS and FF (inter-level hold +56.8 ps at FF,
+119.4 ps at SS), scan shift through 3 tile and 17 top chains, the
four-state reset on RTL, synthesized and layout netlists, and the layout
checks. ``own-clocks`` failed at SS in both modes on the port budgets
above and passed at FF.

Left unchecked: the SRAMs' timing and power rest on their typical views,
and the IR figure on the integration notes' bump positions.
