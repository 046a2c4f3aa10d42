Every sym_start spacing: four slots and the group-state rule in cycles
=====================================================================

Release 1.2 kept seven cases outside the sign-off bench, in the failing run
``hazards_open``. Each brings a leaf's pilots or its return within a few
cycles of one another through ``sym_start`` restarts, and each broke one of
the rules "group state" and "later reads" of the specification as they were
first written: a group uses the state after update n - 2 "even when the
next pilot comes one cycle after the last one of the cut subchannel", and
the next fetch of a leaf sees every update "however soon they follow".

Before
------

On the RTL and bench of release 1.2 (c4051c7), each case run alone in the
simulator (``+test=hazards_open +hazard_case=N``) gave:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - case
     - sequence
     - first mismatch, words that differ
   * - 0
     - A cut after pilot 28, a symbol of one subcarrier of B, A
     - none alone or whole
   * - 1
     - A cut after 30, symbols of one subcarrier of B and of C, A
     - none alone. Run whole: symbol 16 subcarrier 0, Q 5075 where 5093 is
       expected
   * - 2
     - B, C and D whole on subchannel 0, A cut after pilot 28, symbols of
       one subcarrier of B, C and D, then A to D on subchannels 1 to 4
     - symbol 24 subcarrier 36 (leaf 48), Q 4096 where 4118 is expected,
       12 words
   * - 3
     - as case 2 with A whole and symbols of two subcarriers
     - symbol 32 subcarrier 68 (leaf 53), I -4204 and Q 4048 where -4217
       and 4078 are expected, 12 words
   * - 4
     - A cut after pilot 28, a symbol of one subcarrier of A, A
     - symbol 35 subcarrier 0, Q 4127 where 4133 is expected, 8 words
   * - 5
     - A whole on subchannel 0, three symbols of one subcarrier of A, A
     - symbol 39 subcarrier 0, Q 4523 where 4531 is expected, 9 words
   * - 6
     - as case 5 with symbols of two subcarriers
     - symbol 44 subcarrier 0, I 1888 where 1892 is expected, 5 words

Cause
-----

We probed the phase loop of each branch in the simulator, printing every
pilot that enters the equalizer with the updates in flight for the active
state, and every state that leaves.

Cases 2 and 3 lose a state. The loop had two slots for states that were
left, and a third leaf leaving while both were busy pushed the parked one
out. In case 2, at cycle 8,335, the parked state of leaf 48 was overwritten
with one of its updates still in flight (stage 2), and leaf 49's a cycle
later. In case 3 leaf 53's state went at cycle 12,438, with its last update
landing in that cycle:

.. code-block:: text

   MON ubc_tb.dut.u_branch0.u_phase_loop 8335 LOST parked leaf 48 (in flight 000100)
   MON ubc_tb.dut.u_branch0.u_phase_loop 8336 LOST parked leaf 49 (in flight 000100)
   MON ubc_tb.dut.u_branch0.u_phase_loop 12438 LOST parked leaf 53 (in flight 100000)

The other cases need an update that has not landed. An update lands six
cycles after its pilot enters the equalizer, and the equalizer takes a
group's state one cycle after the pilot at the latest, so an update reaches
a group only if its pilot came five or more cycles earlier. In case 4 the
probe shows, at the pilot of cycle 16,430, update n - 2 one stage into the
loop (``flight=100011``), and at cycle 16,434 an update that would have
landed in time held back as well (``flight=111000``), because the late path
was blocked whenever an older update landed in the pilot's own cycle (review
item T1 in ``doc/design_review.rst``). Cases 5 and 6 show the same two
patterns. Meeting the rule as written needs a stall of the sample stream, or
a loop latency of two cycles, which the derotation, the phase error and the
update do not reach at 137.5 MHz.

Fix
---

The specification (bbb5f5b) states the rule that the pipeline meets at every
spacing. A group uses the state after every update of its leaf whose pilot
entered five or more cycles before its own, leaving out update n - 1. Pilots
of whole symbols are at least four cycles apart, so update n - 2 is always
eight or more cycles old there, and the rule is exactly the n - 2 rule. It
also bounds the subchannel starts to four in any 12 cycles, because the
single-port state SRAM is read at every start and takes every write-back,
and a leaf change in every cycle would need two accesses a cycle, which no
number of slots can absorb.

Three RTL commits follow:

