Clock trunk, partition feeds and the balance of the two levels
==============================================================

The stock clock tree step built ``clk_dsp`` as one tree from the pin at the
southwest corner, with the four partition clock pins and the grant SRAMs
among its 3,072 sinks:

.. code-block:: text

   [INFO CTS-0901]  Latency 688.6 - 2103.1 ps, skew 1414.5 ps, largest slew at a register 103.9 ps, wire 96779 um

That alone misses the 0.7 ns skew over both levels, so the top's tree is now
built by ``flow/ubc_top/clock_trunk.tcl`` (before the tree step) and
``flow/ubc_top/post_cts.tcl`` (after it).

Structure
---------

A chain of ``sg13g2_buf_16`` at most 480 um apart runs from the ``clk_dsp``
pin up to the middle of the strip (y = 173.88 um) and east to the hub buffer
at the centre of the core. From the hub an H of buffers feeds the four
partition clock pins: one branch each way to the middle of a partition pair,
then one run to each pin, ending 12 um below it. Both pairs get the same
number of stages (2 on each branch, 2 on each run), so the four pins are
clocked within 5 ps of each other. A third output of the hub drives the root
of the tree that the tree builder makes for the top's registers and SRAMs.
The trunk and feeds (22 buffers) are placed by the script, legalized and
fixed, kept from repair, and routed on Metal4 and Metal5 with twice the
width and spacing there (``set_routing_layers -clock`` in ``fastroute.tcl``
and a non-default rule).

Gated registers
---------------

The first build gave the 42 nets behind clock gates their trees in the same
run as the root trees, and the gated registers came out 0.5 to 1.1 ns after
the others (placement estimates, slow corner):

.. code-block:: text

   Clock test, slow: top registers 1.937 to 3.075 (mean 2.196, 3066), ...

We build the gated nets' trees first, in a run of their own, so that the
root trees count the time behind each gate. The top's registers then lay
between 2.157 and 2.272 ns. That second run leaves some buffers of the gated
trees with all of their gate's registers (up to 39, sign-off's
``electrical`` failed 16 pins over the fanout limit of 8), so
``post_cts.tcl`` gives each such buffer copies on the same input, each with
at most 8 loads (18 copies in the final run).

Level balance
-------------

A partition's registers are clocked at its pin's arrival plus the
``max_clock_tree_path`` of its Liberty view. ``post_cts.tcl`` brings the
middle of the top's register span and that of the partitions' registers
together at the slow corner, one ``buf_16`` at a time between the hub and the
top's root (or in front of the last buffer of each feed, if the partitions
were the earlier ones). In one run this took 5 buffers (gap 0.463 ns down to
-0.037 ns); in the final run the tree builder had already delayed the top's
tree to save hold cells, and the first buffer was taken back (gap 0.016 ns).

Results
-------

A build folder of its own (flow logs under
``ubc_top/flow/logs``, flat check under ``ubc_top/flat``).

.. list-table::
   :header-rows: 1

   * - clk_dsp over both levels
     - slow
     - fast
   * - stock tree, tree builder's own figure (top level only)
     - 0.69 to 2.10 ns, skew 1.41 ns
     -
   * - after the tree and balance, placement estimate
     - 2.540 to 2.708 ns, spread 0.167 ns
     - 1.091 to 1.191 ns, spread 0.100 ns
   * - final report, partitions by their Liberty view
     - 2.632 to 2.913 ns, spread 0.281 ns
     - 1.157 to 1.290 ns, spread 0.133 ns
   * - flat, every register of both levels (12,298), extracted wires
     - insertion 2.913 ns, skew 0.296 ns
     - insertion 1.290 ns, skew 0.133 ns
   * - limit
     - 5.1 ns, 0.7 ns
     - 5.1 ns, 0.7 ns

The flat figures come from a check of the flat arrivals at the registers
alone, which was later replaced by ``make check-clock-tree``
(``scripts/check_clock_tree.py``). That check also counts the SRAM clock pins
of both levels, and on this layout it read 0.83 to 0.91 ns of skew at the
slow corner, from the partition's early SRAM clocks
(``branch-clock-skew.rst``). The extraction here is the flow's nominal one,
not sign-off's corner-scaled one. ``clk_ring``
has its own tree (577 registers, skew about 25 ps by the tree builder); the
flat check records its registers but holds only ``clk_dsp`` to the limits.
