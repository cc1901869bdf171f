Konstanz-PDAF interface
=======================

This document gives what you see at the ports and registers of
``pdaf_top`` and of the tile ``pdaf_tile``, fully enough to verify the block
from. The function behind the ports is in the specification.

The block's two speed grades, with ``clk_core`` at 1.125 GHz (888.89 ps) or
1.2 GHz (833.33 ps) in mode ``func``, have the same ports, registers and
protocol. Every latency here is counted in clock cycles, and ``clk_ring``
runs at 10 ns in both grades, so each figure holds in either grade. The
port budgets of each grade are in the integration notes.

Top-level ports
---------------

=========================  ===  =====  ============  ===========  ============
Port                       Dir  Width  Clock         Side         Reset value
=========================  ===  =====  ============  ===========  ============
``clk_core``               in   1                    west
``clk_ring``               in   1                    west
``rst_core_n``             in   1      asynchronous  west
``rst_ring_n``             in   1      asynchronous  west
``s_axis_pix_tdata``       in   160    ``clk_core``  notch edges
``s_axis_pix_tvalid``      in   1      ``clk_core``  notch edges
``s_axis_pix_tlast``       in   1      ``clk_core``  notch edges
``s_axis_pix_tuser``       in   1      ``clk_core``  notch edges
``s_axis_pix_tready``      out  1      ``clk_core``  notch edges   0
``m_axis_est_tdata``       out  64     ``clk_core``  west         0
``m_axis_est_tvalid``      out  1      ``clk_core``  west         0
``m_axis_est_tlast``       out  1      ``clk_core``  west         0
``m_axis_est_tuser``       out  1      ``clk_core``  west         0
``m_axis_est_tready``      in   1      ``clk_core``  west
``ring_in_data``           in   16     ``clk_ring``  west
``ring_in_valid``          in   1      ``clk_ring``  west
``ring_out_data``          out  16     ``clk_ring``  west         0
``ring_out_valid``         out  1      ``clk_ring``  west         0
``scan_en``                in   1      static        west
``test_mode``              in   1      static        west
``scan_core_in``           in   16     ``clk_core``  west
``scan_core_out``          out  16     ``clk_core``  west
``scan_ring_in``           in   1      ``clk_ring``  west
``scan_ring_out``          out  1      ``clk_ring``  west
=========================  ===  =====  ============  ===========  ============

An output's reset value holds from the fourth rising edge of its clock after
the clock's reset is asserted (the fifth when the synchronizer's first sample
is late) until the reset ends. Before that, at power-up, the output is
undefined.

In mode ``func`` you hold ``scan_en`` and ``test_mode`` at 0. Every output but
the scan outputs is driven by a flip-flop, and no output depends
combinationally on an input. The scan outputs are tied low in the RTL and
driven by the last flip-flop of each chain once the chains are stitched.

Pixel stream
~~~~~~~~~~~~

``s_axis_pix`` is an AXI4-Stream slave. A beat is transferred at a rising edge
of ``clk_core`` at which ``TVALID`` and ``TREADY`` are both 1. The data layout,
the meaning of ``TLAST`` and ``TUSER`` and the rules for malformed groups are
in the specification.

``TREADY`` is 1 whenever the block is out of reset, except before a beat that
would complete a window while the estimate banks hold 512 unread words, and
before every beat while 80 groups wait for the back pass. A group waits from
the beat that completes its first window, so the 80th can be held in
mid-group, right after that beat. ``TREADY`` then stays 0 until the back pass
releases the oldest group or starts the next, and rises without any change
of ``TVALID``. ``TREADY`` never depends on ``TVALID`` in the same
cycle. While ``m_axis_est_tready`` stays 1, ``TREADY`` stays 1 at every beat,
whatever the group lengths, so a source that sends a beat every cycle gets
1000 beats per 1000 cycles.

Estimate stream
~~~~~~~~~~~~~~~

``m_axis_est`` is an AXI4-Stream master. Once ``TVALID`` is 1, ``TDATA``,
``TLAST`` and ``TUSER`` hold until the word is taken, except when a core reset
intervenes. The word layout and the order of the words are in the
specification. With ``TREADY`` held at 1 the block emits one word per cycle
for as long as words are ready. With the back end idle, the first word of a
group is loaded into the output registers at the 52nd rising edge of
``clk_core`` after the edge that transfers the group's last beat, when that
beat completes the group's last window, so the 53rd is the first edge that
can transfer it.

The output confidence (bits 23:16 of ``TDATA``) is 0 in every word whose
``malformed`` flag (bit 29) is set. Such a word keeps its depth, its indices
and its flags, ``zero_weight`` among them, so it can carry confidence 0 with
``zero_weight`` clear.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring carries 16-bit words on ``clk_ring``. A word is valid in a cycle in
which ``ring_in_valid`` is 1. There is no back-pressure, and words may have
gaps between them. A packet is a header word followed by exactly one data
word:

=========  ===================  ==============================================
Word       Bits                 Field
=========  ===================  ==============================================
header     15                   1, start of packet
header     14:13                status: 00 pending, 01 done, 10 refused,
                                11 no such register
