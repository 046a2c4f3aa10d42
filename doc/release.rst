Releases
========

Release 1.5
-----------

Release 1.5 of Tonalite-UBC is the design of commit 3af6b8d: the top laid
out again from its RTL with the start-bound monitor of release 1.4 and a
fix of the ring stations at the end of ``rst_ring_n``, with the partition of
release 1.3 unchanged. Every figure here comes from one ``make signoff`` run
on a clean clone of that commit with the locked limits compared
(``runs/signoff-clean-7.rst``) unless it names another run. Later commits
add a bench check aimed at a surviving mutant, records and documents, and
change no file of the design, its constraints or flow. A second clean run,
of commit 57f5668 with that check, gave the same layout and figures, and 24
of 30 mutants at the top (``runs/signoff-clean-8.rst``).

Changes since 1.4
~~~~~~~~~~~~~~~~~

- The ring stations' transfer hold register (``cfg_addr``, ``cfg_data``)
  has no reset, so a ring reset during a transfer no longer loads 0x0000
  into slot 0 of a ``clk_dsp`` copy.
- The stations' status mirrors (the snapshot and its handshake, the
  copy-complete and branch-status synchronizers) are reset by ``rst_dsp_n``
  released on ``clk_ring`` by a new reset synchronizer, ``u_status_reset``,
  and run on through ``rst_ring_n``. A read in the first ``clk_ring`` cycle
  after a ring reset of any length returns the status of the last 16
  cycles.
- The monitor's RTL and bench are in ``rtl/`` and ``tb/``, and the top is
  laid out with them from the RTL by the layout scripts of release 1.3. The
  ECO of release 1.4 is kept in ``eco/`` outside the build and runs at
  commit 5954163.
- The outline, partition positions, grid and grid taps are those of
  release 1.3. The pins follow the new placement: the sample pins on the
  west edge lie at y = 60.5 to 291.5 um (111.7 to 339.4 um in release 1.3)
  and the first control pin moved by 0.9 um (``doc/integration.rst``).
- New bench cases ``ring_reset_transfer`` and ``ring_reset_reads``
  (``runs/rtl-ring-reset.rst``), and a check in ``pair`` that a
  ``rst_dsp_n`` ending in ``test_mode`` restarts the pair.
- ``doc/interface.rst``, "Clock domains and resets", gives a limit on a
  ring reset while ``clk_dsp`` is stopped.

Verdicts
~~~~~~~~

