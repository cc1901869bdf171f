Integration notes
=================

Konstanz-PDAF is delivered as one hard macro, ``pdaf_top``, with the correlator
tile ``pdaf_tile`` hardened inside it eight times. You place ``pdaf_top`` next
to the sensor receiver PHY, which fills the notch of its L-shaped outline, and
connect its estimate stream to the tracking block. The port list, the
register map and the ring protocol are in the interface description, and so
is the latency from a group's last pixel beat to its first estimate word,
which is one ``clk_core`` cycle longer in release 1.1 than in release 1.0.

The figures in these notes come from the top's sign-off run r11-clean on the
layout of commit cde3b9b, which release 1.1 delivers, unless a sentence
names another run or layout.

Views
-----

``make handoff`` writes the views of both levels from their routed layouts,
and ``make handoff-consistency`` then checks the views of each level against
each other. The top's views are in
``build/handoff/pdaf_top/`` and the tile's in ``build/handoff/pdaf_tile/``.
``make g1200-handoff`` writes the views of the 1.2 GHz grade under the same
names in ``build/g1200/handoff/``:

==============================  ==========================  ===========================
View                            Top                         Tile
==============================  ==========================  ===========================
layout                          ``pdaf_top.gds``            ``pdaf_tile.gds``
abstract                        ``pdaf_top.lef``            ``pdaf_tile.lef``
timing at SS, TT and FF         ``pdaf_top_SS.lib``,        ``pdaf_tile_SS.lib``,
                                ``pdaf_top_TT.lib``,        ``pdaf_tile_TT.lib``,
                                ``pdaf_top_FF.lib``         ``pdaf_tile_FF.lib``
netlist with fill and taps      ``pdaf_top.v``              ``pdaf_tile.v``
netlist without them            ``pdaf_top_sim.v``          ``pdaf_tile_sim.v``
parasitics at SS, TT and FF     ``pdaf_top_SS.spef``,       ``pdaf_tile_SS.spef``,
                                ``pdaf_top_TT.spef``,       ``pdaf_tile_TT.spef``,
                                ``pdaf_top_FF.spef``        ``pdaf_tile_FF.spef``
constraints, mode ``func``      ``pdaf_top_func.sdc``       ``pdaf_tile_func.sdc``
constraints, mode ``shift``     ``pdaf_top_shift.sdc``      ``pdaf_tile_shift.sdc``
==============================  ==========================  ===========================

Compare the netlist with fill and tap cells against the layout, and use the
one without them for simulation and timing. The top's netlist instantiates
``pdaf_tile`` eight times, so every tool that reads it also needs the tile's
netlist or Liberty. Simulation needs the SRAM models in ``rtl/macros/`` as
well. The top's GDS already contains the tile's layout and the kit's cells.
The constraints of each mode are written from those in ``constraints/``, with
``scan_en`` and ``test_mode`` held at 0 in ``func`` and at 1 in ``shift``.

Each Liberty view is written in a session of its own with one corner loaded
and from constraints without ``set_driving_cell``, because a session with
several corners gives the fast view the slow clock-to-output and hides hold
misses at the next level up. The top's views take the tiles from their own
routed views, so they count only the top's paths to and from the tiles' pins.

The SRAMs have no layout in the kit. The GDS therefore holds the 16 bank
memories (``fakeram_256x64``) and the two state memories
(``fakeregfile_128x64``) as empty cells of those names, placed where the DEF
puts them. You must fill these cells with the layout of your memories before
your chip's DRC and LVS can pass, and the memories must keep the footprint
and pins of the kit's views.

The abstract that the layout tool writes (``make top-views``) is the whole
398.682 x 306.180 um rectangle, with obstructions over all of it on every
layer, the notch included. ``make handoff`` delivers it cut to the L, with
the notch free of obstructions and the outline stated in a comment, and
checks it against the final DEF. Place with that abstract, or your placer
will keep the PHY out of the notch.

Outline and notch
-----------------

