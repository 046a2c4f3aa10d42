A leaf that comes back within the loop latency
==============================================

The failing run ``hazards_open`` brings a leaf back within a few
subcarriers of leaving it, through ``sym_start`` restarts. On 9f4fdb8 ten of
its sixteen cases failed and the whole run ended with 340 failed checks, the
first of them in case 0:

.. code-block:: text

   value mismatch at symbol 11 subcarrier 0 (port cycle 4642): seen i 4096 q 4129
   leaf 16 subch 0 sym_start 1, expected i 4096 q 4154 leaf 16 subch 0

Cause
-----

The phase loop had one register for the state that was left at a boundary,
and the state engine one register for that state's leaf. A second boundary
before the first leaf's last update had landed overwrote both, so that
leaf's updates in flight were dropped and its state never reached the SRAM
(cases 6, 7 and 8). A leaf that came back before its final state had reached
the write-back register was loaded from the copy that its fetch had read
from the SRAM ten cycles earlier (cases 0 to 5 and 9).

Fix
---

Two commits changed the partition's RTL from these failures.

b0b12c7 loads a leaf that comes back while its state is still the outgoing
one from the phase loop's outgoing register, and its updates still in flight
then land in the active state. If the last of them lands one cycle after the
boundary, the first group takes it at the equalizer's stage 1, as the n - 2
rule already did within a sequence.

558d346 gives the phase loop two slots for states that were left (outgoing
and parked), each with its leaf, and moves the leaf tracking out of the state
engine. Each pilot in flight carries the slot that its update lands in, and
the tag follows the state when the slots move at a boundary. A slot is
offered to the state engine once no update of it is in flight, the older
slot first, and the state engine takes it only when its write-back register
is free, so a second write-back no longer overwrites one that a read had kept
from the SRAM. A load looks for its leaf in both slots before it uses the
write-back register or the SRAM copy.

Timing
------

The partition's sign-off of 558d346 missed setup at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.060473 ns (at least 0),
   u_phase_loop/update_out[5]$_DFF_PN0_/Q to u_equalizer/rise_c[4]$_DFF_P_/D;
   5 of 6329 endpoints miss, by 0.208 ns in all

A loop update that lands one cycle late reaches the equalizer's
``group_phase`` in stage 1, through the slot selection, the phase adder and
the sine table's interpolation product. 45fecaf moves that product to stage
2, where it has a register on each side: stage 1 now registers the table's
point and step with the fraction of the angle. The results and their cycles
are the same. The partition's sign-off slack check on a layout of 45fecaf
then passed with +0.329 ns setup and +0.083 ns hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 9f4fdb8
     - b0b12c7
     - 558d346
     - 45fecaf
   * - ``hazards_open`` cases failing alone
     - 0 to 9
     - 6, 7, 8
     - 7
     - 7
   * - ``hazards_open`` run whole
     - 340 failed checks
     - 136 value mismatches
     - 5 value mismatches (cases 5 and 7)
     - 5 value mismatches (cases 5 and 7)
   * - twelve sign-off bench entries
     - pass
     - pass
     - pass
     - pass
   * - partition cells, registers (synthesis)
     - 18,409, 2,934
     -
     - 19,724, 2,999
     - 18,269, 3,019
   * - partition setup and hold slack at sign-off
     - +0.307 ns, +0.074 ns (``signoff-clean`` of 4b4b9ce)
     -
     - -0.060 ns, not read
     - +0.329 ns, +0.083 ns

The bench figures come from ``make sim`` in the simulator on each commit.
The figures of 558d346 come from a ``make signoff`` run of that commit that
was stopped after the partition's sign-off had failed on slack, those of
45fecaf from its synthesis and layout and ``signoff run --only slack`` on
that layout.

What stays open
---------------

Cases 5 and 7 bring the leaf back two and four cycles after its last pilot
entered the equalizer. That pilot's update lands six cycles after it entered,
and the equalizer takes a late update one cycle after its input register at
most, so the first group of the returning subchannel is derotated with the
state before that update. Probing the equalizer in case 7 showed phase 65,528
against the model's 65,526 in branch 2 (and 65,513 against 65,508 in branch
0), where only one word of branch 2 differs by one LSB after rounding. Case 5
passes when run alone. By the same timing its first group lacks one update
too; that was not probed, and the difference shows in the output words only
in the whole run. Three leaves that leave within about six cycles, while
the oldest one's last update is in flight, lose the oldest state, since there
are two slots. The hazard cases that pass on 558d346 joined the sign-off
``hazards`` run. Cases 5 and 7 stay in ``hazards_open`` as its cases 0 and
1, beside five new cases of both limits, which fail
(``doc/verification.rst``, failing run). Both limits are listed in
``doc/design_review.rst``.
