Top placement with the partition's abstract
===========================================

The top of commit 248980a, synthesized with the partition as a black box
(14,157 cells, 3,643 registers), was placed with an abstract written from the
partition's placement (928.32 x 926.10 um, one Liberty view per corner, each
in a session of its own). The die came out at 3,824.16 x 1,273.86 um with a
strip of 325.08 um.

.. code-block:: text

   Floorplan: partition 928.32 x 926.10 um, channel 30.24 um, strip 325.08 um,
     core 3804.00 x 1251.18 um, die 3824.16 x 1273.86 um (3.002:1)
   Scan replacement: 3643 flops replaced
   Scan chain 16: 1022 flops ... Scan chain 19: 577 flops
   Placement checks passed.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless named
     - value
   * - WNS / TNS, ideal clocks, placement wires
     - +0.73 / 0 ns
   * - worst path
     - ``u_combiner/u_reciprocal.fraction_q[70]`` to ``remainder_q[91]``
   * - WNS on global-route wires
     - +0.89 ns
   * - hold at the fast corner, ideal clocks
     - -0.42 ns, 54 ends, all grant SRAM data and address pins
   * - cells, cell area, utilization of the free rows
     - 17,456, 358,077 um2, 31.6%
   * - global route
     - 168 edges over the adjusted capacity by 209 tracks, all with free
       tracks, tightest gcell 93%
   * - static drop, estimate (20% activity, 40 mW per partition)
     - 0.47% VDD_AON, 0.14% VDD_SW, 0.41% VSS

The long paths by name are in ``doc/top_floorplan.rst``. Not run or not
checked here: the clock tree and hold repair, detailed routing, the antenna
diodes (``antennas.tcl`` ran once on this placement in a separate session
and placed 494 diodes, legalized with a largest move of 21.0 um), sign-off's
early run (it reads the partition's views from ``build/ubc_branch/views``,
which did not exist, and stopped on ``u_branch0/VDD``), and the power grid
against the workload's real power.
