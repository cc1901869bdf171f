Own sign-off checks
===================

Sign-off judges each level alone. These checks cover what it leaves out:
flat timing of the top with its eight tiles, a scan shift through every
chain, a four-state reset, the SRAM clock gates, and the layout checks of
``scripts/`` on the routed layouts. Each is a make target of ``scripts/own_checks.mk``, ends
with a PASS or FAIL line and fails when an input is missing, and each has
a bad input in ``tests/cases/checks/`` on which ``make own-cases`` shows it
fail.

=======================  ==============================================  ==========================================
Target                   Checks                                          Script
=======================  ==============================================  ==========================================
``own-timing``           flat setup and hold, modes func and shift,      ``scripts/flat_timing.tcl``
                         corners SS and FF, one session each
``own-scan``             chains traced and shifted, tile and top         ``scripts/scan_shift.py``, ``kit_cells.py``
``own-reset``            control outputs known after a minimum reset,    ``scripts/reset_xcheck.sv``
                         RTL, synthesized and layout netlists
``own-pulse``            each SRAM clock pin behind a gate of its        ``scripts/sram_pulse.py``,
                         port's enable, and pulsing only with an         ``sram_pulse_models.sv``
                         access in the top bench's workload run
``own-layout``           fanout, SLVT, utilization and floorplan on      ``scripts/check_*.tcl`` (existing)
                         the detailed-routed DEF
``own-clocks``           insertion delay, skew on the timed paths,       ``scripts/clock_report.tcl``
                         SRAM clock lead and the tile port budgets,
                         modes func and shift, corners SS and FF
``own-checks``           all of the above, after ``own-inputs``
``own-cases``            each script on its bad input, which must fail
=======================  ==============================================  ==========================================

Run them from the repository's root, for example ``make own-checks -k``;
``-k`` lets every check run when one fails.
None of them names a stage of the flow as a prerequisite, so none reruns the
layout. ``make own-inputs`` lists the files a run reads with the first 12
characters of their SHA-256 and their time, which is how the results below
name their build. Outputs go to ``build/own_checks/``.

Inputs
------

For each level the rules take the first that exists of:

1. sign-off's export and extraction, ``build/signoff/LEVEL/layout/final.v``
   with ``parasitics/SS.spef`` and ``FF.spef``; a run written elsewhere by
   ``--out`` is named as ``OWN_SIGNOFF_pdaf_tile=FOLDER`` (or
   ``OWN_SIGNOFF_pdaf_top``) on make's command line;
2. the level's hand-off views, ``build/LEVEL/views/LEVEL.v`` with
   ``LEVEL_SS.spef`` and ``LEVEL_FF.spef`` (the tile's come from its final
   database);
3. the last stage netlist of the flow, ``build/LEVEL/N_*.v``, with
   parasitics that ``scripts/stage_parasitics.tcl`` writes from the stage's
   database: extracted with the platform's rules once the stage is detailed
   routed, estimated from the global routes or the placement before.

The stitch logs are ``build/LEVEL/logs/2_1_place_global.log``.

Flat timing
-----------

``flat_timing.tcl`` runs in the layout tool, one mode and one corner a
session. It reads the kit's LVT, SLVT and RVT Liberty of the corner and the
SRAMs' typical views, the tile's netlist and the top's, links ``pdaf_top``,
reads the top's SPEF and the tile's SPEF once for each of the eight
instances with ``read_spef -path``, and the top's SDC with ``SDC_MODE`` set
and ``clock_tree_built`` 1, which propagates the clocks and sets the 5%
derates (10% on the SRAMs). It reports:

- setup and hold worst slack, with the worst path of each;
- for each tile, the worst setup and hold of the paths through its input
  pins (top to tile) and through its output pins (tile to top), and the
  number of those endpoints whose hold is under 30 ps, the margin the
  tile's own closure keeps between the levels;
- the worst inter-level setup and hold paths, with reports in
  ``build/own_checks/timing/MODE-CORNER/`` (``setup.rpt``, ``hold.rpt``,
  ``inter_setup.rpt``, ``inter_hold.rpt``).

