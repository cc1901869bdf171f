Hand-off consistency
====================

Release 1.3, 1.2 GHz grade: one extraction for the tile's views
---------------------------------------------------------------

The grade's tile was built in a clone at ef4e485 (``make
g1200-tile-handoff``, byte-equal to the main build's 5_final.def, .odb and
views) and signed off with ``signoff run signoff/pdaf_tile_1200.toml
--only timing -j 4`` (parasitics, corners, slack, electrical: PASS). On
that tile the release 1.2 finding comes back: with the views' own SPEF
delivered, ``make g1200-handoff-consistency HANDOFF_LEVELS=pdaf_tile``
passes, but only because it compares worst endpoints. Compared endpoint by
endpoint with sign-off's ``sta.tsv``, 3 setup endpoints at SS differ by
more than the 8.3 ps tolerance (largest -8.7 ps, at
``u_datapath.u_min.first_payload_q[261]$_DFF_P_/D``) and 5,750 by more
than 1 ps. With sign-off's SPEF delivered (``HANDOFF_SPEF_pdaf_tile``)
every endpoint agrees within 0.2 ps, but the Liberty, written from the
views' own extraction, misses its 2 ps::

  FAIL  pdaf_tile Liberty SS setup differs from the netlist by -3.8 ps at est_data[0]
  FAIL  pdaf_tile Liberty SS hold differs from the netlist by 3.5 ps at est_data[17]

Cause. The two SPEFs hold the same 17,606 nets. The views' extraction
is the layout tool's own extractor. Sign-off runs OpenROAD's extractor
(``parasitics/SS.tcl`` and its ``.log.cmd``: ``openroad -threads 1``) on
the final DEF, with the same ``rcx_patterns.rules``, model 0, the kit's via
resistances (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm, which
the flow's database also carries) and one file for SS, TT and FF. Net by
net, the layout tool gives more capacitance, 10.30 pF against 9.12 pF in
all. Sign-off's figure is 0.861 of the layout tool's at the median net, and
0.73 to 0.93 from the 10th to the 90th percentile. It gives about 2% less
resistance (sign-off's is 1.015 to 1.029 times). So the difference is a
different model, not a scale factor. The output
net itself is not the cause: ``est_data[24]`` has 0.367 against 0.375 fF
and 125 against 127 ohm. The difference adds up along the clock tree and the
launch path. At ``est_data[0]`` at SS, the flop's clock arrives at 199.9 ps
against 198.2 ps, and the port at 364.6 ps against 360.7 ps. None of the
layout tool's settings closes this. Its context depth (1 to 5), coupling
reach (1 to 12 tracks), coupling threshold (0 and 0.1 fF), ``-max_res 50``,
``-lef_res``, ``-exact``, low effort, ``define_process_corner``, its four
older engine versions (0.921 at the median), no rules file and the DEF in
place of the database leave the median between 0.86 and 0.93 and the
spread as wide.

Fix. With ``TILE_VIEWS_EXTRACTION=openrcx``, which the grade's
``G1200_VARS`` sets, the tile-views rule first runs OpenROAD on the final
DEF with sign-off's documented settings (``flow/pdaf_tile/extract.tcl``:
the platform's rules, model 0, the platform's ``setRC.tcl`` via
resistances, one thread, no date in the file). ``views.tcl`` then reads
that SPEF and writes the Liberty from it, so the delivered SPEF and Liberty
come from one extraction. The order of ``make signoff`` is unchanged. The
script and the setting, with OpenROAD's version, are in the rule's hash.
Unset, ``views.tcl`` extracts as before. Run again on release 1.2's ECO
tile (r12 build), it wrote SS, TT and FF Liberty, SPEF and the LEF
byte-equal to that build's. Each corner's new SPEF equals sign-off's
``parasitics/CORNER.spef`` but for its ``*DATE`` line::

  extraction: pdaf_tile_SS.spef from 5_final.def, via ohms V1 17.2, V2 17.2, V3 17.2, V4 11.8, V5 11.8, V6 8.2, V7 8.2, V8 6.3
  views: pdaf_tile_SS.spef from OpenROAD's extraction of 5_final.def

==========================================  ====================  ====================  ====================
Tile, 1.2 GHz grade (same layout and        Before, views' SPEF   Before, sign-off's    After, views' SPEF
sign-off run)                               delivered             SPEF delivered        (one extraction)
==========================================  ====================  ====================  ====================
Liberty SS setup, largest difference        -0.5 ps               -3.8 ps (FAIL)        -0.5 ps
Liberty SS hold                             +0.1 ps               +3.5 ps (FAIL)        -0.1 ps
Liberty FF setup                            -0.2 ps               -1.6 ps               -0.2 ps
Liberty FF hold                             -0.1 ps               +1.4 ps               -0.1 ps
Liberty SS setup at ``est_data[24]``        -0.2 ps               -2.1 ps               -0.2 ps
Sessions, worst endpoint                    -1.9 ps (shift SS)    0.0 ps                0.0 ps
Sessions, every endpoint, largest           -8.7 ps (func SS)     0.2 ps                0.2 ps
Endpoints over 8.3 ps / over 1 ps (SS)      3 / 5,750             0 / 0                 0 / 0
Check                                       PASS                  FAIL                  PASS
==========================================  ====================  ====================  ====================

The "every endpoint" rows compare every endpoint of the check's netlist
sessions (``signoff_pdaf_tile_MODE_CORNER.log``) with sign-off's ``sta.tsv``
at the same pin and check. The check itself compares only the worst
endpoints and counts. After the change the run ends::

  ok   pdaf_tile Liberty SS setup at  92 ports: largest difference  -0.5 ps (est_data[8])
  ok   pdaf_tile Liberty SS hold  at  92 ports: largest difference  -0.1 ps (scan_core_out[0])
  ok   pdaf_tile Liberty FF setup at  92 ports: largest difference  -0.2 ps (est_data[8])
  ok   pdaf_tile Liberty FF hold  at  92 ports: largest difference  -0.1 ps (est_data[15])
  handoff timing: PASS

Both levels. After ``make g1200-top-views``, on the new tile's views, the
top was signed off with ``signoff run signoff/pdaf_top_1200.toml --only
timing -j 4``: PASS, setup +30.3 ps, hold +9.4 ps. ``make g1200-handoff
g1200-handoff-consistency`` then ended ``handoff timing: PASS`` with the
tile's rows as above. The top still delivers its views' own SPEF, from the
layout tool's extraction. Its worst endpoints differ by up to 7.1 ps
(``scan_lockup_scan_core_out_1_tail/D``, func FF). Endpoint by endpoint,
1,115 setup endpoints at func SS are over 8.3 ps (largest -16.7 ps, at
``u_bank_array.g_row[0].g_bank[0].u_sram.u_macro/wd_in[50]``) and 196
hold endpoints (+14.4 ps). That is the same cause at the top. With the
top's sign-off SPEF delivered (``HANDOFF_SPEF_pdaf_top``, as release 1.2
did), every top endpoint agrees within 2.1 ps (``ring_out_data[13]``,
the reference pin) and the run passes. The grade's hand-off therefore
delivers the top's sign-off SPEF too (``HANDOFF_SPEF_pdaf_top`` in
``G1200_SIGNOFF_FLAGS``, commit 9542725). The top's own Liberty views
(``flow/pdaf_top/views.tcl``) still come from the layout tool's
extraction, and the check still compares only worst endpoints, so both
stay listed as open.

