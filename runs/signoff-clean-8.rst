Clean sign-off run of commit 57f5668
====================================

``make signoff`` ran again on a fresh clone of commit 57f5668, with an empty
build folder and the locked limits compared, from 02:01:37 to 03:46:59 UTC,
1 h 45 min, and exited 0. The design, its constraints and flow are those of
commit 3af6b8d (``signoff-clean-7.rst``). The later commits add the ``pair``
run's check of a ``rst_dsp_n`` that ends in ``test_mode`` (aa04c94),
records and documents. This run is the release's sign-off with that bench.

Every figure of the run equals that of ``signoff-clean-7.rst``: the routed
top's DEF is the same byte for byte, the figures that ``--record`` wrote to
``runs/signoff.csv`` are the same, and so are the flat timing, clock-tree,
IR-split, power and hand-off lines of the project's checks. Only the top's
mutants differ: 24 of 30 caught (none proved equivalent) and 18 of 20 in
control, with survivors 6, 17, 18, 20, 23 and 25, and 98 and 107 in
control. The top's DRC took 5,157 s and the strict antenna deck 15.8 min.
``runs/signoff.csv`` was not changed by ``--record``, so the hand-off
manifest says "tree clean".

Partition
---------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  crossings    8 of 8 items passed, 34 s
   PASS  parasitics   3 of 3 items passed, 46 s
   PASS  electrical   19 of 19 items passed, 48 s
   PASS  corners      12 of 12 items passed, 48 s
   PASS  slack        39 of 39 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  clocks       10 of 10 items passed, 370 s
   PASS  constrained  19 of 19 items passed, 370 s
   PASS  sdc          20 of 20 items passed, 370 s
   PASS  lvs          11 of 11 items passed, 397 s
   PASS  routing      6 of 6 items passed, 523 s
   PASS  bench        15 of 15 items passed, 581 s
   PASS  macros       11 of 11 items passed, 597 s
   PASS  coverage     3 of 3 items passed, 628 s
   PASS  power        3 of 3 items passed, 631 s
   PASS  gatesim      24 of 24 items passed, 656 s
   PASS  ir           2 of 2 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 748 s
   OPEN  mutants      1 of 2 items passed, 824 s
   PASS  drc          3 of 3 items passed, 950 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_branch (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  crossings    13 of 13 items passed, 240 s
   PASS  routing      6 of 6 items passed, 283 s
   PASS  grid         9 of 9 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 362 s
   PASS  lvs          11 of 11 items passed, 488 s
   PASS  macros       11 of 11 items passed, 522 s
   PASS  bench        16 of 16 items passed, 524 s
   PASS  parasitics   3 of 3 items passed, 536 s
   PASS  power        4 of 4 items passed, 537 s
   PASS  electrical   28 of 28 items passed, 538 s
   PASS  slack        69 of 69 items passed, 538 s
   PASS  corners      15 of 15 items passed, 538 s
   PASS  clocks       24 of 24 items passed, 598 s
   PASS  constrained  26 of 26 items passed, 598 s
   PASS  exceptions   3 of 3 items passed, 598 s
   PASS  sdc          30 of 30 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 631 s
   PASS  ir           3 of 3 items passed, 654 s
   OPEN  mutants      1 of 2 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 5157 s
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
   PASS 0 antenna markers in ubc_top (build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.gds), 15.8 min
   build/handoff/manifest.txt: 37 files, commit 57f566872141, tree clean