header     12:11                operation: 00 read, 01 write, 10 commit,
                                11 none
header     10:7                 hop count: 0 for the top, ``i+1`` for tile
                                ``i``
header     6:0                  register address
data       15                   0
data       14:0                 write data, or read data on the way back
=========  ===================  ==============================================

You send packets with status 00. The ring passes every word through the top,
then tiles 0 to 7, then the top again, and out on ``ring_out``. Each node
delays the words by two ``clk_ring`` cycles (its input and output
flip-flops) and keeps their order and gaps, so a word leaves ``ring_out`` 20
cycles after it enters. The tiles' ring ports are joined directly, with no
flip-flop between them, because the ordering of a commit header against a
core reset relies on exactly two cycles a node.

A node acts on a read or write whose status is 00 and whose hop count is 0
when it arrives. Otherwise the top's entry and every tile decrement a
non-zero hop count of a pending read, write or operation 11, and pass the
packet on. The top's exit changes nothing, and commits keep their hop count,
so a hop count of 9 returns as 0 and 15 as 6, with status 00. While a commit
is open at the top (from the commit header's entry until the top has seen its
acknowledge), the top's entry also acts on a write to a tile's configuration
register (hop count 1 to 8, address 0x00 or 0x01) and refuses it. The node
that acts sets the status:

===========================================  =================================
Case                                         Outcome
===========================================  =================================
read of a register                           status 01, data replaced by the
                                             register's value
write of a configuration register            status 01, register written
write of a configuration register of any     status 10 and hop count 0, set
node that reaches the top's entry while a    by the top's entry, register
commit is open at the top                    unchanged
write while the node's commit request is     status 10, register unchanged
up, while a commit waits for its handshake
to return to zero, or before the defaults
have loaded after a ring reset
read or write of an address not in the map,  status 11, register unchanged,
write of a status register, operation 11     data replaced by 0 on a read;
                                             also while the node's commit
                                             request is up or a commit is
                                             open at the top
hop count beyond 8                           no node acts, status stays 00
===========================================  =================================

A commit (operation 10) with status 00 is acted on by every node, whatever
its hop count: each tile raises its commit request as the header passes, and
the top raises its own when the header returns to it, and sets status 01. A
commit that enters while an earlier one is still open is merged with it: the
top's entry sets status 01 at once, and the earlier commit is applied once.
Because the entry refuses writes while a commit is open, a write that
returns 01 has reached its node ahead of the next commit behind it, so it is
in force once that commit returns 01 and is applied, and no node's
configuration register changes while its commit request is up. Send a
refused write again, with a commit behind it. A node whose core
domain is in reset sets status 10 on a commit, and every later node ignores
it. A commit that reaches a tile whose handshake has not yet returned to zero
is held there until it has. A read returns the ring-domain value of a
configuration register, which is the committed value only after a commit.

The top's ``commit_waiting`` rises at most 5 ``clk_core`` cycles after the
commit header leaves ``ring_out``. The status snapshot is renewed about every
7 ``clk_ring`` cycles, and ``STATUS`` reads 0 for about 5 ``clk_ring`` cycles
after a ring reset. After a ring reset the configuration registers keep their
values until the first cycle in which the core side has let go of the
request, about 3 ``clk_ring`` cycles after ``rst_ring_n`` rises, and then load
the defaults.

The commit is applied at the first group whose first beat is accepted 16 or
more ``clk_core`` cycles after the ``clk_ring`` edge that loads the commit
header into ``ring_out_data``, unless a group still in the block uses the
parameter set that it would overwrite. A group is in the block from its first
accepted beat until its last output word is taken. A group dropped as short
leaves the block when it is dropped. The commit then waits for the first
group start after those groups have left. A group whose first beat comes
before that edge does not apply the commit, and one whose first beat comes
less than 16 cycles after it may or may not.

Registers
~~~~~~~~~

Top, hop count 0:

=======  ================  ====  =======  ======================================
Address  Name              Bits  Default  Meaning
=======  ================  ====  =======  ======================================
0x00     ``EDGE_SHIFT``    3:0   4        edge class shift
0x01     ``SMOOTH_H``      2:0   3        largest class, forward and back passes
0x02     ``SMOOTH_V``      2:0   3        largest class, vertical pass
0x08     ``STATUS``        14:0  0        read only, see below
=======  ================  ====  =======  ======================================

Top ``STATUS``:

=====  ========================================================================
Bit    Meaning
=====  ========================================================================
0      a group had a length that is not a multiple of 8 (sticky)
1      a group had fewer than 40 beats and was dropped (sticky)
2      a group had no ``TLAST`` by its 2080th beat (sticky)
3      ``TUSER`` came after the first beat of a group (sticky)
4      parameter set of the last group accepted
5      a commit is waiting in the core domain for a group start
14:6   window count of the last group that ended, 0 to 256 (0 after a group
       dropped as short)
=====  ========================================================================

The sticky bits clear only at a core reset. The status word is a snapshot of
the core domain, at most 1 us old.

