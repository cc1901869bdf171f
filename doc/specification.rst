Konstanz-PDAF specification
===========================

Konstanz-PDAF turns the dual-pixel phase data of a stacked sensor into a
depth and confidence estimate for every 16-pair window of the image. It is an
ASAP7 hard macro with two levels. Eight copies of the hardened correlator tile
``pdaf_tile`` correlate the left and right samples of one row each. The top
level ``pdaf_top`` feeds the tiles, stores their estimates, filters them in
three confidence-weighted, edge-aware recursive passes and streams the result.
The block is built in two speed grades, with the core clock at 1.125 GHz
(888.89 ps) or at 1.2 GHz (833.33 ps). In either grade it accepts one pixel
beat per cycle and emits one estimate per cycle.

This document is the block's specification. The port-level behaviour, the
register map and the outcome of every conflict between requests are in the
interface description. The reference model in ``model/`` is written from this
document, and every result of the RTL is bit-exact against it.

Parameters
----------

===============  =======  =====================================================
Name             Value    Meaning
===============  =======  =====================================================
``NSHIFT``       40       candidate shifts in each tile, one difference unit
                          each (allowed range 24 to 40, even)
``H``            20       ``NSHIFT/2``, the left delay in beats
``WMIN``         3        ``ceil(H/8)``, the first window that is emitted
``MAXWIN``       256      windows in a row group at most
``CMAX``         2080     beats in a row group at most,
                          ``8 * (MAXWIN + 1 + WMIN)``
``CMIN``         40       beats of the shortest group that emits a window,
                          ``8 * (WMIN + 2)``
===============  =======  =====================================================

``NSHIFT`` is set once, in the package ``pdaf_pkg``, from the first full
synthesis: a tile came to 12,100 cells at 32 shifts and 14,800 at 40, against
28,000 planned, so the largest allowed value was taken. It is the default of
the ``pdaf_tile`` parameter of the same name, which is never overridden at an
instance. Every figure below that depends on it is given at 40 and follows
from the formula at other values.

Data flow
---------

The sensor delivers a row group as a stream of beats on ``s_axis_pix``. A beat
holds one column of eight rows. Pair ``i`` comes from row ``i``:

============================  ======================
Bits of ``s_axis_pix_tdata``  Content
============================  ======================
``20*i+9 : 20*i``             left sample of row i
``20*i+19 : 20*i+10``         right sample of row i
============================  ======================

Samples are unsigned 10-bit values. The beats of one group are the columns
``x = 0, 1, ..., C-1`` of its eight rows, and ``TLAST`` marks column ``C-1``.
``TUSER`` marks the first beat of the first group of a frame. The feeders hand
pair ``i`` of every beat to tile ``i``, so all eight tiles see the same column
in the same cycle and finish each window in the same cycle.

Windows
~~~~~~~

Within one row, ``L(j)`` and ``R(j)`` are the left and right samples of column
``j``. Columns before the row start take the value of column 0, so
``L(j) = L(0)`` and ``R(j) = R(0)`` for ``j < 0``.

Window ``w`` covers the left span ``8w-H`` to ``8w-H+15``. Consecutive windows
overlap by eight pairs. Beat ``8w+15`` is the window's last pair in. A window
is emitted only when its left span lies inside the row, that is for
``w >= WMIN``, and only when its last beat belongs to the group. Emitted
windows are numbered ``k = w - WMIN`` from 0, in the order in which they
complete. A group of ``C`` beats, ``C`` a multiple of 8, therefore emits
``C/8 - 1 - WMIN`` windows (29 for 264 beats, 256 for 2080).

A window is *partial* when its right taps reach before the row start,
``8w - (NSHIFT-1) < 0``. At ``NSHIFT = 40`` windows 0 and 1 of every row are
partial. The last ``H`` left samples of a row are never scored, as at any
border of a symmetric search.

Tile
----

Difference units
~~~~~~~~~~~~~~~~

Unit ``d`` (``0 <= d < NSHIFT``) forms ``|L(x-H) - R(x-d)|`` for every beat
``x`` of the row. Its candidate shift is ``s = H - d``, so a positive shift
means that the right image is displaced towards higher columns. The window
cost is

``COST(d) = sum over x = 8w .. 8w+15 of |L(x-H) - R(x-d)|``

kept as two 8-beat half sums of 13 bits, so ``COST(d)`` has 14 bits. The
texture of the window is

``TEX = sum over x = 8w .. 8w+15 of |L(x-H) - L(x-H-1)|``

over the same left span, also 14 bits.

Every beat passes one register stage between the tile's input flip-flops and
the delay lines. On a row's first beat (``row_first``) that stage loads every
entry of the left and right delay lines with the beat's samples, so no sample
of the previous group reaches the next one.

Minimum search
~~~~~~~~~~~~~~

``DMIN`` is the index ``d`` with the lowest ``COST(d)``. Of equal costs the
lowest index wins. The search is a tree that carries, with each candidate, its
index and its neighbours' costs ``COST(d-1)`` and ``COST(d+1)``, so no wide
multiplexer selects them afterwards.

Sub-shift offset and depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``DMIN`` is 0 or ``NSHIFT-1`` the minimum lies at the end of the search
range. The estimate then carries the flag ``range_edge``, an offset of 0 and a
confidence of 0.

Otherwise, with ``A = COST(DMIN-1)``, ``B = COST(DMIN)`` and
``C = COST(DMIN+1)``, the parabola through the three costs has its vertex at
``DMIN + NUM/DEN``, where

- ``NUM = A - C`` (signed, 15 bits)
- ``SHARP = A + C - 2B`` (the curvature, 1 to 32766)
- ``DEN = 2 * SHARP`` (16 bits)

Because ties go to the lowest index, ``A > B`` and ``C >= B``, so ``SHARP`` is
at least 1 and ``DEN`` is never zero. Also ``|NUM| <= SHARP``, so the offset
lies between -0.5 and +0.5.

The offset is ``OFF = round(64 * NUM / DEN)``, rounded to nearest with ties
away from zero. With ``Q = floor(128 * |NUM| / DEN)`` (0 to 64, from a restoring
divide of seven quotient bits) this is ``OFF = sign(NUM) * ((Q + 1) >> 1)``,
between -32 and 32. The depth in shifts with six fraction bits is

``DEPTH = 64 * (H - DMIN) - OFF``

a signed 12-bit value (-1216 to 1280 at ``NSHIFT = 40``).

Confidence
~~~~~~~~~~

For an interior minimum the raw confidence compares the curvature with the
cost at the minimum and the configured noise floor ``NOISE``:

``CONF_RAW = min(255, floor(256 * SHARP / (SHARP + B + NOISE)))``

The quotient is at most 256, and it reaches 256 only when ``B + NOISE`` is 0.
When ``TEX < TEXTURE_MIN`` the confidence is 0 and the flag ``low_texture`` is
set. Otherwise ``CONF = CONF_RAW``. A range-edge estimate has confidence 0
whatever its texture, and its ``low_texture`` flag still follows the rule
above.

A partial window also has confidence 0, whatever its texture and its cost
curve. Its right taps before the row start all carry ``R(0)``, so its costs
and ``CONF_RAW`` describe the row's border rather than the scene. Its depth,
offset, texture class and flags are formed as for any other window, so
``partial`` stays set and ``low_texture`` follows the texture test. Both
speed grades follow this rule. Release 1.1 still gave a partial window
``CONF_RAW`` when its texture passed the test.