The die is an L in a box of 398.682 x 306.180 um. The notch for the PHY takes
the northeast corner from x 259.146 um and y 183.870 um, 139.536 x 122.310 um
or 35.0% of the width and 40.0% of the height, so the L covers 105,002 um2.
The outline was frozen at RTL freeze and is fixed in the top's floorplan
settings.

The macro keeps everything inside the L, so you can place the PHY in the
notch up to its two edges. Near the notch, the macro's layout has the
following:

- A routing obstruction on M1 to M9 and Pad covers the notch from 0.2 um
  beyond its edges, so no wire of the macro enters it.
- No placement row comes closer than 2.16 um (the core margin) to any edge,
  the notch's included.
- Every supply strap stops at least 1.0 um short of the notch's edges.
- The centre lines of signal wires, other than those into the pixel pins,
  come as close as 0.35 um to the notch's edges.
- The pixel pins stand on the notch's edges, 0.080 um back from them.

The pins stand back because the router takes the notch's obstruction for
wide metal, and the spacing to wide metal on M6 and M7 is 72 nm. Your wires
reach them across that 80 nm strip. Keep every other shape of the PHY out of
the L, and run DRC across the abutment, because the macro's own DRC saw the
notch empty.

Pin map
-------

Every signal pin is one track wide (0.032 um) and 0.070 um long. The pixel
stream lies on the notch's two edges and starts at the inner corner: its
handshake and ``s_axis_pix_tdata[0:77]`` run north along the notch's west
edge on M6, and ``s_axis_pix_tdata[78:159]`` run east along its south edge
on M7, 0.864 um apart and moved to the nearest track, which leaves them
0.832 or 0.896 um apart. All other pins are on the west edge on M6. The
clocks stand at the height of the spine between the tile rows, 2.112 um
apart. The estimate stream, ring, scan, mode and reset pins
are in the order that the pin placer chose, at least 0.256 um apart, so the
buses are not in bit order.

The tables below are generated by ``scripts/pin_map.py`` from the final DEF
of the layout of cde3b9b. Against release 1.0 the pixel pins and the clocks
stand where they stood, and the pin placer moved the west edge's other pins,
the estimate stream among them, which now runs from y 180.9 to 214.7 um. ``make pin-map`` writes them again after a layout
change, and ``make pin-map-check`` fails while they differ from the DEF.
For the exact shapes, read the abstract.

.. include:: pin_map.rst

Clocks
------

Both clocks enter on the west edge at the height of the spine and are
asynchronous to each other. In mode ``func`` ``clk_core`` runs at 1.125 GHz
(888.89 ps) or at 1.2 GHz (833.33 ps), depending on the speed grade that you
place. In mode ``shift`` it runs at 100 MHz. ``clk_ring`` runs at 100 MHz in
both modes and both grades. The two grades have the same outline, pin map
and port budgets, so either fits the same place in your chip.

Every port budget below counts from the mean clock arrival at the block's
registers. Balance your clock tree so that the registers that talk to the
block see the clock edge at that mean arrival. Any difference comes off one
side's budget, setup in one direction and hold in the other. The table
gives, for each clock, the number of port registers (those on paths from or
to a port), the mean insertion delay from the clock pin over all the
registers that the clock reaches, clock gates and macros aside, and the
largest offset of one port register from that mean, in the 1.125 GHz
grade:

============  =========  ==========  =========  =========  =================
Clock         Port       SS (ns)     TT (ns)    FF (ns)    Offset at SS, TT,
              registers                                    FF (ps)
============  =========  ==========  =========  =========  =================
``clk_core``  286        0.319       0.244      0.205      13.1, 9.3, 7.0
``clk_ring``  35         0.258       0.200      0.167      4.4, 2.9, 4.2
============  =========  ==========  =========  =========  =================

The same run measured 33 ps of clock skew inside the block and a clock slew
of at most 40 ps at TT. The sign-off adds 27 ps of setup and 8 ps of hold
uncertainty to both clocks, with 5% derates on cells, nets and clocks.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous active-low inputs. Each is
synchronized to its own clock inside the block and then distributed as a
registered tree. Assert both at power-up, with both clocks running at their
functional frequencies, for at least these lengths:

