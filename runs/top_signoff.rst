Top sign-off runs
=================

The routed top was judged three times. Each run's folder is named by its
``--out``; the figures are sign-off's, one session a mode and corner on
its own extraction.

First run: timing and layout
----------------------------

``signoff run signoff/pdaf_top.toml --only timing,layout`` on the layout of
commit 41f3ef5 failed two checks::

  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.33193 ns (at least 0), g_tile[4].u_tile/scan_core_out[0] to
        u_collector.previous[7][9]$_DFFE_PP_/SI; 10 of 9828 endpoints miss, by 1.668 ns in all
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.9146 % (at most 2.5), 34.4 mV at u_back_end.u_vertical.g_state[1].u_state.u_macro
        fail drop/VSS: 4.8909 % (at most 2.5), 34.2 mV at u_back_end.u_vertical.g_state[1].u_state.u_macro

Setup: each tile's scan output enters the top's part of its chain, whose
flops the stitch takes from anywhere along its serpentine; the path from
the tile's tail latch, open on the falling edge, ran through 20 buffers to
the collector. The functional mode timed the scan inputs at the core
period, although with ``scan_en`` held at 0 no flop takes its scan input.
The functional mode now makes paths to the scan inputs false for setup
only; shift mode times them at 10 ns, and their hold stays checked in both
modes.

IR: the drop stood on the SRAMs, 14 to 34 mV against 5 to 13 mV in the
rows around them. Their M4 supply rails met the core's M5 straps, 10.8 um
apart, so one strap fed a whole state SRAM. The SRAMs now have straps of
their own on M5 and M6 every 2.16 um down to every rail.

Placement, grid, power (170.8 mW), electrical, parasitics, corners,
macros, clocks, constraints, exceptions, SDC and routing passed; the worst
hold slack was +7.2 ps.

Second run: all but DRC
-----------------------

On commit 954fe42, every check but ``drc``. Setup and hold passed in both
modes at every corner, and the SRAMs' drop fell to that of their rows.
Four checks failed:

- ``ir``: VSS at 3.55%, 24.9 mV, at the north edge (52.9, 303.5 um). The
  bump array started VDD at 25 um from the corner, so VSS's top pad row
  stood at 250 um and the north strip lay 75 um from a VSS pad. The array
  now stands where no point of the die lies more than 58 um from a pad of
  either net (VDD from 15 and 17 um, VSS 25 um further in each axis).
- ``lvs``: the four mirrored tiles stood one tile lower in the GDS than in
  the database. KLayout's DEF reader placed a mirrored block whose LEF
  names a FOREIGN cell at the DEF's corner without the block's height.
  The stream script now places every block from the DEF's place and
  orientation and the LEF's size.
- ``structure``: bits 31 and 47 of ``m_axis_est_tdata`` are constant; the
  specification's output word has them zero, and they are now listed.
- ``gatesim``: see the open items below.

The run was stopped after these, before routing, levels and goals, since
the layout had changed.

Third run: the full sign-off
----------------------------

On the layout of commit 257a0d2, in full (``--out build/signoff_top_full``),
every check passed but two. ``gatesim`` stood open on its pending row, and
``record`` found no row of the top in ``runs/signoff.csv``::

  OPEN  gatesim      0 of 24 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for pdaf_top: run once with --record, and commit it
  SIGNOFF FAIL pdaf_top (not signed off): 28 passed; failed: record; open: gatesim

``gatesim`` failed from a random start state and from all ones: the bench
saw an output word on ``m_axis_est`` at the first core edges while
``rst_core_n`` was low, before the synchronized reset had reached the
output stage (``ERROR at 888 ns, core edge 1: output word 9d3017877e500000
beyond the 0 expected``). The bench now judges no output word before the
power-up reset has acted (commit f39e24a), and the pending row went.

Fourth run: PASS
----------------

The same layout, with that bench, in full with ``--record``::

  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS pdaf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================  =========  =========  ==========  ==========
Figure                   First run  Now        Limit       Check
=======================  =========  =========  ==========  ==========
setup, func SS (ps)      -332       +64.7      0           slack
setup, shift SS (ps)     n/a        +391       0           slack
hold, func FF (ps)       +7.2       +5.4       0           slack
IR drop VDD (%)          4.91       1.82       2.5         ir
IR drop VSS (%)          4.89       2.22       2.5         ir
router violations        0          0          0           routing
DRC markers              n/a        0          0           drc
power (mW)               170.8      170.6      n/a         power
clock skew (ps)          n/a        44         n/a         clocks
port skew (ps)           n/a        9.5        30          clocks
clock slew (ps)          n/a        32.0       60          clocks
=======================  =========  =========  ==========  ==========

The cell area is 3,700 um2 (27,305 placed cells), the wire 364,900 um with
261,900 vias, and the utilisation 45.6% of the bounding box's core. Of the
power, 158.6 mW is the tiles' and the SRAMs', each tile at its own run's
7.45 mW. Figures on SRAM paths rest on their typical-only views and are
estimates.

Sign-off times the top by the tile's Liberty, not flat. Paths between the
levels were read apart, in the functional mode at FF with sign-off's own
FF parasitics: the least hold slack into a tile was +71.1 ps
(``g_tile[7].u_tile/scan_core_in[1]``), out of a tile +71.4 ps on
``clk_core`` and +49.5 ps on ``clk_ring``, above the 30 ps asked.

Not checked here: flat timing with the tiles' netlists, which the own
checks cover; DRC beyond the flow's deck, which is all the kit has.

Recheck after the constraints' guard
------------------------------------

The functional mode's false path to scan inputs matched nothing on the
synthesized netlist, which has no scan flops yet, so CI's early sign-off
of the top failed (``no valid objects specified for -to``). The path is
now set only once scan inputs exist. On the same routed layout, at commit
070c586, ``--only sdc,exceptions,constrained,slack`` passed again::

  PASS  slack        36 of 36 items passed, 309 s
  PASS  constrained  19 of 19 items passed, 494 s
  PASS  exceptions   3 of 3 items passed, 494 s
  PASS  sdc          23 of 23 items passed, 494 s
