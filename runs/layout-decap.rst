Decap cells before detailed routing
===================================

Neither level had any decap. The finish stage fills the rows with
``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone, because decap cells that the
filler placement puts in after detailed routing break rule M1.b of the
kit's deck, because their Metal1 lands next to wires that the router has
already drawn. A block of 93.8 mW (``signoff-final.rst``) with a switched half
should carry decap near its SRAMs and clock buffers, so we now place it
before the router runs.

Fix
---

``decap.tcl`` runs at each level at the end of ``global_route.tcl``
(``POST_GLOBAL_ROUTE_TCL``), after the flow's repairs and antenna diodes of
global routing. It finds every gap in the rows that lies within 30 um of an
SRAM or within 10 um of a clock buffer or inverter (a ``buf`` or ``inv``
cell driving a clock net), keeps 8 free sites at each end of the gap and
fills the rest with ``sg13g2_decap_8``, then ``sg13g2_decap_4``. The cells
are ``FIRM``, so no later legalization moves them, and ``global_connect``
joins them to the row's supplies. At the top the switched region and the
closed channels are left out. The 8 sites at each end keep room next to
every cell for the router's antenna diodes and the top's hold ECO. Settings
are ``BRANCH_DECAP_*`` and ``TOP_DECAP_*`` in the two ``config.mk`` files.

``FILL_CELLS`` is unchanged. The hold ECO (``eco.tcl``) used to clear the
rows with ``remove_fillers``, which also deletes decap cells, since both
are ``CORE SPACER`` in the LEF. On the partition's global-routed database
of the earlier build, with the decap placed, it left none of the 4,180. The
ECO now deletes only the cells of ``TOP_ECO_FILL_CELLS`` and legalizes its
buffers around the decap.

The capacitance per cell comes from an ngspice AC run at 10 MHz on the
kit's cell netlists, typical models, 1.2 V across the cell, 27 C
(in the build folder of this record, under ``decap-h/cap``):

.. code-block:: text

   .lib cornerMOSlv.lib mos_tt
   .include sg13g2_stdcell.spice
   V4 a4 0 DC 1.2 AC 1
   X4 a4 0 sg13g2_decap_4
   ...
   c4 = 1.791526e-14
   c8 = 3.546351e-14

That is 17.9 fF for ``sg13g2_decap_4`` and 35.5 fF for ``sg13g2_decap_8``
(17.4 and 34.4 fF with the slow models).

Runs
----

A build folder of its own (``decap-h``), ``FLOW_THREADS`` 8 for the
partition and 4 for the top, on commit e04fdb3 with the changes of this
record. Both levels were built again in ``final`` from commit db5d043 with
the committed form of the scripts, and gave the same ``6_final.def`` and
partition views, byte for byte. Sign-off ran from a clone of the tree whose
``build`` points at the build folder: ``--only drc,lvs,timing`` on the partition
(``signoff/ubc_branch.layout``), ``--only routing`` on the partition
(``signoff/ubc_branch.routing``) and ``--only timing,routing`` on the top
(``signoff/ubc_top.timing``). The top's DRC was judged by the kit's main
deck alone in KLayout on the merged ``6_final.gds`` (``drc_top``). The
figures before are those of ``signoff-final.rst`` and of the flow logs of
its build.

.. code-block:: text

   Decap: 3 SRAMs and 469 clock buffers and inverters
   Decap: 3427 sg13g2_decap_8
   Decap: 753 sg13g2_decap_4
   Decap: 27001 of 164266 free sites in the rows taken (16.4%)

   Decap: 2 SRAMs and 2452 clock buffers and inverters
   Decap: 6955 sg13g2_decap_8
   Decap: 1998 sg13g2_decap_4
   Decap: 56677 of 327108 free sites in the rows taken (17.3%)

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - area (um2)
     - capacitance, typical
   * - partition, each of four
     - 3,427 + 753 = 4,180
     - 48,991
     - 135 pF
   * - top
     - 6,955 + 1,998 = 8,953
     - 102,835
     - 282 pF