Release 1.2
-----------

``make eco-handoff`` and ``make eco-handoff-consistency`` ran on the
changed tile and the top of release 1.2 in run r12-clean (a6c62b5), after
its sign-off runs. They deliver the changed tile's GDS, netlists, LEF and
Liberty at SS, TT and FF, and the top's GDS with the changed tile's, and
read the same checks as below. Two changes close release 1.1's misses:

- The shift SDC leaves ``test_mode`` free, as the section on release 1.1
  below explains, so the delivered views time every register that sign-off
  times in mode shift (tile 8,447 setup and 8,443 hold endpoints, top
  10,376 and 10,370, on both sides).
- The top's delivered SPEF is its sign-off extraction
  (``HANDOFF_SPEF_pdaf_top``), to which the 321 endpoints and the lockup
  latch at FF of release 1.1 were traced. The tile keeps the flow's SPEF,
  from which its Liberty was written. A development run that delivered
  the tile's sign-off SPEF as well failed the Liberty comparison at SS by
  4.8 ps (``est_data[24]``, tolerance 2 ps).

=======================  ==========  ==========  ==========
Session, worst endpoint  Hand-off    Sign-off    Difference
=======================  ==========  ==========  ==========
top func FF setup        132.4 ps    132.4 ps    0.0 ps
top func FF hold         7.3 ps      7.3 ps      0.0 ps
top shift FF setup       427.6 ps    432.5 ps    -5.0 ps
tile func FF hold        8.5 ps      8.1 ps      +0.3 ps
tile shift SS setup      691.6 ps    692.6 ps    -1.0 ps
tile Liberty, SS setup   92 ports                -0.4 ps
=======================  ==========  ==========  ==========

Every comparison is within its tolerance, and the run ends
``handoff timing: PASS``. The check compares each session's worst
endpoints and the endpoint counts. The endpoint-by-endpoint trace of the
section below was run on release 1.1 only.

Release 1.1, shift mode and matched slacks
------------------------------------------

``make handoff`` and ``make handoff-consistency`` ran again on the layout
and sign-off reports of release 1.1 (run r11-clean), with the hand-off
scripts of commit 6171aba. The level folders of that build
were given as ``HANDOFF_DIR_pdaf_tile`` and ``HANDOFF_DIR_pdaf_top``, its
sign-off reports as ``HANDOFF_SIGNOFF_TOP`` and ``HANDOFF_SIGNOFF_TILE``,
and ``HANDOFF`` pointed at a work folder. The counts before the change come
from the same check on a copy of the views that release 1.1 delivered.

Shift mode
~~~~~~~~~~

In mode ``shift`` the constraints hold ``scan_en`` and ``test_mode`` at 1.
``test_mode`` drives nothing but the ``SE`` pins of the clock gates, through
buffers, and at the top the tiles' own ``test_mode`` inputs. With ``SE`` at
1 a gate passes every clock edge whatever its enable. The kit's ICG Liberty
has a plain ``CLK`` to ``GCLK`` arc beside two conditioned falling arcs, and
the timer takes the plain arc as the default, which it disables as soon as
the condition ``(ENA) + (!ENA * SE)`` is held true. Under the constant only
the falling edge then passes, so no register behind a gate is captured or
launched. Left free, no condition is constant and the gate passes both edges,
which is what the gate does in shift mode.

The SDC writer now leaves out of a shift-mode case analysis every port whose
loads, through buffers and inverters, are only clock-gate test pins (read
from ``clock_gate_test_pin`` in the Liberty) or inputs of a delivered block
whose own shift SDC leaves them free. The delivered SDC states the reason
above the constraint, and ``scan_en`` stays at 1. The top's SDC is written
after the tile's, whose shift SDC it reads::

  handoff_sdc: test_mode left free, it drives 135 clock-gate test enables and 0 block inputs left free there, nothing else
  handoff_sdc: test_mode left free, it drives 101 clock-gate test enables and 8 block inputs left free there, nothing else

