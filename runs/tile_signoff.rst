Tile sign-off, routed
=====================

Three full sign-off runs of the routed tile, each in the background with
its own output folder. The layout did not change between them: the final
DEF is the same file in all three.

First run, FAIL (commit 27c7e5d)
--------------------------------

Every check of timing, layout and function passed; ``structure`` and
``record`` failed::

  FAIL  structure    4 of 6 items passed
        fail latch: 6 latches not listed under [[allow]] what = "latch":
          scan_lockup_scan_core_out_0_head, ... and 1 more
        fail constant_output: 5 constant outputs not listed under [[allow]]
          what = "constant_output": est_data[27], ..., est_data[31]
  ERROR record       runs/signoff.csv has no row for pdaf_tile

The six latches are the lockup latches that the scan stitch puts at both
ends of each chain, and bits 31:27 of the estimate word are zero by the
specification's output format. Both are now listed under ``[[allow]]`` with
those reasons (commit 8c8f658). The second run, with ``--record``, passed
and wrote the tile's figures to ``runs/signoff.csv`` (commit 8d11385).

Third run, PASS (commit 5e5fd0e)
--------------------------------

``signoff run signoff/pdaf_tile.toml --out build/signoff/tile_full``::

  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 49 windows; --seed draws others
        note: 14782 markers lie in 9 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 13 pin shapes on M6; VSS over its 13 pin shapes on M6
  PASS  record       16 of 16 items passed
  SIGNOFF PASS pdaf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=======================  ===================  ===================
Figure                   first run            third run
=======================  ===================  ===================
verdict                  FAIL (structure,     PASS
                         record)
setup, func, SS/TT/FF    0.000 ns (latch)     0.000 ns (latch)
setup, shift, SS         +0.693 ns            +0.693 ns
hold, func, SS / FF      +15.5 / +4.1 ps      +15.5 / +4.1 ps
clock skew, slew         13.6 ps, 27.6 ps     13.6 ps, 27.6 ps
port skew                5.2 ps               5.2 ps
router, drc markers      0, 0                 0, 0
IR drop                  0.259% (1.81 mV)     0.259% (1.81 mV)
power (TT, random run)   7.45 mW              7.45 mW
utilisation              61.8%                61.8%
cell area                2,768 um2            2,768 um2
=======================  ===================  ===================

Setup reads 0.000 ns at every corner of the functional mode because the
head lockup latch of each core chain borrows up to 183 ps at SS; the worst
flip-flop path has +63.6 ps there. The worst hold at FF is
``scan_core_in[0]`` into its head latch (+4.1 ps, on top of the port's
30 ps margin); the worst path inside the tile, a scan path into an SI pin,
has +5.9 ps, just under the 6 ps that flat timing at the top takes from it.

Power comes from the bench's random run at 888.89 ps (21.5 us, 160 nJ),
with no glitches counted. IR is static, fed over the 13 M6 pin shapes of
each supply.

Two more draws of the drc windows (``--only drc --seed 2`` and
``--seed 3``) found no marker either; which windows the three draws left out
together was not worked out.

Not checked: flat timing through the top, the Liberty views against the
layout, and antennas (the kit has no rules).
