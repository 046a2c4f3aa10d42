Trial layout of the four-slot phase loop
========================================

The RTL of e3f4ede (``rtl-leaf-slots.rst``) was synthesized and placed at
both levels, with the flow and constraints of release 1.2 unchanged, to see
its size and timing before routing. ``SMOOTH_TAPS`` stays at 2. All figures
come from ``make synth place place-top equivalence check`` in one build
(``FLOW_THREADS`` 4) of that commit.

Size
----

The floorplan sizes the partition's core from the netlist at 52%, as in
release 1.2, so the new cells move both outlines:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (8952051)
     - e3f4ede
   * - partition cells, registers (synthesis)
     - 18,269, 3,019
     - 20,631, 3,233
   * - partition cell area, SRAM area (um2)
     - 291,877, 192,189
     - 321,358, 192,189
   * - partition core (um)
     - 965.28 x 967.68
     - 994.08 x 994.14
   * - partition die (um), area (um2)
     - 974.88 x 975.24, 950,742
     - 1,003.68 x 1,001.70, 1,005,386
   * - starting utilization
     - 51.8%
     - 52.0% (``check`` passes)
   * - top cells, registers (synthesis)
     - 14,119, 3,643
     - 14,119, 3,643
   * - top SRAM area (um2)
     - 186,360
     - 186,360
   * - top die (um), area (um2)
     - 4,010.40 x 1,338.12, 5,366,396
     - 4,125.60 x 1,375.92, 5,676,497 (2.998:1)

Of the 2,362 new cells of the partition, 1,077 are in the phase loop (two
more slots, the tags of the updates in flight and the newest-first search)
and 1,276 in the state engine (the fetch's own copy of the write-back, on
the two fetch stages and the eight stages of the shadow line). Both dies now
lie outside the locked windows on ``die_area_um2`` (partition 946,000 to
955,000 um2, top 5,340,000 to 5,390,000 um2), which were derived for the RTL
of release 1.1. That is expected and was left so: the windows are to be
derived again for this netlist before routing.

Timing
------

Placed timing at the slow corner comes from the flow's report after
detailed placement, with the scan flops stitched, the clock gates, 5% OCV
and the setup uncertainty of 0.22 ns in, and ideal clocks:

.. list-table::
   :header-rows: 1

   * - level
     - worst setup slack
     - worst path
   * - ``ubc_branch``
     - +0.57 ns
     - ``u_equalizer/turn_is[2]`` to ``u_equalizer/error_raw[15]``
   * - ``ubc_top``
     - +0.75 ns
     - ``u_combiner/u_reciprocal.quotient_q[75]`` to
       ``u_combiner/part_i_low[26]``

Both are positive, well within 5% of the period (0.36 ns). The same flow on
the RTL of release 1.2 (8952051), placed in another build for comparison,
gave +0.66 ns in the partition and +0.74 ns at the top. The worst path
through the changed logic, read with ``report_checks -through`` on the
placed partition, runs from the tag of the landing update
(``u_phase_loop/update_index[5][1]``) through the slot multiplexer, the
update's adders and the late path into ``u_equalizer/gain1[15]``, at
+0.739 ns (5.77 ns of arrival). The fetch copies of the state engine are off
the critical paths (5.8 ns of slack). No RTL change was needed for timing.

Setup at placement read 0.13 ns better than synthesis estimated, and hold
into the SRAMs still misses before the clock tree and hold repair (-0.35 ns
into the odd coefficient SRAM), as in every earlier placement.

Equivalence and CI
------------------

The placed partition's netlist, with its scan chains, is equivalent to its
RTL (``make equivalence``: EQUIVALENT, exit 0, with ``scan_en`` held at 0).
``make check`` passes on the placed partition and fails on both of its bad
cases.

Not done
--------

Neither level was routed, and no sign-off run was made on these layouts.
