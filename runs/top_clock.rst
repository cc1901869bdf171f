Top clock tree: where 4,000 hold buffers came from
===================================================

The first clock tree of the top met setup at -9.6 ps and hold at +6 ps, but
only with 4,036 hold buffers on 1,865 endpoints. Its hold paths were read
before repair, sorted by what launches and what captures them:

=================================  =========  ==============
Launch to capture                  Endpoints  Worst (ps)
=================================  =========  ==============
register to SRAM data and address  1,198      -104.7
register to register, scan input   169        -83.2
register to register, data         161        -61.7
=================================  =========  ==============

SRAM inputs
-----------

The SRAM clocks were meant to come early. They were hung, each through a
buffer of its own, on a net two levels above the register tree's leaves,
but the tree's depth ran from 5 to 12 levels, so level 10 lay in its late
part: the SRAM clock pins arrived at 532 to 668 ps against about 450 ps at
the registers, and every input missed its 50 ps hold.

The SRAMs now get a tree of their own from the clock port, built after the
register tree, so they clock ahead of the registers, whose tree reaches the
whole L::

  clock: registers of clk_core at 368.7 ps on average, SRAM clocks at 230.0 to 239.5 ps, 129.2 ps ahead

No SRAM input needs a hold buffer since. Hanging them on taps of the
register tree chosen by arrival time was tried first and left them 0 to
90 ps ahead only: the taps that are early enough lie 100 um and more away,
and those wires alone took 40 ps.

Scan inputs and gated branches
------------------------------

The worst scan-input paths crossed between branches of the tree. One clock
gate stood tens of microns from its eleven registers and drove the wire
with a 216 ps slew, which put its branch 150 ps late. Every clock gate is
now moved to its registers' centre before the tree is built.

The chains were stitched by place before the tree existed, and crossed
from one leaf of the tree to another 2,185 times; every crossing onto a
later leaf failed hold in shift, and the 5% derates open about 40 ps
between any two branches of a 450 ps tree. After the tree the clock stage
threads each chain leaf by leaf, in the order in which the chain first met
the leaves, which cuts the crossings to 409. SLVT tree buffers took the
tree's mean latency from about 450 to 360 ps at the same placement, and
with it the derates' spread.

Other fixes of the same runs
----------------------------

- The flow's free mode timed the scan inputs at the core period, which
  made the tile's scan output into a top scan input the worst setup path
  (-9.6 ps). They now get 11 core periods, as the test inputs do.
- The chains' tail latches stood at their last flop, up to 250 um from the
  west edge, where the half period after the latch opens did not reach the
  port (-14 ps). They now stand at their ports.
- Paths between the levels carry 30 ps of hold beyond the SDC's 8 ps, as
  an added uncertainty at the tiles' clock pins and at the top's registers
  that capture a tile's output (257 pins), since the tile's views come from
  its clock stage. Scan outputs leave the tiles' own lockup latches and are
  left out.
- Global route no longer pads ends that meet hold narrowly, which had cost
  1,002 buffers for 6 ps; the tree keeps its 6 ps margin.

Results
-------

The clock stage of commit 257a0d2, against the first cut:

=====================================  ============  ============
Clock stage                            First cut     Now
=====================================  ============  ============
setup worst slack (ps)                 -9.6          +103.7
hold worst slack (ps)                  +6.1          +6.86
hold endpoints before repair           1,865         453
hold buffers at the tree               4,036         1,014
SRAM clock arrival at SS (ps)          532 to 668    230 to 240
register mean arrival at SS (ps)       about 450     369
scan chain crossings between leaves    2,185         409
=====================================  ============  ============

The count moves with the placement: over the runs of the day, with the
same clock stage, it lay between 927 and 1,691 hold buffers. What is
left is mostly the pixel inputs. Their input delay counts from the mean
register arrival, and the input stage at the inner corner is clocked up to
60 ps after the reference register in the flow's two-corner session, so
that about 160 of the endpoints before repair are pixel inputs. Sign-off
picks its reference register at each corner on its own, and met hold
everywhere (``top_signoff.rst``). The SRAMs lead by 129 ps, a little more
than the 60 to 120 ps that their hold and their read paths ask for.
