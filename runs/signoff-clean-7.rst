Clean sign-off run of commit 3af6b8d
====================================

``make signoff`` ran on a fresh clone of commit 3af6b8d, the design of
release 1.5 (the top laid out again from its RTL with the start-bound
monitor and the ring stations' fix, ``rtl-ring-reset.rst``), with an empty
build folder, from 23:53:32 to 01:42:58 UTC, 1 h 49 min, and exited 0. The
locked limits were placed where the sign-off command looks for them, so
``lock`` compared them at both levels and passed (2 of 2 files). The run
built both levels from the RTL to GDS, ran the sign-off command on each with
``--record`` (``-j 8``), the project's checks and the hand-off views.

Both levels are SIGNOFF OPEN on the mutant bar alone, and the top's
``levels`` check follows the partition's verdict. The top's DRC took 5,533 s,
against 13,363 s in the run of release 1.4 (``signoff-clean-6.rst``) on the
same die on an earlier machine. The routed top's DEF was the same, byte for
byte, as that of the development build of the same commit. The partition's
netlist, DEF, LEF and Liberty views had the same SHA-256 as in the
development build before the top's RTL changed, and its GDS differed only
in the date fields of its library and structure records. The
manifest of the hand-off says "tree modified" because ``--record`` had
rewritten ``runs/signoff.csv`` in the clone before the views were built;
that file is committed with this record.

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  placement    3 of 3 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  crossings    8 of 8 items passed, 26 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   19 of 19 items passed, 225 s
   PASS  corners      12 of 12 items passed, 225 s
   PASS  slack        39 of 39 items passed, 225 s
   PASS  lvs          11 of 11 items passed, 257 s
   PASS  routing      6 of 6 items passed, 334 s
   PASS  macros       11 of 11 items passed, 473 s
   PASS  clocks       10 of 10 items passed, 503 s
   PASS  constrained  19 of 19 items passed, 503 s
   PASS  sdc          20 of 20 items passed, 503 s
   PASS  exceptions   3 of 3 items passed, 503 s
   PASS  bench        15 of 15 items passed, 529 s
   PASS  coverage     3 of 3 items passed, 535 s
   PASS  power        3 of 3 items passed, 551 s
   PASS  gatesim      24 of 24 items passed, 586 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  rtl          7 of 7 items passed, 700 s
   OPEN  mutants      1 of 2 items passed, 726 s
   PASS  drc          3 of 3 items passed, 801 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_branch (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    6 of 6 items passed, 9 s
   PASS  antenna      1 of 1 items passed, 34 s
   PASS  crossings    13 of 13 items passed, 34 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   28 of 28 items passed, 189 s
   PASS  slack        69 of 69 items passed, 190 s
   PASS  corners      15 of 15 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  grid         9 of 9 items passed, 242 s
   PASS  clocks       24 of 24 items passed, 400 s
   PASS  constrained  26 of 26 items passed, 400 s
   PASS  exceptions   3 of 3 items passed, 400 s
   PASS  sdc          30 of 30 items passed, 400 s
   PASS  lvs          11 of 11 items passed, 451 s
   PASS  bench        16 of 16 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 492 s
   PASS  macros       11 of 11 items passed, 505 s
   PASS  rtl          7 of 7 items passed, 518 s
   PASS  power        4 of 4 items passed, 521 s
   PASS  routing      6 of 6 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 586 s
   PASS  ir           3 of 3 items passed, 621 s
   OPEN  mutants      1 of 2 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 5533 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record
   PASS ubc_branch func slow: setup +0.6582 (sign-off +0.6580), hold +0.3001 (sign-off +0.3001)
   PASS ubc_branch func fast: setup +1.8913 (sign-off +1.8922), hold +0.0779 (sign-off +0.0776)
   PASS ubc_branch scan_shift slow: setup +14.6987 (sign-off +14.6994), hold +0.3003 (sign-off +0.3003)
   PASS ubc_branch scan_shift fast: setup +15.4851 (sign-off +15.4848), hold +0.0779 (sign-off +0.0776)
   PASS ubc_top four_branch slow: setup +0.7365 (sign-off +0.7358), hold +0.3755 (sign-off +0.3747)
   PASS ubc_top four_branch fast: setup +2.7358 (sign-off +2.7360), hold +0.0725 (sign-off +0.0724)
   PASS ubc_top two_branch slow: setup +0.7365 (sign-off +0.7358), hold +0.3755 (sign-off +0.3747)
   PASS ubc_top two_branch fast: setup +2.7358 (sign-off +2.7360), hold +0.0725 (sign-off +0.0724)
   PASS ubc_top scan_shift slow: setup +20.6208 (sign-off +20.6202), hold +0.2969 (sign-off +0.2965)
   PASS ubc_top scan_shift fast: setup +22.6679 (sign-off +22.6672), hold +0.0725 (sign-off +0.0724)
   PASS build/handoff/upf/ubc_top.upf on ubc_top.lvs.v: 0 faults
   PASS 0 antenna markers in ubc_top (build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.gds), 15.6 min; report build/checks/antenna/antenna_strict.lyrdb

The top's mutants: 23 of 30 caught, none proved equivalent, and 18 of 20 in
control. The survivors are 6, 17, 18, 20, 21, 23 and 25, and 98 and 107 in
control (``doc/verification.rst``). The bench check of commit aa04c94,
added after this run, catches 21; ``make bench-mutants`` on that commit
gives 24 of 30 and 18 of 20. The partition's are 23 of 30 (one more proved
equivalent) and 18 of 20, as in release 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - top 1.4 (ECO, ``signoff-clean-6.rst``)
     - top 1.5
   * - setup slack, worst mode, slow
     - +0.527 ns (four_branch)
     - +0.736 ns (four_branch)
   * - hold slack, worst mode, fast
     - +0.102 ns (scan_shift)
     - +0.072 ns (every mode)
   * - ``clk_dsp`` insertion and skew, flat, slow
     - 3.140 ns, 0.357 ns
     - 3.269 ns, 0.412 ns
   * - IR drop at 1.25 x the workload, ``VDD_AON`` / ``VDD_SW`` / ``VSS``
     - 0.376% / 0.214% / 0.311%
     - 0.387% / 0.213% / 0.311%
   * - power on the workload, pair off on ``VDD_AON``
     - 100.2 mW, 63.05 mW
     - 100.04 mW, 62.93 mW
   * - top cells after synthesis
     - 14,113 and the ECO's 67
     - 14,146
   * - top wire length
     - 
     - 1,977,177 um
   * - scan chains of the top
     - 20
     - 20 (16 of 808 and 809, three ``clk_dsp`` chains of 1,026 and
       1,027, one ``clk_ring`` chain of 580), 0 errors
   * - hand-off SDC against sign-off
     - 
     - 10 of 10 cases, at most 0.9 ps apart
   * - strict antenna deck on the merged top
     - 0 markers, 31.3 min
     - 0 markers, 15.6 min

Every project check passed and failed on its bad input: flat timing in
every mode and corner (worst setup +0.658 ns, a partition path; worst hold
+0.072 ns, a scan input in the combiner), the clock tree over 16,026 sinks,
the IR split, the grid taps, the floorplans, the strict antenna deck, scan
shift and four-state simulations of the final netlists, BIST with 24 faults
on the RTL and the final netlists, the top's supply checks, the hand-off (37
files, UPF 0 faults) and the pair-off power.
