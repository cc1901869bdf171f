Runs
====

Each row is one run of the flow that decided something. The records beside
this file give the paths, the diagnosis and the fix of each. Slacks are at
SS with scan flip-flops, clock gates, 5% OCV and 27 ps of setup uncertainty.
Area is the cell area without fill, taps and macros.

==================  =====  ==================  ========  ========  =========  ========  =====  ==========  =======
Run                 Level  Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Commit
==================  =====  ==================  ========  ========  =========  ========  =====  ==========  =======
m1-synth-32         tile   synthesis           -43       -4574     n/a        n/a       n/a    1902        386ac53
m1-synth-40         tile   synthesis           -3        n/a       n/a        n/a       n/a    2315        386ac53
m1-place            tile   detailed placement  0.00      0         n/a        n/a       n/a    2595        5ab9f7e
m1-place            top    detailed placement  +42.3     0         n/a        n/a       n/a    2203        5ab9f7e
m1-clock            tile   clock tree          0.00      0         +6.05      n/a       n/a    n/a         5ab9f7e
m1-clock            top    clock tree          -9.6      -17.7     +6.1       n/a       n/a    n/a         5ab9f7e
tile-route          tile   GDS, views          0.00      0         +5.15      0         0      2768        8d11385
tile-signoff-1      tile   sign-off: FAIL      0.00      0         +4.1       0         0      2768        27c7e5d
tile-signoff-2      tile   sign-off: PASS      0.00      0         +4.1       0         0      2768        8c8f658
tile-signoff-3      tile   sign-off: PASS      0.00      0         +4.1       0         0      2768        5e5fd0e
top-clock-2         top    clock tree          +103.7    0         +6.86      n/a       n/a    n/a         257a0d2
top-route-1         top    route: stopped      n/a       n/a       n/a        0         n/a    n/a         dd33249
top-route-2         top    GDS, views          +54.4     0         +5.50      0         0      3700        257a0d2
top-signoff-1       top    sign-off: FAIL      -332      -1668     +7.2       0         n/a    3733        41f3ef5
top-signoff-2       top    sign-off: FAIL      met       0         met        0         n/a    n/a         954fe42
top-signoff-3       top    sign-off: FAIL      +64.7     0         +5.4       0         0      3700        257a0d2
top-signoff-4       top    sign-off: PASS      +64.7     0         +5.4       0         0      3700        90bf093
m3-fences           top    sign-off: FAIL      +25.1     0         +4.7       0         0      3727        cb281bf
m3-clean            tile   sign-off: PASS      0.00      0         +8.1       0         0      2785        8f5c84b
m3-clean            top    sign-off: PASS      +73.7     0         +8.1       0         0      3751        8f5c84b
r11-trial-1         top    own-clocks: FAIL    n/a       n/a       n/a        n/a       n/a    n/a         n/a
r11-trial-5         top    sign-off subset     0.00      0         +7.3       0         n/a    3785        1034b81
r11-clean           tile   sign-off: PASS      0.00      0         +8.1       0         0      2785        cde3b9b
r11-clean           top    sign-off: PASS      0.00      0         +7.3       0         0      3785        cde3b9b
r12-clean           tile   ECO sign-off: PASS  0.00      0         +8.1       0         0      2785        a6c62b5
r12-clean           top    sign-off: PASS      0.00      0         +7.3       0         0      3785        a6c62b5
g1200-1             tile   sign-off: PASS      0.00      0         +7.1       0         0      2782        ef4e485
g1200-1             top    sign-off: PASS      +23.5     0         +8.0       0         0      3841        ef4e485
r13-clean           tile   sign-off: PASS      0.00      0         +7.1       0         0      2782        d892fc8
r13-clean           top    own-clocks: FAIL    +30.3     0         +9.4       0         0      3930        d892fc8
g1200-skew-20       top    own-clocks: FAIL    n/a       n/a       n/a        n/a       n/a    n/a         d892fc8
g1200-no-timing     top    own-clocks: FAIL    n/a       n/a       n/a        n/a       n/a    n/a         d892fc8
g1200-skew-50       top    own-clocks: FAIL    n/a       n/a       n/a        n/a       n/a    n/a         d892fc8
g1200-sink-16       top    own-clocks: FAIL    n/a       n/a       n/a        n/a       n/a    n/a         d892fc8
r13-release         tile   sign-off: PASS      0.00      0         +7.1       0         0      2782        b63e341
r13-release         top    sign-off: FAIL      +16.9     0         +6.6       0         0      3864        b63e341
r13-final           tile   sign-off: PASS      0.00      0         +8.1       0         0      2785        2b4b00c
r13-final           top    sign-off: PASS      0.00      0         +7.3       0         0      3785        2b4b00c
r13-final           tile   sign-off: PASS      0.00      0         +7.1       0         0      2782        2b4b00c
r13-final           top    sign-off: PASS      +5.2      0         +7.4       0         0      3845        2b4b00c
trial t5            top    clock tree          0.00      0         +6.03      n/a       n/a    n/a         b9b51c0
r14-release-1       tile   sign-off: PASS      0.00      0         +8.3       0         0      2790        a403176
r14-release-1       top    sign-off: FAIL      +34.7     0         +2.1       0         0      3816        a403176
trial tB2           top    GDS                 +44.3     0         +6.40      0         n/a    n/a         f30f0d3
trial tA            top    GDS                 0.00      0         +6.24      0         n/a    n/a         f30f0d3
r14-final           tile   sign-off: PASS      0.00      0         +8.3       0         0      2790        dca9fb1
r14-final           top    sign-off: PASS      +49.8     0         +6.4       0         0      3803        dca9fb1
r14-final           tile   sign-off: PASS      0.00      0         +7.1       0         0      2782        dca9fb1
r14-final           top    sign-off: PASS      0.00      0         +8.1       0         0      3858        dca9fb1
r14-release-3       tile   sign-off: PASS      0.00      0         +8.2       0         0      2790        7cad646
r14-release-3       top    own-clocks: FAIL    +32.3     0         +6.5       0         0      3887        7cad646
r14-release-3       tile   sign-off: PASS      n/a       n/a       n/a        0         0      n/a         7cad646
r14-release-3       top    own-clocks: FAIL    n/a       n/a       n/a        0         0      n/a         7cad646
r14-release-4       tile   sign-off: PASS      0.00      0         +8.2       0         0      2790        09c794a
r14-release-4       top    own-clocks: FAIL    +32.3     0         +6.5       0         0      3887        09c794a
r14-release-4       tile   sign-off: PASS      0.00      0         +7.1       0         0      2782        09c794a
r14-release-4       top    sign-off: PASS      0.00      0         +8.1       0         0      3858        09c794a
trial t26           top    GDS, own-clocks     +27.9     0         +6.21      0         n/a    n/a         5e0d40b
r14-release-6       tile   sign-off: PASS      0.00      0         +8.2       0         0      2790        5e0d40b
r14-release-6       top    sign-off: PASS      +33.4     0         +6.5       0         0      3894        5e0d40b
r14-release-6       tile   sign-off: PASS      0.00      0         +7.1       0         0      2782        5e0d40b
r14-release-6       top    sign-off: PASS      0.00      0         +8.1       0         0      3858        5e0d40b
dev-1               top    detailed placement  n/a       n/a       n/a        n/a       n/a    n/a         98e745c
dev-2               top    GDS                 +10.4     0         +6.20      0         n/a    n/a         ff7f1bc
dev-3               top    GDS                 +19.7     0         +6.07      0         n/a    n/a         de9d388
dev-3               top    GDS                 +37.4     0         +6.35      0         n/a    n/a         de9d388
r15-release-1       tile   sign-off: PASS      n/a       n/a       n/a        0         0      n/a         de9d388
r15-release-1       top    own-flat: FAIL      n/a       n/a       n/a        0         0      n/a         de9d388
r15-release-1       tile   sign-off: PASS      n/a       n/a       n/a        0         0      n/a         de9d388
r15-release-1       top    own-flat: FAIL      n/a       n/a       n/a        0         0      n/a         de9d388
r15-release-3       tile   sign-off: PASS      0.00      0         +6.1       0         0      2822        c43c2db
r15-release-3       top    sign-off: PASS      +20.5     0         +4.1       0         0      4079        c43c2db
r15-release-3       tile   sign-off: PASS      0.00      0         +6.6       0         0      2823        c43c2db
r15-release-3       top    sign-off: PASS      +43.6     0         +4.8       0         0      4039        c43c2db
r16-release-3       tile   sign-off: PASS      0.00      0         +6.1       0         0      2822        47baae1
r16-release-3       top    sign-off: PASS      +20.5     0         +4.1       0         0      4079        47baae1
r16-release-3       eco    sign-off: PASS      +20.5     0         +4.1       0         0      4079        47baae1
r16-release-3       tile   sign-off: PASS      0.00      0         +6.6       0         0      2823        47baae1
r16-release-3       top    sign-off: PASS      +43.6     0         +4.8       0         0      4039        47baae1
r16-release-3       eco    sign-off: PASS      +43.6     0         +3.3       0         0      4039        47baae1
r17-dev             tile   sign-off: PASS      0.00      0         +6.1       0         0      2822        9c751b6
r17-dev             top    own checks: FAIL    0.00      0         +1.3       0         0      4061        9c751b6
r17-dev             tile   sign-off: PASS      0.00      0         +6.6       0         0      2822        9c751b6
r17-dev             top    sign-off: PASS      +39.5     0         +6.1       0         0      4046        9c751b6
r17-release-2       tile   sign-off: PASS      0.00      0         +6.1       0         0      2822        7e3aeac
r17-release-2       top    sign-off: PASS      0.00      0         +6.5       0         0      4069        7e3aeac
r17-release-2       tile   sign-off: PASS      0.00      0         +6.6       0         0      2822        7e3aeac
r17-release-2       top    sign-off: PASS      +38.7     0         +7.1       0         0      4079        7e3aeac
r18-release         tile   sign-off: PASS      0.00      0         +6.1       0         0      2822        aa6b106
r18-release         top    sign-off: PASS      0.00      0         +6.5       0         0      4069        aa6b106
r18-release         tile   sign-off: PASS      0.00      0         +6.6       0         0      2822        aa6b106
r18-release         top    sign-off: PASS      +38.7     0         +7.1       0         0      4079        aa6b106
==================  =====  ==================  ========  ========  =========  ========  =====  ==========  =======

