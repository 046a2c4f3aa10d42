Clean sign-off runs of commits 45fecaf and 28ece0f
==================================================

Two ``make signoff`` runs, each on a fresh clone with an empty build folder,
built both levels from the RTL to GDS, ran the sign-off command on each with
``--record`` (``-j 8``), the project's checks and the hand-off views.

- Commit 45fecaf, an empty build folder, 04:40 to 08:04 UTC, 3 h 24 min.
  The run completed. The target failed on one check, the flat timing
  (below); every other check passed and failed on its bad input.
- Commit 28ece0f, an empty build folder, 05:57 to 09:05 UTC, 3 h 08 min.
  It differs from 45fecaf only in the testbench (the hazard cases of
  ``runs/rtl-return-hazard.rst``), the documents and ``signoff/pending``. Its
  layouts are the same as those of the run of 45fecaf: the routed DEF of each
  level from ``DIEAREA`` on and the final netlists are identical files. The
  run completed with the same result: the target failed on the flat timing
  check alone, and every other check passed and failed on its bad input.

The clones have no copy of the locked limits beside them, so the ``lock`` check had nothing to
compare; in the working tree ``signoff lock`` gives ``LOCK PASS``. The top's
DRC took 10,418 s and 9,059 s, against 7,757 s on 4b4b9ce, with the other
run's decks on the same machine.

