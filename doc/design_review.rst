Design review
=============

The plan was reviewed twice against the specification by working concrete
cases through it. Every finding below has a failing case, and the
specification now carries its fix. A run marked "not built yet" must exist
before sign-off.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In ``scan_shift`` the reset synchronizers are bypassed, so shifting 1s
       through ``pair_rst`` on the ring chain clears the pair in mid-shift.
     - high
     - ``test_mode`` takes the pair's reset from ``rst_dsp_n`` alone and
       turns the clamps off.
     - ``make scan-top`` (scan shift through every chain of the final
       netlist, the ring chain shifting random data while the pair's chains
       are checked), and ``make netlist-bad-test-mode``, which must fail on a
       copy whose pair control ignores ``test_mode``
   * - R2
     - Configuration loaded on toggle edges is lost or stale after a reset of
       one domain, depending on the parity of earlier writes.
     - high
     - Four-phase handshake per register and a full reload after a reset of
       either domain.
     - resets
   * - R3
     - ``pair_iso`` set asynchronously while branches 2 and 3 were still in
       the mask, so the combiner added clamped bits.
     - high
     - ``ubc_pair_ctrl`` on ``clk_dsp`` sequences mask, clamps and reset from
       one request bit.
     - pair, resets (ring reset alone in four-branch traffic)
   * - R4
     - The shadow copied from the active state at edge 6 missed the last
       pilot updates, and a leaf on all 16 subchannels lost 15 of 128 updates
       a symbol.
     - high
     - No swap with ``from_active``, outgoing state in the write-back
       register until boundary plus 2, loop latency in the pipeline table.
     - leaf_patterns, leaf pipeline model
   * - R5
     - A registered ``out_ready`` cannot hold a word in the cycle it falls,
       so words are lost, doubled or sent at half rate.
     - high
     - ``out_ready`` drives the load enable of a two-entry skid at the pins,
       the grant loader keeps a two-entry skid.
     - backpressure
   * - R6
     - The sweep left gain at zero, and an all-zero power sum had no
       reciprocal rule.
     - high
     - The sweep sets gain to unity, and below the power floor the output is
       zero I and Q at full rate.
     - resets, first_symbol
   * - R7
     - Stacked SRAMs faced each other across 50 um channels, with 262 and 266
       nets leaving sideways.
     - medium
     - Every macro pin edge faces a logic band at least 100 um deep.
     - partition placement and global route, with the congestion map in its
       run record
   * - R8
     - FIFO overflow had no outcome, and the grant port took one word beyond
       the last free slot.
     - medium
     - The newest subcarrier is dropped and counted, the grant loader has a
       two-entry skid.
     - backpressure (exact drop count), workload (frames back to back)
   * - R9
     - The ``VDD_AON`` and ``VDD_SW`` split fell inside the output channel.
     - medium
     - The split is at the west edge of branch 2.
     - top grid and IR drop at sign-off, floorplan check of straps against
       the region
   * - R10
     - Two grant reads per slot left subchannel 7's shadow about 224 cycles
       after its read, against 8.
     - low
     - One read per subchannel, 14 cycles ahead.
     - assertion in ``ubc_state_engine``, evaluated in every bench run and
       gate simulation, and the leaf pipeline model
   * - R11
     - SRAM input hold at slow is 1.04 to 1.25 ns, so about one delay cell per
       pin is needed and none was budgeted.
     - low
     - Budget of 1.25 ns at slow and 0.65 ns at fast, room in the pin band,
       BIST through the functional port.
     - sign-off hold at the fast and slow corners
   * - R12
     - Sign-off's size check allows 1.5 times the locked cell count, three
       times the estimate.
     - low
     - None. The locked values are ceilings, and ``SMOOTH_TAPS`` is set to
       meet the estimate.
     - synthesis record

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A sequencer that predicts the boundary by counting cycles reads the
       grant 14 cycles before a subcarrier that has not arrived. Gapless
       traffic passes, but after a gap the leaves swap on the wrong
       subcarrier.
     - high
     - A 14-stage sample delay line in ``ubc_branch_in``, and the grant read
       triggered by the arrival of subcarrier 0 at the port.
     - review_a (gaps before boundaries), workload, leaf pipeline model
   * - S2
     - After a pair restart with one leaf on the whole band the sequencer
       kept sending ``from_active``, so the pair never loaded the leaf and
       ran on reset values.
     - high
     - Each branch uses ``from_active`` and ``from_writeback`` only against
       its own valid state. Both are invalid after reset, so the first
       subchannel loads from the swept SRAM, and ``init_done`` follows that
       load.
     - review_a, leaf pipeline model
   * - S3
     - A ``clk_dsp`` reset of about 30 ns can fall between two 40 ns ring
       samples, so no reload is sent and the block stays blocked. A second
       reset during a reload does the same.
     - high
     - The status bit means "copy incomplete". The copy's reset sets it, it
       clears only when every register has been loaded since, and the
       stations repeat the full reload while it is set.
     - review_a
   * - S4
     - A ``clk_dsp`` reset during a grant load, with the MAC holding its
       word, put that word at address 0 and shifted the next frame.
     - high
     - A frame is accepted only if ``grant_last`` comes on word 256.
       Otherwise everything through ``grant_last`` is discarded, the sticky
       ``GRANT_ERROR`` is set, and the next frame starts at address 0.
     - review_b, grant frame model
   * - S5
     - Symbol boundaries vanished from the output when subcarrier 0 was not
       sent (guard subchannel 0, or dropped at a full FIFO).
     - medium
     - The symbol start stays pending until a subcarrier of that symbol
       enters the output FIFO.
     - review_b
   * - S6
     - The pair could not be turned off while the FFT stream was idle,
       because the mask changed only at a symbol boundary.
     - medium
     - The mask changes at a boundary, or at once when no symbol is in
       progress (64 idle cycles and empty pipelines). A symbol that stops
       midway then ends.
     - review_b

