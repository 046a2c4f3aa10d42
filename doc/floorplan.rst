Floorplan
=========

The block is one die, three times as wide as it is high. The four branch
partitions stand in a row against its north edge, ``u_branch0`` at the west
end, and all of the top's own logic lives in a strip along the south edge.
Each partition is hardened once and placed four times, so everything the top
sees of it (size, pins, supply pins) comes from one abstract.

.. image:: images/ubc_branch_placed.png
   :width: 400

The picture is ``ubc_branch`` after detailed placement: the state SRAM along
the north edge, the two coefficient SRAMs below it and the pin zone in the
middle of the south edge. ``make pictures`` draws it from the placed DEF of
the build of release 1.3.

Partition
---------

Size
~~~~

The core is sized from the synthesized netlist at the specification's
starting utilization of 52%, counting standard cells and SRAMs alike, by
``flow/ubc_branch/floorplan.tcl``. In the build of release 1.3 that gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis
     - 321,357.5 um2 (20,628 cells)
   * - two ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (596.48 x 118.78 um)
     - 141,700 um2
   * - one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (784.48 x 64.36 um)
     - 50,489 um2
   * - core area at 52%
     - 513,546 / 0.52 = 987,589 um2, a square of 993.8 um
   * - core, rounded up to whole sites and rows
     - 994.08 x 994.14 um (2,071 sites of 0.48 um, 263 rows of 3.78 um)
   * - starting utilization
     - 513,546 / 988,255 = 52.0%
   * - die
     - 1,003.68 x 1,001.70 um (1,005,386 um2)

The die adds a margin of 4.8 um (ten sites) east and west and one row north
and south, which keeps the rails, the SRAM straps and the cells off the
partition edge, so that only the TopMetal1 straps become supply pins.

Rounding up to whole sites and rows keeps the starting utilization just
under 52% (51.97%). Release 1.1 held the core at the 918.72 x 918.54 um of
the RTL freeze, which the grown netlist filled to 57.4%
(``runs/layout-frozen-core.rst``). Scan flops, repair and port buffers raise
the placed utilization to about 59% (580,744 um2 of cells and SRAMs after
detailed placement). The partition carries decap cells near its SRAMs and
clock buffers, placed before detailed routing (``runs/layout-decap.rst``).

SRAM rows and logic bands
~~~~~~~~~~~~~~~~~~~~~~~~~

The three SRAMs are placed by ``macros.tcl``, which finds them by their
masters. Each keeps its pins on its south edge (orientation ``R0``), facing a
band of logic, and the macros alternate between the east and the west edge of
the core so that each band joins the next one beside a macro. Coordinates are
of the die, in um:

.. list-table::
   :header-rows: 1

   * - macro
     - placed
     - x
     - y
   * - state SRAM ``u_state_engine/u_state_sram``
     - against the north and east edges
     - 214.40 to 998.88
     - 933.56 to 997.92
   * - even coefficient SRAM ``u_coef_store/u_even_sram``
     - against the west edge
     - 4.80 to 601.28
     - 661.50 to 780.28
   * - odd coefficient SRAM ``u_coef_store/u_odd_sram``
     - against the east edge
     - 402.40 to 998.88
     - 389.34 to 508.12

The heights add up as follows. The macros take 64.36 + 2 x 118.78 = 301.92 um
of the 994.14 um core. Each gap below a pin edge is the logic band of 130 um
plus a halo of 10 um on either side, 150 um, and snapping the next macro down
to a row makes it 153.28 um under the state SRAM and 153.38 um under the even
one. That leaves 385.56 um below the odd SRAM, of which 375.56 um is logic.
The design review asks for a band of at least 100 um (R7). At 100 um the
band between the two coefficient SRAMs overflowed at global route, because it
carries the whole north to south traffic past their ends as well as the even
SRAM's pins, and 130 um cleared it (``runs/layout-band-depth.rst``).

Beside the macros the bands join through 210 um of core west of the state
SRAM and 398 um east of the even and west of the odd coefficient SRAM.
The placer puts the state engine's fetch logic in the band under the state
SRAM, the phase loop east of the even coefficient SRAM and in the band below
it, and the coefficient logic between and below the coefficient SRAMs. The
equalizer, the largest unit with 11,645 cells, fills the west half from the
bottom band up past the odd SRAM and the core west of the state SRAM, and
the pilot estimator and the input stage sit near the pins.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - keep-out
     - size
     - why
   * - placement halo on every side of each SRAM (rows are cut back)
     - 10 um
     - pin access and the straps' connections
   * - routing obstruction, Metal1 to Metal5, in the margin beside each SRAM
       that stands flush with the core
     - 4.8 um east and west, 3.78 um north
     - the router otherwise takes the narrow strip for a channel past the
       macro and overflows it
   * - read registers in the first two rows under each SRAM, below their pins
     - 160 registers
     - the SRAM's clock to output is 5.4 to 5.5 ns at slow in these runs, so
       the read stage has about 1.2 ns and no room for a stretched wire