A port that also reaches other logic keeps its constant. On a copy of the
tile's netlist with ``test_mode`` also on the ``D`` pin of
``u_datapath.row_windows[3]``, the writer printed ``test_mode keeps its
constant, it also reaches u_datapath.row_windows[3]$_DFFE_PP_/D`` and held
both ports as before. With every register clocked, the shift SDC's reference
pins are those of the functional SDC, because the mean clock arrival now
counts every register, as sign-off's does. The flow's own constraints and
the Liberty views are unchanged. The views were written in the flow's mode,
where the test inputs are free, so they keep their arcs behind the gates
(``clk_core`` to ``m_axis_est_tdata[0]``, for example).

=====================  ============  ==============  ============  ==============
Shift mode, SS and FF  Both, before  Sign-off only   Both, after   Sign-off only
=====================  ============  ==============  ============  ==============
tile setup             1,164         7,283           8,447         0
tile hold              1,160         7,283           8,443         0
top setup              5,493         4,883           10,376        0
top hold               5,487         4,883           10,370        0
=====================  ============  ==============  ============  ==============

In the tile's shift mode, 19 setup and 17 hold endpoints at SS that both
sides timed also differed by up to 172.8 ps before, because their worst path
starts at a register behind a gate. None differ now, and the note on clock
gates that pass no rising edge is gone. The check ended ``handoff timing:
FAIL`` on one item, the top's lockup latch at FF, which is unchanged::

  FAIL  pdaf_top func FF setup at scan_lockup_scan_core_out_1_tail/D (latch setup) differs by 9.6 ps
  handoff timing: FAIL

``make handoff-cases`` failed as it must in all four cases.

Matched slacks at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

At func SS, 321 of the top's 6,137 setup endpoints differ by more than the
8.9 ps tolerance, from -16.3 to +14.4 ps, with the views' slack the lower at
314 of them. The tile has none. The session of the check was run again on
the delivered netlist with one input replaced at a time:

======================================================  ================  ===================
Session at func SS                                      Over 8.9 ps       Largest difference
======================================================  ================  ===================
delivered views                                         321               16.3 ps
sign-off's reference pins in the SDC                    319               16.3 ps
sign-off's extraction in place of the delivered SPEF    0                 1.9 ps
both                                                    0                 0.00 ps
======================================================  ================  ===================

Every one of the 321 therefore comes from the extraction, and the reference
pins (``spine_word[1][2]`` and ``branch_n[1]`` against sign-off's
``spine_word[3][17]`` and ``tile_n[6]``) add at most 1.9 ps. With both
replaced the netlist, Liberty and constraints reproduce sign-off at every
endpoint, so no endpoint comes from a model, clock or constraint difference.

=========================  =========  ==================================================================================  ========  ========
Cause                      Endpoints  Example                                                                             Hand-off  Sign-off
=========================  =========  ==================================================================================  ========  ========
extraction                 321        ``g_tile[7].u_feeder.row_left[6]$_DFF_P_/D`` from ``u_input_stage.beat_data[146]``  484.2 ps  500.5 ps
reference pin              0          ``ring_out_data[9]``, -1.9 ps with sign-off's extraction
Liberty, netlist, SDC      0
=========================  =========  ==================================================================================  ========  ========

The largest groups are the queue entries from ``u_forward_pass.group_count``
(52), the bank array's held data from ``u_back_end.u_back.row`` (45), the
tile feeders from ``u_input_stage.beat_data`` (45) and the collector's
capture registers from ``spine_valid`` (33). The views read higher at 7,
the largest at ``g_tile[4].u_tile/scan_core_in[0]`` (69.1 against 54.6 ps).
The same sessions with sign-off's extraction leave no endpoint over the
tolerance in any mode or corner. That covers the 7 setup endpoints at FF
(among them the lockup latch above), the 70 and 2 hold endpoints at SS and
FF, and the 323 setup endpoints at SS in shift mode, which are the 321 and
two more of the shift paths. Every top endpoint then agrees within 3.4 ps.

The delivered SPEF is written by the flow's view step with its own
extraction, from which the top's Liberty views come too. Closing these
endpoints at the cause needs views written from sign-off's extraction or the
flow's extraction brought to sign-off's, both outside the hand-off scripts,
so they stay listed here and in ``signoff/pending``.

Flip-flop setup slack
~~~~~~~~~~~~~~~~~~~~~

Each level's setup figure of 0.00 ps is a scan lockup latch that borrows.
``scripts/ff_setup_slack.py`` reads a sign-off run folder and gives the
worst setup slack at endpoints that are flip-flops. It takes each mode and
corner's endpoint list, checks that the list gives the run's own figure
in ``report.json``, and tells flip-flops from latches by the ``ff`` and
``latch`` groups in the Liberty files that the session read::

  python3 scripts/ff_setup_slack.py build/signoff/pdaf_tile

On release 1.1 it gives:

=====  =======  ========  ===================================================  ==========================================
Level  Session  Slack     Endpoint                                             Start
=====  =======  ========  ===================================================  ==========================================
tile   func SS  +63.5 ps  ``u_datapath.u_offset.remainder[12]$_DFF_P_/D``      ``u_datapath.u_min.cost_left[0]``
top    func SS  +51.6 ps  ``u_back_end.u_vertical.vertical_c[14]$_DFF_P_/D``   ``u_back_end.u_vertical.stage_step[0]``
=====  =======  ========  ===================================================  ==========================================

