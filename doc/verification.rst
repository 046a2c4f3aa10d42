Verification
============

The block is verified at the ports of ``ubc_top`` by one self-checking
testbench, ``tb/ubc_tb.sv`` (module ``ubc_tb``, with the design as ``dut``),
against a bit-exact reference model, ``tb/ubc_ref_model.sv`` (package
``ubc_ref_pkg``). Both are written from :doc:`specification` and
:doc:`interface` alone. Configuration and status are seen only through ring
frames, BIST only through the TAP, and the bench never reaches inside the
design, overrides a parameter or writes a file. Every run is repeated by
sign-off on the RTL, on the netlists and for each mutant, so the runs are
short and each one aims at a few cases.

Reference model
---------------

The model takes the same samples, grant words and configuration as the
design and gives, for every subcarrier that the design must send, its leaf,
subchannel, symbol and the returns (``ret_i``, ``ret_q``, ``ret_power``) of
each branch. It follows "Datapath arithmetic" of :doc:`specification` to the
bit: pilot estimates, smoothing, the channel estimate and its write-back at
pilot 28, the equalizer with the sine table, the phase and gain loop with
the n - 2 rule and its continuation across subchannels of one leaf, and the
combiner with the reciprocal and ``POWER_FLOOR``. Each branch keeps its own
coefficients and leaf states, which start at the values of the sweep
(coefficients, phase and rate zero, gain 16384). The model has no hazard flags, since the flags must
never change a result: a subchannel continues the sequence of the one before
it when it has the same leaf, neither is guard and it has no burst start, and
otherwise the leaf's stored state is loaded. The model is given the
port cycle of every subcarrier. Each branch keeps, for every leaf, the
states after its last updates (up to 16) with the cycle of each update's
pilot, the first entry standing for everything older. A group takes the
newest of these whose pilot came five or more cycles before its own,
leaving out the newest when the current sequence has already made an update
(that is update n - 1), and a burst start clears the history to the
initial state. That one search gives the rule of "Phase and gain loop" in
:doc:`specification` both within a sequence and for a leaf loaded again
soon after it left. Updates still apply to the full state, which is what a
leaf stores. A subchannel cut short by a restarted symbol and a coefficient
read a few cycles after its write-back come out as "Short subchannels and
restarted symbols" asks.

The smoothing filter uses ``SMOOTH_TAPS`` = 2, the default of ``ubc_branch``
that trial synthesis chose. The bench builds ``ubc_top`` as it stands, so the
model's constant must be changed together with that default.

The model also holds the grant loader (frame check, two buffers, the frame
count), frame playback with underrun, and symbol starts. A frame whose last
word is taken in the cycle of a ``sym_start`` is not ready for it, as
:doc:`models` decides. A symbol also ends when no valid subcarrier has come
for 64 cycles, and valid subcarriers after that without a ``sym_start`` are
outside any symbol. Whether a gap of a little over 64 cycles ends a symbol
depends on the pipelines, so the model reports a sequence error for a gap
inside a symbol of 64 to 255 cycles that is followed by such subcarriers.

Stimulus
--------

Each run has a fixed seed made from its name and ``+seed`` (default 1), and
its own generator, so every simulator produces the same stimulus. Each pair of
leaf and branch has a channel: an amplitude of 400 to 1100 (120 to 400 for
three pairs in ten), a phase, and a phase slope of up to 24 units per
subcarrier. Each leaf also has a carrier offset, seen as a phase step of up to
400 or, for half of the leaves, up to 2500 units from one symbol to the next,
so the phase loop makes real corrections and a lost or repeated update shows
in the output. Data subcarriers carry random QPSK and pilots carry the pilot
pattern; noise of up to 6 LSB is added and samples are clipped to +-2047. The
same symbols go to all four branches through their own channels.

Grant frames are built per run: random leaves from a small pool with each
subchannel unlike the one played before it, guard stretches, bursts, and
fixed patterns where a run needs them. The last leaf of a pool is played as
leaf 63, so the last words of the state and coefficient SRAMs are used and
their sweep is checked to the end.

How outputs are compared
------------------------

Every output word is compared with the model: I, Q, leaf, subchannel and
``out_sym_start``, which must be set exactly on the first word of each symbol
that is sent. The one exception is the stretch between a misalignment of the
streams and the next ``rst_dsp_n``, where the specification leaves the output
open and only the number of words is kept. Where the specification leaves a
choice to timing, the bench resolves it as follows and never by comparing
less.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - timing choice
     - how the bench resolves it
   * - the symbol at which a branch joins or leaves the mask
     - the checker keeps every mask that the current request allows, each
       with a choice of branch instance, and drops those that a word
       contradicts. The mask may change only between symbols and only toward
       the request, branches 2 and 3 together, and it must reach the request
       by a deadline (6,000 cycles after ``ring_pair_off`` falls, 2,000 after
       an off request, 6,000 after a reset)
   * - the subchannel at which a restarted branch begins
     - the model runs one candidate branch per subchannel boundary in a
       window after the restart (from 100 to 1,500 cycles after
       ``ring_pair_off`` falls, or 3,000 cycles after ``rst_dsp_n``). A
       candidate that has seen only guard is not repeated. Candidates of
       branches 2 and 3 may start at most one boundary apart
   * - the symbol at which a frame starts
     - the MAC model never lets the word that completes a frame be taken
       within 12 cycles before or 6 cycles after a ``sym_start``, except in
       the one case that tests that cycle
   * - when a configuration transfer lands
     - a register that changes the datapath is written only while guard
       plays and the pipeline is empty (80 cycles since the last sent
       subcarrier), and the model takes the new value 1,100 cycles later. The
       model reports a sequence error if traffic comes in between
   * - drops at the output FIFO
     - where drops may happen, the words seen must be a subsequence of the
       model's, and ``DROP_COUNT`` must equal the number of words missing
   * - the instant a buffer is freed
     - the model frees the playing buffer at the ``sym_start`` that ends its
       slot 127, as it enters the port. The loader sees it a few cycles
       later, so ``grant_ready`` may stay low for up to 7 cycles with a free
       buffer

