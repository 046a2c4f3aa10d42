Tonalite-UBC specification
==========================

Tonalite-UBC is the upstream burst scheduler and four-branch diversity
combiner of a hub receiver that serves 64 terminals (leaves). Four identical
branch partitions each take one FFT subcarrier per cycle from their own
antenna, equalize it with the stored channel of the leaf that owns its
subchannel, and return a weighted symbol and a channel power. The top holds
the grant map, the burst sequencer that tells every branch which leaf comes
next, and the maximal-ratio combiner that sums the branches and sends one
normalized subcarrier per cycle. Branches 2 and 3 are on a switched supply at
the east end, and the block keeps working with them off. The kit is IHP
SG13G2 and ``clk_dsp`` runs at 137.5 MHz (7.27 ns) at the slow corner.

Ports, registers and the behaviour at each interface are in
:doc:`interface`. The floorplan is in :doc:`floorplan`, the verification plan
in :doc:`verification` and the review findings in :doc:`design_review`.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - job
   * - ``ubc_sample_in``
     - top
     - port registers of the four sample streams, subcarrier count of stream
       0, alignment check
   * - ``ubc_grant_loader``
     - top
     - grant stream into the free grant buffer, frame check, ping-pong
       ownership
   * - ``ubc_burst_seq``
     - top
     - reads each subchannel's grant entry at a fixed offset before it,
       computes the hazard flags, broadcasts the next leaf, sends the tag
       stream to the combiner
   * - ``ubc_combiner``
     - top
     - sums the branches in the mask, reciprocal of the power sum,
       normalization and rounding to 14 bits, output FIFO and skid stage
   * - ``ubc_pair_ctrl``
     - top
     - pair power sequence on ``clk_dsp``: mask, ``pair_iso``, ``pair_rst``
   * - ``ubc_clamp``
     - top
     - one AND gate per net leaving the pair, on ``VDD_AON``
   * - ``ubc_ring_node``
     - top
     - one ring station (five instances), configuration registers and the
       ring side of the transfers
   * - ``ubc_cfg_sink``
     - both
     - ``clk_dsp`` copy of a station's registers, the receiving side of the
       transfers
   * - ``ubc_start_monitor``
     - top
     - counts the subchannel starts of stream 0 and sets the sticky
       ``START_BOUND`` flag when the stream breaks the start bound
   * - ``ubc_tap``
     - top
     - TAP: IDCODE, BYPASS, BIST control and status
   * - ``ubc_mbist``
     - both
     - March C- controller for the level's SRAMs
   * - ``ubc_branch_in``
     - branch
     - input register, subcarrier, pilot and subchannel counters, the
       14-cycle sample delay line
   * - ``ubc_state_engine``
     - branch
     - leaf state fetch and write-back, shadow registers, 64x64 state SRAM
   * - ``ubc_coef_store``
     - branch
     - two 256x48 coefficient SRAMs, one read and one write-back per
       subchannel
   * - ``ubc_pilot_est``
     - branch
     - raw pilot estimates, ``SMOOTH_TAPS``-tap smoothing restarted at every
       subchannel, channel estimate and coefficient update
   * - ``ubc_equalizer``
     - branch
     - one-tap equalizer, derotation by the leaf phase, gain, weighted symbol
       and channel power
   * - ``ubc_phase_loop``
     - branch
     - second-order phase loop and gain of the active leaf, updated at pilots
   * - ``ubc_sync``, ``ubc_reset_sync``, ``ubc_clock_gate``, ``ubc_sram_*``
     - both
     - wrappers of synchronizers, reset synchronizers, ``sg13g2_slgcp_1`` and
       each SRAM

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per
     - word
   * - coefficients
     - 2 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - branch
     - macro ``s[0]`` of subchannel s, address ``{leaf, s[3:2]}``, half
       ``s[1]`` (bits ``24h+23`` to ``24h``), a half holds ``C_q`` in 23:12
       and ``C_i`` in 11:0, written by the bit mask
   * - leaf state
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - branch
     - address leaf; phase 15:0, rate 31:16, gain 47:32, flags 63:48 (bit
       48 is set by every write-back, the rest are 0)
   * - grant map
     - 2 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - top
     - one frame each, ping-pong; address ``2 * slot + s[3]``