Both start at a flip-flop. At TT and FF the worst flip-flop endpoints start
at an input port (``row_first`` in the tile, ``m_axis_est_tready`` at the
top), and the script prints that column too. It failed on a copy of the
tile's run without one endpoint list and on one with a slack of
``0.0634x8``::

  FAIL  cannot read build/dev_handoff12/ff_cases/missing/pdaf_tile/timing/shift/TT/sta.tsv: [Errno 2] No such file or directory: 'build/dev_handoff12/ff_cases/missing/pdaf_tile/timing/shift/TT/sta.tsv'
  FAIL  build/dev_handoff12/ff_cases/unparsed/pdaf_tile/timing/func/SS/sta.tsv:936: slack '0.0634x8' is no number

Other builds
~~~~~~~~~~~~

``flow/handoff/handoff.mk`` takes each level's sources from variables, so
another build's views can be delivered from the command line:
``HANDOFF_DIR_pdaf_tile`` and ``HANDOFF_DIR_pdaf_top`` (final netlist, DEF
and database), ``HANDOFF_GDS_pdaf_tile`` and ``HANDOFF_GDS_pdaf_top``, and
``HANDOFF_VIEWS_pdaf_tile`` and ``HANDOFF_VIEWS_pdaf_top`` (Liberty, SPEF and
LEF), besides ``HANDOFF``, ``HANDOFF_SIGNOFF_TOP``, ``HANDOFF_SIGNOFF_TILE``
and ``HANDOFF_CASES_WORK``. The defaults are release 1.1's. With only the
variables in place, ``make -n`` printed the same commands as before for
``handoff``, ``handoff-consistency`` and ``handoff-cases``.

Release 1.1
-----------

``make handoff`` and ``make handoff-consistency`` ran in a clean checkout of
commit cde3b9b, on the layout and sign-off reports of run r11-clean. Both
abstracts passed, the simulation netlists left out 61,484 physical-only
instances in the tile and 1,533,205 at the top, and the generated SDC had
26 constraints in each of the tile's modes and 38 and 37 in the top's. 91
drivers at the top and 7 in the tile have no parasitics in the delivered
SPEF. The tile's Liberty agreed with its netlist within 0.4 ps at 92 ports,
and ``make handoff-cases`` failed as it must in all four cases. The check
ended ``handoff timing: FAIL``:

===================  ========  ============================================================  ============  ========  ========  ==========  ======
Check                Worst of  Endpoint                                                      Check type    Hand-off  Sign-off  Difference  Result
===================  ========  ============================================================  ============  ========  ========  ==========  ======
top func SS setup    sign-off  ``scan_lockup_scan_core_out_1_tail/D``                        latch setup   0.0 ps    0.0 ps    0.0 ps      ok
top func SS hold     sign-off  ``u_control.u_core_tree.tile_n[1]$_DFF_P_/SI``                hold          21.9 ps   21.7 ps   +0.2 ps     ok
top func FF setup    sign-off  ``scan_lockup_scan_core_out_1_tail/D``                        latch setup   142.0 ps  132.4 ps  +9.6 ps     FAIL
top func FF hold     sign-off  ``u_collector.capture[1][22]$_DFFE_PP_/SI``                   hold          8.6 ps    7.3 ps    +1.3 ps     ok
top func FF hold     hand-off  ``u_collector.capture[3][3]$_DFFE_PP_/SI``                    hold          8.4 ps    8.5 ps    -0.1 ps     ok
top shift SS setup   sign-off  ``scan_ring_out``                                             output setup  389.5 ps  392.8 ps  -3.3 ps     ok
top shift SS hold    sign-off  ``u_control.u_core_tree.tile_n[1]$_DFF_P_/SI``                hold          21.9 ps   21.7 ps   +0.2 ps     ok
top shift FF setup   sign-off  ``scan_ring_out``                                             output setup  431.7 ps  432.5 ps  -0.8 ps     ok
top shift FF hold    sign-off  ``u_collector.capture[1][22]$_DFFE_PP_/SI``                   hold          8.6 ps    7.3 ps    +1.3 ps     ok
top shift FF hold    hand-off  ``u_collector.capture[3][3]$_DFFE_PP_/SI``                    hold          8.4 ps    8.5 ps    -0.1 ps     ok
tile func SS setup   sign-off  ``scan_lockup_scan_core_out_0_head/D``                        latch setup   0.0 ps    0.0 ps    0.0 ps      ok
tile func SS hold    sign-off  ``u_datapath.u_lines.left_tap[6]$_DFF_P_/SI``                 hold          19.4 ps   19.1 ps   +0.3 ps     ok
tile func FF setup   sign-off  ``scan_lockup_scan_core_out_0_head/D``                        latch setup   0.0 ps    0.0 ps    0.0 ps      ok
tile func FF hold    sign-off  ``u_datapath.unit[30].u_unit.previous_half[12]$_DFF_P_/SI``   hold          8.5 ps    8.1 ps    +0.3 ps     ok
tile shift SS setup  sign-off  ``u_control.u_commit_ring.u_core_reset_sync.meta$_DFF_P_/D``  setup         691.6 ps  692.6 ps  -1.0 ps     ok
tile shift SS hold   sign-off  ``u_datapath.u_lines.left_tap[6]$_DFF_P_/SI``                 hold          none      19.1 ps   none        FAIL
tile shift SS hold   hand-off  ``u_datapath.row_windows[3]$_DFFE_PP_/SI``                    hold          28.6 ps   27.9 ps   +0.6 ps     ok
tile shift FF setup  sign-off  ``u_control.u_commit_ring.u_core_reset_sync.meta$_DFF_P_/D``  setup         785.1 ps  785.6 ps  -0.5 ps     ok
tile shift FF hold   sign-off  ``u_datapath.unit[30].u_unit.previous_half[12]$_DFF_P_/SI``   hold          none      8.1 ps    none        FAIL
tile shift FF hold   hand-off  ``u_datapath.row_windows[3]$_DFFE_PP_/SI``                    hold          8.6 ps    8.4 ps    +0.3 ps     ok
===================  ========  ============================================================  ============  ========  ========  ==========  ======

