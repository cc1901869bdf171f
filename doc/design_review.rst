Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second review
of the plan added cases C1 to C6. Every entry below held for the plan, and the
fix is part of the specification. The last column names the testbench run,
model check or flow run that covers it. Bench runs are named by their
plusargs (``tile:test=...`` for the tile bench, ``top:test=...`` for the top
bench).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 2056-beat group, then the output stalled for 100 cycles: the next
       group overwrote four windows that the back pass had not read. A
       2056-beat group followed by a 24-beat group did the same without a
       stall.
     - high
     - Each row's two banks form one 512-word circular buffer, and a beat that
       completes a window waits while 512 words are held.
     - ``top:test=stalls`` (unequal and extreme lengths under long stalls)
   * - R2
     - Window ``w`` summed beats ``8w`` to ``8w+15`` against left beats 16
       earlier, so cost, index and texture span disagreed, and window 0 was
       built from replicated samples.
     - high
     - Window ``w`` is its left span ``8w-H`` to ``8w-H+15``, texture is taken
       over it, and only ``w >= WMIN`` is emitted.
     - model cases ``tile_shifted``, ``tile_edges``; ``tile:test=shifted``
   * - R3
     - ``row_right``, the row-start load, the half-end strobe and the minimum
       index each drove hundreds of pins from one flip-flop.
     - high
     - Register trees of equal depth, 16 sinks a flip-flop, neighbour costs
       carried through the minimum tree, clock gates per unit.
     - the fanout script on the placed tile
   * - R4
     - A toggle handshake: a core reset alone made the core copy stale
       configuration, and a ring reset alone made it commit the defaults.
     - high
     - A four-phase level handshake, and a reset of either domain aborts a
       pending commit in every node.
     - ``top:test=core_reset``, ``top:test=ring_reset``, ``top:test=resets``,
       ``tile:test=core_reset``, ``tile:test=ring_reset``, ``tile:test=resets``
   * - R5
     - One copy instant changed three groups, and tiles that synchronized the
       request themselves switched one group apart.
     - high
     - A broadcast commit packet, ``cfg_apply`` from the top with
       ``row_first``, and a parameter set carried by every group.
     - ``top:test=commit``
   * - R6
     - With four fraction bits in the weight, a zero-confidence restart gave a
       weight of 0 and then a depth of about 897 shifts.
     - medium
     - Seven fraction bits in the weight, depth 0 with ``zero_weight`` at a
       weight of 0, and saturation.
     - ``top:test=weights``; ``model/check_model.py``
   * - R7
     - The first beat's differences were formed while the delay lines still
       held the previous group.
     - medium
     - A register stage before the delay lines loads every entry on a row's
       first beat.
     - ``tile:test=rows``
   * - R8
     - A short group then a long one read 254 windows of state that nothing
       in the frame had written.
     - medium
     - The previous group's window count and a frame start decide a fresh
       start; both clear at a core reset.
     - ``top:test=vertical``
   * - R9
     - Four 77 um tiles and three 12 um channels did not fit the 330 um arm.
     - high
     - The outline follows from the tile row and the utilization.
     - the floorplan check and the placed layout picture
   * - R10
     - 52% counted as the top's own cells over the free area was unreachable.
     - medium
     - Cells, taps and macros over the core, over the L at the top.
     - the utilization script at both levels
   * - R11
     - The input stage's path to the spine ran under the notch.
     - medium
     - It uses the channel between the two middle tile columns.
     - global route of the top
   * - R12
     - One source point a bump gave 2.2% of top-level drop against 2.0%.
     - medium
     - 0.5% in the tile and 2.5% at the top, several source points under each
       pad.
     - sign-off ``ir`` at both levels
   * - C1
     - A 256-window group in bank 0, then 60-window groups: the third group in
       that bank either overwrote unread windows or stalled for 500 cycles.
     - high
     - The circular buffer of R1, with space counted over every unread group.
     - ``top:test=stalls``
   * - C2
     - A write of a new group and a read of an old one met in one
       single-port bank in the same cycle, at one of eight phases.
     - high
     - The read goes first and the write waits one cycle in a register.
     - ``top:test=stalls`` (stall starts 521 words apart, so they step through
       the eight phases)
   * - C3
     - A depth sum without fraction bits ignored ``(4 * 31) >>> 7`` and stuck
       at 0 with a valid weight.
     - medium
     - A 7-bit residue below the 20-bit depth sum.
     - ``top:test=weights``; ``model/check_model.py``
   * - C4
     - Sets chosen by bank bit changed under a group still being filtered,
       and the next group went back to the old set.
     - high
     - A set bit per group, and a commit waits while the set to be
       overwritten is in use.
     - ``top:test=commit`` (one commit made to wait)
   * - C5
     - A ring reset cleared configuration while the tiles copied it, so nodes
       disagreed until the next commit.
     - high
     - A ring reset loads the defaults only after the core side has seen the
       request fall, and an issued ``cfg_apply`` completes everywhere.
     - ``top:test=ring_reset`` (a reset in every ring cycle of a handshake)
   * - C6
     - Two one-window groups behind a stalled output: row 0 of the second read
       the state SRAM before row 7 of the first was written.
     - medium
     - Row 0 takes row 7's result register when the window index repeats.
     - ``top:test=malformed`` (one-window groups behind a held output)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The queue rule reserved an entry at a group's end and held back only a
       group's first beat. A ``TUSER`` beat can end a group at any beat, and
       ``TREADY`` is a flip-flop that cannot see ``TUSER`` in advance, so an
       81st group could enter the 80-entry queue.
     - medium
     - A group reserves its entry at its first window, and while 80 are
       reserved no beat is accepted. The 80th group can then stop in
       mid-group, which happens only with the output stalled.
     - ``top:test=queue_limit``, ``top:test=queue``
   * - L2
     - The specification said that both streams are low during a core reset,
       but the reset reaches them through its synchronizer, and a word was
       seen while ``rst_core_n`` was already low.
     - low
     - The specification states the bound, three ``clk_core`` edges after
       the fall (four when the synchronizer samples late), and what a
       transfer inside it means to the receiver.
     - ``top:test=reset_traffic`` and the bound check in every top run
   * - L3
     - The spine and input-stage fences were made before the scan swap,
       which replaces every flip-flop by a new instance, so they held none.
     - low
     - The fences are made after the swap, one for each tile column in the
       spine and one at the inner corner, and the floorplan check fails when
       a register of a fenced group lies outside its fence (it failed on the
       layout of release 1.0 for every tile and the input stage).
     - ``make check-top``, ``scripts/check_floorplan.tcl``
   * - L4
     - The top's side of the tile ports took more than its 400 ps at SS on
       the paths from the tiles' estimate outputs to the collector (up to
       536 ps) and into tile 7 (476 ps). Each ``est_valid`` selected 27
       load-or-shift capture registers behind the pin, repair built buffer
       chains on detours to them, and the top's flow saw the tiles' real
       views with up to 300 ps of slack, so nothing held those paths short.
     - medium
     - A plain spine register behind every tile output (L6), fences after
       the scan swap (L3), and the flow's constraints time every tile port
       against its budget in place of the views. The ring clock's tree is
       built without skew on purpose, which the fenced reset leaves had
       pushed over the 30 ps hold limit.
     - ``make own-clocks``, ``make boundary-paths``
   * - L5
     - The tile had no ECO stage, and the top's ECO repaired hold to 4 ps
       where the tree and global route repair to 6 ps.
     - low
     - The tile's ECO runs between detailed route and fill, and both ECOs
       repair to 6 ps. Hold at FF is now +8.1 ps at both levels.
     - sign-off ``slack``, run m3-clean

   * - L6
     - Review of the collector change for L4, which puts ``spine_valid`` and
       ``spine_word`` between the tile pins and the capture registers. Cases
       worked through: the four-entry queue of group facts at the shortest
       window spacing and with gaps (at most 3 entries held, a read never
       before its write), the parameter-set bit across commits, a core reset
       swept over 48 offsets to a window and from random start states, the
       bank space and the back pass's group queue (no rule counts on the
       collector's latency). No fault was shown. The top's latency was not
       stated before or after the change.
     - low
     - The specification and the interface now state the top's latency,
       one cycle longer than before: a group's first word is valid at the
       52nd edge after the beat that completes its last window.
     - ``top:test=workload``, ``top:test=reset_traffic``, ``top:test=commit``,
       sign-off ``bench``, ``coverage``, ``mutants`` and ``equiv``
   * - L7
     - Review of the tile ECO of release 1.2. A partial window compares left
       samples with right samples replicated from column 0, so its cost curve
       and confidence describe the row's border, and the top's weighting let
       windows 0 and 1 pull the filtered depth of every row's first outputs.
       The change adds ``result_partial`` to the condition that zeroes
       ``est_data[19:12]`` at the output flip-flops. Cases worked through:
       the flag's path (``window_partial`` at the window's last beat, held at
       edge n+1, ``back_partial`` at n+9, ``result_partial`` at n+17, the
       output at n+20) at the shortest spacing of eight cycles, across row
       starts at every phase, with gaps, after core resets at random points
       and around ``test_mode`` stretches. ``result_partial`` moves through
       the same gated registers as ``result_low_texture``, which the
       condition already read, and it still drives ``est_data[26]``. The
       released and changed datapaths, simulated side by side on random rows
       (19,069 windows at ``NSHIFT = 40``), gave equal words and timing except
       for a confidence of 0 on every partial word, and exactly windows 0 and
       1 were partial. The same holds at every even ``NSHIFT`` from 26 to 38,
       while at 24 only window 0 is partial. The flag taken one register
       early (``back_partial``) failed at the first windows. The top uses
       the confidence only as a weight, forms edge classes from depths and
       passes the flags through, so nothing in it relies on a partial
       window's weight. A group whose windows are all partial (one or two
       windows) now gives depth 0 with ``zero_weight`` wherever the vertical
       pass starts fresh (all 320 words of the one-window case). Two faults
       were found in the ECO as committed. The model was not changed, so
       ``make eco-src`` writes the cases again unchanged and the ECO's
       benches fail (``tile:test=random`` with 27 errors, each a partial
       window, and ``top:test=workload`` with 825). The specification's
       confidence section does not yet state the rule.
     - medium
     - One term at the output flip-flops, with no register added and the
       latency, ports and word format unchanged. The review asked for the
       model's tile estimate to give a partial window a confidence of 0, in
       a test patch that ``make eco-src`` applies, and for the
       specification's confidence section to state the rule. Both have
       since landed: the ECO's test patch changes the model, both benches
       and the case generator, and the specification and the interface state
       the rule and the top's changed outputs.
     - ``tile:test=random``, ``tile:test=shifted``, ``tile:test=edges``,
       ``tile:test=rows``, ``tile:test=latency``, ``tile:test=core_reset``,
       ``top:test=workload``, ``top:test=malformed``,
       ``top:test=vertical+weights``, ``top:test=stalls+latency``, sign-off
       ``bench``, ``coverage``, ``mutants`` and ``equiv`` of the ECO's tile
       and top, ``make eco-bench-cases``
   * - L8
     - Reading of the release 1.3 plan, the 1.2 GHz grade. Editing the
       constraint files in place for 833.33 ps would fail release 1.2's
       ``sdc`` check, whose limits give 888.89 ps, and would rebuild release
       1.2's frozen base differently, so its ``frozen`` tables would no
       longer compare against the released layouts.
     - high
     - The constraints read the period, the crossing bound and the tile port
       budget from ``SDC_CORE_PERIOD``, ``SDC_CROSSING_BOUND`` and
       ``SDC_PORT_BUDGET``, with release 1.2's values when these are unset.
       The grade's sign-off configurations set them as mode variables, and
       ``make g1200-TARGET`` sets them for its own build folder.
     - ``make eco-compare``: the rebuilt base and ECO (synthesised netlists,
       final DEFs and netlists) equal a build of tag ``v1.2``, file for
       file; sign-off ``sdc`` and ``frozen`` of ``pdaf_tile_eco`` and
       ``pdaf_top_eco`` in the release run
   * - L9
     - With the locked benches copied in, ``make eco-src`` applied release
       1.2's test patch with ``--forward`` under ``set -e``. Its bench hunks
       are already in the locked benches, so the patch stops, and
       ``make signoff``, ``make release`` and CI stop with it.
     - high
     - The sources hold release 1.2's RTL, model, cases and benches, and the
       test patch is gone. ``make eco-src`` now copies ``rtl/`` and reverses
       the RTL patch there, which gives release 1.1's RTL for the base
       layout, and stops if the patch does not reverse cleanly.
     - ``make eco-src`` in CI and in the release run;
       ``make eco-bench-cases`` (the locked tile bench fails on the copy,
       window 39, confidence 136)
   * - L10
     - A crossing bound taken from each mode's own ``clk_core`` period
       would be 10 ns in mode ``shift``, which fails the limits'
       ``max_delay_ns`` of 0.83333 ns, judged in every mode.
     - medium
     - The crossing bound is one functional period of the grade in both
       modes (``SDC_CROSSING_BOUND``), and only the clock's period follows
       the mode.
     - ``make g1200-ci-early`` in CI (sign-off ``sdc``, ``constrained`` and
       ``exceptions`` in both modes); the shift mode's effective SDC of
       ``pdaf_top_1200`` bounds every crossing and the reset inputs to
       0.833330 ns
   * - L11
     - The locked open list has one row, ``*``, which would accept a row
       on release 1.2's levels and turn a failure there into SIGNOFF OPEN
       without notice.
     - medium
     - The project keeps one open list, ``tb/pending``, narrowed to the
       grade's items. Its only row is the grade top's own clock report, a
       key of the project's own, so no sign-off check of any of the four
       levels can end as OPEN, and a failure there is a FAIL.
     - the release run's verdicts on all four levels; ``signoff lock``
       (no row beyond the locked list)
   * - L12
     - Without the grade in CI, an error in its constraints or its build
       rules would first show in the long clean sign-off run.
     - medium
     - CI builds the grade's tile through global placement with its stage,
       floorplan and scan chain checks, proves that netlist equal to the
       RTL, and runs ``--early`` on ``pdaf_tile_1200`` and
       ``pdaf_top_1200``, beside release 1.2's function checks and the
       grade's ``design`` and ``bench``.
     - CI on a clean clone of 1c1c97c stopped at the grade's early run (the
       top's TT tile view was not built first), which b719f03 mended; CI
       passed on clean clones of 928246a (13 minutes) and 2b4b00c (18
       minutes, beside a release run)
   * - L13
     - The core reset's minimum of 40 ``clk_core`` cycles lasts 33.3 ns at
       833.33 ps, against 35.6 ns at 888.89 ps, while the ring domain sees
       the reset through a ``sync_2ff`` clocked at 10 ns.
     - low
     - No change. 33.3 ns still spans three ring cycles, and both benches
       hold ``rst_core_n`` low for exactly 40 cycles.
     - sign-off ``bench`` of ``pdaf_tile_1200`` and ``pdaf_top_1200`` at
       ``+period_ns=0.83333``: ``tile:test=core_reset``,
       ``tile:test=resets``, ``tile:test=commit_after_reset``,
       ``top:test=core_reset``, ``top:test=resets``,
       ``top:test=reset_traffic``