The net from each ``A_DOUT`` pin to its register is marked don't-touch. The
SRAM Liberty gives these outputs a capacitance limit of ``6.4e-14`` pF, which
no wire meets, and repair would otherwise put a buffer in front of every read
register.

Pins
~~~~

All 122 signal pins lie in one zone of 240 um in the middle of the south edge
(x from 381.84 to 621.84 um). They are placed by the pin placer within
stretches that ``pins.tcl`` gives each interface, west to east:

.. list-table::
   :header-rows: 1

   * - stretch
     - ports
     - pins
     - width (um)
   * - samples
     - ``smp_*``
     - 26
     - 56
   * - control and test
     - every port not named in another stretch (``rst_n``, ``test_mode``,
       ``scan_*``, ``cfg_*``, ``bist_*``, ``init_done``, ``cfg_complete``)
     - 36
     - 60
   * - clock
     - ``clk_dsp``
     - 1
     - 8
   * - leaf broadcast
     - ``bc_*``
     - 10
     - 26
   * - returns to the combiner
     - ``ret_*``
     - 49
     - 90

Pins alternate between Metal2 and Metal4 at no less than four tracks (1.92 um)
on one layer, so a stretch holds about one pin per 0.96 um. The widths give
every stretch at least 1.7 times the slots it needs. The order matches the
south strip of the top, where the samples arrive from the west and the
returns go to the combiner.

Power grid
~~~~~~~~~~

The partition has one supply net, ``VDD``, with its ground ``VSS``.
``pdn.tcl`` builds:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - Metal1
     - rails of 0.44 um along every row
   * - TopMetal1
     - straps of 3.2 um, a ``VDD`` and ``VSS`` pair every 50.4 um (25.2 um
       apart), run to the north and south edges, where they are the
       partition's supply pins
   * - Metal5, over each SRAM
     - straps of 4.0 um every 20 um, ``VDD`` and ``VSS`` 10 um apart, from
       8 um above the macro's south edge, ``VSS`` first
   * - vias
     - Metal1 to TopMetal1 at every crossing, SRAM Metal4 pins to Metal5, and
       Metal5 to TopMetal1

The SRAMs bring ``VDD!`` (the lower 38.8 um), ``VDDARRAY!`` (from 45.5 um up)
and ``VSS!`` up as Metal4 columns. The offset of 8 um puts ``VSS`` straps at
8, 28 and 48 um and ``VDD`` straps at 18, 38 and 58 um over the 64x64, so a
``VDD`` strap crosses each of its ``VDD!`` and ``VDDARRAY!`` columns, and
``VDD`` straps at 18 to 118 um over the 256x48s. Both ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD``. The top feeds the partition by crossing
its TopMetal1 straps with TopMetal2.

As an estimate on the first placement of the partition, a die of
928.32 x 926.10 um (``runs/layout-branch-place.rst``), with 20% activity on
every net the partition drew 27 mW at slow, and the static drop with the
straps as sources was 0.12% on ``VDD`` and 0.16% on ``VSS``, against the
partition's share of 0.8% at the workload's power. It has not been estimated
again for the present die. The workload's own activity and the top's feed
are for sign-off.

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, with Metal1 for pin access, under the
Metal5 and TopMetal1 grid. Tracks are 0.48 um apart across and 0.42 um apart
up and down on Metal1 to Metal5, the grid of the cells' pins. The global
router keeps back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5,
which leaves Metal2 and Metal3 to pin access.

Scan
~~~~

Every flop is replaced by its scan twin after the floorplan
(``scan_replace.tcl``). After the first global placement ``scan_stitch.tcl``
sorts the scan flops by x and cuts them into the four chains of
``scan_in[3:0]`` and ``scan_out[3:0]``, each a strip of about a quarter of
the core. A chain climbs the west half of its strip and comes back down the
east half, in bands of 20 um, so both of its ends lie near the pin zone. The
last flop's output replaces the tie that held ``scan_out`` low. A chain never
ends on the first stage of a synchronizer. With 3,233 flops the chains hold
808 and 809 flops, against the limit of 1,600. The partition has one clock
and one supply, so no chain crosses a domain. ``scan_en`` gets its buffer
tree from design-rule repair, with a fanout of at most 8. The chains are set
by ``SCAN_CHAINS = clk_dsp:0-3``, with the ports on the south side.

Checks
~~~~~~

The flow stops after global placement on a constraint that matches nothing,
an endpoint or input with no bound, an SRAM that is not fixed, leaves the core,
sits off the manufacturing grid, overlaps another or faces its pins away from
the south, and on an unconnected supply pin or grid (``place_checks.tcl``).
After detailed placement it checks the grid again with the cells on their
rows and writes ``3_place.def``.

