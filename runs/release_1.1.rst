Release 1.1
===========

Release 1.1 delivers the layout that ``make signoff`` built from an empty
``build/`` in a clean checkout of commit cde3b9b (run r11-clean). The other
release steps ran afterwards in the same checkout and build, so every
figure below comes from that commit. The tag ``v1.1`` is on the commit that
holds this record; its RTL, benches, constraints, flow and sign-off
settings equal those of cde3b9b. The commits between them change documents
and records, add the hand-off row to ``signoff/pending``, and fix how the
hand-off consistency script keeps an endpoint of two path groups
(2ca6d26), after which the consistency run gave the same verdicts.

Against release 1.0 the release changes the collector (a plain spine
register behind every tile output, one more cycle of top latency), the top
bench (a latency run), the top's flow (fences after the scan swap, the
tile port budgets in the flow's constraints, the supply straps in the
channels, the ring clock's tree), the floorplan check and the hand-off
consistency check. The tile's RTL, constraints, flow and layout are those
of release 1.0. ``runs/port_budgets.rst`` gives the causes and the trials.

Commands and verdicts
---------------------

=============================================  =======  ===================================
Command                                        Time     Verdict
=============================================  =======  ===================================
``make signoff`` (cde3b9b, empty ``build/``)   42 min   ``SIGNOFF PASS pdaf_tile`` (26
                                                        checks), ``SIGNOFF PASS pdaf_top``
                                                        (28 checks); every own check passed;
                                                        ``signoff: every step passed``
``make release-signoff``:                      34 min   ``SIGNOFF PASS pdaf_tile`` (27
``signoff run ... --release`` on both levels,           checks, ``record`` included),
each with its own ``--out``                             ``SIGNOFF PASS pdaf_top`` (29
                                                        checks, ``levels`` and ``record``
                                                        included)
``make handoff``                               2 min    both abstracts PASS, every view written
``make handoff-consistency``                   1 min    ``handoff timing: FAIL``: every
                                                        functional comparison within 8.9 ps
                                                        but one (9.6 ps), shift mode's
                                                        untimed endpoints
``make handoff-cases``                         1 s      every case failed as it must
``make pin-map-check``                         1 s      FAIL: ``doc/pin_map.rst`` still held
                                                        release 1.0's west-edge pins;
                                                        written again by ``make pin-map``
                                                        (4877ec6), the check then passed
``make boundary-paths``                        10 s     report, worst 252.2 ps into tile 3,
                                                        201.1 ps out of tile 7
CI (``.ci/run``, clean clone of cd6422f,       8 min    ``ci: every step passed``
empty ``HOME``)
=============================================  =======  ===================================

The lock check reads N/A in the clean checkout, which stood outside the
folder that holds the lock, and passes in the working checkout.

Figures
-------

=======================================  ====================  ====================
Figure                                   ``pdaf_tile``         ``pdaf_top``
=======================================  ====================  ====================
setup, func SS                           0.00 ps (lockup       0.00 ps (lockup
                                         latch)                latch); +51.6 ps
                                                               between flip-flops
setup, shift SS                          +692.6 ps             +392.8 ps
hold, FF (both modes)                    +8.1 ps               +7.3 ps
inter-level hold, flat, FF               n/a                   +41.2 ps
tile port budgets, top's side, SS        n/a                   252.2 ps in, 201.1 ps
                                                               out (limit 400 ps)
IR drop (static)                         0.26%                 2.32% (VSS), 2.02% (VDD)
power on the workload, TT                7.48 mW               171.6 mW
die area                                 4,807 um2             122,068 um2
cell area without fill, taps, macros     2,785 um2             3,785 um2
router and DRC markers                   0, 0                  0, 0
flip-flop fanout after placement         16 sinks at most      n/a
SLVT share                               0.1%                  10.6%
cells                                    14,570 logic          14,280 logic, 130,840 both levels
mutants (all, control)                   29 of 30, 19 of 20    30 of 30, 20 of 20
coverage (lines, branches)               100%, 100%            99.8%, 99.7%
=======================================  ====================  ====================

Listed misses
-------------

- Hand-off consistency: in mode ``shift`` the delivered views, timed with
  the kit's own clock-gate Liberty, leave 4,883 endpoints of the top and
  7,283 of the tile untimed behind the clock gates, which sign-off times.
  At FF in ``func`` the top's tail lockup latch of scan chain 1 reads
  142.0 ps from the views against sign-off's 132.4 ps (tolerance 8.9 ps),
  because the two extractions place a long wire's coupling capacitance
  differently; 321 other setup endpoints at SS differ by more than the
  tolerance without being the worst of either side, which the check does
  not judge (``runs/handoff_consistency.rst``). The row stands in
  ``signoff/pending``. The check was run again after 2ca6d26 fixed how it
  keeps an endpoint of two path groups, with the same verdicts.
- The pin map in the release checkout still held release 1.0's west-edge
  pins, so ``make pin-map-check`` failed there; ``doc/pin_map.rst`` was
  written again from this layout (4877ec6).
- SRAM timing and power rest on typical-only views and are estimates. The
  top's IR figure rests on the integration notes' bump positions.
- Two tile mutants survive, argued equivalent in the design review.
- The top's worst setup slack at SS in ``func`` is a scan chain's tail
  lockup latch borrowing 63 ps of its open phase, which the timer reports
  as 0.00 ps. It is met, but the figure no longer shows the flip-flop
  paths' +51.6 ps.