Readings of the interface that the bench depends on:

- A branch starts to update its leaf states only once its configuration
  copy is complete, so a restarted branch runs with the ring's values from
  its first subchannel.
- The acknowledge bit is in byte 0, which leaves a station before the
  address and the end of the frame arrive. A station therefore sets it on
  every read or write frame addressed to it, incomplete frames and missing
  addresses included, and never on other frames. A read of a missing
  address returns 0 in bytes 2 and 3.
- Every ring byte comes out six ``clk_ring`` cycles after it was presented:
  the port register and five stations.
- ``tap_tms`` and ``tap_tdi`` are registered at the pins, so the controller
  takes each step one cycle after the value is presented. ``tap_tdo`` is
  registered at the same edge as the step and shows bit 0 of the shift
  register after it. Bit 0 of a scan is therefore read after the edge of
  Capture, and bit k after the k-th shifting edge.

Checks in every cycle:

- ``out_valid`` and ``grant_ready`` are low while ``rst_dsp_n`` is low, and
  ``ring_out_valid`` while ``rst_ring_n`` is low.
- A word offered with ``out_ready`` low stays, unchanged, until it is taken.
- Every ring byte comes out at the fixed latency with the expected content,
  and nothing else comes out. A byte that belongs to no frame the host is
  waiting for is a failure.
- At most two grant words are taken while both buffers hold frames, through
  the whole of the playing frame's slot 127.
- Once ``grant_ready`` has been high since the last ``rst_dsp_n``, a word
  offered while a buffer is free is taken within 8 cycles.
- ``tap_tdo`` changes only at a rising edge of ``clk_ring``.
- No output word has unknown bits.

The checks below each have a bad input in ``tests/cases/``, a patch to the
RTL or to the bench under which the check fails. To repeat one, apply the patch to a copy of the repository
(``git apply``) and run the test named below in that copy.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - case
     - run
     - what fails
   * - ``bench_grant_stall.patch``
     - workload
     - ``grant_ready`` held low from word 96 with a free buffer
   * - ``bench_grant_slot127.patch``
     - backpressure
     - a waiting frame's words taken while the playing frame is in slot 127
   * - ``bench_tdo_falling_edge.patch``
     - bist
     - ``tap_tdo`` moves at the falling edge
   * - ``bench_fifo_17.patch``
     - backpressure
     - more than 18 words follow the stall without a gap
   * - ``bench_misaligned_silent.patch``
     - misaligned
     - the misaligned symbols send nothing
   * - ``bench_pair_reset_test_mode.patch``
     - pair
     - the pair is not reset by ``rst_dsp_n`` in ``test_mode``
   * - ``bench_reset_one_edge.patch``
     - resets
     - ring bytes offered before the synchronizer releases come out
   * - ``bench_status_in_reset.patch``
     - resets
     - ``STATUS`` during ``rst_dsp_n`` shows more than ``COPY_INCOMPLETE``
   * - ``bench_symbol_idle_branch.patch``
     - review_b
     - subchannel 0 after a stalled symbol comes out as zeros
   * - ``bench_marker_no_drop.patch`` (bench)
     - review_b
     - the symbol start marker never moves past a dropped subcarrier 0
   * - ``bench_ring_timeout.patch`` (bench)
     - ring_stopped
     - ring bytes of frames that the host gave up on
   * - ``bench_sweep_restart_kept.patch``
     - bist with ``+bist_resets``
     - output after a reset that cut the state sweep, whose restart skips
       the words below its address
   * - ``bench_bist_no_restart.patch``
     - bist with ``+bist_resets``
     - BIST never done after ``rst_dsp_n`` with ``BIST_CTRL`` left at 1
   * - ``bench_bist_tap_reset_kept.patch``
     - bist with ``+bist_resets``
     - ``BIST_CTRL`` reads 1 after Test-Logic-Reset
   * - ``bench_coef_written_early.patch``
     - short_symbols
     - the coefficient of a subchannel cut before its pilot 28 is written
   * - ``bench_mask_late.patch``
     - mode_phases
     - the first subcarrier of a symbol is combined with the old mask
   * - ``bench_coef_forward_stale.patch``
     - hazards
     - the first read of a leaf after ``rst_dsp_n`` takes the coefficient
       that was written back before the reset
   * - ``bench_slot_tag_stale.patch``
     - hazards
     - an update in flight keeps its slot index when the slots shift at a
       leave, so it lands in the wrong slot. First mismatch in case 10
       (leaf 34, symbol 33), 12 words
   * - ``bench_start_bound.patch`` (bench, ``make bench-bound-bad``)
     - underrun then hazards
     - the bound case's groups of four starts come 11 cycles apart, so five
       subchannels start in 12 cycles

Runs
----

The bench has twelve runs, the most that sign-off takes, selected by
``+test=NAME``. Three tests follow an older one in the same run, given by
``+then=NAME``: the bench drains the first test, checks that every
subcarrier was sent, and brings the block up again from both resets before
the second. Cycles are clk_dsp cycles of the whole run, or of the test alone
for the three that follow another.

