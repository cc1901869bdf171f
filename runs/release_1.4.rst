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

Every figure below comes from run r14-final, one ``make signoff`` in a
clean checkout of commit dca9fb1 with an empty ``build/`` (``/work/rel14``,
started 14:51 UTC), followed in the same checkout and build by::

  make handoff handoff-consistency handoff-cases HANDOFF_SPEF_pdaf_top=build/signoff/pdaf_top/parasitics
  make pin-map-check
  make g1200-handoff g1200-handoff-consistency g1200-handoff-cases
  make g1200-pin-map-check

The release bars (``make release-signoff``, ``signoff run --release``, the
four levels side by side) were started at 16:12 UTC on the same build, late
in the session. Both tiles gave SIGNOFF PASS under them (28 checks each,
``record`` included). The run of ``pdaf_top_1200`` was ended by the
machine's out-of-memory killer after about 19 GB, with four sign-off runs
sharing 47 GB, and so judged nothing; the run of ``pdaf_top`` had passed
every check it had reached (``gatesim``, ``mutants`` and the rest) but
``drc`` when the session ended. The release bars on the tops are therefore
not judged for this candidate; run them one or two at a time. The tag ``v1.4`` is not set yet, since the 1.125 GHz tile's
fanout check fails. The commit that holds this record has the RTL, benches,
constraints, flow and sign-off settings of dca9fb1; the commits after
dca9fb1 change documents, records, pictures and ``runs/signoff.csv``.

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
r14-final       dca9fb1   ``make signoff`` and the hand-off steps, clean, below; CI
                          passed on dca9fb1 (13 minutes); then the release bars on
                          the same build: tiles PASS, tops not judged
==============  ========  ===========================================================

Verdicts
--------

``make signoff`` took 62 minutes (its last line, "a step failed", is the tile fanout check)::

  SIGNOFF PASS pdaf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pdaf_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pdaf_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS pdaf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures lines of the tops::

  pdaf_top:      power_mw=115.88 period_ns=0.88889 setup_slack_ns=0.049799 synth_cells=14425 cell_area_um2=3803.3
  pdaf_top_1200: power_mw=120.18 period_ns=0.83333 setup_slack_ns=0 (a lockup latch that borrows) synth_cells=14459 cell_area_um2=3858.2

Own checks of the 1.2 GHz grade (``make g1200-own-checks``)::

  flat timing: PASS, func SS, setup -0.00 ps, hold 21.28 ps, inter-level hold 107.2 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 7.16 ps, inter-level hold 43.8 ps
  clock report: top clk_core setup paths, launch after capture          25.5 ps, limit at most 27 ps, ok
  clock report: top SRAM clock lead, mean register less latest SRAM     39.5 ps, limit at least 28 ps, ok
  clock report: PASS, func SS / func FF / shift SS / shift FF
  scan shift: PASS, 17 chains of pdaf_top
  sram pulses: PASS on build/signoff/pdaf_top_1200/layout/final.v: structure PASS, simulation PASS
  check fanout: PASS, no flip-flop drives more than 16 sinks
  own checks: every check passed

Own checks of the 1.125 GHz grade (``make base-own-checks``)::

  flat timing: PASS, func SS, setup -0.00 ps, hold 20.38 ps, inter-level hold 102.3 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 7.39 ps, inter-level hold 38.2 ps
  clock report: top clk_core setup paths, launch after capture          23.5 ps, limit at most 27 ps, ok
  clock report: top SRAM clock lead, mean register less latest SRAM     66.0 ps, limit at least 28 ps, ok
  clock report: PASS, func SS / func FF / shift SS / shift FF
  scan shift: PASS, 3 chains of pdaf_tile
  scan shift: PASS, 17 chains of pdaf_top
  reset xcheck: PASS (RTL, synthesized and layout netlists of both levels)
  sram pulses: PASS on build/signoff/pdaf_top/layout/final.v: structure PASS, simulation PASS
  check fanout: FAIL, 1 flip-flops drive more than 16 sinks
  check slvt: PASS, SLVT 10.5% of cells, limit 32%                       (top)
  check floorplan: PASS                                                  (top)

The tile's fanout failure (``u_datapath.offset_load[0]``, 17 pins) stopped
the tile's layout checks at their first line. The rest were run by hand on
the same layout, ``build/pdaf_tile/4_3_eco.def`` (sha256 2dbe9539506c)::

  check slvt: PASS, SLVT 0.1% of cells, limit 32%
  check utilization: PASS, 58.0%, within 57.0% to 59.0%
  check utilization: PASS, 62.3%, within 57.0% to 70.0%
  check floorplan: PASS

Hand-off and pin map::

  handoff timing: PASS                                     (1.125 GHz; tile Liberty within 0.4 ps of its netlist)
  pin map: doc/pin_map.rst matches build/pdaf_top/5_final.def
  handoff timing: PASS                                     (1.2 GHz; tile Liberty within 0.5 ps of its netlist)
  pin map: doc/pin_map.rst matches build/g1200/pdaf_top/5_final.def

Every hand-off case failed as it must, in both grades. The whole chain
ended at 16:10 UTC::

  r14-final: signoff 2 handoff 0 pinmap 0 g1200-handoff 0 g1200-pinmap 0

where ``make signoff``'s status 2 is the tile fanout check above.

What is open
------------

The 1.125 GHz tile's fanout miss, the release bars on both tops not
judged, and the items that the README lists under Open.
