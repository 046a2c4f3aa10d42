Routing and closure of the four-slot RTL
========================================

Both levels of the RTL of e3f4ede (``rtl-leaf-slots.rst``) were laid out to
GDS in the outline that 52% starting utilization gives for its netlist. The
flow, the constraints and the repair settings are those of release 1.2. The
only change ahead of routing was the grid taps of the top's IR analysis,
which follow the wider die (0721fea). Every figure here comes from the clean
``make signoff`` run of commit 0721fea (``signoff-clean-5.rst``): the flow's
own reports for the stages, and sign-off for the closed layout. The layouts
were not run in any other build before it, since the trial layout of
``layout-leaf-slots.rst`` had shown placed setup within 0.1 ns of release
1.2 and nothing else had changed.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this run
   * - partition core, die
     - 965.28 x 967.68 um, 974.88 x 975.24 um
     - 994.08 x 994.14 um, 1,003.68 x 1,001.70 um
   * - partition die area (goal)
     - 950,742 um2
     - 1,005,386 um2 (1,000,000 to 1,010,000)
   * - starting utilization
     - 51.8%
     - 52.0%
   * - top die, area (goal)
     - 4,010.40 x 1,338.12 um, 5,366,396 um2
     - 4,125.60 x 1,375.92 um, 5,676,496 um2 (5,650,000 to 5,705,000)

The floorplans derive every object from the netlist as before
(``doc/floorplan.rst``, ``doc/top_floorplan.rst``). ``make check-grid-taps``
passes with the taps of the new grid in both IR configurations.

Stages
------

Flow reports, slow setup and fast hold in ns, with OCV and uncertainty. The
release 1.2 columns are those of ``layout-52pct.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition
     - top 1.2
     - top
   * - setup after clock tree repair
     - +0.471
     - +0.323
     - +0.507
     - +0.496
   * - setup, hold after global route
     - +0.302, +0.101
     - +0.167, +0.100
     - +0.682, +0.101
     - +0.524, +0.101
   * - global route overflow after repair
     - 55 edges
     - 42 tracks
     - 116 edges
     - 580 tracks on 525 edges
   * - utilization at global route
     - 60%
     - 61%
     - 84%
     - 83%
   * - global route wire (um)
     - 1,546,005
     - 1,691,022
     - 2,362,171
     - 2,371,190
   * - hold cells at global route
     - 257
     - 201
     - 437
     - 455
   * - router violations at the end
     - 0
     - 0
     - 0
     - 0
   * - end of flow (setup / hold)
     - +0.872 / +0.073
     - +0.766 / +0.099
     - +1.044 / +0.145
     - +0.701 / +0.144 (after the hold ECO)

The top's overflow is counted against the adjusted capacity that the
global router keeps free for detailed routing. The router reports every
such edge as having free tracks left ("all have free tracks") and no part of
the die above what detailed routing can fill. Detailed routing of the top
started with 847 violations, was down to 51 after the third pass, and
ended with none after the ninth. The partition's started with 203 and ended
with none after the sixth.
Neither level was routed with an overflow that the router counted as
real.

Congestion
----------

Gcells over the adjusted capacity after global routing, one character per
24 um in the partition and per 50 um at the top, north up. In the partition
they gather at the east end of the even coefficient SRAM (x 590 to 700 um,
y 650 to 790 um), where the band under the state SRAM meets the one
between the coefficient SRAMs:

.. code-block:: text

   y 768  ........................12................
   y 696  .........................1................
   y 672  .........................11.62............
   y 648  .........................41...............
   y 240  ........................................1.

At the top they lie in the strip between x 1,950 and 2,700 um, over the grant
pin gap, the mouth of the output channel and the west part of the east grant
SRAM, as in release 1.2 but over a wider spread:

.. code-block:: text

   y 350  .........................................13....23.211..............................
   y 300  ............2.............1..............394.218*2**3..3..............1............
   y 250  .............1.........1.......1.......1..133.5**5*852.11.2........................
   y 200  .............................1.1.......2..6411*3*4**81..11.........................
   y 150  .............................1114.3...2414*244*3*6*71..1...3.......................
   y 100  ......................................1628*3.143*4621.1...1.....1..................

Violations by class
-------------------

Sign-off of both levels (``signoff-clean-5.rst``), worst mode and corner:

