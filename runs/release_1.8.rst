Release 1.8
===========

Release 1.8 keeps release 1.7's RTL and layouts. CI runs sign-off's lock
check on all four levels, release 1.6's change stage is in the tree again
outside the build, and the top-level testbench is the locked copy. The
design review's section on the commit protocol repair describes its cases
in the project's own terms.

Every figure below comes from run r18-release: ``make release`` in a clean
checkout of commit aa6b106 beside the shared lock, with an empty
``build/`` (05:20 to 07:50 UTC on 26 December). ``make release``
runs::

  make signoff SIGNOFF_FLAGS=--release
  make handoff handoff-consistency handoff-cases HANDOFF_SPEF_pdaf_top=build/signoff/pdaf_top/parasitics
  make pin-map-check
  make g1200-handoff g1200-handoff-consistency g1200-handoff-cases
  make g1200-pin-map-check

The commits after aa6b106 change documents, records and pictures only.

Runs of the release
-------------------

==============  ========  ===========================================================
Run             Commit    Outcome
==============  ========  ===========================================================
lock-case       aa6b106   a copy of the tree with ``signoff/pdaf_top_1200.toml``
                          including a copy of its limits
                          (``signoff/pdaf_top_1200_easy.limits.toml``), not
                          committed: ``signoff run --only lock`` passed on
                          ``pdaf_tile``, ``pdaf_top`` and ``pdaf_tile_1200`` and
                          failed on ``pdaf_top_1200``; ``make ci-signoff`` on the
                          copy stopped there (below)
ci-1            aa6b106   ``.ci/run`` on a clean clone, CI=true and an empty HOME,
                          beside the release run: passed in 22 minutes ("ci: every
                          step passed"), the lock check passing on all four levels
r18-release     aa6b106   the release run, below
==============  ========  ===========================================================

The lock check in CI
--------------------

``make ci`` runs ``signoff run --only lock,design,bench`` on
``pdaf_tile_1200`` and ``pdaf_top_1200`` and ``--only
lock,design,bench,coverage,mutants`` on ``pdaf_tile`` and ``pdaf_top``.
The lock check compares every locked file on each level, and holds that
the configuration named includes its own locked limits. On the copy
whose 1.2 GHz top includes a copy of its limits, ``make ci-signoff``
(``CI_JOBS=4``) ran::

  signoff run signoff/pdaf_tile.toml ...        PASS  lock         3 of 3 items passed
  signoff run signoff/pdaf_top.toml ...         PASS  lock         3 of 3 items passed
  signoff run signoff/pdaf_tile_1200.toml ...   PASS  lock         3 of 3 items passed
  signoff run signoff/pdaf_top_1200.toml ...    FAIL  lock         2 of 3 items passed
          fail limits: 1 locked limits files of this name are not included: signoff/pdaf_top_1200.limits.toml
  SIGNOFF FAIL pdaf_top_1200 (not signed off): 2 passed; failed: lock
  make: *** [Makefile:307: ci-signoff] Error 1

Release 1.6's change stage
--------------------------

``eco/``, ``signoff/pdaf_top_eco.toml``, ``signoff/pdaf_top_1200_eco.toml``,
``designs/pdaf_top_eco.json``, ``designs/pdaf_top_1200_eco.json`` and
``tests/cases/checks/malformed_skid_ungated.patch`` are as they were at
commit 7170c68 (tag ``v1.6``), where they run: its ``make release`` builds
release 1.5's routed tops, which are the stage's start, and signs off the
changed tops ``pdaf_top_eco`` and ``pdaf_top_1200_eco`` (run
r16-release-3, ``runs/release_1.6.rst``). At this commit the Makefile
includes none of ``eco/``, and ``make signoff``, ``make release`` and CI
do not run them. Their locked limits are included again by their
configurations; ``signoff run --only lock`` passed on both in the
development checkout. The stage was not run in this release.

The top-level testbench
-----------------------

``tb/pdaf_top_tb.sv`` is the locked copy. It differs from release 1.7's
bench in the comments above ``test_write_behind_commit``,
``test_commit_with_open_write``, ``test_write_at_commit_return`` and the
slow-core test, and nowhere else. ``signoff lock`` in the development
checkout: ``0 of 16 locked files are missing or changed``, ``LOCK PASS``.

Verdicts of the release run
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` (128 minutes)::

  SIGNOFF PASS pdaf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: every check passed        (both grades)
  signoff: every step passed

The lock check passed on every level (``PASS  lock  3 of 3 items
passed``). ``record`` passed on every level against ``runs/signoff.csv``,
whose tops' rows come from run r17-dev.

All four final DEFs equal release 1.7's (run r17-release-2) by SHA-256::

  pdaf_tile       d08d4ca2166f5f83      pdaf_top        82a801288dc2bc35
  pdaf_tile_1200  fefb885a07646e14      pdaf_top_1200   bb6c874517446371

Every figure in the four levels' ``report.json`` equals run
r17-release-2's except the bench's simulation time
(``rtl_simulation_s``): the top bench took 51.7 s at 1.125 GHz and
53.4 s at 1.2 GHz (r17-release-2: 65.9 and 66.0 s), the tile bench 2.0
and 2.7 s.

Hand-off (both grades, after the sign-off)::

  handoff timing: PASS                                   (pdaf_top with pdaf_tile, 1.125 GHz)
  ok   pdaf_tile Liberty SS setup at  92 ports: largest difference  -0.3 ps (est_valid)
  check cases: handoff_timing_endpoint failed as it must: FAIL  pdaf_tile func FF hold at est_valid (output hold) differs by 35.2 ps
  pin map: doc/pin_map.rst matches build/pdaf_top/5_final.def
  handoff timing: PASS                                   (1.2 GHz)
  ok   pdaf_tile Liberty SS setup at  92 ports: largest difference  -0.3 ps (est_data[7])
  check cases: handoff_timing_endpoint failed as it must: FAIL  pdaf_tile func FF hold at est_valid (output hold) differs by 35.8 ps
  pin map: doc/pin_map.rst matches build/g1200/pdaf_top/5_final.def
  release: every step passed                             (07:50 UTC)

Every other hand-off case (the abstract's notch and pin, the missing
netlist) failed as it must in both grades.

Figures
-------

The figures are those of ``runs/release_1.7.rst``, section Figures, which
this run repeated: power on the workload 7.58 / 117.30 mW (tile / top,
1.125 GHz) and 7.97 / 121.55 mW (1.2 GHz); flip-flop setup at func SS
+60.4 / +48.2 ps and +38.6 / +38.7 ps; hold +6.1 / +6.5 ps and +6.6 /
+7.1 ps; flat hold at FF 4.56 ps (between the levels 39.7 ps) and 7.09 ps
(43.5 ps); launch after capture at the top, SS, 24.3 and 22.2 ps; tile
port budgets at SS 298.1 in and 344.9 out, and 259.5 and 218.6 ps.