``A_DLY`` is tied to 1 and the macros' own BIST port is tied off; BIST reaches
each macro through a multiplexer in its wrapper on the functional port.
Every read is captured in a register next to the macro with no logic in
front of it, because the slow-corner clock-to-output is 5.2 to 5.4 ns of the
7.27 ns period. SRAM contents are unknown after power-up and after the pair
is powered again, so each branch sweeps its SRAMs after every reset
(256 cycles: coefficients to zero, phase and rate to zero, gain to unity,
flags to zero).
A reset that comes during the sweep starts it again from word 0, and a BIST
request takes the SRAMs at once. :doc:`interface` gives the March C- test,
the faults it finds and the outcome of each reset during BIST or the sweep
(section "Memory BIST").

Datapath arithmetic
-------------------

All values are two's complement unless named unsigned. ``>>>`` is an
arithmetic shift right (it rounds toward minus infinity), ``sat_n`` clamps
to the signed n-bit range and ``clamp(x, lo, hi)`` to the given bounds. The
reference model and the RTL give the same bits.

Pilots
~~~~~~

Pilot j (0 to 7) of subchannel s is at position ``4j``. Its symbol is
``P = p_i + j p_q`` with ``b = (s + 3j) mod 4``, ``p_i = 1 - 2 b[0]`` and
``p_q = 1 - 2 b[1]``. Its raw channel estimate from the sample ``x`` is

.. code-block:: text

   r_i = sat_12((p_i * x_i + p_q * x_q) >>> 1)
   r_q = sat_12((p_i * x_q - p_q * x_i) >>> 1)

Smoothing and channel estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With T = ``SMOOTH_TAPS`` (2 to 6) the smoothed estimate after pilot j sums
the last T raw estimates of the same subchannel, the first one standing in
for those before it, so the filter never mixes two leaves:

.. code-block:: text

   S_j = sum over t = 0 .. T-1 of r_max(j-t, 0)          (per component)
   g_j = sat_12((S_j * R_T) >>> 15)     R_T = 16384, 10923, 8192, 6554, 5461
                                        for T = 2, 3, 4, 5, 6
   H_j = (C + g_j) >>> 1                (per component, 12 bits)

C is the stored coefficient of (leaf, subchannel), read at the start of the
subchannel. Once pilot 28 of a non-guard subchannel has arrived, ``H_7`` is
written back as the new C, so each coefficient is an average over symbols
with weight 1/2. A subchannel that ends before its pilot 28 leaves C as it
was (see "Short subchannels and restarted symbols").

The equalizer uses ``H = C`` for the first group of four subcarriers
(positions 0 to 3) and ``H = H_(g-1)`` for group g (positions ``4g`` to
``4g+3``, g = 1 to 7).

Equalizer
~~~~~~~~~

For every subcarrier x of a non-guard subchannel, with the H of its group
and the phase ``phi`` (16 bits unsigned, a full turn is 2^16) and gain ``G``
(16 bits unsigned, unity is 16384) of its group (see "Phase and gain loop"):

.. code-block:: text

   m_i = (H_i * x_i + H_q * x_q) >>> 10        (15 bits)
   m_q = (H_i * x_q - H_q * x_i) >>> 10
   c, s = cos(phi), sin(phi)                   (13 bits, see below)
   v_i = (m_i * c + m_q * s) >>> 12            (15 bits)
   v_q = (m_q * c - m_i * s) >>> 12
   w_i = sat_16((v_i * G) >>> 14)              (ret_i)
   w_q = sat_16((v_q * G) >>> 14)              (ret_q)
   q   = (((H_i^2 + H_q^2) >> 10) * G) >> 14   (ret_power, 16 bits unsigned)

Sine and cosine come from a 17-entry quarter-wave table,
``T[k] = round(4095 sin(k pi / 32))``, with linear interpolation:

.. code-block:: text

   T = 0, 401, 799, 1189, 1567, 1930, 2275, 2598, 2896,
       3165, 3405, 3611, 3783, 3919, 4016, 4075, 4095
   sinq(a) = T[a[13:10]] + (((T[a[13:10]+1] - T[a[13:10]]) * a[9:0]) >> 10)
   cosq(a) = sinq(16383 - a)                   (a 14 bits, 0 to 16383)
   quadrant phi[15:14], a = phi[13:0]:
     0: c =  cosq(a), s =  sinq(a)       1: c = -sinq(a), s =  cosq(a)
     2: c = -cosq(a), s = -sinq(a)       3: c =  sinq(a), s = -cosq(a)

Phase and gain loop
~~~~~~~~~~~~~~~~~~~

Each branch keeps, for the leaf of the subchannel at its equalizer, an
active state of phase ``phi``, rate ``rate`` (16 bits) and gain ``G``. At
each pilot of a non-guard subchannel, from the pilot's ``v`` and its symbol
P, and with the fields of ``LOOP_GAIN`` and ``LOOP_CTRL``:

.. code-block:: text

   e_raw = v_q * p_i - v_i * p_q
   e     = clamp(e_raw >>> 2, -ERR_LIMIT, ERR_LIMIT)
   rate' = sat_16(rate + (e >>> KI))
   phi'  = (phi + rate' + (e >>> KP)) mod 2^16
   G'    = clamp(G + ((16384 - G) >>> KGR) - (|e| >> KGE), 0, 65535)

With ``FREEZE`` set no update is made. The updates of a leaf form one
sequence, continued across consecutive subchannels of the same leaf, and
each update is applied to the state left by the one before it (``phi``,
``rate`` and ``G`` above are that state), while its ``v`` was derotated with
the group's own ``phi``. The state that is loaded is the leaf's stored state,
or the initial state (phase 0, rate 0, gain 16384) when the subchannel's
grant entry has burst start. When the next subchannel does not continue the
sequence (it has another leaf, is guard, or has burst start), the state after
every update is written back to the leaf. Guard subchannels, and subcarriers
outside a symbol, make no update and write nothing back.

An update lands 6 cycles after its pilot enters the equalizer, and the
equalizer takes a group's ``phi`` and ``G`` one cycle after the group's pilot
at the latest. A group therefore uses the state after every update of its
leaf whose pilot entered at least 5 cycles before the group's own pilot,
leaving out the update of the pilot just before it in the same sequence.
With pilot n of the sequence (counting from 0 at the first pilot after the
state was loaded) entering the equalizer in cycle ``t(n)``, group g, whose
pilot is pilot n, uses:

.. code-block:: text

   the state after update m, the latest one with
     m <= n - 2   and   t(m) <= t(n) - 5
   otherwise the loaded state, holding every earlier update of the leaf
     whose pilot entered in cycle t(n) - 5 or before
     (after a burst start: the initial state)

The loaded state is taken anew for each group, so it can grow from one
group to the next. For example, a leaf that comes back 2 cycles after its
last pilot (in cycle a) starts its group 0 in cycle a + 2 without that
pilot's update, and its group 1, in cycle a + 6 or later, with it.

Cycles are ``clk_dsp`` cycles, gaps in ``valid`` included, and pilots are as
far apart at the equalizer as at the port. Pilots of a subchannel are at least
4 cycles apart, so pilot n - 2 is 8 or more cycles before pilot n and the
rule is simply "after update n - 2, and the loaded state for the first two
pilots after a load". That holds for every group of whole symbols, with or
without gaps. Only a restarted symbol can bring pilots of one sequence closer
(down to one cycle), and a group then uses an older state of its sequence. No
update is lost or reordered by this. The loop latency of 6 cycles is the
shortest that the derotation, the phase error and the update reach at
137.5 MHz, so a later group cannot see a younger update without stalling
the sample stream, which the interface does not do.

Combiner
~~~~~~~~

For each subcarrier, over the branches b in the mask whose ``ret_valid`` is
set:

.. code-block:: text

   W_i = sum of ret_i,b    W_q = sum of ret_q,b    (18 bits)
   Q   = sum of ret_power,b                       (18 bits unsigned)
   if Q < max(POWER_FLOOR, 1):  out_i = out_q = 0
   else:
     e  = position of the leading 1 of Q           (0 to 17)
     Qn = Q << (17 - e)                            (2^17 <= Qn < 2^18)
     R  = floor((2^35 - 1) / Qn)                   (18 bits)
     out_i = sat_14((W_i * R + 2^(6+e)) >>> (7 + e))
     out_q = sat_14((W_q * R + 2^(6+e)) >>> (7 + e))

