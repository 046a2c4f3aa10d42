Full sign-off of both levels
============================

``make signoff`` steps, run on the build of commit 3af246a (the RTL frozen
at 3a3f1e9, and the top's hold ECO of ``toplayout-hold-eco.rst`` inside its
flow): ``signoff run signoff/ubc_branch.toml --record`` (-j 4, 41 min), then
``signoff run signoff/ubc_top.toml --record`` (-j 10), started once the partition's
run had passed its DRC and LVS, since the top's LVS takes the partition as
clean only on that evidence. A first top run, started beside the
partition's, stopped on exactly that (``lvs``, ``inside/ubc_branch``:
"nothing shows that this macro is clean") and was cut short. Both runs
wrote their figures to ``runs/signoff.csv``.

Partition
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  placement    3 of 3 items passed, 186 s
   PASS  antenna      1 of 1 items passed, 290 s
   PASS  crossings    8 of 8 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  grid         7 of 7 items passed, 731 s
   PASS  routing      6 of 6 items passed, 1083 s
   PASS  parasitics   3 of 3 items passed, 1125 s
   PASS  electrical   19 of 19 items passed, 1125 s
   PASS  slack        39 of 39 items passed, 1127 s
   PASS  corners      12 of 12 items passed, 1127 s
   PASS  lvs          11 of 11 items passed, 1128 s
   PASS  power        3 of 3 items passed, 1448 s
   PASS  bench        15 of 15 items passed, 1528 s
   PASS  constrained  19 of 19 items passed, 1578 s
   PASS  clocks       10 of 10 items passed, 1578 s
   PASS  exceptions   3 of 3 items passed, 1578 s
   PASS  sdc          20 of 20 items passed, 1578 s
   PASS  coverage     3 of 3 items passed, 1585 s
   PASS  macros       11 of 11 items passed, 1626 s
   PASS  ir           2 of 2 items passed, 1782 s
   PASS  rtl          7 of 7 items passed, 1787 s
   PASS  gatesim      24 of 24 items passed, 1832 s
   OPEN  mutants      1 of 2 items passed, 2069 s
   PASS  drc          3 of 3 items passed, 2484 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_branch (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, g

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.853 ns
   * - hold slack, func, fast
     - +0.074 ns
   * - setup slack, scan_shift, slow
     - +14.449 ns
   * - clock latency and skew (registers)
     - 1.189 ns, 0.149 ns
   * - synthesized cells, registers
     - 16,432, 2,308
   * - placed cells, cell area, utilization
     - 19,521, 311,494 um2, 59.7%
   * - power on the workload
     - 17.26 mW
   * - static IR drop
     - 0.048% (0.52 mV)
   * - lines and branches covered
     - 98.8%, 95.2%
   * - mutants caught, control mutants
     - 25 of 30, 19 of 20

Top
---

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  placement    3 of 3 items passed, 135 s
   PASS  crossings    13 of 13 items passed, 140 s
   PASS  bench        16 of 16 items passed, 181 s
   PASS  grid         9 of 9 items passed, 195 s
   PASS  antenna      1 of 1 items passed, 201 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   28 of 28 items passed, 228 s
   PASS  slack        69 of 69 items passed, 229 s
   PASS  corners      15 of 15 items passed, 231 s
   PASS  power        4 of 4 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  constrained  26 of 26 items passed, 296 s
   PASS  clocks       24 of 24 items passed, 296 s
   PASS  exceptions   3 of 3 items passed, 297 s
   PASS  sdc          30 of 30 items passed, 299 s
   PASS  macros       11 of 11 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 349 s
   PASS  routing      6 of 6 items passed, 476 s
   PASS  ir           3 of 3 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 600 s
   OPEN  mutants      1 of 2 items passed, 660 s
   PASS  lvs          11 of 11 items passed, 729 s
   (drc: the main deck and four of the six extra-rule decks had found no marker; extra0 and extra4
    were still running after 80 minutes when this record was written, so the run has no verdict line)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, four_branch and two_branch, slow
     - +0.887 ns
   * - hold slack, four_branch and two_branch, fast
     - +0.103 ns
   * - hold slack, scan_shift, fast
     - +0.057 ns
   * - setup slack, scan_shift, slow
     - +21.609 ns
   * - synthesized cells of the top's own logic
     - 14,119
   * - power on the workload, four partitions included
     - 93.8 mW (69.8 mW in macros and partitions)
   * - static IR drop (VDD_AON, VDD_SW, VSS)
     - 0.31%, 0.11%, 0.19%

The top's timing is by the partition's Liberty views; flat timing and the
flat clock over both levels are the project's own checks
(``make check-flat``), on the netlists and corner SPEFs of these two runs:

.. code-block:: text

   flat timing of ubc_top with its partitions, from build/checks/flat
   mode         corner   setup ns    hold ns   open  worst setup endpoint
   four_branch  slow       0.805      0.236      0  u_branch0/u_state_engine/bc_reg_leaf[2]$_DFF_PN0_/D
   four_branch  fast       2.842      0.086      0  u_grant_loader/port_data[27]$_DFF_P_/D
   two_branch   slow       0.805      0.236      0  u_branch0/u_state_engine/bc_reg_leaf[2]$_DFF_PN0_/D
   two_branch   fast       2.842      0.086      0  u_grant_loader/port_data[27]$_DFF_P_/D
   scan_shift   slow      21.690      0.147      0  u_grant_loader/u_grant1.read_data[33]$_DFF_P_/SCD
   scan_shift   fast      22.960      0.066      0  u_combiner/u_main_gate.u_cell/GATE
   instances per session: 100018; tie cell outputs without parasitics: 4
   check_flat_timing: PASS
   clk_dsp at its register and SRAM clock pins, flat; insertion is the latest late arrival, skew the spread of the mid arrivals
   session                    sinks   SRAMs insertion    skew  earliest / latest (mid)
   four_branch.slow           12312      14     3.244   0.538  u_grant_loader/u_grant1.u_macro/A_CLK 2.551 / u_combiner/g_slot[13].word[31]$_DFF_P_/CLK 3.089
   four_branch.fast           12312      14     1.497   0.284  u_grant_loader/u_grant1.u_macro/A_CLK 1.141 / u_combiner/g_slot[13].word[31]$_DFF_P_/CLK 1.425
   two_branch.slow            12312      14     3.244   0.538  u_grant_loader/u_grant1.u_macro/A_CLK 2.551 / u_combiner/g_slot[13].word[31]$_DFF_P_/CLK 3.089
   two_branch.fast            12312      14     1.497   0.284  u_grant_loader/u_grant1.u_macro/A_CLK 1.141 / u_combiner/g_slot[13].word[31]$_DFF_P_/CLK 1.425
   scan_shift.slow            12312      14     3.244   0.538  u_grant_loader/u_grant1.u_macro/A_CLK 2.551 / u_combiner/g_slot[13].word[31]$_DFF_P_/CLK 3.089
   scan_shift.fast            12312      14     1.497   0.284  u_grant_loader/u_grant1.u_macro/A_CLK 1.141 / u_combiner/g_slot[13].word[31]$_DFF_P_/CLK 1.425
   check_clock_tree: PASS

``make check-ir`` adds the two levels' drops per rail at 1.25 times the
workload power. Its top figures come from a run of ``power`` and ``ir``
alone on the same layout (``--only power,ir``), since the full run's report
was not yet written:

.. code-block:: text

   rail      top worst  top at pins  partition  sum at workload  x1.25  (% of supply, limit 2.0)
   VDD_AON      0.309        0.138      0.039            0.309  0.386
   VDD_SW       0.106        0.106      0.039            0.145  0.181
   VSS          0.188        0.188      0.048            0.236  0.295
   check_ir_split: PASS

What stays open
---------------

The mutant bar is the one open check at each level, and it is listed in
``signoff/pending``: 25 of 30 in the partition and 24 of 30 at the top,
against 26. The top's ``levels`` check stays open for as long as the
partition's verdict is OPEN. Two of the top's DRC decks had not finished,
so the top has no verdict from this run, and its ``runs/signoff.csv`` row
is not written yet.
