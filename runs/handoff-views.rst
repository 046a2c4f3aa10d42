Hand-off views
==============

``make handoff`` collects what chip integration needs from both routed
levels into one folder, ``build/handoff`` by default, and checks that it
loads and times like sign-off. It reads the routed databases, the
partition's views and both levels' sign-off runs as ``make signoff`` leaves
them, and rebuilds none of them. The run below was
``make handoff HANDOFF_DIR=build/handoff-h/out`` at commit 84ce9d8 with the
hand-off files not yet committed, on the build whose sign-off runs
``signoff-final.rst`` records. It took 1 min 11 s, and 37 s with ``-j2``
(two sessions of two threads each).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - files
     - contents
     - taken from
   * - ``ubc_top/ubc_top.gds``, ``.def``
     - the top's layout, partitions merged into the GDS
     - the top's flow results
   * - ``ubc_top/ubc_top.v``, ``ubc_top.lvs.v``
     - netlist for simulation, without the fill cells (the only cells
       without a signal pin); netlist for LVS with every cell and the
       supplies
     - written from ``6_final.odb``
   * - ``ubc_top/ubc_top_{slow,typ,fast}.spef``
     - extraction of each corner
     - the top's sign-off run
   * - ``ubc_top/ubc_top.lef``, ``ubc_top_{slow,typ,fast}.lib``
     - the top's abstract, one Liberty view per corner
     - ``flow/handoff/top_abstract.tcl``, one session a corner
   * - ``ubc_branch/ubc_branch.lef``, ``.gds``, ``ubc_branch_*.lib``
     - the partition's abstract
     - ``build/ubc_branch/views``
   * - ``ubc_branch/ubc_branch.v``, ``ubc_branch.lvs.v``,
       ``ubc_branch_*.spef``
     - the partition's two netlists, as for the top, and its extraction of
       each corner
     - ``6_final.odb``, the partition's sign-off run
   * - ``*/sdc/LEVEL.MODE.CORNER.sdc``
     - constraints of every mode at every corner, port budgets as numbers
     - ``flow/handoff/resolve_sdc.tcl``
   * - ``upf/ubc_top.upf``, ``manifest.txt``
     - power intent; sha256 of every file, the commit and whether the tree
       was clean (it was not, in this run)
     - ``upf/``, ``scripts/handoff_manifest.py``

Constraints
-----------

The mode files in ``constraints/`` count the port budgets from the mean
clock arrival at the port registers, through a helper that only the sign-off
installation has, which after the tree names a reference pin inside the
layout. We read each mode's SDC on the final database with one corner's
libraries and extraction, write it back, and replace every reference pin by
its clock arrival at that corner. The result stands alone: it names no pin
for a budget and sources nothing.

The first version added the early arrival to the output budgets. The
partition's ``func`` SDC then failed by 2.2 ns on ``cfg_complete``, because a
later capture leaves the outside less time, so the arrival must be
subtracted. With that sign the top still read 165 ps low at the slow corner
on ``scan_out[13]``, whose budget had taken the early arrival. The timer
takes the late arrival for ``-max`` and the early one for ``-min``, on
outputs as on inputs, and with that every case matched.

.. list-table::
   :header-rows: 1

   * - setup, slow corner (ns)
     - sign-off
     - early arrival added
     - early arrival subtracted
     - final
   * - ``ubc_branch`` ``func``
     - +0.8535
     - -1.3267
     - 
     - +0.8534
   * - ``ubc_top`` ``four_branch``
     - +0.8868
     - 
     - +0.7215
     - +0.8872

Each written SDC is then read alone on the hand-off netlist and extraction
of its level at the slow and fast corners. The check fails beyond 5 ps from
the worst slack in the sign-off run's ``setup.rpt`` and ``hold.rpt``
(recovery and removal included), on an endpoint without a path, or on a
driver without parasitics other than a tie cell. The unconstrained list of
the timer also holds the partition's 31 registers behind its ``clk_ring``
inputs, which ``set_max_delay`` bounds, so an end counts only when no path
reaches it. The top's netlist has four tie-low outputs without parasitics.

