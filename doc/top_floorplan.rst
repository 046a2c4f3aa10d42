Top floorplan
=============

The top is a die three times as wide as it is high. The four branch
partitions stand in one row against its north core edge, ``u_branch0`` at the
west end, and every cell of the top lives in one strip along the south edge.
The samples come in on the west edge, the grant stream and the ring on the
south edge, and the output leaves on the north edge between branches 1 and
2. Branches 2 and 3 form the switched region at the east end.

.. image:: images/top_placed.png
   :width: 700

The picture is ``ubc_top`` after detailed placement: the four partitions, the
two grant SRAMs at the south edge and the pins. ``make pictures`` draws it
from the placed DEF of the build of release 1.3. The flow scripts are in
``flow/ubc_top``. They find the partitions, the SRAMs and the pins by query,
so every size below follows the abstract that the flow reads. The figures
here are those of the build of release 1.3, with a partition abstract of
1,003.68 x 1,001.70 um.

Die and strip
-------------

With a partition of width P and height H, a channel C between neighbours
and a margin M from die to core, the core is one row of partitions wide and
the die height is a third of its width:

.. code-block:: text

   die width  = 4 P + 3 C + 2 M
   strip      = die width / 3 - 2 M - H,  rounded to whole rows
              = (P + 3 C - 4 M) / 3  for a square partition

Channel and margin are rounded up to whole sites (0.48 um) and rows
(3.78 um). We keep the margin at 10 um: enough for the pins and their first
wires, and every micron more would lower the strip by 4/3 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition (from its abstract)
     - 1,003.68 x 1,001.70 um
   * - channel
     - 30.24 um (63 sites)
   * - margin, east and west / north and south
     - 10.08 um (21 sites) / 11.34 um (3 rows)
   * - core
     - 4,105.44 x 1,353.24 um
   * - die
     - 4,125.60 x 1,375.92 um, 2.998 : 1
   * - south strip
     - 351.54 um (93 rows)

The strip has to hold a grant SRAM (118.78 um), its 4 um halo and a logic
band of at least 100 um above the SRAM's pins for the read registers, the
hold cells and the sequencer, 222.78 um in all. ``floorplan.tcl`` stops the
flow if the strip comes out lower than the SRAM and the band alone
(218.78 um).

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - ``u_branch0``
     - R0, pins south
     - 10.08 to 1,013.76
     - 362.88 to 1,364.58
   * - ``u_branch1``
     - R0
     - 1,044.00 to 2,047.68
     - 362.88 to 1,364.58
   * - ``u_branch2``
     - R0
     - 2,077.92 to 3,081.60
     - 362.88 to 1,364.58
   * - ``u_branch3``
     - R0
     - 3,111.84 to 4,115.52
     - 362.88 to 1,364.58
   * - grant SRAM ``u_grant_loader/u_grant0.u_macro``
     - MX, pins north
     - 1,198.08 to 1,982.56
     - 11.34 to 130.12
   * - grant SRAM ``u_grant_loader/u_grant1.u_macro``
     - MX
     - 2,143.20 to 2,927.68
     - 11.34 to 130.12

The partitions stand in name order with equal channels. The grant SRAMs sit
flush with the south core edge on either side of the core's centre line,
160 um apart. The gap takes the 67 grant pins and the grant port registers
(66 flops of 16.8 um fill about a quarter of the rows beside the SRAMs).
Rows are cut back by 4 um around every macro.

Channels
--------

