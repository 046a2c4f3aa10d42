Release 1.0
===========

Release 1.0 of Tonalite-UBC is the design of commit 4b4b9ce: both levels
from the RTL to GDS, the hand-off views that ``make handoff`` builds from
them, and the documents in ``doc/``. Every figure here comes from one
``make signoff`` run on a clean clone of that commit with an empty build
folder (``runs/signoff-clean.rst``), which took 2 h 36 min.

Verdicts
--------

Neither level is signed off. Sign-off gives SIGNOFF OPEN at both levels:
``ubc_branch`` with 27 checks passed and the mutant bar open, ``ubc_top``
with 27 checks passed and the mutant bar and ``levels`` open (``levels``
follows the partition's verdict). DRC, LVS, antennas, routing, timing in
every mode and corner, IR, power, gate simulation, equivalence, coverage and
the die-outline goals passed at both levels. Setup slack is +0.307 ns in the
partition and +0.723 ns at the top, hold +0.074 ns and +0.049 ns.

The exit criteria of the same run: the four-state simulation of the final
netlist with the pair's outputs unknown passed (nothing unknown past the 116
clamps, two-branch output equal to the model, four-branch output equal
again after release and reset), and memory BIST passed in final-netlist
simulation and reported each of the 24 faults put into the SRAM models.

Contents
--------

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - corners
   * - GDS
     - ``ubc_top`` with the partitions merged in, ``ubc_branch`` alone
     -
   * - DEF
     - ``ubc_top``
     -
   * - Verilog netlist, without and with physical-only cells
     - both
     -
   * - SPEF
     - both
     - slow, typical, fast
   * - LEF abstract
     - both
     -
   * - Liberty timing view, each written in a session of its own
     - both
     - slow, typical, fast
   * - SDC, self-contained with the port budgets as numbers
     - every mode of both levels
     - slow, typical, fast
   * - UPF
     - ``ubc_top``
     -

``build/handoff/manifest.txt`` lists each file with its SHA-256 and the
commit it was built from.

How the views were checked
--------------------------

``make handoff`` ran in the same ``make signoff``. Every LEF and Liberty
view loaded in the layout tool, each in a session of its own. Each written
SDC was read on its level's final netlist and the sign-off SPEF at the slow
and fast corners: nine of the ten cases gave the worst setup and hold slack
of the sign-off run within 5 ps with no unconstrained endpoint, and the
top's ``four_branch`` mode at the slow corner gave setup 7.4 ps above
sign-off (``runs/signoff-clean.rst``), so that comparison failed. The typical
SDC and Liberty views were written but not timed, because sign-off gives no
typical figure to compare with. The UPF was read by the layout tool and
checked against the netlist by ``scripts/check_upf.py``: every domain
element, supply, isolation signal and clamped port resolved, and each of the
116 outputs of branches 2 and 3 has its clamp. Each of these checks failed on
its bad input in ``tests/cases/``.

Open items
----------

- The mutant bar of 26 of 30, missed at 23 of 30 at each level in the
  release run (24 of 30 at the top with the later ``hazards`` run). Three
  attempts with better tests were made; ``doc/verification.rst`` lists every
  survivor, the run that tried it and why it stays.
- The leaf-returning hazard of short subchannels, a design fault shown by the
  run ``hazards_open`` (``doc/design_review.rst``). It needs a ``sym_start``
  within three subcarriers of the previous one.
- The partition's starting utilization, 57.4% against 52%.
- The top's ``four_branch`` hand-off SDC, 7.4 ps from sign-off at the slow
  corner.
- Not analysed: clock insertion and skew at the typical corner, power with
  ``VDD_SW`` off, dynamic supply noise and test patterns.