In functional mode every endpoint is timed on both sides (8,447 and 8,443
in the tile, 6,137 and 10,370 at the top). The shift-mode misses are those
of release 1.0, from the clock-gate Liberty described under matched
endpoints below:

=====================  =====================  ==============  ===============
Shift mode             Endpoints, both sides  Sign-off only   Clock gates cut
=====================  =====================  ==============  ===============
tile setup, SS and FF  1,164                  7,283           135
tile hold, SS and FF   1,160                  7,283           135
top setup, SS and FF   5,493                  4,883           101
top hold, SS and FF    5,487                  4,883           101
=====================  =====================  ==============  ===============

Lockup latch at FF
~~~~~~~~~~~~~~~~~~

The new miss is at the tail lockup latch of scan chain 1, at the west edge,
on a path from ``u_collector.spine_word[5][10]`` through 15 buffers::

  info pdaf_top func FF setup   worst slack: hand-off 142.0 ps, sign-off 132.4 ps, difference 9.6 ps
  FAIL pdaf_top func FF setup   sign-off worst scan_lockup_scan_core_out_1_tail/D (latch setup): hand-off 142.0 ps, sign-off 132.4 ps, difference 9.6 ps

At SS the latch borrows and both sides read 0.0 ps. At FF neither side
borrows, the latch's setup time is 3.7 ps and the clock uncertainty 27.0 ps
on both. The difference comes from the parasitics alone. The hand-off
session of the check, with sign-off's extraction of the FF corner read in
place of the delivered SPEF, gives 132.38 ps, which is sign-off's figure,
so the netlist, constraints, Liberty and reference pin play no part. The
path compares as follows:

========================================  ========  ========  ==========
Part of the path                          Hand-off  Sign-off  Difference
========================================  ========  ========  ==========
Launch clock, ``clk_core`` to register    214.0 ps  222.3 ps  +8.3 ps
Register clock to latch D                 264.3 ps  272.1 ps  +7.8 ps
Capture clock, falling edge to latch      190.1 ps  196.2 ps  +6.1 ps
Clock reconvergence pessimism             12.7 ps   13.1 ps   +0.4 ps
Slack                                     142.0 ps  132.4 ps  -9.6 ps
========================================  ========  ========  ==========

Wire delays make 9.3 ps of the difference and cell delays 0.7 ps, less
0.4 ps that sign-off's larger reconvergence credit gives back. Most of it
lies on two long nets of the data path. ``net17078`` (``load_slew17826`` to
``load_slew17827``) has a wire delay of 6.7 ps in the hand-off and 10.4 ps
in sign-off, and the slower slew (33.7 against 23.4 ps) adds 1.5 ps in the
next buffer. ``net16657`` (``load_slew17405`` to ``load_slew18038``) has 5.7
and 7.5 ps. The long nets of the clock tree add up to 1.9 ps each.

On the 34 nets of this path the two extractions agree on resistance within
3.4% and on capacitance within 18%, with sign-off's capacitance larger on
most long nets. They place the capacitance differently, though. The flow's
extraction cuts a long wire into pieces of about 50 ohm and spreads grounded
capacitance along them. Sign-off's keeps each straight wire as one resistor,
splits its ground capacitance between the two ends and puts all its coupling
capacitance on one end, which on this path's long wires is the end away from
the driver. On ``net17078`` that places 11.5 of 14.4 fF behind the whole
897 ohm wire. The timer grounds coupling capacitance, so the wire delay
comes near R times C instead of half of it. With half of each coupling
capacitance on a wire above 100 ohm moved to the wire's other end, in a copy
of sign-off's extraction, the same session gives 138.9 ps. The remaining
3.1 ps come mostly from the larger loads that sign-off's extraction gives
the long nets (``clknet_3_0__f_clk_core`` has 19.9 against 17.6 fF), which
slow each of their drivers by about 0.3 ps.

The same kind of endpoint differed by +5.3 ps on release 1.0. At endpoints
that the check does not judge the difference goes both ways. In the run's
endpoint lists 321 of the 6,137 setup endpoints at SS differ by more than
8.9 ps (from -16.3 to +14.4 ps), and 7 at FF. The check and its tolerance
were left as they are. The miss would close with view parasitics that place
the coupling capacitance as sign-off's extraction does, which leaves the
3.1 ps above.

Where an endpoint lies in two path groups, the hand-off session's list keeps
the slack of the group it reports last, while the check keeps the worse of
sign-off's entries (``u_control.u_status_ring.status[9]$_DFFE_PP_/D`` at FF
reads 9,619.9 ps after 812.0 ps). This concerns 10 to 64 setup endpoints a
session and none in hold. No result of this run changes, since every
session's worst endpoint is the same either way.

Release layout
--------------