.. code-block:: text

   PASS ubc_branch func slow: setup +0.8534 (sign-off +0.8535), hold +0.2357 (sign-off +0.2356)
   PASS ubc_branch func fast: setup +1.9416 (sign-off +1.9417), hold +0.0741 (sign-off +0.0741)
   PASS ubc_branch scan_shift slow: setup +14.4494 (sign-off +14.4489), hold +0.2357 (sign-off +0.2356)
   PASS ubc_branch scan_shift fast: setup +15.4416 (sign-off +15.4417), hold +0.0741 (sign-off +0.0741)
   PASS ubc_top four_branch slow: setup +0.8872 (sign-off +0.8868), hold +0.2974 (sign-off +0.2982)
   PASS ubc_top four_branch fast: setup +2.8527 (sign-off +2.8527), hold +0.1025 (sign-off +0.1027)
   PASS ubc_top two_branch slow: setup +0.8872 (sign-off +0.8868), hold +0.2974 (sign-off +0.2982)
   PASS ubc_top two_branch fast: setup +2.8527 (sign-off +2.8527), hold +0.1025 (sign-off +0.1027)
   PASS ubc_top scan_shift slow: setup +21.6087 (sign-off +21.6087), hold +0.1866 (sign-off +0.1872)
   PASS ubc_top scan_shift fast: setup +22.9683 (sign-off +22.9682), hold +0.0568 (sign-off +0.0568)

The largest difference is 0.8 ps, in the top's slow hold.

Abstract and loads
------------------

The top's Liberty views are written like the partition's, each in a session
with that corner's libraries alone (the partition's view of the same corner
among them), from the ``four_branch`` SDC of the corner without its
``set_driving_cell`` lines, with zero source latency. They differ by corner
as they must. The clock tree arcs at ``clk_dsp`` (first table entry) are
1.131 and 1.415 ns fast, 1.626 and 2.001 ns typical, and 2.520 and 3.059 ns
slow. Every LEF and Liberty view then loads alone:

.. code-block:: text

   loaded .../ubc_top/ubc_top.lef: ubc_top, 283 pins, 3824.16 x 1273.86 um
   loaded .../ubc_branch/ubc_branch.lef: ubc_branch, 124 pins, 928.32 x 926.1 um
   loaded .../ubc_top/ubc_top_slow.lib: ubc_top, 280 pins, library ubc_top_slow
   loaded .../ubc_branch/ubc_branch_slow.lib: ubc_branch, 122 pins, library ubc_branch

(the typical and fast views alike). The LEFs count the supply pins (three
at the top, two in the partition), which the Liberty views leave out.

Power intent
------------

The layout tool's UPF reader takes ``upf/ubc_top.upf`` on the top's
netlist, but it also takes ``tests/cases/upf_bad.upf``, whose switched
domain holds the wrong partitions and whose supply port does not exist,
without a warning. ``scripts/check_upf.py`` therefore resolves the UPF on
the LVS netlist itself: every element, supply port and net, each domain's
supplies, the isolation signal, and a clamp-low gate on ``VDD_AON`` for
every output bit of the pair.

.. code-block:: text

   domain PD_AON: 186019 instances on VDD_AON and VSS
   domain PD_SW: 2 instances on VDD_SW and VSS
   isolation iso_pair: 116 clamp gates on the outputs of PD_SW, u_pair_ctrl/pair_iso resolves to u_pair_ctrl/_041_.Y
   PASS .../upf/ubc_top.upf on ubc_top.lvs.v: 0 faults

``u_pair_ctrl/_041_`` is the gate that forms ``pair_iso`` from ``iso_q`` and
``test_mode``. The 116 gates are the 58 outputs of each of the two
partitions.

Inputs and bad cases
--------------------

Before anything is copied, each sign-off run's layout must equal the
routed DEF from ``DIEAREA`` on (sign-off writes its own header), the
partition's views must carry the hash of its routed DEF, and the top must
have been routed on exactly those views. After the coming relayout, ``make
signoff`` must run again before ``make handoff``, and this fails until it
has. Each check fails on its own case in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``handoff_view_bad.lib``
     - fails to load: a group has no end
   * - ``handoff_branch_bad.sdc``
     - setup off by -933.4 ps, hold by -1065.8 ps, 8 unconstrained
       endpoints (the scan outputs)
   * - ``upf_bad.upf``
     - 65 faults, among them ``VDD_SWITCH`` and every output of
       ``u_branch1`` without a clamp
   * - ``handoff_stale.def``
     - layouts differ at line 1
   * - ``handoff_stale_views.sha``
     - 2 views fail their hash

Not checked
-----------

The typical-corner SDCs and Liberty views are written but not timed, since
sign-off gives no typical figure to compare with. The SRAMs' supply pins
have escaped names that the UPF script does not read, so their supplies are
not checked there. The timing model leaves out exceptions that have
``-through`` or ``-to`` (the layout tool warns of this), so the top's
Liberty views may be tighter than the layout. Nothing here simulates the
netlists or runs LVS on the LVS netlists, and the top's GDS was opened once,
by hand, only to see that the partition cell in it is not empty.
