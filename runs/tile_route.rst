Tile from the tree to GDS
=========================

The tile went from its clock tree to a filled, streamed layout in five new
make stages: global route with repair on its parasitics, detailed route,
fill with the final database and DEF, the GDS, and the hand-off views. Each
is rebuilt only when the hash of its inputs changes, and runs on four
threads. Figures are from commit 8d11385; the whole flow from the
floorplan to the GDS takes under half a minute.

The repair after global routing found no setup miss and 8 hold endpoints
under the 6 ps margin at FF, nearly all short scan paths from one
flop's QN to its neighbour's SI, and added 193 hold buffers (826 to 1,017)
and resized 102 cells. Global routing ended without overflow at the
platform's 25% track reserve, and the router cleared its 1,365 first-pass
markers, mostly M2 spacing, in five iterations.

The worst path at setup is the lockup latch at the head of each core scan
chain, which borrows 183 ps from the falling edge and so reads 0.00; the
worst flip-flop path is ``u_min.cost_left[0]`` to ``u_offset.remainder[12]``
at +60.5 ps after the route (+63.6 ps at sign-off).

========================  ===========  =================  ============  ==========
Figure                    clock tree   global route       routed        final
========================  ===========  =================  ============  ==========
setup, flip-flops (SS)    n/a          +57.5 ps           +60.5 ps      +60.5 ps
setup, with the latches   0.00 ps      0.00 ps            0.00 ps       0.00 ps
hold (SS and FF)          +6.05 ps     +7.34 ps           +5.15 ps      +5.15 ps
hold buffers              826          1,017              1,017         1,017
overflow                  n/a          0                  0             0
router markers            n/a          n/a                0             0
parasitics                placement    global routes      extracted     extracted
========================  ===========  =================  ============  ==========

Own checks on the routed DEF, before fill (``make tile-checks-routed``)::

  check fanout: PASS, no flip-flop drives more than 16 sinks
  check slvt: 16104 cells, LVT 15955, SLVT 14, RVT 135, other 0
  check slvt: PASS, SLVT 0.1% of cells, limit 32%
  check utilization: FAIL, 61.8%, not within 57.0% to 59.0%
  check floorplan: PASS (utilization 61.8%, plan 58%, 57% to 70%)

The utilization window of 57% to 59% is the floorplan's starting figure,
which ``check-tile`` holds the floorplan DEF to; the tree, the hold buffers
and repair add 3.8 points, inside the floorplan check's 70%. The check counts
fillers with the taps, so the filled DEF reads 100% and is not the one to
hold to it.

Views for the top
-----------------

``make tile-handoff`` writes, in ``build/pdaf_tile/views``, the abstract
``pdaf_tile.lef``, ``pdaf_tile_SS.lib``, ``_TT.lib`` and ``_FF.lib`` (each in
a session with one corner and from the SDC without the port driver),
``pdaf_tile_<corner>.spef``, the final netlist ``pdaf_tile.v`` and the SDC.
From commit 27c7e5d on, these are written from the routed and filled tile
(``5_final.odb``, extracted parasitics) and replace the clock-stage views
at the same paths; the top's synthesis and clock stages rerun on them. The
clock-to-output of ``est_valid`` reads 299 ps at SS, 219 at TT and 173 at FF.

Not done here: the flow's GUI picture (its image writer failed offscreen),
so ``tile_layout.png`` is drawn from the GDS by KLayout.
