ECO of the start-bound monitor on the routed top of release 1.3
=================================================================

Release 1.4 adds ``ubc_start_monitor`` and the three crossing bits of
``START_BOUND`` to the top as an ECO on the routed top of release 1.3. The
RTL change is ``eco/rtl.patch``: 87 lines added and 20 removed, a new
module of 44 lines and widths and parameters in ``ubc_top``,
``ubc_cfg_sink`` and ``ubc_ring_node``. Synthesis of the patched top gives
14,132 cells against 14,113, with 15 more registers. ``make eco-layout``
runs the ECO in four stages, each saved as a database under
``build/eco/flow/results/ihp-sg13g2/ubc_top/eco`` at four threads:

#. ``eco/edit.tcl`` (``eco_1_grt.odb``): the patch of
   ``eco/patch_netlist.py``, placement of the new cells with every start
   cell locked, and the incremental global route of the nets they touch;
#. ``eco/route.tcl`` (``eco_2_route.odb``): detailed routing and antenna
   rounds;
#. ``eco/fill.tcl`` (``6_1_fill.odb``): fill and supply connections;
#. the layout flow's last stage on that database: the top's hold ECO of
   release 1.3 (``flow/ubc_top/eco.tcl``), the final report with the top's
   final checks, and the GDS merge.

The figures below are from the ECO's first complete run in the
development build, on the scripts of commit 6227ede.

The patch
---------

The script reads the flat netlist of the patched synthesis and a dump of
the routed database. Every register of the netlist that the database lacks
is new (15), and ``u_ring4/ring_out_data[3]`` is named as changed in
``eco/eco.mk``: the station's read mux gains ``STATUS`` bit 11, and that
register sends bit 11 of a read word. Sign-off's ``equiv`` check proves
the result equal to the patched netlist, so a changed register left out of
the list would fail there.

Each cone is traced back from the register's inputs to a register, a port,
a macro pin, or a net that also feeds an unchanged register of the
database, and that net of the database (or a net of its buffer tree) is
used in its place. A net already at the fanout limit of 8 gets a new
buffer that takes over its two loads nearest the new cell.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - count
   * - new flip-flops (12 of the monitor, ``FLAG_CLEAR`` bit 11, the
       ``clk_dsp`` snapshot's bit 42, station 4's bit 42), as scan flops
     - 15
   * - new gates of the cones (the count and compare, the clear, the new
       read mux of ``ring_out_data[3]``)
     - 50
   * - buffers on full nets (``u_ring4/position[1]``, ``u_ring4/frame_read``)
     - 2
   * - new clock buffers
     - 0
   * - dead gates of the old read mux, removed (``u_ring4/_372_`` to ``_376_``)
     - 5
   * - decap cells taken out for room around the new cells
     - 214
   * - nets that the patch touches, and nets whose wires were destroyed
     - 126 and 121

Each new flip-flop takes a leaf of its own clock with spare fanout: the
monitor's 12 flops leaves of the ungated ``clk_dsp`` tree, the ``FLAG_CLEAR``
bit a leaf of the register's gated clock, the snapshot bits leaves of the
snapshot gates of ``u_cfg_sink`` and ``u_ring4``. No leaf drives more than
8 loads and no clock buffer was added. The 14 ``clk_dsp`` flops join a
``clk_dsp`` chain ahead of ``u_cfg_sink.slot[1].value[4]`` and the station's
bit joins the ``clk_ring`` chain ahead of ``u_ring4/slot[0].value[2]``, each
taking scan enable from a buffer with spare fanout. The scan shift
simulation measures chains 16 and 19 at 1,022 and 578 flops.

Placement and routing
---------------------

Cells whose planned places fall together are spread over slots of a flop's
width and a row before legalization. The area of the monitor, in the south
strip at about x 1,530 to 1,710 um and y 220 to 350 um, is dense, and 3
cells were still legalized over 12 rows away, the farthest 69.1 um
(``u_start_monitor/history[9]``). The new paths have slack to spare, so
this was left.

The incremental global route of the 121 nets left an overflow of 8 after
its first pass and rerouted them with their neighbours (GRT-0752).
Detailed routing ended with 0 violations, and the first antenna round
found none. The top's hold ECO found a worst hold slack of 0.144 ns at fast
on the flow's extraction, above its margin of 0.11 ns, and repaired
nothing. The top's final checks passed: scan enable reaches 3,700 of 3,700
scan inputs (3,685 in release 1.3) with a largest fanout of 8.

An earlier trial of the script chose scan enable nets by the database's
fanout alone, put 10 of the new flops on one net, and the final checks
failed on a scan-enable fanout of 15. The script now counts the loads it
adds.

Frozen check and targets
------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 5 changes
           note: clock_tree: frozen.except allows 15 changes

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - figure
     - target (``signoff/ubc_top_eco.toml``)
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

The targets were set from the patch before the ECO's first run: 67 cells of the
plan and up to 13 hold cells, the 5 dead gates, no start cell moved, and
the 121 rerouted nets with the neighbours that the router rips up. The check
does not count fill and decap cells, so the 214 decap cells taken out for
room are in no figure.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off, top, worst mode
     - release 1.3 (0721fea)
     - after the ECO
   * - setup, slow
     - +0.527 ns
     - +0.527 ns
   * - hold, fast
     - +0.102 ns
     - +0.102 ns

The worst paths of the top are where they were. The new paths, timed by
the router's timer on the ECO's database with sign-off's extraction of the
development build in ``four_branch``: setup at slow +3.06 ns into
``u_start_monitor/flag`` (from ``u_sample_in/smp_sym_start[0]`` through the
sample input's position logic and two new gates), +6.13 ns on the
``clk_dsp`` to ``clk_ring`` snapshot bit against its 7.27 ns maximum delay,
+36.4 ns into ``u_ring4/ring_out_data[3]``; hold at fast +0.15 ns into
``u_start_monitor/history[6]``.

What was not done
-----------------

The clock tree's leaves were chosen by distance and spare fanout, not by
arrival; the flat clock check (``check-clock-tree``) judges the result.
Nothing was tried to bring the three far cells closer, since room would
have meant moving start cells.
