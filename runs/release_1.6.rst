Release 1.6
===========

Release 1.6 makes a change of function in metal alone on release 1.5's
routed tops, at both grades: every output word with ``malformed`` set
carries output confidence 0. The changed tops are the levels
``pdaf_top_eco`` and ``pdaf_top_1200_eco``; release 1.5's four levels stay
as they are and signed off, so ``make signoff`` signs off six levels. The
project's ``rtl/`` and ``model/`` keep release 1.5's function;
``eco/malformed_confidence.patch`` changes a copy of both
(``build/eco/src``). Release 1.5 stays buildable and signed off at tag
``v1.5``.

Every sign-off figure below comes from run r16-release-3: ``make release``
in a clean checkout of commit 47baae1, on the build that run r16-release-2
had made from an empty ``build/`` in a clean checkout of commit 702c95d
(started 11:04 UTC on 25 December). The one commit between them changes
only the sign-off recipe of the Makefile, so every stage of the flow and
of the change was up to date by its content hash, and r16-release-3 ran
the sign-off and everything after it. ``make release`` runs::

  make signoff SIGNOFF_FLAGS=--release
  make handoff handoff-consistency handoff-cases HANDOFF_SPEF_pdaf_top=build/signoff/pdaf_top/parasitics
  make pin-map-check
  make g1200-handoff g1200-handoff-consistency g1200-handoff-cases
  make g1200-pin-map-check
  make eco-handoff eco-handoff-consistency eco-handoff-cases eco-pin-map-check
  make g1200-eco-handoff g1200-eco-handoff-consistency g1200-eco-handoff-cases g1200-eco-pin-map-check

The commits after 47baae1 change documents, records and pictures only.

Runs of the release
-------------------

==============  ========  ===========================================================
Run             Commit    Outcome
==============  ========  ===========================================================
rep16           47a50ee   a clean build of tag ``v1.5``'s 1.2 GHz grade
                          (``make g1200-top-gds``): final DEF, database, netlist and
                          GDS of ``pdaf_top_1200`` and the tile's DEF and GDS
                          byte-equal to run r15-release-3's (review E3)
dev-1           58dfb1e   first change stage on the development build: 33 nets
                          touched; at 1.2 GHz seed 0 moved two neighbours' wiring
                          (``net1104``, ``net3707``, at the A3 and B2 pins of the
                          AO32 beside its changed A2); holding the other nets as not
                          to be touched, or routing them first, did not stop it; the
                          spare cell takes over each replaced net's driver pin
                          instead (25 nets), seed 1 held every net
dev-2           635ff2f   sign-off in full on both changed tops: ``frozen`` failed on
                          M1 (the new VIA12 enclosures), the bench's workload run
                          failed on a case that another make of the other grade was
                          writing (the copy is now one for both grades), and at
                          1.125 GHz ``electrical`` failed at 0.342 ns of slew on the
                          ``malformed`` net's eight new NOR inputs (limit 0.32 ns);
                          DRC, LVS, ``equiv``, ``rtl``, ``slack`` and the rest passed
dev-3           62e54fc   the ``malformed`` net's new loads behind a spare buffer at
                          1.125 GHz; sign-off's ``frozen`` counted 28 nets against 27,
                          an SRAM output net's jog moved, which the stage's print of
                          wire lengths had missed
r16-release-1   654fef7   ``make release``, clean, stopped by hand when dev-3 showed
                          the 28th net
dev-4           702c95d   the stage holds every net wire by wire and tries the free
                          buffers in turn: the fifth (``spare_g015``) held every net;
                          ``frozen``, ``electrical`` and ``slack`` passed on it
