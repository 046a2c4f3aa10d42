Interfaces and registers
========================

This page gives what is seen at the ports of ``ubc_top`` and ``ubc_branch``
and in the configuration and status registers, fully enough to verify the
block from. The arithmetic of the datapath is in :doc:`specification`,
section "Datapath arithmetic". Times count rising edges of the clock named.

Top ports (``ubc_top``)
-----------------------

Every port of a clock is registered at the port, with no logic between the
pin and the register, except ``out_ready`` (see "Output stream").

.. list-table::
   :header-rows: 1
   :widths: 28 6 12 54

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_dsp``
     - in
     -
     - datapath clock, 137.5 MHz (7.27 ns); 25 MHz in ``scan_shift``
   * - ``clk_ring``
     - in
     -
     - ring, TAP and test clock, 25 MHz (40 ns), asynchronous to ``clk_dsp``
   * - ``rst_dsp_n``
     - in
     - async
     - reset of the ``clk_dsp`` domain, active low, asserted asynchronously,
       released through a synchronizer
   * - ``rst_ring_n``
     - in
     - async
     - reset of the ``clk_ring`` domain, same scheme
   * - ``fft<b>_i[11:0]``, ``fft<b>_q[11:0]``
     - in
     - clk_dsp
     - subcarrier of branch b (b = 0 to 3), two's complement
   * - ``fft<b>_valid``
     - in
     - clk_dsp
     - the subcarrier is valid
   * - ``fft<b>_sym_start``
     - in
     - clk_dsp
     - the subcarrier is subcarrier 0 of a symbol (only with valid)
   * - ``grant_data[63:0]``
     - in
     - clk_dsp
     - grant word (8 entries of 8 bits)
   * - ``grant_valid``, ``grant_last``
     - in
     - clk_dsp
     - word valid, last word of a frame
   * - ``grant_ready``
     - out
     - clk_dsp
     - the loader can take a word
   * - ``out_i[13:0]``, ``out_q[13:0]``
     - out
     - clk_dsp
     - combined, normalized subcarrier, two's complement
   * - ``out_leaf[5:0]``, ``out_subch[3:0]``
     - out
     - clk_dsp
     - leaf and subchannel of the subcarrier
   * - ``out_sym_start``
     - out
     - clk_dsp
     - first subcarrier sent of a symbol
   * - ``out_valid``
     - out
     - clk_dsp
     - the output word is valid
   * - ``out_ready``
     - in
     - clk_dsp
     - the receiver takes the word in this cycle
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - clk_ring
     - ring bytes from the host
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - clk_ring
     - ring bytes back to the host
   * - ``ring_pair_off``
     - out
     - clk_ring
     - branches 2 and 3 are isolated and held in reset; the board may cut
       ``VDD_SW``
   * - ``tap_tms``, ``tap_tdi``
     - in
     - clk_ring
     - test access port; TCK is ``clk_ring``
   * - ``tap_tdo``
     - out
     - clk_ring
     - test data out, registered on the rising edge
   * - ``test_mode``
     - in
     - static
     - bypasses the reset synchronizers, turns the clamps off and takes the
       pair's reset from ``rst_dsp_n`` alone
   * - ``scan_en``
     - in
     - static in a pattern
     - scan shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - see below
     - scan chains; outputs tied low until the chains are stitched

Scan chain ports are assigned by level, clock and power domain, so that no
chain crosses one of them.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
   * - 3:0, 7:4, 11:8, 15:12
     - the four chains of ``u_branch0`` to ``u_branch3`` (``clk_dsp``)
   * - 18:16
     - top registers on ``clk_dsp``
   * - 19
     - top registers on ``clk_ring`` (ring stations and TAP)

Partition ports (``ubc_branch``)
--------------------------------