That is ``W * 2^11 / Q`` rounded, so a unit QPSK symbol comes out near
+-2048 and there is a factor of four of headroom.

Leaf state pipeline
-------------------

Edges count from the one at which a grant SRAM captures its read address.
That is also the edge at which each branch's input register captures
subcarrier 0 of the subchannel (the top's port register took it one edge
earlier): the grant read is triggered by that subcarrier's arrival at the
port, not predicted by counting cycles, so gaps in ``valid`` cannot move it.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - grant SRAM captures the address; branch input register captures
       subcarrier 0 of subchannel k+1
   * - 1
     - grant word registered in ``ubc_burst_seq``
   * - 2
     - entry selected, hazard flags computed, broadcast registered at the
       sequencer
   * - 3
     - broadcast registered at each branch's input (one cycle of flight)
   * - 4
     - state and coefficient SRAMs capture their addresses
   * - 5
     - words registered next to the macros
   * - 6
     - shadow registers valid, after the forwarding multiplexer
   * - 7
     - subcarrier 0 enters the pilot estimator (delay line tap 7)
   * - 14
     - subcarrier 0 enters the equalizer: the boundary, where the shadow
       is swapped into the active state
   * - 24
     - the branch output register holds the result of subcarrier 0
   * - 25
     - the combiner's input register holds it