r16-release-2   702c95d   ``make release``, clean: every stage of both grades and both
                          changes built from an empty ``build/``; each sign-off run
                          refused ``--release`` with ``--record`` ("CI and releases
                          compare figures with the record; write it in a run of your
                          own"); stopped by hand
r16-release-3   47baae1   the release run, below
ci-1, ci-2      635ff2f,  ``.ci/run`` on clean clones (empty HOME, CI=true), beside the
                702c95d   development and release runs
==============  ========  ===========================================================

What changed
------------

The RTL change is one line of the output stage's word assembly: the
confidence field becomes ``group_head[1] ? 8'd0 : in_confidence``, where
``group_head[1]`` is the ``malformed`` bit of the group at the head of the
output stage, and the model's word takes 0 for the confidence of a
malformed group. Both hunks are in ``eco/malformed_confidence.patch``,
which ``make eco-src`` applies to a copy of ``rtl/`` and ``model/``.

The changed RTL, synthesized again with release 1.5's settings (six
threads, the grade's released tile views), is the reference netlist of
each changed top. ``eco/derive_patch.py`` evaluates both netlists with the
same random values of every register, input port and macro output
(4,096 patterns at a time) and compares 4,704 points: every register's
next state, output port and macro input. Exactly 16 registers differ in
each grade, ``u_output.skid_data[16..23]`` and ``u_output.out_data[16..23]``.
In the released netlist each confidence bit reaches them through an
inverter of ``u_normalizer.final_confidence[i]``'s QN; in the reference
through ``NOR2(QN, X)``, where X is the ``malformed`` bit, which exists as
the net at the D pin of ``u_output.skid_data[29]``. The released netlist
with the eight NOR2 of ``eco/confidence_patch.txt`` matches the reference
at every point for three seeds. One bit at 1.125 GHz, gate by gate
(``runs/change_1.6/pdaf_top_eco/difference.txt`` has all 16)::

  u_back_end.u_output.skid_data[16]$_DFF_P_, released: D
    _07451_ <- INVx1_ASAP7_75t_L _17931_ (A=_00143_)
      _00143_ <- DFFHQNx1_ASAP7_75t_L u_back_end.u_normalizer.final_confidence[0]$_DFF_P_/QN
  u_back_end.u_output.skid_data[16]$_DFF_P_, reference: D
    _07495_ <- NOR2x1_ASAP7_75t_L _18050_ (A=_00253_, B=_07494_)
      _00253_ <- DFFHQNx1_ASAP7_75t_L u_back_end.u_normalizer.final_confidence[0]$_DFF_P_/QN
      _07494_ <- INVx1_ASAP7_75t_L _18049_ (A=_07493_)
        _07493_ <- OA331x1_ASAP7_75t_L _18048_ (... group_read and g_group[0..3].value[1] ...)
  Patch
    eco_confidence_0 = NOR2(A=u_back_end.u_normalizer.final_confidence[0]$_DFF_P_/QN, B=_18095_/Y),
      in place of _17931_/Y at u_back_end.u_output.skid_data[16]$_DFF_P_/D, _17933_/A2

The change stage (``eco/top_confidence.tcl``, ``make eco-top`` and ``make
g1200-eco-top``) reads release 1.5's routed top as make rebuilds it, after
``eco/check_start.sh`` has held its final DEF to the SHA-256 recorded in
``eco/release_1.5.sha256``::

  start: build/pdaf_top/5_final.def equals release 1.5's pdaf_top/5_final.def (SHA-256 bbc91af42df42462)
  start: build/g1200/pdaf_top/5_final.def equals release 1.5's g1200/pdaf_top/5_final.def (SHA-256 3bfad946c6cf5751)

It maps each NOR2 onto the ``nor2``, or the ``oai22`` with B1 and B2 left
on the tie-high, of the complete group nearest the gate's loads and
confidence register, and lifts only the patch's pins from their ties.
Every load of each replaced confidence net moves (the skid register's D,
at 1.2 GHz the hold buffer in front of it, and the output register's
AO32 input) and no scan-in pin sits on those nets, so the spare cell
takes over the net's driver pin and the released inverter's output is
left open; the confidence registers' QN nets, which also feed scan-in
pins, only gain the NOR2's input. At 1.125 GHz the ``malformed`` net's
eight new loads sit behind a spare buffer (below). The stage routes the
touched nets alone in one session of small edits, puts the fill back,
holds every cell to the released layout (name, master, place,
orientation and status) and every other net's wiring wire by wire, and
tries the router's seeds and, at 1.125 GHz, the free spare buffers in
order of distance until every other net holds::

  pdaf_top_eco:      change: seed 0, buffer choice 0, moved the wiring of 1 other nets: _04851_   (spare_g014_buf, 4.4 um)
  pdaf_top_eco:      change: seed 0, buffer choice 1, moved the wiring of 1 other nets: _04851_   (spare_g013_buf, 32.5 um)
  pdaf_top_eco:      change: seed 0, buffer choice 2, moved the wiring of 2 other nets: net11252 net11270   (spare_g023_buf, 31.9 um)
  pdaf_top_eco:      change: seed 0, buffer choice 3, moved the wiring of 1 other nets: _04851_   (spare_g005_buf, 38.9 um)
  pdaf_top_eco:      change: _07615_ buffered on spare_g015_buf into _07615__eco, 38.6 um from its driver
  pdaf_top_eco:      change: every other net's wiring held
  pdaf_top_eco:      change: no cell added, removed, moved or resized
  pdaf_top_eco:      change: 0 pins over their slew limit, 0 over their load limit
  pdaf_top_1200_eco: change: seed 0, buffer choice 0, moved the wiring of 2 other nets: net1104 net3707
  pdaf_top_1200_eco: change: every other net's wiring held   (seed 1)
  pdaf_top_1200_eco: change: no cell added, removed, moved or resized

``_04851_`` is an SRAM output net whose M6 jog beside ``spare_g083`` the
router moved to make way for the buffered net; the wire-by-wire print
found it, where a first print of lengths and counts had not (dev-3).

Why a buffer at 1.125 GHz: sign-off's electrical check of the first
changed 1.125 GHz top read 0.342 ns of slew at SS on ten pins of the
``malformed`` net (the eight NOR inputs in four groups up to 33 um apart,
behind the released INVx1), against 0.32 ns. Behind ``spare_g015``'s
BUFx2 the worst slew of the changed top is 0.221 ns, on a released net
(dev-4). The 1.2 GHz top read 0.285 ns without a buffer and takes none;
with the nearest buffer every seed there moved a spare flip-flop's scan
net in ``spare_g013``.

The bench and cases
-------------------

``make eco-cases`` writes the top cases with the changed model's generators
into ``build/eco/src/tests/cases``, and ``make eco-bench`` the locked
bench's copy that finds its cases there. Its diff against the locked
bench, which the rule holds to one changed line::

  @@ -271,7 +271,7 @@
       whole_words = MAX_WORDS;
  -    folder = {"tests/cases/", name};
  +    folder = {"build/eco/src/tests/cases/", name};

``make eco-cases-compare`` (in CI) holds every case without a malformed
group byte-equal to the released one (review E5): top_commit, top_edges,
top_lengths, top_one_window, top_queue, top_restart, top_vertical,
top_weights and top_workload are byte-equal; top_malformed differs only in
the confidence of 2,432 malformed words of 4 groups (2,411 of them above 0
in release 1.5). It holds a malformed group of each kind that emits words:
a length not a multiple of 8 (group 1, 264 words; group 10, 8 words), no
TLAST by CMAX-1 (group 3, 2,048 words) and TUSER after the first beat
(group 5, 112 words). ``make eco-bench-cases`` (in CI)::

  eco bench: changed RTL, +test=malformed +seed=3
  eco bench: PASS, 3200 words checked, input held by TREADY for 0 cycles
  check cases: eco_bench_release failed as it must: eco bench: FAIL, top_malformed word 232 (group 1, length) is malformed with confidence 124, expected 0; all 20 errors shown are of this kind
  check cases: eco_bench_skid failed as it must: eco bench: FAIL, top_malformed word 236 (group 1, length) is malformed with confidence 131, expected 0; all 20 errors shown are of this kind

The second failing case runs a change that gives 0 only to words going
straight into the output register and leaves the skid register's words
their confidence (``tests/cases/checks/malformed_skid_ungated.patch``):
the malformed test's random back-pressure holds malformed words in the
skid register.

The change's figures
--------------------

Spare cells used, by group, with the distance from each cell to its two
loads (the skid path's and the output register's)::

  pdaf_top_eco:      spare_g023 nor2 6.8/8.1 um, oai22 8.3/8.9 um; spare_g083 nor2 27.8/28.6, oai22 26.5/26.8;
                     spare_g022 nor2 28.7/27.9, oai22 30.1/29.5; spare_g029 nor2 33.0/33.1, oai22 33.1/33.2;
                     spare_g015 buf 38.6 um from the malformed net's inverter (drives the eight NOR inputs)
  pdaf_top_1200_eco: spare_g014 nor2 17.8/17.3, oai22 20.3/21.3; spare_g023 nor2 22.8/23.2, oai22 17.8/18.1;
                     spare_g022 nor2 31.0/30.0, oai22 28.2/27.9; spare_g013 nor2 30.3/30.1, oai22 33.3/33.0

Nets rerouted (``eco/wire_diff.py`` against release 1.5's final DEF, equal
to sign-off's ``nets_rerouted``): at 1.125 GHz the eight confidence
registers' QN nets, the ``malformed`` net and its buffered copy, the eight
confidence nets and the tie nets of the groups used (27); at 1.2 GHz the
same without the buffer's two nets (25). Components, pins and the supply
grid are equal to release 1.5's. Wiring changed on each layer, in um of
wire and in vias (each changed layer is a new mask; the new VIA12 draw
their enclosures on M1 too)::

  Layer   pdaf_top_eco added / removed   pdaf_top_1200_eco added / removed
  M2          28.71 / 26.15 um               24.68 / 21.83 um
  M3          42.53 /  7.75                 124.03 /  7.34
  M4          49.15 / 25.16                 168.25 / 19.58
  M5          28.56 /  0.00                  47.54 /  0.00
  M6         255.37 /  0.00                 153.70 /  0.00
  M7         325.12 /  0.00                 159.10 /  0.00
  VIA12          39 / 39                        36 / 36
  VIA23          76 / 35                        63 / 34
  VIA34          55 / 19                        50 / 12
  VIA45          41 /  0                        35 /  0
  VIA56          43 /  0                        24 /  0
  VIA67          50 /  0                        17 /  0

The changed masks are M1 to M7 and V1 to V6; M8, M9, V7 to V9 and every
base layer are release 1.5's, which sign-off's ``frozen`` holds (its
``layers`` list).
Verdicts
--------

``make signoff SIGNOFF_FLAGS=--release`` (every level under the release
bars, which compare each level's figures with the committed
``runs/signoff.csv``) started 12:13 UTC; all six levels passed::

  SIGNOFF PASS pdaf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pdaf_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pdaf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS pdaf_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

The changed tops' figures beside the released tops' (the released levels'
figures equal run r15-release-3's)::

  pdaf_top:          power_mw=117.53 setup_slack_ns=0.020455 hold_slack_ns=0.004095 synth_cells=14485 wire_length_um=4.0117e+05
  pdaf_top_eco:      power_mw=117.54 setup_slack_ns=0.02047  hold_slack_ns=0.004095 synth_cells=14574 wire_length_um=4.0184e+05
  pdaf_top_1200:     power_mw=121.1  setup_slack_ns=0.043635 hold_slack_ns=0.00481  synth_cells=14679 wire_length_um=3.9278e+05
  pdaf_top_1200_eco: power_mw=121.1  setup_slack_ns=0.043635 hold_slack_ns=0.003278 synth_cells=14468 wire_length_um=3.934e+05

(``synth_cells`` of a changed top counts its reference netlist.) ``frozen``
on both changed tops: ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 27 and 25, each
the patch's net count and its configuration's goal; the base layers, the
clock tree and the layers M8, M9, V7, V8 and V9 unchanged. ``equiv``
proved each changed top against its reference netlist and ``rtl`` against
the changed RTL (``scan_en`` held at 0); ``levels`` read release 1.5's
tile runs of this run; ``bench``, ``coverage``, ``mutants`` (30 of 30 and
20 of 20) and ``gatesim`` ran the locked bench's copy on the changed
cases; ``electrical`` passed at 1.125 GHz with the ``malformed`` net
behind ``spare_g015``'s buffer; ``drc`` and ``lvs`` passed.

Own checks of the changed 1.125 GHz top (``make eco-checks``)::

  flat timing: PASS, func SS, setup -0.00 ps, hold 10.66 ps, inter-level hold 98.1 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 6.08 ps, inter-level hold 35.6 ps
  clock report: top clk_core setup paths, launch after capture          26.8 ps (SS), 18.5 ps (FF), limit at most 27 ps, ok
  clock report: top clk_core hold paths, capture after launch           24.9 ps (SS), 25.3 ps (FF), limit at most 30 ps, ok
  clock report: top clk_ring hold paths, capture after launch           18.4 ps (SS), 29.9 ps (FF), limit at most 30 ps, ok
  clock report: g_tile[4].u_tile clk_core input max delay              371.0 ps, limit at most 400.0 ps, ok
  scan shift: PASS, 17 chains of pdaf_top
  reset xcheck: PASS, 5 control outputs of pdaf_top known after reset
  sram pulses: PASS on build/signoff/pdaf_top_eco/layout/final.v: structure PASS, simulation PASS
  spares: PASS, 85 groups, 170 spare flops on chains, worst reach 24.73 of 30.0 um, 9 cells used, 42.81 um to complete groups after the change
  own checks: every check passed
  wire diff: 27 nets with changed wiring (1 new, 0 removed), wiring changed on M2 M3 M4 M5 M6 M7, vias VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
  path slacks: 25 changed paths, worst setup 296.4 -> 266.1 ps, worst hold 14.8 -> 21.5 ps
  check cases: eco_spare_open_input failed as it must:   FAIL  listed pins of used cells on their nets, inputs driven, outputs loaded: spare_g015_buf/A on no net, not _07615_
  check cases: eco_spare_lifted_tie failed as it must:   FAIL  other inputs of used cells on their ties: spare_g023_oai22/B1 on _00144_, not spare_g023_hi
  check cases: eco_spare_unlisted failed as it must:   FAIL  logic inputs of cells off the used list tied: ... spare_g015_buf/A on _07615_, not spare_g015_hi
  check cases: eco_derive_crossed failed as it must: derive: FAIL, the patched netlist differs from the reference
  check cases: eco_start_changed failed as it must: start: FAIL, build/cases/eco/start_changed.def has SHA-256 bb434b32...
  check cases: eco_start_stage failed as it must: start: FAIL, build/pdaf_top/5_final.def has SHA-256 bbc91af4..., release 1.5's ... has 00000000...

Own checks of the changed 1.2 GHz top (``make g1200-eco-checks``)::

  flat timing: PASS, func SS, setup -0.00 ps, hold 16.45 ps, inter-level hold 110.2 ps
  flat timing: PASS, func FF, setup -0.00 ps, hold 5.05 ps, inter-level hold 41.0 ps
  clock report: top clk_core setup paths, launch after capture          22.1 ps (SS), 24.3 ps (FF), limit at most 27 ps, ok
  clock report: top clk_core hold paths, capture after launch           16.8 ps (SS), 28.0 ps (FF), limit at most 30 ps, ok
  clock report: top SRAM clock lead, mean register less latest SRAM     61.8 ps (SS), 56.5 ps (FF), limit at least 28 ps, ok
  scan shift: PASS, 17 chains of pdaf_top
  sram pulses: PASS on build/signoff/pdaf_top_1200_eco/layout/final.v: structure PASS, simulation PASS
  spares: PASS, 85 groups, 170 spare flops on chains, worst reach 24.35 of 30.0 um, 8 cells used, 52.06 um to complete groups after the change
  own checks: every check passed
  wire diff: 25 nets with changed wiring (0 new, 0 removed), wiring changed on M2 M3 M4 M5 M6 M7, vias VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
  path slacks: 25 changed paths, worst setup 270.2 -> 255.6 ps, worst hold 12.1 -> 21.8 ps
  check cases: eco_spare_open_input failed as it must:   FAIL  ... spare_g014_nor2/A on no net, not _00143_
  check cases: eco_spare_lifted_tie failed as it must:   FAIL  ... spare_g014_oai22/B1 on _00144_, not spare_g014_hi
  check cases: eco_spare_unlisted failed as it must:   FAIL  ... spare_g014_nor2/A on _00143_, not spare_g014_lo
  check cases: eco_derive_crossed failed as it must: derive: FAIL, the patched netlist differs from the reference
  check cases: eco_start_changed failed as it must: start: FAIL, build/g1200/cases/eco/start_changed.def has SHA-256 31393932...
  check cases: eco_start_stage failed as it must: start: FAIL, build/g1200/pdaf_top/5_final.def has SHA-256 3bfad946..., release 1.5's ... has 00000000...

``make signoff`` ended "signoff: every step passed" after 112 minutes.

The own checks of both released grades passed as in release 1.5
("own checks: every check passed" twice, the same figures as run
r15-release-3's).

Hand-off of both grades' released tops and of both changed tops, with
their consistency runs, cases and the pin map check::

  handoff timing: PASS                                                   (pdaf_tile and pdaf_top)
  pin map: doc/pin_map.rst matches build/pdaf_top/5_final.def
  handoff timing: PASS                                                   (1.2 GHz grade)
  pin map: doc/pin_map.rst matches build/g1200/pdaf_top/5_final.def
  handoff timing: PASS                                                   (pdaf_top_eco with pdaf_tile)
  pin map: doc/pin_map.rst matches build/eco/pdaf_top/5_final.def
  handoff timing: PASS                                                   (pdaf_top_1200_eco with pdaf_tile_1200)
  pin map: doc/pin_map.rst matches build/g1200/eco/pdaf_top/5_final.def
  release: every step passed

``make release`` ran from 12:13 to 14:33 UTC (140 minutes); r16-release-2's
flow and change stages before it took 27 minutes from an empty build. Every
one of the 28 check cases of the run failed as it must. CI (``.ci/run``
with an empty HOME and CI=true) passed on clean clones of 635ff2f (ci-1,
41 minutes) and 702c95d (ci-2, 17 minutes), beside the development and
release runs.

What was not done
-----------------

- The release did not run from one ``make`` on an empty build: run
  r16-release-2 built every stage from empty at 702c95d and its sign-off
  runs refused ``--release`` with ``--record``; r16-release-3 ran at the
  next commit, 47baae1, on that build, with every stage up to date by its
  content hash. The changed tops' final DEFs of that build equal the
  development build's byte for byte, and both released tops' final DEFs
  equal release 1.5's.
- ``runs/signoff.csv`` was not written by the release run, since sign-off
  refuses ``--record`` under the release bars; its rows of the changed tops
  come from the development runs (dev-2 to dev-4), and the release's
  ``record`` check found every changed top's figures within 2% of them.
- The search of seeds and buffers is recorded try by try
  (``runs/change_1.6/*/stage.log``); it was not run on other layouts.
- Release 1.5's open items that need new base layers stay open (README):
  hold buffers above release 1.3, thin clock report margins (the changed
  1.125 GHz top launches 26.8 ps after capture at SS against 27 ps), the
  clock tree's reach to every spare flip-flop.