All 8,953 decap cells of the top were still in ``6_final.odb`` after the
hold ECO, every one on ``VDD_AON`` and ``VSS``, and all 4,180 of the
partition on ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - flow's final report, setup, slow
     - +0.845 ns
     - +0.843 ns
     - +1.102 ns
     - +0.703 ns
   * - flow's final report, hold, fast
     - +0.102 ns
     - +0.102 ns
     - +0.145 ns
     - +0.147 ns
   * - sign-off setup, worst mode, slow
     - +0.853 ns
     - +0.853 ns
     - +0.887 ns
     - +0.588 ns
   * - sign-off hold, worst mode, fast
     - +0.074 ns
     - +0.074 ns
     - +0.057 ns (scan_shift)
     - +0.093 ns (scan_shift)
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - sign-off routing (opens, shorts, rules)
     - pass
     - pass
     - pass
     - pass
   * - hold ECO
     - 
     - 
     - 982 buffers
     - 1,155 buffers
   * - DRC
     - 0 (sign-off)
     - 0 (sign-off)
     - 0 (sign-off)
     - 0 on M1, 16 off-grid pins inside the SRAMs (kit's main deck)
   * - LVS
     - pass
     - pass
     - pass
     - not run

Decap is placed after global routing and leaves the global route alone.
The partition's congestion reports match those of the earlier build.
Sign-off's port budgets (``sdc`` and ``constrained``) and ``electrical``
passed at both levels. The top's final checks passed, with the pair's clamps
at most 36.5 um from their pins (32.3 um before, 36.5 um in the control run
below, against ``TOP_CLAMP_REACH`` of 40 um).

The kit's main deck on the top's merged GDS (KLayout, deep mode, 2 threads,
79 minutes, ``drc_top/main.log``) checked 603 rules and found nothing on
Metal1 (``M1.a`` to ``M1.i``) or anywhere else, apart from this:

.. code-block:: text

   metal1_pin_Offgrid  RM_IHPSG13_1P_BLDRV:r0    4
   metal1_pin_Offgrid  RM_IHPSG13_1P_BLDRV:m90   4
   metal1_pin_Offgrid  RM_IHPSG13_1P_BLDRV:m0    4
   metal1_pin_Offgrid  RM_IHPSG13_1P_BLDRV:r180  4

These are Metal1 pin shapes inside the kit's SRAM macros, which sign-off
takes as black boxes. The deck's BEOL tables in flat mode
(``drc_top/beol.log``, 63 minutes) gave the same result, 12,288 flat markers of the same rule, all
of them inside the SRAM instances (6,144 in the 256x48s, 4,096 in the
64x64s, 2,048 in the 256x64s) and none on ``M1.b``. The deck was not run on
the earlier build. A run of the metal tables alone stopped at ``V1.a`` with
an error of the deck (a layer that only the full table set derives) and is
not counted.

The top's setup slack fell by 0.30 ns, but not through its own decap. The
partition's decap changes its routed wires a little, so its Liberty views
change in the fourth decimal, and the top's repairs take another course
from the clock tree on (the flow's setup after clock tree repair is +0.497
against +0.824 ns before). A control run of the top on the same partition
views without the top's decap (``control``) ended at +0.705 ns setup and
+0.147 ns hold in the final report, with the same 1,155 ECO buffers, and
sign-off's ``slack`` on it gave +0.588 ns setup and +0.093 ns hold, the
same as with the decap. The worst sign-off path is now
``u_pair_ctrl/iso_q`` to ``scan_out[11]`` in four_branch (+0.588 ns), and
the combiner's adder paths follow at +0.658 ns.

Not run
-------

The top's sign-off DRC with the extra-rule decks was not run, nor the top's
LVS, antennas, grid, IR drop and power, nor the project's own
``make checks``. Static IR drop does not see decap. How much the decap
lowers dynamic supply noise was not analysed, because no check of the
project measures it.
