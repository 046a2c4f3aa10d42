Partition in its frozen core after the short-subchannel fixes
=============================================================

The fixes for short and restarted subchannels (``rtl-short-symbols.rst``)
grew the partition's synthesized cell area from 246,348 to 292,381 um2
(16,432 to 18,412 cells). Sized at 52% starting utilization, as before the
RTL freeze, the die would grow from 928.32 x 926.10 um to 975.36 x 975.24 um
and leave the outline that the limits hold as a goal (859,718 um2). The
core is now held at its frozen size, 918.72 x 918.54 um
(``BRANCH_FROZEN_CORE``), so the starting utilization is 57.4%, against the
specification's 52%. ``check_floorplan.py`` prints that as a miss and fails
on a core that leaves the outline.

With the flow's placement settings unchanged, the first build in the frozen
core failed setup by 2.45 ns at the end of the flow. The worst path was the
partition's reset release, ``u_reset_sync.release_chain[1]`` through the
``test_mode`` multiplexer into ``u_mbist/memory_select[0]``, with more than
thirty slew buffers in a row. The global route had detoured them (overflow
462 after the setup repair), and the slack fell from -0.59 ns after the
clock tree to -3.26 ns after global routing.

Three settings were tried on the same netlist, each in its own build of the
partition through ``6_final.def`` (flow threads pinned at 4):

.. list-table::
   :header-rows: 1

   * - build
     - settings
     - after resize
     - after clock tree
     - after global route
     - end of flow
   * - fp
     - as before (density addon 0.20, not timing-driven)
     - -4.71
     - -0.59
     - -3.26
     - -2.45
   * - vA
     - timing-driven global placement
     - -3.45
     - -0.59
     - -0.01
     - +0.42
   * - vB
     - density addon 0.10
     - -1.52
     - -0.32
     - -0.24
     - +0.10
   * - vC
     - both
     - +0.05
     - -0.25
     - -0.06
     - +0.52

Slack in ns, setup at the slow corner, from the flow's own reports (not
sign-off). vC is kept: ``PLACE_DENSITY_LB_ADDON`` 0.10 and
``GPL_TIMING_DRIVEN`` 1 in ``flow/ubc_branch/config.mk``. It ends with no
hold violation, an overflow of 34 before the last incremental pass and 9
after it, and no router violation. Sign-off timing of this layout comes
with the next full run.

The top, laid out on this partition's views with decap at both levels
(``layout-decap.rst``), failed its own final check once: a clamp of the pair
ended 44.0 um from its partition pin, past the 40 um reach. The anchors put
every clamp within 17.6 um at the floorplan, but detailed placement leaves
them movable, and the legalizations after it (clock tree, repairs, hold ECO
around the decap) moved one. ``flow/ubc_top/detail_place.tcl`` now fixes the
116 clamp gates where detailed placement left them. The next build ended
with every clamp within 24.7 um, setup +0.981 ns and hold +0.145 ns (flow's
report) and 1,669 hold cells.