``make handoff``, ``make handoff-consistency`` and ``make handoff-cases`` ran
in the release checkout (commit e8e6aa9, on the databases that ``make
signoff`` built at 8f5c84b), against that run's sign-off reports. Both
abstracts passed, the simulation netlists left out 61,484 physical-only
instances in the tile and 1,534,112 at the top, and the generated SDC had 26
constraints in the tile's modes and 38 and 37 in the top's. Of 20
comparisons, 19 agreed with sign-off within the 8.9 ps tolerance (1% of
the functional period)::

  ok   pdaf_top func SS setup                            71.1 ps  sign-off      73.7 ps  difference   -2.6 ps
  ok   pdaf_top func FF hold                              8.2 ps  sign-off       8.1 ps  difference    0.1 ps
  ok   pdaf_top shift SS setup                          379.2 ps  sign-off     382.2 ps  difference   -3.0 ps
  ok   pdaf_tile func FF hold                             8.5 ps  sign-off       8.1 ps  difference    0.3 ps
  FAIL pdaf_tile shift SS hold                           28.6 ps  sign-off      19.1 ps  difference    9.5 ps
  ok   pdaf_tile Liberty SS setup at  92 ports: largest difference  -0.4 ps (est_data[17])
  ok   pdaf_tile Liberty FF hold  at  92 ports: largest difference  -0.1 ps (scan_core_out[0])
  handoff timing: FAIL

The section on matched endpoints below found the cause of the one miss in
the clock gates, not in the flip-flops' ``when`` conditions that the earlier
layouts were thought to show. Sign-off's copies of the kit's sequential
Liberty leave the condition out of the ICG cells' CLK to GCLK arc, so
sign-off still times the registers behind the gates in mode shift. A timer
that reads the delivered views with the kit's own Liberty disables that arc
while ``test_mode`` is 1 and leaves those registers untimed. The top's setup
difference of the earlier layouts, from the flow's extraction, is 2.6 ps
here. The tolerance covers the two extractions and the reference pins, which
the generator picks nearest the mean arrival at both corners, up to 3.7 ps
from sign-off's per-corner choice. 113 tie-cell drivers at the top and 7 in
the tile carry no parasitics in the delivered SPEF, as in sign-off's own.

Matched endpoints
-----------------

The worst slacks of the two sides need not belong to the same endpoint,
so ``make handoff-consistency`` now judges each mode, corner and check
type at matched endpoints. Sign-off's timing folder of each level, mode
and corner holds ``sta.tsv``, which lists the worst slack of every
endpoint with its check type, and its lowest entry must reproduce the
figure in ``report.json``. Each hand-off session lists its own endpoints
in the same way. Three comparisons are judged, the first two within the
8.9 ps tolerance:

- sign-off's worst endpoint, timed from the views with the same check type
- the views' worst endpoint, looked up in sign-off's list where it is another
- the endpoints that only one side times, of which there must be none

The worst slacks are still printed, marked ``info``, and no longer judged.

The check ran on the release layout (the databases that ``make signoff``
built at commit 8f5c84b) with ``make -o handoff handoff-consistency`` and
``HANDOFF``, ``HANDOFF_SIGNOFF_TOP`` and ``HANDOFF_SIGNOFF_TILE`` pointed
at that build's views and sign-off reports, and ``HANDOFF_CONSISTENCY`` at
a work folder. It took 48 s and ended ``handoff timing: FAIL``:

===================  ========  ============================================================  ============  ========  ========  ==========  ======
Check                Worst of  Endpoint                                                      Check type    Hand-off  Sign-off  Difference  Result
===================  ========  ============================================================  ============  ========  ========  ==========  ======
top func SS setup    sign-off  ``u_back_end.u_output.u_out_gate.u_icg/ENA``                  setup         75.6 ps   73.7 ps   +2.0 ps     ok
top func SS setup    hand-off  ``u_forward_pass.state_n[7][26]$_DFFE_PP_/D``                 setup         71.1 ps   76.2 ps   -5.1 ps     ok
top func SS hold     sign-off  ``u_forward_pass.group_count[4]$_DFFE_PP_/SI``                hold          22.9 ps   22.8 ps   +0.1 ps     ok
top func FF setup    sign-off  ``scan_lockup_scan_core_out_0_tail/D``                        latch setup   238.2 ps  233.0 ps  +5.3 ps     ok
top func FF setup    hand-off  ``u_back_end.u_output.u_out_gate.u_icg/ENA``                  setup         235.3 ps  235.7 ps  -0.4 ps     ok
top func FF hold     sign-off  ``u_input_stage.groups_in_set[0][6]$_DFF_P_/SI``              hold          8.2 ps    8.1 ps    +0.1 ps     ok
top shift SS setup   sign-off  ``scan_ring_out``                                             output setup  379.2 ps  382.2 ps  -3.0 ps     ok
top shift SS hold    sign-off  ``u_forward_pass.group_count[4]$_DFFE_PP_/SI``                hold          22.9 ps   22.8 ps   +0.1 ps     ok
top shift FF setup   sign-off  ``scan_ring_out``                                             output setup  426.1 ps  428.1 ps  -2.0 ps     ok
top shift FF hold    sign-off  ``u_input_stage.groups_in_set[0][6]$_DFF_P_/SI``              hold          8.2 ps    8.1 ps    +0.1 ps     ok
tile func SS setup   sign-off  ``scan_lockup_scan_core_out_0_head/D``                        latch setup   0.0 ps    0.0 ps    0.0 ps      ok
tile func SS hold    sign-off  ``u_datapath.u_lines.left_tap[6]$_DFF_P_/SI``                 hold          19.4 ps   19.1 ps   +0.3 ps     ok
tile func FF setup   sign-off  ``scan_lockup_scan_core_out_0_head/D``                        latch setup   0.0 ps    0.0 ps    0.0 ps      ok
tile func FF hold    sign-off  ``u_datapath.unit[30].u_unit.previous_half[12]$_DFF_P_/SI``   hold          8.5 ps    8.1 ps    +0.3 ps     ok
tile shift SS setup  sign-off  ``u_control.u_commit_ring.u_core_reset_sync.meta$_DFF_P_/D``  setup         691.6 ps  692.6 ps  -1.0 ps     ok
tile shift SS hold   sign-off  ``u_datapath.u_lines.left_tap[6]$_DFF_P_/SI``                 hold          none      19.1 ps   none        FAIL
tile shift SS hold   hand-off  ``u_datapath.row_windows[3]$_DFFE_PP_/SI``                    hold          28.6 ps   27.9 ps   +0.6 ps     ok
tile shift FF setup  sign-off  ``u_control.u_commit_ring.u_core_reset_sync.meta$_DFF_P_/D``  setup         785.1 ps  785.6 ps  -0.5 ps     ok
tile shift FF hold   sign-off  ``u_datapath.unit[30].u_unit.previous_half[12]$_DFF_P_/SI``   hold          none      8.1 ps    none        FAIL
tile shift FF hold   hand-off  ``u_datapath.row_windows[3]$_DFFE_PP_/SI``                    hold          8.6 ps    8.4 ps    +0.3 ps     ok
===================  ========  ============================================================  ============  ========  ========  ==========  ======

