Tile register activity for release 1.4
======================================

This record is a draft. It measures how often each register group of the
tile is clocked and how often it holds its value, so that release 1.4 can
decide where further clock gates pay. No RTL was changed.

Sign-off's power of the 1.2 GHz tile (7.96 mW, func, TT, the tile bench's
random run) gives 3.47 mW of internal power to the 4,129 flip-flops. The RTL
already gates the delay lines and the difference units by the beat and the
minimum tree, dividers and output stage by the window. Inside the top every
tile sees one beat a cycle, so a gate that opens on every beat saves nothing
there. What is left are registers on the free-running clock, or on a beat
gate, whose value does not change.

What was run
------------

``make tile-activity`` (``scripts/tile_activity.mk``) takes the RTL and both
benches from commit ece257b, elaborates the tile with Yosys and writes one
counter pair per register (``scripts/tile_activity.py registers``). The
harness ``scripts/tile_activity_harness.sv`` instantiates the locked bench
unchanged and counts, for every register, the rising edges of its clock
after the existing gates and the bits whose value was the same after the
edge as before (D equal to Q). Two runs in the simulator follow:

==========  ===============================================  ==============================  ======  ======
Run         Bench and plusargs                               Counting window                 Cycles  Beats
==========  ===============================================  ==============================  ======  ======
random      tile bench, ``+test=random +seed=1``             every cycle out of core reset   24,199  13,312
stream      top bench, ``+test=workload +seed=1``, tile 0    first beat to 24 cycles after   8,344   8,320
                                                             the last
==========  ===============================================  ==============================  ======  ======

The workload gives tile 0 its 8,320 beats on 8,320 consecutive cycles, so the
stream window has no gap but its 24-cycle tail. The run of 2026-12-24 at 10:04
took 6 s of wall time in all, with under a second for the elaboration, 1 s
for the random run and 4 s for the top's workload run, on the simulator's
four threads.
Both benches passed inside the harness (``BENCH PASS``).

``scripts/tile_activity.py report`` then joins the counts with sign-off's
instance table of the 1.2 GHz tile
from run r13-final (commit 2b4b00c).
The RTL count and the table agree exactly, with 4,129 flip-flops in 109
groups. The results are in ``build/tile_activity/report.log`` and
``groups.tsv``.

How the saving is estimated
---------------------------

The energy of one clocked edge of a group is its internal power in the table
divided by its clocked edges a second on the random run. The saving on the
stream is that energy times the holding edges a second there. This charges
a holding edge with the average edge, which includes data toggles, and so
overstates groups whose values change often. The second estimate prices a
holding edge at 1.25 fJ instead. That value is the median energy per edge of
the 17 groups that are clocked every cycle and hold in more than 99% of the
edges (``load``, the parameter sets and the control flags), where the clock
pin is all that is left. Neither estimate counts the new gate, which costs
about 2 uW when it is enabled every cycle (the line gate in the table has
1.15 uW internal and 0.83 uW on its output), or the clock tree below it.

Results
-------

Groups whose first estimate is 0.02 mW or more, by that estimate. Edges are
per flip-flop and cycle, holds the share of those edges in which the value
did not change.

=========================================  =====  ======  ======  ======  ======  ========  ========
Group                                      Flops  Edges   Holds   Edges   Holds   Saving    Saving
                                                  random  random  stream  stream  (mW)      at 1.25
                                                                                            fJ (mW)
=========================================  =====  ======  ======  ======  ======  ========  ========
``unit[*].u_unit.accumulator``             520    0.55    0.57    1.00    0.63    0.723     0.489
``unit[*].u_unit.magnitude``               400    0.55    0.52    1.00    0.64    0.580     0.384
``u_lines.right_tap``                      400    0.55    0.51    1.00    0.63    0.578     0.379
``u_lines.left_line``                      200    0.55    0.51    1.00    0.63    0.290     0.189
``load``                                   132    1.00    1.00    1.00    1.00    0.198     0.198
``unit[*].u_unit.window_sum``              560    0.07    0.57    0.12    0.58    0.169     0.061
``unit[*].u_unit.previous_half``           520    0.07    0.55    0.12    0.57    0.153     0.056
``right_sample``                           80     1.00    0.54    1.00    0.63    0.110     0.075
``u_lines.left_tap``                       70     0.55    0.51    1.00    0.63    0.102     0.066
``unit_restart``                           82     1.00    0.86    1.00    0.75    0.101     0.092
``left_sample``                            60     1.00    0.54    1.00    0.63    0.082     0.057
``u_min.first_payload_q``                  280    0.07    0.58    0.12    0.60    0.046     0.031
``u_control.cfg_texture_min``              28     1.00    1.00    1.00    1.00    0.042     0.042
``u_control.cfg_noise``                    24     1.00    1.00    1.00    1.00    0.036     0.036
``valid``                                  19     1.00    0.87    1.00    0.76    0.024     0.021
``u_offset.remainder``                     16     1.00    0.65    1.00    0.72    0.023     0.017
``u_confidence.remainder``                 16     1.00    0.61    1.00    0.71    0.023     0.017
``u_min.first_cost_q``                     140    0.07    0.57    0.12    0.59    0.023     0.015
``u_texture.u_sum.accumulator``            13     0.55    0.58    1.00    0.72    0.021     0.014
The other 90 groups                        569                                    0.270     0.212
=========================================  =====  ======  ======  ======  ======  ========  ========

