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

On commit 257a0d2, in full (``--out build/signoff_top_full``).

Open items
----------

``pdaf_top:gatesim`` stands in ``signoff/pending``. From a random start
state and from all ones, the bench sees an output word on ``m_axis_est`` at
the first and second core edges while ``rst_core_n`` is low, in 36 of 48
runs of the final netlist and in the synthesized netlist alike::

  ERROR at 888 ns, core edge 1: output word 9d3017877e500000 beyond the 0 expected

The output stage's valid flop keeps its start value until the synchronized
core reset reaches it, some cycles later. That is a matter of the RTL, not
of the layout.