Power recovery (release 1.4)
----------------------------

The plan's section Power recovery at both grades was read once more before
work began, with its locked limits, release 1.3's flow and the kit's SRAM
views, and five faults were found. The RTL change was then read by a
reviewer who had not written it (P6). P7 and P8 came from the runs: P7
from sign-off's netlist reader and the own clock report, P8 from the own
fanout check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's clock stage reconnected every SRAM clock pin to its own
       tree and moved every clock gate to its loads, so the SRAMs would be
       clocked around their gates after the tree, and ``equiv`` would fail.
     - high
     - The clock stage finds each SRAM pin's gate, places it beside the pin
       past the keep-out, leaves it out of the move and hangs the gate's
       clock pin, never the macro pin, on the SRAM tree.
     - sign-off ``equiv`` and the own SRAM pulse check
       (``make own-pulse``) on both tops' final netlists in run r14-final
   * - P2
     - A gate in front of each SRAM pin eats the SRAM clocks' lead over the
       registers, on which hold at about 1,500 SRAM inputs rests.
     - high
     - A gate strong enough for the 25 fF pin (``ICGx8DC_ASAP7_75t_SL``)
       and buffers between the clock port and the register tree's root
       that give its delay back, two at 1.125 GHz and four at 1.2 GHz.
     - the trial of the 1.2 GHz top through the clock stage
       (``runs/sram_clock_trial_1.4.rst``), then the own clock report's
       lead and FF hold at sign-off in run r14-final
   * - P3
     - An enable predicted for the next cycle would bring
       ``m_axis_est_tready`` through the back pass into sixteen enable
       flops.
     - medium
     - Each gate takes its port's own enable of the same cycle, timed as a
       gating check against the gate's early clock.
     - sign-off ``slack`` at SS in both grades; the SRAM gates' enables had
       +142 ps at func SS on the 1.2 GHz top in run r14-release-1
   * - P4
     - The power goal did not fix how power is measured, so a quieter run,
       a window or another corner would lower the figure.
     - high
     - Mode, corner and workload are in the locked limits, the case
       folders they read are locked, the configurations set none of them
       and no window.
     - sign-off ``lock`` and ``power`` on all four levels
   * - P5
     - A new synthesis of the 1.125 GHz top would reorder its west pins.
     - medium-high
     - Both tops take release 1.2's 140 west pin shapes
       (``flow/pdaf_top/pins_release_1.2.txt``).
     - ``make pin-map-check`` and ``make g1200-pin-map-check`` in run
       r14-final
   * - P6
     - Reviewer's reading of the SRAM gate RTL: the enables, the held
       write of a bank, read data that must hold, the state memories'
       read and write in one cycle, reset, scan shift with ``test_mode``,
       glitches and simulation. No functional fault. The gates' enables
       would start the clock stage's repair up to 40 ps short, because
       placement times them against the register clock; the file headers
       and two section names were out of line with the documents.
     - medium
     - The clock stage's repair closes the enables (+83.1 ps in the trial);
       the RTL landed after the flow that places the gates; the headers
       and citations were mended before the RTL landed.
     - the locked benches and ``equiv`` in run r14-final; the trial's
       enable slack
   * - P7
     - The delay buffers and their nets shared a name, which stopped
       sign-off's netlist reader on both tops (run r14-release-1), and at
       1.125 GHz the register tree spent skew on purpose to 31.8 ps,
       over the clock report's 27 ps, while at 1.2 GHz two buffers left
       the SRAMs only 11.8 ps ahead at sign-off.
     - high
     - The nets are named apart; the register tree's skew bound and root
       buffers are the grade's (20 ps and two buffers, 30 ps and four).
     - trials tB2 and tA (clock report PASS at both corners), then run
       r14-final
   * - P8
     - The new synthesis of the 1.125 GHz tile put 17 cell pins on
       ``u_datapath.offset_load[0]`` (two of the eight remainder bits'
       load muxes take it twice), over the specification's fanout limit of
       16, which the own fanout check counts behind buffers and inverters.
       Four RTL copies of that load moved the miss to
       ``unit[35].window_sum[2]``, since any change of the text draws the
       cells anew, and were taken back.
     - medium
     - The 1.125 GHz tile's synthesis copies each register that more than
       16 cell pins read and shares its readers out (``TILE_MAX_FANOUT``,
       ``tools/synth.tcl``): 12 copies, the RTL unchanged. A register
       without a reset may be copied; the equivalence with the RTL then
       takes two jobs, the RTL against the synthesis netlist without copies
       and the layout netlist against that with each copy alike its source
       (``tools/equivalence.sh``). The 1.2 GHz tile, which keeps the limit
       without copies, is synthesized as before: with copies (13) it, its
       views and its top were drawn anew in run r14-release-3, and that top
       launched setup paths 30.1 ps after capture, over the clock report's
       27 ps.
     - the own fanout check on both grades' routed tiles, ``make
       ci-equivalence`` (both jobs EQUIVALENT), the check case
       ``equivalence_copies`` (two copies' inputs crossed: NOT-EQUIVALENT),
       sign-off ``equiv``, and the locked benches, in runs r14-release-3
       and r14-release-4

Review of the spare-cell plan (release 1.5)
-------------------------------------------

These entries take the spare cells of release 1.5 (the specification's
section Spare cells) through the cases that could cost scan, timing or
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flip-flops off the scan chains would leave registers that scan
       cannot reach, and full scan would no longer hold.
     - high
     - The spare flip-flops are ordinary scan flip-flops with only D tied
       low, SE on ``scan_en`` and CLK on ``clk_core``. The stitch threads
       their SI and QN into the level's chains, and the restitch after the
       tree may reconnect only those two pins.
     - the scan shift simulation through every chain (``make own-scan``)
       and the floorplan check's chain item, at both levels of both grades,
       in run r15-release-3 (commit c43c2db); the spare cell check's chain items
   * - S2
     - The top's cells at its ports and at the clock entry could lie far
       from every group.
     - medium
     - The count follows coverage. Groups placed after a trial placement's
       cells (98e745c) left 42 cells over 30 um, the worst at 50.9 um,
       because repair put buffers far from the trial's cells. The groups
       now cover every free row of the L, sampled every 2.16 um, so the
       west pin cluster, the clock entry and the notch edges get groups
       like the rest.
     - the spare cell check on both tops' placed and final layouts, in run
       r15-release-3 (commit c43c2db): 24.7 um worst at 1.125 GHz and 24.4 um
       at 1.2 GHz on the final layouts, against 30 um
   * - S3
     - Spare cells against the rule that every cell serves the function.
       Their inputs are tied and their outputs open.
     - medium
     - The specification's section Spare cells gives their purpose, count
       and area, and the size figures leave them out. The sign-off
       configurations name them and the reason in a comment, not in an
       allowance, because sign-off's structure check reports no constant
       output among them and an allowance that matches no finding fails the
       check (seen on the tile with spare cells).
     - the specification's section Spare cells and the comments of the four
       sign-off configurations; sign-off ``structure`` on all four levels
       in run r15-release-3 (commit c43c2db)
   * - S4
     - Equivalence with the extra registers. The spare flip-flops are
       registers that the RTL lacks.
     - low
     - None needed. With ``scan_en`` held at 0 each spare flip-flop holds
       its tied D and reaches no output. ``equiv`` and ``rtl`` passed on
       the tile with spare cells.
     - sign-off ``equiv`` and ``rtl`` on all four levels, in run r15-release-3 (commit c43c2db)
   * - S5
     - The 1.2 GHz top's skew with spare flip-flops on its leaves. Its tree
       launched 25.5 ps after capture in release 1.4 (run r14-release-6),
       against the clock report's 27 ps, and the spare flip-flops add sinks.
     - medium
     - The spare flip-flops are on ``clk_core`` before the tree is built,
       so the tree balances them like every other sink.
     - the own clock report (``make own-clocks``) of both tops, in run
       r15-release-3 (commit c43c2db): the 1.2 GHz top launches 24.3 ps
       after capture (limit 27 ps) and captures 28.0 ps after launch (limit
       30 ps), both at FF
   * - S6
     - ``dont_touch`` on the spare flip-flops, like the rest of each group,
       would leave them off the clock tree, because the tree builder stops
       at a flip-flop marked so.
     - medium
     - Only the logic cells, the tie cells and the tie nets are marked. The
       flip-flops keep their places as fixed cells and their masters, and
       only their SI and QN may be reconnected.
     - the spare cell check (fixed, masters, CLK from ``clk_core``) on the
       placed and final layouts of all four levels, in run r15-release-3 (commit c43c2db)
   * - S7
     - The tie cells' fanout. One tie cell for all of a group's tied pins
       would drive 21, over the 16 sinks that the spare cell check allows
       a tie net.
     - low
     - Each group has its own tie-high and tie-low cell. The tie-high net
       takes 9 inputs (``nand2``, ``oai22``, ``xnor2``, ``buf``) and the
       tie-low net 12 (``nor2``, both inverters, ``aoi22``, ``xor2`` and
       both flip-flops' D).
     - the spare cell check's tie items on all four levels, in run r15-release-3 (commit c43c2db);
       CI on the placed tile, and the check case ``spares`` (one group taken
       out) failing as it must

Review of the change in metal (release 1.6)
-------------------------------------------

These entries take the change in metal of release 1.6 (the specification's
section Change in metal of release 1.6 at commit 7170c68, tag ``v1.6``; the
change stage and every file named below are in ``eco/`` and run at that
commit) through the cases that could let a
wrong change pass sign-off or cost the scan chains. E1 to E5 were found by
reading the plan's section on the change. E6 and E7 are decisions of the
change stage, and E8 and E9 are the two points that the reading could not
judge without a run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A used spare cell with open inputs. Using a cell of a group as a
       smaller gate needs its other inputs held, and lifting every tie of
       the cell leaves them open. ``equiv`` and ``rtl`` read an undriven
       input as 0, LVS sees the same open pins in netlist and GDS, and the
       spare cell check skipped used cells, so floating gates would reach
       silicon on the confidence bits.
     - high
     - Only the patch's pins leave their ties. The OAI22 used as a NOR2 has
       A1 and A2 on the patch nets, and B1 and B2 stay on the group's
       tie-high net. The spare cell check reads the change's list of used
       cells (``spare_used.txt``), holds every input of a used cell to a
       patch net or its group's tie, holds every other spare cell to the
       plan, and reports the groups no longer complete and the reach of the
       complete groups after the change.
     - the spare cell check on both changed tops in run r16-release-3 (commit 47baae1), and
       ``make eco-spare-cases``, which fails as it must with one input of a
       used cell left open, with an unused input lifted from its tie, and
       with a used cell left off the list
   * - E2
     - The locked ``[frozen]`` table holds no wiring. ``clock_tree`` keeps
       the tree's cells, places and sinks but not its wires, so a router
       that rips up neighbours and clock trunks, or a change that touches
       every mask, would pass.
     - medium-high
     - Each configuration keeps M8, M9 and V7 to V9 under ``layers`` in
       ``[frozen]`` and sets a goal that ``nets_rerouted`` is at most the
       patch's net count, 27 at 1.125 GHz and 25 at 1.2 GHz. The layers stay out of the locked file,
       because which ones a routable change needs was known only from the
       first run: M1 was listed too until sign-off's ``frozen`` counted the
       new ``VIA12`` enclosures on the cells' pins as changes of M1 (23 on
       the 1.2 GHz top). The release record gives the wiring changed on
       each layer (M2 to M7 and V1 to V6, with M1 through the vias).
     - sign-off ``frozen`` on ``pdaf_top_eco`` and ``pdaf_top_1200_eco``, in
       run r16-release-3 (commit 47baae1)
   * - E3
     - The start is a rebuild rather than the released base. A rebuild that
       differs from run r15-release-3's layout by one buffer would be both
       the start and the ``base_layers`` reference, so ``frozen`` would
       pass on a result that no longer fits release 1.5's masks.
     - medium-high
     - Make rebuilds the start, and the change stage stops unless the
       rebuilt final DEF has release 1.5's SHA-256
       (``eco/release_1.5.sha256``) for that top.
     - the stage's comparison on both tops in run r16-release-3 (commit 47baae1),
       ``make eco-start-cases`` stopping the stage on a changed start, and
       the clean build of tag ``v1.5`` in run rep16, which rebuilt
       ``pdaf_top_1200`` byte-equal (final DEF, database, netlist, GDS, and
       the tile's DEF and GDS), with run rep-2 of release 1.5 for
       ``pdaf_top``
   * - E4
     - The scan chain moves behind the new gate. The stitch feeds scan-in
       pins from functional outputs, so the net of a normalizer confidence
       register also carries a chain. A patch applied net by net would move
       the scan-in pin to the new gate's output, and ``equiv`` and ``rtl``,
       with ``scan_en`` held at 0, would still pass.
     - medium
     - The patch is mapped pin by pin and moves only the functional pins
       that the reference netlist names. Scan-in pins on the confidence
       registers' QN nets stay where they are, and those nets only gain the
       NOR2's input.
     - scan shift through every chain and flat timing's hold in mode
       ``shift`` on both changed tops, in run r16-release-3 (commit 47baae1)
   * - E5
     - The changed bench and cases sit outside the lock. The changed levels
       inherit the locked power and throughput goals, which are measured on
       the locked workload, so a patch that also changed the workload or
       dropped a comparison would pass.
     - medium
     - The changed levels run the locked bench, changed only in where it
       finds its cases (``build/eco/src/tests/cases``). Every case without
       a malformed group, the workload among them, comes out of the changed
       generator byte-equal to the released one.
     - the cases comparison in CI and the bench diff in the release record
   * - E6
     - Mapped pin by pin, every load of a replaced confidence net moves to
       the spare cell, which leaves the released inverter driving a net
       without loads and needs new wiring into every load pin.
     - medium
     - Where every load of a net moves and no scan-in pin sits on the net,
       the spare cell takes over the net's driver pin. The loads keep their
       wiring into their pins, and the released inverter's output is left
       open. This holds for the eight confidence nets of each top, whose
       loads are the skid register's D (at 1.2 GHz the hold buffer in front
       of it) and the output register's AO32 input. A net with a scan-in
       pin keeps its driver, as E4 requires.
     - sign-off ``equiv`` against the reference netlist and ``frozen`` on
       both changed tops, and scan shift through every chain, in run
       r16-release-3 (commit 47baae1)
   * - E7
     - The router moves a neighbour's wire to make way at a pin. On the
       1.2 GHz top seed 0 moved the wires of two nets at the A3 and B2 pins
       of an AO32, beside its changed A2.
     - medium
     - The stage removes and routes the touched nets alone (27 at
       1.125 GHz, 25 at 1.2 GHz) and holds every cell, with fill put back
       as released. It then checks that every other net's wiring is
       unchanged, and tries the router's seeds in turn on the released
       layout until one holds every other net (seed 1 at 1.2 GHz). Holding
       the other nets as not to be touched, or routing them first, did not
       stop the router in trials. With the 1.125 GHz grade's buffer put on
       the 1.2 GHz top as well, all five seeds moved a spare flip-flop's
       scan net in ``spare_g013``, so that top takes no buffer (E8).
     - the stage's check of every other net's wiring and sign-off
       ``frozen`` (``nets_rerouted`` at most the patch's net count) on both
       changed tops, in run r16-release-3 (commit 47baae1)
   * - E8
     - The confidence paths at 1.2 GHz may not close with spare cells
       only, since no cell can be resized.
     - medium
     - None to the plan. The only repair in metal is a spare buffer or a
       spare gate of another group, and a path that cannot close that way
       is recorded with its cause and stays open. The first 1.125 GHz
       layout missed sign-off's slew limit on the ``malformed`` net
       (0.342 ns against 0.32 ns at SS, eight NOR inputs in four groups
       behind the released INVx1), so at that grade the net's new loads
       sit behind a spare buffer, the nearest free one that lets every
       other net's wiring stand (``spare_g015``, the fifth in distance);
       the 1.2 GHz layout read 0.285 ns and takes none.
     - sign-off ``slack`` and ``electrical`` on both changed tops, in run
       r16-release-3 (commit 47baae1)
   * - E9
     - Synthesis may have merged the group's ``malformed`` bit into the
       output multiplexers, so that no net carries it alone and the patch
       would first have to rebuild it from spare cells.
     - medium
     - None needed. ``malformed`` exists as a net of its own, the net at
       the D pin of ``u_output.skid_data[29]``, and the patch reads it
       there.
     - the gate-by-gate difference of the released and reference netlists
       (``eco/derive_patch.py``) in the release record

Review of the commit protocol repair (release 1.7)
--------------------------------------------------

These entries take the repair of the commit protocol (the top took ring
writes while a commit was open) through the cases that could lose a write
or change a register under its request. C1 to C3 are the cases that showed
the fault. C4 to C7 were found by reading the repair against the
interface description's sections Configuration ring and Conflicts. The RTL
change is in ``rtl/ring_node.sv``, ``rtl/top_control.sv``,
``rtl/commit_ring_side.sv`` and ``rtl/tile_control.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A write reaches its tile behind a commit that the top has already
       merged into an open one, after that open commit was applied. It
       returns 01 and the merged commit returns 01, but the value comes into
       force only with some later commit.
     - high
     - From a commit's entry until the top has seen its acknowledge, the
       top's entry refuses every write to a configuration register, its own
       and the tiles'. A write taken before the commit entered is ahead of
       it in every node, so the commit puts it in force.
     - ``top:test=write_behind_commit`` (fails on release 1.6's RTL with 81
       word errors, passes on the repair at both periods)
   * - C2
     - A commit that returns while a write to the top is open waits for the
       write's data word, past the 16-cycle rule.
     - medium-high
     - With C1 no write can be open at the top when its commit returns, so
       the top's commit handshake no longer waits for an open write
       (``write_open`` leaves ``commit_ring_side``). Packets do not
       interleave, so a write taken before the commit has its data word in
       ahead of the commit's header.
     - ``top:test=commit_with_open_write`` (fails on release 1.6's RTL: the
       group 20 cycles after the header keeps the old set; passes on the
       repair)
   * - C3
     - A write to the top taken in the ring cycle in which its commit
       returns changes the register while the top's request is up, so a
       group start can copy a mix of old and new bits.
     - high
     - C1's refusal covers this cycle, since the commit has been open at
       the entry since it entered.
     - ``top:test=write_at_commit_return`` (fails on release 1.6's RTL: the
       write returns 01 with its data word after the request rose; passes
       on the repair). The test sees the outcome at the ports, not the
       register changing under the request.
   * - C4
     - A write to a tile refused at the top's entry must look like the
       tile's own refusal, or drivers that send refused writes again (the
       bench's ``write_values`` among them) read it as a wrong packet.
     - medium
     - The entry sets status 10 and hop count 0, as the tile does.
     - ``top:test=ring`` (writes to every node while a commit waits, each
       expected back as the node's refusal) and the three tests above
   * - C5
     - Refusing at the entry could change the answer to a bad address or a
       packet beyond the ring: an address outside a tile's map or a status
       register must still return 11, and a hop count beyond 8 still 00.
     - medium
     - The entry refuses only writes with hop count 1 to 8 to a tile
       configuration address (``NOISE`` or ``TEXTURE_MIN``) and passes the
       rest, and the top's own unmapped writes still return 11 ahead of the
       refusal.
     - a scratch bench run on the repair, not committed: while a commit
       waits, every node's status and unmapped writes returned 11,
       configuration writes 10 and hop counts 9 to 15 stayed 00. The entry's
       decode of the tile map must follow any new tile register.
   * - C6
     - Writes can no longer be loaded ahead while a commit waits for a
       group start. A driver that writes the next values at once is refused
       until the commit is applied.
     - low
     - None to the RTL; the interface description and the integration
       notes' section Configuration tell the user to write the next values
       after the commit is applied and to send a refused write again with a
       commit behind it.
     - the bench's ``write_values`` retries, in ``top:test=commit`` and
       ``top:test=ring``
   * - C7
     - The repair changes the ring node of the tiles as well, so the tile
       and top layouts of both grades are drawn anew.
     - medium
     - Both grades' tiles and tops are laid out from the repaired RTL and
       signed off in full. The tiles' ring nodes tie the new inputs low, and
       the 1.125 GHz tile's final DEF and GDS come out byte-equal to release
       1.5's.
     - the release run r17-release-2 (commit 7e3aeac)
   * - C8
     - The new 1.125 GHz top, built with release 1.5's tree bound, missed
       two own checks in run r17-dev: the clock report read 33.6 ps of
       launch after capture against 27 ps, and flat timing -2.88 ps of hold
       at FF on a pixel input, where sign-off read +1.3 ps.
     - medium
     - The top's ECO stage grows clock leaves that launch late on setup
       paths (aim 24 ps), as it already grew those that capture late on
       hold paths, and gives the registers behind the stream and ring
       inputs 10 ps more hold before its repair.
     - the own clock report and flat timing of both grades in the release
       run r17-release-2 (commit 7e3aeac); ``runs/release_1.7.rst``

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Fix
     - Covered by
   * - About 7,000 hold buffers into the SRAMs as chains.
     - The SRAM clock pins are scheduled early.
     - hold at FF at the top
   * - Hold between the levels reads 23 to 25 ps better from the tile's view
       than flat.
     - Views per corner without ``set_driving_cell``, and 30 ps of margin.
     - the flat timing script
   * - A lockup latch at one end of a chain covers only one direction.
     - Latches at both ends of every tile chain.
     - the scan shift simulation
   * - A node leaving reset in mid-packet misread a data word as a header.
     - A start-of-packet bit in every ring word.
     - ``top:test=ring``, ``tile:test=ring``
   * - A window sum behind an accept-driven clock gate went stale in an input
       gap.
     - The back end runs from a strobe pipelined from the window's last beat.
     - ``tile:test=random``, ``tile:test=shifted`` (gaps right after a window's
       last beat)
   * - The bank word had about 59 bits of state before flags.
     - The specification fixes a 64-bit layout.
     - model and bench bit-exact on every output

Mutant survivors
----------------

Sign-off's mutants check left the survivors below. An equivalent mutant
changes no output under any input sequence from a defined reset, legal or
not, so no test can catch it. Any other survivor is answered by a bench run.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Mutant
     - Kind
     - Reason and cover
   * - Top, ``commit_ring_side.sv`` line 100: tile 4's ``request`` stuck at
       0 in ``locked`` (both grades, development run r17-dev)
     - untested
     - Since the top's entry refuses writes while a commit is open, a write
       reaches a tile with its request up only when the tile copies later
       than the top closes the commit. At the functional periods that gap is
       about one ring cycle, while a write needs eleven to reach tile 4. At
       a slow ``clk_core`` the tiles copy two core edges after the top has
       closed, and the mutant lets tile 4 take a write into the set it is
       about to copy. Caught by ``top:test=write_during_slow_apply``
       (``clk_core`` at 250 ns, a burst of ``NOISE`` writes from the
       applying group's first beat), which fails on the mutant with 27 word
       errors in tile 4.
   * - Top, ``top_output_stage.sv`` line 65: bit 11 of the next group index
       stuck at 0
     - untested
     - Only a frame of more than 2,048 groups sets the bit. Caught by
       ``top:test=long_frame``, a frame of 2,120 one-window groups whose
       group index is checked in every word.
   * - Tile, ``commit_core_side.sv`` line 30: ``armed`` reset to 1
     - untested
     - The core side then reports busy for two cycles after a core reset with
       no request up. When the ring domain samples that, a commit that reaches
       the node in the first ring cycle in which it sees the core out of reset
       raises its request one ring cycle late. A ``cfg_apply`` issued as the
       header leaves the node is then never acknowledged, and the node refuses
       writes until the next reset.
       Caught by ``tile:test=commit_after_reset``, which sweeps the release
       over the phases of ``clk_ring``.
   * - Tile, ``tile_delay_lines.sv`` line 57: bit 2 of the left sample
       inverted where it loads left taps 0 to 4
     - equivalent
     - The load acts only at a row's first beat, and the next beat refills
       the taps from the left line, which holds the same sample. The altered
       value therefore enters only the sum of the row's first half, while the
       first window emitted is built from halves ``WMIN`` and ``WMIN+1``.
   * - Tile, ``tile_datapath.sv`` line 133: reset of ``unit_half_end`` lost
     - equivalent
     - In reset the register still loads ``half_delay``, which the reset
       clears, so it differs at most in the first reset cycle. The extra
       half-end strobe only clocks the difference units' half sums, which have
       no reset and are rewritten at the row's later half ends before any
       window reads them.