.. list-table::
   :header-rows: 1
   :widths: 14 62 14 10

   * - run
     - what it does and checks
     - findings, cases
     - cycles
   * - ``workload``
     - every input valid, no gap between symbols, a leaf change at every
       subchannel, no guard, ``out_ready`` high. Prints ``FIGURE
       throughput_pct`` over four symbols once all four branches are in the
       mask (goal 100), and the window as ``measure_start_ns`` and
       ``measure_end_ns``. Two frames loaded back to back at one word per
       cycle. Register defaults, status, ``DROP_COUNT`` and ``FRAME_COUNT``.
       With ``+workload_pair=0`` the pair stays off from power-up and two
       branches play, for the power of ``two_branch`` (not a sign-off run)
     - R4, R5, R8
     - 6,387
   * - ``resets``
     - ``rst_dsp_n`` alone in traffic after one write of every register,
       ``rst_ring_n`` alone after two, ``rst_ring_n`` again after one more,
       and ``rst_dsp_n`` after two more. A grant word is offered in the
       first cycle after each ``rst_dsp_n`` and a ring frame starts in the
       first cycle after each reset. Read-back of every register, behaviour
       with non-default ``POWER_FLOOR``, ``LOOP_GAIN`` and ``LOOP_CTRL``
       (``ERR_LIMIT``, and ``FREEZE`` in each branch once), status while
       ``rst_dsp_n`` is held (top ``STATUS`` reads ``COPY_INCOMPLETE`` alone,
       ``DROP_COUNT`` and ``FRAME_COUNT`` read 0, every branch reads
       ``COPY_INCOMPLETE``), ``grant_ready`` held low after ``rst_dsp_n``,
       flags and counters cleared, the pair taken off by the ring reset, the
       TAP reset by ``rst_ring_n``. Two ring bytes offered at the two edges
       before the ring's synchronizer releases must not come out.
       Chained: ``ring_reset_transfer`` and ``ring_reset_reads`` (below)
     - R2, R6
     - 107,000 with the chained tests
   * - ``ring_stopped``
     - ``clk_dsp`` stopped while guard plays; two writes each of
       ``POWER_FLOOR``, ``LOOP_GAIN`` of branch 0 and ``LOOP_CTRL`` of branch 1;
       read-back while stopped; after the clock runs, the second values are
       in effect. Then frames that no station may take: an incomplete frame,
       no-operation codes, absent stations and addresses, writes to status
       registers
     - R2
     - 11,507
   * - ``pair``
     - the pair asked off in traffic, its streams made unrelated while it is
       out of the mask (no ``ALIGN_ERROR``), asked on again, then
       ``rst_ring_n`` alone in four-branch traffic. Each symbol is matched
       with one mask, ``ring_pair_off`` and the status of every station.
       Then ``test_mode`` with the pair asked off: the pair comes out of
       reset and its status shows through the open clamps, and
       ``rst_dsp_n`` resets it again (status 1 in every branch during the
       reset). ``test_mode`` falls before that reset ends
     - R3
     - 14,579
   * - ``leaf_patterns``
     - A,A; A,B,A; A,B,C,A; one leaf on all 16 subchannels in three symbols;
       a burst start on a repeated leaf; a guard between two subchannels of
       one leaf
     - R4; models: burst, guard between, A,A
     - 9,971
   * - ``backpressure``
     - symbols of two subchannels with guard gaps, two frames back to back
       at full rate and a third with random ``grant_valid`` that must wait.
       Random ``out_ready``, a 150-cycle stall after which 16 to 18 words
       (the FIFO and the two-entry skid) follow the last word before it
       without a gap, and then a gap (the newest were dropped),
       ``DROP_COUNT`` unchanged while ``out_ready`` stays high, the exact
       count against the words missing, ``DROP`` and its clear
     - R5, R8
     - 20,670
   * - ``first_symbol``
     - ``POWER_FLOOR`` 0, which acts as 1. The first symbols after power-up
       and after ``rst_dsp_n`` alone, with zero coefficients, at one word per
       cycle
     - R6
     - 14,067
   * - ``underrun``
     - one-subchannel symbols until a frame ends with none ready: guard,
       nothing sent, ``UNDERRUN`` and the playing bit. The next frame's last
       word comes in a ``sym_start`` cycle and the frame plays from the next
       one. ``UNDERRUN`` cleared
     - models: last word in the ``sym_start`` cycle
     - 9,107
   * - ``hazards`` (after ``underrun``)
     - leaf A on subchannel 0 and a subchannel of 1 to 4 or 6 subcarriers
       of another leaf, cut by ``sym_start``, then A on subchannel 0 again,
       so that the write-back of (A, 0) lands around the read of the same
       pair; A on subchannel 2 and 1 or 2 subcarriers of B on subchannel 3,
       then A on subchannel 0; A, one subcarrier of B, a symbol of one
       subcarrier of C, then A; subchannel 0 whole or cut after 30
       subcarriers and then the same leaf; one leaf restarted right after
       each of its pilots (symbols of 1, 5, ..., 29 subcarriers), and two
       leaves alternating in the same way; a leaf on subchannel 1 cut after
       pilot 28 and back on it for one subcarrier in the next symbol, or cut
       after 30 and back on subchannels 0 and 1; a whole subchannel of A,
       then one subcarrier of A and one or two of B, so that B leaves while
       A's last update is one or two cycles old, and both back in the next
       full symbol. The cases once kept in ``hazards_open``: A back two and
       four cycles after its last pilot, three leaves leaving within a few
       cycles and each played again, and pilots of one sequence closer than
       five cycles. One leaf's pilots 1 to 6 cycles apart across restarts;
       A back 2 to 7 cycles after its last pilot, with B of 1 to 6
       subcarriers between; the start bound's worst case, eight leaves in
       five groups of four one-subcarrier symbols in four cycles, one group
       every 12 cycles, with a guard and a burst start among them, and every
       leaf played whole again after; a state alone in slot 1 pushed out by
       four leaves, a busy slot 2 above a leaf returning from slot 0, and a
       leaf back exactly five cycles after its last pilot, four times. Then
       one leaf on subchannel 0
       alone, ``rst_dsp_n`` in its traffic and the same leaf first after the
       reset, whose coefficient must be the swept zero and not the value the
       estimator wrote back before. Once every branch is back in the mask,
       leaves 0 to 15 play again from their swept state.
       ``+hazard_case=N`` runs case N alone
     - mutants top 102 and 114, partition 107; review T1 to T4
     - 44,044
   * - ``misaligned``
     - five subcarriers outside a symbol (guard, ``ALIGN_ERROR``, cleared),
       then branch 1 a cycle late and branch 2 missing one valid. From the
       misalignment on, words are counted but their tags and values are not
       compared, since the specification leaves them open. The rate must be
       kept: a symbol after realignment, no more subcarriers wait than the
       pipeline holds. Then ``rst_dsp_n``, and every value is compared again
     -
     - 9,976
   * - ``bist``
     - through the TAP: IDCODE after a TAP reset and through Pause-DR, data
       shifted through IDCODE and ``BIST_STATUS``, the captured instruction,
       BYPASS and an unused code, ``BIST_STATUS`` before, during (all 10
       bits, within 20,000 cycles) and after BIST,
       the branches' ``BIST_DONE``, then ``rst_dsp_n`` and traffic again
     -
     - 13,043
   * - ``bist`` with ``+bist_resets``
     - after the ``bist`` run, in the same simulation: ``rst_dsp_n`` in the
       middle of BIST with ``BIST_CTRL`` left at 1 (status 0 at once, then a
       complete run of at least 5,000 cycles that passes), ``rst_dsp_n``
       30 cycles into the sweep of that restarted BIST and held while
       ``BIST_CTRL`` is written 0, ``BIST_CTRL`` written 0 early in the sweep
       after a restarted BIST with a second ``rst_dsp_n`` 56 cycles after the
       first, BIST asked for within the sweep, ``rst_ring_n`` in BIST and in
       the sweep, and Test-Logic-Reset in BIST and in the sweep. A reset of
       ``clk_dsp`` that ends with ``BIST_CTRL`` at 0 is followed by a grant
       word offered in its first cycle, one that ends with BIST asked for by
       a read of ``BIST_STATUS`` at once, ``rst_ring_n`` by a ring frame in
       its first ``clk_ring`` cycle and Test-Logic-Reset by IDCODE in the
       next TAP cycle. Then ``BIST_CTRL`` and
       ``BIST_STATUS`` through the TAP, every branch's ``BIST_DONE`` and
       ``BIST_FAIL`` through the ring, and traffic compared with the model.
       The leaves span 0 to 31 and 63, so the words that a sweep cut short
       would leave at BIST's zeros are fetched
     - mutant top 6, tried
     - 115,200 more, 128,243 for the run
   * - ``review_a``
     - gaps of 1 to 6 cycles before subchannel boundaries, symbol starts and
       pilots; the pair restarted while leaf 9 owns every subchannel; a
       15 ns pulse on ``rst_dsp_n`` and a second one during the reload
     - second review 1 to 3; models: flags against the branch's own check
     - 11,613
   * - ``review_b``
     - ``rst_dsp_n`` after 100 words of a frame with the MAC going on with it
       (discarded, ``GRANT_ERROR``); a frame of 300 words; symbols whose first
       subchannels are guard; subcarrier 0 dropped by a full FIFO; the streams
       stopped after subchannel 5 and the pair asked off while they are idle
       (``ring_pair_off`` within 3,000 cycles), then five subcarriers without
       a ``sym_start`` (outside any symbol, nothing sent, ``ALIGN_ERROR``)
       before the next symbol. The run also requires the symbol start marker
       to have moved past a guard subchannel and past a dropped subcarrier 0
     - R8; second review 4 to 6; models: reset inside a frame
     - 13,084
   * - ``short_symbols`` (after ``leaf_patterns``)
     - symbols cut by the next ``sym_start`` at subchannel boundaries, after
       one and two subcarriers of a subchannel, between pilots, right
       before and right after pilot 28 and one subcarrier before the end,
       then a full symbol with the same grant pattern. The leaf of the cut
       subchannel, or the leaf of subchannel 0, is on subchannel 0 of the
       next symbol with no gap in between; three symbols of 1 and of 5
       subcarriers in a row; one leaf on every subchannel; a cut followed
       by 300 idle cycles. ``+short_case=N`` runs case N alone
     - open review case
     - 14,909
   * - ``mode_phases`` (after ``pair``)
     - the pair asked off and on seven times each, with the symbol start
       moved by a gap so that it reaches the combiner from three cycles
       before to three cycles after the request reaches ``clk_dsp`` (the
       transfer latency that simulation shows), then off with the streams
       idle, which takes effect at once, and on again while idle
     - R3
     - 25,455