The partition has its signal pins in one zone in the middle of its south
edge. All of its inputs come from top registers and all of its outputs are
registered inside it, so each crossing of the partition edge is one cycle of
flight. The pair's outputs pass a clamp in the top.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - port
     - dir
     - meaning
   * - ``clk_dsp``
     - in
     - clock
   * - ``rst_n``
     - in
     - partition reset, active low, asynchronous assert, synchronized inside
       (bypassed by ``test_mode``). ``rst_dsp_n`` for branches 0 and 1,
       ``rst_dsp_n`` and not ``pair_rst`` for the pair
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the partition's four scan chains
   * - ``smp_i[11:0]``, ``smp_q[11:0]``, ``smp_valid``, ``smp_sym_start``
     - in
     - the branch's sample stream, from the top's port register
   * - ``bc_valid``
     - in
     - broadcast of the next subchannel's leaf, one cycle per subchannel
   * - ``bc_leaf[5:0]``, ``bc_guard``, ``bc_burst``
     - in
     - leaf, guard and burst-start flag of the next subchannel
   * - ``bc_from_active``, ``bc_from_writeback``
     - in
     - hazard flags from the sequencer (see "Leaf state pipeline" in
       :doc:`specification`)
   * - ``cfg_req``, ``cfg_addr``, ``cfg_data[15:0]``
     - in
     - configuration transfer from the branch's ring station (``clk_ring``
       side, four-phase handshake)
   * - ``cfg_ack``
     - out
     - acknowledge of the transfer
   * - ``ret_i[15:0]``, ``ret_q[15:0]``, ``ret_power[15:0]``, ``ret_valid``
     - out
     - weighted symbol and channel power, to the combiner. ``ret_valid`` is
       set 24 cycles after each subcarrier of a non-guard subchannel enters
       the input register, and low otherwise
   * - ``init_done``
     - out
     - the branch is ready to join the combiner mask
   * - ``cfg_complete``
     - out
     - every configuration register has been loaded since the last reset
   * - ``bist_run``
     - in
     - memory BIST request (level, from the TAP, synchronized inside)
   * - ``bist_done``, ``bist_fail``
     - out
     - memory BIST result of the partition's three SRAMs

Sample stream
-------------

A symbol is 512 subcarriers, sent as 16 subchannels of 32. ``fft<b>_sym_start``
marks subcarrier 0. Each further valid cycle is the next subcarrier; cycles
with valid low carry nothing and may fall anywhere. Subcarrier n belongs to
subchannel ``n / 32`` at position ``n % 32``; positions 0, 4, ..., 28 are
pilots. A ``sym_start`` in the middle of a symbol ends that symbol and starts
a new one. Valid subcarriers after subcarrier 511 and before the next
``sym_start``, and valid subcarriers before the first ``sym_start`` after
reset, are outside any symbol: they are treated as guard (nothing is sent and
no update is made), but they start no subchannel, so a leaf's sequence goes on
across them. Those of the first case also set the sticky ``ALIGN_ERROR`` flag,
and those before the first ``sym_start`` after reset do not.

The four streams must be aligned. The top compares ``valid`` and
``sym_start`` of every stream in the combiner mask with those of stream 0 in
every cycle; a difference sets ``ALIGN_ERROR``. The subcarrier count, the slot
count and the grant reads follow stream 0 alone. While streams are
misaligned the output and the leaf states it touches are not specified,
but the rate is kept and nothing locks up. After the streams are aligned
again and ``rst_dsp_n`` has been pulsed, the output matches the reference
model.

A ``sym_start`` may come in any valid cycle, also in the one right after the
previous subcarrier, and cuts the subchannel in progress short. The
subcarriers of a cut subchannel are sent and its pilots update the leaf's
state as in a full subchannel, and its coefficient is written back only if
its pilot 28 arrived. The same holds for a symbol that ends by an idle gap.
A valid subcarrier that follows 64 or more idle cycles is outside the symbol,
and one that follows 63 or fewer continues it.
At most four subchannels may start, counting subchannel 0 of every symbol
and every subchannel that follows a full one, in any 12 consecutive
``clk_dsp`` cycles. Beyond that a leaf's phase, rate and gain can be lost,
though the rate is kept and nothing locks up, and ``START_BOUND`` is set
(see "Top station"). "Short subchannels and restarted symbols" in
:doc:`specification` gives the full rule.