It fails on any setup or hold slack below -0.01 ps, on a tile count other
than eight, and when no path crosses a tile's pins. The make rule also
fails a session whose log lacks the count of drivers without parasitics,
or has any, unless a level's parasitics are estimates, which leave the
clock nets out.

A lockup latch that borrows shows zero setup slack at its D pin; the
figures by tile leave those endpoints out, since the path is judged at the
flop behind the latch. The overall worst setup slack keeps them, hence
``-0.00``.

Scan shift
----------

``scan_shift.py`` parses the level's netlist (at the top, the tile's too)
and traces each chain from its scan output back to its scan input, through
buffers, inverters, lockup latches, scan flops and, at the top, each tile's
own chain. Each chain must:

- have the flops that its line in the stitch log gives it, and at the top
  start behind the tile chain that the log names;
- have a lockup latch at both ends;
- have an even count of inverters beside the flops, so that its parity is
  that of its flop count, since every SDFH inverts;
- not end on a synchronizer's first stage (``sync_first_stage`` in the
  level's ``flow/LEVEL/setup.tcl``), at the top in neither part;
- at the top, every tile chain on exactly one top chain.

It then writes a harness (``scan_shift_tb.sv``) and a file list that names
the kit's models in ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` in place,
with a shell for each LVT and SLVT cell around its RVT model
(``kit_cells.py``). The simulator runs it four-state from unknown state,
specify blocks off, in mode shift (``scan_en`` and ``test_mode`` 1, both
clocks 10 ns, other inputs 0). It drives a pseudo-random pattern into every
chain at each falling edge and samples each output just before the next
rising edge, for the longest chain's length plus 256 cycles. Each output
must stay unknown until the chain's length has passed, which shows that no
flop is skipped, and then give back every bit driven, inverted by the
parity, which shows that none is added.

Four-state reset
----------------