No top cell stands in a channel. Each channel loses its rows and gets a hard
placement blockage. The channel between branches 2 and 3 lies inside the
switched region. The output channel, between branches 1 and 2, carries the
output bus to the north pins, and the output registers stand at its mouth in
the strip. We first had the skid registers at the north pins, but global
routing at placement found about 150 nets crossing a channel that offers
about 117 tracks at the flow's layer adjustments (``runs/toplayout-output-channel.rst``).
Each channel also carries one VSS and VDD_AON pair of TopMetal1 straps (see
"Power grid").

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 28 42

   * - pins
     - edge
     - stretch (um)
     - rule
   * - ``clk_dsp``
     - west
     - 20 to 40
     - within 50 um of the southwest corner, start of the clock trunk
   * - ``fft*`` (104)
     - west
     - 60 to 340
     - in the strip's height, up to 340 um and at least 10 um below the
       partition row
   * - ``grant_*`` (67)
     - south
     - 1,992.56 to 2,133.20
     - the gap between the grant SRAMs, 10 um from each
   * - ``out_*`` (41)
     - north
     - 2,048.68 to 2,076.92
     - over the output channel, 1 um from each partition
   * - ``scan_in``, ``scan_out`` bits 4b to 4b+3 (8 a partition)
     - south
     - 40 um below partition b, nearest its centre and clear of the SRAMs:
       491.92, 1,148.08, 2,937.68 and 3,593.68 to 40 um further
     - the partition's chains
   * - ring, TAP, ``clk_ring``, resets, ``test_mode``, ``scan_en``,
       ``scan_in``/``scan_out`` 16 to 19 (35)
     - south
     - 60 to 800
     - the strip's west part

Pins alternate between Metal2 and Metal4 on the north and south edges and
use Metal3 on the west edge, at least two tracks apart. The 41 output pins
need 21 places a layer in 28.24 um, where two tracks (0.96 um) give 29.

The partitions' scan pins stand under their partitions because the SDC
times the scan outputs outside shift at 40% of the period (2.91 ns). From
branch 3's clamps to a pin in the west part the path crossed 2.8 mm and
missed by 2.95 ns; under the partition it meets with room
(``runs/toplayout-clamps-and-scan-pins.rst``).

Cells fixed for the global placer
---------------------------------

Some cells are fixed at a point before global placement and released after
it, so that repair and the detailed placer can still size and legalize
them.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - cells
     - count
     - where
   * - read registers of the grant SRAMs
     - 128
     - the rows above the SRAM pin they capture, at most 12.2 um away; the
       net between them is kept from repair
   * - clamps of branches 2 and 3 (``u_clamp2``, ``u_clamp3``)
     - 116
     - the rows right below the partition pin they clamp, at most 17.6 um
       away; kept from repair, so that they keep their cells and names
   * - registers that drive partition pins directly
     - 83
     - below those pins: each ring station's configuration registers under
       its partition, the broadcast registers at the centre of the four pin
       zones
   * - port registers
     - 232
     - next to their pins (the output registers at the output channel's
       mouth, 1,010 to 1,080 um below theirs)

Power grid
----------

``VDD_AON`` feeds branches 0 and 1, the SRAMs and every top cell, ``VDD_SW``
feeds branches 2 and 3, and ``VSS`` is shared. The switched region is one
box from the west edge of branch 2 to the east core edge, over the
partition row only, so the output channel and the whole strip stay on
``VDD_AON``. The region has no rows.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - layer
     - straps
     - nets
   * - Metal1
     - rails along the strip's rows, 0.44 um
     - VDD_AON, VSS
   * - TopMetal1
     - pairs of 4 um straps 4 um apart at a pitch of 60.82 um (the partition
       pitch of 1,033.92 um over 17), one pair centred in each channel
     - VSS, VDD_AON, outside the switched region
   * - TopMetal2
     - 10 um straps, 10 um apart, a VDD and VSS pair every 40 um over the
       whole die; the partition row's south edge lies in the middle of a gap
     - VDD_AON and VSS west of branch 2, VDD_SW and VSS from branch 2's west
       edge eastwards; the straps are the top's supply pins
   * - Metal5, over each grant SRAM
     - 4 um straps at a pitch of 20 um, crossing the SRAM's Metal4 supply
       columns
     - VDD_AON (``VDD!``, ``VDDARRAY!``), VSS