The texture class is the bit length of ``TEX``: 0 for ``TEX = 0``, otherwise
``floor(log2(TEX)) + 1``, from 1 to 14.

Tile estimate
~~~~~~~~~~~~~

================  ===========================================
Bits              Field
================  ===========================================
``11:0``          ``DEPTH``, signed, six fraction bits
``19:12``         ``CONF``
``23:20``         texture class
``24``            ``range_edge``
``25``            ``low_texture``
``26``            ``partial``
``31:27``         zero
================  ===========================================

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The tile latency is exactly 20 cycles at every ``NSHIFT``. It is counted from
the rising edge of ``clk_core`` at which the tile's input flip-flops capture a
window's last pair to the edge at which the tile's output flip-flops load the
estimate. ``est_valid`` is high for exactly one cycle for each emitted window.
The back end is started by a strobe pipelined from the window's last beat and
never waits for later beats, so gaps in ``row_valid`` do not delay an
estimate.

The 20 cycles are used as follows, counted from the edge ``n`` that captures
the window's last pair:

===============  ============================================================
Edge             Step
===============  ============================================================
n+1              broadcast copies, the register stage before the delay lines
n+2              delay lines
n+3              absolute differences
n+4              half-sum accumulators
n+5              previous halves and window sums, texture sum
n+6 to n+8       minimum search, four-way selects, two tree levels a cycle
n+9              ``NUM`` and ``SHARP``
n+10 to n+16     offset divide, one quotient bit a cycle
n+17             rounding and depth
n+10 to n+11     ``B + NOISE`` and the confidence divisor
n+12 to n+19     confidence divide, one quotient bit a cycle
n+20             estimate in the output flip-flops
===============  ============================================================

Each divide is iterative, with one remainder register that takes one quotient
bit a cycle. Windows complete at least eight cycles apart, and neither divide
takes more than eight, so one divider serves every window.

Fanout of the broadcast
~~~~~~~~~~~~~~~~~~~~~~~

No datapath flip-flop of the tile drives more than 16 sinks, counted through
buffers and inverters after placement. Every signal that reaches many loads is
therefore a tree of registers of equal depth in the broadcast stages. The
copy counts follow from ``NSHIFT``:

=================================  ================  =======================
Signal                             Copies at 24, 32  Most sinks on one copy
                                   and 40
=================================  ================  =======================
``row_first`` input flip-flops     6, 8, 10          16
row-start load (5 delay-line       80, 106, 132      15
multiplexers a copy)
right sample                       5, 7, 8           10
left sample                        4, 5, 6           10
``L(x-H)`` (6 units a copy)        5, 6, 7           12
accept to unit clock gates         2, 3, 3           16
accumulate                         2, 3, 3           16
half-end strobe                    2, 3, 3           16
restart                            4, 5, 6           16
=================================  ================  =======================

Each difference unit has three clock gates: one for the difference register,
one for the accumulator, and one shared by the previous half and the window
sum, which load on the same strobe. The strobes therefore drive gate enables
rather than every flip-flop. Synthesis keeps the copies (keep-register
policy).

Top level
---------

Units
~~~~~

============  ================================================================
Unit          Function
============  ================================================================
input stage   registers the pixel stream next to its pins, counts beats and
              windows, enforces the group rules, drives ``TREADY`` from the
              space in the estimate banks
feeders       one register stage at each tile's pins, equal in depth for all
              tiles, carrying ``row_valid``, ``row_first``, ``cfg_apply`` and
              the samples
collector     registers each tile's estimate in the spine, captures the
              eight estimates of a window one cycle later, computes the
              horizontal edge class and the weighted samples, and hands them
              on one row a cycle
forward pass  one update a cycle over the eight rows in turn, written to the
              estimate banks
back pass     reads the banks in descending window order, rows 0 to 7 within
              each window, one update a cycle
vertical      rows 0 to 7 of a window in successive cycles, starting row 0
pass          from the previous group's row 7 held in the state SRAMs
normalizer    pipelined divide of the filtered depth sum by the filtered
              weight
output stage  skid buffer and AXI4-Stream master
ring node     configuration and status, commit handshake into the core domain
============  ================================================================

The top's pipeline around the tiles is fixed. The tiles capture a beat two
edges after the input stage accepts it. A window whose last pair the tiles
capture at edge ``n`` is in the collector's spine registers at edge
``n + 21`` and in its capture registers at ``n + 22``, and its row ``r``
leaves the collector at edge ``n + 23 + r``. With the back end idle and
``m_axis_est_tready`` at 1, the first word of a group is loaded into the
output registers at the 52nd rising edge after the edge that transfers the
group's last beat, when that beat completes the group's last window, so the
53rd is the first edge that can transfer it.

Edge class
~~~~~~~~~~

Each filter step uses a 3-bit edge class ``e`` between two raw estimates with
depths ``a`` and ``b``:

``class(a, b) = max(0, SMOOTH - min(7, |a - b| >> EDGE_SHIFT))``

``SMOOTH`` is ``SMOOTH_H`` for the forward and back passes and ``SMOOTH_V``
for the vertical pass. Every class uses the parameter set of the group being
processed. Class 0 restarts the filter at an edge, and class 7
moves it by 1/128 of the difference.

Filter state and update
~~~~~~~~~~~~~~~~~~~~~~~

Each pass keeps, for every row, a pair of states:

- ``SN``, the confidence-weighted depth sum, a signed 27-bit value: a 20-bit
  integer part and a 7-bit residue that keeps the bits that the shift moves
  out of it.
- ``SC``, the weight sum, an unsigned 15-bit value: the confidence with seven
  fraction bits.

The input of the forward pass is the weighted sample of the raw estimate,
``XN = CONF * DEPTH * 128`` and ``XC = CONF * 128``. (``CONF * DEPTH`` is the
20-bit weighted sample that the collector computes.) One update with class
``e`` and input ``(XN, XC)`` is

| ``SN <- SN - (SN >>> e) + (XN >>> e)``
| ``SC <- SC - (SC >>> e) + (XC >>> e)``

where ``>>>`` is an arithmetic shift (floor division by ``2^e``). With
``e = 0`` the state restarts at the input. This is exponential smoothing with
a step of ``2^-e``, so each state stays within the range of its inputs:
``|SN| < 2^26`` and ``SC <= 32767``. The update is one cycle of shift,
carry-save addition and a full add, and is a loop, so it is not pipelined.

Without the 7-bit residue, a state of 0 with a steady input of confidence 4
and depth 31 at ``e = 7`` would never move, because ``(4 * 31) >>> 7`` is 0.
With it ``SN`` reaches the input exactly after 689 updates and ``SC`` after
about 270. Because ``SN / SC`` is a weighted mean of raw depths, the
normalizer's saturation is reached only by direct tests of the divide.

Forward pass
~~~~~~~~~~~~

For each row, windows ``k = 0, 1, ..., n-1`` of a group, with ``n`` the
group's window count:

- ``e = 0`` for ``k = 0``, otherwise ``h(k) = class(DEPTH(k-1), DEPTH(k))``
  with ``SMOOTH_H``
- ``F(k)`` is the state after the update with input ``X(k)``

``F(k)``, ``DEPTH(k)``, ``h(k)``, the tile flags and the texture class are
written to the row's estimate bank as one word.

Back pass
~~~~~~~~~

For each row, windows ``k = n-1`` down to 0: the input is ``F(k)``, and the
class is 0 for ``k = n-1`` and ``h(k+1)`` otherwise, the class stored with the
window read one step before. ``B(k)`` is the state after the update.