Names are below ``u_datapath`` unless they begin with ``u_control``.

The counts check against what the RTL must do. Every register on the
free-running clock has exactly one edge a cycle, the beat-gated ones have one
edge a beat, and the half-end gates one edge in eight beats. ``load`` changes
eight times on the stream, twice at each of the four row starts, and
``unit_restart`` twice in every eight beats.

Candidates
----------

The four largest rows hold because of the data, not because of the control.
The image data of the workload has correlated high bits, so the top three bits
of the delay lines, magnitudes and accumulators hold in 76% to 99% of the
edges while the low bits hold in half. No signal in the RTL says in advance that a
word will not change. A gate there would need an enable formed from the data
itself (for example the carry into bit 10 of each accumulator), late in the
cycle, for a few flip-flops a gate. These groups are not candidates. The
half-end and window registers are already gated, and their remaining holds
are also data.

The groups with an enable in the RTL are these, ranked by what their gate
would save on the stream:

#. **Sample copies** ``right_sample[1..7]`` **and** ``left_sample[1..5]``,
   120 flip-flops, about 0.25 mW. These copies feed only the load inputs of
   the delay-line multiplexers (taps 5 to 39 of the right line, 5 to 19 of
   the left line, the left copies and ``left_previous``). Their value is read
   only on the edge after a row start, when ``load`` is set. The registered
   ``row_first`` (``in_first``) can enable one gate in the same cycle, so
   that the copies take ``in_right`` and ``in_left`` exactly when ``load``
   takes ``in_first``. Latency does not change. The gate removes their
   changing edges as well as the holding ones. The holding edges alone (63%
   on the stream) are worth 0.11 mW at 1.25 fJ and 0.16 mW at the first
   estimate. The changing edges, at the 2.5 fJ that the random run gives
   them, add 0.13 mW, and the output nets (0.065 mW of switching in the
   table) stop toggling too. Copy 0 of each must stay as
   it is, because it feeds the first stage of each line on every beat.
#. ``load``, 132 flip-flops, 0.198 mW by both estimates. It holds in 99.9%
   of the edges. One gate enabled by ``in_first``, by a copy of ``in_first``
   one cycle later, and by the core reset covers all 132. The later copy
   clears ``load`` after a row start. The reset term makes every copy equal
   after a reset, because ``load`` has no reset of its own. Both terms are
   flip-flop outputs, so the enable is ready early in the cycle.
#. ``unit_restart``, 82 flip-flops, about 0.09 mW. It changes twice in
   eight beats. A gate enabled by ``restart_relay``, a copy of it one cycle
   later and the core reset covers all 82, in the same way as ``load``.
#. ``u_control.cfg_noise`` and ``cfg_texture_min``, 52 flip-flops, 0.078 mW.
   They already have the enable ``apply``, which synthesis made a
   multiplexer in front of each flip-flop. A gate enabled by ``apply`` and
   the core reset (the registers reset to their defaults) covers all 52.
   The random case and the workload apply no new set inside the window, so
   these hold in every edge.

Every other group saves less than 0.025 mW, and most of those (the
``valid`` strobe, the divider remainders, ``in_first``, the status snapshot)
would need a gate of their own for 10 to 20 flip-flops.

Together the four candidates come to about 0.6 mW of the tile's flip-flop
power at 1.25 fJ a holding edge, before the clock tree. On the random run
the tree spends about 0.9 fJ for each flip-flop edge (1.77 mW over 1,594
edges a cycle), so the tree below a new gate could add up to about three
quarters as much again, where placement gives the gated flip-flops buffers of
their own. That share is not counted here.

What was not checked
--------------------

The estimates use sign-off's power of release 1.3's 1.2 GHz tile on the
random run, scaled by edge counts. No candidate was put into the RTL, and
no power run was made on the stream itself. The top was simulated at commit
ece257b because the work tree held other, uncommitted changes to the top's
SRAMs. The tile's RTL is the same in both. Only tile 0 of the top was
counted. The other tiles see the same strobes and other data.

Commands
--------

::

    make tile-activity
    make tile-activity ACTIVITY_REVISION=<commit> ACTIVITY_INSTANCES=<instances.tsv>

The report stops with ``tile activity: FAIL`` when a bench does not pass,
when a log is missing or has a line it cannot parse, or when no group holds
often enough to price a holding edge. It was seen to fail on a random log
with its ``BENCH PASS`` line removed and on a stream log with a cut-off
register line.