``reset_xcheck.sv`` starts the level from unknown state with both resets
low, releases ``rst_core_n`` after 40 ``clk_core`` rising edges (888.89 ps)
and ``rst_ring_n`` after 8 ``clk_ring`` edges (10 ns), each at a falling
edge, and runs 400 core cycles after the later release with the inputs idle
(``m_axis_est_tready`` 1, mode func). Sampled in the middle of every core
cycle from its domain's release on, a control output (top:
``s_axis_pix_tready``, ``m_axis_est_tvalid``, ``m_axis_est_tlast``,
``m_axis_est_tuser``, ``ring_out_valid``; tile: ``est_valid``,
``ring_out_valid``) that is unknown fails; any other output that is unknown
is reported. ``RESET_TILE`` selects the tile. The targets run it on the RTL
(``own-reset-tile``, ``own-reset-top``, with the kit's clock-gate model), on
the synthesized netlists (``own-reset-netlist``) and on the layout netlists
of the scan shift (``own-reset-layout``).

SRAM clock pulses
-----------------

Each of the 20 SRAM clock pins (``clk`` of the 16 ``fakeram_256x64``,
``rclk`` and ``wclk`` of the two ``fakeregfile_128x64``) has a clock gate
of its own, opened by that port's access enable of the same cycle. A gate
whose enable is stuck high keeps the function, so the benches do not see
it, and the SRAMs then draw clock power on every edge. ``own-pulse``
checks the top netlist in two parts.

``sram_pulse.py structure`` traces each clock pin back through buffers to
its driver, which must be the ``GCLK`` of an ICG cell of the kit. Traced
back through buffers and inverters, the gate's ``ENA`` must reach the same
net, at the same polarity, as the macro's enable pin of that port
(``ce_in``, ``ren_in`` or ``wen_in``), and its ``SE`` must reach the port
``test_mode``. Each pin's gate is listed, and any other structure, a count
of macros other than 16 and 2, or a net with two drivers fails.

The simulation runs the locked top bench (``+test=workload +seed=1``) on
the top netlist with the tile's netlist, the kit's cell models and
``sram_pulse_models.sv`` in place of the SRAM models. The check models
keep the models' function and count the rises of each clock pin by the
port's enable at that edge. A rise with the enable low or unknown is an
error naming the macro and port, and so is a port that never rises, since
the workload accesses every SRAM. ``sram_pulse.py verdict`` prints
pulses, accesses and ``clk_core`` cycles for each port, and fails unless
all 20 ports are reported and the bench passes. The models file comes
first in the file list, because it also sets the 1 ns / 1 ps time scale
that the bench does not set itself.

The failing case ties the ``ENA`` of the gate that drives
``u_bank_array.g_row[3].g_bank[1].u_sram.u_macro`` to ``1'b1`` in a copy of
the netlist. ``own-pulse-case`` runs it on ``OWN_TOP_NETLIST`` and
``pulse-case-synth`` on the synthesized netlists of tile and top alone,
for runs without a layout of the top.

Layout checks on the routed layouts
-----------------------------------

``own-layout-tile`` and ``own-layout-top`` run the existing DEF checks as
``check-tile`` and ``check-top`` call them, on each level's
``*_route_detail.def``, the routed layout before fill, which the utilization
script would count with the taps. Utilization's band in the Makefile
(57-59% tile, 51-53% top) is the starting figure of the floorplan, so it is
judged on ``1_floorplan.def`` as there; the routed DEF is held to the
floorplan check's own band, the plan's figure less 1 to more 12. A level
with no routed DEF fails.

Bad inputs
----------

``make own-cases`` runs each script on an input it must refuse, with the
Makefile's ``expect_fail``:

=========================  ======================================  ==========================================
Case                       Input                                   Failure shown
=========================  ======================================  ==========================================
own_stage_parasitics       a database that does not exist          the tool's error on the missing file
own_flat_timing            ``flat_hold_uncertainty.sdc``: the      ``flat timing: FAIL, shift SS``, hold
                           top's SDC with 400 ps of hold           -376 to -382 ps on the builds here
                           uncertainty, mode shift at SS, which
                           passes with the committed SDC
own_scan_chains            ``scan_sync_end.v``: a two-flop chain   the chain's part in pdaf_tile ends on
                           ending on ``u_ack_sync.meta``           ``u_ack_sync.meta$_DFF_P_``
own_scan_shift             ``scan_enable_low.v``: the same chain   ``scan shift: FAIL``, the output known
                           with a data flop whose SE is tied low   after 1 cycle of 2
own_reset_xcheck           ``reset_unreset_valid.sv``: a tile      ``reset xcheck: FAIL``, ``est_valid``
                           whose ``est_valid`` has no reset        unknown
pulse_structure,           the top netlist with the ``ENA`` of     the gate's ``ENA`` comes from ``1'b1``,
pulse_simulation           row 3 bank 1's gate tied to ``1'b1``    not ``ce_in``, and the pin pulses
                                                                   without access while the bench passes
=========================  ======================================  ==========================================

Results
-------

Run of ``make own-checks -k OWN_SIGNOFF_pdaf_tile=build/signoff_tile_full
OWN_SIGNOFF_pdaf_top=build/signoff_top_tl`` at commit 41f3ef5 with these
scripts, the scan coverage check added after (commit d3e7cf6, rerun alone),
on both levels' final layouts as sign-off exported and extracted them. The
tile's sign-off run read ``build/pdaf_tile/5_final.def`` d93f1b95bc4c, the
same from which the tile's views, and so the top, were made; the top's read
``build/pdaf_top/5_final.def``. ``make own-inputs`` listed:

==========================================================  ============  ================
Input                                                       SHA-256       Time (UTC)
==========================================================  ============  ================
``build/signoff_tile_full/layout/final.v``                  635cdcde3d05  2026-12-23 06:07
``build/signoff_tile_full/parasitics/SS.spef`` (and FF)     bc2bde8d788d  2026-12-23 06:07
``build/signoff_top_tl/layout/final.v``                     f94eb9e6b566  2026-12-23 06:46
``build/signoff_top_tl/parasitics/SS.spef`` (and FF)        3eca5797ab68  2026-12-23 06:47
``build/pdaf_tile/logs/2_1_place_global.log``               6e7d12a7b272  2026-12-23 06:05
``build/pdaf_top/logs/2_1_place_global.log``                2d511258d713  2026-12-23 06:44
``build/pdaf_tile/4_2_route_detail.def``                    857cac384121  2026-12-23 06:19
``build/pdaf_top/4_3_eco.def``                              4e67c3090f41  2026-12-23 06:45
==========================================================  ============  ================

Sign-off's extraction gives the same SPEF for SS and FF (ASAP7 has one set
of rules). Earlier runs on the tile's views and the top's detailed route
with parasitics of ``stage_parasitics.tcl`` gave figures within 2 ps for the
tile and the same failing paths.

