Both levels through placement
=============================

Both levels were placed at 888.89 ps from the first run, with scan
flip-flops swapped in after the floorplan, the clock gates instantiated by
the RTL, 5% OCV on cells, nets and clocks, and 27 ps of setup uncertainty.
Figures are from commit 5ab9f7e.

=====================  ============================  ===========================
Figure                 Tile                          Top
=====================  ============================  ===========================
outline                die 69.01 x 69.66 um          L in a 398.68 x 306.18 um
                                                     box, notch 35.0% x 40.0%
utilization            58.0% at the floorplan,       52.0% at the floorplan,
                       58.7% placed                  52.7% placed, over the L
setup at detailed      0.00 ps, TNS 0                +42.3 ps, TNS 0
placement
after the clock tree   setup 0.00 ps, hold +6.05 ps  setup -9.6 ps, hold +6.1 ps
SLVT share, placed     0.1%                          4.9%
=====================  ============================  ===========================

The tile met the placement target (-44 ps) at once. Its worst path after
repair is ``u_control.texture_min`` to ``cfg_texture_min``, a ring-to-core
copy bounded by its maximum delay, with nothing left on the datapath.

The top's width is set by the two rows of banks and their pin channels
(394 um at least), not by the tile row, and its height then follows from 52%
over the L. The tile rows stand flush with the east edge, so that the channel
between the two middle tile columns opens just below the inner corner of the
L, where the input stage sits, and the eastern channel opens under the notch.

The top's first clock tree needed about 4,000 hold buffers and left -9.6 ps
of setup. That tree is a first cut: the SRAM clock pins hang on a buffer of
their own two levels above the leaves. Its rework is the next step of the
top's layout.

Not checked at this stage: routing, IR drop, DRC and LVS, and timing with
extracted parasitics.
