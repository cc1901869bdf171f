Tile ECO of release 1.2
=======================

Release 1.2 gives a partial window a confidence of 0 (specification,
section Confidence). In the tile's RTL the rule is one more term of the
condition that zeroes ``est_data[19:12]`` at the output flip-flops
(``eco/rtl.patch``); the model, both benches and the case generator change
by ``eco/tests.patch``. ``make eco-src`` applies both to a copy of the
sources in ``build/eco/src``, where the patched generator writes every case
again. The released RTL, benches, cases, constraints and flow scripts are
unchanged, so ``make`` still builds the tile and top of release 1.1 from
them, and that tile's final database is the ECO's start.

The change
----------

The netlist of release 1.1 already computes the zeroing condition once.
Each of the eight confidence flip-flops is fed by an AND2 of its quotient
bit and one shared enable, the AND3 ``_15918_`` of the complements of
``range_edge`` and ``result_low_texture`` and of the reset. The register
``result_partial`` is a scan flip-flop with only a QN output, which is
exactly the complement that the new term needs. One AND2 of the old enable
and that QN, driving the eight AND2 inputs in place of the old enable,
makes the change. No cell is removed, resized or swapped, and no inverter
is needed.

``eco/tile_confidence.tcl`` finds these nets from the registers' names,
which come from the RTL, and stops if the structure is not the one above
(the eight bits must share exactly one enable, whose gate must read both
registers). It then:

1. times the start on extracted wires at SS and FF,
2. locks every start cell but the fillers and opens an incremental
   session,
3. creates ``eco_partial_confidence`` (AND2x2, LVT) at the mean position of
   its eight loads and reconnects them,
4. places it legally in the gap that the fillers leave and routes the
   touched nets, detailed routing included, then checks the wiring,
5. times the changed paths again, and would repair only if one missed
   setup or the 6 ps hold margin (neither did, so no repair ran),
6. saves the routed stage before fill (``4_4_confidence``), fills the rows
   again and writes the final database and its SPEF.

The gate landed at (20.196, 67.230) um in the top row of the tile, beside
the output register bank at the spine edge.

.. image:: tile_eco_gate.png

Results
-------

Figures from the clean run r12-clean (``runs/release_1.2.rst``), whose ECO
database equals that of the development run byte for byte.

=================================  ===============  ==============
Changed paths (8 confidence bits)  Release 1.1      Release 1.2
=================================  ===============  ==============
setup, flow's extraction, SS/FF    +564.2 ps        +552.8 ps
hold, flow's extraction, SS/FF     +24.6 ps         +24.6 ps
setup, sign-off, func SS           +566.5 ps        +555.7 ps
hold, sign-off, func FF            +24.7 ps         +24.7 ps
=================================  ===============  ==============

The whole tile keeps its timing: worst setup 0.00 ps at func SS (a scan
lockup latch that borrows; +63.5 ps between flip-flops, as in release
1.1), hold +8.1 ps at FF.

======================  =======  ===============================================
Sign-off figure         Value    Meaning
======================  =======  ===============================================
``cells_added``         1        ``eco_partial_confidence``
``cells_removed``       0        fillers are not counted; 60,732 before, 60,729
                                 after
``cells_resized``       0
``cells_moved``         0        every start cell locked during the edit
``nets_rerouted``       3        the old enable ``_04297_``, the new
                                 ``eco_confidence_enable`` and the partial
                                 flag's ``_04061_``, which gained a pin
======================  =======  ===============================================

Sign-off's ``frozen`` check passes its six items against the released final
DEF (ports, pins, pin order, outline, clock tree, placement), and ``equiv``
proves the ECO's netlist equal, register by register, to the changed RTL
synthesised again (14,570 logic cells, 4,129 registers). The router left no
violation and the GDS passes ``drc`` and ``lvs``.

The top
-------

The top's RTL, netlist and layout are those of release 1.1.
``eco/top_relink.tcl`` reads the released top's final database on the
changed tile's abstract and timing views and saves it as the top of
release 1.2. Its DEF equals the released one but for one comment line that
names the step: sign-off's ``frozen`` check refuses a start that is
byte-equal to the final layout, and with the comment it runs and passes
its six items (netlist, placement, base layers, pins, outline, clock
tree), with no cell added, removed or moved and no net rerouted. The top's
GDS is streamed again with the changed tile's, and its timing views are
written again on the changed tile's views, one corner a session. The
tile's LEF abstract is the same as release 1.1's.

Release 1.1 is still built by ``make signoff-1.1`` and ``make release-1.1``,
or from the tag ``v1.1``.
