RTL freeze
==========

The RTL is frozen at commit 386ac53. The runs that followed it called for no
RTL change: the tile's full sign-off passed on it, the top's timing and
layout runs failed only on layout items (IR drop and scan paths from the
tiles' chains in mode ``func``), and the benches reach 100% of lines and
branches in the tile and 99.8% of lines and 99.7% of branches at the top.
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit, and sign-off's coverage check runs in CI.

The one behaviour that moved at freeze is in the documents, not the RTL: the
queue rule of the input stage was restated as built (review row L1).

Outline
-------

=====================  ===========================  =========================
Figure                 Tile                         Top
=====================  ===========================  =========================
die                    69.01 x 69.66 um, 4,807 um2  398.68 x 306.18 um box,
                                                    122,068 um2
notch                  none                         from x 259.15, y 183.87 um,
                                                    139.53 x 122.31 um,
                                                    17,066 um2
die inside the L       4,807 um2                    105,002 um2
core                   66.85 x 67.50 um, 4,512 um2  101,975 um2 over the L
=====================  ===========================  =========================

These follow from the synthesized areas at 58% and 52% starting utilization,
as the specification's section Sizes derives.
