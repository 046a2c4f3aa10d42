Clamps kept at the pair's pins, scan pins under the partitions
==============================================================

After setup repair was added (``toplayout-placement-repair.rst``), the placed
top met its clock, but repair had rebuilt the clamps of the scan outputs of
branch 3 as new ``and2_2`` cells under new names (``remap6358``,
``u_clamp3/remap6366``) and moved them 270 to 290 um west, towards the scan
pins. The power intent names the clamps, and they belong right below the
pair's pins, so ``anchors.tcl`` now marks every clamp gate don't-touch.

With the clamps held, the scan outputs of the pair failed:

.. code-block:: text

   -2.952  u_pair_ctrl/iso_q$_DFFE_PN1P_/Q -> scan_out[15]
   -0.765  u_branch2/scan_out[1] -> scan_out[9]
   tns max -14.84

The SDC times ``scan_out`` in the functional modes at 40% of the period
(2.91 ns), and the pins stood in the west part of the south edge, 2.8 mm
from branch 3's clamps. Repair could no longer buffer past a don't-touch
clamp of drive 1.

We moved each partition's scan pins (``scan_in`` and ``scan_out`` bits 4b to
4b+3) to a 40 um stretch of the south edge below that partition, nearest its
centre and clear of the grant SRAMs (``pins.tcl``). The top's own chains 16
to 19 keep their pins in the west part with the ring and TAP.

.. list-table::
   :header-rows: 1

   * - run (placeholder abstract)
     - WNS (ns)
     - TNS (ns)
     - farthest clamp from its pin (um)
   * - clamps free, scan pins west
     - +0.91
     - 0
     - 292
   * - clamps held, scan pins west
     - -2.95
     - -14.84
     - 34
   * - clamps held, scan pins under the partitions
     - +0.87
     - 0
     - 35

If the SDC later drops the scan outputs from the functional modes, the pins
could go back to the west part, but the chains' wires would still cross the
die.
