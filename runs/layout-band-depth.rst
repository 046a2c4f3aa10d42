Partition band depth and the strips beside the SRAMs
=====================================================

The first placement of ``ubc_branch`` kept the plan's minimum of 100 um of
logic between each SRAM's pin edge and the macro below it. At global route it
overflowed 469 gcells, so we tried deeper bands and a change to the margin
beside the SRAMs. Every run here was placed through ``make place`` with the
committed hooks and then globally routed on its ``3_place`` database with the
same layer adjustments as the flow (Metal2 0.65, Metal3 0.50, Metal4 and
Metal5 0.15). Timing is at the slow corner with ideal clocks.

Cause
-----

The SRAMs alternate flush east, flush west, flush east, so every net between
the south half (equalizer, pin zone) and the north half (state engine, phase
loop) climbs the gap west of the odd coefficient SRAM, crosses the band
between the two coefficient SRAMs and climbs again east of the even one. With
a 100 um band that crossing is where the even SRAM's 150 used pins also
escape, and the corner at the odd SRAM's west end overflowed on Metal2 and
Metal3:

.. code-block:: text

   Metal2           52293         18875           36.09%             0 /  5 / 280
   Metal3          102717         36784           35.81%             3 /  0 / 245
   Tightest area (316.8, 547.2) (345.6, 576.0) um: 101% of what detailed routing can fill

A second cause showed in the first run. The core had a 4.8 um margin on every
side, and beside each SRAM that stands flush with the core the margin is the
only way past the macro. The router used those strips as channels:

.. code-block:: text

   Tightest area (0.0, 633.6) (28.8, 662.4) um: 133% of what detailed routing can fill

Map of the overflowing gcells of that run, one character per 23 um, ``#`` for
a macro and a digit for the number of overflowing gcells under it (north is
up). The column of 3s on the west edge is the strip beside the even SRAM and
the one on the east edge the strip beside the odd SRAM:

.. code-block:: text

   ......##################################
   ......##################################
   ......##################################
   .........1....1.........................
   ........................................
   3#########################..............
   3#########################2.............
   3#########################..............
   3#########################..............
   3#########################1.............
   2..........21632........................
   .............642............1...........
   .....1...121164....1....................
   .............453211.1......11...........
   .......1...21*752.......................
   .......1..1113*21......................2
   ..........21111########################3
   ..............#########################3
   ..............#########################4
   ............2.#########################3
   ..1........1..#########################3
   ..............21....2...................

Runs
----

The last row used the netlist of the RTL that followed (251,525 um2 of
cells), the others one earlier netlist (251,385 um2).

.. list-table::
   :header-rows: 1

   * - band (um)
     - margin beside the SRAMs
     - other change
     - overflowing gcells
     - tightest
     - WNS at global route (ns)
   * - 100
     - 4.8 um strip
     -
     - 469
     - 133%
     - +0.46
   * - 100
     - none (core at the die edge)
     -
     - 665
     - 101%
     - +0.63
   * - 100
     - none
     - Metal2 adjustment 0.50
     - 666
     - 104%
     - +0.74
   * - 115
     - none
     -
     - 27
     - 96%
     - +0.71
   * - 130
     - none
     -
     - 48
     - 97%
     - +0.82
   * - 150
     - none
     -
     - 45
     - 96%
     - +0.70
   * - 130
     - none
     - sides mirrored (state SRAM flush west)
     - 222
     - 98%
     - +0.23
   * - 130
     - 4.8 um strip under a routing keep-out
     -
     - 31
     - 99%
     - +0.67

Fix
---

The band is now 130 um (``BRANCH_MACRO_BAND``), the middle of the range that
routed with fewer than 50 overflowing gcells. It costs the bottom region
60 um of height, which still leaves 307 um of logic below the odd SRAM's
halo.

Taking the core margin away removed the strips but made the rails and the
SRAM straps touch the die edge, where they became Metal1 and Metal5 supply
pins, and ``scripts/check_floorplan.py`` failed on it:

.. code-block:: text

   FAIL layers       supply pin VDD is on Metal1, Metal5, TopMetal1
   FAIL layers       supply pin VSS is on Metal1, Metal5, TopMetal1

So the margin stays, and ``keepout.tcl`` puts a routing obstruction on Metal1
to Metal5 over the strip beside every SRAM that stands flush with the core
(west of the even SRAM, east of the odd and the state SRAM, north of the state
SRAM). With the 130 um band that run overflowed 31 gcells, all at the west
end of the odd SRAM, where the traffic turns into the band:

.. code-block:: text

   ......##################################
   ......##################################
   ......##################################
   ........................................
   ........................................
   ........................................
   ........................................
   ........................................
   ........................................
   ##########################..............
   ##########################..............
   ##########################..............
   ##########################..............
   ##########################..............
   ##########################..............
   ........................................
   ........................................
   ........................................
   ........................................
   ........................................
   .............1..........................
   ...........1275#########################
   ............1.##########################
   ..........1...##########################
   ..............##########################
   ..............##########################

Not checked
-----------

Detailed routing was not run on any of these, so the overflow figures are
the global router's alone. Each setting was placed once with the default
seed, and the spread between 115, 130 and 150 um is within what one seed to
the next can move.