Records
-------

- ``m1_shift_count.rst``: the first full synthesis and the choice of
  ``NSHIFT``
- ``m1_placement.rst``: both levels through placement at 1.125 GHz
- ``tile_route.rst``: the tile from its clock tree to GDS, its own checks
  and the routed views for the top
- ``tile_signoff.rst``: the routed tile's full sign-off runs
- ``top_clock.rst``: the top's clock tree, and where the first cut's 4,036
  hold buffers came from
- ``top_route.rst``: the top from its clock tree to GDS
- ``top_signoff.rst``: the routed top's sign-off runs
- ``m3_closure.rst``: the frozen outline, the tile's ECO, hold margins, the
  clock report and the tile port budgets, the fence attempts (m3-fences
  failed on IR drop), and the clean ``make signoff`` (m3-clean)
- ``handoff_consistency.rst``: the hand-off views timed alone against
  sign-off
- ``release_1.0.rst``: the release run
- ``boundary_paths.rst``: the worst paths between the tiles and the top,
  part by part, on the layouts of releases 1.0 and 1.1
- ``g1200_paths.rst``: the 1.2 GHz grade, release 1.2's layouts timed at
  833.33 ps, the grade's first trial (g1200-1) and the clock tree trials of
  its top. The rows from g1200-1 on are the 1.2 GHz grade's levels, but
  for r13-final's first tile and top rows, which are release 1.2's.
