Protocol models
===============

Two parts of the block hold state that two units share and hand over: the
leaf state of each branch, which is fetched, updated by the phase loop and
written back while the next leaf is already being fetched, and the two grant
buffers, which pass between the grant loader and the burst sequencer. Both are
model-checked in Murphi, the leaf state by two models: one of the whole
pipeline and one of the phase loop's slots against the state SRAM's port.
``make model`` runs the three models outside CI. It generates C with rumur
(8 threads), compiles it with
``cc -O2 -mcx16``, runs each verifier for at most five minutes and fails on
any error, deadlock or timeout.

Leaf state pipeline
-------------------

``model/leaf_pipeline.m`` is one branch together with the sample port and the
sequencer, cycle by cycle: one rule firing is one ``clk_dsp`` edge. It follows
"Leaf state pipeline" and "Short subchannels and restarted symbols" of
:doc:`specification` and uses no stall or bypass beyond the ones named here.

In every edge the port takes the next subcarrier, starts a subchannel or has a
gap. A start is a ``sym_start`` in any valid cycle or the subcarrier after a
full subchannel, so subchannels are cut short at every position. Each start
reads the grant entry at edge 0 and puts subcarrier 0 into the 14-stage delay
line, which brings it to the equalizer at edge 14. The fetch travels with it,
so up to 14 subchannels can be in flight at once. The entry is chosen freely
from guard, one of the leaves, or one of the leaves with burst start, and the
sequencer sets ``from_active`` from the entry before it. At most
``STARTS_PER_WINDOW`` (4) subchannels start in any 12 consecutive cycles, and
the port has a gap only when that bound leaves it no valid cycle.

The state SRAM is read at edge 4 for every subchannel that is neither guard
nor burst start, and the shadow is loaded at edge 6, from the write-back
register when that holds the leaf. At a boundary that continues the sequence
(``from_active`` and the leaf in the active state) nothing moves. At any other
boundary the active state moves into slot 0 of ``SLOTS`` slots with its leaf,
the slots below the first free one shift up by one, and the incoming state is
the initial state (burst start), the newest slot holding the leaf (which is
then freed), the write-back register if it holds the leaf, or else the shadow.
Each pilot starts an update that lands exactly 6 edges later on the state it
was started for, wherever that state has moved. We chose the fixed latency
instead of the free 1 to 6 edges of the earlier model, because the slots are
sized by how long an update keeps a state waiting and a shorter latency would
hide that. The oldest busy slot is offered once none of its updates is in
flight, except in an edge with a boundary that breaks the sequence, and the
write-back register takes it when no write is pending or its write happens in
that edge. The register writes to the SRAM in an edge without a read and
outside the sweep. A state that leaves while every slot is busy is reported as
"state dropped from the slots".

The model showed one more rule to be needed. A state that is handed to the
register after a fetch of its leaf has read the SRAM, written, and followed by
another leaf in the register before that fetch reaches its boundary, is found
neither in a slot nor in the register, and the boundary would load the stale
word. The shortest case is A, A with burst start, guard, then A again, one or
two cycles apart. As in the state engine, a fetch therefore takes the
register's copy when the register holds its leaf at the SRAM read, and every
state of its leaf that the register captures between the read and the
boundary. Holding such a slot, or the register, until the boundary instead
was tried and dropped: with only the oldest slot offered, a held slot stops
every slot behind it, and four slots then overflowed within the input bound
(A, B, C, D, E, A over about 20 cycles).

A reset of the branch alone or of the whole ``clk_dsp`` domain can come at any
edge, any number of times. It clears the slots, the loop, the active state and
the register, turns the subchannels in the delay line into guard (they still
count for the input bound, because the port is not reset) and leaves the SRAM
unknown until the sweep is over. A branch-only reset keeps the sequencer's
entry. The model starts from such a reset.

A state is not a value or a version but a flag per copy (active state, slot,
write-back register, SRAM word, fetched word): a copy is fresh while it holds
every update of its leaf's current run. An update that lands on a fresh copy
leaves every other copy of the leaf stale, and a burst start makes every older
copy stale and marks its updates still in flight as belonging to the earlier
run. A copy that misses one update can never become fresh again, so an update
that is lost, applied twice or applied out of order shows up as a stale copy
being loaded or updated.