``scripts/check_floorplan.py`` then holds that DEF and ``config.mk`` to the
targets above:

.. list-table::
   :header-rows: 1

   * - rule
     - holds
   * - utilization
     - no ``CORE_UTILIZATION``, ``CORE_AREA``, ``DIE_AREA`` or
       ``BRANCH_FROZEN_CORE`` in the settings, a core that matches the
       flow's record, and a starting utilization of 52% within 0.5 points
   * - keep-outs
     - no cell and no row in a macro's halo, halo at least 5 um
   * - bands
     - the band of ``BRANCH_MACRO_BAND`` (130 um, never under 100) below
       every pin edge with no macro in it, the state SRAM against the north
       edge, neighbouring macros flush with opposite sides
   * - macros
     - fixed, inside the core, orientation ``N`` or ``FN``
   * - pins
     - every signal pin on the south edge within the 240 um zone, supply pins
       on TopMetal1 alone
   * - chains
     - four chains from ``scan_in`` to ``scan_out`` through every scan flop,
       none over 1,600 flops, none ending on a synchronizer's first stage,
       every flop clocked from ``clk_dsp``, ``scan_en`` reaching every flop
       with no net over a fanout of 8
   * - layers
     - signal routing Metal1 to Metal5 with Metal5 on top, grid wires on
       Metal1, Metal5 and TopMetal1 alone, no decap cells in the fill (decap
       is placed before detailed routing instead)

``make check`` runs it on the last placement. The case in
``tests/cases/floorplan_bad.def`` (an SRAM with its pins facing north and a
pin on the east edge) must fail:
``python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --record none``.
The last placement checked against the record in
``tests/cases/floorplan_57pct.json``, a core 57.4% full, must fail too.

Abstract
~~~~~~~~

``flow/ubc_branch/abstract.tcl`` writes the partition's LEF and a Liberty view
of one corner in a session of its own, from the flow's SDC with the
``set_driving_cell`` lines taken out (they name the slow library and would be
counted into every arc). ``ABSTRACT_STAGE`` picks the database: at
``3_place`` the clock pin still carries the whole clock net (5.2 pF at slow),
so those views serve the top's floorplan, not its timing, and at
``6_final`` the views take the propagated clock and the extracted wires.

Top
---

The top's floorplan is built by ``flow/ubc_top`` from the partition's
abstract, so its sizes follow the partition. With the partition above
(1,003.68 x 1,001.70 um), the build of release 1.3 gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - channels between partitions, 30 um in whole sites
     - 30.24 um (the specification allows 40)
   * - margins, 10 um in whole sites and rows
     - 10.08 um east and west, 11.34 um north and south
   * - core width
     - 4 x 1,003.68 + 3 x 30.24 = 4,105.44 um
   * - die width
     - 4,105.44 + 2 x 10.08 = 4,125.60 um
   * - south strip, from the 3:1 ratio in whole rows
     - 4,125.60 / 3 - 2 x 11.34 - 1,001.70 = 350.8 um, so 93 rows or 351.54 um
   * - die height
     - 1,001.70 + 351.54 + 2 x 11.34 = 1,375.92 um (2.998:1)

The partitions stand against the north edge of the core, ``u_branch0`` at
the west end, so that their pin zones face the strip. The strip holds the two
grant SRAMs (784.48 x 118.78 um each) flush with its south edge, mirrored so
that their pins face north, on either side of a gap of 160 um for the grant
pins, and above them a band of at least 100 um of logic for the sequencer and
the combiner (118.78 + 100 = 218.8 of the 351.5 um). Synthesis gives the top
14,113 cells and 277,349 um2 of them besides the SRAMs, a little over a fifth
(22.1%) of the 1,256,865 um2 of strip that the SRAMs leave.

No top cell stands in a channel. The channel between branches 1 and 2
carries the output bus to the north pins, and the output skid registers
stand at its mouth in the strip. The one between branches 2 and 3 lies in
the ``VDD_SW`` region, which covers the partition row from the west edge of
branch 2 to the east edge of the core.
Samples enter on the west edge within the strip's height and ``clk_dsp`` at
the south-west corner. The ring, test access, test and reset pins take the
west part of the south edge, the grant pins the gap between the grant SRAMs,
the output pins the north edge over the output channel, and each partition's
scan pins the south edge straight below it.

The top grid has TopMetal1 straps in the strip and the channels and
TopMetal2 straps over the whole die. Over the partition row the TopMetal2
straps cross the partitions' TopMetal1 supply pins, with ``VDD_SW`` and
``VSS`` over the switched region and ``VDD_AON`` and ``VSS`` elsewhere, and
the ``VSS`` straps are bridged across the region's edge.
