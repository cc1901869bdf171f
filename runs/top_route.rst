Top route: from the clock tree to GDS
=====================================

The top gained its routing stages: global route with repair on global-route
parasitics, detailed route, a timing ECO on extracted parasitics, fill and
the final database, and a GDS merged in KLayout with the kit's cells and
the tile's GDS. The SRAMs have no layout and stay empty cells. Each stage
reruns when the content of its inputs changes (``make top-gds``).

Macro pins off the tracks
-------------------------

The first detailed route stopped before routing anything::

  [ERROR DRT-0073] No access point for u_back_end.u_vertical.g_state\[1\].u_state.u_macro/rdata_out[0]
  (fakeregfile_128x64). 3400 pins have none ... 3400 pins of blocks lie on no
  track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The floorplan placed the macros with ``place_macro -exact``, which keeps the
given place to the nanometre. The tiles stood at x = 88.07 um, 4 nm off the
M5 tracks that their pins were drawn on. Without ``-exact`` the placer moves
each macro by a few nanometres onto the tracks, mirrored rows included,
and all 3,400 pins were reached.

Every stage reran from the floorplan. Over the runs of the same day the
clock stage's hold buffers varied between 927 and 1,691 with the placement,
so one run's count says little about a change of a few percent.

Pixel pins on the notch
-----------------------

The router counts the notch as a wide obstruction. The pixel pins, drawn
0.2 um long and 64 nm wide from the notch edge, left 494 markers (min area,
width table, short), and then, one track wide (32 nm, 70 nm long, as
place_pins draws them), 164 markers of end-of-line spacing and then metal
spacing. The spacing to wide metal on M6 and M7 is 72 nm, so the pins now
stand 80 nm back from the notch edge, and the route ends with no marker::

  [INFO DRT-9905] check_wiring: 0 faults.
  (4_2_route_detail_drc.rpt is empty)

The floorplan check in ``scripts/check_floorplan.tcl`` wants each pixel pin
to end on the notch edge within 1 nm, and so reports them misplaced; its
tolerance needs the 80 nm.

Hold padding at global route
----------------------------

Global route's hold repair found 105 endpoints under 0 ps, which took 318
buffers, and then padded 621 ends that met hold by under its margin with
1,002 buffers more for 6 ps. It now pads only the ends that miss
(``-hold_margin -0.1``); the tree keeps its 6 ps of margin.

Results
-------

The run of commit 257a0d2, which sign-off judged in full:

==================  ==========  ========  =========  ========  =============
Stage               Setup (ps)  TNS (ps)  Hold (ps)  Overflow  Router marks
==================  ==========  ========  =========  ========  =============
detailed placement  +75.6       0         +17.7      n/a       n/a
clock tree          +103.7      0         +6.86      n/a       n/a
global route        +45.4       0         +6.71      0         n/a
detailed route      +54.4       0         +5.50      0         0
ECO                 +54.4       0         +5.50      0         0
final (fill)        +54.4       0         +5.50      0         0
==================  ==========  ========  =========  ========  =============

Global route reported no overflow: four gcell edges over the adjusted
capacity, all with free tracks. The ECO's first round padded hold to
+7.5 ps with 255 buffers, and was undone, since it put two more pins over
their slew limit; its second round mended limits and was kept. 1,245 hold
buffers stand in the final layout, 1,014 of them put in at the tree,
against 4,036 at the first cut's clock stage alone. The final
database holds 27,150 placed cells, 427 clock buffers and 1.52 million
fill cells.

An earlier run of the same flow, before the keep-outs followed the macros
as placed, needed 2,177 hold buffers and ended at +18.9 ps; its ECO padded
a 4 ps margin with 428 buffers and lost 25 ps of setup mending slew limits.

The stage figures are the flow's, in one session with SS and FF loaded.
What sign-off reads is in ``top_signoff.rst``.