.. list-table:: Checks of the leaf state model
   :header-rows: 1
   :widths: 35 65

   * - property
     - how it is checked
   * - data
     - every state loaded at a boundary is fresh, and for every leaf the copy
       that a load would take (active, newest slot, register, SRAM) is fresh
   * - no lost update
     - each update lands on a copy of its own leaf, which is fresh, or stale
       for an update of an earlier run
   * - slots
     - no state is dropped from the slots
   * - SRAM port
     - no edge has both a read and a write of the state SRAM, and no read
       comes before the sweep is over
   * - timing
     - every fetch that needs a shadow has it by edge 8
   * - ownership
     - ``from_active`` never names a leaf other than the one in a valid
       active state, the write-back register is never overwritten before its
       SRAM write, and a branch that has set ``init_done`` never runs a leaf
       subchannel without its state
   * - deadlock
     - rumur's stuttering check (every edge changes the state)

The model is cut down to finish in five minutes with 8 threads. A subchannel
has 4 subcarriers with its pilot at position 0 instead of 32 with pilots every
4. Cuts after 1, 2 or 3 subcarriers and a full subchannel still put the last
pilot 1 to 4 cycles before the next boundary, which is the whole range that a
32-subcarrier subchannel gives, and two pilots of one state close together
still come from a continued sequence. A run has at most ``START_LIMIT`` (6)
subchannel starts with a free entry and at most one burst start, after which
every subchannel is guard. The sweep lasts 2 edges or any number more
instead of 64, the sequencer's edges 1 and 2 are folded into edge 0, and
``from_writeback`` is not modelled, because serving a fetch from the register
whenever it holds the leaf gives the same data. Datapath values, the group
state rule, the coefficient SRAMs, BIST and symbol counting are left out.

``make model-unbounded`` generates a variant with ``STARTS_PER_WINDOW`` 12
(a start in every cycle) into the build folder, and it must stop with "state
dropped from the slots". In its trace the old run of A leaves at the boundary
of A with burst start, and its update lands two cycles later. B, C, D and a
guard subchannel then reach their boundaries on four consecutive cycles, each
of which blocks the offer, so the state leaving at the guard finds the old run
of A, A, B and C in the slots.

With six starts per run the fourth slot is never used: three slots give the
same states as four, and runs of seven starts did not finish in five minutes.
The number of slots is therefore shown by the second model below.

Slots against the state SRAM's port
-----------------------------------

``model/slot_queue.m`` keeps only what decides how long a state that was left
waits: the cycles of the subchannel starts, the slots and the write-back
register. Every start is a new leaf that is neither guard nor burst start, so
it reads the SRAM at edge 4 and, at its boundary at edge 14, sends the state
before it into the slots. That is the worst case, since a guard or burst start
saves a read, a continued sequence saves a leave and a returning leaf frees a
slot. The state that leaves had its last pilot 1 to 6 or more cycles before
the boundary, chosen freely, and can be offered 6 cycles after that pilot.
The oldest busy slot is offered as in the RTL (never at a boundary, only when
the register is free or writes in that edge), and the register writes in an
edge without a read. A start may come in any edge in which it keeps at most
``STARTS_PER_WINDOW`` starts in 12 cycles. The model has no start limit: its
state space is finite and explored whole.

.. list-table:: Leaf state model runs (8 threads)
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``make model``: ``leaf_pipeline``, 4 slots, bound
     - 8,131,015
     - 26,924,291
     - 102 s
     - no error
   * - ``make model``: ``slot_queue``, 4 slots, bound
     - 318,561
     - 3,125,880
     - 2 s
     - no error
   * - ``make model-fewer-slots``: ``slot_queue``, 3 slots
     - 166,503
     - 1,213,062
     - 1 s
     - state dropped, as it must
   * - ``make model-unbounded``: ``slot_queue``, 4 slots, no bound
     - 925,218
     - 3,527,052
     - 3 s
     - state dropped, as it must
   * - ``make model-unbounded``: ``leaf_pipeline``, 4 slots, no bound
     - 2,207,938
     - 5,885,928
     - 21 s
     - state dropped, as it must

The counts of the failing runs depend on where the threads meet the first
error. In one trace of three slots, subchannels start at cycles 0, 2, 3 and
then 12, 13, 14 and 15 (four in 12 cycles), the states left at 16 and 17 wait
for late pilots, and the state that leaves at 29 finds all three slots busy.
Four slots hold every stream within the bound, so the bound and the four slots
of the specification fit each other exactly, with no slot to spare.

Changed by hand to show that the checks work, the leaf pipeline model failed
as expected: without the fetch taking the register's captured state, in 3 s
("state loaded at the boundary is not the newest of its leaf"), with the
shadow at edge 9 (the edge 8 invariant) and with a write allowed in a read
edge (the SRAM port check).

