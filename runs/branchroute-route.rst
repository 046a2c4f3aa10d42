Clock tree, routing and finish of the branch partition
======================================================

The Makefile's target for the partition's ``6_final.def``, run with a build
folder of its own, took ``ubc_branch`` from the RTL of commit
75e9122 through synthesis, the committed placement, the clock tree, timing
and hold repair, global and detailed routing with antenna repair, fill cells,
the GDS merge and the final report, in 1 min 48 s on 8 threads. The stages
after placement are set in the section ``After placement`` at the end of
``flow/ubc_branch/config.mk``. The placement is the one of
``layout-branch-place.rst`` (WNS +0.78 ns, 18,603 instances): after these
changes ``make place check`` wrote a byte-identical ``3_place.def``, with
``check_floorplan: PASS``.

Sign-off ran its ``timing`` and ``layout`` groups on the final DEF and GDS,
from a copy of ``signoff/ubc_branch.toml`` whose ``[files]`` name this build.
Both passed. The layout group ran on an earlier run of the same settings,
whose ``6_final.def`` is byte for byte the same. Figures are at the slow
corner for setup and the fast corner for hold unless a row says otherwise.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS setup, slow (ns)
     - TNS setup (ns)
     - worst hold, fast (ns)
     - worst hold, slow (ns)
     - hold cells
   * - placement, ideal clocks
     - +0.78
     - 0
     - -0.22
     - -0.54
     - 15
   * - clock tree, before repair
     - +0.492
     - 0
     - -0.007
     - +0.021
     - 15
   * - clock tree, after repair
     - +0.486
     - 0
     - +0.102
     - +0.279
     - 134
   * - global route, after repair
     - +0.282
     - 0
     - +0.100
     - +0.309
     - 148
   * - final report (nominal extraction)
     - +0.851
     - 0
     - +0.101
     - +0.239
     - 148
   * - sign-off, extracted, 5% OCV
     - +0.727
     - 0
     - +0.093
     - +0.282
     - 148

The clock tree and global-route rows are timed on wires scaled per corner
(``branchroute-wire-capacitance.rst``). The hold cells are the cells named
``hold`` by repair, 15 of them from the placement's setup repair. TNS of hold
is 0 in every row after the tree. Scan shift at 40 ns passes at sign-off with
+14.40 ns of setup and the same hold as the functional mode.

Clock tree
----------

The tree has 435 buffers in up to eight levels, with every leaf at a fanout
of 8 or less (``CTS_CLUSTER_SIZE`` 8):

.. code-block:: text

   [INFO CTS-0016]     Fanout distribution for the current clock = 1:4, 2:3, 3:2, 4:10, 5:14, 6:40, 7:54, 8:195..
   [INFO CTS-0901]  Latency 762.9 - 1481.2 ps, skew 718.3 ps, largest slew at a register 103.2 ps, wire 53875 um

The spread of 0.72 ns in that line is between the SRAMs and the registers.
The tree builder clocks the three SRAMs about 0.5 ns before the registers,
and among the 2,301 registers alone the spread is small:

.. list-table::
   :header-rows: 1

   * - clock arrival
     - slow (ns)
     - fast (ns)
   * - registers, after the tree
     - 1.347 to 1.481
     - 0.562 to 0.645
   * - SRAM clock pins, after the tree
     - 0.763 to 1.000
     - 0.323 to 0.420
   * - registers, sign-off mean
     - 1.409
     - 0.609
   * - skew at sign-off
     - 0.175
     -
   * - port register skew at sign-off
     - 0.070 (limit 0.5)
     - 0.035

Against the specification's 5.1 ns of insertion delay over both levels, the
partition takes 1.41 ns at slow, inside the 1.3 to 1.9 ns that the plan
expects, and leaves 3.7 ns for the top's trunk. Its skew of 0.175 ns is a
quarter of the 0.7 ns allowed flat. The tree was built with no skew limit
given to the tree builder, so this is what it built by itself. The clock
slew at typical is 64 ps against sign-off's 150 ps. Every clock-gate branch
has a buffered tree, and sign-off's ``clocks`` check found 2,304 clock pins on
a built tree.

Hold repair at the SRAMs
------------------------

