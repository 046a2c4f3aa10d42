Partition views for the top's routing
=====================================

The top's routed layout is timed on views of the routed partition: its
abstract LEF, its GDS and one Liberty view per corner (slow, typical, fast).
``flow/ubc_branch/abstract.tcl`` writes each view in a layout tool session of its
own, with that corner's libraries alone, from the flow's ``6_final.sdc``
without its ``set_driving_cell`` lines (they name the slow library) and on
the final extraction. The views were read back to confirm that they differ by corner as they
must, from the clock tree path arcs at the clock pin:

.. list-table::
   :header-rows: 1

   * - view
     - ``min_clock_tree_path`` (ns)
     - ``max_clock_tree_path`` (ns)
   * - fast
     - 0.257
     - 0.589
   * - typical
     - 0.368
     - 0.854
   * - slow
     - 0.554
     - 1.308

(values at zero input slew, from the views in the build folder of this run.)

The fault was in the Makefile. The placement-stage views of ``place-top``
and the routed views of ``views`` were written into the same folder,
``build/ubc_branch/views``. After a ``make place-top`` the slow view was the
newer file, so the top's final layout would have been built on views with
ideal clocks and no clock latency, and nothing would have rebuilt them. The
routed views also did not follow a change of ``abstract.tcl``.

The placement views now go to ``build/ubc_branch/views-placed``, the routed
views keep ``build/ubc_branch/views`` (which ``signoff/ubc_top.toml`` names),
and both stamps hash ``abstract.tcl``. The top's clock scripts read the
partition's latency from the routed views (see
``toplayout-clock-tree.rst``).

Not changed and not checked: the views are written on the partition flow's
nominal extraction, whereas sign-off times the slow corner with about 11%
more capacitance and the fast one with about 11% less, so the partition's
arcs in the top's sign-off are slightly optimistic at slow and slightly
pessimistic for hold at fast. The flat clock check reads the partition's own
netlist and extraction instead.