Grant frames
------------

``model/grant_frames.m`` is a message model of "Grant stream" and "Frame
playback" in :doc:`interface`. The MAC, the grant loader and the burst
sequencer are separate rules, and the loader and the sequencer talk only
through two FIFO channels: the loader sends ``FRAME_COMPLETE`` for a buffer,
the sequencer sends ``FRAME_STARTED`` and ``BUFFER_FREED``. Each side keeps its
own view of the two buffers (free, loading, ready, playing), and a message
that does not fit the receiver's view is an error.

A frame has 3 words instead of 256 and 2 slots instead of 128. The MAC sends
frames of the right length, short frames and one word too long, and it holds
its word until the loader takes it. The loader accepts a frame only when
``grant_last`` comes on its last word, and otherwise discards it through
``grant_last`` and sets ``GRANT_ERROR``. The sequencer starts the oldest ready
frame at a symbol start after the playing frame has ended, frees the playing
buffer after the last grant read of the last slot (or at a symbol start that
cuts that slot short), and sets ``UNDERRUN`` when a frame has ended and none is
ready. A ``clk_dsp`` reset can come at any step. It clears the loader, the
sequencer and their channels but not the MAC, whose word in flight is then
taken as the first word after the reset once the configuration copy is
complete.

Messages take one cycle in the RTL, which is far less than a frame or a
symbol, so the model takes a word and starts a symbol only with the channels
empty. The port's two-entry skid and the ``grant_ready`` timing are cycle
behaviour and are left to the testbench (run backpressure). A reset inside a
long frame is also left out, see the counterexamples below.

A reference owner per buffer is changed only at the real events (first word
written, frame accepted, frame started, last read done), and a reference
queue holds the accepted frames in order.

.. list-table:: Checks of the grant frame model
   :header-rows: 1
   :widths: 35 65

   * - property
     - how it is checked
   * - ownership
     - a word is written only into a buffer owned by the loader, never into a
       ready or playing one, the views agree with the reference owner, and at
       most one frame plays
   * - messages
     - every message fits the receiver's view of its buffer
   * - data
     - a frame plays only if its buffer holds exactly one MAC frame, every
       word in order, and it was accepted
   * - order
     - the frame that starts is always the oldest accepted one
   * - deadlock and liveness
     - no stuttering state, and from every state a buffer can become free, a
       frame can play and the loader can take a word again

Results
-------

The three models were run with ``make model``, the verifiers using 8 threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``leaf_pipeline``
     - 8,131,015
     - 26,924,291
     - 102 s
     - no error
   * - ``slot_queue``
     - 318,561
     - 3,125,880
     - 2 s
     - no error
   * - ``grant_frames``
     - 18,504
     - 58,352
     - below 1 s
     - no error, liveness proved

The leaf pipeline model is cut down as its section says. The other two did
not have to be.

Decisions
---------