The twelve runs, with ``bist_resets``, ``short_symbols``, ``mode_phases``
and ``hazards`` chained into four of them, take about 367,000 cycles
together.

Two tests chained onto ``resets`` cover a ring reset in the middle of the
ring's work. ``ring_reset_transfer`` writes branch 0's ``LOOP_CTRL`` with
the value it holds while frames play, and lets ``rst_ring_n`` fall at 54
points 0.5 ns apart across the copy's request synchronizer (from 5.75 ns
before the first ``clk_dsp`` edge after the request to 20.75 ns after it),
three times inside that window with a reset of 40 ``clk_ring`` cycles, and
at 29 points 20 ns apart over the whole transfer. The output is compared
with the model throughout, and a failed step is named by its offset. Then,
with the streams idle, a new value of ``LOOP_GAIN``, ``LOOP_CTRL`` or
``POWER_FLOOR`` is in transfer when the reset falls (36 points 10 ns apart),
and traffic afterwards must show the defaults that the reset sent.
``ring_reset_reads`` reads ``STATUS``, ``DROP_COUNT`` and ``FRAME_COUNT`` of
station 4 and branch 0's ``STATUS`` in the first and second ``clk_ring``
cycle after a reset of two cycles, and in the first cycle after a long
reset in which a grant frame is taken, so that ``FRAME_COUNT`` changes
during it. The bench keeps the status it expects in every ``clk_ring``
cycle, and each read of station 4 must equal one of the values of the last
16 cycles, with one cycle more allowed on either side because the model
runs a few ``clk_dsp`` cycles ahead of the status registers.

