Placement regions for the top's units
=====================================

To put the combiner and the burst sequencer above the grant SRAMs and each
ring station under its partition, we gave them inclusive placement regions:
the strip between the outer edges of the SRAMs (and the output channel) for
the first two, and a box of 300 x 100 um below the middle of each partition
for the stations. The run used the same netlist and placeholder abstract as
``toplayout-placement-repair.rst``.

Two overlapping regions, one for the combiner and one for the sequencer,
stopped the detailed placer:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed, 108771 sites short: fixed cells,
   blockages and regions leave too few where these cells may stand.

With one region for both, placement finished, but the detailed placer keeps
every other cell out of a region, inclusive or suggested alike (both gave the
same placement). The clamps fixed under branch 2's and branch 3's pins lay
inside the station regions and were pushed out:

.. list-table::
   :header-rows: 1

   * - run
     - farthest load of u_branch2 / u_branch3 outputs (um)
   * - no regions
     - 32 / 40
   * - regions
     - 505 / 554

The repair buffers and the clock tree's buffers would meet the same rule, so
we dropped the regions. Instead ``flow/ubc_top/anchors.tcl`` fixes, for the
global placer only, the registers that drive partition pins directly: each
station's configuration registers under its partition and the broadcast
registers at the centre of the four pin zones. The stations then came out
with their centres at 519, 1,332, 2,351 and 3,125 um, under partitions whose
centres are at 475, 1,436, 2,396 and 3,357 um.