The tile's shift-mode hold, which differed by 9.5 ps as worst slacks, is
not a difference in slack. Sign-off's worst endpoint (``left_tap[6]``,
behind the clock gate of ``u_lines``) has no check at all in the hand-off
session, and the hand-off's worst endpoint agrees with sign-off within
0.6 ps. In shift mode thousands of endpoints at both levels and both
corners are timed by sign-off only:

=====================  =====================  ==============  ===============
Shift mode             Endpoints, both sides  Sign-off only   Clock gates cut
=====================  =====================  ==============  ===============
tile setup, SS and FF  1,164                  7,283           135
tile hold, SS and FF   1,160                  7,283           135
top setup, SS and FF   5,052                  4,876           101
top hold, SS and FF    5,046                  4,876           101
=====================  =====================  ==============  ===============

In functional mode every endpoint is timed on both sides (8,447 and 8,443
in the tile, 5,913 and 9,922 at the top).

The cause is in the clock gates, not in the flip-flops' conditions given
for the earlier layouts below. Sign-off's copies of the kit's sequential
Liberty differ from the kit's own only at the ten ICG cells, where the
condition ``(ENA) + (!ENA * SE)`` is removed from the CLK to GCLK fall arc.
The flip-flops' D and SI conditions are the same in both, and the D pins
keep an unconditioned hold check, so the hand-off session still times them
in shift mode (``row_windows[3]$_DFFE_PP_/D`` at 91.8 ps). With
``test_mode`` at 1 each gate's SE input is constant, and the timer that
reads the kit's own files disables the gate's unconditioned CLK to GCLK arc
(``report_disabled_edges`` gives ``CLK GCLK constant SE=1``). Only the
falling clock edge then passes the gate, so no register behind it has a
capture edge. The script prints the number of such gates for each session.
With sign-off's copies of the sequential Liberty read in place of the
kit's, in a separate run outside the check, all 20 comparisons and all 16
endpoint counts agreed and ``left_tap[6]`` read 19.4 ps against sign-off's
19.1 ps.

The largest difference at a matched endpoint is 5.3 ps, at the top's
lockup latch in functional mode at FF, and comes from the two extractions
and reference pins described above.

``make handoff-cases`` has a new case that copies the tile's sign-off
report and endpoint lists and sets the output ``est_valid`` to the worst
hold slack of functional mode at FF, 0 ps. The worst slacks then differ by
8.5 ps, within the tolerance, and the check fails on the endpoint::

  info pdaf_tile func FF hold   worst slack: hand-off 8.5 ps, sign-off 0.0 ps, difference 8.5 ps
  FAIL pdaf_tile func FF hold   sign-off worst est_valid (output hold): hand-off 37.5 ps, sign-off 0.0 ps, difference 37.5 ps
  check cases: handoff_timing_endpoint failed as it must: FAIL  pdaf_tile func FF hold at est_valid (output hold) differs by 37.5 ps

A sign-off report whose figure its endpoint list does not reproduce, and
an unreadable line in that list, were also seen to fail. The shift-mode
misses stay open. Whoever times the delivered views with the kit's Liberty
leaves the registers behind the clock gates untimed in shift mode, so
closing them needs either the clock-gate Liberty that sign-off reads
delivered with the views, or a note to the integrator to read it. The TT
corner is not compared.

Earlier layouts
---------------

``make handoff`` and ``make handoff-consistency`` first ran on the cached
layouts, the tile of commit 5e5fd0e and the top of commit 257a0d2, against
the sign-off runs of those layouts. The layout stages were held back with
``make -o``.

Views
~~~~~

Both abstracts match their DEF in size and in every pin's layer and edge.
The layout tool wrote the top's obstructions over the whole 398.682 x
306.180 um box, so the hand-off step splits each of the 20 obstructions at
the L and leaves the notch (x from 259.146 um, y from 183.870 um) free::

  handoff_lef: build/handoff/pdaf_top/pdaf_top.lef, 20 obstructions split at the outline, 1 notch rectangles kept free
  abstract: pdaf_top, 306 pins in the layout, 308 in the abstract
  abstract: pdaf_top PASS

