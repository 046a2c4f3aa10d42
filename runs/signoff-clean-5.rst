Clean sign-off run of commit 0721fea
====================================

``make signoff`` ran on a fresh clone of commit 0721fea, the commit of
release 1.3, with an empty build folder, from 03:05 to 07:06 UTC, 4 h 0 min.
The locked limits were placed where the sign-off command looks for them, so
``lock`` compared them at both levels and passed (2 of 2 files). The run
built both levels from the RTL to GDS in the outline of 52% starting
utilization of the four-slot netlist (``layout-route-slots.rst``), ran the
sign-off command on each with ``--record`` (``-j 8``), the project's checks
and the hand-off views, and exited 0.

Both levels are SIGNOFF OPEN on the mutant bar alone, and the top's
``levels`` check follows the partition's verdict. Both levels were laid
out to GDS 7 minutes into the run, the partition's sign-off ended after
34 minutes, and most of the rest went to the top's DRC (12,100 s against
10,722 s in release 1.2). Its longest extra-rule deck ran 11,713 s and the
next 10,888 s, on a die 6% larger. The manifest of the hand-off says "tree
modified" because ``--record`` had rewritten ``runs/signoff.csv`` in the
clone before the views were built; that file is committed with this record.

Partition
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  placement    3 of 3 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  crossings    8 of 8 items passed, 155 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  antenna      1 of 1 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 327 s
   PASS  slack        39 of 39 items passed, 327 s
   PASS  corners      12 of 12 items passed, 328 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  bench        15 of 15 items passed, 575 s
   PASS  lvs          11 of 11 items passed, 580 s
   PASS  power        3 of 3 items passed, 641 s
   PASS  clocks       10 of 10 items passed, 649 s
   PASS  constrained  19 of 19 items passed, 649 s
   PASS  exceptions   3 of 3 items passed, 649 s
   PASS  sdc          20 of 20 items passed, 650 s
   PASS  coverage     3 of 3 items passed, 655 s
   PASS  macros       11 of 11 items passed, 716 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  rtl          7 of 7 items passed, 895 s
   OPEN  mutants      1 of 2 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1918 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_branch (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 4 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  placement    3 of 3 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  grid         9 of 9 items passed, 150 s
   PASS  crossings    13 of 13 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  bench        16 of 16 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  electrical   28 of 28 items passed, 358 s
   PASS  slack        69 of 69 items passed, 365 s
   PASS  corners      15 of 15 items passed, 380 s
   PASS  constrained  26 of 26 items passed, 418 s
   PASS  clocks       24 of 24 items passed, 419 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  sdc          30 of 30 items passed, 427 s
   PASS  power        4 of 4 items passed, 441 s
   PASS  coverage     3 of 3 items passed, 443 s
   PASS  routing      6 of 6 items passed, 446 s
   PASS  macros       11 of 11 items passed, 453 s
   PASS  gatesim      24 of 24 items passed, 515 s
   PASS  rtl          7 of 7 items passed, 582 s
   PASS  ir           3 of 3 items passed, 599 s
   PASS  lvs          11 of 11 items passed, 710 s
   OPEN  mutants      1 of 2 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 12100 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ubc_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record
   PASS ubc_branch func slow: setup +0.6582 (sign-off +0.6580), hold +0.3001 (sign-off +0.3001)
   PASS ubc_branch func fast: setup +1.8913 (sign-off +1.8922), hold +0.0779 (sign-off +0.0776)
   PASS ubc_branch scan_shift slow: setup +14.6987 (sign-off +14.6994), hold +0.3003 (sign-off +0.3003)
   PASS ubc_branch scan_shift fast: setup +15.4851 (sign-off +15.4848), hold +0.0779 (sign-off +0.0776)
   PASS ubc_top four_branch slow: setup +0.5269 (sign-off +0.5269), hold +0.3963 (sign-off +0.3964)
   PASS ubc_top four_branch fast: setup +2.8195 (sign-off +2.8192), hold +0.1228 (sign-off +0.1229)
   PASS ubc_top two_branch slow: setup +0.5269 (sign-off +0.5269), hold +0.3963 (sign-off +0.3964)
   PASS ubc_top two_branch fast: setup +2.8195 (sign-off +2.8192), hold +0.1228 (sign-off +0.1229)
   PASS ubc_top scan_shift slow: setup +21.2203 (sign-off +21.2210), hold +0.3405 (sign-off +0.3404)
   PASS ubc_top scan_shift fast: setup +22.8425 (sign-off +22.8424), hold +0.1022 (sign-off +0.1022)
   PASS build/handoff/upf/ubc_top.upf on ubc_top.lvs.v: 0 faults
   PASS 0 antenna markers in ubc_top (build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.gds), 28.0 min

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - setup slack, worst mode, slow
     - +0.653 ns (func)
     - +0.658 ns (func)
     - +0.930 ns (four_branch)
     - +0.527 ns (four_branch)
   * - hold slack, worst mode, fast
     - +0.048 ns (func)
     - +0.078 ns (func)
     - +0.096 ns (scan_shift)
     - +0.102 ns (scan_shift)
   * - clock latency and skew, own registers, slow
     - 1.414 ns, 0.148 ns
     - 1.218 ns, 0.194 ns
     - 3.151 ns, 0.393 ns
     - 2.880 ns, 0.279 ns
   * - die area (goal)
     - 950,742 um2
     - 1,005,386 um2 (1,000,000 to 1,010,000)
     - 5,366,396 um2
     - 5,676,496 um2 (5,650,000 to 5,705,000)
   * - cells after synthesis
     - 18,266
     - 20,628
     - 14,113
     - 14,113
   * - wire length
     - 1,149,036 um
     - 1,261,226 um
     - 1,920,268 um
     - 1,952,549 um
   * - power on the workload
     - 18.13 mW
     - 18.73 mW
     - 97.55 mW
     - 100.17 mW
   * - static IR drop, worst net
     - 0.058% (0.62 mV, VSS)
     - 0.055% (0.60 mV)
     - 0.305% (3.29 mV, VDD_AON)
     - 0.301% (3.26 mV, VDD_AON)
   * - lines and branches covered
     - 99.0%, 96.2%
     - 98.8%, 96.0%
     - 98.7%, 95.6%
     - 98.6%, 95.5%
   * - mutants caught, all and control
     - 23 of 30, 18 of 20
     - 23 of 30, 18 of 20
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
   * - DRC (run time)
     - clean (2,095 s)
     - clean (1,918 s)
     - clean (10,722 s)
     - clean (12,100 s)

The mutants drawn and their survivors are those of the bench of 4df94b0 on
the same RTL (``doc/verification.rst``), so no new survivor needed reading.

Project checks
--------------

.. code-block:: text

   check_flat_timing:   worst setup +0.527 ns (slow), hold +0.078 ns (fast),
                        no open endpoint, 120,248 instances: PASS
   check_clock_tree:    clk_dsp flat insertion 3.140 ns, skew 0.357 ns (slow);
                        2.050 ns, 0.255 ns (typical); 1.442 ns, 0.187 ns (fast),
                        16,012 sinks with 14 SRAMs: PASS
   check_ir_split:      x1.25 VDD_AON 0.377%, VDD_SW 0.214%, VSS 0.311%: PASS
   check_top_floorplan: 2.9984:1, channels 30.24 um: PASS
   check_floorplan:     placed utilization 58.8%, chains 808, 808, 808, 809: PASS
   check_grid_taps:     14 taps named alike in both configurations: PASS
   check_antenna:       0 antenna markers in ubc_top, 28.0 min: PASS
   scan shift:          4 partition chains of 808 and 809, 20 top chains: SCAN PASS
   four-state pair:     116 clamp probes over 6,437 cycles, 4 cuts and 3 restores,
                        0 errors: BENCH PASS, NETLIST PASS
   four-state bist:     BENCH PASS, NETLIST PASS, BIST done within 6,564 cycles
   BIST faults:         24 of 24 on the RTL and on the final netlists reported
                        as expected; the masked list fails as it must
   hand-off:            37 files, commit 0721fead4557; every LEF and Liberty
                        view loads; UPF 0 faults; SDC timing 10 of 10 cases
                        within 0.9 ps of sign-off
   power with pair off: sign-off total 100.51 mW with every partition at 18.73 mW;
                        top cells 24.75 mW, top SRAMs 0.82 mW, 2 partitions on
                        37.47 mW; VDD_AON 63.04 mW

The worst flat hold is the partition's own SRAM input path
(``layout-route-slots.rst``). Every bad input (flat timing, clock tree, both
floorplans, the grid taps, IR split, antenna, scan, clamp, undriven output,
BIST fault list, supply, hand-off and pair-off power checks) failed as it
must.
