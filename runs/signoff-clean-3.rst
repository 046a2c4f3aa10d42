Clean sign-off run of commit fe274bc
====================================

``make signoff`` ran on a fresh clone of commit fe274bc, the commit of
release 1.1, with an empty build folder, from
09:40 to 12:27 UTC, 2 h 47 min. It built both levels from the RTL to GDS,
ran the sign-off command on each with ``--record`` (``-j 8``), the project's
checks and the hand-off views, and exited 0. It is the first complete run in
which every project check passed, the flat timing check on the hand-off SDC
(commit b52948d) included. The run of 45fecaf and the reruns of its last
phase are in ``signoff-clean-2.rst``.

The RTL, flow and constraints are those of 45fecaf and 28ece0f, and the
routed DEF of both levels is the same file as in those runs. Both levels are
SIGNOFF OPEN on the mutant bar alone, and the top's ``levels`` check follows
the partition's verdict. The clone has no copy of the locked limits beside it, so ``lock``
had nothing to compare; in the working tree ``signoff lock`` gives ``LOCK
PASS``. The top's DRC took 8,475 s.

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         no locked limits beside the clone, nothing compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  placement    3 of 3 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  crossings    8 of 8 items passed, 203 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 227 s
   PASS  corners      12 of 12 items passed, 227 s
   PASS  slack        39 of 39 items passed, 227 s
   PASS  lvs          11 of 11 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 444 s
   PASS  constrained  19 of 19 items passed, 488 s
   PASS  clocks       10 of 10 items passed, 488 s
   PASS  exceptions   3 of 3 items passed, 488 s
   PASS  sdc          20 of 20 items passed, 489 s
   PASS  rtl          7 of 7 items passed, 584 s
   PASS  bench        15 of 15 items passed, 692 s
   PASS  routing      6 of 6 items passed, 711 s
   PASS  macros       11 of 11 items passed, 712 s
   PASS  power        3 of 3 items passed, 781 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  ir           2 of 2 items passed, 860 s
   OPEN  mutants      1 of 2 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 1356 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_branch (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, fau

Top
---

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         no locked limits beside the clone, nothing compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  grid         9 of 9 items passed, 386 s
   PASS  placement    3 of 3 items passed, 389 s
   PASS  crossings    13 of 13 items passed, 390 s
   PASS  bench        16 of 16 items passed, 395 s
   PASS  macros       11 of 11 items passed, 575 s
   PASS  parasitics   3 of 3 items passed, 579 s
   PASS  electrical   28 of 28 items passed, 592 s
   PASS  slack        69 of 69 items passed, 598 s
   PASS  corners      15 of 15 items passed, 610 s
   PASS  coverage     3 of 3 items passed, 706 s
   PASS  power        4 of 4 items passed, 710 s
   PASS  routing      6 of 6 items passed, 751 s
   PASS  clocks       24 of 24 items passed, 767 s
   PASS  constrained  26 of 26 items passed, 767 s
   PASS  exceptions   3 of 3 items passed, 767 s
   PASS  sdc          30 of 30 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 773 s
   PASS  ir           3 of 3 items passed, 827 s
   PASS  rtl          7 of 7 items passed, 880 s
   PASS  lvs          11 of 11 items passed, 1099 s
   OPEN  mutants      1 of 2 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 8475 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_top (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, worst mode, slow
     - +0.329 ns (func)
     - +0.739 ns (four_branch)
   * - hold slack, worst mode, fast
     - +0.083 ns
     - +0.068 ns (scan_shift)
   * - synthesized cells, registers
     - 18,266, 3,019
     - 14,113, 3,643
   * - die area
     - 859,717 um2 (goal 859,718)
     - 4,871,444 um2 (goal 4,871,446)
   * - power on the workload
     - 18.23 mW
     - 98.32 mW
   * - static IR drop
     - 0.154% (1.66 mV)
     - 0.316% (3.42 mV)
   * - lines and branches covered
     - 99.0%, 96.2%
     - 98.7%, 95.6%
   * - mutants caught, all and control
     - 23 of 30, 18 of 20
     - 24 of 30, 19 of 20
   * - DRC (run time)
     - clean (1,356 s)
     - clean (8,475 s)

Project checks
--------------

.. code-block:: text

   check_flat_timing:   worst setup +0.330 ns (slow), hold +0.068 ns
                        (scan_shift fast), no open endpoint: PASS
   check_clock_tree:    clk_dsp flat insertion 3.187 ns, skew 0.412 ns (slow);
                        2.111 ns, 0.269 ns (typical); 1.514 ns, 0.207 ns (fast): PASS
   check_ir_split:      x1.25 VDD_AON 0.396%, VDD_SW 0.332%, VSS 0.322%: PASS
   check_top_floorplan: PASS;  check_floorplan: PASS,
                        MISS starting utilization 57.36% in the frozen core
   check_antenna:       0 antenna markers in ubc_top, 31.3 min: PASS
   scan shift:          4 partition chains of 754 and 755, 20 top chains: SCAN PASS
   four-state pair:     116 clamp probes, 4 cuts and 3 restores, 0 errors: NETLIST PASS
   four-state bist:     BENCH PASS, NETLIST PASS, BIST done within 6,564 cycles
   BIST faults:         24 of 24 on the RTL and on the final netlists reported
                        as expected; the masked list fails as it must
   hand-off:            37 files, commit fe274bc8d946, tree clean; UPF 0 faults;
                        SDC timing 10 of 10 cases within 1.6 ps of sign-off

Every bad input (flat timing, clock tree, both floorplans, IR split,
antenna, scan, clamp, undriven output, BIST fault list, supply and hand-off
checks) failed as it must.

Power with the pair off
-----------------------

``make power-pair-off`` came after this commit. It was run from a clone of
commit c5d81a5 on this build:

.. code-block:: text

   sign-off total 98.85 mW with every partition at 18.23 mW
   top cells 25.12 mW, top SRAMs 0.82 mW, 2 partitions on 36.45 mW
   power_pair_off: VDD_AON 62.40 mW, VDD_SW off
   power_pair_off fails on tests/cases/power_bad as it must

The same figures came from the build of 28ece0f. The split configuration of
c5d81a5 was also run with ``--only lock,design,power,ir`` on that build and
gave the same power (98.316 mW) and IR verdict as ``signoff/ubc_top.toml``
of fe274bc.