- ``release_1.3.rst``: release 1.3, both grades (r13-clean, r13-release,
  and the release run r13-final)
- ``port_budgets.rst``: the causes of the tile port budget miss, the
  collector and flow changes, the trial layouts r11-trial-1 to 5 and the
  clean ``make signoff`` of release 1.1 (r11-clean)
- ``release_1.1.rst``: the release run of 1.1
- ``eco_1.2.rst``: the tile ECO of release 1.2 (a partial window's
  confidence is 0), its stage, the changed paths and the top on the changed
  tile's views
- ``release_1.2.rst``: the release run r12-clean
- ``sram_clock_trial_1.4.rst``: the SRAM clock gates through the 1.2 GHz
  top's clock stage (trials t1 to t5), what run r14-release-1 showed, and
  the trials tB1, tB2 and tA behind commit f30f0d3
- ``power_1.4.rst``: the power breakdown of releases 1.3 and 1.4
- ``tile_activity_1.4.rst``: the tile's registers that hold, on the random
  run and the sustained stream
- ``release_1.4.rst``: release 1.4, both grades on one RTL (r14-release-1
  to r14-release-6, r14-final, the trials of the 1.2 GHz top's register
  tree and trial t26 of the top ECO's clock leaf step)
- ``trace_1.4.rst``: release 1.4's hold buffers, clock leaves and 1.2 GHz
  setup margin traced on its layouts, and the trial of the clock stage's
  leaf step
- ``release_1.5.rst``: release 1.5, spare cells in both grades (dev-1 to
  dev-3, r15-release-1 to r15-release-3, and the second clean build of the
  top). The rows of each release run give the 1.125 GHz tile and top, then
  the 1.2 GHz tile and top; the dev rows are the flow's own figures of the
  top (dev-3: 1.125 GHz, then 1.2 GHz)
- ``release_1.6.rst``: release 1.6, the change in metal on both grades'
  tops (rep16, dev-1 to dev-4, r16-release-1 to r16-release-3); the rows
  of r16-release-3 give the 1.125 GHz tile, top and changed top (eco),
  then the 1.2 GHz ones. ``change_1.6/`` holds each changed top's
  difference, patch, used spare cells, changed paths and wiring
- ``release_1.7.rst``: release 1.7, the commit protocol repair and both
  grades laid out from the RTL (r17-dev, r17-release-1, r17-eco,
  r17-release-2); the rows of each run give the 1.125 GHz tile and top,
  then the 1.2 GHz ones
- ``release_1.8.rst``: release 1.8, release 1.7's layouts signed off
  again with the lock check in CI at both grades, release 1.6's change
  stage in the tree and the locked top-level bench (lock-case, ci-1,
  r18-release); the rows of r18-release give the 1.125 GHz tile and top,
  then the 1.2 GHz ones
