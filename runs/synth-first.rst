First synthesis of both levels
==============================

We synthesized both levels as soon as the RTL was complete, with
``make synth``: the slow corner (slow_1p08V_125C), the functional SDC of
each level (``ubc_branch.func``, ``ubc_top.four_branch``), every register
kept under its own name and polarity, and the units of the plan kept as
modules so that their cells can be counted. The partition was built at its
default ``SMOOTH_TAPS`` of 4, and the top with the partition as a black box.
Both met the clock by the synthesis estimate of the layout::

   ubc_branch: [FLOW-040] 16898 cells, 2334 of them registers, area 443505.6;
     the clock of 7.27 ns is met with 0.07 ns to spare
   ubc_top:    [FLOW-040] 14241 cells, 3642 of them registers, area 463434.3;
     the clock of 7.27 ns is met with 0.12 ns to spare

The figures below are standard cells, buffers and ties included. The three
SRAMs of the partition, the two of the top and the four partition instances
are left out, and so are the hold cells, which repair adds later.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - unit
     - plan
     - synthesized
     - note
   * - ``ubc_branch_in``
     - 300
     - 523
     - 443 of its 480 registers are the sample delay line
   * - ``ubc_state_engine``
     - 900
     - 599
     -
   * - ``ubc_coef_store``
     - 400
     - 468
     -
   * - ``ubc_pilot_est`` (4 taps)
     - 4,000
     - 1,121
     - the plan's 800 cells a tap does not hold, see below
   * - ``ubc_equalizer``
     - 7,000
     - 11,495
     - the four products and the derotation
   * - ``ubc_phase_loop``
     - 1,600
     - 2,113
     -
   * - ``ubc_mbist``
     - 600
     - 347
     -
   * - ``ubc_cfg_sink``
     -
     - 75
     -
   * - the partition's own (reset synchronizer, wrappers, clock gates)
     -
     - 154
     -
   * - total
     - 16,000
     - 16,895
     - 5.6% over

Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - unit
     - plan
     - synthesized
     - note
   * - ``ubc_sample_in``
     - 400
     - 217
     -
   * - ``ubc_grant_loader``
     - 400
     - 1,022
     - 361 registers: the port register, the two-word skid and the read
       capture of both grant SRAMs
   * - ``ubc_burst_seq``
     - 900
     - 490
     -
   * - ``ubc_combiner``
     - 7,000
     - 10,182
     - with ``ubc_reciprocal``, 2,145 registers
   * - ``ubc_pair_ctrl``
     - 150
     - 49
     -
   * - ``ubc_clamp`` (two)
     - 130
     - 134
     -
   * - ``ubc_ring_node`` (five)
     - 1,500
     - 1,460
     - station 4 is 427, each branch station about 258
   * - ``ubc_tap``
     - 400
     - 240
     -
   * - ``ubc_mbist``
     - 600
     - 314
     -
   * - the top's own (reset synchronizers, configuration copy, wrappers)
     -
     - 127
     -
   * - total
     - 12,000
     - 14,235
     - 19% over

Two units carry the excess at both levels: the equalizer and the combiner
are each about 3,000 to 4,500 cells over their budget, and the rest of each
level is under its budget.

Size of the partition
---------------------

The partition was then synthesized at each value of ``SMOOTH_TAPS`` that the
specification accepts, on the RTL as it stood after the first edits
(``make synth BRANCH_PARAMETERS=SMOOTH_TAPS=N``, one build folder each):

.. list-table::
   :header-rows: 1

   * - ``SMOOTH_TAPS``
     - cells
     - registers
     - slack (ns)
   * - 2
     - 16,484
     - 2,300
     - 0.13
   * - 3
     - 17,276
     - 2,326
     - 0.09
   * - 4
     - 16,832
     - 2,346
     - 0.16
   * - 5
     - 17,611
     - 2,374
     - 0.13
   * - 6
     - 17,747
     - 2,398
     - 0.09

The size does not follow the tap count, because the scale ``R_T`` of the
smoothed sum is a power of two at 2 and 4 taps and a true product at 3, 5
and 6. At 2 taps the pilot estimator is 736 cells, against 1,121 at 4 and
about 1,700 to 2,050 at the other values, and the equalizer (11,749) and the
phase loop (1,838) make up most of the partition at every value.

We set ``SMOOTH_TAPS`` to 2, which comes nearest 16,000. The default in
``rtl/ubc_branch.v`` must become 2, since the top builds the default. Even
there the partition is 3% over the estimate, so the planned size of the
partition is corrected to 16,500 cells and that of the top to 14,200. Both
stay well under the specification's ceilings (32,000 and 24,000).

Unchecked
---------

Slack here is the synthesis estimate with ideal clocks, not a timing of the
layout. Synthesis warns once at each level (MAP-008) that the test-mode
multiplexer of a reset synchronizer is built of gates, because the kit has
no cell with three pairs. It can glitch only when ``test_mode`` and the
reset change together, which a static ``test_mode`` never does. The top also
warns (SV-265) that the reset pins of branches 2 and 3 follow a register,
``pair_rst``, which the partitions synchronize again.