Neither level is signed off. Sign-off gives SIGNOFF OPEN at both levels:
``ubc_branch`` with 28 checks passed and the mutant bar open, ``ubc_top``
with 28 checks passed and the mutant bar and ``levels`` open (``levels``
follows the partition's verdict).
The locked limits were compared and passed (``lock``). DRC, LVS, antennas,
routing, timing in every mode and corner, IR, power, gate simulation,
equivalence, coverage and the die-outline goals passed at both levels.
Setup slack is +0.658 ns in the partition and +0.736 ns at the top, hold
+0.078 ns and +0.072 ns. Flat across both levels setup is +0.658 ns and
hold +0.072 ns, and ``clk_dsp`` reaches every register and SRAM within
3.269 ns with 0.412 ns of skew at slow. The IR drop of both levels at 1.25
times the workload is 0.387% on ``VDD_AON``, 0.213% on ``VDD_SW`` and
0.311% on ``VSS``. The block takes 100.04 mW on the workload and 62.93 mW
on ``VDD_AON`` with the pair off. Every project check passed in the same
run and failed on its bad input.

Open items
~~~~~~~~~~

- The mutant bar of 26 of 30: 24 of 30 at the top (23 before the later
  bench check) and 23 of 30 in the partition
  (``doc/verification.rst``).
- Behaviour beyond the start bound, where states can be lost, is not
  simulated.
- A ring reset while ``clk_dsp`` is stopped together with ``rst_dsp_n``, as
  at power-up, is not simulated.
- The instance count of about 120,000 against the estimate of 76,000.
- Not analysed: dynamic supply noise and test patterns.

Release 1.4
-----------

Release 1.4 of Tonalite-UBC is the design of commit 6227ede: the
start-bound monitor (``START_BOUND``, ``STATUS`` bit 11, cleared by
``FLAG_CLEAR`` bit 11) added to the routed top of release 1.3 as an ECO,
with the partition of release 1.3 unchanged. The RTL and bench changes were
patches in ``eco/`` that make applied to a copy of the sources, and the
ECO's scripts edited the routed database of 1.3 in stages
(``runs/eco-start-bound.rst``). Its figures come from one ``make signoff``
run on a clean clone of that commit with the locked limits compared
(``runs/signoff-clean-6.rst``). The ECO's scripts and patches run at commit
5954163; release 1.5 lays the top out again from the RTL and no longer uses
them.

Changes since 1.3
~~~~~~~~~~~~~~~~~

- ``ubc_start_monitor`` in the top: 12 flip-flops on ``clk_dsp``, the flag
  set when stream 0 starts a fifth subchannel within 12 cycles.
- The ECO added 67 cells (15 flip-flops, 50 gates and 2 buffers), removed 5
  dead gates, moved no cell of 1.3 and rerouted 146 nets, against targets
  of at most 80, 5, 0 and 180. The frozen check against the routed top of
  1.3 passed, 7 of 7.

Verdicts
~~~~~~~~

Neither level is signed off. Sign-off gives SIGNOFF OPEN at both levels,
``ubc_branch`` with 28 checks passed and ``ubc_top`` after the ECO with 29
passed, each open on the mutant bar (23 and 24 of 30), and the top also on
``levels``, which follows the partition's verdict. DRC, LVS and every
timing mode passed. Setup slack at the top stayed +0.527 ns and hold
+0.102 ns, and the monitor's new paths had +3.06 ns of setup at slow and
+0.15 ns of hold at fast (development build). Every project check passed
in the same run.

Release 1.3
-----------

Release 1.3 of Tonalite-UBC is the design of commit 0721fea: the partition
RTL that keeps every leaf state within the start bound, both levels laid
out in the outline that 52% starting utilization gives for it, the hand-off
views that ``make handoff`` builds from them, and the documents in
``doc/``. Every figure here comes from one ``make signoff`` run on a clean
clone of that commit with an empty build folder and the locked limits
compared (``runs/signoff-clean-5.rst``) unless it names another run. The
tag ``v1.3`` is on a later commit, which adds the records, the documents and
``make instance-count`` and changes no file of the design, its
constraints, flow or testbench. Release 1.2 stays buildable from its commit
(tag ``v1.2``).

Changes since 1.2
~~~~~~~~~~~~~~~~~

- The group-state rule is given in cycles. A group uses the state after the
  latest update whose pilot entered at least five cycles before its own,
  never later than the one two groups back, which for whole symbols is the
  n - 2 rule of earlier releases (:doc:`specification`, "Phase and gain
  loop").
- The sample stream accepts at most four subchannel starts in any 12
  ``clk_dsp`` cycles. This is a requirement on the FFT block
  (:doc:`integration`, "Sample stream"). Before, a ``sym_start`` was
  accepted in any valid cycle with no limit on how often.
- The phase loop keeps four slots for the states of leaves that were left,
  in age order, with each update in flight tagged with its slot. Release 1.2
  kept two.
- Each fetch of the state engine keeps its own copy of the write-back
  register's state from the read to the subchannel boundary, so that a leaf
  fetched while its state passes through the register never loads an older
  SRAM word.
- The seven cases of ``hazards_open`` pass and run in the sign-off bench,
  with new cases for pilot spacings of 1 to 6 cycles, returns after 2 to 7
  cycles and the worst case of the bound (``runs/rtl-leaf-slots.rst``).
- The partition grew from 18,269 to 20,628 cells after synthesis. Its core
  is 994.08 x 994.14 um at 52.0%, the die 1,003.68 x 1,001.70 um, and the
  top die 4,125.60 x 1,375.92 um (2.998:1). The locked die-area windows were
  derived again for this netlist, and the grid taps of the top's IR analysis
  follow the new grid (``runs/layout-route-slots.rst``).

Verdicts
~~~~~~~~

Neither level is signed off. Sign-off gives SIGNOFF OPEN at both levels:
``ubc_branch`` with 28 checks passed and the mutant bar open, ``ubc_top``
with 28 checks passed and the mutant bar and ``levels`` open
(``levels`` follows the partition's verdict). The locked limits were
compared and passed (``lock``). DRC, LVS, antennas, routing, timing in every
mode and corner, IR, power, gate simulation, equivalence, coverage and the
die-outline goals passed at both levels. Setup slack is +0.658 ns in the
partition and +0.527 ns at the top, hold +0.078 ns and +0.102 ns. Flat across
both levels setup is +0.527 ns and hold +0.078 ns, and ``clk_dsp`` reaches
every register and SRAM within 3.140 ns with 0.357 ns of skew at slow.
The
IR drop of both levels at 1.25 times the workload is 0.377% on ``VDD_AON``,
0.214% on ``VDD_SW`` and 0.311% on ``VSS``. The block takes 100.17 mW on the
workload and 63.04 mW on ``VDD_AON`` with the pair off.

The exit criteria of the same run: the four-state simulation of the final
netlist with the pair's outputs unknown passed (nothing unknown past the 116
clamps, two-branch output equal to the model, four-branch output equal
again after release and reset), and memory BIST passed in final-netlist
simulation within 6,564 cycles and reported each of the 24 faults put into
the SRAM models. Sign-off of both levels in every mode is not met, because
the mutant bar is missed. ``make handoff`` rebuilt every view from this run,
each LEF and Liberty view loaded, and the ten SDC cases timed within
0.9 ps of sign-off.

The routed design has 119,695 instances, four partitions and the top with
14 SRAMs, against the specification's estimate of about 76,000
(``runs/layout-route-slots.rst``, "Instances").

Open items
~~~~~~~~~~

- The mutant bar of 26 of 30, missed at 24 of 30 at the top and 23 of 30 in
  the partition, with the same survivors as before the layout
  (``doc/verification.rst``).
- Behaviour beyond the start bound, where states can be lost, is not
  simulated.
- The instance count of about 120,000 against the estimate of 76,000.
- Not analysed: dynamic supply noise and test patterns.

Release 1.2
-----------

Release 1.2 of Tonalite-UBC is the design of commit 8952051: both levels laid
out again in the outline that the specification's 52% starting utilization
gives for the RTL of release 1.1, the hand-off views that ``make handoff``
builds from them, and the documents in ``doc/``. The RTL, the testbench, the
constraints and the port budgets are those of release 1.1. Every figure here
comes from one ``make signoff`` run on a clean clone of that commit with an
empty build folder (``runs/signoff-clean-4.rst``) unless it names another
run. Release 1.1 stays buildable from its commit (tag ``v1.1``).

Changes since 1.1
~~~~~~~~~~~~~~~~~

- The partition's core is sized from the synthesized netlist at 52% again,
  in place of the frozen core of the RTL freeze: 965.28 x 967.68 um (51.8%
  after rounding to whole sites and rows, 57.4% before), die 974.88 x
  975.24 um. The top follows from the abstract: 4,010.40 x 1,338.12 um
  (2.997:1) with a 340.20 um strip (``runs/layout-52pct.rst``).
- Every position in both floorplans followed by query and formula. The
  grid taps that the top's IR analysis is given moved with the grid, and
  ``make check-grid-taps`` now holds the sign-off configurations to the
  routed grid.
- The partition's lower density target and timing-driven global placement
  were tried again at 52% and are kept, since together they give the most
  setup slack, fewer buffers and less power.
- ``make pictures`` also draws the placed picture of each level.

Verdicts
~~~~~~~~

Neither level is signed off. Sign-off gives SIGNOFF OPEN at both levels:
``ubc_branch`` with 27 checks passed and the mutant bar open, ``ubc_top``
with 27 checks passed and the mutant bar and ``levels`` open (``levels``
follows the partition's verdict). DRC, LVS, antennas, routing, timing in
every mode and corner, IR, power, gate simulation, equivalence, coverage and
the die-outline goals passed at both levels. Setup slack is +0.653 ns in the
partition and +0.930 ns at the top, hold +0.048 ns and +0.096 ns. Flat across
both levels setup is +0.653 ns and hold +0.049 ns, and ``clk_dsp`` reaches
every register and SRAM within 3.526 ns with 0.462 ns of skew at slow. The
IR drop of both levels at 1.25 times the workload is 0.381% on ``VDD_AON``,
0.205% on ``VDD_SW`` and 0.322% on ``VSS``. The block takes 97.55 mW on the
workload and 61.7 mW on ``VDD_AON`` with the pair off.

The exit criteria of the same run: the four-state simulation of the final
netlist with the pair's outputs unknown passed (nothing unknown past the 116
clamps, two-branch output equal to the model, four-branch output equal
again after release and reset), and memory BIST passed in final-netlist
simulation and reported each of the 24 faults put into the SRAM models.
Sign-off of both levels in every mode is not met, because the mutant bar is
missed. ``make handoff`` rebuilt every view from this run, each LEF and
Liberty view loaded, and the ten SDC cases timed within 0.9 ps of sign-off.

Open items
~~~~~~~~~~

- The mutant bar of 26 of 30, missed at 24 of 30 at the top and 23 of 30 in
  the partition, unchanged from 1.1 (``doc/verification.rst``).
- The seven cases of ``hazards_open``, unchanged from 1.1
  (``doc/design_review.rst``).
- Not analysed: dynamic supply noise and test patterns.

Release 1.1
-----------

Release 1.1 of Tonalite-UBC is the design of commit 28ece0f: both levels
from the RTL to GDS, the hand-off views that ``make handoff`` builds from
them, and the documents in ``doc/``. The tag ``v1.1`` is on a later commit,
which adds the records and the flat timing check of b52948d and changes no
file of the design, its constraints, flow or testbench. Every figure here comes from one
``make signoff`` run on a clean clone of that commit with an empty build
folder (``runs/signoff-clean-2.rst``) unless it names another run. That run
has the same layouts as the clean run of commit 45fecaf, which differs from
it only in the testbench. A later ``make signoff`` on a clean clone of the
tagged commit, fe274bc, built the same layouts, gave the same sign-off
figures and passed every project check (``runs/signoff-clean-3.rst``).

Changes since 1.0
~~~~~~~~~~~~~~~~~

Release 1.0 was commit 4b4b9ce (``runs/signoff-clean.rst``).

- The phase loop of the partition keeps up to two states that were left,
  each with its leaf, until the state engine takes them, and a leaf that
  comes back while its state waits is loaded from there. Eight of the ten
  hazard cases that failed on 1.0 pass and run in the sign-off bench
  (``runs/rtl-return-hazard.rst``).
- The equalizer's sine interpolation moved from stage 1 to stage 2, which
  gave back the setup slack that the slots had taken. Results and their
  cycles are unchanged.
- Each clamped scan output of the pair is driven through a buffer beside its
  clamp, so that the hand-off SDC of ``four_branch`` times within 1 ps of
  sign-off (it was 7.4 ps off).
- The partition's LEF obstruction ends at its outline.
- Flat timing also runs at the typical corner, which gives the chip the
  clock insertion and skew at typical, and it takes the port budgets from the
  hand-off SDC (``runs/signoff-clean-2.rst``, flat timing).

Verdicts
~~~~~~~~

Neither level is signed off. Sign-off gives SIGNOFF OPEN at both levels:
``ubc_branch`` with 27 checks passed and the mutant bar open, ``ubc_top``
with 27 checks passed and the mutant bar and ``levels`` open (``levels``
follows the partition's verdict). DRC, LVS, antennas, routing, timing in
every mode and corner, IR, power, gate simulation, equivalence, coverage and
the die-outline goals passed at both levels. Setup slack is +0.329 ns in the
partition and +0.739 ns at the top, hold +0.083 ns and +0.068 ns.

The exit criteria of the same run: the four-state simulation of the final
netlist with the pair's outputs unknown passed (nothing unknown past the 116
clamps, two-branch output equal to the model, four-branch output equal
again after release and reset), and memory BIST passed in final-netlist
simulation and reported each of the 24 faults put into the SRAM models.

Contents
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ran in the same ``make signoff``. Every LEF and Liberty
view loaded in the layout tool, each in a session of its own. Each written
SDC was read on its level's final netlist and the sign-off SPEF at the slow
and fast corners, and all ten cases gave the worst setup and hold slack of
the sign-off run within 1.6 ps with no unconstrained endpoint. The typical
SDC and Liberty views were written but not timed against sign-off here; the
flat timing check reads the typical SDC of the top. The UPF was read by the
layout tool and checked against the netlist by ``scripts/check_upf.py``:
every domain element, supply, isolation signal and clamped port resolved,
and each of the 116 outputs of branches 2 and 3 has its clamp. Each of these
checks failed on its bad input in ``tests/cases/``.

Open items
~~~~~~~~~~

- The mutant bar of 26 of 30, missed at 24 of 30 at the top and 23 of 30 in
  the partition. Four attempts with better tests were made;
  ``doc/verification.rst`` lists every survivor, the run that tried it and
  why it stays.
- Two limits of the leaf state pipeline for subchannels cut short by
  ``sym_start``, shown by seven cases of the run ``hazards_open``
  (``doc/design_review.rst``). They need a ``sym_start`` within a few
  subcarriers of the previous one.
- The partition's starting utilization, 57.4% against 52%.
- Not analysed: dynamic supply noise and test patterns.
