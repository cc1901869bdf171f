Integration notes
=================

Konstanz-PDAF is delivered as one hard macro, ``pdaf_top``, with the correlator
tile ``pdaf_tile`` hardened inside it eight times. You place ``pdaf_top`` next
to the sensor receiver PHY, which fills the notch of its L-shaped outline, and
connect its estimate stream to the tracking block. The port list, the
register map and the ring protocol are in the interface description.

Views
-----

``make tile-handoff`` and ``make top-views`` build the hand-off views of the
two levels from a clean checkout, each level's layout flow included:

=================  ==============================================  ===============================================
View               Tile                                            Top
=================  ==============================================  ===============================================
layout             ``build/pdaf_tile/5_final.gds``                 ``build/pdaf_top/final/pdaf_top.gds``
abstract           ``build/pdaf_tile/views/pdaf_tile.lef``         ``build/pdaf_top/final/pdaf_top.lef``
timing, SS TT FF   ``build/pdaf_tile/views/pdaf_tile_<corner>.lib``  ``build/pdaf_top/final/pdaf_top_<corner>.lib``
parasitics         ``build/pdaf_tile/views/pdaf_tile_<corner>.spef`` ``build/pdaf_top/final/pdaf_top_<corner>.spef``
netlist            ``build/pdaf_tile/views/pdaf_tile.v``           ``build/pdaf_top/final/pdaf_top.v``
constraints        ``build/pdaf_tile/views/pdaf_tile.sdc``         ``build/pdaf_top/final/pdaf_top.sdc``
=================  ==============================================  ===============================================

The constraints are also in ``constraints/``. Each timing view is written in
a session of its own with one corner loaded and from constraints without
``set_driving_cell``, because a session with several corners gives the fast
view the slow clock-to-output and hides hold misses at the next level up. The
top's views take the tiles from their own routed views, so they count only
the top's paths to and from the tiles' pins.

Clocks and resets
-----------------

``clk_core`` runs at 1.125 GHz in mode ``func`` and at 100 MHz in mode
``shift``. ``clk_ring`` runs at 100 MHz in both modes and is asynchronous to
``clk_core``. Both enter on the west edge at the height of the spine between
the tile rows.

``rst_core_n`` and ``rst_ring_n`` are asynchronous active-low inputs, each
synchronized inside the block. Hold ``rst_core_n`` low for at least 40
``clk_core`` cycles and ``rst_ring_n`` for at least 8 ``clk_ring`` cycles, with
both clocks running. Wait 8 ``clk_ring`` cycles after ``rst_ring_n`` rises
before the first ring word. ``s_axis_pix_tready`` rises by itself once the core
has left reset.

Configuration
-------------

Write the registers of each node with ring packets, then send one commit
packet. The new values take effect together in every node at the start of a
later row group, as the interface description states. Read the top's
``STATUS`` register to see whether a commit is still waiting and which
parameter set the last group used.

Power
-----

The top's power mesh is on M8 and M9 and is fed from the chip's bumps. The
analysis assumes VDD and VSS bumps each on a 50 um pitch, staggered, with
several feed points on the M9 straps under each pad. Each SRAM is taken at
2.0 mW for the IR analysis. The static drop budget of 3% per rail is split
into 0.5% inside each tile and 2.5% at the top, because the two drops add.
