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
bit: pilot estimates, smoothing, the channel estimate and its write-back, the
equalizer with the sine table, the phase and gain loop with the n - 2 rule and
its continuation across subchannels of one leaf, and the combiner with the
reciprocal and ``POWER_FLOOR``. Each branch keeps its own coefficients and
leaf states, which start at the values of the sweep (coefficients, phase and
rate zero, gain 16384). The model has no hazard flags, since the flags must
never change a result: a subchannel continues the sequence of the one before
it when it has the same leaf, neither is guard and it has no burst start, and
otherwise the leaf's stored state is loaded.

The smoothing filter uses ``SMOOTH_TAPS`` = 2, the default of ``ubc_branch``
that trial synthesis chose. The bench builds ``ubc_top`` as it stands, so the
model's constant must be changed together with that default.

The model also holds the grant loader (frame check, two buffers, the frame
count), frame playback with underrun, and symbol starts. A frame whose last
word is taken in the cycle of a ``sym_start`` is not ready for it, as
:doc:`models` decides.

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
that is sent. Where the specification leaves a choice to timing, the bench
resolves it as follows and never by comparing less.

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
   * - the ring's latency
     - taken from the first frame (five or six cycles from ``ring_in`` to
       ``ring_out``, as the port register is or is not counted) and then
       held for every byte

Two readings of the interface that the bench depends on:

- A branch starts to update its leaf states only once its configuration
  copy is complete, so a restarted branch runs with the ring's values from
  its first subchannel.
- The acknowledge bit is in byte 0, which leaves a station before the
  address and the end of the frame arrive, so it is checked only for frames
  to an existing register. For other frames to a station it may be set.
  ``tap_tdo`` after a rising edge is the shift register's bit 0 as it stood
  after the edge before, so bit k of a scan is read after the k-th shifting
  edge.

Checks in every cycle:

- ``out_valid`` and ``grant_ready`` are low while ``rst_dsp_n`` is low, and
  ``ring_out_valid`` while ``rst_ring_n`` is low.
- A word offered with ``out_ready`` low stays, unchanged, until it is taken.
- Every ring byte comes out at the fixed latency with the expected content,
  and nothing else comes out.
- At most two grant words are taken while both buffers hold frames.
- No output word has unknown bits.

Runs
----

The bench has twelve runs, selected by ``+test=NAME``. Cycles are clk_dsp
cycles of the whole run.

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
       ``measure_end_ns``. Register defaults, status, ``DROP_COUNT`` and
       ``FRAME_COUNT``
     - R4, R5
     - 6,387
   * - ``resets``
     - ``rst_dsp_n`` alone in traffic after one write of every register,
       ``rst_ring_n`` alone after two, ``rst_ring_n`` again after one more,
       and ``rst_dsp_n`` after two more. A grant word is offered in the
       first cycle after each ``rst_dsp_n`` and a ring frame starts in the
       first cycle after each reset. Read-back of every register, behaviour
       with non-default ``POWER_FLOOR``, ``LOOP_GAIN`` and ``LOOP_CTRL``
       (``ERR_LIMIT``, and ``FREEZE`` in each branch once), status while
       ``rst_dsp_n`` is held (copies incomplete, flags clear),
       ``grant_ready`` held low after ``rst_dsp_n``, flags and counters
       cleared, the pair taken off by the ring reset, the TAP reset by
       ``rst_ring_n``
     - R2, R6
     - 33,011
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
       with one mask, ``ring_pair_off`` and the status of every station
     - R3
     - 9,459
   * - ``leaf_patterns``
     - A,A; A,B,A; A,B,C,A; one leaf on all 16 subchannels in three symbols;
       a burst start on a repeated leaf; a guard between two subchannels of
       one leaf
     - R4; models: burst, guard between, A,A
     - 9,971
   * - ``backpressure``
     - symbols of two subchannels with guard gaps, two frames back to back
       at full rate and a third with random ``grant_valid`` that must wait.
       Random ``out_ready``, a 150-cycle stall after which at least 16 words
       must follow without a gap (the newest are dropped), ``DROP_COUNT``
       unchanged while ``out_ready`` stays high, the exact count against the
       words missing, ``DROP`` and its clear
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
   * - ``misaligned``
     - five subcarriers outside a symbol (guard, ``ALIGN_ERROR``, cleared),
       then branch 1 a cycle late and branch 2 missing one valid. In the
       misaligned symbols the number of words, their tags and the rate are
       checked, and from the second ``sym_start`` after realignment every
       value again. Leaves 56 to 63 are used only while misaligned
     -
     - 8,952
   * - ``bist``
     - through the TAP: IDCODE after a TAP reset and through Pause-DR, data
       shifted through IDCODE and ``BIST_STATUS``, the captured instruction,
       BYPASS and an unused code, ``BIST_STATUS`` before, during (all 10
       bits, within 20,000 cycles) and after BIST,
       the branches' ``BIST_DONE``, then ``rst_dsp_n`` and traffic again
     -
     - 13,043
   * - ``review_a``
     - gaps of 1 to 6 cycles before subchannel boundaries, symbol starts and
       pilots; the pair restarted while leaf 9 owns every subchannel; a
       15 ns pulse on ``rst_dsp_n`` and a second one during the reload
     - second review 1 to 3; models: flags against the branch's own check
     - 11,613
   * - ``review_b``
     - ``rst_dsp_n`` after 100 words of a frame with the MAC going on with it
       (discarded, ``GRANT_ERROR``); a frame of 300 words; symbols whose first
       subchannels are guard; subcarrier 0 dropped by a full FIFO; the pair
       asked off while the streams are idle (``ring_pair_off`` within 3,000
       cycles)
     - R8; second review 4 to 6; models: reset inside a frame
     - 12,375

All twelve runs take about 160,000 cycles together.

Not covered by the bench
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - where it is covered
   * - R1, scan shift
     - the scan shift simulation through every chain, with the ring chain
       shifting random data. The bench holds ``test_mode`` and ``scan_en``
       low and does not look at ``scan_out``, which carries the chains in a
       netlist
   * - R7, R9, R11, R12
     - layout and sign-off: trial placement and global route, grid, IR and
       LVS, hold at both corners, and the size check
   * - R10, shadow valid within 8 cycles
     - not visible at the ports. The Murphi pipeline model checks it, and a
       late shadow would show in the output of ``review_a``
   * - the clamps with the pair isolated but running
     - the four-state netlist run with the pair's outputs unknown. In the
       bench the pair is in reset whenever it is isolated, so its outputs are
       already zero
   * - a BIST failure
     - no fault can be put into a macro from the ports
   * - ``DROP_COUNT`` saturation, ``FRAME_COUNT`` wrap, the age of status
     - too long for a short run; status is read only after it has settled

Coverage and mutants
--------------------

Sign-off asks for 90% of lines and branches, and for 26 of 30 mutants over
all modules and 14 of 20 in control logic. To catch mutants, every output bit
of every word is compared, every register is read back after it is written
and after each reset, every status bit is checked in both states somewhere
(each sticky flag set, left clear where it must be, and cleared by
``FLAG_CLEAR``), and every ring byte and TAP bit is compared. Configuration
values differ in every field from the defaults. Mutants that can survive
these runs are those in logic that the ports cannot show: the clamps and
``test_mode`` paths, the saturation of long counters, and BIST fail paths.
Survivors are answered with a new case in the run that is closest to them.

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