Vertical pass
~~~~~~~~~~~~~

Windows in the order of the back pass, and within each window rows 0 to 7 in
successive cycles. The input is ``B(k, r)``. For row ``r >= 1`` the previous
state is ``V(k, r-1)`` and the class is
``class(DEPTH(k, r-1), DEPTH(k, r))`` with ``SMOOTH_V``. For row 0 the
previous state is ``V(k, 7)`` of the previous group of the same frame that
emitted a window, and the class is
``class(DEPTH'(k, 7), DEPTH(k, 0))`` with that group's row-7 depth
``DEPTH'``. Row 0 starts fresh (class 0) instead when

- the group is the first group of a frame that emits a window, or the first
  after a core reset, or
- ``k`` is at or beyond the window count of the previous group with windows.

A fresh start sets the flag ``vertical_restart`` on the window's eight
outputs. The state of row 7 and its raw depth are written to the state SRAMs
for the next group.

Normalizer
~~~~~~~~~~

Each output is ``DEPTH_OUT = round(SN / SC)`` with the vertical state, rounded
to nearest with ties away from zero and saturated to the signed 16-bit range
-32768 to 32767. With ``SC = 0`` the depth is 0 and the flag ``zero_weight``
is set. ``DEPTH_OUT`` is in shifts with six fraction bits, because ``SN / SC``
is a confidence-weighted mean of ``DEPTH``. The output confidence is
``SC >> 7``, 0 to 255.

Partial windows
~~~~~~~~~~~~~~~

A partial window's confidence of 0 makes its weighted sample 0, so it adds
nothing to ``SN`` or ``SC`` in the forward pass. Its ``DEPTH`` still sets the
edge classes on both sides of it, as any raw depth does. In release 1.1
partial windows were weighted like any other window, and release 1.2 changes
the top's outputs only through these weights:

- ``DEPTH_OUT`` and the output confidence can differ from release 1.1 only on
  words whose vertical state took a share of a partial window's weight there.
  Through the back and vertical passes that can be any word of the group, and
  through the row-7 state the words of the same window in later groups of
  the frame.
- ``zero_weight`` is also set on the words among them whose ``SC`` came from
  partial windows alone, since that ``SC`` is now 0. The update never makes
  ``SC`` larger for a smaller input, so no word loses ``zero_weight``.
- The flags of the raw window, the order of the words and the timing are
  unchanged.

At ``NSHIFT = 40`` the words that gain ``zero_weight`` are mostly those of
windows 0 and 1. With the partial windows at confidence 0 these words have
``zero_weight`` set:

- every word of a group whose windows are all partial (one or two windows,
  40 to 55 beats) where the vertical pass starts fresh, or where its row 0
  takes a row-7 state without weight, as in a frame of such groups
- a word of window 1 of a longer group when ``h(2)`` is 0, and of window 0
  when ``h(1)`` or ``h(2)`` is 0, provided the rows above it and the previous
  group's row-7 state bring no weight either

A word of window 2 or later gains ``zero_weight`` only when every window that
reached its state in release 1.1 with a confidence above 0 was partial.

Output word
~~~~~~~~~~~

Estimates leave column-major, in descending window order and rows 0 to 7
within each window, because the back pass reads that way. Every word carries
its row, window and group index, so the order is self-describing.

========  ======================================================
Bits      Field
========  ======================================================
15:0      ``DEPTH_OUT``, signed, six fraction bits
23:16     output confidence, 0 in every word with ``malformed``
          set (see Group rules)
24        ``range_edge`` of the raw window
25        ``low_texture`` of the raw window
26        ``partial`` of the raw window
27        ``zero_weight``
28        ``vertical_restart``
29        ``malformed``: the group broke a rule of the input stream
30        parameter set that processed the group
31        zero
39:32     window index ``k``
42:40     row
46:43     texture class of the raw window
47        zero
63:48     index of the group in its frame
========  ======================================================

``m_axis_est_tlast`` marks the last word of each group (window 0, row 7).
``m_axis_est_tuser`` marks the first word of every group with group index 0,
that is of the first group of each frame.

Group rules
~~~~~~~~~~~

A well-formed group has ``C`` beats, ``C`` a multiple of 8 from ``CMIN`` to
``CMAX``, with ``TLAST`` on its last beat and ``TUSER`` at most on its first.
The input stage handles other streams as follows, and sets the group's
``malformed`` flag and a sticky bit in the top's status register. A group
sets the sticky bit of every rule that it breaks. A ``TUSER`` beat that ends
a discarded tail sets none.

=====================  ======================================================
Case                   Outcome
=====================  ======================================================
``C`` not a multiple   The beats after the group's last window emit no
of 8                   window. The group keeps the windows that completed.
Fewer than ``CMIN``    The group emits no window and is dropped. It takes no
beats                  group index, no bank space and no vertical state.
No ``TLAST`` by beat   The group ends at beat ``CMAX-1``. Later beats up to
``CMAX-1``             and including ``TLAST`` are accepted and discarded.
``TUSER`` after the    The group ends before that beat, which starts a new
first beat             frame and group.
=====================  ======================================================

Each group with at least one window takes the next group index of its frame,
from 0. ``TUSER`` restarts the count even when its group is dropped, and the
next group with a window is then the frame's first. The first group after a
core reset starts a frame whether or not it carries ``TUSER``.

Further rules, which the reference model follows:

- When ``TUSER`` cuts a group short, the cut group is ``malformed`` and the
  group that the ``TUSER`` beat starts is not.
- A ``TUSER`` beat in the discarded tail of an overlong group ends the tail
  and starts a new frame and group.
- A commit applied at the first beat of a group that is then dropped as short
  still switches the parameter set.
- The tile emits every window that completes within its row. The input stage
  never lets a row grow beyond ``CMAX`` beats.
- Edge classes use the raw ``DEPTH`` of range-edge and zero-confidence
  windows like any other.

A malformed group still emits the windows that completed, and every word
with ``malformed`` set carries output confidence 0 (bits 23:16). The tracking block weighs every word by its confidence, and a
malformed group comes from a link error or a frame cut short, so its words
must carry no weight there. Nothing else changes with the rule:

- ``DEPTH_OUT``, the indices and every flag are formed as before.
  ``zero_weight`` still follows ``SC = 0``, so a malformed group's word can
  carry confidence 0 with ``zero_weight`` clear.
- The order and timing of the words are unchanged.
- The filter state that the vertical pass carries to the next group does
  not depend on the rule, so it changes no word of a well-formed group.

Both speed grades take the rule.

Memories
--------

======================  =====  =========================  ==================
Memory                  Count  Macro                      Wrapper
======================  =====  =========================  ==================
estimate bank           16     ``fakeram_256x64``         ``sram_sp_256x64``
state                   2      ``fakeregfile_128x64``     ``sram_1r1w_128x64``
======================  =====  =========================  ==================

Estimate banks
~~~~~~~~~~~~~~

Each row has two banks, 0 and 1, of 256 words. Together they form one
circular buffer of 512 words for the row, and bit 8 of the buffer address
selects the bank. Window ``k`` of a group is stored at ``BASE + k`` modulo
512, where ``BASE`` is 0 after a core reset and each group's ``BASE`` follows
the previous group's last window. All eight rows use the same addresses.

Bank word:

========  =================================================
Bits      Field
========  =================================================
26:0      forward state ``SN``
41:27     forward state ``SC``
53:42     raw ``DEPTH``
56:54     horizontal class ``h(k)``
57        ``range_edge``
58        ``low_texture``
59        ``partial``
63:60     texture class
========  =================================================

The input stage counts the words held in the banks: it adds one for each
accepted beat that completes a window, and subtracts a group's window count
when the back pass has read that group's last word. A beat that completes a
window is accepted only while fewer than 512 words are held. A new window
therefore never overwrites a word that the back pass has not read, for any mix
of group lengths and output stalls, and beats that complete no window are
never held back. While ``m_axis_est_tready`` stays high the input never
stalls, whatever the group lengths, because the back pass reads one window in
eight cycles and the stream delivers at most one window in eight beats.

The back pass takes groups from a queue of 80 entries. A group reserves an
entry when the beat that completes its first window is accepted, and frees it
when the back pass starts the group. While 80 entries are reserved, no beat is
accepted. The entry is reserved at the first window rather than at the
group's end because a ``TUSER`` beat can end a group at any beat, and
``TREADY``, a flip-flop, cannot wait to see ``TUSER``. With the output ready
at most 53 groups wait, which happens after a 256-window group followed by
40-beat groups, so this rule too holds the input back only when the output
stalls.

A bank is single-port. When the forward pass writes and the back pass reads
the same bank of a row in one cycle, the read goes first and the write waits
one cycle in a holding register. The bank's next read is at least eight
cycles later, because the back pass visits the row once a window.

State SRAMs
~~~~~~~~~~~

Two 128-word 1R1W memories hold the vertical state of row 7 for each window:
even windows in the first, odd windows in the second, at address ``k >> 1``.

========  =================================================
Bits      Field
========  =================================================
26:0      ``SN`` of row 7
41:27     ``SC`` of row 7
53:42     raw ``DEPTH`` of row 7
63:54     zero
========  =================================================

The vertical pass reads row 0's start state from them and writes row 7's end
state back. No address is read and written in the same cycle. When two
windows of the same index follow each other (one-window groups behind a
stalled output), row 0 of the second takes its start state from row 7's
result register, because the SRAM write of the first has not happened yet.

SRAM clock gates
~~~~~~~~~~~~~~~~

Every SRAM clock pin has a clock gate of its own inside the SRAM wrapper. A
gate opens only in a cycle in which its port is accessed, and its enable is
that port's own access enable of the same cycle, the signal that the wrapper
drives into the macro.

==============================  ============  ==========  =================
Gate                            Macro pin     Enable      Test enable
==============================  ============  ==========  =================
``u_sram.u_clock_gate``, each   ``clk``       ``ce_in``   ``test_mode``
bank
``u_state.u_read_gate``, each   ``rclk``      ``ren_in``  ``test_mode``
state memory
``u_state.u_write_gate``, each  ``wclk``      ``wen_in``  ``test_mode``
state memory
==============================  ============  ==========  =================

The gates change no cycle of the function. A macro that is not accessed
holds its read data, so a cycle without a clock edge and a cycle with an
edge and a low enable leave it the same. With ``test_mode`` high every gate
is open, as in scan shift. The gate is the kit's ``ICGx8DC_ASAP7_75t_SL``,
which drives the macro's 25 fF pin at about 40 ps of slew at SS and 28 ps at
TT, under sign-off's 60 ps, and adds about 25 ps to the SRAM clock at SS.
Its enable must be set up about 65 ps before the gate's clock at SS, and
the gate's clock arrives about 25 ps before the SRAM pin's, so an enable
path has about 40 ps less than the macro's own enable had. The enables come
from registers, so the gating checks have slack at both grades.

The gates are what the power recovery of release 1.4 rests on. The kit's
SRAM views charge 1.345 pJ on each clock edge, whatever the enables say.
While the stream runs, a bank sees one access in eight cycles, and a state
memory port one in 24 to 32 over the top bench's workload run. Ungated, the
20 clock pins took 60.7 mW of release 1.3's 171.6 mW at 1.125 GHz. A real memory that gates its clock inside would draw much
less when idle than these views, so most of that saving is the views' and
would be smaller on such a macro.

Configuration
-------------

Registers
~~~~~~~~~

Configuration lives in the ring-clock domain of each node and is copied into
the core domain by a commit. The register map and ring packet format are in
the interface description. The configured values used above are:

================  ======  =====  =======  ==========================
Name              Node    Bits   Default  Used by
================  ======  =====  =======  ==========================
``NOISE``         tile    12     64       confidence
``TEXTURE_MIN``   tile    14     64       confidence
``EDGE_SHIFT``    top     4      4        edge class
``SMOOTH_H``      top     3      3        forward and back passes
``SMOOTH_V``      top     3      3        vertical pass
================  ======  =====  =======  ==========================

Parameter sets
~~~~~~~~~~~~~~

Every node holds two parameter sets in the core domain, and each row group
carries a set bit through the whole block, so every window of a group is
processed with one set. After a core reset both sets hold the defaults and
groups use set 0.

A commit is applied at the first beat of a row group: every node copies its
committed registers into the set that the previous group did not use, and the
new group and every later one use that set. The top applies a commit only when
no group still in the block uses the set that would be overwritten, and
otherwise waits for a later group start. The set bit of each group appears in
bit 30 of its output words.

Commit
~~~~~~

A commit is a broadcast packet. As it passes each tile, the tile raises its
commit request, and the top raises its own last, when the packet returns to
it. Each node carries its request into the core domain through its own
``sync_2ff`` and completes a four-phase request and acknowledge handshake.
When the top's core side sees its request, it issues ``cfg_apply`` with the
first beat of the next row group that it may apply to, and the feeders deliver
it to the tiles beside ``row_first``. The tiles copy only on ``cfg_apply``, so
every node switches at the same group. Ring writes to a node are refused while
its request is up. The top's entry also refuses every write to a
configuration register, its own and the tiles', from a commit header's entry
until the top has seen its acknowledge. A write taken before the commit
entered is ahead of it in every node, so the commit puts it in force, and no
write can land behind a commit that is already merged or applied.

A commit that is pending when either domain is reset is aborted in every node,
and no node applies it. A ``cfg_apply`` that the top has already issued
completes in every node, with the committed values. For that, a ring reset
loads the defaults into the configuration registers only once the core side
has seen the request fall, so the tiles never copy a mix of committed and
default bits.

Status goes the other way with the same handshake: the ring side of each node
holds a copy of its core-domain status word that is at most 1 us old.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============  ==========================  ==================================
Clock         Period                      Domain
============  ==========================  ==================================
``clk_core``  888.89 ps in ``func`` at    datapath, SRAMs, core side of
              1.125 GHz, 833.33 ps in     every node
              ``func`` at 1.2 GHz,
              10 ns in ``shift``
``clk_ring``  10 ns in both modes         configuration ring
============  ==========================  ==================================

The two clocks are asynchronous. Every crossing goes through a ``sync_2ff``
or is data qualified by a synchronized request. The constraints bound every
crossing, and the paths from the reset inputs, to one functional period of
the grade in both modes, with no hold check.

Speed grades
~~~~~~~~~~~~

The 1.2 GHz grade serves faster camera bodies. Both grades have the same
function, units, memories, pipeline depths and latencies, the same modes and
port names, and the same frozen outlines and pin map, so either grade fits
the same place in your chip. The ports outside the block keep the same absolute budgets in both grades,
because the neighbours do not change with the grade. The two grades differ
as follows:

====================================  ===================  =====================
Item                                  1.125 GHz            1.2 GHz
====================================  ===================  =====================
sign-off levels                       ``pdaf_tile``,       ``pdaf_tile_1200``,
                                      ``pdaf_top``         ``pdaf_top_1200``
``clk_core`` period in ``func``       888.89 ps            833.33 ps
crossing bound, both modes            888.89 ps            833.33 ps
tile port budget, each side           400 ps               375 ps
IR drop of a rail, tile and top       0.5% and 2.5%        0.4% and 2.6%
====================================  ===================  =====================

The RTL modules keep the names ``pdaf_tile`` and ``pdaf_top`` in both grades.
The constraints take the period, the crossing bound and the tile port budget
from the mode variables of the sign-off configuration, or from the flow's
environment (``SDC_CORE_PERIOD``, ``SDC_CROSSING_BOUND`` and
``SDC_PORT_BUDGET``), and fall back to the 1.125 GHz grade's values when
these are not set. ``make g1200-TARGET`` runs any target of the flow for the
1.2 GHz grade, in a build folder of its own.

Resets
~~~~~~

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_ring_n``,
asynchronous at the pins. Each passes a ``sync_2ff`` at the top and is then
distributed as a registered, replicated tree into the tiles, which receive it
as a synchronous input. Every flip-flop uses a synchronous reset, because
ASAP7's scan flip-flops have none.

===============  ==================  =========================================
Reset            Minimum length      Wait after release
===============  ==================  =========================================
``rst_core_n``   40 ``clk_core``     none: the whole core leaves reset at the
                 cycles              fifth ``clk_core`` edge after the release
                                     (the sixth when the synchronizer's first
                                     sample is late), and
                                     ``s_axis_pix_tready`` rises right after,
                                     at most 8 cycles after the release
``rst_ring_n``   8 ``clk_ring``      8 ``clk_ring`` cycles before the first
                 cycles              ring word
===============  ==================  =========================================

The core reset must be long enough for the ring domain to see it, and the ring
reset for the abort of a pending commit to pass through both domains. Both
minimums hold with the clocks at their functional frequencies.

What each reset does:

================  ============================================================
Reset             Outcome
================  ============================================================
core alone        Every group in the core is discarded and the output stream
                  stops, even in mid-word (``m_axis_est_tvalid`` falls).
                  ``s_axis_pix_tready`` and ``m_axis_est_tvalid`` are 0
                  from the fourth ``clk_core`` edge after ``rst_core_n``
                  falls (the fifth when the synchronizer's first sample is
                  late) until the core has left reset. Beats accepted before
                  then are discarded. Both
                  parameter sets return to the defaults until the next commit.
                  A pending commit is aborted. The sticky status bits clear.
                  The next group starts a frame. Ring registers keep their
                  values, and ring traffic continues.
ring alone        Ring words in flight are lost and ``ring_out_valid`` stays
                  low. A pending commit is aborted. The configuration
                  registers return to the defaults. The core keeps running
                  with the parameters it has applied.
both              Everything above. After both, the block behaves as after
                  power-up.
================  ============================================================

No port accepts a transfer while the logic behind it is in reset. The core
reset reaches the streams through the reset synchronizer, so
``s_axis_pix_tready`` and ``m_axis_est_tvalid`` can still be 1 at the first
three rising edges of ``clk_core`` after ``rst_core_n`` falls, and at the
fourth when the synchronizer's first sample misses the fall. From the next
edge on, both are 0 until the core leaves reset. A pixel beat transferred at
one of those edges is discarded with the rest of the interrupted frame. In a
core reset during operation, an estimate word transferred at one of them is
a complete and correct word of the interrupted frame, which ends without its
``TLAST``, so the receiver must discard it with that frame's earlier words.

The ring reset enters the same way: ``ring_out_valid`` can still be 1 at the
first three rising edges of ``clk_ring`` after ``rst_ring_n`` falls (four
when the synchronizer's first sample misses the fall), with words as they
would leave without the reset, and is 0 from the next edge. Ring words that
arrive during a ring reset are dropped. A node that leaves reset in
mid-packet drops data words until the next header.

At power-up no flip-flop holds a defined value until the synchronized resets
have acted. ``s_axis_pix_tready``, ``m_axis_est_tvalid``,
``m_axis_est_tdata``, ``m_axis_est_tlast`` and ``m_axis_est_tuser`` are
undefined at the first three ``clk_core`` edges with ``rst_core_n`` low (four
when the synchronizer's first sample is late), and ``ring_out_valid`` and
``ring_out_data`` at the first three ``clk_ring`` edges with ``rst_ring_n``
low (four when late). A word sent then is random and can carry both
``TUSER`` and ``TLAST``. The sensor receiver must not offer a beat, and the
tracking block and the ring's master must not take a word, until those edges
have passed.

Modes and scan
~~~~~~~~~~~~~~

============  ===================  ==========================================
Mode          ``scan_en``,         Clocks
              ``test_mode``
============  ===================  ==========================================
``func``      0, 0                 ``clk_core`` 888.89 or 833.33 ps,
                                   ``clk_ring`` 10 ns
``shift``     1, 1                 both 10 ns
============  ===================  ==========================================

Clock gates take ``test_mode`` on their test enable. Full scan covers every
flip-flop. Core and ring flip-flops are in separate chains. Each tile has two
core chains and one ring chain, with a lockup latch at both ends of each
chain, so hold across the tile boundary in shift does not depend on the skew
between the levels. Top chains ``2i`` and ``2i+1`` pass through tile ``i``'s
core chains, and the ring chain through every tile's ring chain. The scan
ports are in the RTL, with the outputs tied low until the chains are stitched
after placement.

Floorplan
---------

The outline is an L. The sensor-receiver PHY's notch takes the northeast 35%
of the width and 40% of the height, and is blocked for cells and all routing
layers. The south arm holds the tiles in two rows of four, with a horizontal
spine channel between the rows. The bottom row is placed ``R0`` and the top
row ``MX``, so every tile's pin edge faces the spine. Plain channels between
tiles in a row are at most 12 um wide. The spine holds the feeders' last
stage, the collector's spine registers (the first top register behind each
tile output) and capture registers, the reset trees' leaves, the ring and
scan wiring and the clock trunk. Each tile column has a fence in the spine,
reaching halfway into the channels on either side, that holds these
registers for the two tiles of the column. The reset trees' branches, which
serve a whole tile row, are fenced with the column of tiles 1 and 6, whose
east edge is the middle of the spine. The input stage has a fence at the
inner corner.

The west arm above the tiles holds the top logic and the SRAMs: bank 0 along
the north edge and bank 1 below it, in back-to-back pairs whose pin edges face
a shared channel, the pass logic and normalizer between the banks, and the
state SRAMs next to the vertical pass. The input stage sits at the inner
corner of the L, next to the pixel pins, and reaches the spine through the
channel between the two middle tile columns, because the channel between the
eastern columns opens under the notch.

Pixel ports are on the notch edges. Output, ring, reset, scan and mode ports
are on the west edge, and the clocks on the west edge at the spine's height.
The tile has all of its ports on its spine edge.

Tiles route signals on M1 to M5 and have their supply pins on M6. The top
routes signals up to M7 and has its power mesh on M8 and M9, which drops to
the tiles' M6 pins through M7 straps.

Sizes
~~~~~

The outline was derived from the synthesized areas and the starting
utilization, 58% in the tile and 52% at the top, where utilization is cells,
taps and macros over the core area, and at the top over the L without the
notch. It was frozen with the RTL, and the floorplan scripts take it as the
fixed numbers below (in the levels' flow settings). Each floorplan fails when
the cells with scan flip-flops, the taps and the macros fill the frozen core
beyond the band that the utilization check holds at the floorplan, one point
above the starting utilization (59% and 53%). The spare cells count against
the same band, in the tile's floorplan and in the top's global placement,
where they are inserted.

The tile's 14,600 logic cells take 2,595 um2 with scan flip-flops, and its
taps 22 um2. At 58% that asks for a core of 4,512 um2, laid out as 1,238
sites by 250 rows (66.85 x 67.50 um) inside a 1.08 um margin, which fills it
to 57.99%. The die is 69.012 x 69.66 um (4,807 um2).

The cell counts and areas of this section leave out the spare cells (section
Spare cells). With them the tile is filled to 58.93% at 1.125 GHz and
58.79% at 1.2 GHz.

The top holds eight tiles (38,460 um2 of die), sixteen bank SRAMs of
16.72 x 42.0 um and two state SRAMs of 8.36 x 33.6 um (11,800 um2), and about
2,500 um2 of its own cells with scan, 52,750 um2 in all. At 52% over the L
that is an L of about 101,975 um2. The width is not free, because the two
bank rows of eight SRAMs with their shared pin channels, and the state SRAMs,
must fit in the west arm's 65% of it, which needs at least 394 um. With that
width the height follows from the L's area. The frozen die is
398.682 x 306.18 um (a bounding box of 122,068 um2) with the notch from
x 259.146 um and y 183.87 um (35.0% and 40.0%), both on the site and row
grid, and a 2.16 um core margin. The taps take another 0.32% of the L, which
its cells, taps and macros fill to 52.05%. The top's spare cells add 0.15
point. The floorplan also fails when the macro rows no longer fit the
arms.

The tile row takes four tiles and three plain channels, about 290 um, so it
fits the south arm. The tile rows stand flush with the east edge, so that the channel
between the two middle tile columns opens just below the inner corner of the
L and the eastern channel opens under the notch.

Tile ports budget
~~~~~~~~~~~~~~~~~

Every tile port is a flip-flop at the tile's edge facing a flip-flop of the
top across the spine. Each side's own part of such a path is under 150 ps at
SS: about 55 ps of clock to output, the port buffer and up to 60 um of spine
wire. Each side is given 45% of the functional period, which leaves the
27 ps setup uncertainty and about a tenth of the period for the wire across
the spine:

=========  =========  ==============  ===========================
Grade      Period     Each side       Wire, after the uncertainty
=========  =========  ==============  ===========================
1.125 GHz  888.89 ps  400 ps          about 62 ps
1.2 GHz    833.33 ps  375 ps          about 56 ps
=========  =========  ==============  ===========================

Each side therefore keeps over 200 ps of margin in both grades. The tile's
own closure keeps 30 ps of hold margin on every port, as a minimum port
delay of -30 ps in both grades, because hold across the levels reads 23 to
25 ps better from the tile's view than flat.

The own clock report checks both sides of every port against this budget.
The top keeps its side as follows:

- Every tile output drives one top flip-flop, the collector's spine
  register, with no logic between them, and every tile input is driven by a
  feeder register, a reset leaf or, at the ends of the ring, the top's ring
  node.
- The feeder registers, spine registers and reset leaves of each tile are
  fenced in the spine across from its pins.
- The flow times these paths against the budget, not against the tile's
  views, which show up to 300 ps of slack on them. In the flow's mode the
  top's constraints give each tile output an assigned delay from the tile's
  clock pin that puts its data at the pin one side's budget (400 or 375 ps)
  before the period ends at the tile's reference register, and each tile
  input an assigned setup check that asks for its data one budget after
  that register's clock. The reference register's insertion below the
  tile's clock pin is taken from the grade's tile SS view (the smallest
  value of its ``max_clock_tree_path`` table, 184.75 ps on ``clk_core`` in
  the 1.125 GHz grade), and counts once the clock tree is built. Sign-off
  and the own checks time the real views.

Budgets
-------

===========================  ===============================================
Item                         Budget
===========================  ===============================================
setup at SS                  888.89 ps (1.125 GHz) or 833.33 ps (1.2 GHz)
                             less 27 ps uncertainty, with 5% derate on
                             cells, nets and the clock
hold                         8 ps uncertainty, at SS and FF
SRAM clock to output         218 ps in the typical view, with a 10% derate
                             at sign-off: figures on SRAM paths are estimates
pixel input                  360 ps outside in both grades, about 480 ps
                             (1.125 GHz) or 425 ps (1.2 GHz) to the first
                             register
estimate output              440 ps outside in both grades, about 400 ps
                             (1.125 GHz) or 345 ps (1.2 GHz) from the last
                             register
ring ports                   4.5 ns of the 10 ns ring period
inter-level paths            flip-flop to flip-flop, at least 30 ps of hold
                             margin in the tile's own closure
IR drop                      3% a rail: 0.5% in the tile and 2.5% at the
                             top at 1.125 GHz, 0.4% and 2.6% at 1.2 GHz
SRAM power for IR            2.0 mW each
SRAM clock gate              about 25 ps of delay and 40 ps of slew at SS
                             into the macro's clock pin, 65 ps of enable
                             setup
power on the workload        at most 135 mW at 1.125 GHz and 142 mW at
                             1.2 GHz, at TT in mode ``func``
SLVT                         at most 32% of the cells at each level
===========================  ===============================================

The SRAMs need 50 ps of hold on every input at every corner. Their clock pins
are scheduled early instead of padding about 1,500 inputs with buffers,
because the paths into the SRAMs have setup to spare.

Clock tree
~~~~~~~~~~

Each level has a propagated tree for each clock. The tile's trees start at its
clock pins. The top's trees drive the top's registers and the tiles' clock
pins, and the SRAM clock gates get a tree of their own from the ``clk_core``
port. Each gate stands beside its SRAM's clock pin, and nothing else is on
the short net between them. Two buffers between the port and the register
tree's root give back the gate's delay, so that the SRAM pins keep their
lead over the registers. The own clock report (``make own-clocks``) times both levels with the
SDC's derates, in both modes at SS and FF. Inside a level it measures skew on
a timed path as the capture register's late rise arrival less the launch
register's, over the 2,000 worst setup paths and the 2,000 worst hold paths of
each clock between the level's own registers. Across the levels it holds every
timed path between a tile register and a top register to the tile's port
budgets, as the tile's sign-off times them.

=============================================  =============  ======================
Figure                                         Limit          Judged in
=============================================  =============  ======================
launch after capture, inside a level           27 ps          ``func``, ``clk_core``
capture after launch, inside a level           30 ps          every mode and clock
input delay at a tile pin, hold paths          ``input_ns``   every mode and clock
                                               minimum
input delay at a tile pin, setup paths         ``input_ns``   every mode and clock
                                               maximum
output delay a top register needs at a tile    ``output_ns``  every mode and clock
pin, hold paths                                minimum
output delay a top register needs at a tile    ``output_ns``  every mode and clock
pin, setup paths                               maximum
SRAM lead, mean register less latest SRAM      at least       every mode
                                               28 ps
SRAM lead, mean register less earliest SRAM    at most        every mode
                                               188 ps
=============================================  =============  ======================

The report reads the port budgets from the tile's sign-off settings, where the
tile ports budget sets them for every port. Every limit holds at both corners.
Insertion delay itself has no limit, but the report prints the least, mean and
largest arrival at the registers, the clock gates and the SRAM clock pins of
each level.

Placement closes setup with ideal clocks, and the 27 ps setup uncertainty is
all it keeps for the tree. A tree that clocks the launch of a worst setup path
more than 27 ps after its capture has taken more than that. In ``shift`` and
on ``clk_ring`` the period is 10 ns, so this limit is not applied there. Hold
inside a level is held to 30 ps, the skew the tree builder is asked for at
both levels and the margin the tile keeps on its ports. Beyond that, hold
repair pads the short paths with buffers. At the top the builder may spend
skew on purpose where it helps setup. On ``clk_ring`` it spent up to 62 ps
between the reset branches and the leaves fenced in the spine, so the
top's ring tree is built again at 15 ps without regard to timing, which a
10 ns period does not need.

Across the levels, each path is split at the tile pin, and the top's side is
judged as the tile's sign-off assumed it. That run times every port against
one reference register per clock, the one whose arrival midway between early
and late lies nearest the mean of the tile's registers. The timer takes the
reference's arrival on the side of the derates that the check needs, so an
input delay counts from its early arrival on hold paths and its late arrival
on setup paths, and an output delay from its late arrival on hold paths and
its early arrival on setup paths. The report uses the same register in every
tile of the flat design. It reads its name from the constraints that the
tile's sign-off run wrote for the mode and corner, or picks it in the same way
when the tile does not come from sign-off. You find the register it used near
the top of each report.

Into a tile, a top register launches and a tile register captures. The input
delay is the data's arrival at the tile pin less the reference's arrival. Out
of a tile, a tile register launches and a top register captures. The top
register needs the data at the pin by its clock arrival less its library setup
time, less the delay from the pin to its D, and holds it until its clock
arrival plus its library hold time, less that delay. The clock uncertainties
are left out here, because the tile's own run takes them for the whole path
through the port. The output delay it needs is the reference's
arrival plus the capture edge less that time. Both clocks of each figure are
on the same side of the derates, so the top's tree up to the tile's clock pin
cancels out, and the path's clock pessimism removal is left out.

The timer gives arrivals at the two ends of the net that crosses the tile's
edge, not at the pin itself. Hold figures read that net at the top's end and
setup figures at the tile's end, so each counts the crossing net against the
budget. The report prints the net's delay on the worst path of each figure, so
you can see how much of a figure near its limit the net makes up. Scan ports
are left out, since lockup latches guard them, and so are the ring's hops from
tile to tile, which have no top register at either end. The skew between the
spine registers and the tile's registers on these paths is printed for
information only.

The SRAMs take their clock early on purpose. The clock stage takes their clock
pins off the register tree, builds them a tree from the clock port and reports
their lead over the mean register arrival at SS. The own clock report's
limits, derived here, are the only check on it. After the clock edge an
SRAM input must hold for 50 ps plus the 8 ps hold uncertainty. A register's
output changes no sooner than its clock to
output, about 30 ps for the scan flip-flops at FF, so a lead of 28 ps holds
even a path without logic. The SRAM's own clock to output is 218 ps in its
typical view, 196 ps with the 10% early derate, and a register that captures
a read must still see 8 ps of hold, so the lead must not exceed
196 - 8 = 188 ps.

Two figures of the reports on the layout of 257a0d2 are easily misread. The
tree builder's log gives
the SRAM tree a latency of 181.0 to 190.1 ps, about 186 ps, below its root
buffer. That is the SRAM tree's own insertion delay, not its lead. With
placement estimates the clock stage measured the lead as 129 ps (registers at
368.7 ps, SRAMs at 230.0 to 239.5 ps). Sign-off's clock skew of the top, 44 ps
at SS, is the spread of the top's own register arrivals as sign-off times
them (299.3 to 343.7 ps), and its clock latency of 320 ps is their mean. Neither
counts the SRAM clock pins or the tiles' registers, and neither is the skew of
a timed path. On the released layout of 8f5c84b the same figures are 37 ps
and 324 ps, and the SRAMs lead the registers by 40.4 ps at SS.

Spare cells
-----------

Every level holds groups of spare cells, so that a later change of the
function can be made in the metal layers alone, with no cell added or
moved. The spare cells serve the function as taps and tie cells do, by
letting a change of it be made in metal. The size figures and the cell
estimate leave them out.

Groups
~~~~~~

A group is 13 of the kit's LVT cells (``_ASAP7_75t_L``) abutted in one row,
in the order of the table. It is 6.642 um wide and takes 1.793 um2.

===========  =====  ===============  ==========  ==============================
Cell         Count  Roles            Width (um)  Use in a change
===========  =====  ===============  ==========  ==============================
``TIEHIx1``  1      ``tiehi``        0.162       holds the group's high inputs
``NAND2x1``  1      ``nand2``        0.324       gates a signal, reduces a
                                                 compare
``OAI22x1``  1      ``oai22``        0.540       2:1 multiplexer
``XNOR2x1``  1      ``xnor2``        0.648       compares one bit
``BUFx2``    1      ``buf``          0.270       splits a load, drives a new
                                                 long wire
``SDFHx1``   2      ``flop0``,       1.350       extra pipeline stage or
                    ``flop1``                    delayed flag
``NOR2x1``   1      ``nor2``         0.324       gates a signal, reduces a
                                                 compare
``INVx1``    2      ``inv0``,        0.162       complement of a select or a
                    ``inv1``                     gate input
``AOI22x1``  1      ``aoi22``        0.540       2:1 multiplexer
``XOR2x1``   1      ``xor2``         0.648       compares one bit
``TIELOx1``  1      ``tielo``        0.162       holds the group's low inputs
===========  =====  ===============  ==========  ==============================

The mix covers the small changes that a fix in metal most often needs. A
changed flag or enable needs a gate on one signal, a NAND2 or NOR2 with an
inverter, or a buffer that splits a load. A changed enable or a new select
between two sources is a 2:1 multiplexer, built from the AOI22 or the OAI22
with an inverter. A compare of a field against a constant or against another
field takes an XOR2 or XNOR2 for each bit and a NAND2 or NOR2 to reduce
them. An extra pipeline stage or a delayed flag takes one or two flip-flops.
The buffer can also repair a new long wire. A group has two inverters
because a multiplexer's select and a gate's input often both need the
complement.

A cell is named ``spare_gNNN_ROLE``, where ``NNN`` is the group's number and
``ROLE`` its role in the table. The group's tie nets are ``spare_gNNN_hi``
and ``spare_gNNN_lo``.

Number and place
~~~~~~~~~~~~~~~~

A change takes its cells from a group near the logic that it changes, so
every standard cell of a level must lie within a set distance of the
centre of a complete group:

=====  =============================  ========  ===============================
Level  Groups                         Distance  Derived from
=====  =============================  ========  ===============================
tile   20, on a 5 by 4 grid           15 um     10.8 um from a field's centre
                                                to its corner, and room for a
                                                group that taps pushed off
                                                the centre
top    as coverage needs, 85 on the   30 um     25 um reach from every
       1.125 GHz top                            sample of the free rows, and
                                                5 um for a cell whose centre
                                                lies between samples
=====  =============================  ========  ===============================

In the tile, the floorplan stage inserts the groups right after the taps.
The 66.85 x 67.50 um core is divided into 5 by 4 fields of 13.37 x
16.88 um, and each field gets a group at its centre, moved to the nearest
free row span. The farthest point of a field lies 10.8 um from its centre.

At the top, the groups are inserted at the start of global placement. Repair
and the clock tree later put buffers on long wires far from the logic, so
the groups cover every free row of the L rather than the places where the
logic gathers. The stage samples the free row spans every 2.16 um. A group
goes into each 35.4 um square field of a grid that holds samples, at the
sample nearest the field's centre, since at that size one group reaches a
whole field within 25 um. A group is then added at each sample that still
lies more than 25 um from every group, until none is left. The count follows
coverage, so the pin clusters, the clock entry and the notch edges are
covered like the rest of the L. A sample with no free row span for a group
within 25 um is reported and left to the spare cell check. On the build of
commit ff7f1bc the 1.125 GHz top got 85 groups, and its farthest placed cell
lay 23.7 um from a group.

Each level's flow writes its groups' centres to a plan
(``spare_groups.txt`` in the level's build folder), to which the spare
cell check holds the layouts.

Connections
~~~~~~~~~~~

=====================================  ========================================
Pins                                   Connection
=====================================  ========================================
inputs of ``nand2``, ``oai22``,        ``spare_gNNN_hi``, 9 pins
``xnor2`` and ``buf``
inputs of ``nor2``, ``inv0``,          ``spare_gNNN_lo``, 12 pins
``inv1``, ``aoi22`` and ``xor2``, D
of both flip-flops
outputs of the logic cells             open
CLK of both flip-flops                 ``clk_core``, before the clock tree is
                                       built
SE of both flip-flops                  ``scan_en``
SI and QN of both flip-flops           the level's scan chains, by the stitch
=====================================  ========================================

A change lifts an input off its tie net in metal. Each tie net stays well
within the 16 sinks that the spare cell check allows.

The spare flip-flops are ordinary scan flip-flops. Because their clock pins
are on ``clk_core`` when the tree is built, the tree balances them as sinks
and a change needs no new clock wire. Only D is tied, so full scan still
covers every flip-flop.

The groups are fixed. Their logic cells, tie cells and tie nets are marked
``dont_touch``, so repair and resizing leave them alone. The flip-flops are
not marked, because the tree builder stops at a flip-flop marked so. They
keep their places as fixed cells and their masters, and the scan restitch
after the tree may reconnect only their SI and QN, as for every scan
flip-flop. Fill, the ECO stage and the netlist writer keep the spare cells,
so the final netlist, DEF and GDS and the hand-off views hold them.

Sign-off's structure check reports no constant output among the spare
cells, and an allowance that matches no finding fails that check. The
sign-off configurations therefore name the spare cells and this reason in
a comment, not in an allowance. ``equiv`` and ``rtl`` compare the levels
with ``scan_en`` held at 0, and they passed on the tile with spare cells.

Spare cell check
~~~~~~~~~~~~~~~~

The spare cell check (``scripts/check_spares.tcl``) holds each placed and
final layout to the plan. It fails unless the following hold:

- every planned group is present, complete, fixed and at its place, with
  each cell of its role's master, and no spare cell lies outside the plan
- every logic input is on its own group's tie net, each tie net is driven
  by its group's tie cell alone and has at most 16 sinks, and the logic
  outputs are open
- every spare flip-flop has D on the tie-low net, SE from ``scan_en`` and
  CLK from ``clk_core``, and lies on a scan chain
- every standard cell lies within the level's distance of a complete
  group's centre

CI runs it on the placed tile, and ``make signoff`` on the placed and final
layouts of all four levels. A tile with one group taken out must fail it.

On a changed top the check also reads the change's list of used cells
(``spare_used.txt``). Every input of a used cell must be on a patch net or
on its own group's tie net, and every other spare cell is held to the plan
as above. The check reports the groups that are no longer complete and the
reach of the complete groups after the change. Release 1.6's ``make
eco-spare-cases`` (commit 7170c68, tag ``v1.6``) showed it failing on a changed top in three
cases: one input of a used cell left open, an unused input lifted from its
tie, and a used cell left off the list.

Cost
~~~~

The area and the fill at the floorplan are:

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Level
     - Groups
     - Area (um2)
     - Filled without, with spare cells
   * - ``pdaf_tile``
     - 20
     - 35.9
     - 58.13%, 58.93%
   * - ``pdaf_tile_1200``
     - 20
     - 35.9
     - 57.99%, 58.79%
   * - ``pdaf_top``
     - 85
     - 152.4
     - 52.14%, 52.29%
   * - ``pdaf_top_1200``
     - 85
     - 152.4
     - 52.15%, 52.30%

In the tile the spare cells take 1.38% of the 2,601 um2 of cells with scan,
and both grades stay inside the floorplan's 59% band. The top's figures
are over the L, against its 53% band.

The spare flip-flops sit on the leaves of the ``clk_core`` tree and are
clocked in every cycle. Power is given as sign-off measures it (TT, mode
``func``, the workload), and skew as the own clock report measures it, at
the worse of SS and FF. Release 1.4's figures are from run r14-release-6,
and release 1.5's from run r15-release-3 (commit c43c2db).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``pdaf_tile``
     - ``pdaf_tile_1200``
     - ``pdaf_top``
     - ``pdaf_top_1200``
   * - spare cells' power (mW)
     - 0.057
     - 0.061
     - 0.241
     - 0.257
   * - spare cells' leakage (uW)
     - 0.30
     - 0.30
     - 1.26
     - 1.26
   * - clock power, release 1.4 (mW)
     - 1.85
     - 1.97
     - 3.18
     - 3.44
   * - clock power, release 1.5 (mW)
     - 1.88
     - 1.93
     - 4.09
     - 4.00
   * - level's power, release 1.4 (mW)
     - 7.50
     - 7.96
     - 115.66
     - 120.18
   * - level's power, release 1.5 (mW)
     - 7.58
     - 7.97
     - 117.53
     - 121.10
   * - launch after capture (ps, limit 27)
     - 13.9
     - 17.2
     - 26.7
     - 24.3
   * - capture after launch (ps, limit 30)
     - 11.9
     - 11.9
     - 25.3
     - 28.0
   * - farthest cell from a group, final layout (um)
     - 10.7
     - 10.7
     - 24.7
     - 24.4

The tops' rows count their own 85 groups; each tile's groups count in its
tile. The larger cost is the top's clock tree, which reaches the spare
flip-flops in every free row of the L: 591 clock buffers at 1.125 GHz
against 365 in release 1.4 (553 against 438 at 1.2 GHz), and about 80 ps
more insertion delay at the registers. The SRAMs' lead over the registers
grows with it (103.3 to 132.1 ps at 1.125 GHz), inside the 28 to 188 ps
that the clock report allows.

Release 1.6's changed tops
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 brought the rule for malformed groups (section Group rules) into
release 1.5's routed tops in metal alone, as the levels ``pdaf_top_eco`` and
``pdaf_top_1200_eco``, which stay buildable and signed off at commit
7170c68 (tag ``v1.6``). The change stage, its patch and its sign-off
configurations are in ``eco/``, ``signoff/pdaf_top_eco.toml`` and
``signoff/pdaf_top_1200_eco.toml`` and run at that commit; they are not
part of the build (the change and its figures are in ``runs/change_1.6``). The RTL now holds
the rule, and both grades' tops are laid out from it, so ``make signoff``
signs off the four levels ``pdaf_tile``, ``pdaf_top``, ``pdaf_tile_1200``
and ``pdaf_top_1200``.
