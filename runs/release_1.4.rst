Release 1.4
===========

Release 1.4 recovers power in both speed grades on one RTL. Every SRAM
clock pin has a clock gate of its own inside its wrapper, opened by that
port's access enable of the same cycle, and the four levels at head,
``pdaf_tile`` and ``pdaf_top`` at 1.125 GHz and ``pdaf_tile_1200`` and
``pdaf_top_1200`` at 1.2 GHz, are new syntheses and layouts of that RTL
from release 1.3's floorplans, outlines, macro places, power grid, pin
shapes and clock structure. Release 1.2's ECO build is retired; releases
1.2 and 1.3 stay buildable and signed off at tag ``v1.3``.

Every figure below comes from run r14-release-6, one ``make release`` in a
clean checkout of commit 5e0d40b with an empty ``build/`` (started
23:33 UTC on 24 December), with nothing else running on the
machine. ``make release`` runs::

  make signoff
  make release-signoff
  make handoff handoff-consistency handoff-cases HANDOFF_SPEF_pdaf_top=build/signoff/pdaf_top/parasitics
  make pin-map-check
  make g1200-handoff g1200-handoff-consistency g1200-handoff-cases
  make g1200-pin-map-check

The commits after 5e0d40b change documents, records, pictures and
``runs/signoff.csv`` only.

Runs of the release
-------------------

==============  ========  ===========================================================
Run             Commit    Outcome
==============  ========  ===========================================================
trials t1-t5    b9b51c0   the 1.2 GHz top through the clock stage with the gates
                          (``runs/sram_clock_trial_1.4.rst``)
r14-release-1   a403176   ``make release``, clean: tiles PASS; both tops FAIL, the
                          delay buffers' nets named like their cells stopped the
                          netlist reader; own clock report FAIL at both tops (skew
                          31.8 ps at 1.125 GHz, SRAM lead 11.8 ps at 1.2 GHz); 1.125
                          GHz tile fanout FAIL; CI passed (14 minutes)
trials tB1,     a403176   from r14-release-1's placed tops: tB1 (tree without timing)
tB2, tA         and       rejected, tB2 (20 ps bound) and tA (four root buffers) pass
                changes   the clock report
r14-release-2   dca9fb1   ``make release``, clean, stopped by hand after 11 minutes to
                          try a fanout fix in the RTL, which moved the miss and was
                          taken back
r14-final       dca9fb1   ``make signoff`` and the hand-off steps, clean: SIGNOFF PASS
                          on all four levels, the 1.125 GHz tile's fanout check FAIL
                          (17 sinks on ``u_datapath.offset_load[0]``); release bars:
                          tiles PASS, tops not judged (one run ended by the
                          out-of-memory killer with four runs side by side)
r14-release-3   7cad646   ``make release``, clean, with the tile's register copies in
                          both grades: SIGNOFF PASS on all four levels in full and
                          under the release bars; fanout PASS in both grades; own
                          clock report FAIL at the 1.125 GHz top (hold paths at FF,
                          capture 30.9 ps after launch, limit 30 ps) and at the 1.2
                          GHz top (setup paths launch 30.1 ps after capture at SS,
                          limit 27 ps: its top was drawn anew on the changed tile)
g1200 trials    7cad646   the 1.2 GHz top's register tree bound at 20 and 25 ps, and
                and       30 ps with useful skew bounded at 12 ps: the tighter bounds
                changes   gave 496.5 ps of tree (414 ps before), 246 ps of SRAM lead
                          at the clock stage and 2,407 hold buffers; the useful-skew
                          bound changed nothing. Taken back; the grade's tile keeps
                          no copies instead (09c794a)
r14-release-4   09c794a   ``make release``, clean: ``make signoff`` gave SIGNOFF PASS on
                          all four levels and every own check of the 1.2 GHz grade
                          (the grade's netlists equal r14-final's); at 1.125 GHz every
                          own check passed but the clock report at func FF and shift
                          FF (hold paths, ``u_collector.capture[6][10]`` to
                          ``capture[6][7]``, capture 30.9 ps after launch, limit 30
                          ps, hold slack 7.6 ps). First run cut off by the machine's
                          shutdown during the release bars; ``make signoff`` repeated
                          on a new machine (85 minutes) with the same
                          verdicts and figures, the rest of the chain stopped by hand
trial t26       5e0d40b   the top ECO's new clock leaf step on r14-release-4's routed
                          1.125 GHz top: ``clkbuf_leaf_43_clk_core`` grown from BUFx8
                          to BUFx12f; the pair above from 29.6 to 23.5 ps at FF on the
                          flow's extraction, clock report PASS at func SS, func FF and
                          shift FF on it; the 1.2 GHz top's ECO stage, with no pair
                          over 25 ps, wrote a DEF and netlist byte-equal to
                          r14-release-4's