Flat timing, in ps:

=====  ======  =======  ======  ===========  ===========  ======
Mode   Corner  Setup    Hold    Inter-level  Inter-level  Result
                                setup        hold
=====  ======  =======  ======  ===========  ===========  ======
func   SS      -335.73  +15.48  -335.7       +124.5       FAIL
func   FF      -8.70    +5.85   -8.7         +44.2        FAIL
shift  SS      -0.00    +15.48  +4,220       +124.5       PASS
shift  FF      -0.00    +5.85   +4,547       +44.2        PASS
=====  ======  =======  ======  ===========  ===========  ======

- Every failing endpoint crosses the levels on the scan path, ten at SS and
  one at FF: a tile core chain's tail lockup latch, which opens on the
  falling edge, to the SI pin of the first top flop of the chain that
  continues it. The worst are tile 4's chain 0 to
  ``u_collector.previous[7][9]`` (-335.7 ps at SS, -8.7 ps at FF), tile 4's
  chain 1 to ``u_back_end.u_back.previous_count[7]`` (-309.6 ps) and tile 5's
  chain 1 to ``u_back_end.u_output.window[1]`` (-284.5 ps); the least,
  tile 0's chain 1 to ``g_tile[6].u_feeder.row_right[3]``, is -9.1 ps. The
  path has half a period, runs through about twenty repeaters, and the
  tile's clock reaches its latch 57 ps after the top's reaches the flop
  (409.4 against 352.5 ps at SS). ASAP7's SDFH has a setup check on SI with
  no condition beside the two conditioned on SE, so case analysis of
  ``scan_en`` at 0 leaves it, and mode func times this shift path at
  888.89 ps. In mode shift the same paths have more than 4 ns.
- No inter-level endpoint holds by less than the tile's 30 ps target in
  any session. At FF the least is +44.2 ps from tile 2's
  ``u_datapath.est_data[17]`` to the top's ``u_collector.capture[2][17]``,
  and top-to-tile paths hold by 67.1 ps or more; at SS, +124.5 ps and
  139.1 ps.
- The worst hold, +5.85 ps at FF, lies inside tile 1, from
  ``u_datapath.u_lines.left_tap[18]`` to a unit's SI, against the 4 to 6 ps
  by which flat timing reads a block's inner hold worse than the block
  alone.
- The timer found 119 drivers without parasitics, fewer than the 572 that
  drive a net with no load; those it lists are unused full-adder carries,
  unused SRAM read bits and a tie cell.

Scan shift, both PASS:

=====  =======================================  =====  =============  ===========
Level  Chain                                    Flops  Parity         Bits intact
=====  =======================================  =====  =============  ===========
tile   ``scan_core_in[0..1]`` to ``out[0..1]``  2018   non-inverting  256 each
tile   ``scan_ring_in`` to ``scan_ring_out``    93     inverting      2,181
top    core chains 0 to 14                      2261   inverting      256 each
top    core chain 15                            2254   non-inverting  263
top    ring chain, through all eight tiles      878    non-inverting  1,639
=====  =======================================  =====  =============  ===========