``make ring-reset-bad``, run by ``make ci``, applies four bad copies of
``rtl/ubc_ring_node.v`` in ``tests/cases`` (``ring_reset_*.patch``): the
hold register cleared by the ring reset, the station's snapshot cleared by
it, the snapshot handshake stopped by it, and a branch station that reads 0
for 15 cycles after it. Each must fail its test with the expected message.
The first two are the faults that these tests were written for. The bench
places the fine steps from the request's latency in ``clk_ring`` edges after
the frame (5 at station 4, one more for each station behind it), which it
cannot see inside the design; if that latency changes, only the 20 ns steps
still cross the window. A copy of ``PAIR_CTRL`` zeroed by the reset looks
the same as a correct one, since the reset asks the pair off anyway, so the
top copy is checked through ``POWER_FLOOR`` alone.

Every run also checks its own stimulus against the bound of
:doc:`interface` ("Sample stream"): it fails when more than four subchannels
start at the port of stream 0 in any 12 cycles. ``make bench-bound-bad``,
run by ``make ci``, applies ``tests/cases/bench_start_bound.patch``, which
brings the bound case's groups 11 cycles apart, and must see the run fail
with "stimulus out of bounds".

Start-bound monitor
-------------------

The reference model counts the starts of stream 0 in a 12-cycle window and
holds ``START_BOUND``, which ``rst_dsp_n`` clears with the history. Every
``STATUS`` read compares bit 11 with the model, and every run and every
chained test ends with a read of ``STATUS`` in which the copy is complete
and bit 11 equals the model, which is 0 in every run that keeps to the
bound. Sign-off takes twelve runs at most, so the eight monitor tests are
chained onto six existing runs, and ``+then=`` takes a list.

The bench cannot see inside the design. In the cases where the exact cycle
of the set matters, stream 1 drops the subcarrier of the fifth start, which
sets ``ALIGN_ERROR`` in the same cycle, and every read must then show bit 11
equal to bit 2. The start-bound check of the stimulus is off inside the
monitor tests alone and on again at each restart.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - test (run it follows)
     - what it checks
     - review row
   * - ``start_bound_idle`` (``misaligned``)
     - five starts in 12 cycles with no frame since reset, in five layouts
       and four phases, then after the frames have run out with the
       co-start. The other bits stay steady, bit 11 rises once, never
       before the fifth start, and reads 1 in every read sent more than 16
       ``clk_ring`` cycles after it
     - E4
   * - ``start_bound_five`` (``misaligned``)
     - the same layouts with a frame playing
     -
   * - ``start_bound_four`` (``misaligned``)
     - four starts in 12, five spread over 13, a start every third cycle and
       groups of four every 12 cycles, with and without a frame: bit 11
       stays 0
     -
   * - ``start_bound_snapshot`` (``review_a``)
     - the fifth start swept over 72 ``clk_dsp`` cycles against the polling
       ``clk_ring`` edge: bit 11 equals bit 2 in every read
     - E1
   * - ``start_bound_clear`` (``review_b``)
     - ``FLAG_CLEAR`` bit 11 alone clears the flag and leaves bits 1 to 4,
       bits 1 to 4 leave bit 11, and 0x0804 swept over 64 leads across the
       fifth start clears both flags or neither
     -
   * - ``start_bound_dsp_reset`` (``first_symbol``)
     - ``STATUS`` reads 0x0001 during ``rst_dsp_n`` with the flag set, a ring
       read in the first ``clk_ring`` cycle after it, four starts before a
       reset and one after leave the flag 0
     -
   * - ``start_bound_ring_reset`` (``ring_stopped``)
     - ``rst_ring_n`` alone in traffic: the flag survives and shows again
     -
   * - ``start_bound_pair`` (``backpressure``)
     - the pair off and on with the flag set and clear, and the bound in
       ``two_branch``
     -

``make monitor-bench-bad``, run by ``make ci``, applies each of the 13 bad
copies in ``tests/cases`` (``eco_monitor_*.patch``, one of them on two runs)
to a copy of the sources and must see its named run fail with the expected
message, as ``make bench-bound-bad`` does with ``bench_start_bound.patch``.
The bad copies are windows of 11 and 13 cycles, every subcarrier counted,
starts counted only while a frame plays, the flag set a cycle late, a clear
that wins over a set, bits 3 and 11 of ``FLAG_CLEAR`` crossed, the station
taking the live flag, the history kept through ``rst_dsp_n``, bit 11 shown
while the copy is incomplete, ``rst_ring_n`` or the pair clearing the flag,
and the stimulus bound broken outside the monitor tests.

Not covered by these tests: the exact cycle of the set with no frame since
reset (no branch joins the mask, so only the timing of the reads bounds
it), a read of ``STATUS`` while only ``rst_ring_n`` keeps the copy
incomplete, and ``scan_shift``, where nothing is specified. The clocking and
scan of the three crossing flip-flops are for sign-off's crossings check and
the scan shift simulation. The sweep that meets the cycle in which a clear
and a set fall together depends on the clock phases of the run, so a later
change of the RTL could move it off that cycle.

Cases once kept out of the bench
--------------------------------

