Clean sign-off run of commit 8952051
====================================

``make signoff`` ran on a fresh clone of commit 8952051, the commit of
release 1.2, with an empty build folder, from 18:34 to 22:14 UTC, 3 h 40 min.
It built both levels from the RTL to GDS in the outline of 52% starting
utilization (``layout-52pct.rst``), ran the sign-off command on each with
``--record`` (``-j 8``), the project's checks and the hand-off views, and
exited 0.

Both levels are SIGNOFF OPEN on the mutant bar alone, and the top's
``levels`` check follows the partition's verdict. The clone has no copy of
the locked limits beside it, so ``lock`` had nothing to compare; in the
working tree ``signoff lock`` gives ``LOCK PASS``. The routed DEF of both
levels is the same file as in the working build of ``layout-52pct.rst``.

The top's DRC took 10,722 s against 8,475 s in release 1.1. Its two longest
decks are the kit's extra-rule decks, which ran 7,754 s and 10,114 s
(6,284 s and 7,702 s on the 1.1 top), against 10% more die area. The
manifest of the hand-off says "tree modified" because ``--record`` had
rewritten ``runs/signoff.csv`` in the clone before the views were built;
that file is committed with this record.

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

Top
---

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
   PASS  drc          3 of 3 items passed, 10722 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_top (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults, record
   PASS ubc_branch func slow: setup +0.6527 (sign-off +0.6529), hold +0.1779 (sign-off +0.1780)
   PASS ubc_branch func fast: setup +1.9172 (sign-off +1.9177), hold +0.0486 (sign-off +0.0484)
   PASS ubc_branch scan_shift slow: setup +14.4393 (sign-off +14.4395), hold +0.1779 (sign-off +0.1780)
   PASS ubc_branch scan_shift fast: setup +15.4172 (sign-off +15.4178), hold +0.0486 (sign-off +0.0485)
   PASS ubc_top four_branch slow: setup +0.9297 (sign-off +0.9302), hold +0.3938 (sign-off +0.3935)
   PASS ubc_top four_branch fast: setup +2.8115 (sign-off +2.8116), hold +0.0971 (sign-off +0.0970)
   PASS ubc_top two_branch slow: setup +0.9297 (sign-off +0.9302), hold +0.3938 (sign-off +0.3935)
   PASS ubc_top two_branch fast: setup +2.8115 (sign-off +2.8116), hold +0.0971 (sign-off +0.0970)
   PASS ubc_top scan_shift slow: setup +21.4092 (sign-off +21.4101), hold +0.2791 (sign-off +0.2790)
   PASS ubc_top scan_shift fast: setup +22.8701 (sign-off +22.8698), hold +0.0957 (sign-off +0.0957)
   PASS build/handoff/upf/ubc_top.upf on ubc_top.lvs.v: 0 faults
   PASS 0 antenna markers in ubc_top (build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.gds), 28.6 min; report build/chec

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
   * - clock latency and skew, own registers, slow
     - 1.153 ns, 0.183 ns
     - 1.414 ns, 0.148 ns
     - 2.935 ns, 0.298 ns
     - 3.151 ns, 0.393 ns
   * - die area
     - 859,717 um2
     - 950,742 um2 (goal 946,000 to 955,000)
     - 4,871,444 um2
     - 5,366,396 um2 (goal 5,340,000 to 5,390,000)
   * - wire length
     - 1,164,072 um
     - 1,149,036 um
     - 1,847,635 um
     - 1,920,268 um
   * - power on the workload
     - 18.23 mW
     - 18.13 mW
     - 98.32 mW
     - 97.55 mW
   * - static IR drop, worst net
     - 0.154% (1.66 mV)
     - 0.058% (0.62 mV, VSS)
     - 0.316% (3.42 mV)
     - 0.305% (3.29 mV, VDD_AON)
   * - lines and branches covered
     - 99.0%, 96.2%
     - 99.0%, 96.2%
     - 98.7%, 95.6%
     - 98.7%, 95.6%
   * - mutants caught, all and control
     - 23 of 30, 18 of 20
     - 23 of 30, 18 of 20
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
   * - DRC (run time)
     - clean (1,356 s)
     - clean (2,095 s)
     - clean (8,475 s)
     - clean (10,722 s)

The partition's worst VDD point in release 1.1 was at its west edge
(5.3, 83.2 um), 1.66 mV. In the wider core it lies at (437.3, 499.0 um),
0.56 mV, and the worst net is now VSS at 0.62 mV. The partition's hold at
fast fell from +0.083 to +0.048 ns and stays met.

Project checks
--------------

.. code-block:: text

   check_flat_timing:   worst setup +0.653 ns (slow), hold +0.049 ns (fast),
                        no open endpoint: PASS
   check_clock_tree:    clk_dsp flat insertion 3.526 ns, skew 0.462 ns (slow);
                        2.255 ns, 0.294 ns (typical); 1.589 ns, 0.233 ns (fast): PASS
   check_ir_split:      x1.25 VDD_AON 0.381%, VDD_SW 0.205%, VSS 0.322%: PASS
   check_top_floorplan: PASS;  check_floorplan: PASS (51.8% starting utilization)
   check_grid_taps:     14 taps named alike in both configurations: PASS
   check_antenna:       0 antenna markers in ubc_top, 28.6 min: PASS
   scan shift:          4 partition chains of 754 and 755, 20 top chains: SCAN PASS
   four-state pair:     116 clamp probes over 6,437 cycles, 4 cuts and 3 restores,
                        0 errors: BENCH PASS, NETLIST PASS
   four-state bist:     BENCH PASS, NETLIST PASS, BIST done within 6,564 cycles
   BIST faults:         24 of 24 on the RTL and on the final netlists reported
                        as expected; the masked list fails as it must
   hand-off:            37 files, commit 8952051a3b81; every LEF and Liberty
                        view loads; UPF 0 faults; SDC timing 10 of 10 cases
                        within 0.9 ps of sign-off
   power with pair off: sign-off total 97.96 mW with every partition at 18.13 mW;
                        top cells 24.61 mW, top SRAMs 0.82 mW, 2 partitions on
                        36.26 mW; VDD_AON 61.70 mW

Every bad input (flat timing, clock tree, both floorplans, the grid taps, IR
split, antenna, scan, clamp, undriven output, BIST fault list, supply,
hand-off and pair-off power checks) failed as it must.