Open cases
----------

One case found while writing the testbench was open until the specification
settled it. A symbol restarted by ``sym_start`` after its first subchannel,
with the same leaf on that subchannel in both symbols, reads the coefficient
of (leaf, subchannel) again a few cycles after the earlier subchannel's
pilot 28, before its write-back can have reached the SRAM. "Short
subchannels and restarted symbols" in :doc:`specification` now gives the
outcome: the read sees the value written back, and a subchannel cut before
its pilot 28 writes nothing. The ``short_symbols`` run covers it. It failed
on the frozen RTL, as it did for subchannels of one or two subcarriers and
for pilots that a restart brings closer than four cycles, and the RTL was
changed from those failures (``runs/rtl-short-symbols.rst``).

The hazard cases of verification found the rule missed in one more
pattern: a leaf that comes back within a few subcarriers of leaving, such
as a subchannel on leaf A, one to three subcarriers on leaf B cut by a
``sym_start``, then A again. The phase loop had one register for the state
that was left, so a second boundary within the loop latency dropped the
first leaf's updates still in flight, and a leaf that came back before its
final state reached the state engine's write-back register was loaded from
the older copy in the SRAM. Ten of the sixteen hazard cases failed. The
phase loop now keeps up to two states that were left, each with its leaf,
until the state engine takes them, and a leaf that is loaded while its state
waits in a slot comes back from there (``runs/rtl-return-hazard.rst``).
Eight of the ten cases pass since and joined the sign-off runs.

Two limits stayed after that, and the rules "later reads" and "group
state" were missed in them. The specification first said that a group uses
the state after update n - 2 "even when the next pilot comes one cycle after
the last one of the cut subchannel", and that the next fetch of a leaf sees
every update of the cut subchannel "however soon they follow". The update of
a pilot lands six cycles after the pilot enters the equalizer, and the
equalizer can take a late update one cycle after its input register at most.
A leaf that came back fewer than five cycles after its last pilot therefore
started with a state that lacked that pilot's update (cases 0 and 1 of the
failing run ``hazards_open``, two and four cycles), and for the same reason
the n - 2 rule could not be met when the pilots of one sequence came closer
than five cycles (cases 4 to 6). Three leaves that each left within about six
cycles, while the oldest one's last update was in flight, lost that oldest
state, since there were two slots (cases 2 and 3). Meeting the first rule
would take a stall of the sample stream, which the interface does not have,
or a loop latency of two cycles, which the derotation, the phase error and
the update do not reach at 137.5 MHz. The first mismatch of each case under
that rule, on commit 558d346, is in :doc:`verification` ("Failing run") and
in ``runs/rtl-leaf-slots.rst``.

Third review
------------

Before the phase loop was changed again, the rule, the pipeline table and the
phase loop's RTL of release 1.2 were read once more, hunting failures at
limits, resets and mode changes. The specification now states the rule that
the pipeline meets at every spacing: a group uses the updates whose pilots
entered five or more cycles before its own, and never update n - 1, which for
whole symbols is exactly the n - 2 rule. It also bounds the subchannel starts
to four in any 12 cycles, because one single-port state SRAM cannot take a
read and a write-back for a leaf change in every cycle.