Grant stream
------------

A frame is 256 words of 64 bits, sent in address order: word ``2 * slot +
h`` holds subchannels ``8h`` to ``8h + 7`` of symbol slot ``slot`` (0 to 127).
Entry e of a word is bits ``8e + 7`` to ``8e``:

.. list-table::
   :header-rows: 1

   * - bits of an entry
     - field
   * - 5:0
     - leaf (0 to 63)
   * - 6
     - burst start: the leaf's phase, rate and gain start from their initial
       values in this subchannel
   * - 7
     - guard: no leaf, nothing is sent

A word is taken in a cycle with ``grant_valid`` and ``grant_ready`` both high.
``grant_ready`` is a register, and the loader's two-entry skid holds the words
taken before it falls. A word offered while ``grant_ready`` is low is not
taken and stays on offer until it is. The word with ``grant_last`` ends a
frame. A frame is accepted only when ``grant_last`` comes on its 256th word.
Otherwise (``grant_last`` early, or a 256th word without it) every word up to
and including the next ``grant_last`` is discarded, the sticky ``GRANT_ERROR``
flag is set, and the next frame starts at address 0. A discarded frame never
plays. Words that follow a reset are counted from address 0, so the tail of a
frame cut by a reset is always shorter than 256 words and is discarded. A
frame whose last word is taken in cycle n is ready for a ``sym_start`` at the
sample port in cycle n + 2 or later. A ``sym_start`` in cycle n or n + 1 does
not start it.

The loader writes only a free buffer. With both buffers holding frames
(one playing, one ready), the loader takes at most two words of the next
frame into its skid, and ``grant_ready`` is low while it holds them, until the
playing frame has ended. Frames may be sent back to back at one word per cycle.

Frame playback
--------------

A frame plays from slot 0 at the first ``sym_start`` after it is complete and
the frame before it has ended (after its slot 127). The slot advances at every
``sym_start``. When a frame ends and no frame is ready, every subchannel
plays as guard and the sticky ``UNDERRUN`` flag is set, until a ``sym_start``
finds a ready frame. After reset, symbols play as guard, without the flag,
until the first frame is ready. A frame's slot 127 is over at the next
``sym_start``, which frees its buffer and, in the same cycle, starts the ready
frame. When both buffers hold ready frames (both loaded before the first
``sym_start``), the older plays first. ``UNDERRUN`` is set at every
``sym_start`` that finds no ready frame once a frame has played, so it comes
back if it is cleared during an underrun.

Output stream
-------------

Every valid subcarrier of a non-guard subchannel is sent, pilots included, in
arrival order, with its leaf and subchannel. Guard subchannels send nothing.
``out_sym_start`` is set on the first subcarrier of each symbol that is sent:
when subcarrier 0 is not sent (its subchannel is guard, or it is dropped),
the marker moves to the next subcarrier of the same symbol that enters the
output FIFO. A symbol that sends nothing sends no marker. ``out_sym_start``
is low whenever ``out_valid`` is low, so it is known from reset on. The other
output fields are undefined without ``out_valid``.

A word is transferred in a cycle with ``out_valid`` and ``out_ready`` both
high (valid/ready; ``out_valid`` never depends on ``out_ready`` in the same
cycle and a word, once offered, stays until taken). ``out_ready`` drives the
load enable of a two-entry skid stage at the pins and is also registered for
the 16-entry FIFO behind it. A subcarrier that arrives at a full FIFO (16 entries
and none leaving in that cycle) is dropped: it is the newest that is lost, the 16-bit saturating ``DROP_COUNT``
counts it and the sticky ``DROP`` flag is set. Every subcarrier that enters the
output stage is either sent exactly once, in order, or counted as dropped.
With ``out_ready`` high in every cycle nothing is ever dropped (the
throughput is one subcarrier per cycle).

