Wire capacitance of the corners after placement
===============================================

The first run of ``ubc_branch`` through the clock tree, routing and finish
(commit 75e9122 with the hooks of ``branchroute-route.rst``, but without
``wire_rc.tcl``) looked comfortable in the flow. Its final report gave
+0.60 ns of setup slack at slow and +0.08 ns of hold at fast. Sign-off timing
on the same DEF gave +0.149 ns of setup, so the flow had overstated the
slack by 0.45 ns.

Cause
-----

The worst path at sign-off is the compare stage of the BIST controller. The
controller serves all three SRAMs, so its nets run across the partition, and
two of them are driven by ``sg13g2_buf_1`` cells that repair left in place
at placement:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        6  114.8473    0.7225    0.6129    2.2422 ^ u_mbist/load_slew3002/X (sg13g2_buf_1)
        1  196.1960    1.0115    0.8714    7.0962 v u_mbist/load_slew3442/X (sg13g2_buf_1)
                                        7.8321   data arrival time
                                        0.1487   slack (MET)

The flow's own report of the same path reads 0.10 and 0.17 pF on those two
nets and 0.60 ns of slack. Sign-off extracts with the platform's nominal
rules and then times the slow corner with 1.12 times their capacitance and
the fast corner with 0.88 times (its note on the ``corners`` check says so).
The flow's estimates and its final extraction are nominal at both corners,
so every repair after placement aimed at wires 12% lighter than sign-off
times them, and a path of long wires behind small drivers loses the most.

Fix
---

``flow/ubc_branch/wire_rc.tcl`` is now the first hook of the clock tree step
and of global routing. It reads the platform's wire values again for each
corner with the capacitance scaled by ``BRANCH_CORNER_CAPACITANCE``
(``slow 1.12 fast 0.88``), so that the tree, its repair and the repair at
global routing see the wires that sign-off will time. Placement is not
touched, because the hook runs only after it.

With the scaled wires the repair at global routing found nine endpoints in
the equalizer at -0.332 ns and repaired them. In doing so it resized 1,667
cells and exchanged 165 buffers for 481 new ones. The BIST path is no
longer among sign-off's worst paths, whose first is now the state engine's
``ready`` into an address pin of the odd coefficient SRAM at +0.727 ns:

.. code-block:: text

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.332 |       -1.1 |      9 | u_equalizer/power5\[9\]$_DFF_P_/D
    final |     165 |    1667 |      481 |      0 |    28 |    +0.3% |    0.282 |        0.0 |      0 | u_equalizer/prod_ii\[22\]$_DFF_P_/D

Both runs start from the same placement (WNS +0.78 ns).

.. list-table::
   :header-rows: 1

   * - wires after placement
     - WNS at global route (ns)
     - WNS in the final report (ns)
     - sign-off setup, slow (ns)
     - sign-off hold, fast (ns)
     - hold cells added
   * - nominal at both corners
     - +0.627
     - +0.597
     - +0.149
     - +0.068
     - 170
   * - scaled per corner
     - +0.282
     - +0.851
     - +0.727
     - +0.093
     - 133

The global-route figure of the second run is taken on the scaled wires, and
the final report's on the nominal extraction.

Not checked
-----------

The final report still reads one nominal SPEF for both corners, so it now
overstates setup by about 0.12 ns against sign-off (+0.851 against +0.727 ns).
Sign-off's timing is the figure to quote. The top's flow keeps the nominal
estimates. The placement itself is still repaired on nominal wires, so the
small drivers of the BIST nets are only mended where a later repair takes
them up. Each setting was run once, on one placement.