.. list-table:: Third review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Pilots of one sequence entering at cycles t - 6, t - 5, t - 1 and t
       (restarts at t - 5 and t). The group of pilot t took the state after
       the update of t - 6 and missed that of t - 5, which lands one cycle
       after the pilot, because the late path was held back whenever an older
       update landed in the pilot's own cycle.
     - medium
     - The late path no longer depends on the older landing (636c592).
     - ``hazards`` cases 4 to 6, and the spacing cases of 1 to 6 cycles
   * - T2
     - Subchannels of one subcarrier on leaves L, M and N in three cycles,
       then L again 10 to 17 cycles after the first. L's state is captured
       by the write-back register at L's SRAM read, written, and replaced by
       M's state before L's shadow is loaded, so L loads the older SRAM word.
     - high
     - Each fetch keeps its own copy of its leaf's state from the write-back
       register, taken at the read and at any later capture of that leaf
       (e3f4ede).
     - the leaf pipeline model, and the ``hazards`` case of the bound's
       worst case
   * - T3
     - The slots against the bound. With every start a read and a leaf
       change, two and three slots lose a state inside the bound, and four
       are exactly enough, with no margin.
     - high
     - Four slots (636c592).
     - the slot-queue model, which fails with three slots and without the
       bound, and the leaf pipeline model, which also fails without it
   * - T4
     - A slot freed by a returning leaf below another that returns later.
       Shifting every slot up to the returning one moves the hole along and
       costs a write of a stale copy if a busy bit is forced.
     - medium
     - The shift stops at the first free slot or at the returning one,
       whichever comes first.
     - the leaf pipeline model, and ``hazards`` case 37
   * - T5
     - The rule did not say that the loaded state is taken anew for each
       group, nor that a burst start leaves out the earlier updates.
     - low
     - Both stated, with an example (bbb5f5b).
     - the reference model
   * - T6
     - With ``scan_en`` high the clock gates of the slots, the active state
       and the held group state open in every cycle, and the registers load
       the update path.
     - low
     - None. ``scan_en`` is low whenever the stream runs, and scan shift
       replaces the contents anyway.
     - scan shift simulation

The review did not read the sequencer's hazard flags, the coefficient
store's path from write-back to read, nor the equalizer's arithmetic.

Start-bound monitor
-------------------

The start-bound monitor was first added in release 1.4 as an ECO on the
routed top of release 1.3, and from release 1.5 the top is laid out again
with it from the RTL. The findings below are on the ECO's plan: the flag's
crossings, the clock tree and scan, the ECO's frozen check, and a stream
with no frame playing. E2 and E3 belong to the ECO alone.

.. list-table:: Review of the start-bound monitor
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The flag crosses three handshakes. Hooked to a nearby clock leaf and a
       ``clk_dsp`` chain, the station's bit put a ``clk_ring`` flip-flop on a
       ``clk_dsp`` chain, bit 11 of the ``FLAG_CLEAR`` copy (not in the 1.3
       netlist, since nothing read it) sampled the ``clk_ring`` bus at every
       ``clk_dsp`` edge, and without a snapshot bit the station sampled the
       live flag, which can change inside its setup window.
     - high
     - All three bits: the ``FLAG_CLEAR`` copy, the ``clk_dsp`` status
       snapshot and the station's snapshot, each clocked by the gated clock
       of its own handshake and scanned in a chain of its own clock domain.
     - the crossings check of ``signoff/ubc_top.toml``, ``make
       scan-top`` (scan shift through every chain of the top's netlist),
       and ``start_bound_snapshot`` of the bench (the flag set in the cycles
       around a snapshot)
   * - E2
     - The top's tree has at most 8 sinks per clock leaf and the fanout
       limit is 8, so 12 new flip-flops on one nearby leaf give it 13 to 20
       loads.
     - medium
     - The new flip-flops are spread over leaves with spare fanout, or new
       leaf buffers on the parent net are added and listed as clock-tree
       exceptions.
     - the fanout and clock checks of ``signoff/ubc_top_eco.toml``, and
       ``make check-clock-tree`` (insertion and skew) on the ECO's top
   * - E3
     - With ``STATUS`` bit 11 in the station's read mux, part of the old read
       logic goes dead and is removed, and the ``frozen`` placement check
       fails on every removed cell of the 1.3 database.
     - medium
     - Removed cells, and any fill or decap taken out for room, are listed
       under ``except`` with their reasons.
     - the ``frozen`` check of ``signoff/ubc_top_eco.toml`` and its figures
   * - E4
     - A start defined by the grant read (``read_enable = port_first &
       playing_next``) is not seen while no frame plays. After a reset with
       no frame loaded, five ``sym_start`` in five cycles read no grant word
       and the flag stayed 0.
     - low
     - A start is stream 0's ``port_first`` at the sample input, whether or
       not a frame plays.
     - ``start_bound_idle`` of the bench (five starts in 12 cycles with no
       frame playing)

The results of these checks and bench cases are in the run records of
releases 1.4 and 1.5 in ``runs/``.
