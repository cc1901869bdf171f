Release 1.2
===========

Release 1.2 delivers the changed tile and the top that ``make signoff``
built from an empty ``build/`` in a clean checkout of commit a6c62b5 (run
r12-clean, started 21:54 UTC). ``make release`` ran it and then the release
bars, the hand-off targets and the pin map check in the same checkout and
build, so every figure below comes from that commit. The tag ``v1.2`` is on
the commit that holds this record; its RTL, patches, benches, constraints,
flow and sign-off settings equal those of a6c62b5. The commits between them
change documents, records, the run table and ``runs/signoff.csv``, and move
the layout tool's incremental edit session, which the tile's ECO stage
calls twice, into ``tools/eco_steps.tcl`` (0166c7b), as the project keeps
every command of its own tools there. That stage was run again on the
development build and wrote a final DEF and netlist byte-equal to those of
run r12-clean.

Against release 1.1 the release changes the tile's function: a partial
window's confidence is 0. The released sources are unchanged. The RTL and
test changes are ``eco/rtl.patch`` and ``eco/tests.patch``, which
``make eco-src`` applies to a copy, and the tile's layout is release 1.1's
with one AND2 added by the scripted stage ``eco/tile_confidence.tcl``
(``runs/eco_1.2.rst``). The top's netlist and layout are release 1.1's,
read again on the changed tile's views. The hand-off's shift SDC now leaves
``test_mode`` free, so that the delivered views time every register that
sign-off times, and the top's delivered SPEF is its sign-off extraction
(``runs/handoff_consistency.rst``).

The base is release 1.1 rebuilt from the committed sources: in run
r12-clean the tile's and the top's final DEFs and synthesised netlists are
byte-equal to those of release 1.1's run r11-clean.

Commands and verdicts
---------------------

=============================================  =======  ===================================
Command                                        Time     Verdict
=============================================  =======  ===================================
``make release`` (a6c62b5, empty ``build/``)   89 min   ``release: every step passed``
as run r12-clean, of which:
``make signoff``                               47 min   ``SIGNOFF PASS pdaf_tile_eco`` (28
                                                        checks, ``frozen`` and ``equiv``
                                                        included), ``SIGNOFF PASS
                                                        pdaf_top_eco`` (30 checks,
                                                        ``frozen``, ``equiv`` and
                                                        ``levels`` included); every own
                                                        check passed; ``signoff: every
                                                        step passed``
``make release-signoff``:                               ``SIGNOFF PASS pdaf_tile_eco`` (29
``signoff run ... --release`` on both levels,           checks, ``record`` included),
each with its own ``--out``                             ``SIGNOFF PASS pdaf_top_eco`` (31
                                                        checks, ``levels`` and ``record``
                                                        included)
``make eco-handoff``                                    both abstracts PASS, every view
                                                        written; the shift SDCs leave
                                                        ``test_mode`` free (135 and 101
                                                        clock-gate test enables)
``make eco-handoff-consistency``                        ``handoff timing: PASS``
``make eco-handoff-cases``                              every case failed as it must
``make pin-map-check`` on the top's DEF                 ``doc/pin_map.rst`` matches
``make eco-bench-cases`` (after the release)   1 min    failed as it must: window 39,
                                                        partial, confidence 136
``make eco-boundary-paths`` (after)            10 s     report, worst 252.2 ps into tile 3,
                                                        202.4 ps out of tile 7
CI (``.ci/run``, clean clone of a95df44,       13 min   ``ci: every step passed``
empty ``HOME``)
=============================================  =======  ===================================

The clean checkout stood beside the working one, so the lock check read the
locked limits and passed in every run.

Figures
-------

=======================================  ====================  ====================
Figure                                   ``pdaf_tile_eco``     ``pdaf_top_eco``
=======================================  ====================  ====================
setup, func SS                           0.00 ps (lockup       0.00 ps (lockup
                                         latch); +63.5 ps at   latch); +51.6 ps at
                                         a flip-flop           a flip-flop
setup, shift SS                          +692.6 ps             +392.8 ps
hold, FF (both modes)                    +8.1 ps               +7.3 ps
inter-level hold, flat, FF               n/a                   +41.2 ps
changed paths (8 confidence bits)        setup +555.7 ps (SS,  n/a
                                         +566.5 ps before),
                                         hold +24.7 ps (FF)
ECO: added, removed, resized, moved      1, 0, 0, 0            0, 0, 0, 0
nets rerouted                            3                     0
tile port budgets, top's side, SS        n/a                   252.2 ps in, 202.4 ps
                                                               out (limit 400 ps)
IR drop (static)                         0.26%                 2.32%
power on the workload, TT                7.48 mW               171.6 mW
die area                                 4,807 um2             122,068 um2
cell area without fill, taps, macros     2,785 um2             3,785 um2
router and DRC markers                   0, 0                  0, 0
flip-flop fanout after placement         16 sinks at most      n/a
SLVT share                               0.1%                  10.6%
cells                                    14,570 logic          14,280 logic, 130,840 both levels
mutants (all, control)                   29 of 30, 19 of 20    30 of 30, 20 of 20
coverage (lines, branches)               100%, 100%            99.8%, 99.7%
bench time, all runs                     1.5 s (limit 5 s)     38.3 s (limit 40 s)
=======================================  ====================  ====================

The flip-flop figures are read by ``scripts/ff_setup_slack.py`` from the
sign-off runs' endpoint lists. The worst setup slack at func SS of both
levels is a scan chain's lockup latch that borrows, which the timer reports
as 0.00 ps.

Listed misses
-------------

- The top bench's runs took 38.3 s together, close to the 40 s that the
  top's design description allows.
- The tile's delivered SPEF is the flow's extraction, from which its
  Liberty views were written, while the top's is sign-off's. With sign-off's
  SPEF the tile's Liberty and netlist differ by 4.8 ps at SS, over the 2 ps
  that the consistency run allows a timing model. The consistency run
  compares each session's worst endpoints and endpoint counts; the per
  endpoint trace of the 321 setup endpoints of release 1.1 was made on
  release 1.1 only (``runs/handoff_consistency.rst``).
- The top's DEF of release 1.2 equals release 1.1's but for a comment line
  naming the ECO step, because sign-off's ``frozen`` check refuses a start
  that is byte-equal to the final layout.
- The ECO stage's repair branch (for a changed path that misses) did not
  run, since the changed paths met with room, so it is untested.
- SRAM timing and power rest on typical-only views and are estimates. The
  top's IR figure rests on the integration notes' bump positions.
- Two tile mutants survive, argued equivalent in the design review.