Release 1.2 kept seven hazard cases in a failing run, ``hazards_open``, since
one failing run stops sign-off before coverage and mutants. They missed the
rules "group state" and "later reads" as first written, and their first
mismatches on the RTL of release 1.2 are in ``runs/rtl-leaf-slots.rst``.
With the rule stated in cycles, the four-slot phase loop and the fetch's
copy of the write-back (commits 636c592 and e3f4ede), every one passes, and
all seven now run in ``hazards``. The failing run is gone.

Not covered by the bench
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - where it is covered
   * - R1, scan shift
     - the scan shift simulation through every chain of the final netlists
       (``make scan-branch scan-top``, ``tb/ubc_scan_tb.sv``), with the ring
       chain shifting random data, and ``make netlist-bad-test-mode``. The
       bench holds ``scan_en`` low, raises
       ``test_mode`` only in the ``pair`` run, and does not look at
       ``scan_out``, which carries the chains in a netlist
   * - R7, R9, R11, R12
     - layout and sign-off: trial placement and global route, grid, IR and
       LVS, hold at both corners, and the size check
   * - R10, shadow valid within 8 cycles
     - not visible at the ports. An assertion in ``ubc_state_engine`` checks
       it in every bench run and gate simulation, the Murphi pipeline model
       checks it, and a late shadow would show in the output of
       ``review_a``
   * - the clamps with the pair isolated but running
     - the four-state netlist run with the pair's outputs unknown
       (``make netlist-sim``, ``tb/ubc_netlist_tb.sv``). In the
       bench the pair is in reset whenever it is isolated, so its outputs are
       already zero
   * - a BIST failure
     - no fault can be put into a macro from the ports. The BIST fault runs
       below put them into the SRAM models, outside the bench
   * - ``DROP_COUNT`` saturation, ``FRAME_COUNT`` wrap, the age of status
     - too long for a short run; status is read only after it has settled
   * - ``PAIR_OFF`` and ``ring_pair_off`` in ``test_mode``
     - not specified, so not checked
   * - more than four subchannel starts in 12 cycles
     - the specification lets states be lost there and asks only that the
       rate is kept and nothing locks up. The bench refuses such stimulus,
       so this is not simulated
   * - ``rst_ring_n`` while ``clk_dsp`` is stopped, with ``rst_dsp_n``
       asserted before the clock runs again (:doc:`interface`, "Clock
       domains and resets")
     - not simulated. The bench runs ``clk_dsp`` from time 0 and stops it
       only in ``ring_stopped``, where neither reset is asserted. The case
       rests on the RTL: ``rst_dsp_n`` clears the copy's acknowledge and
       request synchronizer in ``ubc_cfg_sink`` and the partition's
       registered ``cfg_ack`` asynchronously, and the stations then reload
       every ``clk_dsp`` copy

Coverage and mutants
--------------------

Sign-off asks for 90% of lines and branches, and for 26 of 30 mutants over
all modules and 14 of 20 in control logic, at each level. To catch mutants,
every output bit of every word is compared, every register is read back after
it is written and after each reset, every status bit is checked in both
states somewhere (each sticky flag set, left clear where it must be, and
cleared by ``FLAG_CLEAR``), and every ring byte and TAP bit is compared.
Configuration values differ in every field from the defaults.

The figures below come from sign-off runs of the bench
(``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``)
on the RTL of commit e3f4ede, whose four slots in the phase loop and fetch
copies in the state engine moved the draw again. The rows "release 1.2" are
the RTL and bench of that release (commit fabebe1's bench, the draw of the
two-slot loop). The rows "merged" are the bench of commit da66a9b, with the
cases of ``hazards_open`` in ``hazards``, and the rows "slots" the bench of
commit 4df94b0, with three cases aimed at the survivors of the new phase
loop. Every run of these benches passes with no mutant on. The draw is
sign-off's own, with no other seed.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants, all
     - mutants, control
     - run time of the twelve runs
   * - ``ubc_top``
     - release 1.2
     - 98.7%
     - 95.6%
     - 24 of 30
     - 19 of 20
     - 12.9 s
   * - ``ubc_top``
     - merged
     - 98.6%
     - 95.5%
     - 24 of 30
     - 17 of 20
     -
   * - ``ubc_top``
     - slots
     - 98.6%
     - 95.5%
     - 24 of 30
     - 19 of 20
     - 12.9 s
   * - ``ubc_branch``
     - release 1.2
     - 99.0%
     - 96.2%
     - 23 of 30
     - 18 of 20
     - 12.8 s
   * - ``ubc_branch``
     - merged
     - 98.8%
     - 96.0%
     - 23 of 30
     - 17 of 20
     -
   * - ``ubc_branch``
     - slots
     - 98.8%
     - 96.0%
     - 23 of 30
     - 18 of 20
     - 10.7 s

The clean sign-off run of release 1.3 (commit 0721fea,
``runs/signoff-clean-5.rst``) drew the same mutants on the same RTL with the
bench of the "slots" rows and gave the same figures at both levels, with
the same survivors.

The top's RTL of release 1.5, with the start-bound monitor and the ring
stations' fix, moved the top's draw again. The clean run of commit 3af6b8d
(``runs/signoff-clean-7.rst``) caught 23 of 30 at the top and 18 of 20 in
control, with survivor 21 new. The ``pair`` run's check of a ``rst_dsp_n``
that ends in ``test_mode`` (commit aa04c94) catches it, and the clean run of
commit 57f5668 (``runs/signoff-clean-8.rst``) gives 24 of 30 and 18 of 20,
lines 98.6% and branches 95.5%. The partition's RTL and draw are unchanged, at
23 of 30 and 18 of 20.

Run times are sign-off's ``rtl_simulation_s``, the simulation time of the
twelve runs, taken with other jobs on the machine. The partition's count of
30 leaves out one mutant that sign-off proved equivalent, and each control
count of 20 leaves out one to five, or a hung one at the top, which counts
as caught.

Both levels still miss the bar of 26 for all modules, at 24 and 23 of 30,
and meet the control bar. The top's survivors of the current draw are 6,
17, 18, 20, 23 and 25, and 98 and 107 in control. The table gives every survivor of the current
draw, the caught mutants that the newest hazard cases were written for, the
runs aimed at each and why it stays. The numbers are those of the current
draw. Survivors that earlier draws also had keep their explanation.

.. list-table::
   :header-rows: 1
   :widths: 10 28 18 44

   * - level, number
     - mutant
     - tried by
     - result
   * - partition 107 (control)
     - slot 1 left out of the search for the oldest busy slot
     - ``hazards`` case 36
     - caught. A state alone in slot 1 is never offered, and four leaves
       that start in four cycles push it out
   * - top 102 (control)
     - the late update of a returning leaf never taken in ``u_branch2``
     - ``hazards`` case 38
     - caught. A leaf back exactly five cycles after its last pilot, with a
       strong channel in every branch and a large carrier offset, differs
       by 3 to 4 LSB. The return cases of 2 to 7 cycles did not show it in
       branch 2
   * - top 114 (control)
     - slot 2's busy bit and leaf shifted at every leave in ``u_branch0``
     - ``hazards`` case 37
     - caught. A busy slot 2 above a leaf returning from slot 0 is
       overwritten, so its state is never written back
   * - top 6
     - the state sweep address of ``u_branch1`` without reset
     - ``hazards`` (``rst_dsp_n`` after leaves 0 to 15 were written back,
       then those leaves again), ``bist`` with ``+bist_resets``
     - the address goes on counting while the reset is held, and the sweep
       writes a word at every count, so the words that it skips after the
       reset were written during the reset. After a reset that finds the
       address at 0 or within a sweep, and after power-up with the address
       at all zeros or all ones, every word is swept. Only another power-up
       value leaves words unswept. A Verilator build of the bench on the
       mutated RTL of the run "after" shows this with
       ``+signoff_mutant=6``: with ``+verilator+rand+reset+2`` the run
       ``test=underrun,then=hazards`` fails at symbol 49 (leaf 1,
       subchannel 0, still in ``underrun``), and with
       ``+verilator+rand+reset+0`` or ``+1`` it passes
   * - top 17
     - ``test_mode`` inverted in the reset synchronizer of ``u_branch2``
     - ``pair``, ``mode_phases``
     - the pair's reset is released two cycles early. It comes from
       ``pair_rst``, a ``clk_dsp`` register, the branch drives zeros until
       then, and the subchannel at which a restarted branch begins is left
       to timing
   * - top 18
     - ``take`` stuck at 1 in the register select of ``u_branch1``'s copy
     - ``resets``, ``ring_stopped``
     - the copy loads the word that the station holds a few cycles before
       the handshake would. The instant a transfer lands is left to the
       synchronizers
   * - top 20
     - bit 1 of the pair control wait counter inverted
     - ``mode_phases``
     - the waits after ``pair_rst`` falls and after the mask request falls
       shrink from three cycles to one. The clamps then open about when
       the pair's reset synchronizers release, with the outputs still at
       their reset values, and the combiner's mask register already shows
       a request that it took at the boundary
   * - top 23
     - the clock gate of the smoothing sum in ``u_branch3``'s estimator
       always open
     - every run
     - the sum and history registers load in every cycle instead of at
       pilots only. The raw estimate in front of them changes only at
       pilots, so they hold the same values whenever they are used
   * - top 21
     - ``rst_dsp_n`` stuck at 1 in the pair's reset (``rst_dsp_n &
       !pair_rst``)
     - ``pair``
     - caught. With ``test_mode`` still high when ``rst_dsp_n`` ends, the
       pair must sweep again, so stations 2 and 3 read ``INIT_DONE`` clear
       in the reads that reach them before the sweep can be over. The
       mutant's pair was never reset and reads 0x0002 from the first read.
       Reads during the reset cannot show this, because the stations'
       status mirrors read 0x0001 while ``rst_dsp_n`` is low, and a
       ``test_mode`` that falls before the reset ends lets pair control set
       ``pair_rst``, which resets the mutant's pair too
   * - top 25 (24 in the draw of release 1.3)
     - the clamp of ``ret_power`` bit 14 of branch 2 stuck closed (bit 46
       of ``u_clamp2``)
     - every run
     - ``ret_power`` never exceeds 8,192. The power term is at most 8,192
       and G never exceeds 16,384, since the gain law cannot raise a gain
       of 16,384 or less above 16,384 and the sweep starts it there
   * - top 98 (control)
     - ``take`` stuck at 1 in the register select of ``u_branch3``'s copy
     - ``resets``, ``ring_stopped``, ``pair``, ``mode_phases``
     - the same case as top 18. For the pair the copy also loads the held
       word as soon as ``pair_rst`` is released, and ``COPY_INCOMPLETE``
       may clear one transfer earlier after a reset. The instant a transfer
       lands is left to the synchronizers
   * - top 107 (control), partition 95 (control)
     - the phase loop's ``active_leaf`` loaded in every cycle, not only at
       a load
     - every run
     - it loads the leaf of the state engine's last shadow stage, which
       changes only when a descriptor reaches its boundary, so it holds the
       loaded leaf as before. At a continuing boundary the leaf is the same,
       and after a guard boundary ``active_leaf`` is read only once a later
       load has set it again
   * - partition 6
     - the BIST write enable of the odd coefficient SRAM stuck at 1
     - the BIST fault runs
     - every BIST read also writes the expected value, which the macro
       passes to its output, so BIST passes on any macro. No fault can be
       put into a macro from the ports
   * - partition 7
     - bit 0 of the coefficient read's row stuck at 0
     - ``hazards``, the cases on subchannels 0 and 1
     - the row is used only to match a read against the write-back
       register. A restart brings a (leaf, subchannel) pair back within the
       forwarding window only on subchannel 0, whose row is 0, and a false
       match on subchannel s needs a write-back of s - 4 within five
       cycles, which is 128 subcarriers earlier in a symbol
   * - partition 8
     - bit 1 of the state SRAM's functional address inverted
     - every run
     - every functional read and write, the sweep included, moves to the
       same other word. BIST has its own address, and traffic after BIST
       needs a reset, whose sweep clears every word
   * - partition 9
     - register 0 left out of the copy's completeness for one cycle
     - ``resets``
     - ``cfg_complete`` rises one cycle later when register 0 is loaded
       last, and the instant a transfer lands is left to the synchronizers
   * - partition 22
     - the coefficient store's fetch stuck at 1
     - ``hazards``
     - a guard entry enters the coefficient line in every cycle without a
       fetch, so the line's head holds a subchannel's coefficient for one
       cycle only. The estimator takes it in exactly that cycle, six cycles
       after the fetch, through the fixed delay line
   * - partition 27
     - the leaf compare of the active-state check stuck at 1
     - ``hazards``, ``short_symbols``, ``leaf_patterns``
     - the check differs only when ``from_active`` is set and the active
       leaf is another one. The sequencer sets the flag only when the
       broadcast before had the same leaf, and the branch takes every
       broadcast at its boundary in order, so the active leaf is that one
       whenever it is valid
   * - partition 29
     - BIST goes from its last element straight to done
     - ``bist`` with ``+bist_resets``, the BIST fault runs
     - ``done`` rises two cycles early and the last reads are still
       compared, so ``fail`` follows two cycles later. The status reaches
       the TAP through a synchronizer and is read many cycles later
   * - partition 100 (control)
     - the BIST fail register stuck at 0
     - the BIST fault runs
     - no input can set it without a faulty macro