Writing the first models, before the RTL, forced the following choices. The
first leaf model had one write-back register and let an update land 1 to 6
edges after its pilot, and the rows below that name it are the record of what
it settled then. Each one should be stated in
the sentence named, which the specification does not yet settle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - decision
     - sentence it settles
   * - Phase loop updates land in the order of their pilots. A fixed loop
       latency does this.
     - :doc:`specification`, "Phase and gain loop": "The rule lets the RTL
       take up to 6 cycles from a pilot entering the equalizer to its update
       landing". Add that every update lands after the one before it.
   * - An update whose pilot entered the equalizer before a boundary that
       swapped goes to the write-back register, even when the incoming leaf
       is the same leaf with burst start. It is steered by the swap, not by a
       leaf compare.
     - :doc:`specification`, "Leaf state pipeline": "the outgoing state moves
       to the write-back side, where its last pilot update can still land".
   * - An update that lands on the boundary edge itself moves with the state
       into the write-back register.
     - same sentence.
   * - The SRAM write of the write-back register comes no earlier than
       boundary plus 3.
     - "it is written to the state SRAM in the following cycles" should say
       from boundary plus 3 on.
   * - With full subchannels the write-back always reaches the SRAM before
       the next fetch (the first read comes at boundary plus 22 or later), so
       a write never waits for a read and ``from_writeback`` always returns
       what the SRAM holds. The bypass stays, as it is specified.
     - "A fetch of a leaf whose write-back has not reached the SRAM is served
       from the write-back register" and the row "fetch of a leaf against the
       write-back of the same leaf" of :doc:`interface` describe a case that
       full subchannels never reach. A subchannel cut short by ``sym_start``
       is not settled.
   * - A subchannel whose fetch falls in the sweep after a reset runs without
       state. It makes no update and writes nothing back, as a guard
       subchannel does.
     - :doc:`interface`, "Pair off and on": "A branch raises ``init_done``
       when ...". Add the sentence.
   * - A branch-only reset drops the branch half of a fetch in flight (edge 3
       on) and its delay line. The sequencer keeps its two entries, and the
       branch ignores broadcasts until its sweep is over.
     - :doc:`specification`, "Leaf state pipeline": "After a reset the active
       state and the write-back register are invalid".
   * - A frame whose last word is written in the cycle of a ``sym_start`` is
       not ready for it. The sequencer sees a frame as ready one cycle after
       its last word is written, and a ``sym_start`` before that plays guard
       and sets ``UNDERRUN`` if the previous frame has ended.
     - :doc:`interface`, "Frame playback": "A frame plays from slot 0 at the
       first ``sym_start`` after it is complete".
   * - The loader fills the buffers strictly in turn, starting with buffer 0
       after reset, and a discarded frame's buffer is filled again.
     - :doc:`interface`, "Grant stream": "The loader writes only a free
       buffer".
   * - The playing buffer is freed after the last grant read of its last
       slot, before the next ``sym_start``. A ``sym_start`` that cuts the last
       slot short frees it at once.
     - :doc:`interface`, row "grant load against playback": "the playing
       buffer becomes free once its slot 127 is over".
   * - The frame check protects against a reset inside a well-formed frame
       only. After a reset inside a frame longer than 256 words, its last 256
       words end with ``grant_last`` and are accepted. Either the
       specification says so, or the loader discards through the first
       ``grant_last`` after every reset, which costs one good frame when the
       reset falls between frames.
     - :doc:`interface`, "Grant stream": "A frame is accepted only when
       ``grant_last`` comes on its 256th word".

Counterexamples
---------------

The models in the repository hold the choices above. Each counterexample below
came from a run of a model with one rule changed back to the simpler reading,
as named. Each one names the testbench run that must cover the case.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - model, change
     - trace
     - testbench run
   * - leaf, landings in any order
     - guard, then leaf A after a reset. A pilot's update takes 6 cycles, the
       next pilot's takes 1 and lands first: "update applied out of order".
     - leaf_patterns, phase and rate against the model
   * - leaf, late update steered by leaf compare
     - guard, A, then A with burst start. Pilot 7 of the first A lands after
       the boundary on the new run of A: "update applied out of order".
     - leaf_patterns, A followed by A with burst start
   * - leaf, flags trusted without the branch's own check
     - branch reset during the fetch of leaf A, with A on the next
       subchannel too. ``from_active`` was used with an invalid active state
       (case S2).
     - review_a
   * - leaf, write-back written at boundary plus 2
     - guard, B, guard. Pilot 7 of B lands at boundary plus 2 after the SRAM
       write: "late update lands after the write-back was written".
     - leaf_patterns, guard between
   * - leaf, swap on ``from_active`` with the shadow copied at edge 6 (the
       plan before finding R4)
     - reset, A, A. The copy misses the last updates of the first A: "fetch
       returned a stale leaf state".
     - leaf_patterns, A,A and one leaf on every subchannel
   * - grant, reset inside a long frame allowed
     - a 4-word frame is reset after its first word. The held word and the
       two after it, the last with ``grant_last``, are accepted: "an
       incomplete frame plays".
     - review_b, once the choice above is made
   * - grant, underrun asserted never to meet a complete frame
     - the last word of a frame is taken in the cycle of a ``sym_start``. The
       symbol plays guard and sets ``UNDERRUN`` while the frame is complete.
     - underrun, last word in the ``sym_start`` cycle

Further changes were run only to show that the checks work, and each failed
as expected. A loop latency of 9 broke the rule that the update two pilots
back has landed, and a shadow loaded at edge 9 broke the 8-cycle limit. In
the grant model, accepting a frame on any ``grant_last`` made a short frame
play (the check of case S4), a model without ``BUFFER_FREED`` deadlocked, and
one that freed the buffer on ``FRAME_STARTED`` reported an unexpected message.
Giving the swap priority over a landing in the same edge gave no error,
because the model steers such an update by the swap in either order.

Case S1 (boundary moved by a gap) has no counterexample run. The model checks
its fix directly, as every boundary must come exactly 14 edges after its
grant read with gaps in any cycle.
