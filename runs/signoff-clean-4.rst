Clean sign-off run of commit 8952051
====================================

``make signoff`` was started at 18:34 UTC on a fresh clone of commit
8952051, the commit of release 1.2, with an empty build folder. It built both
levels from the RTL to GDS in the outline of 52% starting utilization
(``layout-52pct.rst``), ran the partition's sign-off with ``--record``
(``-j 8``) to its verdict, and the top's sign-off to every check but DRC.
When this record was written (22:10 UTC) the top's DRC was still running, so
the top has no verdict line yet, and the checks that read both finished
sign-off runs (flat timing and clock, the IR split, the hand-off views and
the pair-off power) had not started. The run is not complete, and ``make
signoff`` has not exited.

The top's DRC is the long pole. It started at 19:20. The main decks and
five of the kit's six extra-rule decks ended clean, the longest of these in
7,754 s (6,284 s on the release 1.1 top). The sixth had run for more than
10,000 s at 22:10, against 7,702 s for the same deck in release 1.1, whose
DRC took 8,475 s in all. The deck writes nothing until it ends, so its
progress is unknown. A second run of the same layout in a working build had
spent over 215 minutes of CPU time in that deck at the same time.

The routed DEF of both levels is the same file as in the working build of
``layout-52pct.rst``, in which the project's run checks were made on the same
layouts (below).

Partition
---------

.. code-block:: text

   N/A   lock         no locked limits beside the clone, nothing compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  placement    3 of 3 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 161 s
   PASS  crossings    8 of 8 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 386 s
   PASS  electrical   19 of 19 items passed, 387 s
   PASS  corners      12 of 12 items passed, 387 s
   PASS  slack        39 of 39 items passed, 387 s
   PASS  macros       11 of 11 items passed, 492 s
   PASS  bench        15 of 15 items passed, 526 s
   PASS  exceptions   3 of 3 items passed, 535 s
   PASS  clocks       10 of 10 items passed, 535 s
   PASS  constrained  19 of 19 items passed, 535 s
   PASS  sdc          20 of 20 items passed, 535 s
   PASS  lvs          11 of 11 items passed, 561 s
   PASS  routing      6 of 6 items passed, 603 s
   PASS  power        3 of 3 items passed, 880 s
   PASS  coverage     3 of 3 items passed, 915 s
   PASS  gatesim      24 of 24 items passed, 929 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  rtl          7 of 7 items passed, 1045 s
   OPEN  mutants      1 of 2 items passed, 1214 s
   PASS  drc          3 of 3 items passed, 2095 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_branch (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, reco

Top, before DRC
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         no locked limits beside the clone, nothing compared
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  crossings    13 of 13 items passed, 169 s
   PASS  grid         9 of 9 items passed, 266 s
   PASS  placement    3 of 3 items passed, 286 s
   PASS  antenna      1 of 1 items passed, 402 s
   PASS  bench        16 of 16 items passed, 441 s
   PASS  parasitics   3 of 3 items passed, 457 s
   PASS  electrical   28 of 28 items passed, 497 s
   PASS  slack        69 of 69 items passed, 504 s
   PASS  corners      15 of 15 items passed, 508 s
   PASS  coverage     3 of 3 items passed, 517 s
   PASS  macros       11 of 11 items passed, 531 s
   PASS  power        4 of 4 items passed, 532 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 642 s
   PASS  clocks       24 of 24 items passed, 646 s
   PASS  constrained  26 of 26 items passed, 646 s
   PASS  exceptions   3 of 3 items passed, 646 s
   PASS  sdc          30 of 30 items passed, 647 s
   PASS  ir           3 of 3 items passed, 684 s
   PASS  rtl          7 of 7 items passed, 711 s
   PASS  lvs          11 of 11 items passed, 866 s
   OPEN  mutants      1 of 2 items passed, 1128 s

The partition's ``mutants`` caught 23 of 30 (control 18 of 20) and the top's
24 of 30, with the survivors of release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - setup slack, worst mode, slow
     - +0.329 ns
     - +0.653 ns (func)
     - +0.739 ns
     - +0.930 ns (four_branch)
   * - hold slack, worst mode, fast
     - +0.083 ns
     - +0.048 ns (func)
     - +0.068 ns
     - +0.096 ns (scan_shift)
   * - die area
     - 859,717 um2
     - 950,742 um2 (goal 946,000 to 955,000)
     - 4,871,444 um2
     - 5,366,396 um2 from the DEF, goal not yet judged
   * - wire length
     - 1,164,072 um
     - 1,149,036 um
     - 1,847,635 um
     - not yet recorded
   * - power on the workload
     - 18.23 mW
     - 18.13 mW
     - 98.32 mW
     - check passed, total not yet recorded
   * - static IR drop, worst net
     - 0.154% (1.66 mV, VDD)
     - 0.058% (0.62 mV, VSS)
     - 0.316% (3.42 mV)
     - 0.305% (3.29 mV, VDD_AON), VDD_SW 1.21 mV, VSS 2.16 mV
   * - DRC (run time)
     - clean (1,356 s)
     - clean (2,095 s)
     - clean (8,475 s)
     - running

The top's slack figures are the worst of its nine timing sessions
(``timing/*/*/sta.tsv``) and its drops those of the ``ir`` logs, since the
run's ``report.json`` is written at the end. The partition's worst VDD point
in release 1.1 was at its west edge (5.3, 83.2 um), 1.66 mV. In the wider
core it lies at (437.3, 499.0 um), 0.56 mV, and the worst net is now VSS at
0.62 mV. The partition's hold at fast fell from +0.083 to +0.048 ns and stays
met.

Checks beside the top's run
---------------------------

The layout checks ran to the end in this run and passed, each failing on its
bad input:

.. code-block:: text

   check_top_floorplan: PASS;  check_floorplan: PASS (51.8% starting utilization)
   check_grid_taps:     PASS, fails on the taps of release 1.1
   check_antenna:       0 antenna markers in ubc_top, 28.6 min: PASS
   scan shift:          4 partition chains of 754 and 755, 20 top chains: SCAN PASS
   four-state pair:     116 clamp probes over 6,437 cycles, 4 cuts and 3 restores,
                        0 errors: BENCH PASS, NETLIST PASS
   four-state bist:     BENCH PASS, NETLIST PASS, BIST done within 6,564 cycles
   supply checks:       fail on tests/cases/top_supply_bad.def as they must

Run checks, from the working build
----------------------------------

The run checks read both finished sign-off runs, so they have not run in
this clean run yet. On the same layouts, in the working build of
``layout-52pct.rst`` and with its sign-off runs:

.. code-block:: text

   check_flat_timing:   worst setup +0.653 ns (slow), hold +0.049 ns (fast),
                        no open endpoint: PASS
   check_clock_tree:    clk_dsp flat insertion 3.526 ns, skew 0.462 ns (slow);
                        2.255 ns, 0.294 ns (typical); 1.589 ns, 0.233 ns (fast): PASS
   hand-off:            every LEF and Liberty view loads; SDC timing 10 of 10
                        cases within 0.9 ps of sign-off; UPF resolves

``check-ir`` and ``power-pair-off`` were not run on these layouts. Both need
a top sign-off run with its ``report.json``, and the working build's top run
was still in DRC too. That build's partition run ended FAIL on ``record`` alone,
because it was run without ``--record`` and its figures differ from the
recorded ones of release 1.1.
