Top routing, finish and sign-off
================================

The Makefile's target for the top's ``6_final.def``, run in a build
folder of its own (``top-h``) with ``FLOW_THREADS=6``, takes
``ubc_top`` through the committed placement, the clock trunk and trees
(``toplayout-clock-tree.rst``), timing and hold repair, the antenna diodes at
the partition edge, global and detailed routing, fill cells, the GDS merge
with the partition's GDS and the final report, in about 3.5 minutes when
the partition is up to date.

Faults found on the way
-----------------------

The final report stopped on the platform's supply name:

.. code-block:: text

   [ERROR PSM-0028] Cannot find net VDD in the design.

``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` now name ``VDD_AON``,
``VDD_SW`` and ``VSS`` at the slow corner's 1.08 V.

The first routed run failed its own supply check: hold repair had put
``u_clamp2/hold9994`` between ``u_branch2/scan_out[1]`` and its clamp. That
buffer sits on ``VDD_AON`` with a floating input while the pair is off, so
``anchors.tcl`` now keeps the nets into the clamps from repair, as it
already kept the clamps.

Sign-off's ``electrical`` check then failed twice (first run of
``--only slack,electrical``, folder ``so_se1``):

.. code-block:: text

   fail fanout/four_branch/slow_1p08V_125C: 16 pins over; worst clkbuf_1_0__f_u_combiner__00017_/X 39 (at most 8)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], ...

The fanout came from the tree builder's second run (see the clock record)
and is mended by copies of the overloaded buffers. The eight ports are the
pair's scan outputs 8 to 15, driven by their don't-touch clamps, which the
flow's port buffering passes over. ``post_cts.tcl`` puts a ``sg13g2_buf_2``
at each such port. The first version of that moved the port to a new net,
and the netlist writer then gave the old and new nets the port's name: the
full sign-off run found eight loops and fighting drivers on
``scan_out[8..15]`` (``structure`` and ``equiv``). The driver now moves to
the new net instead. The same full run found that the trunk buffers and
their nets had the same names (``clk_feed_east_1``), which Yosys refuses
when it reads the final netlist; the nets now end in ``_net``.

Results
-------

Final run, flow figures from the logs in ``ubc_top/flow/logs``, sign-off
figures from ``so_se2`` (the run before the last two fixes) and ``so_full``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - final report
     - stopped, PSM-0028
     - setup +1.100 ns (slow), hold +0.068 ns (fast), +0.243 ns (slow)
   * - sign-off slack, every mode and corner
     - setup +0.154 ns, hold +0.052 ns (``so_se1``)
     - setup +0.025 ns (slow), hold +0.006 ns (fast) (``so_se2``)
   * - sign-off electrical
     - 16 clock pins over fanout 8, 8 ports unbuffered
     - 28 of 28 items pass (``so_se2``)
   * - global route
     -
     - 1,708 gcell edges over the adjusted capacity by 2,053 tracks, all
       with free tracks
   * - detailed route
     -
     - 0 violations
   * - antennas
     -
     - 492 diodes at the partition edge before global routing, 4 diodes
       after it, 41 jumpers for 40 nets after detailed routing, then 0
   * - hold cells
     -
     - 565, 119 of them in the bands above the grant SRAMs
   * - static drop, final report (flow's own sources, no workload)
     -
     - 7.0 mV on VDD_AON, 0 on VDD_SW (no top cell), 7.1 mV on VSS

Supplies by query (``supply_checks.tcl`` in the final report, which fails on
``tests/cases/top_supply_bad.def`` with five findings, ``make
top-check-cases``):

.. code-block:: text

   Supply: u_branch0/VDD on VDD_AON
   Supply: u_branch1/VDD on VDD_AON
   Supply: u_branch2/VDD on VDD_SW
   Supply: u_branch3/VDD on VDD_SW
   Supply: 0 top cells in the switched region
   Supply: 116 clamp gates on the pair's outputs, at most 32.3 um from their pins
   Scan enable: reaches 3685 of 3685 scan inputs, largest fanout 8

``VSS`` is one connected net (``PSM-0040 All shapes on net VSS are
connected``) and sign-off's ``grid`` check passed on all three nets with
the fourteen taps of ``signoff/ubc_top.toml`` (four ``VDD_AON``, four
``VDD_SW``, six ``VSS``).

The picture ``doc/images/top_routed.png`` is drawn from the final DEF by
``make pictures`` (``flow/ubc_top/picture.tcl``, OpenROAD's
``save_image``).

Full sign-off run
-----------------

One run of every group and mode was started on the final layout (folder
``so_full``). These groups had reported when this record was written; DRC
and LVS had not finished.

.. code-block:: text

   PASS  structure, placement, antenna, grid, parasitics, electrical, corners,
         macros, exceptions, constrained, clocks, power, sdc, routing, ir,
         rtl, equiv, bench, coverage
   FAIL  slack        hold/*/fast_1p32V_m40C: -0.016922 ns, u_combiner/u_reciprocal.side_q[468]$_DFF_P_/Q
                      to u_combiner/g_slot[14].word[29]$_DFF_P_/SCD; 1 of 7540 endpoints miss
   FAIL  crossings    u_mbist.done_flag (clk_dsp) to u_tap.u_status_sync.first_stage[0] (clk_ring) unlisted
   FAIL  mutants      24 of 30 caught (26 needed)
   FAIL  gatesim      ubc_state_engine.v:339 assertion in every run, synthesized and final netlists

The static drop at the fourteen taps was 3.2 mV on ``VDD_AON`` (0.30% of
1.08 V) and 1.4 mV on ``VSS``; ``VDD_SW`` showed no current, since no top cell
is on it and the partition's own power run was not at hand. The hold miss is
a scan-input path inside the combiner, new in this last layout (the run
before it, ``so_se2``, had +0.006 ns), and still needs an ECO round on the
routed database. The crossing entry named ``u_mbist.state``, which the RTL
now calls ``u_mbist.done_flag``; ``signoff/ubc_top.toml`` is corrected, but
no sign-off run has checked that yet.

Not checked or still open
-------------------------

The slack margins at sign-off are thin (25 ps of setup at slow, 6 ps of hold
at fast). The partition's arcs come from views on nominal extraction. The
die follows the partition's abstract, and between two syntheses of the
partition in this folder it changed from 3,824.16 to 3,828.00 um and back,
which moves the tap coordinates that ``signoff/ubc_top.toml`` lists by hand.
The gate simulation of the synthesized netlist fails in the partition's
``ubc_state_engine`` assertion (line 339) from random starts, which this
layout work did not look into. Metal fill and density were not run.
