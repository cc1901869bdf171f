Release 1.0
===========

Release 1.0 delivers the layout that ``make signoff`` built from an empty
``build/`` in a clean checkout of commit 8f5c84b (run m3-clean). The
checkout was then moved to commit e8e6aa9, which adds the hand-off scripts,
the release target and run records and changes no input of the layout or of
sign-off's design, bench and layout checks, and the remaining release steps
ran on the same build. The stages' content hashes left every layout stage
up to date. The tag ``v1.0`` is on the commit that holds this record; its
flow, RTL, constraints and sign-off configuration equal those of 8f5c84b
except ``signoff/pending``, whose row text was refined.

Commands and verdicts
---------------------

=============================================  =======  ===================================
Command                                        Time     Verdict
=============================================  =======  ===================================
``make signoff`` (8f5c84b, empty ``build/``)   37 min   ``SIGNOFF PASS pdaf_tile``,
                                                        ``SIGNOFF PASS pdaf_top``; own
                                                        checks pass but ``own-clocks`` at SS;
                                                        ``signoff: a step failed``
``make release-signoff`` (e8e6aa9):            30 min   ``SIGNOFF PASS pdaf_tile`` (28
``signoff run ... --release`` on both levels,           checks, ``record`` included),
each with its own ``--out``                             ``SIGNOFF PASS pdaf_top`` (30
                                                        checks, ``levels`` and ``record``
                                                        included)
``make handoff``                               2 min    both abstracts PASS, every view written
``make handoff-consistency``                   1 min    ``handoff timing: FAIL``, 19 of 20
                                                        comparisons within 8.9 ps
``make handoff-cases``                         1 s      every case failed as it must
``make pin-map-check``                         1 s      PASS after ``make pin-map`` wrote
                                                        ``doc/pin_map.rst`` from this DEF
=============================================  =======  ===================================

Figures
-------

=======================================  ====================  ====================
Figure                                   ``pdaf_tile``         ``pdaf_top``
=======================================  ====================  ====================
setup, func SS                           0.00 ps               +73.7 ps
setup, shift SS                          +692.6 ps             +382.2 ps
hold, FF (both modes)                    +8.1 ps               +8.1 ps
inter-level hold, flat, FF               n/a                   +56.8 ps
IR drop (static)                         0.26%                 2.23% (VSS), 2.01% (VDD)
power on the workload, TT                7.48 mW               170.8 mW
die area                                 4,807 um2             122,068 um2
cell area without fill, taps, macros     2,785 um2             3,751 um2
router and DRC markers                   0, 0                  0, 0
cells                                    14,570 logic          14,299 logic, 130,859 both levels
mutants (all, control)                   29 of 30, 19 of 20    30 of 30, 20 of 20
coverage (lines, branches)               100%, 100%            99.8%, 99.7%
=======================================  ====================  ====================

Listed misses
-------------

- ``own-clocks``: the top's side of the tile ports misses the 400 ps port
  budget at SS, up to 536.1 ps from tile 6's estimate outputs to the
  collector and 475.6 ps into tile 7. Flat timing meets setup on these
  paths. Three attempts are in the record of Milestone 3. The row stands in
  ``signoff/pending``.
- Hand-off consistency: the tile's shift-mode hold at SS reads 9.5 ps more
  from the delivered views than in sign-off, which times the flip-flops' D
  pins with the kit's ``when`` conditions taken out.
- The spine and input-stage fences hold no flip-flop (design review, L3).
- SRAM timing and power rest on typical-only views and are estimates. The
  top's IR figure rests on the integration notes' bump positions.
- Two tile mutants survive, argued equivalent in the design review.
