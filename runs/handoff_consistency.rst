Hand-off consistency
====================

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

The one miss has the cause found on the earlier layouts below: sign-off
reads the kit's flip-flop Liberty with the ``when`` conditions taken out, so
it still times the D pins in mode shift, while a timer that reads the
delivered views with the kit's own Liberty drops those checks under
``scan_en`` = 1 and reports the scan path's hold. The top's setup difference
of the earlier layouts, from the flow's extraction, is 2.6 ps here. The
tolerance covers the two extractions and the reference pins, which the
generator picks nearest the mean arrival at both corners, up to 3.7 ps from
sign-off's per-corner choice. 113 tie-cell drivers at the top and 7 in the
tile carry no parasitics in the delivered SPEF, as in sign-off's own.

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
above. Sign-off's copies of the kit's sequential Liberty differ from the
kit's own only at the ten ICG cells, where the condition ``(ENA) + (!ENA *
SE)`` is removed from the CLK to GCLK fall arc. The flip-flops' D and SI
conditions are the same in both, and the D pins keep an unconditioned hold
check, so the hand-off session still times them in shift mode
(``row_windows[3]$_DFFE_PP_/D`` at 91.8 ps). With ``test_mode`` at 1 each
gate's SE input is constant, and the timer that reads the kit's own files
disables the gate's unconditioned CLK to GCLK arc (``report_disabled_edges``
gives ``CLK GCLK constant SE=1``). Only the falling clock edge then passes
the gate, so no register behind it has a capture edge. The script prints
the number of such gates for each session. With sign-off's copies of the
sequential Liberty read in place of the kit's, in a separate run outside
the check, all 20 comparisons and all 16 endpoint counts agreed and
``left_tap[6]`` read 19.4 ps against sign-off's 19.1 ps.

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

- ``make handoff-consistency`` ends ``handoff timing: FAIL`` on the two
  misses above. The first needs the top's view extraction to match
  sign-off's, the second a decision on how sign-off's shift-mode hold
  should be compared.
- 103 drivers at the top (tie cells' outputs) and 7 in the tile have no
  parasitics in the flow's extraction. At the top, sign-off's extraction
  lacks the same 103. The script prints the counts as a note.
- The scan inputs' timing through the tile's Liberty is unchecked.
