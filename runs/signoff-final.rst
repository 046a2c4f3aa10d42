Full sign-off of both levels
============================

``make signoff`` steps, run on the build of commit 3af246a (the RTL frozen
at 3a3f1e9, and the top's hold ECO of ``toplayout-hold-eco.rst`` inside its
flow). The runs shown are the top's at commit e058e8e and the partition's
at d005a48, whose configurations are the same: both levels hold their die
outline as a goal, and the top's time-outs are tripled: ``signoff run signoff/ubc_top.toml --record`` (-j 10, 2 h 42 min),
then ``signoff run signoff/ubc_branch.toml --record`` (-j 8, 25 min). The
top's LVS takes the partition as clean on the evidence of the partition's
earlier full run on the same GDS (commit 3af246a, -j 4, 41 min, the same
figures and verdict, but with no goal yet). A first top run at 3af246a,
started beside that partition run, had stopped on exactly that (``lvs``,
``inside/ubc_branch``: "nothing shows that this macro is clean"). Both runs
wrote their figures to ``runs/signoff.csv``; the partition's rerun wrote the
same values.

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 13 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  placement    3 of 3 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  crossings    8 of 8 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        39 of 39 items passed, 152 s
   PASS  corners      12 of 12 items passed, 152 s
   PASS  bench        15 of 15 items passed, 163 s
   PASS  routing      6 of 6 items passed, 279 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  clocks       10 of 10 items passed, 334 s
   PASS  sdc          20 of 20 items passed, 334 s
   PASS  lvs          11 of 11 items passed, 354 s
   PASS  power        3 of 3 items passed, 360 s
   PASS  coverage     3 of 3 items passed, 499 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  macros       11 of 11 items passed, 565 s
   PASS  gatesim      24 of 24 items passed, 582 s
   PASS  rtl          7 of 7 items passed, 678 s
   OPEN  mutants      1 of 2 items passed, 704 s
   PASS  drc          3 of 3 items passed, 1514 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_branch (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
     levels, faults, record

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

The first full run of the top (-j 10, on the same build) had passed every
check but the mutant bar when two of the kit's extra-rule DRC decks (extra0
with the n-well rules, extra4 with LU.c) were still running after 110
minutes, so it had no verdict. The run below is the same command at commit
e058e8e, whose only change triples every tool's time-out (``patience = 3``),
since those two decks are single-threaded and the default time-out for a
large die is 180 minutes. DRC took 162 minutes and found no marker.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  crossings    13 of 13 items passed, 161 s
   PASS  placement    3 of 3 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  electrical   28 of 28 items passed, 191 s
   PASS  slack        69 of 69 items passed, 194 s
   PASS  antenna      1 of 1 items passed, 205 s
   PASS  corners      15 of 15 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  grid         9 of 9 items passed, 338 s
   PASS  clocks       24 of 24 items passed, 339 s
   PASS  constrained  26 of 26 items passed, 339 s
   PASS  exceptions   3 of 3 items passed, 339 s
   PASS  sdc          30 of 30 items passed, 341 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  macros       11 of 11 items passed, 421 s
   PASS  routing      6 of 6 items passed, 454 s
   PASS  power        4 of 4 items passed, 503 s
   PASS  ir           3 of 3 items passed, 631 s
   PASS  rtl          7 of 7 items passed, 740 s
   OPEN  mutants      1 of 2 items passed, 800 s
   PASS  lvs          11 of 11 items passed, 870 s
   PASS  drc          3 of 3 items passed, 9713 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt,
     faults, record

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
     - 14,113
   * - power on the workload, four partitions included
     - 93.8 mW (69.8 mW in macros and partitions)
   * - static IR drop (VDD_AON, VDD_SW, VSS)
     - 0.31%, 0.11%, 0.19%

The top's timing is by the partition's Liberty views; flat timing and the
flat clock over both levels are the project's own checks
(``make checks``, run again at d005a48 on the netlists and corner SPEFs of
the two runs shown, with the same figures as on the earlier runs):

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
workload power, from the same two runs:

.. code-block:: text

   rail      top worst  top at pins  partition  sum at workload  x1.25  (% of supply, limit 2.0)
   VDD_AON      0.309        0.138      0.039            0.309  0.386
   VDD_SW       0.106        0.106      0.039            0.145  0.181
   VSS          0.188        0.188      0.048            0.236  0.295
   check_ir_split: PASS

``make check-antenna`` runs the kit's antenna deck with a diode counted only
from the metal that joins it on the top's GDS, partitions inside
(``toplayout-antenna-strict.rst``):

.. code-block:: text

   PASS 0 antenna markers in ubc_top (build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.gds), 21.6 min

Every check of ``make checks`` also failed on its bad case in the same run.

What stays open
---------------

The mutant bar is the one open check at each level, and it is listed in
``signoff/pending``: 25 of 30 in the partition and 24 of 30 at the top,
against 26. The top's ``levels`` check stays open for as long as the
partition's verdict is OPEN. Every other check passed at both levels, so
the verdict of each is SIGNOFF OPEN, and neither level is signed off.
