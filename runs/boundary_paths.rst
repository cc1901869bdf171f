Boundary paths of the released layout
=====================================

Every tile port faces a register of the top across the spine, and each side
of such a path keeps 400 ps of the 888.89 ps ``clk_core`` period. The clock
report holds the top's side of every port to that budget, and on the
released layout it fails at SS in mode ``func`` on the estimate outputs of
six tiles (worst 536.1 ps) and on the pixel inputs of tile 7 (475.6 ps).
This record takes the worst of those paths apart to find where the time
goes.

What was read
-------------

``make boundary-paths`` runs ``scripts/boundary_paths.tcl`` twice in the
layout tool. The first session reads the top's DEF and writes the location
of every tile pin and every cell of the top. The second reads the layout
as the clock report does and lists the 20 worst paths out of the tiles and
the 20 worst into them, over all eight tiles, at SS in mode ``func``. Scan
ports and the ring's hops from tile to tile are left out.

The layout is the one of run m3-clean (commit 8f5c84b), as released:
sign-off's netlists of both levels with their SS parasitics
(the tile's read under each of the eight instances), the reference
registers from the tile's sign-off constraints in ``func`` at SS, sign-off's
final DEF of the top, and the top's netlist after global placement, which
tells the two kinds of ``rebuffer`` cells apart (see below). You can repeat
it with::

  make boundary-paths BOUNDARY_BUILD=<build folder of that run> BOUNDARY_OUT=build/own_checks/boundary_released

Both sessions took 12 s on 4 threads. The top's constraints were read from
the checkout. They carried uncommitted edits at the time, but these apply
only in the flow's own mode, and no commit has changed them since 8f5c84b.

Each path is ranked by the figure that the clock report judges. Out of a
tile, that is the output delay the top's capture register needs at the
pin, counted from the tile reference's early arrival. Into a tile, it is
the data's arrival at the pin less the reference's late arrival. Both
include the net that crosses the edge. The report splits each figure into
its parts and fails if they do not add up to it within 0.5 ps. Its worst
figure of each tile equals the clock report's on every tile but one: tile 3's
worst input reads 326.3 ps here and 326.5 ps there, because this report
keeps the worst path by slack of each end through each pin, and the other
transition can reach the pin 0.2 ps later.

The top's buffers and inverters are sorted by the names the layout tool
gives to the cells it adds. ``hold`` marks hold repair. ``load_slew``,
``max_length``, ``wire``, ``input`` and ``output`` mark buffering for slew,
load, wire length and ports. ``remap`` marks logic that setup repair
rebuilt. Timing-driven global placement already names 5,628 of its buffers
``rebuffer``, as setup repair names its own later, so a ``rebuffer`` cell
counts as setup repair only if the placed netlist lacks it. The logs bear
this out: place repair and global route add 176 and 38 new ``rebuffer``
cells, exactly the buffers their setup repairs report. Synthesis's names
(``_12345_``) are of unknown origin. On these paths they are the
inverters behind the registers' QN outputs and on ``est_valid``.

Breakdown
---------

Before is the layout of release 1.0, after the layout of release 1.1
(commit cde3b9b, run r11-clean), read in the same way with ``make
boundary-paths`` in that run's build. Means over the 20 worst paths out of
the tiles, all on ``clk_core`` before and one of them on ``clk_ring``
after:

==============================================  ========================  ==========================
Part                                            Before                    After (release 1.1)
==============================================  ========================  ==========================
figure (output delay needed at the pin)         502.2 ps                  158.9 ps
paths over 400 ps                               20 of 20, 95 of all 457   0 of 20, 0 of all 241
reference early arrival less capture clock      -4.9 ps (313.8, 318.7)    +8.4 ps (296.1, 287.7)
library setup of the top register               22.6 ps                   17.7 ps
crossing net                                    7.0 ps                    5.5 ps
top logic                                       2.0 cells, 63.5 ps        0 cells
top buffers from setup repair                   1.9 cells, 54.9 ps        0.1 cells, 1.4 ps
top buffers from hold repair                    0.2 cells, 3.9 ps         0 cells
top buffers from buffering                      10.8 cells, 304.6 ps      4.5 cells, 120.0 ps
top buffers of unknown origin                   0.8 cells, 29.2 ps        0 cells
top wires                                       21.4 ps                   5.8 ps
pin to capture register                         45.0 um                   44.0 um
way along the top's cells                       177.3 um                  92.7 um
top cells behind the pin's buffers              46.9                      1.0
tile clock to pin, not in the figure            175.4 ps                  176.2 ps
==============================================  ========================  ==========================

Means over the 20 worst paths into the tiles, all on ``clk_core``:

==============================================  ========================  ==========================
Part                                            Before                    After (release 1.1)
==============================================  ========================  ==========================
figure (input delay at the pin)                 361.3 ps                  205.7 ps
paths over 400 ps                               3 of 20, 3 of all 289     0 of 20, 0 of all 289
launch clock less reference late arrival        +3.0 ps (366.1, 363.1)    -25.2 ps (342.7, 367.9)
top register clock to output                    71.1 ps                   65.2 ps
top logic                                       0 cells                   0 cells
top buffers from setup or hold repair           0 cells                   0.8 cells, 19.9 ps
top buffers from buffering                      9.3 cells, 249.7 ps       4.3 cells, 117.4 ps
top buffers of unknown origin                   1.0 cells, 14.8 ps        1.0 cells, 14.4 ps
top wires                                       19.3 ps                   7.0 ps
crossing net                                    3.3 ps                    7.1 ps
launch register to pin                          146.0 um                  23.8 um
way along the top's cells                       179.7 um                  114.1 um
tile pin to D, not in the figure                186.3 ps                  195.9 ps
==============================================  ========================  ==========================

The worst lines of the report::

  boundary paths: output 1, 536.1 ps, g_tile[6].u_tile/est_data[24] on clk_core
      g_tile[6].u_tile/u_datapath.est_data[24]$_DFF_P_/QN to u_collector.capture[6][24]$_DFFE_PP_/D
      clocks: launch 386.5 ps, capture 313.3 ps, reference 321.6 ps early
      tile: clock to pin 182.6 ps
      edge: crossing net 6.1 ps; pin 38.5 um from the capture register, 260.8 um along the top's cells; loads behind buffers 1
      top: logic 2 cells 58.9 ps (0 rebuilt by setup repair); buffers: setup repair 1 24.8 ps, hold repair 0 0.0 ps, buffering 15 377.8 ps, unknown 0 0.0 ps; wires 41.5 ps; setup 18.6 ps
  boundary paths: output 2, 533.4 ps, g_tile[6].u_tile/est_data[18] on clk_core
  boundary paths: output 3, 518.8 ps, g_tile[2].u_tile/est_valid on clk_core
      g_tile[2].u_tile/u_datapath.est_valid$_DFF_P_/QN to u_collector.capture[2][19]$_DFFE_PP_/D
      clocks: launch 370.4 ps, capture 320.5 ps, reference 313.0 ps early
      tile: clock to pin 174.4 ps
      edge: crossing net 7.2 ps; pin 45.3 um from the capture register, 167.0 um along the top's cells; loads behind buffers 55
      top: logic 2 cells 66.8 ps (0 rebuilt by setup repair); buffers: setup repair 2 60.7 ps, hold repair 1 24.3 ps, buffering 10 290.1 ps, unknown 1 34.4 ps; wires 19.9 ps; setup 23.0 ps
  boundary paths: output 4, 518.1 ps, g_tile[5].u_tile/est_data[26] on clk_core
  boundary paths: output 5, 508.3 ps, g_tile[2].u_tile/est_valid on clk_core
  boundary paths: output 6, 505.0 ps, g_tile[2].u_tile/est_valid on clk_core
  boundary paths: output 7, 504.3 ps, g_tile[2].u_tile/est_valid on clk_core
  boundary paths: output 8, 499.9 ps, g_tile[2].u_tile/est_valid on clk_core
  boundary paths: output 9, 499.2 ps, g_tile[2].u_tile/est_valid on clk_core
  boundary paths: output 10, 497.0 ps, g_tile[2].u_tile/est_valid on clk_core
  boundary paths: output summary, worst 536.1 ps, 20 of 20 over 400.0 ps, through 4 pins; 95 of all 457 paths over
  boundary paths: output worst by tile, g_tile[0] 458.2, g_tile[1] 349.7, g_tile[2] 518.8, g_tile[3] 474.5, g_tile[4] 431.7, g_tile[5] 518.1, g_tile[6] 536.1, g_tile[7] 362.5 ps
  boundary paths: input 1, 475.6 ps, g_tile[7].u_tile/row_right[7] on clk_core
      g_tile[7].u_feeder.row_right[7]$_DFF_P_/QN to g_tile[7].u_tile/u_datapath.in_right[7]$_DFF_P_/D
      clocks: launch 368.4 ps, capture 305.3 ps, reference 360.6 ps late
      top: clock to output 72.3 ps; logic 0 cells 0.0 ps (0 rebuilt by setup repair); buffers: setup repair 0 0.0 ps, hold repair 0 0.0 ps, buffering 14 354.7 ps, unknown 1 12.5 ps; wires 27.6 ps
      edge: crossing net 0.9 ps; pin 183.5 um from the launch register, 243.9 um along the top's cells; loads behind buffers 2
      tile: pin to D 185.0 ps, setup 16.6 ps
  boundary paths: input 2, 425.7 ps, g_tile[7].u_tile/row_right[8] on clk_core
  boundary paths: input 3, 423.0 ps, g_tile[7].u_tile/row_right[9] on clk_core
  boundary paths: input summary, worst 475.6 ps, 3 of 20 over 400.0 ps, through 20 pins; 3 of all 289 paths over

The whole report is build/own_checks/boundary_released/func-SS.log.

Cause
-----

The clock arrivals do not cause the miss. On the output paths the
reference's early arrival lies 4.9 ps ahead of the capture clock on the
mean, which takes 4.9 ps off the figure, and on the input paths the launch
clock adds 3.0 ps.

Repair for timing does not cause it either. Hold repair adds 3.9 ps to the
mean output path (one buffer before the capture register's D on some of
tile 2's ends) and nothing on the inputs. Setup repair's buffers add
54.9 ps on the outputs and none on the inputs, and it rebuilt no logic on
these paths.

The time goes into buffer chains along ways far longer than the distance
they bridge. The top's buffers and inverters take 392.6 ps of the mean
502.2 ps output figure, 13.7 cells a path, and buffering for slew, load and
length alone takes 304.6 ps. The way along the top's cells runs 177 um
between a pin and a capture register that lie 45 um apart on the mean. The
collector's capture registers and their muxes do not stand at the tile
pins. Tile 6's estimate pins lie at x = 179 to 212 um and its capture
registers at about 243 um, but the AO32 that loads or shifts
``capture[6][24]`` (it takes ``est_data[24]`` with ``est_valid``, and the
shift operand from ``capture[7][24]``) stands at 165 um beside tile 7's
capture registers. The worst path runs east to 238 um, west to that mux and
back east to the register. Tile 0's capture registers sit about 130 um
north of its pins, beside the row logic, 187 um from its ``est_valid``.

The 27-way load select adds a buffer tree of its own. Behind its buffers
``est_valid`` reaches 55 cells of a tile: the load term and, inverted, the
shift term of each of the 27 AO32s, and one AND that enables the keep term
of all 27 registers. 85 of the 95 output paths over budget start at
``est_valid``, every one of the 27 in tiles 2 and 3, and they pass 8 to 14
buffers and inverters. But the first, second and fourth worst paths come
from ``est_data`` pins with a single load, which pass 16 and 17 buffers,
and the ten
``est_data`` paths over budget average 455.1 ps with 285 um of way against
456.0 ps and 153 um for ``est_valid``. Taking the select's fanout off the
pin would therefore not close the budget by itself. The way from the pin to
the mux and on to the register is what both kinds share.

The three inputs over budget all enter tile 7 (``row_right[7]`` to
``[9]``). Their feeder registers stand 164 to 184 um from the pin, since
tile 7's feeder registers lie at x = 226 um on the mean while its pixel
pins lie at 96 to 149 um. These paths hold no logic, only 11 to 14 buffers
from buffering and one inverter, so the distance from the pin is their
cause.

What was not determined
-----------------------

- Why placement put the capture registers, their muxes and tile 7's feeder
  registers where they are. A pull of the shift chain and of the row logic
  fits the locations, but no placement was run to test it.
- Whether one buffer every 13 um is what the slew and length limits need on
  these wires, or more than they need. The report counts buffers and does
  not read the limits.
- The hold side of these paths, FF, and mode ``shift``. The report lists
  setup paths at one mode and corner a run.
- The figures rank each end's worst path by slack through each pin. Where
  the other transition reaches the pin later, a figure reads low by that
  much, 0.2 ps on the one tile where it showed.

Found along the way
-------------------

Asking the timer for several paths an end (``-endpoint_path_count`` 4, as
the clock report does) and reading their points failed on tile 4's
``est_valid`` paths: the points of the further paths came back freed. The
report therefore searches each pin on its own for the worst path of each
end. The clock report's figures agreed with this report within 0.2 ps on
this layout, but it reads its points in the way that failed here.

The report was seen to fail on bad inputs: with a missing top parasitics
file (``FAIL, ... XX.spef is missing or empty``) and with the DEF of
global placement, which lacks the later buffers (``FAIL, the DEF gives no
location of load_slew13837``). The default target, on the layout in this
checkout's build folder, was only expanded (``make -n``), not run.
