Both levels in the outline of 52% starting utilization
======================================================

Release 1.1 held the partition's core at the 918.72 x 918.54 um of the RTL
freeze, which the netlist of the short-subchannel fixes filled to 57.4%
(``layout-frozen-core.rst``). With the frozen core dropped (commit 3a8917a),
``flow/ubc_branch/floorplan.tcl`` sizes the core from the same netlist again:
484,066 um2 of cells and SRAMs at 52% give a core of 965.28 x 967.68 um and a
die of 974.88 x 975.24 um (950,742 um2, 51.8% after rounding to whole sites
and rows). The top follows from the partition abstract: 4,010.40 x
1,338.12 um (5,366,396 um2, 2.997:1), with a strip of 340.20 um (90 rows)
under the partition row. The RTL, the testbench and the constraints are those
of release 1.1.

All builds below use ``FLOW_THREADS`` 4 and the synthesized netlists of
release 1.1, which are unchanged. The release 1.1 column is the build of the
clean run of fe274bc (``signoff-clean-3.rst``).

What moved
----------

Nothing in the floorplan scripts holds a coordinate, so every position came
from the new outline without an edit. In the partition the SRAMs keep their
corners: the state SRAM moved to (185.60, 907.10) against the north-east
corner, the even coefficient SRAM to (4.80, 635.04) and the odd one to
(373.60, 362.88). The bands keep their 130 um depth, so the extra height
(49 um) all went into the logic below the odd SRAM (now 349 um), and the
joins beside the macros widened by 47 um. The pin zone stays 240 um wide in
the middle of the south edge (x 367.44 to 607.44 um). The keep-outs of the
macro halos and the edge strips moved with their macros.

At the top the partitions stand at x 10.08, 1,015.20, 2,020.32 and
3,025.44 um and y 351.54 um, the three channel blockages at x 985.0,
1,990.1 and 2,995.2 um, the switched region from (2,020.32, 351.54) to
(4,000.32, 1,326.78), and the grant SRAMs at x 1,140.48 and 2,085.60 um,
one either side of the output channel as before. The output pins followed the
channel (x 1,992.0 to 2,011.2 um on the north edge), the grant pins the
grant SRAMs, and the scan pins the partitions. The sample pins spread over
60 to 340 um of the west edge, which the taller strip now allows. The grid
taps moved with the grid (``make check-grid-taps``, new in this change):

.. code-block:: text

   VDD_AON  TopMetal2  x 501.30, 1,503.90           y 161.54, 841.54
   VDD_SW   TopMetal2  x 2,506.50, 3,509.10         y 601.54, 1,081.54
   VSS      TopMetal2  x 668.40, 2,005.20, 3,342.00 y 181.54, 821.54

Placement settings of the partition
-----------------------------------

The lower density addon (0.10) and timing-driven global placement were
chosen for the 57% core. At 52% each was tried again alone, both together,
and neither (the settings before ``layout-frozen-core.rst``: addon 0.20, not
timing-driven), each in its own build folder through global routing, and
neither also to the end of the flow. Figures from the flow's own reports
(slow setup, fast hold, in ns), not sign-off:

.. list-table::
   :header-rows: 1

   * - build
     - density
     - setup after resize
     - setup after clock tree
     - setup after global route
     - overflow after repair (edges / tracks)
     - wire (um)
     - hold cells
     - end of flow (setup / hold)
   * - both (kept)
     - 0.56
     - +0.445
     - +0.471
     - +0.302
     - 55 / 57
     - 1,546,005
     - 257
     - +0.872 / +0.073
   * - neither
     - 0.61
     - -1.382
     - +0.368
     - +0.264
     - 25 / 25
     - 1,419,766
     - 255
     - +0.809 / +0.083
   * - timing-driven only
     - 0.61
     - -0.420
     - +0.396
     - +0.220
     - 230 / 272
     - 1,481,201
     - 270
     - not run
   * - addon only
     - 0.56
     - -4.906
     - +0.305
     - +0.101
     - 21 / 24
     - 1,425,828
     - 205
     - not run