===============  ===================  ========================================
Reset            Minimum length       After the release
===============  ===================  ========================================
``rst_core_n``   40 ``clk_core``      the core leaves reset at the fifth
                 cycles               ``clk_core`` edge after the release
                                      (the sixth when the synchronizer's
                                      first sample is late), and
                                      ``s_axis_pix_tready`` rises at most 8
                                      cycles after the release
``rst_ring_n``   8 ``clk_ring``       wait 8 ``clk_ring`` cycles before the
                 cycles               first ring word
===============  ===================  ========================================

A reset takes effect through the synchronizer, so the streams can still
transfer at the first three ``clk_core`` edges after ``rst_core_n`` falls,
and at the fourth when the synchronizer's first sample misses the fall. From
the next edge on, ``s_axis_pix_tready`` and ``m_axis_est_tvalid`` stay 0
until the core leaves reset. A pixel beat taken at one of those edges is
discarded with its frame. In a core reset during operation, an estimate
word sent at one of them is correct, but its frame ends without ``TLAST``,
so your receiver must discard it together with the frame's earlier words.

At power-up the outputs are undefined until the synchronized resets have
acted: ``s_axis_pix_tready`` and the whole ``m_axis_est`` stream for the
first three ``clk_core`` edges with ``rst_core_n`` low (four when the
synchronizer's first sample is late), and ``ring_out_valid`` and
``ring_out_data`` for the first three ``clk_ring`` edges with ``rst_ring_n``
low (four when late). A word sent then is random and can carry both
``TUSER`` and ``TLAST``. Your sensor receiver must not offer a beat, and
your tracking block and ring master must not take a word, until those edges
have passed.

Each reset can also be used alone:

============  ================================================================
Reset         Outcome
============  ================================================================
core alone    Every group in the core is discarded and the output stream
              stops, even in mid-frame. Both parameter sets return to the
              defaults until the next commit, a pending commit is aborted and
              the sticky status bits clear. The next group starts a frame.
              The ring keeps its registers and its traffic.
ring alone    Ring words in flight are lost, a pending commit is aborted and
              the configuration registers return to the defaults. The core
              keeps running with the parameters it has applied.
============  ================================================================

The specification's section on resets gives the full sequence.

Port timing
-----------

The budgets are those that the sign-off configuration of the top and its
locked limits set. Each gives the part of the period that your side may use
outside the block, counted from the port registers' mean clock arrival. The
block meets setup with the maximum and hold with the minimum. The budgets
are the same in both speed grades, except the reset inputs' bound of one
functional period. A minimum of 0 means that your side must hold an input
until that clock edge, and may need no hold time from an output beyond it.

===================================  ============  =================  ================
Ports                                Clock         ``func``, max and  ``shift``, max
                                                   min                and min
===================================  ============  =================  ================
``s_axis_pix_*`` inputs              ``clk_core``  360 ps, 0          360 ps, 0
``s_axis_pix_tready``                ``clk_core``  360 ps, 0          360 ps, 0
``m_axis_est_*`` outputs             ``clk_core``  440 ps, 0          440 ps, 0
``m_axis_est_tready``                ``clk_core``  440 ps, 0          440 ps, 0
``ring_in_*``, ``ring_out_*``        ``clk_ring``  4.5 ns, 0          4.5 ns, 0
``scan_core_in``, ``scan_core_out``  ``clk_core``  100 ps, 0          100 ps, 0
``scan_ring_in``, ``scan_ring_out``  ``clk_ring``  4.5 ns, 0          4.5 ns, 0
``scan_en``, ``test_mode``           static        held at 0          held at 1
``rst_core_n``, ``rst_ring_n``       asynchronous  888.89 ps at       888.89 ps at
                                                   1.125 GHz or       1.125 GHz or
                                                   833.33 ps at       833.33 ps at
                                                   1.2 GHz to the     1.2 GHz to the
                                                   synchronizer, no   synchronizer, no
                                                   hold check         hold check
===================================  ============  =================  ================

In shift mode ``clk_core`` has a 10 ns period, and the streams keep their
functional budgets. Every input is timed as driven by a
``BUFx2_ASAP7_75t_R``, and every output with a 2 fF load, except the
estimate stream's outputs, which drive 10 fF. Run r11-clean met these
budgets in the 1.125 GHz grade. Its worst setup slack over the whole block
in ``func`` at SS is 0.00 ps, at the lockup latch that ends a scan chain
ahead of ``scan_core_out[1]``. The latch is open while ``clk_core`` is low, so the
path into it borrows the 65 ps that it needs from that phase and is reported
with no slack left. The path from the latch to ``scan_core_out[1]`` keeps a
slack of +216 ps. The worst setup slack from flip-flop to flip-flop in
``func`` at SS is +51.6 ps. In ``shift`` the worst setup slack at SS is
+393 ps, and the worst hold slack of both modes is +7.3 ps at FF.

Configuration
-------------

Write the registers of each node with ring packets, then send one commit
packet. The new values take effect together in every node at the start of a
later row group, as the interface description states. From a commit's entry
until the top has seen its acknowledge, every write to a configuration
register is refused (status 10), so write the next values after the commit
has been applied, and send a refused write again with a commit behind it.
Every write that returns 01 is in force once the next commit behind it has
been applied. Read the top's
``STATUS`` register to see whether a commit is still waiting and which
parameter set the last group used.

Supply
------

The top's mesh runs on M8 (horizontal) and M9 (vertical). Each net has a
2 um strap every 10.8 um (40 rows) on both layers, and the straps of VDD
and VSS alternate 5.4 um apart, so one or two straps of each net pass under
every bump pad. Below the mesh, each net has an upright M7 strap 0.544 um
wide and an upright M5 strap every 9.978 um, an eighth of the tile column
pitch (10.8 um in release 1.0), placed so that a VDD and VSS pair of each is
centred in every channel between tile columns. The M7 straps carry the
supply down to the tiles' M6 supply pins. The M5 straps and M6 straps every
10.8 um feed the top's own rows, and cells placed in a channel draw from the
channel's own pair. Every SRAM has M5 and M6 straps of its own every 2.16 um
down to its M4 rails. Connect the chip's supply to the M9 straps from above.

The IR analysis assumes bumps of your chip over the block. VDD and VSS bumps
each stand on a 50 um pitch with 16 um pads, the VSS array half a pitch off
in both axes. The VDD array starts at x 15 um and y 17 um from the die's
origin, and the VSS array at x 40 um and y 42 um, so no point of the die lies
more than 58 um from a pad of either net. Of those pads, 42 VDD and 39 VSS lie
wholly on the L. Every M9 strap of a pad's net under the pad is fed at three
points 6 um apart, which gives 192 VDD and 147 VSS feed points. The bump
script of the top's flow computes them from the final DEF, and the sign-off
configuration lists them as its power sources.

With those feeds and each SRAM at an assumed 2.0 mW, the static drop in run
r11-clean was:

======  ===========  =========  ======================================
Net     Drop         Limit      Where
======  ===========  =========  ======================================
VDD     2.02%,       2.5%       SRAM clock buffer at the north edge
        14.2 mV                 (160.7, 303.2 um)
VSS     2.32%,       2.5%       state SRAM 0 (215.7, 215.0 um)
        16.3 mV
======  ===========  =========  ======================================

The limit is the top's share of a 3% budget for each rail. The other 0.5%
belongs to the tiles, because the two drops add. The 1.2 GHz grade splits
the same 3% as 2.6% at the top and 0.4% in the tiles. Your chip's own drop
up to the bumps is not included.

If your bumps differ in pitch, pad size or place, the figure no longer
holds. The drop grows with the distance from the farthest point of the die
to a pad. In run top-signoff-2 on commit 954fe42, with the VDD array starting
at 25 um, the north edge lay 75 um from the nearest VSS pad, and VSS dropped
3.55% (24.9 mV). Set your pads' pitch, size and offsets in the bump script,
write its output into the power sources of the sign-off configuration, and
run sign-off's IR check again.

Power
-----

Each SRAM clock pin is driven by a clock gate inside its wrapper, opened
only in a cycle with an access on that port: ``ce_in`` of each bank,
``ren_in`` and ``wen_in`` of each state memory (the specification's section
SRAM clock gates). With ``test_mode`` high every gate is open. The gates
sit beside the macros' clock pins and are fed by the SRAM tree from the
``clk_core`` port.

Sign-off measures the top's power on the sustained workload, in which a
pixel beat enters every cycle (bench test ``workload``, seed 1, mode
``func``, TT, over the whole run), and counts each tile with its own
sign-off run (tile bench test ``random``, seed 1). Release 1.3's tops took
171.6 mW (1.125 GHz) and 180.2 mW (1.2 GHz). The limits of release 1.4 are
135 and 142 mW. ``runs/power_1.4.rst`` gives the breakdown of both
releases by share and unit, with the run of each figure.

Most of the saving rests on the kit's SRAM views, which charge 1.345 pJ on
every clock edge whatever the enables say, so that an idle macro draws as
much as a busy one. Release 1.3's 20 SRAM clock pins took 60.6 mW at
1.125 GHz, of which the gates remove about nine tenths. A real memory that
gates its clock inside draws far less when idle, so with your own memories
the saving will be smaller, and the 2.0 mW a macro that the limits add is
an assumption too. When you put your own memories in, time the SRAM paths
again with their views at every corner and repeat the power and IR checks
with their power. The activity comes from a simulation without cell delays,
so glitch power is not included.

Changes in metal
----------------

From release 1.5 every level holds groups of spare cells (the
specification's section Spare cells), so that a later change of the
function can be made in the metal layers alone. The views of a level are
written from its layout with the spare cells, so its abstract, Liberty
views and netlists hold them. The netlists name them ``spare_gNNN_ROLE``.

A change in metal keeps the base layers: every cell and its place, the
fill and the front-end layers. Only the wiring on M1 to M9 and V1 to V8
changes, and the M1 pins inside the cells and the power grid are kept as
they are. Sign-off's ``frozen`` table judges the change against the
released layout with ``base_layers`` kept.

To make a change with the spare cells:

1. Find the group nearest to the logic that you change in the level's plan
   of groups (``spare_groups.txt`` in the level's build folder), which
   gives each group's name and centre. Every standard cell lies within
   15 um of a group's centre in the tile and within 30 um at the top.
2. Lift each input that the change needs off its tie net
   (``spare_gNNN_hi`` or ``spare_gNNN_lo``) and connect it to its new
   source. Inputs that you do not use stay on their ties.
3. Connect the outputs that you use to their loads, and leave the others
   open.
4. For an extra register, cut the D pin of one of the group's flip-flops
   off ``spare_gNNN_lo``, drive it from your logic and take its output from
   QN. The kit's SDFH has no Q, so the output is inverted. A spare inverter
   or an inverting gate restores the polarity where you need it.

Leave the flip-flop's CLK, SE and SI as they are, and keep QN on the next
scan input beside your new load, so that its scan path stays. The
flip-flop is already on the ``clk_core`` tree, so the change needs no new
clock wire.

Masks of release 1.7
~~~~~~~~~~~~~~~~~~~~

Release 1.6 made the rule for malformed groups in metal alone on release
1.5's tops (levels ``pdaf_top_eco`` and ``pdaf_top_1200_eco``, commit
7170c68, tag ``v1.6``). Release 1.7 changes the commit protocol of the top's ring entry
as well, and both grades' tiles and tops are laid out anew from the RTL. The
tiles' new ring-node inputs are tied low, and the tiles come out as in
release 1.5: the 1.125 GHz tile's final DEF and GDS are byte-equal to run
r15-release-3's, and the 1.2 GHz tile's sign-off figures equal release
1.5's. Every mask of the tops is new. The outlines, the pins and the pin map are unchanged, so the macro fits
the same place in your chip.