Subcarriers that reach the combiner while the ``clk_dsp`` configuration copy
is incomplete are not sent and not counted.

Ring
----

The ring is an 8-bit daisy chain on ``clk_ring`` through five stations, in
the order top (station 4), branch 0, 1, 2, 3. The port register and each
station register the byte, so ``ring_out`` shows a byte six ``clk_ring``
cycles after it was presented at ``ring_in``. Every station is on ``VDD_AON`` in the top, so the ring works
with the pair off.

A frame is four bytes in four consecutive cycles with ``ring_in_valid`` high;
a cycle with valid low ends a frame, and an incomplete frame is passed on but
ignored by every station. Frames may follow one another with no idle cycle,
and every four valid bytes in a row are a frame.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - bits 7:6 operation (``01`` write, ``10`` read, other values: no
       operation), bits 5:3 station, bits 2:1 zero, bit 0 acknowledge
   * - 1
     - register address
   * - 2
     - data bits 15:8
   * - 3
     - data bits 7:0

The addressed station sets the acknowledge bit on every read or write frame
(byte 0 has left the station before the address arrives, so the address is
not checked for it). On a read it replaces bytes 2 and 3 with the register's
value, or with 0 for an address that does not exist; on a write to a writable
register it takes bytes 2 and 3. A write to a read-only or missing address is
ignored. Other stations pass the frame unchanged.

During ``rst_ring_n`` the ring registers hold their defaults, nothing is
taken and ``ring_out_valid`` is low. A reset ends when its synchronizer
releases, two edges of its clock after the pin rises; that holds for both
domains.

Registers
---------

Configuration registers live on ``clk_ring`` in the stations. The ``clk_dsp``
copy of each is loaded by a four-phase request and acknowledge handshake, one
register per transfer, with the data held by the station. A ring reset leaves
the held data as it is, so a transfer that the reset cuts short loads the
value that was sent. A station sends a register after every write to it, and
sends all of its registers after the end of ``rst_ring_n``. While the copy
reports itself incomplete (``COPY_INCOMPLETE``, set by the copy's reset and
cleared only when every register has been loaded since that reset) the station
repeats the full reload. A write and the transfer of the same register may
overlap: the transfer in flight completes with the old value and a new
transfer follows, so the copy always ends with the last value written. Bits of
a read-write (rw) register that hold no field are stored and read back as
written, and have no effect.

The cycle at which a new value takes effect is set by the synchronizers and
is not tied to the sample stream. A change of ``LOOP_GAIN`` or ``LOOP_CTRL``
changes every later update of the leaf states, so its result is exact only
when it is made while the branch processes no pilot (no valid subcarrier at
the ports for 40 ``clk_dsp`` cycles, until the transfer has completed); a
change of ``POWER_FLOOR`` is exact from the first symbol that starts after
the transfer.

Status registers are read-only. They are mirrored from ``clk_dsp`` into the
station continuously; a read returns a value at most 16 ``clk_ring`` cycles
old.

Top station (station 4)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``PAIR_CTRL``
     - rw
     - 0x0000
     - bit 0 ``PAIR_ON``: 1 asks for branches 2 and 3 on, 0 for them off
   * - 0x01
     - ``POWER_FLOOR``
     - rw
     - 0x0001
     - below this power sum the combiner sends zero I and Q
   * - 0x02
     - ``FLAG_CLEAR``
     - w
     - 0x0000
     - a 1 clears the matching sticky flag of ``STATUS`` (bits 1 to 4 and
       11); reads 0 and is sent as 0 in a reload
   * - 0x10
     - ``STATUS``
     - r
     -
     - bit 0 ``COPY_INCOMPLETE``, 1 ``UNDERRUN``, 2 ``ALIGN_ERROR``, 3
       ``DROP``, 4 ``GRANT_ERROR``, 5 ``PAIR_OFF``, bits 9:6 combiner mask
       (bit 6 is branch 0), bit 10 a frame is playing, bit 11
       ``START_BOUND``
   * - 0x11
     - ``DROP_COUNT``
     - r
     -
     - dropped subcarriers since reset, saturating
   * - 0x12
     - ``FRAME_COUNT``
     - r
     -
     - frames accepted since reset, modulo 2^16