.. list-table::
   :header-rows: 1

   * - class
     - partition
     - top
     - fixed by
   * - setup, slow
     - +0.658 ns
     - +0.527 ns
     - the flow's repair after the tree and at global route; nothing left
   * - hold, fast
     - +0.078 ns
     - +0.102 ns
     - the flow's hold repair (margin 0.1 ns); at the top also the hold ECO
   * - slew, capacitance, fanout
     - 19 of 19 items
     - 28 of 28 items
     - the flow's design repair
   * - antennas
     - 0 (13 diodes)
     - 0 (497 diodes)
     - the router's diodes; the top's at the partitions' edges
   * - DRC
     - 0
     - 0
     - nothing needed

Worst paths
-----------

The partition's worst setup path runs inside the equalizer, from the
quadrant register ``u_equalizer/turn_qs[1]`` to ``error_raw[15]``, at
+0.658 ns. The worst path through the four-slot logic goes from the landing
slot ``u_phase_loop/update_slot[5]`` into ``u_equalizer/gain1[13]`` at
+0.822 ns. The top's worst setup path is in the combiner, from
``u_combiner/in_i[0]`` to ``sum_i[17]``, at +0.527 ns. That is 0.40 ns less
than in release 1.2 (+0.930 ns) on unchanged top RTL, and 0.17 ns under the
flow's own figure, which extracts at nominal RC where sign-off takes the
maximum at slow. The placer put the input register ``in_i[0]`` between
branch 0's return pins and the combiner, at x 873 um, and its first gate
stands in the combiner at x 1,888 um. The register's ``sg13g2_sdfrbpq_1`` drives the 187 fF of that
wire unbuffered, with a slew of 1.18 ns, and the flop and the next NAND take
2.0 ns of the path. The repair left the net as it was because the flow saw
the path met. It stays met at sign-off, so no ECO was made for it, but it is
the first place to buffer if the top's margin is wanted back.

The partition's hold at fast is +0.078 ns, against +0.048 ns in release
1.2. The five worst hold paths all end at SRAM inputs. Four run from
``u_coef_store/pending_upper`` into the byte mask of the even coefficient
SRAM (``A_BM[23]`` and its neighbours, +0.0776 ns), and one from the state
sweep address into the state SRAM (+0.0795 ns). The SRAM asks 0.363 ns of
hold at fast, and the launching flop's clock leaves through the coefficient
store's clock gate. The flow's hold repair mended these paths. On the worst
one a ``sg13g2_dlygate4sd2_1`` (``hold8970``, 0.155 ns) stands between the
two inverters of the mask driver, twice the slack that is left. The repair inserted 184 hold buffers
after the tree and 12 at global route. The worst asynchronous paths are the
reset removal checks from the partition's reset synchronizer, at +0.476 ns.

At the top the flow ended routing with +0.088 ns of hold at fast on nominal
extraction. The hold ECO (``flow/ubc_top/eco.tcl``) repaired 58 endpoints
to its margin of 0.11 ns with 1,132 hold buffers and 44 resized cells, and
routed 2,056 nets again. Detailed routing of the ECO started with 400
violations and ended with none. After it the flow reads +0.144 ns and
sign-off +0.102 ns at fast (``scan_shift``, ``out_ready`` to
``u_combiner/ready_seen``), and +0.123 ns in the functional modes (ring
inputs into ``u_ring4``).

Instances
---------

``make instance-count`` on the final DEFs of this run
(``scripts/instance_count.py``):

.. code-block:: text

   kind                      partition      top   design
   SRAMs                             3        2       14
   registers and latches         3,233    3,643   16,575
   clock gates                      39       42      198
   buffers and inverters         5,484    7,940   29,876
   delay cells                     125      274      774
   tie cells                       851      847    4,251
   other logic                  14,798    8,815   68,007
   instances                    24,533   21,563  119,695
   physical only: antennanp         13      497      549
   physical only: decap          5,541    9,578   31,742
   physical only: fill          80,537  189,444  511,592

The design column counts four partitions and the top. Against the
specification's estimate of about 76,000 instances (16,000 a partition and
12,000 in the top), synthesis gives 20,628 a partition and 14,113 at the top
with ``SMOOTH_TAPS`` at 2, the least of its range, and the tree, repair,
scan and hold buffers add the rest. The planned size is therefore about
120,000 instances, of which 29,876 are buffers and inverters and 774 delay
cells. Nothing was cut or padded to come nearer the estimate.

Not done
--------

No setting of the flow was changed or tried in this round, so the table
above compares two netlists in one flow, not two flows. The top's setup
loss against release 1.2 was not traced path by path beyond the worst one.
