First full sign-off of the partition
====================================

``signoff run signoff/ubc_branch.toml -j 3`` ran every check on the
partition built by the Makefile from commit 2510103 (synthesis with the
kit's Liberty, the routed layout of ``branchroute-route.rst``). It took
39 min 18 s. Of 28 checks that apply, 26 passed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 1200 s
           fail pending/*resets*: nothing fails under the pending row ubc_*:bench:*resets*: remove the row
   OPEN  mutants      1 of 2 items passed, 2173 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ubc_branch: run once with --record, and commit it
   SIGNOFF FAIL ubc_branch (not signed off): 26 passed; failed: bench, record; open: mutants

The bench failure is the pending row of the ``resets`` run, which passes
since commit 08436a9, so the row was removed. The record check asks for a
run with ``--record``, which is kept for the run that signs off. The mutant
score is the testbench's open item. DRC, LVS, antenna, routing, equivalence,
gate simulation and coverage passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.727 ns
   * - hold slack, func, fast
     - +0.093 ns
   * - setup slack, scan_shift, slow
     - +14.400 ns
   * - clock latency, skew (sign-off, registers)
     - 1.409 ns, 0.175 ns
   * - power on the workload
     - 17.08 mW
   * - static IR drop (VDD, VSS)
     - 0.039%, 0.049%
   * - lines and branches covered
     - 98.8%, 94.8%
   * - mutants caught, control mutants
     - 25 of 30, 95%
   * - die, utilization
     - 928.32 x 926.10 um, 59.4%

Sign-off's clock skew counts registers only. The flat check of both levels
later counted the SRAM clock pins too, and found them 0.5 to 0.7 ns early
(``branch-clock-skew.rst``).
