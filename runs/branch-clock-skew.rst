Bounded clock skew in the partition
===================================

The flat clock check of both levels (``make check-clock-tree``) gave 0.83 to
0.91 ns of skew at the slow corner on the first designed top, against the
limit of 0.7 ns. The partition's registers arrived at 2.60 to 2.78 ns and the
top's at 2.73 to 2.98 ns, but the partition's SRAM clock pins at 2.07 to
2.32 ns. Sign-off's own skew figure counts registers only, so it did not show
this.

Cause
-----

The tree builder ran without a bound on skew and spent it on the SRAM read
paths, clocking each SRAM from a shallow leaf. In the routed partition at the
slow corner:

.. code-block:: text

   0.48         network latency u_state_engine/u_state_sram.u_macro/A_CLK
           1.24 network latency u_equalizer/h_q[4]$_DFF_P_/CLK
   0.48    1.24 latency
           0.76 skew

Fix
---

``CTS_ARGS`` in ``flow/ubc_branch/config.mk`` now bounds the tree's skew
with ``-max_skew 0.15`` and repeats the stock flags with the leaf fanout
of 8. The run was made from the working tree in a build folder of its own,
with the synthesis views changed to the platform's Liberty at the same time
(commit b652efa), so the before and after columns differ in both.

.. list-table::
   :header-rows: 1

   * - partition, routed
     - before (e99fd12)
     - after (047a510)
   * - SRAM clock pins, slow
     - 0.53 to 0.75 ns
     - 1.05 to 1.09 ns
   * - latest register, slow
     - 1.24 ns
     - 1.25 ns
   * - spread with derates, slow
     - 0.76 ns
     - 0.29 ns
   * - sign-off setup slack, func, slow
     - +0.665 ns
     - +0.853 ns
   * - sign-off hold slack, func, fast
     - +0.086 ns
     - +0.074 ns
   * - sign-off clock skew (registers)
     - 
     - 0.149 ns

Sign-off ran ``slack``, ``clocks`` and ``electrical`` on both, all passing.
The SRAM read paths were not looked at one by one; the worst setup slack of
the partition rose. The flat check of both levels with this partition is in
the top's records.