The plan budgets about 700 hold cells a partition for the SRAM inputs. Only
133 were needed after placement. With ideal clocks the SRAM data and address
pins missed hold by up to 0.54 ns at slow, but the early SRAM clock of the
tree gives them about 0.5 ns back, and before repair the worst hold in the
partition was -0.007 ns. Repair then added 119 cells after the tree and 14
after global routing to reach the margin of 0.1 ns. Most of them are in the
bands along the SRAM pin edges (``final_checks.tcl`` counts cells under each
macro's span, no deeper than the halo and the 130 um band):

.. code-block:: text

   Hold cells in the band of u_coef_store/u_odd_sram.u_macro: 32
   Hold cells in the band of u_coef_store/u_even_sram.u_macro: 25
   Hold cells in the band of u_state_engine/u_state_sram.u_macro: 55
   Hold cells outside the SRAM bands: 36 of 148

The same early clock costs setup into the SRAMs, and the worst setup path at
sign-off is now one of them, the state engine's ``ready`` into an address pin
of the odd coefficient SRAM:

.. code-block:: text

     6   31.3370    0.0757    0.2823    1.5504 ^ clkbuf_leaf_156_clk_dsp/X (sg13g2_buf_4)
                    0.1904    0.0057    7.7795 v u_coef_store/u_odd_sram.u_macro/A_ADDR[6] (RM_IHPSG13_1P_256x48_c2_bm_bist)
     1    6.8261    0.0603    0.1976    8.1942 ^ clkbuf_leaf_6_clk_dsp/X (sg13g2_buf_1)
                                        0.7273   slack (MET)

The launching register is clocked at 1.55 ns and the SRAM at 0.92 ns.

Global and detailed routing
---------------------------

Global routing converged in its first round of congestion passes, so
detailed routing was started on it. After the repairs 24 gcell edges were
over the adjusted capacity by 28 tracks, all of them with raw tracks left:

.. code-block:: text

   [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 28 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (259.2, 446.4) (288.0, 475.2) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area is again the west end of the odd coefficient SRAM, where
``layout-band-depth.rst`` found the traffic turning into the band. Detailed
routing went from 191 violations in its first pass to none in its sixth, and
left 946 mm of wire (Metal2 199, Metal3 336, Metal4 162, Metal5 250 mm)
and 148,224 vias. No signal wire lies above Metal5.

Antennas were repaired by the flow's own steps. After global routing 8 nets
got a diode. Detailed routing found 41 more, which it cured with 34 metal
jumpers and 7 diodes, and one more with a jumper in the next round:

.. code-block:: text

   [INFO GRT-0012] Found 41 antenna violations.
   [INFO GRT-0302] Inserted 34 jumpers for 41 nets.
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO ANT-0002] Found 0 net violations.

The scan enable tree kept its fanout of 8 through the repairs and reaches
all 2,323 scan inputs (2,301 flops and 22 clock gates).

Fill and GDS
------------

The rows were filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only
(84,779 cells), with no decap cells. The GDS
merge took the cells' and both SRAMs' GDS. No metal fill was added, and
density was not checked.

Picture
-------

The picture ``doc/images/ubc_branch_routed.png`` is drawn from the final DEF
by ``flow/ubc_branch/picture.tcl``:

.. code-block:: text

   PICTURE_DEF=.../6_final.def PICTURE_OUT=doc/images/ubc_branch_routed.png \
   PICTURE_LEFS="$P/lef/sg13g2_tech.lef $P/lef/sg13g2_stdcell.lef \
     $P/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $P/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef" \
   QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ubc_branch/picture.tcl

with ``P`` the platform folder, ``$FLOW_HOME/platforms/ihp-sg13g2``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - timing (slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics)
     - all pass, setup +0.727 ns, hold +0.093 ns
   * - layout (placement, macros, grid, antenna, routing, power, ir)
     - all pass
   * - DRC, the kit's deck (862 rules), and LVS
     - both pass, the SRAMs as black boxes, density not checked
   * - equivalence of the final netlist with the RTL
     - pass, with ``scan_en`` at 0 and the scan outputs left out
   * - router violations at sign-off
     - 0
   * - antennas at sign-off
     - 0
   * - power, slow corner, workload
     - 17.06 mW (3.32 mW in the clock)
   * - static IR drop over the TopMetal1 pins
     - 0.049% (0.52 mV)
   * - cells, without fill
     - 19,603 cells, 309,453 um2, 59.4% of the core with the SRAMs

Run times
---------

.. list-table::
   :header-rows: 1

   * - step, 8 threads
     - time (s)
   * - clock tree and its repair
     - 6
   * - global routing and its repair
     - 9
   * - detailed routing and antenna repair
     - 8
   * - fill cells
     - 0.4
   * - GDS merge
     - 11
   * - final report and checks
     - 3
   * - sign-off timing group
     - 118
   * - sign-off layout group
     - 223
   * - sign-off DRC and LVS
     - 1,490
   * - sign-off equivalence
     - 15

Not checked
-----------

Sign-off's DRC left metal density out, and no metal fill was added, so
density is open. The SRAMs were not checked inside by DRC or LVS. The scan
paths were not compared by the equivalence check. Timing is that of the
partition alone, and flat timing with the top is not done. The bench, gate
simulation, crossings and the other sign-off groups were not run on this
layout. The global router warned four times of a blockage outside the die
area (``GRT-0037``), which was not traced. Each setting was run once, from
one placement.
