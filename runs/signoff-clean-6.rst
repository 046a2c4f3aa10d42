Clean sign-off run of commit 6227ede
====================================

``make signoff`` ran on a fresh clone of commit 6227ede, the commit of
release 1.4 (the start-bound monitor as an ECO on the routed top of release
1.3, ``eco-start-bound.rst``), with an empty build folder, from 10:29:22 to
14:49:24 UTC, 4 h 20 min, and exited 0. The locked limits were placed where
the sign-off command looks for them, and ``lock`` passed at both levels. The
run rebuilt the partition and the routed top of release 1.3, ran the ECO's
stages on that top, and signed off the partition with
``signoff/ubc_branch.toml`` and the top after the ECO with
``signoff/ubc_top_eco.toml``, both with ``--record`` and ``-j 8``, followed
by the project's checks and the hand-off views. The ECO's plan and the DEF
after it were the same as in the development build (``eco-start-bound.rst``).

The build folder of this run was lost with the machine it ran on before the
record was written. The figures below were read from the sign-off command's
summaries and the checks' logs at the end of the run. No other lines of its
reports are kept, and the rows that ``--record`` wrote into the clone's
``runs/signoff.csv`` were lost with it. A later clean run supersedes them.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open
     - notes
   * - partition
     - SIGNOFF OPEN, 28 passed
     - mutants (23 of 30 killed)
     - DRC 1,796 s
   * - top after the ECO
     - SIGNOFF OPEN, 29 passed
     - mutants (24 of 30 killed, control passed), levels (follows the
       partition's verdict)
     - frozen 7 of 7, crossings 13 of 13, bench 16 of 16, slack 69 of 69,
       lvs 11 of 11, DRC 3 of 3 in 13,363 s

The top's surviving mutants were numbers 6, 17, 18, 20, 23 and 25 of the
draw. None was in the monitor; the monitor's one mutant (a history bit stuck
at 0) was killed.

Frozen check of the ECO
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - ``cells_added``
     - at most 80
     - 67
   * - ``cells_removed``
     - at most 5
     - 5
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     -
     - 0
   * - ``nets_rerouted``
     - at most 180
     - 146

Project checks
--------------

Every check passed and failed on its bad input.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, top ``four_branch`` slow
     - setup +0.527 ns
   * - flat timing, top ``four_branch`` fast
     - hold +0.123 ns
   * - flat timing, top ``scan_shift`` fast
     - hold +0.102 ns
   * - flat timing, partition ``func`` fast
     - hold +0.078 ns
   * - ``clk_dsp`` tree, 16,026 sinks, insertion and skew
     - 3.140 / 0.357 ns slow, 2.050 / 0.255 ns typical, 1.442 / 0.187 ns fast
   * - IR drop at 1.25 times the workload
     - ``VDD_AON`` 0.376%, ``VDD_SW`` 0.214%, ``VSS`` 0.311%
   * - power
     - 100.51 mW in total (top sign-off 100.2 mW); pair off, ``VDD_AON``
       63.05 mW
   * - strict antenna deck on the merged top
     - 0 markers, 31.3 min
   * - hand-off
     - 37 files, UPF 0 faults; the manifest says "tree modified" because
       ``--record`` had rewritten ``runs/signoff.csv``