Lines and branches that no run reaches are the saturations of the equalizer
output, the loop rate and gain, the raw pilot estimate and the smoothed
estimate, which the samples' 12 bits and the loop's bounds keep out of reach,
and the BIST read error, which needs a faulty macro (the BIST fault runs
reach it). At the top, some TAP
state transitions (Pause-IR, Exit2-IR, a zero-length DR scan), the pair asked
off while it is waking, and the release of a frame in buffer 1 are also not
reached. No coverage exclusion is used.

BIST fault runs
---------------

Since the ports cannot put a fault into an SRAM, BIST is also run with faults
written into the kit's SRAM models from outside the design, in
``tb/ubc_bist_fault_tb.sv`` around the RTL of ``ubc_top`` and in
``tb/ubc_netlist_tb.sv`` on the final netlists (``tb/ubc_bist_faults.svh`` is
shared by both). Half a nanosecond after each ``clk_dsp`` edge the bench
changes the model's array: a stuck-at cell is set again, a transition that
the cell cannot make is undone, a coupled victim is inverted or forced when
its aggressor rises (or while it holds 1), and two words of an address fault
are kept equal. One macro of each type is faulty in turn: grant buffer 1 of
the top (256x64), the state SRAM of ``u_branch0`` (64x64) and the odd
coefficient SRAM of ``u_branch1`` (256x48). Every fault class of
:doc:`interface` ("Memory BIST") is run on each, with ``+fault``,
``+fault_memory`` and the cells as plusargs, and the list with the
``BIST_STATUS`` that each run must end with is in
``tests/cases/bist_faults.txt``.