- 636c592 gives the phase loop four slots, kept in age order (slot 0 newest)
  and searched newest first at a load. A leaving state enters slot 0 and
  shifts the slots up to the first free one, or up to the one that a
  returning leaf frees. Each update in flight carries the slot that it lands
  in, and the tag follows its state. The late path to the equalizer no
  longer depends on an older update landing in the same cycle.
- e3f4ede makes each fetch keep its own copy of its leaf's state from the
  write-back register, taken at the SRAM read and at any capture of that
  leaf until the boundary. The review found that a leaf fetched while its
  state passed through the register could otherwise load an older SRAM word
  (T2), and the bench's bound case caught it on the four-slot loop before
  this commit (leaf 41, symbol 167).
- da66a9b moves the seven cases into the sign-off run ``hazards``, with the
  reference model taking the new rule from the specification, and adds
  cases for pilots 1 to 6 cycles apart, for a leaf back 2 to 7 cycles after
  its last pilot, and for the bound's worst case (four leaves starting in
  four cycles, every 12 cycles, with a guard and a burst start among them).
  ``hazards_open`` is gone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - c4051c7 (release 1.2)
     - e3f4ede, bench of c4051c7
     - e3f4ede, bench of da66a9b
   * - ``hazards_open`` cases failing alone
     - 2 to 6
     - 4, 5, 6
     - none (the cases run in ``hazards``)
   * - ``hazards_open`` run whole
     - 104 failed checks
     - 16 failed checks
     -
   * - ``underrun`` then ``hazards``
     - pass (30,904 cycles of ``hazards``)
     - pass
     - pass (42,358 cycles of ``hazards``)
   * - the other eleven sign-off runs
     - pass
     - pass
     - pass
   * - partition cells, registers (synthesis)
     - 18,269, 3,019
     - 20,631, 3,233
     - 20,631, 3,233
   * - phase loop, state engine cells
     - 2,713, 1,089
     - 3,790, 2,365
     - 3,790, 2,365

The bench figures come from the simulator on each commit, and those of
c4051c7 from its build of release 1.2's RTL (8952051, the same RTL). Against
the RTL of e3f4ede the bench of da66a9b also fails, in ``hazards``, when its
model takes a threshold of four or of six cycles instead of five, or the
plain n - 2 rule (16, 63 and 39 mismatched words), so the cases tell the rules
apart. Cases 0, 1, 5 and 6 of the old run pass on the old RTL when they run in
``hazards``, whose seed gives other samples, so the difference of one update
does not always reach the output words there. Case 23 (pilots one cycle
apart) and the bound case fail on the old RTL in ``hazards``.

The leaf state models (``doc/models.rst``) were extended to the same design.
With ``make model`` the pipeline model (subchannels cut at every position,
four slots, resets at any edge, six starts a run) finds no error in 102 s,
and the slot-queue model shows four slots enough under the bound in 2 s. Both
find a dropped state without the bound (``make model-unbounded``), and the
slot-queue model finds one with three slots (``make model-fewer-slots``).
The pipeline model found the stale load of review item T2 on its own before
it was given the fetch's copy of the register.

Coverage and mutants were run again at both levels through sign-off
(``make bench-mutants``) on the RTL of e3f4ede. The new draw left three
phase-loop mutants alive with the bench of da66a9b, and 4df94b0 adds a case
for each (``doc/verification.rst``, "Coverage and mutants"):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2
     - e3f4ede, bench of da66a9b
     - e3f4ede, bench of 4df94b0
   * - ``ubc_top`` lines, branches
     - 98.7%, 95.6%
     - 98.6%, 95.5%
     - 98.6%, 95.5%
   * - ``ubc_top`` mutants, all and control
     - 24 of 30, 19 of 20
     - 24 of 30, 17 of 20
     - 24 of 30, 19 of 20
   * - ``ubc_branch`` lines, branches
     - 99.0%, 96.2%
     - 98.8%, 96.0%
     - 98.8%, 96.0%
   * - ``ubc_branch`` mutants, all and control
     - 23 of 30, 18 of 20
     - 23 of 30, 17 of 20
     - 23 of 30, 18 of 20

The bar of 26 of 30 is still missed at both levels. Every survivor left is
one that an earlier draw also had, and its reason stands.

The trial layout of e3f4ede is in ``runs/layout-leaf-slots.rst``.

Not checked
-----------

The bench refuses stimulus beyond the start bound, so what the block does
beyond it (states can be lost, the rate is kept, nothing locks up) was not
simulated. The probe lines come from a copy of the RTL with ``$display``
statements added, which is not kept.
