Output registers at the channel's mouth
=======================================

The output skid registers first stood at the north pins, in the top 400 um
of the 30 um channel between branches 1 and 2, and the rest of the channel
held no rows. A global route of the placed top (placeholder abstract, committed
flow adjustments of 0.65 on Metal2, 0.5 on Metal3, 0.15 above) failed:

.. code-block:: text

   [WARNING GRT-1285] 174 nets must cross the edge of the area from (972.0, 338.4)
   to (1936.8, 1252.8) um, but at these settings the router counts 117 tracks
   across it, so the route can't finish. Macros there: u_branch1, u_branch2.
   [INFO GRT-9011] Tightest area (1929.6, 921.6) (1958.4, 950.4) um: 338% of
   what detailed routing can fill; 2.1% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The placer had pulled part of the 16-entry FIFO's read multiplexer up after
the skid registers, and nets of the FIFO's slots (``g_slot``) were among
those crossing. Cutting the channel's rows to its top 160 um left 149 nets
across, and the route still failed. We closed the whole channel instead: it carries
only the output bus, and the output registers stand at its mouth in the
strip (``keepout.tcl``), 930 um below their pins. The output paths keep
about 2 ns of slack there.

.. list-table::
   :header-rows: 1

   * - run (placeholder abstract)
     - nets into the channel
     - edges over the adjusted capacity
     - tightest gcell
     - global route
   * - skid in the top 400 um
     - 174
     - 2,863 short of free tracks
     - 338%
     - failed
   * - skid in the top 160 um
     - 149
     - 230 short of free tracks
     - 336%
     - failed
   * - channel closed, registers at its mouth
     - the bus only
     - 58, by 61 tracks, all with free tracks
     - 96%
     - finished, WNS +1.07 ns on its wires