All 4,129 scan flops of the tile and all 4,015 of the top lie on exactly
one chain. Each tile chain has its two lockup latches, each top core chain
three (the tile's two and its own tail) and the ring chain seventeen. The
tile's chains end on ``u_datapath.u_min.index[4]``,
``u_datapath.u_lines.left_line[79]`` and ``u_control.texture_min[7]``, and
no part of a top chain ends on a synchronizer's first stage. The top's
chains, reordered by clock leaf after its tree, still hold the flops that
the stitch gave them.

Four-state reset: PASS on the RTL, the synthesized and the layout netlists
of both levels; every control output is known from its domain's release on.
In the layout netlists the scan outputs carry the chains' last flops, since
the tail latches are open on every low phase in mode func too:
``scan_core_out`` stays unknown to the end at both levels, its chains ending
on datapath registers that no reset sets (``u_datapath.u_min.index[4]`` and
``u_datapath.u_lines.left_line[79]`` in the tile, top registers at the top),
and the tile's ``scan_ring_out`` is known 22 core cycles after the ring
reset's release, from ``u_control.texture_min[7]``.

Layout checks, on the last routed stage before fill:

========================  ===============================  ===============================
Check                     Tile, ``4_2_route_detail.def``   Top, ``4_3_eco.def``
========================  ===============================  ===============================
fanout                    PASS, at most 16 sinks           not run, as in ``check-top``
SLVT                      PASS, 0.1% of cells              PASS, 9.9% of cells
utilization, floorplan    PASS, 58.0% (57 to 59)           PASS, 52.0% (51 to 53)
utilization, routed       PASS, 61.8% (57 to 70)           PASS, 53.3% (51 to 64)
floorplan                 PASS                             FAIL, 5 items
========================  ===============================  ===============================

Three of the top's floorplan items, bank 0 along the north edge, the
keep-out before the pin edges of tiles 1 to 4, and the pixel pins on the
notch edges, fail alike on ``2_3_place_detail.def``; the check reads
``flow/pdaf_top/setup.tcl`` as it stands in the working tree. The other
two, 17 chains of 134 to 243 top flops with ``g_tile[5].u_tile/
scan_core_out[1]`` ending at ``m_axis_est_tuser`` after 196 flops, and 3,968
of 4,015 top scan flops on a chain, are the check's own: it follows a chain
forward and takes the first output port it meets, and since the top's
chains were reordered by clock leaf, the flop that drives
``m_axis_est_tuser`` through an inverter and the output buffer reaches that
port before its next SI, which repair put behind more buffers. The
backward trace above finds all 4,015 flops on their chains, and the shift
passes through them.

Final run on both signed-off layouts
------------------------------------

``make -k own-checks`` with ``OWN_SIGNOFF_pdaf_tile=build/signoff/tile_full``
and ``OWN_SIGNOFF_pdaf_top=build/signoff_top_full`` at commit 111a040 read the
netlists and extractions of the tile's and the top's passing sign-off runs,
and ended with ``own checks: every check passed``::

  flat timing: PASS, func SS, setup -0.00 ps, hold 15.48 ps, inter-level hold 108.8 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 5.29 ps, inter-level hold 48.4 ps
  flat timing: PASS, shift SS, setup -0.00 ps, hold 15.48 ps, inter-level hold 108.8 ps
  flat timing: PASS, shift FF, setup -0.00 ps, hold 5.29 ps, inter-level hold 48.4 ps
  scan shift: PASS, 3 chains of pdaf_tile
  scan shift: PASS, 17 chains of pdaf_top
  reset xcheck: PASS, 5 control outputs of pdaf_top known after reset
  check fanout: PASS, no flip-flop drives more than 16 sinks
  check floorplan: PASS

The functional-mode failures of the earlier runs, on the tiles' scan
outputs into the top's scan inputs, are gone: the top's constraints now
make paths to scan inputs false for setup in mode ``func``, where
``scan_en`` is held at 0, and the equivalence checks prove with ``scan_en``
at 0 that no flop takes its scan input. The setup figure of ``-0.00 ps`` is
the lockup latches' borrowing, which the timer reports as zero slack. The
top's floorplan items pass since the check allows bank 0 one track pitch
off the core edge and the pixel pins 0.1 um back from the notch.

Clean rebuild at commit 8f5c84b
-------------------------------

The own checks ran as the last step of ``make signoff`` from an empty
``build/`` (record of Milestone 3), on the exports and extractions of both
levels' passing sign-off runs. Every check passed but ``own-clocks`` at SS,
which stands in ``signoff/pending``::

  flat timing: PASS, func SS, setup -0.00 ps, hold 19.11 ps, inter-level hold 119.4 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 8.09 ps, inter-level hold 56.8 ps
  scan shift: PASS, 3 chains of pdaf_tile
  scan shift: PASS, 17 chains of pdaf_top
  reset xcheck: PASS, 5 control outputs of pdaf_top known after reset
  check fanout: PASS, no flip-flop drives more than 16 sinks
  check slvt: PASS, SLVT 9.0% of cells, limit 32%
  check utilization: PASS, 52.1%, within 51.0% to 53.0%
  clock report: PASS, func FF
  clock report: FAIL, func SS, g_tile[0].u_tile clk_core output max delay 458.2 ps over 400.0 ps; ...
    g_tile[6].u_tile clk_core output max delay 536.1 ps over 400.0 ps; g_tile[7].u_tile clk_core input max delay 475.6 ps over 400.0 ps

Mode shift gives the same lines. The clock report's insertion, skew and
SRAM lead figures, and the attempts on the port budgets, are in the record
of Milestone 3.

Release 1.1 at commit cde3b9b
-----------------------------

The own checks ran as the last step of ``make signoff`` from an empty
``build/`` in a clean checkout of cde3b9b (run r11-clean, record
``port_budgets.rst``), on the exports and extractions of both levels'
passing sign-off runs, and every check passed::

  flat timing: PASS, func SS, setup -0.00 ps, hold 19.11 ps, inter-level hold 84.4 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 7.31 ps, inter-level hold 41.2 ps
  clock report: PASS, func SS
  clock report: PASS, func FF
  scan shift: PASS, 3 chains of pdaf_tile
  scan shift: PASS, 17 chains of pdaf_top
  reset xcheck: PASS, 5 control outputs of pdaf_top known after reset
  check fanout: PASS, no flip-flop drives more than 16 sinks
  check slvt: PASS, SLVT 0.1% of cells, limit 32%
  check slvt: PASS, SLVT 10.6% of cells, limit 32%
  check utilization: PASS, 52.1%, within 51.0% to 53.0%
  check floorplan: PASS

Mode shift gives the same lines. The floorplan check of the top now also
holds every register of a fenced group inside its fence: each tile's
feeder, spine and capture registers and reset leaves in its column's part
of the spine, and the input stage's registers at the inner corner. It
failed on the layout of release 1.0 for all eight tiles and the input
stage, and ``make check-cases`` shows it failing on a placed top with one
feeder register moved out of its fence. ``make boundary-paths`` prints the
worst paths between the tiles and the top part by part; it is a report,
not a check, and is not part of ``own-checks``.

Left out
--------

- Flat timing uses the top's SDC alone, so ``at_mean_arrival`` counts the
  tiles' registers into the mean arrival that the port budgets count from,
  which sign-off's top run, with the tiles as Liberty, does not. It judges
  setup and hold only: no recovery, removal, pulse width, slew,
  capacitance or fanout, and no SI or crosstalk.
- The top's SRAMs are timed by their typical view at both corners.
- Drivers without parasitics are judged by their count against the count
  of drivers with no load, not one by one.
- The scan shift is zero-delay; shift timing is the flat timing's mode
  shift. It checks shift alone, no capture, and does not check where
  ``scan_en`` reaches in mode func.
- The reset check does not assert the outputs' values or the timing of
  ``s_axis_pix_tready``'s rise, nor any reset shorter or applied in
  mid-traffic; the testbenches and sign-off's bench cover those.
- The layout checks do not run fanout at the top, as ``check-top`` does not.
- The SRAM pulse check is zero-delay and runs the workload test alone. It
  does not look at the gates' clock inputs or at mode shift, and its check
  models repeat the SRAM models' function, so a change to
  ``rtl/macros/`` must be made there too.