Partition, commit 28ece0f
-------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         no locked limits beside the clone, nothing compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  crossings    8 of 8 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 113 s
   PASS  placement    3 of 3 items passed, 143 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 484 s
   PASS  electrical   19 of 19 items passed, 484 s
   PASS  slack        39 of 39 items passed, 486 s
   PASS  corners      12 of 12 items passed, 486 s
   PASS  lvs          11 of 11 items passed, 702 s
   PASS  equiv        6 of 6 items passed, 740 s
   PASS  clocks       10 of 10 items passed, 747 s
   PASS  exceptions   3 of 3 items passed, 747 s
   PASS  constrained  19 of 19 items passed, 747 s
   PASS  sdc          20 of 20 items passed, 747 s
   PASS  routing      6 of 6 items passed, 865 s
   PASS  power        3 of 3 items passed, 902 s
   PASS  macros       11 of 11 items passed, 966 s
   PASS  bench        15 of 15 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  rtl          7 of 7 items passed, 1076 s
   PASS  coverage     3 of 3 items passed, 1078 s
   PASS  gatesim      24 of 24 items passed, 1096 s
   OPEN  mutants      1 of 2 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1982 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_branch (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, lev

Top, commit 28ece0f
-------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         no locked limits beside the clone, nothing compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  placement    3 of 3 items passed, 158 s
   PASS  crossings    13 of 13 items passed, 166 s
   PASS  antenna      1 of 1 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  bench        16 of 16 items passed, 319 s
   PASS  grid         9 of 9 items passed, 319 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  electrical   28 of 28 items passed, 465 s
   PASS  slack        69 of 69 items passed, 472 s
   PASS  corners      15 of 15 items passed, 490 s
   PASS  clocks       24 of 24 items passed, 531 s
   PASS  constrained  26 of 26 items passed, 531 s
   PASS  exceptions   3 of 3 items passed, 532 s
   PASS  sdc          30 of 30 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 546 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  macros       11 of 11 items passed, 548 s
   PASS  power        4 of 4 items passed, 577 s
   PASS  gatesim      24 of 24 items passed, 639 s
   PASS  rtl          7 of 7 items passed, 668 s
   PASS  ir           3 of 3 items passed, 700 s
   PASS  lvs          11 of 11 items passed, 857 s
   OPEN  mutants      1 of 2 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 9059 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_top (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt

In this run the top's ``mutants`` gave 24 of 30 (control 19 of 20,
``doc/verification.rst``), and in the run of 45fecaf, whose bench lacks the
later hazard cases, 23 of 30, with every other check and figure the same.
The top's ``levels`` check is open because the partition's verdict is OPEN.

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
   * - clock latency and skew, own registers
     - 1.153 ns, 0.183 ns
     - 2.935 ns, 0.298 ns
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
   * - lines and branches covered, bench of 28ece0f
     - 99.0%, 96.2%
     - 98.7%, 95.6%
   * - mutants caught, all and control, bench of 28ece0f
     - 23 of 30, 18 of 20
     - 24 of 30, 19 of 20
   * - DRC (run time)
     - clean (1,982 s)
     - clean (9,059 s)

Project checks
--------------

Both runs gave the same results in every check.

.. code-block:: text

   check_flat_timing: scan_shift fast hold -0.012 ns on out_ready: FAIL
                      (rerun with the check of b52948d below: PASS)
   check_clock_tree:  clk_dsp flat insertion 3.187 ns, skew 0.412 ns (slow);
                      2.111 ns, 0.269 ns (typical); 1.514 ns, 0.207 ns (fast): PASS
   check_ir_split:    x1.25 VDD_AON 0.396%, VDD_SW 0.332%, VSS 0.322%: PASS
   check_top_floorplan: PASS;  check_floorplan: PASS,
                      MISS starting utilization 57.36% in the frozen core
   check_antenna:     0 antenna markers in ubc_top, 32.9 min (28.8 min in
                      the run of 28ece0f): PASS
   scan shift:        4 partition chains of 754 and 755, 20 top chains: SCAN PASS
   four-state pair:   116 clamp probes, 4 cuts and 3 restores, 0 errors: NETLIST PASS
   four-state bist:   BENCH PASS, NETLIST PASS, BIST done within 6,564 cycles
   BIST faults:       24 of 24 on the RTL and 24 of 24 on the final netlists
                      reported as expected; the masked list fails as it must
   hand-off:          37 files; 8 LEF and Liberty views load; UPF 0 faults;
                      SDC timing 10 of 10 cases within 1.6 ps of sign-off

The bad
inputs of the flat timing, clock tree, floorplans, IR split, antenna, scan,
clamp, undriven output, BIST fault list, supply checks and hand-off checks
each failed as they must.

Flat timing
-----------

.. code-block:: text

   scan_shift   fast      22.860     -0.012      0  scan_out[12]
   FAIL scan_shift/fast    hold slack -0.012 ns (clk_dsp), out_ready to u_combiner/ready_seen$_DFF_PN0_/D

The flat session read ``constraints/ubc_top.scan_shift.sdc`` and resolved
the port budgets again in the flat design. There the mean clock arrival
takes in every partition register, and the input ports counted from
``u_branch1/u_cfg_sink/slot[0].value[14]`` at 1.231 ns, where the top's
sign-off and its hand-off SDC count from 1.311 ns. The top's sign-off has
+0.068 ns on the same path. The chip clocks its sources at the top's mean
(``doc/integration.rst``), so commit b52948d makes the flat sessions read the
hand-off SDC of each mode and corner. Run with that check on the build of
28ece0f (``make check-flat-timing check-clock-tree``, with the hand-off SDC
written again from that build):

.. code-block:: text

   mode         corner   setup ns    hold ns   open  worst setup endpoint
   four_branch  slow       0.330      0.270      0  u_branch0/u_coef_store/u_even_sram.u_macro/A_DIN[20]
   four_branch  typ        2.281      0.166      0  u_combiner/u_main_gate.u_cell/GATE
   four_branch  fast       2.771      0.076      0  u_combiner/u_main_gate.u_cell/GATE
   two_branch   slow       0.330      0.270      0  u_branch0/u_coef_store/u_even_sram.u_macro/A_DIN[20]
   two_branch   typ        2.281      0.166      0  u_combiner/u_main_gate.u_cell/GATE
   two_branch   fast       2.771      0.076      0  u_combiner/u_main_gate.u_cell/GATE
   scan_shift   slow      21.460      0.270      0  u_branch1/u_branch_in/in_q[3]$_DFF_P_/SCD
   scan_shift   typ       22.380      0.165      0  u_branch1/u_branch_in/in_q[3]$_DFF_P_/SCD
   scan_shift   fast      22.880      0.068      0  u_branch1/u_branch_in/in_q[3]$_DFF_P_/SCD
   check_flat_timing: PASS
   check_clock_tree: PASS

On the complete build of 45fecaf, the last phase of ``make signoff``
(``make -k -j 4 -O check-flat-timing check-clock-tree check-ir checks-bad
handoff``) was then run again from a clean clone of commit 3af161c, with the
hand-off views and checks in folders of their own. Every check passed (exit
0) with the same flat figures, the IR split and the hand-off checks as
above, and the manifest gave 37 files and a clean tree. No complete ``make
signoff`` has run with this check yet. Its bad input
(``tests/cases/flat_timing_bad.sdc``) keeps its own session and still failed
as it must.