Tile ``i``, hop count ``i+1``:

=======  =================  ====  =======  ========================================
Address  Name               Bits  Default  Meaning
=======  =================  ====  =======  ========================================
0x00     ``NOISE``          11:0  64       noise floor of the confidence
0x01     ``TEXTURE_MIN``    13:0  64       least texture for a non-zero confidence
0x08     ``STATUS``         14:0  0        read only: bit 0 parameter set of the
                                           current row, bits 9:1 windows of the
                                           current row whose last pair the tile
                                           has taken (each is emitted 20 cycles
                                           later); both fields change at the
                                           row's first beat
=======  =================  ====  =======  ========================================

Bits of a register above its width read as 0, and are ignored on a write.

Tile ports
----------

The tile's ports are all on its spine edge. Every input and output except the
clocks is a flip-flop at the tile's edge, so every path between the levels
runs from flip-flop to flip-flop.

=====================  ===  =====  ============  ================================
Port                   Dir  Width  Clock         Meaning
=====================  ===  =====  ============  ================================
``clk_core``           in   1                    core clock
``clk_ring``           in   1                    ring clock
``rst_core_n``         in   1      ``clk_core``  synchronous reset from the top's
                                                 tree, active low
``rst_ring_n``         in   1      ``clk_ring``  synchronous reset, active low
``row_valid``          in   1      ``clk_core``  a beat is present
``row_first``          in   1      ``clk_core``  first beat of a row, only with
                                                 ``row_valid``
``cfg_apply``          in   1      ``clk_core``  apply the commit, only with
                                                 ``row_first``
``row_left``           in   10     ``clk_core``  left sample
``row_right``          in   10     ``clk_core``  right sample
``est_valid``          out  1      ``clk_core``  an estimate, one cycle a window
``est_data``           out  32     ``clk_core``  tile estimate
``ring_in_data``       in   16     ``clk_ring``  ring words from the previous node
``ring_in_valid``      in   1      ``clk_ring``
``ring_out_data``      out  16     ``clk_ring``  ring words to the next node
``ring_out_valid``     out  1      ``clk_ring``
``scan_en``            in   1      static
``test_mode``          in   1      static
``scan_core_in``       in   2      ``clk_core``  scan chains of the core domain
``scan_core_out``      out  2      ``clk_core``
``scan_ring_in``       in   1      ``clk_ring``  scan chain of the ring domain
``scan_ring_out``      out  1      ``clk_ring``
=====================  ===  =====  ============  ================================

The estimate of a window whose last pair the tile's input flip-flops capture at
rising edge ``n`` of ``clk_core`` is loaded into the output flip-flops at edge
``n + 20``. A tile bench drives the inputs after a rising edge and sees
``est_valid`` high from just after edge ``n + 20`` to edge ``n + 21``. An
estimate loaded at the edge at which the tile's input flip-flop first samples
``rst_core_n`` low still leaves, and ``est_valid`` is 0 from the next edge
until the reset ends.

``est_data`` has the fields of the tile estimate in the specification. Its
confidence field, bits 19:12, is 0 in every estimate with ``range_edge``
(bit 24), ``low_texture`` (bit 25) or ``partial`` (bit 26) set, and the
other fields of such an estimate are formed as usual. Release 1.1 left the
raw confidence in a partial window's estimate when its texture passed the
test. At the top, a partial window therefore adds no weight to the
estimate stream's output confidence (bits 23:16 of ``m_axis_est_tdata``),
and the specification lists which words now carry ``zero_weight``.

Conflicts
---------

Where two requests meet on one address or resource, the outcome is:

=============================================  ===============================
Requests                                       Outcome
=============================================  ===============================
forward-pass write and back-pass read of the   read first, the write one cycle
same estimate bank in one cycle                later; nothing visible
a window that would overwrite an unread bank   the beat that completes it waits
word                                           (``TREADY`` 0)
vertical-pass read and write of one state      never happens; consecutive
SRAM word                                      windows of one index take row
                                               7's result directly
ring write while a commit is open at the top   refused by the top's entry,
                                               status 10
ring write to a node with its commit request   refused, status 10
up
ring read during a commit                      served with the ring-domain
                                               value
two commits before the first is applied        merged, applied once; the
                                               writes between them are
                                               refused
``TUSER`` and ``TLAST`` on one beat            a one-beat group, dropped as
                                               short, that starts a frame
core reset during a beat or output word        a transfer at the first three
                                               ``clk_core`` edges after
                                               ``rst_core_n`` falls (four
                                               when the synchronizer's first
                                               sample is late) can still
                                               complete and belongs to the
                                               interrupted frame, see the
                                               specification's section on
                                               resets
core reset during a commit                     the commit is aborted in every
                                               node
ring reset during a commit                     the commit is aborted, unless
                                               ``cfg_apply`` is already issued,
                                               in which case every node
                                               applies it
ring reset during a packet                     the packet is lost, and each
                                               node drops data words until the
                                               next header
both resets together                           as after power-up
=============================================  ===============================