A sticky flag that is set and cleared in the same ``clk_dsp`` cycle stays set.
``rst_dsp_n`` clears the flags and counters. The station reads them from a
snapshot that the status handshake refreshes every few ``clk_ring`` cycles.
The handshake stops while ``clk_dsp`` is in reset, so while the top copy is
incomplete ``STATUS`` reads ``COPY_INCOMPLETE`` alone, and ``DROP_COUNT`` and
``FRAME_COUNT`` read 0. The handshake goes on through ``rst_ring_n``, so the
age of at most 16 ``clk_ring`` cycles holds from the first cycle after that
reset as well.

``START_BOUND`` shows that the sample stream broke the start bound of
"Sample stream". A start is a position-0 event of stream 0 at the sample
input, and it counts in the cycle in which its subcarrier is held in the
stream 0 port register: a valid subcarrier with ``fft0_sym_start``, or
position 0 of a subchannel after a full one (subcarrier 32, 64, ..., 480 of
a symbol). Starts count whether or not a frame plays, in ``four_branch`` and
``two_branch``, and also while the copy is incomplete. A start that is the
fifth within 12 consecutive ``clk_dsp`` cycles sets the flag in its cycle,
at the edge that ends that cycle. Four starts in any 12 cycles never set it,
and neither do five spread over 13. For example, starts in cycles 0, 3, 6, 9
and 11 set it in cycle 11, and starts in cycles 0, 3, 6, 9 and 12 leave it
clear.

The flag follows the rules of bits 1 to 4 above. It holds until a
``FLAG_CLEAR`` write with bit 11 set, and a fifth start in the cycle of the
clear leaves it set. ``rst_dsp_n`` clears the flag and the history of starts,
so starts before the reset do not count with those after it. While the copy
is incomplete the flag reads 0, and a flag set in that time shows once the
copy is complete. Nothing is specified for it in ``scan_shift``.
``START_BOUND`` and bit 11 of ``FLAG_CLEAR`` were added in release 1.4. In
release 1.3 ``STATUS`` bit 11 reads 0.

