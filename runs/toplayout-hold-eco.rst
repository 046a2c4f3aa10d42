Hold ECO on the routed top
==========================

Sign-off of the routed top (``toplayout-route.rst``) left one hold miss at
the fast corner, in every mode:

.. code-block:: text

   hold -0.017 ns, u_combiner/u_reciprocal.side_q[468] to the scan input of g_slot[14].word[29]

The flow's final report timed the same layout at +0.068 ns of hold at the
fast corner. It extracts with the platform's nominal rules, and sign-off
times the fast corner at 0.88 times that capacitance, so the two differ by
0.085 ns on this path.

Fix
---

``flow/ubc_top/eco.tcl`` runs in the final report's session
(``PRE_FINAL_REPORT_TCL``), on the routed and filled database. It extracts
the wires, and if any hold slack is under ``TOP_ECO_HOLD_MARGIN`` (0.11 ns,
the 0.085 ns between the two extractions and 0.025 ns of room) it removes
the fill, repairs hold, legalizes the new and resized cells with every other
cell locked, destroys the wires of the nets on those cells, and routes them
again with incremental global routing and detailed routing. Then it checks
antennas, puts the fill back and extracts again. The final report and the
GDS merge follow on the changed database.

Results
-------

Run on a copy of the build of commit ba44001, re-running the final report
stage alone (``do-6_report``, 1 min 31 s on 8 threads); sign-off ran
``slack`` and ``electrical`` on the result.

.. code-block:: text

   [INFO RSZ-0046] Found 64 endpoints with hold violations.
   [INFO RSZ-0132] Resized 134 instances.
   [INFO RSZ-0032] Inserted 982 hold buffers.
   Hold ECO: 1899 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - final report hold, fast (nominal extraction)
     - +0.068 ns
     - +0.145 ns
   * - final report setup, slow
     - +1.100 ns
     - +1.102 ns
   * - hold cells
     - 565
     - 1,547
   * - sign-off hold, fast
     - -0.017 ns
     - +0.057 ns
   * - sign-off setup, slow
     - 
     - +0.887 ns
   * - sign-off electrical
     - 28 of 28
     - 28 of 28

The repair took 982 buffers for 64 endpoints, more than the slack asked for
at first sight. Which endpoints took most was not looked at; the cells and
wires they add come on top of the area figures of the earlier runs.
