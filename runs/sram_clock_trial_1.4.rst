SRAM clock gates: trial of the 1.2 GHz top through the clock tree
================================================================

Release 1.4 puts a clock gate in front of every SRAM clock pin. Before the
RTL landed, the 1.2 GHz top was laid out through the clock stage with the
gates in place (development build, tile of run r13-final, RTL and flow as
committed in b9b51c0 and 1548539), to see whether the gate costs the SRAM
clocks their lead over the registers, the clock-pin slew or hold at the SRAM
inputs. The figures are the clock stage's own, on placement estimates at
SS unless a corner is named, so they compare with the same stage of release
1.3 (run r13-final), not with sign-off.

What the gate costs
-------------------

Release 1.3's SRAM tree runs from the clock port through five buffers to the
SRAM pins, so the SRAMs clock ahead of the registers, whose tree reaches the
whole L. With a gate at each pin the gate's delay comes on top. The first
tries show it:

========  ==========================  =====================  ============  ============  ============
Trial     Gate, buffers at the root   SRAM clocks (ps)       Lead (ps)     Pin slew SS   Hold buffers
========  ==========================  =====================  ============  ============  ============
r13       none, none                  228.4 to 237.9         118.4         n/a           1,139
t1        ICGx8DC SLVT, none          252.0 to 256.5         93.6          about 40      1,133
t2        ICGx8DC RVT, none           269.9 to 279.2         97.1          about 43      not kept
t3        ICGx5 RVT, two              285.4 to 296.8         97.7          87            1,476
t4        ICGx8DC SLVT, three         252.3 to 256.8         136.9         39.8          1,188
t5        ICGx8DC SLVT, two           252.3 to 256.8         122.5         39.3 to 40.3  1,183
========  ==========================  =====================  ============  ============  ============

The lead is the registers' mean arrival less the latest SRAM pin. Each gate
drives one 25 fF pin over a wire of 0.6 fF, from a place 3.2 um outside the
macro's pin keep-out. ICGx5 is too weak for that load: 87 ps of slew at SS
and about 55 ps at TT, close to sign-off's 60 ps. The RVT ICGx8DC has a
setup time of about 110 ps at SS, against 60 to 70 ps for the SLVT one, and
adds 18 ps more delay. The SLVT ICGx8DC adds about 25 ps to each SRAM clock.

Two buffers between the clock port and the register tree's root give that
back (``register_clock_delay`` in the top's settings). They delay every
register and tile clock pin alike, so skew, the tile port budgets and the
top's port budgets, which count from the mean register arrival, do not
move. Three buffers (t4) overshoot. Trial t5 is the committed flow.

Trial t5 against release 1.3
----------------------------

=============================================  ===============  ===============
Figure, clock stage                            release 1.3      trial t5
=============================================  ===============  ===============
SRAM clock lead, SS                            118.4 ps         122.5 ps
SRAM clock-pin slew, SS / TT / FF              no gate          40.3 / 27.8 /
                                                                21.0 ps
hold buffers inserted                          1,139            1,183
of those, in front of SRAM inputs              0                0
worst hold at an SRAM input, FF                +30.4 ps         +29.6 ps
worst setup at an SRAM input, SS               +71.4 ps         +114.6 ps
worst enable setup at an SRAM gate, SS         n/a              +83.1 ps
=============================================  ===============  ===============

The lead is kept, the slew at TT is under half of sign-off's 60 ps, and hold
at the SRAM inputs at FF is met without a hold buffer in front of any SRAM
input, with the same worst slack. Release 1.3's figure of 61.6 to 74.2 ps
for the lead, which the plan quotes, comes from the path study of release
1.2's layout; r13-final's own clock report gave 40.6 to 49.0 ps at SS and
33.4 to 40.2 ps at FF against the specification's floor of 28 ps. The same
report on the final layouts judges the lead at sign-off
(``runs/release_1.4.rst``).

The hold buffers came out 44 more (3.9%). Trials without a change of the
clock structure spread over 1,125 to 1,188, and the extra ones of t5 sit on
the input stage's paths from the pixel port (494 in t4 against 378 in
release 1.3), none at the SRAMs. The plan asked for no more hold buffers
than release 1.3 used; at the SRAM inputs there are none in either, and the
total is 44 over, which stays listed.

The gates' enables are the ports' own enables of the same cycle. Placement
times ideal clocks and so sees them against the register clock, about 125 ps
later than the gates' real one; the clock stage's setup repair then closes
them, as it closes the rest of the design (its first pass started at
-103.8 ps on ``u_collector.row_weighted[17]`` in t1 and t5 alike, -71.2 ps
in release 1.3), and ends with the worst gate enable at +83.1 ps.

Commands
--------

The trials ran ``make g1200-top-clock`` in the development build with the
grade's tile copied from run r13-final. The gate and slew figures come from
placement estimates of ``3_clock.odb`` at each corner, the hold buffers
from the stage log (``RSZ-0032``) and from tracing each hold buffer to the
cell it drives in ``3_clock.def``. Trial t2's hold count was not kept.

What sign-off then showed
-------------------------

The first full run of both grades (run r14-release-1, commit a403176)
showed three things that the clock stage's estimates had hidden:

- Sign-off's own clock report put the 1.2 GHz top's SRAM clocks only 11.8 ps
  (SS) and 20.6 ps (FF) ahead of the mean register, under the 28 ps floor.
  The SRAM pins came at 308 to 341 ps against the registers' 352 ps at SS,
  where release 1.3 had 288 to 297 against 337 ps: the gates' 25 ps and a
  tree of smaller buffers after repair.
- At 1.125 GHz the register tree was built to 453 ps at the clock stage,
  88 ps later than release 1.1's, with skew spent on purpose, and the own
  clock report found a setup path launched 31.8 ps after its capture, over
  27 ps.
- The delay buffers and their nets had the same names, which stopped
  sign-off's netlist reader and left the two nets without parasitics.

Three trials from r14-release-1's placed tops, each routed and judged by
the own clock report on the flow's extraction:

=====  ============================================  ===================  =========================
Trial  Change                                        Clock report         Lead SS / FF (ps)
=====  ============================================  ===================  =========================
tB1    1.125 GHz, tree built without timing          not run: 2,686 hold  n/a
                                                     buffers, tree still
                                                     at 455 ps
tB2    1.125 GHz, register tree bound to 20 ps       PASS, launch after   62.6 / 51.6
                                                     capture 23.2 ps
tA     1.2 GHz, four buffers at the root             PASS, launch after   41.2 / 41.2
                                                     capture 26.2 ps
=====  ============================================  ===================  =========================

Commit f30f0d3 takes tB2's bound for the 1.125 GHz grade and tA's four
buffers for the 1.2 GHz grade, and names the nets apart. tA's launch after
capture, 26.2 ps against 27 ps, leaves little margin.