The sample delay line of 14 stages (the input register, 13 stages in
``ubc_branch_in`` and the equalizer's input register) is what gives the grant
read its 14 cycles of lead. The branch latency is fixed at 24 cycles and
does not depend on ``SMOOTH_TAPS``; the combiner takes leaf, subchannel,
guard and symbol start from the sequencer's tag stream delayed to match.

The sequencer keeps the entries of the two subchannels before k+1 in the
stream (across symbol and frame boundaries) and sets, for k+1:

.. code-block:: text

   from_active    = !guard(k+1) and !guard(k) and leaf(k+1) == leaf(k)
                    and !burst(k+1)
   from_writeback = !guard(k+1) and !from_active and !guard(k-1)
                    and leaf(k+1) == leaf(k-1) and !burst(k+1)

A branch checks each flag against its own state before it uses it.
``from_active`` is used only when the active state is valid and holds that
leaf, and ``from_writeback`` only when the write-back register is valid and
holds that leaf; otherwise the branch fetches from the SRAM. After a reset
the active state and the write-back register are invalid, so a restarted
branch always loads its first leaf from its own swept SRAM, even when the
same leaf owns every subchannel.

With ``from_active`` there is no swap and the active registers simply go
on. Otherwise, at the boundary the outgoing state moves into one of four
slots of the phase loop, with its leaf, and the pilot updates still in flight
for it land there (pilot 28 is 4 cycles before the boundary and the loop
latency is 6, so boundary plus 2, or boundary plus 5 in a subchannel cut
right after a pilot). Pilot updates land in pilot order, and the late update
of the outgoing leaf goes to its slot whenever the boundary swapped, even
when the next subchannel has the same leaf with burst start. Once none of its
updates is in flight, the oldest slot is handed to the state engine's
write-back register when that register is free, and the register writes it
to the state SRAM. Reads and writes of a single-port SRAM never fall in one
cycle; a write waits for a cycle without a read. A fetch takes its leaf's
state from the write-back register when the register holds that leaf at the
SRAM read, since the SRAM can still hold an older copy, and it takes any
state of its leaf that the register captures between the read and the
boundary, since the register can take another leaf before the boundary. At
the boundary a leaf that still waits in a slot is loaded from the slot (the
newest one, if the leaf waits in two).

The coefficient of (leaf, subchannel) is read once per subchannel at edge 4
and written back after pilot 28. In a stream of full symbols the same pair
recurs only one symbol later, but a restarted symbol can bring it back a few
cycles after that write-back, and the read must then see the new value.

Short subchannels and restarted symbols
---------------------------------------

A subchannel normally ends after its 32nd subcarrier. It ends early when a
``sym_start`` restarts the symbol, which may happen in any valid cycle, the
one right after the previous subcarrier included, or when the stream stops
and the symbol ends after 64 idle cycles. The subcarriers that did arrive are
treated exactly like the same subcarriers of a full subchannel:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - outcome for a subchannel cut short
   * - output
     - every subcarrier that arrived is sent, with the H, phase and gain of
       its group
   * - phase loop
     - every pilot that arrived updates the leaf's sequence, in order. The
       next subchannel continues that sequence by the usual rule (same leaf,
       neither is guard, no burst start), also when it is subchannel 0 of the
       restarted symbol; otherwise the state after the last update is
       written back
   * - group state
     - the rule of "Phase and gain loop", with the cycles in which the pilots
       entered, also when the next pilot comes one cycle after the last one
       of the cut subchannel
   * - coefficient
     - ``H_7`` is written back if pilot 28 arrived; otherwise C is left as it
       was
   * - later reads
     - the next read of the same (leaf, subchannel) sees the write-back of the
       cut subchannel, and the next fetch of the same leaf loads the state
       after every update of the cut subchannel, however soon they follow.
       The groups of that subchannel take the loaded state by the rule of
       "Phase and gain loop"

At most four subchannels may start (after a ``sym_start`` or at position 0
of a subchannel) in any 12 consecutive cycles. Every subchannel that does not
continue its sequence hands its leaf's state to the state SRAM, a single-port
macro that is also read at every subchannel start, so a leaf change in every
cycle would need two accesses a cycle. The phase loop keeps the states that
were left in four slots until the write-back register takes them (see
"Leaf state pipeline"), which covers every stream within the bound with no
stall. Beyond it the oldest waiting state can be lost, and the rate is still
kept and nothing locks up. Whole symbols start one subchannel in 32 cycles.
A break of the bound is recorded in ``START_BOUND`` (see "Start-bound
monitor").

A subchannel that never started (the restart came in place of its
subcarrier 0) has no grant read and no effect.

For example, take leaf 5 on subchannel 1 of a symbol and on subchannel 0 of
the next, and a ``sym_start`` in place of subcarrier 61. Subcarriers 32 to 60
of subchannel 1 are sent, pilot 28 (subcarrier 60) has arrived, so (5, 1)
takes ``H_7``. Leaf 5's sequence goes on into the new symbol. Its pilot 0
comes one cycle after pilot 28 and is the next update of the sequence. Group
0 of the new subchannel uses the state after pilot 24's update (5 cycles
earlier without gaps), and group 1 the state after pilot 28's. Had the
restart come in place of subcarrier 60, (5, 1) would keep its old C and
pilot 24 would be the last update of subchannel 1.

Clocks, resets and crossings
----------------------------

``clk_dsp`` enters at the southwest corner. A trunk runs east along the south
strip to its centre, and from there a balanced tree feeds the four partition
clock pins and the top's registers. Insertion delay must be at most 5.1 ns
and skew at most 0.7 ns over every register of both levels, flat, at the slow
and the fast corner. ``clk_ring`` feeds the ring stations and the TAP only; it
never enters a partition.

Each clock domain has its own reset synchronizer (``ubc_reset_sync``),
bypassed by ``test_mode``. ``rst_dsp_n`` has a second one on ``clk_ring``
(``u_status_reset``), which resets the stations' status mirrors alone, so
that they go on through ``rst_ring_n``. Configuration crosses from
``clk_ring`` to ``clk_dsp`` by the four-phase handshake of :doc:`interface`,
through two-flop synchronizers, with the data held stable by the ring side.
The station's hold register (``cfg_addr``, ``cfg_data``) has no reset, so a
ring reset that cuts a transfer short leaves the word that the copy may still
be loading. Status crosses back through synchronizers and the same kind of
handshake. BIST requests and
results cross through synchronizers as levels. Every crossing is bounded by
``set_max_delay`` of one ``clk_dsp`` period with ``-ignore_clock_latency``
and ``set_false_path -hold``.

Power intent
------------

``VDD_SW`` feeds ``u_branch2`` and ``u_branch3``, one region at the east end
with its own grid. ``VDD_AON`` feeds everything else. ``VSS`` is shared and
joined in metal. Every net leaving the pair passes a clamp-low AND gate on
``VDD_AON`` in the south strip below the partition's pin zone, enabled by
``pair_iso`` from ``ubc_pair_ctrl``; the pair's inputs need no clamp. The
sequence that switches the pair is in :doc:`interface`.

Start-bound monitor
-------------------

The start bound of "Short subchannels and restarted symbols" is a
requirement on the FFT block, and in release 1.3 nothing showed whether the
stream kept to it. Release 1.4 adds ``ubc_start_monitor`` to the top. It
watches the starts of stream 0 and sets the sticky flag ``START_BOUND``
(``STATUS`` bit 11) when five of them fall within 12 consecutive cycles. The
partition, the datapath, every port and every other register stay as they
were.

A start is the ``port_first`` event of ``ubc_sample_in``: the subcarrier of
stream 0 in the port register sits at position 0 of a subchannel, because it
carries ``sym_start`` or because it follows a full subchannel. The same
event starts a grant read, but only while a frame plays. The monitor takes
the event itself rather than the read, so starts count whether or not a
frame plays and a grant word is read.

Operation
~~~~~~~~~

We keep the starts of the last 11 cycles in a shift register (``history``,
the latest in bit 0) and count its ones. A start in a cycle in which the
count is already ``LIMIT`` (4) or more is the fifth within ``WINDOW`` (12)
consecutive cycles, and the flag register is set at the edge that ends that
cycle. For example, starts in cycles 0, 3, 6, 9 and 11 set the flag at the
end of cycle 11. Starts in cycles 0, 3, 6, 9 and 12 do not, because in cycle
12 the history covers cycles 1 to 11 and holds three starts.

The flag stays set until a clear, and a set wins over a clear in the same
cycle. The clear is bit 11 of the ``clk_dsp`` copy of ``FLAG_CLEAR``, taken
in the one cycle that follows each load of that register, the same cycle in
which bits 1 to 4 clear their flags. ``rst_dsp_n``, through the
top's reset synchronizer, clears the flag and the history. The monitor
counts in ``four_branch`` and ``two_branch`` alike. In ``scan_shift`` its
registers hold scan data and the flag is not specified, so it is only
meaningful after ``rst_dsp_n``.

The monitor is 12 flip-flops (11 of history and the flag) and the gates of
the count and the compare, on ``clk_dsp`` and ``VDD_AON``, laid out with
the rest of the top. Its flip-flops are on the ``clk_dsp`` tree and in a
``clk_dsp`` scan chain of the top.

Path to the ring
~~~~~~~~~~~~~~~~

The flag reaches ``STATUS`` through the top's existing status crossing, and
its clear comes through the existing configuration crossing. Three
flip-flops join these crossings, each clocked by the gated clock of its own
handshake, so that none of them samples a bus while it changes:

.. list-table::
   :header-rows: 1
   :widths: 30 16 32 22

   * - flip-flop
     - instance
     - clock
     - reset
   * - bit 11 of the ``clk_dsp`` copy of ``FLAG_CLEAR``
     - ``u_cfg_sink``
     - gated clock of the transfer of that register (``clk_dsp``)
     - ``rst_dsp_n``, to 0
   * - bit 42 of the ``clk_dsp`` status snapshot
     - ``u_cfg_sink``
     - gated clock of the snapshot handshake (``clk_dsp``)
     - none, like the rest of the snapshot
   * - bit 42 of the station's snapshot
     - ``u_ring4``
     - gated clock of the station's snapshot (``clk_ring``)
     - none, like the rest of the station's snapshot

The status word of the top is 43 bits wide (``STATUS_WIDTH`` 43 in the
top's ``ubc_cfg_sink`` and ``ubc_ring_node``), with the flag in bit 42; the
partition's copies keep the default of 42. The station's read mux returns
bit 42 of its snapshot as ``STATUS`` bit 11, and 0 while the copy is
incomplete, like the other flags. Like every register of the top, the three
flip-flops are in scan chains of their own clock, so no chain crosses a
clock domain.