Branch stations (stations 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``LOOP_GAIN``
     - rw
     - 0x6462
     - bits 3:0 ``KP`` (2), 7:4 ``KI`` (6), 11:8 ``KGR`` (4), 15:12 ``KGE``
       (6): shifts of the phase and gain loop
   * - 0x01
     - ``LOOP_CTRL``
     - rw
     - 0x7FF0
     - bit 0 ``FREEZE`` (0), bits 15:4 ``ERR_LIMIT`` (2047)
   * - 0x10
     - ``STATUS``
     - r
     -
     - bit 0 ``COPY_INCOMPLETE``, 1 ``INIT_DONE``, 2 ``BIST_DONE``, 3
       ``BIST_FAIL``

A branch's ``clk_dsp`` copy is inside the partition and resets with the
partition's ``rst_n``. With the pair off its status reads as clamped:
``COPY_INCOMPLETE`` 1, the rest 0. ``cfg_addr`` selects ``LOOP_GAIN`` (0) or
``LOOP_CTRL`` (1).

Clock domains and resets
------------------------

``rst_dsp_n`` alone
   Every ``clk_dsp`` register returns to its reset value: grant buffers free,
   flags and counters cleared, the output FIFO empty, every branch sweeping
   its SRAMs, the combiner mask empty, ``pair_iso`` and ``pair_rst`` set at
   once. The ring registers keep their values. The ``clk_dsp`` copies are at
   their defaults and incomplete, so the stations reload them. Until the top
   copy is complete, ``grant_ready`` and ``out_valid`` are low. The first
   grant word may be offered in the first cycle after the reset ends; it is
   taken once ``grant_ready`` is high.

``rst_ring_n`` alone
   The ring registers return to their defaults, which ask for the pair off.
   The stations then send every register, and ``ubc_pair_ctrl`` takes the
   pair out as in "Pair off". The datapath goes on with branches 0 and 1. A
   ring frame may start in the first ``clk_ring`` cycle after the reset ends.

Both
   As both of the above. The block is ready for traffic once the copies are
   complete and ``init_done`` of branches 0 and 1 has been seen.

``clk_dsp`` stopped
   The ring keeps working. Transfers wait for their acknowledge and
   complete when the clock runs again, ending with the last values written.
   While ``clk_dsp`` is stopped, ``rst_ring_n`` must not be asserted unless
   ``rst_dsp_n`` is also asserted before the clock runs again, as at
   power-up. Without ``rst_dsp_n``, a transfer that the ring reset cuts
   short can take the place of the first register that the station sends
   after the reset, and that register is then not loaded.

A reset during memory BIST or during the SRAM sweep that follows a reset is
covered in "BIST, resets and the sweep" under "Memory BIST".

Pair off and on
---------------

``PAIR_ON`` crosses to ``clk_dsp``, where ``ubc_pair_ctrl`` carries it out.

Off
   Branches 2 and 3 leave the combiner mask at the next symbol boundary
   (the combiner input takes a subcarrier with ``sym_start``), or at once when
   no symbol is in progress. Then ``pair_iso`` is set (the clamps hold the
   pair's outputs low), then ``pair_rst`` is set, and ``PAIR_OFF`` and
   ``ring_pair_off`` rise. Only then may the board cut ``VDD_SW``.

On
   After the board has restored ``VDD_SW`` and ``PAIR_ON`` is 1:
   ``ring_pair_off`` falls and ``pair_rst`` is released, ``pair_iso`` is
   released once the pair's reset synchronizers have released (four cycles),
   the ring stations reload the pair's copies, the pair sweeps its SRAMs, and
   once both ``init_done`` are high, 2 and 3 join the mask at the next symbol
   boundary, or at once when no symbol is in progress.

A request reaches ``ubc_pair_ctrl`` through the configuration copy at a
cycle that the synchronizers set. When it comes within a few cycles of a
boundary it takes effect at that boundary or at the next one. Either way
every subcarrier of a symbol is combined with one mask, and the clamps close
only after the last subcarrier combined with the pair has left the
combiner's input register.

A request that changes back before its sequence has finished does not cancel
it. After ``PAIR_ON`` 0 and then 1, the pair leaves the mask, is isolated and
reset, so it loses its state, and then comes on again at once.
``ring_pair_off`` and ``PAIR_OFF`` need not rise.

No symbol is in progress when no valid subcarrier has entered the top's
sample port for 64 cycles and the branch and combiner pipelines hold no
valid subcarrier. A symbol that stops in the middle is then over; when its
stream resumes without ``sym_start``, those subcarriers are outside any
symbol and set ``ALIGN_ERROR``.

``rst_dsp_n`` sets ``pair_iso`` and ``pair_rst`` at once, so the clamps are on
from power-up and while ``clk_dsp`` is in reset. With ``test_mode`` high the
clamps are off and the pair's reset is ``rst_dsp_n`` alone.

``ring_pair_off`` also rises during a ``rst_dsp_n`` alone. With ``PAIR_ON`` at
1 the pair then comes back on after the reload without any board action, so
the board must cut ``VDD_SW`` only while ``PAIR_ON`` is 0 and
``ring_pair_off`` is high. ``ring_pair_off`` never asks for the supply back:
the host restores ``VDD_SW`` before it writes ``PAIR_ON`` = 1. It crosses to
``clk_ring`` through a synchronizer, so it falls two to three ``clk_ring``
cycles after ``pair_rst`` is released, and possibly after ``pair_iso``.
``ring_pair_off`` is low during ``rst_ring_n`` and follows the pair again from
the third ``clk_ring`` edge after the reset ends.

A branch raises ``init_done`` when its sweep is over, its configuration copy
is complete, and the first subchannel boundary after a ``sym_start`` has
loaded its active state from its own SRAM. Until its sweep is over, its
configuration copy is complete and it has seen a ``sym_start``, a branch
treats every subchannel whose state fetch (edge 4) falls in that time as
guard. A branch joins the mask only after ``init_done``, so branches 0 and 1
likewise join at a symbol boundary after reset.

Test access port
----------------

An IEEE 1149.1-style TAP on ``clk_ring`` (TCK) with the standard 16-state
controller, reset by ``rst_ring_n`` and by five cycles of ``tap_tms`` high.
There is no TRST pin. The instruction register is 4 bits and captures
``0101``. ``tap_tms`` and ``tap_tdi`` are registered at the pins, so the
controller steps at edge k+1 on the values sampled at edge k, and
``tap_tdo``, registered at the same edge, shows bit 0 of the selected shift
register after that step. Compared with a standard 1149.1 TAP every response
comes one ``clk_ring`` cycle later, and ``tap_tdo`` changes on the rising
edge, not the falling one.
Shift registers shift toward bit 0 and take ``tap_tdi`` into their top bit.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE`` (after reset)
     - 32 bits, 0x10B0C001 (version 1, part 0x0B0C, no manufacturer code)
   * - 0010
     - ``BIST_CTRL``
     - 1 bit, captures its present value, written at Update-DR: 1 runs
       memory BIST in both levels, 0 ends it
   * - 0011
     - ``BIST_STATUS``
     - 10 bits, read: bit 0 top done, 1 top fail, then done and fail of
       branches 0 to 3 in bits 3:2, 5:4, 7:6 and 9:8
   * - 1111, all others
     - ``BYPASS``
     - 1 bit, captures 0

Memory BIST
-----------

Each level has a March C- controller (``ubc_mbist``) that tests its SRAMs one
after another through a multiplexer in each SRAM wrapper. A partition tests
its even coefficient SRAM, its odd coefficient SRAM and then its state SRAM,
and the top tests grant buffer 0 and then grant buffer 1. ``BIST_CTRL``
at 1 starts every controller. ``done`` rises when all of the level's
SRAMs are tested and ``fail`` when any read differed; both hold until
``BIST_CTRL`` returns to 0. While BIST runs it owns the SRAMs and functional
accesses to them are not performed; the output is not specified then. BIST of
the whole block takes fewer than 20,000 ``clk_dsp`` cycles.

The controller takes one operation per ``clk_dsp`` cycle and runs six march
elements over every word of an SRAM before it moves to the next one. Every
operation covers the whole word with every bit unmasked, and the data
background is solid: w0 writes all zeros, w1 all ones, and r0 and r1 expect
them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - element
     - address order
     - operations on each word
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - down
     - r0

That is 10 operations a word, so a partition needs 5,760 cycles (two
256-word and one 64-word SRAM) and the top 5,120, plus a few cycles for the
last reads to be compared. A run that reaches its end leaves every word at
zero.

The test detects these faults in any cell of an SRAM:

- stuck-at: a cell that always reads 0 or always reads 1
- transition: a cell that cannot rise from 0 to 1, or cannot fall
- coupling between cells of two different words: a transition of one
  cell that inverts another (inversion), or forces it to 0 or 1
  (idempotent), and a cell forced to a value while another holds a given
  value (state)
- address decoder: an address that reaches no word, or another word than
  its own, and two addresses that reach the same word

Because every write gives all bits of a word one value, coupling between two
cells of the same word is found only where it drives the victim against that
value. A cell that its aggressor forces to 1 while both are written 1, for
example, is never seen. Data retention and read disturb are not tested.

BIST, resets and the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~

``BIST_CTRL`` is a level held in the TAP on ``clk_ring``. Every ``clk_dsp``
reset ends what the controllers are doing, and a controller that comes out
of reset with ``BIST_CTRL`` at 1 starts a new run from M0 of its first SRAM.
The SRAM sweep after a reset writes every word from word 0, whatever BIST or
an earlier sweep left there. After any BIST, whether it ran to the end or was
stopped, the contents are lost, and traffic is specified again only once
``BIST_CTRL`` is 0 and ``rst_dsp_n`` has been pulsed. From the end of that
reset the ports behave as after ``rst_dsp_n`` alone (see "Clock domains and
resets"). The cases below hold for each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 22 28 26 24

   * - event
     - SRAMs
     - BIST result
     - traffic
   * - ``rst_dsp_n`` during BIST, ``BIST_CTRL`` left at 1
     - the run is abandoned, and every controller runs again from the
       start once its level is out of reset (the pair once ``pair_rst`` is
       released)
     - ``done`` and ``fail`` of every level are 0 from the reset until the
       new run ends, and then report that complete run
     - after ``BIST_CTRL`` 0 and a further ``rst_dsp_n``
   * - ``rst_dsp_n`` during BIST, ``BIST_CTRL`` written 0 before it ends
     - swept from word 0 after the reset
     - 0
     - as after ``rst_dsp_n`` alone
   * - ``rst_ring_n`` during BIST
     - BIST stops at once, contents lost. The ring also asks the pair off
     - the TAP's reset sets ``BIST_CTRL`` to 0, so ``done`` and ``fail``
       fall to 0
     - after ``rst_dsp_n``. A ring frame may start, and the TAP takes
       ``tap_tms``, in the first ``clk_ring`` cycle after the reset ends
   * - Test-Logic-Reset of the TAP (five cycles of ``tap_tms`` high)
       during BIST
     - as ``BIST_CTRL`` written 0: BIST stops, contents lost
     - ``BIST_CTRL``, ``done`` and ``fail`` 0, IDCODE selected
     - after ``rst_dsp_n``
   * - ``rst_dsp_n`` during the sweep (the 256 cycles after a reset ends)
     - the sweep starts again from word 0 and runs to its end
     - unchanged
     - as after ``rst_dsp_n`` alone
   * - ``rst_ring_n`` during the sweep
     - branches 0 and 1 finish their sweep. The pair is asked off, and
       sweeps again when it comes back on
     - unchanged
     - branches 0 and 1 go on, as after ``rst_ring_n`` alone
   * - Test-Logic-Reset during the sweep
     - no effect
     - unchanged
     - no effect
   * - ``BIST_CTRL`` 1 during the sweep
     - BIST takes the SRAMs at once and the rest of the sweep is lost
     - that of a complete run
     - after ``BIST_CTRL`` 0 and ``rst_dsp_n``

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - ring write against a status update
     - status registers are read-only, so they never meet on one register.
       ``FLAG_CLEAR`` and a new event of the same flag in one ``clk_dsp``
       cycle: the flag stays set
   * - ring write against the transfer of the same register
     - the transfer completes with the old value, then the new value is sent
   * - fetch of a leaf against the write-back of the same leaf
     - the fetch is served from the write-back register
       (``from_writeback``); the SRAM write still takes place. A read and a
       write of one single-port SRAM never fall in one cycle: a write waits
       for the next cycle without a read
   * - coefficient read against write-back of one (leaf, subchannel)
     - meet only when a restarted symbol brings the pair back a few cycles
       after its pilot 28. The read sees the value written back
   * - grant load against playback
     - the loader writes only a free buffer and playback reads only the
       playing one; a frame changes from ready to playing at ``sym_start``,
       and the playing buffer becomes free once its slot 127 is over
   * - BIST against functional access
     - BIST wins; functional accesses are dropped until ``rst_dsp_n``
   * - BIST request against the SRAM sweep
     - BIST wins, and the rest of the sweep is lost (see "BIST, resets and
       the sweep")
   * - pair request against a symbol in progress
     - the mask changes only between symbols (see "Pair off and on")
   * - pair request against a symbol boundary
     - takes effect at that boundary or at the next one, never inside a
       symbol (see "Pair off and on")