The outline is not described with an ``OVERLAP`` layer, because the kit's
technology LEF has that layer commented out and a reader would reject it.
OpenROAD reads the clipped abstract with its 40 obstruction shapes.

The simulation netlists leave out 62,047 fill and tap instances in the tile
and 1,535,949 at the top. The top's simulation netlist has the same size
(3,103,889 bytes) and cell counts as the one that sign-off exports from the
same layout.

Timing
~~~~~~

Each session reads only the delivered netlist without physical cells, its
SPEF, the kit's Liberty, the tile's Liberty at the top, the SRAMs' Liberty
and the hand-off SDC, one corner and one mode a session.

========================  =========  =========  ==========  =======
Check                     Hand-off   Sign-off   Difference  Result
========================  =========  =========  ==========  =======
top func SS setup         55.0 ps    64.7 ps    -9.7 ps     FAIL
top func SS hold          19.5 ps    19.9 ps    -0.3 ps     ok
top func FF setup         249.4 ps   248.0 ps   +1.5 ps     ok
top func FF hold          5.6 ps     5.4 ps     +0.2 ps     ok
top shift SS setup        388.0 ps   391.2 ps   -3.1 ps     ok
top shift SS hold         24.7 ps    19.9 ps    +4.8 ps     ok
top shift FF setup        427.5 ps   428.7 ps   -1.2 ps     ok
top shift FF hold         8.5 ps     5.4 ps     +3.2 ps     ok
tile func SS setup        0.0 ps     0.0 ps     0.0 ps      ok
tile func SS hold         15.6 ps    15.5 ps    +0.2 ps     ok
tile func FF setup        0.0 ps     0.0 ps     0.0 ps      ok
tile func FF hold         4.4 ps     4.1 ps     +0.3 ps     ok
tile shift SS setup       691.7 ps   692.6 ps   -1.0 ps     ok
tile shift SS hold        28.6 ps    15.5 ps    +13.1 ps    FAIL
tile shift FF setup       785.1 ps   785.6 ps   -0.5 ps     ok
tile shift FF hold        5.2 ps     4.1 ps     +1.1 ps     ok
========================  =========  =========  ==========  =======

The tolerance is 1% of the functional period (8.9 ps). Both sides read
the same netlist and constraints, so only the extraction and the reference
pins may differ. Sign-off extracts afresh, and each of its sessions picks
the register nearest the mean clock arrival at its own corner, where the
hand-off SDC names one register for both corners. On the cached top that
register lies 1.4 ps (SS) and 1.5 ps (FF) from sign-off's choice for
``clk_core``, and on the tile up to 3.7 ps in shift mode.

The top's setup miss comes from the delivered SPEF. The same session with
sign-off's own extraction in place of the flow's gives 64.74 ps on the same
path (``u_collector.row_class[1]`` to ``u_forward_pass.state_n[7][26]``),
which is sign-off's figure exactly. The flow's extraction of the final
layout (23 MB) is 9.7 ps more pessimistic on that path than sign-off's
(79 MB). The difference is on the safe side for the integrator, but the
delivered SPEF does not reproduce sign-off.

The tile's hold miss in shift mode is on sign-off's side. Sign-off's worst
path ends at the D pin of ``u_datapath.u_lines.right_tap[43]``, as in
functional mode. With ``scan_en`` held at 1 the kit's Liberty makes the D
pin's check conditional, and the hand-off session finds no path to it.
Sign-off reads its own copies of the kit's sequential Liberty files, with
``when`` conditions removed, so it also times D in shift mode. The
hand-off session's worst hold is then at a scan input (28.6 ps). The top's
shift-mode hold differences of 4.8 and 3.2 ps have the same direction.

The tile's Liberty was also timed against its own netlist. Both sessions
read the tile's functional constraints with the budgets taken against the
clock at the port and without the port driver, since the views were
written so. The wrapper holds the tile as one Liberty cell with the same
5% derates that sign-off applies to it. At 92 ports the slacks agree
within 0.4 ps, against a tolerance of 2 ps:

====================  =========  ==============================
Check                 Ports      Largest difference
====================  =========  ==============================
SS setup              92         -0.4 ps (``est_data[17]``)
SS hold               92         -0.1 ps (``scan_core_out[0]``)
FF setup              92         -0.2 ps (``est_data[11]``)
FF hold               92         -0.1 ps (``scan_core_out[0]``)
====================  =========  ==============================

A first run without the derates on the Liberty cell read the outputs 9 to
17 ps better, which is 5% of the clock-to-output delay, so the views carry
no derate of their own. The scan inputs ``scan_core_in*`` and
``scan_ring_in`` are not compared. They end at the chains' head lockup
latches, whose borrowing the Liberty leaves out (29 ps through the netlist
against 415 ps through the Liberty at SS), and they carry no data in
functional mode.

Open
----

- ``make handoff-consistency`` ends ``handoff timing: FAIL`` on release
  1.1 at the top's lockup latch at FF (9.6 ps), and 321 setup endpoints at
  SS differ by more than the tolerance, all from the delivered SPEF. Both
  need views written from an extraction that matches sign-off's. The
  shift-mode misses are closed.
- 103 drivers at the top (tie cells' outputs) and 7 in the tile have no
  parasitics in the flow's extraction. At the top, sign-off's extraction
  lacks the same 103. The script prints the counts as a note.
- The scan inputs' timing through the tile's Liberty is unchecked.
- The hand-off runs above were made on release 1.1 only. The TT corner is
  not compared.