``make bist-faults`` runs the list on the RTL. Each run must report the fault
in ``BIST_STATUS`` and in the ``fail`` output of the faulty level alone, show
that the fault changed a cell, and the clean run must pass in every level.
``make netlist-bist-faults`` runs the ``bist`` run of the testbench on the
final netlists with each fault. The bench must report exactly the status of
the list, and the partition's ``bist_fail`` pins must rise in the faulty
branch alone. Its clean run is ``make netlist-bist``. ``make
bist-faults-bad`` runs ``tests/cases/bist_faults_masked.txt``, a coupling
inside one word that March C- cannot see, and passes only when
``bist-faults`` fails on it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - target
     - runs
     - seen
     - result
   * - ``make bist-faults``
     - 25
     - 24 of 24
     - clean run passes, ``BIST_STATUS`` 0101010101 after 5,892
       cycles. 2.5 minutes on 4 threads
   * - ``make netlist-bist-faults``
     - 24 and ``netlist-bist``
     - 24 of 24
     - ``netlist-bist`` passes. 7 minutes on 1 thread, on the final
       netlists of both levels
   * - ``make bist-faults-bad``
     - 1
     - 0 of 1
     - fails as it must: ``BIST_STATUS`` 0101010101 where 0101110101 is
       expected

Intra-word coupling, data retention and read disturb are not run, since the
specification does not claim them.

Running the bench
-----------------

Sign-off builds the bench with Verilator (``--binary --timing``) from the
files of ``designs/ubc_top.json`` and runs it once per entry of its plusargs,
with ``+period_ns=7.27`` added last. clk_dsp takes its period from that
plusarg and clk_ring runs at 40 ns with a phase unrelated to it. Each run has
a watchdog of 2 ms of simulated time. The last line is ``BENCH PASS`` only
when every check passed; otherwise the run prints the failures, ``BENCH
FAIL``, and raises ``$error``. ``+trace_symbol=N`` prints the model's returns
of each branch for every word of symbol N, and the first value mismatch of a
run prints the grant entries of its slot. The bench also runs in the
project's simulator (see ``tools/``).