At the end of the flow the pair kept 1,679 repair and 562 clock buffers
against 1,958 and 595 for neither, and the flow's vectorless power estimate
was 192.6 mW against 206.1 mW. Neither routes 8% less wire and halves the
overflow, and both ended detailed routing without a violation. Both settings
are kept: together they give the most setup slack at every stage, fewer
buffers and less power. Either alone ended global routing with less slack
than neither, so neither setting helps alone.

Congestion
----------

Overflowing gcells after the global route's repairs, one character per
24 um, ``#`` for an SRAM, north up. The release 1.1 partition had 48, with
clusters at the west end of the odd SRAM and beside the east end of the even
one. At 52% there are 24, between the north-west corner of the odd SRAM and
the east end of the even one (x 166 to 598 um, y 410 to 749 um), most of
them at the odd SRAM's corner. Detailed routing ended without a violation.

.. code-block:: text

   ...............1.........................
   ...............4.........................
   ...............1.........................
   ...............3.........................
   ...........2.124########################.
   .......1........########################.
   .........1...111########################.

At the top the first global route overflowed 3,043 tracks (6,274 in release
1.1) and 116 edges after repair (2,234). In release 1.1 the overflow filled
the band over the west grant SRAM, from x 1,000 to 1,900 um. With the strip
15 um taller and 186 um wider, what is left (145 gcells) lies mostly over the
east grant SRAM near x 2,450 um and at the mouth of the output channel near
x 2,050 um (one character per 50 um, partitions not drawn):

.. code-block:: text

   ........................1....1.........11....1.1.*4..................1...........
   ......................1..................1...1.21*5..3...11......................
   .....................1.11......1.....1...6...4.2.*...2.1.........................
   ....................................13...6..3.13.*1....2.........................
   .......................##############22.1*#######5#######3.......................

Before and after
----------------

Flow reports of the builds of release 1.1 and of this change (build of
8952051 in its own folder), slow setup and fast hold in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - setup after clock tree repair
     - +0.406
     - +0.471
     - +0.642
     - +0.507
   * - setup, hold after global route
     - +0.270, +0.102
     - +0.302, +0.101
     - +0.373, +0.092
     - +0.682, +0.101
   * - overflow after repair (edges)
     - 50
     - 55
     - 2,234
     - 116
   * - utilization at global route
     - 67%
     - 60%
     - 85%
     - 84%
   * - global route wire (um)
     - 1,547,952
     - 1,546,005
     - 2,273,536
     - 2,362,171
   * - setup / hold buffers of global route repair
     - 65 / 14
     - 11 / 69
     - 95 / 385
     - 273 / 103
   * - hold cells at global route
     - 220
     - 257
     - 738
     - 437
   * - end of flow (setup / hold)
     - +0.660 / +0.102
     - +0.872 / +0.073
     - +0.872 / +0.144
     - +1.044 / +0.145

The top's utilization is that of the flow's design area, partitions
included. The top's setup after the clock tree dropped by 0.14 ns, on the
longer trunk to the east pair, and global routing gave it back with the
smaller detours.

Clock and hold before the clean run
-----------------------------------

Flat timing of the same build, on the sign-off runs' netlists and extraction
and the hand-off SDC (``make check-flat-timing check-clock-tree``), before the
clean run: ``clk_dsp`` insertion 3.526 / 2.255 / 1.589 ns and skew 0.462 /
0.294 / 0.233 ns at slow / typical / fast, against 5.1 and 0.7 ns (release
1.1: 3.187 and 0.412 ns at slow). The die is 186 um wider, and the
insertion at slow grew by 0.34 ns. The partitions' flops are balanced within
15 ps of each other (3.051 to 3.226 ns mid arrival at slow), and the latest
sink is a combiner register in the strip (3.358 ns). Flat setup is +0.653 ns
and hold +0.049 ns (fast, inside the partition). The top's ``scan_shift``
hold at fast is +0.096 ns in the hand-off comparison (+0.068 ns in 1.1).

The partition's hold at fast dropped from +0.083 to +0.048 ns in sign-off.
It is met, and it is the level's own figure, not a top path.

Not done
--------

The setting study was judged on the flow's reports, not on sign-off, and
the timing-driven-only and addon-only builds were not taken past global
routing. The figures of the clean run are in ``signoff-clean-4.rst``.
