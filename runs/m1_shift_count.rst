Shift count from the first synthesis
====================================

The tile was synthesized at the SS corner, LVT with SLVT allowed, with the
keep-register policy that holds the replicated broadcast registers. The plan
put a tile at about 28,000 cells at 32 shifts, and allowed 24 to 40 after the
first synthesis, at unchanged throughput.

=======  ===========  =========  ===========  ====================
NSHIFT   Logic cells  Registers  Area (um2)   Worst slack, ideal
=======  ===========  =========  ===========  ====================
24       9,454        n/a        n/a          met
32       11,980       3,424      1,902        -43 ps
40       14,570       4,129      2,294        -3.0 ps
=======  ===========  =========  ===========  ====================

The cell counts at 24 and 40 come from the flow's synthesis at commit
5ab9f7e. The 32-shift row is the first synthesis of the whole tile, taken
while the datapath was still being finished; its worst path ran from a
window-sum register through the first level of the minimum tree (-42.8 ps
with ideal clocks). The finished datapath gave -12.8 ps at 32 and -3.0 ps at
40 with ideal clocks, and met the clock at both by the synthesis tool's
layout estimate, which is the slack shown at 40.

Even at 40 shifts the tile is about half the planned size, because the
difference units came out at about 270 cells each, against about 600 in the
plan's estimate. The largest allowed value, 40, was taken, since it comes
nearest to 28,000 and widens the search range to -19 to +20 shifts. It is set
once in ``rtl/pdaf_pkg.sv``.

The top's own logic came to 14,250 logic cells at 40 shifts, against 18,000
planned.

What follows from 40 shifts: ``H`` 20, ``WMIN`` 3, groups of 40 to 2,080
beats, and the depth range -1216 to 1280 in 1/64 shift. The specification,
the model and every test case were moved to these values.
