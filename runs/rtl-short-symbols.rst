Short subchannels and restarted symbols in the partition
========================================================

The bench run ``short_symbols`` restarts symbols after a cut subchannel
(fifteen cases, ``+short_case=N`` runs one alone) and checks the rule of
"Short subchannels and restarted symbols" in the specification. The bench,
model and specification of that run were taken from the testbench's working
branch and are not part of this branch. On the RTL of db5d043 cases 1, 2,
3, 5, 6, 8, 11, 12 and 13 failed, and the run ended with 1,466 value
mismatches:

.. code-block:: text

   value mismatch at symbol 12 subcarrier 64 (port cycle 5697): seen i 3913 q -4259 leaf 6 subch 2 sym_start 0, expected i 3742 q -4410 leaf 6 subch 2
   value mismatch at symbol 23 subcarrier 0 (port cycle 10782): seen i 0 q 0 leaf 24 subch 0 sym_start 1, expected i 3915 q 4271 leaf 24 subch 0
   value mismatch at symbol 21 subcarrier 4 (port cycle 9794): seen i -4134 q -4119 leaf 21 subch 0 sym_start 0, expected i -4134 q -4126 leaf 21 subch 0

Causes and fixes
----------------

We found four faults in the partition, each fixed in a commit of its own.

Shadows overwritten (cases 1, 2, 11, 12, commits d8490d2 and 0328353).
The state engine and the coefficient store each had one shadow, written at
edge 6, and the estimator one C for the equalizer. A subchannel shorter
than the distance to its consumer had them overwritten by the next fetch,
so it used the next subchannel's coefficient and the next boundary found no
descriptor and sent zeros. Each descriptor now moves along a line of its
own (8 stages in the state engine, 4 in the coefficient store and 4 for the
equalizer's C) and is taken from the last stage. The continue decision is
made at the boundary against the active leaf, and a boundary that continues
keeps a leaf whose final state has not come back yet.

Stale state after a quick return (case 3, commit 561a49e). A leaf that left
at one boundary and came back a few cycles later was fetched before its
final state reached the write-back register. The boundary now checks the
write-back register again and loads from it when it holds the leaf.

Group state across a cut (cases 5 and 13, and the rest of 1, 2 and 12,
commit 20a2a0e). A pilot can follow the one before it by a single cycle,
so the update of pilot n - 2 was still in flight and the group got the
state before it. The loop now takes that update as it lands, in the
pilot's own cycle or, one cycle later, straight into the equalizer's
stage 1.

Coefficient read before its write-back (cases 6 and 8, commit bcfd205).
The coefficient store now forwards the estimator's held write-back to the
head of its line when the address matches and the write was pending or
landed after that head's read. A restart right after pilot 28 asks for C in
the cycle that H7 is formed, and the estimator passes H7 on itself then.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - db5d043
     - 0328353
   * - ``short_symbols`` cases failing alone
     - 1, 2, 3, 5, 6, 8, 11, 12, 13
     - none
   * - value mismatches in the bench, both levels
     - 1,466 (``leaf_patterns`` then ``short_symbols``)
     - 0
   * - partition cells, registers (synthesis)
     - 16,432, 2,308 (``signoff-final``)
     - 18,412, 2,934
   * - partition die area, goal at most 859,718 um2
     - 859,717 um2 (``signoff-final``)
     - 951,210 um2
   * - setup and hold slack, layout flow's finish report
     - not run on this build
     - +0.469 ns, +0.067 ns

The figures of 0328353 come from ``make synth`` and the partition's layout
to ``6_final.def`` on that commit, and from the bench of both levels through
the sign-off command with the testbench branch's bench files in place.

Open
----

Both levels still fail the bench on one line in each of the two runs that
chain a second test (``pair`` then ``mode_phases``, ``leaf_patterns`` then
``short_symbols``): ``grant_ready is not low during rst_dsp_n``. The second
test asserts ``rst_dsp_n`` at the falling clock edge on which the bench's
output check samples, so the check runs before the asynchronous reset has
cleared ``grant_ready`` in the same time step. With the reset asserted 1 ns
later in a copy of the bench, both runs pass with no error on this RTL. The
fix belongs in the bench.

The die grows past its outline goal, because the outline follows the
synthesized area at 52% starting utilization and the lines add about 630
registers.

The sign-off command's equivalence and RTL checks passed on the routed
partition of 0328353 (``--only lock,design,bench,equiv,rtl``). The RTL
check notes that 309 of its 9,570 compare points (``u_equalizer.base_c``
and others) rest on 20,000 random cycles rather than a proof. Sign-off
timing with parasitics, coverage and mutants were not run on this build.