r14-release-5   5e0d40b   ``make release``, clean, while
                          r14-release-4's tops and a CI run shared the machine:
                          SIGNOFF PASS ``pdaf_tile``, ``pdaf_tile_1200``,
                          ``pdaf_top_1200``; the run of ``pdaf_top`` was ended by the
                          out-of-memory killer after its ``placement`` check, and
                          so judged nothing; every own check of both grades passed
                          (on that run's exported netlist and extraction). Chain
                          stopped by hand at the release bars
r14-release-6   5e0d40b   the release run, clean and alone, below
==============  ========  ===========================================================

What changed after r14-final
----------------------------

The 1.125 GHz tile's synthesis now copies each register that more than 16
cell pins read (``TILE_MAX_FANOUT``, the synthesis tool's register copies, 12 copies),
and its equivalence with the RTL takes two jobs through the synthesis
netlist without copies (``tools/README.rst``, design review P8). The 1.2 GHz
tile keeps its netlist without copies, which met the limit already.

The tile's new netlist drew the 1.125 GHz top anew. On it, the leaf buffer
``clkbuf_leaf_43_clk_core`` of the collector's spine registers for tile 6
lay in the channel at x = 242 um, beside the spine's fences that keep other
cells out, 17 to 36 um from its 18 registers and 80 um from its driver
``clkbuf_9_3__f_clk_core``; its input wire took 20.9 ps and the BUFx8 24.1
ps at FF, so its registers came 30 ps after the neighbours on
``clkbuf_leaf_41_clk_core``, and the scan path ``capture[6][10]`` to
``capture[6][7]`` crosses between the two. The top's ECO stage
(``flow/pdaf_top/eco.tcl``) now grows any clock leaf whose registers
capture more than 25 ps after launch on the worst 2,000 hold paths between
the top's registers, at SS or FF, to the next larger clock buffer, and routes
it in an incremental edit session before the usual repair. In the release
run it grew that one leaf (BUFx8 to BUFx12f); at SS one other leaf,
``clkbuf_leaf_103_clk_core``, read 25.4 ps on the flow's extraction and was
already the largest buffer; the clock report read at most 22.8 ps at SS
on sign-off's extraction. The 1.2 GHz top's
stage found no pair over 25 ps and left its layout as it was.

Verdicts
--------

``make signoff`` took 64 minutes and ended "signoff: every step passed"::

  SIGNOFF PASS pdaf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pdaf_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pdaf_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS pdaf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures lines of the tops::

  pdaf_top:      power_mw=115.66 period_ns=0.88889 setup_slack_ns=0.033396 hold_slack_ns=0.006528 synth_cells=14370 cell_area_um2=3894.4
  pdaf_top_1200: power_mw=120.18 period_ns=0.83333 setup_slack_ns=0 (lockup latches that borrow) synth_cells=14459 cell_area_um2=3858.2

The top's ECO stage (``build/pdaf_top/logs/4_3_eco.log``), on the flow's
extraction::

  eco: SS, largest capture after launch on hold paths 25.4 ps, g_tile[4].u_feeder.row_first$_SDFF_PP0_ to g_tile[4].u_feeder.row_right[1]$_DFF_P_
  eco: FF, largest capture after launch on hold paths 29.7 ps, u_collector.capture[6][10]$_DFFE_PP_ to u_collector.capture[6][7]$_DFFE_PP_
  eco: leaf clkbuf_leaf_103_clk_core (BUFx12f_ASAP7_75t_SL) captures 25.4 ps after launch and cannot grow
  eco: leaf clkbuf_leaf_43_clk_core captures 29.7 ps after launch, BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  eco: round 1, 1 clock leaves grown, overflow 87.0 edges 75 violations 0 setup 27.87591552734375 hold -0.290771484375 tns 0.0
  eco: FF, largest capture after launch on hold paths 23.5 ps, u_collector.capture[6][10]$_DFFE_PP_ to u_collector.capture[6][7]$_DFFE_PP_
  eco: wiring faults 0
  eco: after, setup worst slack 27.90 ps, hold worst slack 6.21 ps
  cells: 28256 placed, 365 clock buffers, 2311 hold buffers

The overflow in the round's line is the incremental global route's, with
free tracks on every edge; its detailed route left no violation, and the
hold repair that follows mended the -0.29 ps that the route stage had left.
The 1.2 GHz top's stage printed 22.2 ps (SS) and 12.8 ps (FF) and grew
nothing; its DEF is byte-equal to r14-release-4's.

Own checks of the 1.125 GHz grade (``make base-own-checks``), on sign-off's
netlists and extraction; lines that give two corners, both levels or the
port budgets join the lines of the logs in ``build/own_checks``::

  flat timing: PASS, func SS, setup -0.00 ps, hold 13.01 ps, inter-level hold 99.0 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 6.50 ps, inter-level hold 34.6 ps
  flat timing: PASS, shift SS / shift FF, the same figures
  clock report: top clk_core setup paths, launch after capture          17.6 ps (SS), 24.5 ps (FF), limit at most 27 ps, ok
  clock report: top clk_core hold paths, capture after launch           22.8 ps (SS), 25.8 ps (FF), limit at most 30 ps, ok
  clock report: top SRAM clock lead, mean register less latest SRAM     54.2 ps (SS), 52.2 ps (FF), limit at least 28 ps, ok
  clock report: tile port budgets, worst 330.8 ps into tile 4, 253.8 ps out of tile 4 (SS), limit at most 400 ps, ok
  clock report: PASS, func SS / func FF / shift SS / shift FF
  scan shift: PASS, 3 chains of pdaf_tile
  scan shift: PASS, 17 chains of pdaf_top
  reset xcheck: PASS, 2 control outputs of pdaf_tile known after reset
  reset xcheck: PASS, 5 control outputs of pdaf_top known after reset
  sram pulses: simulation PASS, 20 ports pulsed 18176 times in 12150 cycles, each with an access
  sram pulses: PASS on build/signoff/pdaf_top/layout/final.v: structure PASS, simulation PASS
  check fanout: PASS, no flip-flop drives more than 16 sinks
  check slvt: PASS, SLVT 0.2% of cells (tile), 9.0% (top), limit 32%
  check utilization: PASS, 58.1% and 62.3% (tile), 52.1% and 53.4% (top)
  check floorplan: PASS (tile and top)
  own checks: every check passed

At FF the pair that failed in r14-release-4, ``u_collector.capture[6][10]``
to ``capture[6][7]``, is no longer the largest; the largest is
``u_back_end.u_vertical.start_state[46]`` to ``u_input_stage.beat_data[69]``
(hold slack 12.7 ps).

Own checks of the 1.2 GHz grade (``make g1200-own-checks``), joined the
same way::

  flat timing: PASS, func SS, setup -0.00 ps, hold 21.28 ps, inter-level hold 107.2 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 7.16 ps, inter-level hold 43.8 ps
  clock report: top clk_core setup paths, launch after capture          25.5 ps (SS), 17.8 ps (FF), limit at most 27 ps, ok
  clock report: top clk_core hold paths, capture after launch           14.7 ps (SS), 8.7 ps (FF), limit at most 30 ps, ok
  clock report: top SRAM clock lead, mean register less latest SRAM     39.5 ps (SS), 40.2 ps (FF), limit at least 28 ps, ok
  clock report: PASS, func SS / func FF / shift SS / shift FF
  scan shift: PASS, 3 chains of pdaf_tile, 17 chains of pdaf_top
  reset xcheck: PASS (both levels)
  sram pulses: PASS on build/signoff/pdaf_top_1200/layout/final.v: structure PASS, simulation PASS
  check fanout: PASS; check slvt: PASS, 0.2% and 10.1%; check utilization: PASS; check floorplan: PASS
  own checks: every check passed

The release bars (``make release-signoff``, ``signoff run --release``),
the two tiles side by side, then the two tops side by side::

  SIGNOFF PASS pdaf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pdaf_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared each level's figures with the rows that ``make
signoff`` had written to ``runs/signoff.csv`` and passed (16 of 16 items
at each level). The tops' benches took 42 s and 43 s, side by side.

Hand-off and pin map (``make handoff``, ``handoff-consistency``,
``handoff-cases``, ``pin-map-check`` and the ``g1200-`` forms)::

  handoff timing: PASS                                     (1.125 GHz; tile Liberty within 0.3 ps of its netlist)
  pin map: doc/pin_map.rst matches build/pdaf_top/5_final.def
  handoff timing: PASS                                     (1.2 GHz; tile Liberty within 0.5 ps of its netlist)
  pin map: doc/pin_map.rst matches build/g1200/pdaf_top/5_final.def
  release: every step passed

Every hand-off case failed as it must, in both grades (``abstract_notch``,
``abstract_pin``, ``handoff_timing``, ``handoff_timing_endpoint``). The
whole chain ended at 01:49 UTC on 25 December, 136 minutes after it began.

CI (``.ci/run`` with an empty ``HOME`` and ``CI=true``) passed on a clean
clone of 5e0d40b in 782 seconds, alone on the machine ("ci: every step
passed"): both equivalence jobs EQUIVALENT with the tile's 12 register
copies, and every check case, ``equivalence_copies`` and the SRAM pulse
cases included, failed as it must. An earlier CI run of the same commit
passed in 3,383 seconds while r14-release-4 and r14-release-5 shared the
machine.

What is open
------------

The items that the README lists under Open. No own check and no sign-off
check fails.
