Protocol models
===============

Two parts of the block hold state that two units share and hand over: the
leaf state of each branch, which is fetched, updated by the phase loop and
written back while the next leaf is already being fetched, and the two grant
buffers, which pass between the grant loader and the burst sequencer. Both are
model-checked in Murphi before their RTL. ``make model`` runs the two models
outside CI. It generates C with rumur (4 threads), compiles it with
``cc -O2 -mcx16``, runs each verifier for at most five minutes and fails on
any error, deadlock or timeout.

Leaf state pipeline
-------------------

``model/leaf_pipeline.m`` is one branch together with the sample port and the
sequencer, cycle by cycle: one rule firing is one ``clk_dsp`` edge. It follows
the table in "Leaf state pipeline" of :doc:`specification` and uses no stall or
bypass beyond the ones stated there.

In every edge the port either takes the next subcarrier or has a gap, with at
most two gap cycles in each subchannel. Positions run from 0 to 31 and
positions 0, 4, ..., 28 are pilots. Subcarrier 0 triggers the grant read at
edge 0 and enters the 14-stage delay line, which carries it to the equalizer
at edge 14. The grant entry of each subchannel is chosen freely from guard,
one of three leaves, or one of three leaves with burst start, so every
sequence of entries is explored. The patterns A,A, A,B,A, A,B,C,A, one leaf on
every subchannel, a guard between two subchannels of one leaf and a burst
start on a repeated leaf are all among them. The leaves are a scalarset, so
symmetric cases are counted once.

The sequencer computes ``from_active`` and ``from_writeback`` with the
formulas of the specification. The branch checks them against its own active
state and write-back register at edge 4, reads the state SRAM at edge 4 when it
needs to, and loads the shadow at edge 6. At the boundary the shadow becomes
the active state, or the active state simply goes on with ``from_active``, and
the outgoing state moves to the write-back register. Every pilot of a loaded
subchannel starts an update that lands 1 to 6 edges later, chosen freely for
each update, with the updates landing in pilot order. The write-back reaches
the SRAM in the first edge without a read once the last update can have
landed.

A branch reset can come once, at any edge, either of the branch alone (the
sequencer keeps its history and keeps broadcasting) or of the whole
``clk_dsp`` domain. It clears the delay line, the active state, the
write-back register, the loop and the branch half of a fetch in flight, and
leaves the SRAM unknown until the sweep is over. The model starts from such a
reset.

The state of a leaf is reduced to a version, the number of updates applied to
it, modulo 16. A reference count per leaf follows the leaf's own update
sequence and restarts at a burst start. Each update carries the version it
must be applied to, which catches updates that are lost, applied twice or
applied out of order.

.. list-table:: Checks of the leaf state model
   :header-rows: 1
   :widths: 35 65

   * - property
     - how it is checked
   * - data
     - every state that becomes active has the reference version of its
       leaf, and so do the active state, the write-back register (unless the
       active state holds a newer run of the same leaf) and the SRAM word of
       every leaf that no register holds
   * - no lost update
     - each update lands on a register that holds its leaf, on the version it
       was started for, and never after its write-back was written
   * - SRAM port
     - no edge has both a read and a write of the state SRAM, and no read
       comes before the sweep is over
   * - timing
     - the shadow holds the right leaf by edge 8 after its grant read, every
       boundary comes exactly 14 edges after its grant read, and a pilot never
       enters the equalizer before the update two pilots back has landed
   * - ownership
     - ``from_active`` is used only with the leaf in the active state, the
       write-back register is never overwritten before its SRAM write, and a
       branch that has set ``init_done`` never runs a leaf subchannel without
       its state
   * - deadlock
     - rumur's stuttering check (every edge changes the state)

The model leaves out the datapath values, the phase that each group uses (only
the order of the updates is kept), the coefficient SRAMs, BIST, and symbols:
every subchannel start is treated alike, so a ``sym_start`` in the middle of a
symbol that cuts a subchannel short is not covered, and after a reset the
branch finds subcarrier 0 at once instead of waiting for ``sym_start``. The
sweep lasts 16 edges or any number more instead of 256, one reset is allowed
per run, and the sequencer's edges 1 and 2 are folded into edge 0. The
phase loop's second slot for a state that was left, and the ready signal
with which the state engine takes a slot, serve only subchannels cut short,
and came later from the hazard runs (``runs/rtl-return-hazard.rst``). The
model keeps one outgoing state, which is what whole subchannels need.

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

Both models were run with ``make model``, the verifiers using 4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - time
     - result
   * - ``leaf_pipeline``
     - 174 bits
     - 1,542,757
     - 6,448,993
     - 12 s, 64 MB
     - no error
   * - ``grant_frames``
     - 117 bits
     - 18,504
     - 58,352
     - below 1 s
     - no error, liveness proved

Neither model had to be cut down for time.

Decisions
---------

Writing the models forced the following choices. Each one should be stated in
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