The partitions' supply pins are their TopMetal1 straps, which the TopMetal2
straps cross and join by vias. The TopMetal1 straps over the strip end at the
partition row, so the strip's grid and the row's grid meet only in the
channels' TopMetal1 pairs. The grid builder keeps the switched region's
straps apart from the rest, so ``pdn_finish.tcl`` bridges each of the 25 VSS
straps across the 2 um gap at the region's edge. The ``VDD_AON`` straps end
2 um west of branch 2 and the ``VDD_SW`` straps start at its edge.

Chip grid taps
~~~~~~~~~~~~~~

The chip grid feeds the TopMetal2 straps at these points, which are the only
sources given to sign-off. Each array is evenly spaced along x, and its rows
lie over the middle of the strip and of the partition row (quarter and three
quarters of the row for ``VDD_SW``), so that both grids have their own feed.
``pdn_finish.tcl`` moves every point onto the centre line of the nearest strap
of its net and writes the list to ``grid_taps.csv`` in the flow's reports.
In the build of release 1.3 the list holds:

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
   * - VDD_AON
     - 515.70, 1,547.10
     - 192.88, 872.88
   * - VDD_SW
     - 2,578.50, 3,609.90
     - 632.88, 1,112.88
   * - VSS
     - 687.60, 2,062.80, 3,438.00
     - 172.88, 852.88

As an estimate on the first placement of the top, a die of 3,824.16 x
1,273.86 um with taps of its own (``runs/toplayout-top-place.rst``), with 20%
activity on every top net (29 mW at the slow corner) and 40 mW taken for
each partition, the worst static drop was 0.47% on ``VDD_AON`` (in the middle
of the strip, 570 um east of the nearest tap), 0.14% on ``VDD_SW`` and 0.41%
on ``VSS``, against the 0.8% of this level. It has not been estimated again
for the present die and taps. Both powers are assumptions until the workload
gives them.

Scan
----

Every flop of the top becomes its scan twin after the floorplan. After the
first global placement the flops are sorted by the clock port that reaches
them through buffers and clock gates. The ``clk_dsp`` flops are cut by x into
three chains, west to east, and the ``clk_ring`` flops form the fourth. Each
chain runs east through the lower half of its flops and back west through the
upper half, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 16, 17, 18
     - ``clk_dsp``
     - 1,022 each
   * - 19
     - ``clk_ring`` (ring stations and TAP)
     - 577

Placement
---------

Global placement runs at a target density of 0.45 (the strip is 26% full),
routability-driven and not timing-driven. After slew repair one round of
setup repair runs on the placement's wire estimate, because slew repair
alone left the long wires of the strip as chains of small buffers
(``runs/toplayout-placement-repair.rst``).

At the slow corner with ideal clocks, the placed top of release 1.3 meets
``clk_dsp`` with 0.76 ns to spare on the partition's final abstract. The same
netlists placed on the partition's placement-stage abstract meet with
0.75 ns. The long paths of the top, by name, come from the first placement
of the top (``runs/toplayout-top-place.rst``), which met with 0.73 ns on a
partition of 928.32 x 926.10 um. They have not been listed again for the
present die:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ns)
   * - samples, pins to port registers
     - 3.64
   * - samples, port registers to branch 0 / 1 / 2 / 3
     - 4.94 / 4.56 / 3.02 / 2.83
   * - broadcast to branch 0 / 1 / 2 / 3
     - 1.89 / 3.67 / 3.81 / 2.41
   * - return from branch 0 / 1 / 2 / 3 to the combiner
     - 4.29 / 5.48 / 4.43 / 3.49
   * - output registers to the north pins
     - 2.02
   * - ``out_ready`` to the skid registers
     - 2.18
   * - grant SRAM read to its register
     - 1.28

A global route of that first placement left 168 gcell edges over the
adjusted capacity, by 209 tracks in all, every one with free tracks left.
The tightest gcell was at 93%, in the grant gap just above the east SRAM.

These figures rest on estimated wires, and those of the first placement on
an abstract of the partition's placement. Hold, the clock tree and the
antenna diodes at the partition pins (``antennas.tcl``, before global
routing) are not part of this stage.
