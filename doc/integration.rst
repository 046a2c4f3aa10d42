Integration
===========

``ubc_top`` is the upstream burst scheduler and four-branch diversity
combiner of the hub receiver, a hard block in IHP SG13G2 that takes four FFT
streams on its west edge and sends one combined subcarrier per 7.27 ns cycle
on its north edge. It holds four instances of the hardened partition
``ubc_branch``, and the east pair of them (``u_branch2``, ``u_branch3``) runs
on ``VDD_SW``, a supply that the board may cut.

Every figure here comes from the clean ``make signoff`` run of commit
3af6b8d, release 1.5 (``runs/signoff-clean-7.rst``), unless it names another
run. Neither level is signed off (see "Open items").

Views
-----

``make handoff`` collects the views into ``build/handoff`` and writes a
manifest that lists every file.

==========  ======================================================  ===================
view        contents                                                corners
==========  ======================================================  ===================
GDS         ``ubc_top`` with the partitions merged in, and          none
            ``ubc_branch`` alone
DEF         routed ``ubc_top``                                      none
netlist     both levels, with and without the physical-only cells   none
            (fill and decap cells)
SPEF        sign-off extraction                                     slow, typical, fast
LEF         abstract of ``ubc_top`` and of ``ubc_branch``           none
Liberty     timing view of ``ubc_top`` and of ``ubc_branch``        slow, typical, fast
SDC         every mode of both levels, port budgets as numbers      one file per mode and corner
UPF         ``ubc_top.upf``                                         none
==========  ======================================================  ===================

The cell corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Because the kit has no SRAM view at -40 C, the flow
pairs the fast cells with the ``fast_1p32V_m55C`` view of the SRAMs, and
slow and typical with the SRAM views of the same name. Sign-off extracts slow
with maximum, fast with minimum and typical with nominal RC. The partition's
Liberty views rest on nominal RC, which makes them slightly optimistic at
slow and slightly pessimistic for hold at fast (``runs/toplayout-views.rst``).

Outline, pins and blockages
---------------------------

The die is 4,125.60 x 1,375.92 um (2.998:1), and the core runs from
(10.08, 11.34) to (4,115.52, 1,364.58) um. The four partitions, 1,003.68 x
1,001.70 um each, stand in a row against the north core edge with 30.24 um
channels, and the top's logic and its two grant SRAMs fill the 351.54 um
strip below them. The partitions' lower left corners are at x = 10.08,
1,044.00, 2,077.92 and 3,111.84 um, y = 362.88 um. Each channel carries a
placement blockage, and the switched region of ``VDD_SW`` covers the east
pair from x = 2,077.92 um.

The pins below are read from the routed DEF of ``ubc_top``. Positions are pin
centres in um from the lower left corner of the die. Pins on the north and
south edges alternate between Metal2 (M2) and Metal4 (M4), and the west edge
uses Metal3 (M3).

========  ===============================  =====  =====  ================================  ======
group     pins                             count  edge   position (um)                     layers
========  ===============================  =====  =====  ================================  ======
clock     ``clk_dsp``                      1      west   y = 39.5                          M3
samples   ``fft<b>_*``                     104    west   y = 60.5 to 291.5                 M3
control   ``clk_ring``, ``rst_*``,         35     south  x = 383.0 to 799.7                M2, M4
          ``test_mode``, ``scan_en``,
          ``ring_*``, ``tap_*``,
          ``scan_*[19:16]``
scan      ``scan_*[4b+3:4b]`` under        32     south  x = 492.5, 1,184.6, 2,938.6       M2, M4
          branch b                                       and 3,594.2, each within 11 um
grants    ``grant_*``                      67     south  x = 1,993.0 to 2,133.1            M2, M4
output    ``out_*``                        41     north  x = 2,049.6 to 2,068.8            M2, M4
========  ===============================  =====  =====  ================================  ======

The block leaves no room above it. Its signals use Metal1 to Metal5 over
the whole outline, its grid has TopMetal1 straps over the strip, the
channels and every partition (whose LEF obstructs Metal1 to TopMetal1), and
its TopMetal2 rails, 10 um straps 10 um apart, cover the die. The chip
routes no signal over the block and meets it only at the edge pins and the
TopMetal2 straps.

Supplies
--------

``VDD_AON`` feeds every top cell, the grant SRAMs and branches 0 and 1,
``VDD_SW`` feeds branches 2 and 3, and ``VSS`` is common. The UPF gives both
supplies as 1.2 V, and the IR figures are taken at 1.08 V, the slow corner.
The supply pins are the TopMetal2 straps, a VDD and VSS pair every 40 um
over the die. In the partition row ``VDD_AON`` ends at x = 2,075.92 um and
``VDD_SW`` runs from 2,077.92 to 4,115.52 um. ``VSS``, and ``VDD_AON`` over the strip, run
the full width.

The chip grid feeds the straps at the taps below, which are the only
sources given to the IR analysis of sign-off (``signoff/ubc_top.toml``).
Each net has a tap at each pairing of its x and y values, four for each
supply and six for ``VSS``. The chip must deliver the current of each rail at
these points, because the IR figures hold for this feed alone.

===========  =========  ==========================  ================
net          layer      x (um)                      y (um)
===========  =========  ==========================  ================
``VDD_AON``  TopMetal2  515.70, 1,547.10            192.88, 872.88
``VDD_SW``   TopMetal2  2,578.50, 3,609.90          632.88, 1,112.88
``VSS``      TopMetal2  687.60, 2,062.80, 3,438.00  172.88, 852.88
===========  =========  ==========================  ================

On the four-branch workload at the slow corner one partition takes
18.73 mW (sign-off run of ``ubc_branch``) and the block 100.04 mW (sign-off
run of ``ubc_top``). ``VDD_SW`` carries two partitions, about 37.5 mW, and
``VDD_AON`` the rest, about 62.6 mW. At 1.25 times the workload and 1.08 V
that is about 43 mA, 72 mA and 116 mA on ``VDD_SW``, ``VDD_AON`` and
``VSS``.

With ``VDD_SW`` off, ``make power-pair-off`` runs sign-off's power check on
the top in ``two_branch`` mode (``signoff/ubc_top-pair_off.toml``), on the
same workload played with the pair held off from power-up
(``+test=workload +workload_pair=0``). Sign-off counts every partition at its
own run's power, so ``scripts/power_pair_off.py`` takes the two that are off
out of the sum. The top's cells took 24.65 mW, its SRAMs 0.82 mW and the two
partitions that stay on 37.46 mW, so ``VDD_AON`` carries 62.9 mW with the
pair off, against 62.6 mW with it on.
The top's cells draw slightly more because the run's window holds less of
the bring-up. The partitions are counted at their four-branch power, which
holds for branches 0 and 1 since their work is the same in both modes.

The specification allows 2% per rail at 1.25 times the workload power,
shared 1% by each level. Per rail, ``make check-ir`` takes the top's drop at
the partitions' supply pins plus the partition's own, or the top's worst
where that is larger, from the two sign-off runs and scales it by 1.25.

=========  ============  ===============  ===================  ===============
rail       top alone     partition alone  both levels, x 1.25  left of 2%
=========  ============  ===============  ===================  ===============
VDD_AON    0.309%        0.055%           0.387%               1.61% (17.4 mV)
VDD_SW     0.116%        0.055%           0.213%               1.79% (19.3 mV)
VSS        0.198%        0.051%           0.311%               1.69% (18.2 mV)
run        sign-off of   sign-off of      ``make check-ir``    2% less the
           ``ubc_top``   ``ubc_branch``                        previous column
=========  ============  ===============  ===================  ===============

Both sign-off figures are at the workload power, against 0.8% for each
level. The partition has one ``VDD``, and its figure serves both supplies. If
the chip counts the 2% from its own supply pads, its grid may drop the last
column between a pad and the taps.

Clocks
------

``clk_dsp`` runs at 137.5 MHz (7.27 ns) in ``four_branch`` and
``two_branch`` and at 25 MHz in ``scan_shift``. ``clk_ring`` runs at 25 MHz
(40 ns) in every mode, asynchronous to ``clk_dsp``, and feeds only the ring
stations and the TAP.

The port budgets count from the mean arrival of each clock at the block's
port registers, so the FFT block, the MAC and the receiver of the output
stream should be clocked at that arrival. Any skew between their clock and
this mean comes out of the port budgets.

================  ============  ============  =============  ==============
corner            insertion     skew          mean clk_dsp   mean clk_ring
================  ============  ============  =============  ==============
slow_1p08V_125C   3.269 ns      0.412 ns      2.975 ns       1.703 ns
typ_1p20V_25C     2.123 ns      0.302 ns      1.910 ns       1.108 ns
fast_1p32V_m40C   1.513 ns      0.253 ns      1.323 ns       0.767 ns
limit             5.1 ns        0.7 ns
================  ============  ============  =============  ==============

Insertion (the latest late arrival) and skew (the spread of the mid
arrivals) of ``clk_dsp`` are flat over all 16,026 register and SRAM clock
pins of both levels, the same in every mode (``make check-clock-tree``). The
specification's limits hold at slow and fast; typical is given for the
chip's nominal timing. The mean arrivals come from the sign-off run of
``ubc_top``. Both
clocks are constrained with a setup uncertainty of 0.22 ns and a hold
uncertainty of 0.05 ns in every mode, with 5% early and late derates on cells
and nets (``constraints/ubc_top.common.sdc``).

Port budgets
------------

A budget is the part of the cycle outside the block. For an input it is
the latest time after the clock edge at which the pin may change, and for an
output the time that the chip needs after the pin, including the setup of
its register. All minimums are 0 ns. The resolved SDC of the hand-off gives
the budgets as numbers against the clock pin at each corner.

===================  =====================================  ========  =================  ==========
interface            ports                                  clock     functional modes   scan_shift
===================  =====================================  ========  =================  ==========
samples              ``fft*`` (in)                          clk_dsp   2.9 ns             16 ns
grants               ``grant_data``, ``grant_valid``,       clk_dsp   3.6 ns             16 ns
                     ``grant_last`` (in), ``grant_ready``
                     (out)
output               ``out_*`` (out), ``out_ready`` (in)    clk_dsp   3.3 ns             16 ns
ring and TAP         ``ring_*``, ``tap_*``                  clk_ring  16 ns              16 ns
scan chains 0 to 18  ``scan_in``, ``scan_out``              clk_dsp   2.908 ns (40%)     16 ns
scan chain 19        ``scan_in[19]``, ``scan_out[19]``      clk_ring  16 ns              16 ns
resets               ``rst_dsp_n``, ``rst_ring_n``          none      7.27 ns, no hold   40 ns
===================  =====================================  ========  =================  ==========

In the functional modes the data inputs are timed with an ``sg13g2_buf_2``
driving them and the clocks, resets and test controls with ``sg13g2_buf_8``,
and every output with a 25 fF load. The resets are bounded by a maximum
delay from the pin that ignores clock latency, with no hold check.

Sample stream
-------------

The FFT block that drives ``fft<b>_*`` must start at most four subchannels
in any 12 consecutive ``clk_dsp`` cycles, counting subchannel 0 of every
symbol and every subchannel that follows a full one. An FFT that always
sends whole symbols starts one subchannel every 32 cycles and never comes
near this. The bound matters only when ``sym_start`` cuts symbols short
within a few subcarriers of each other, for example while the FFT
resynchronizes.

Each branch keeps the phase, rate and gain of its leaves in one single-port
SRAM, which every subchannel start reads and every leaf change writes. A
leaf change in every cycle would need two accesses a cycle, so the bound is
a property of the memory, not of a margin. Beyond the bound a leaf's state
can be lost. The rate is kept and nothing locks up, but the output of the
leaves concerned is not specified until their next update, and the
testbench refuses such stimulus, so that case is not simulated. The full
rule is in :doc:`interface`, "Sample stream", and :doc:`specification`,
"Short subchannels and restarted symbols".

Every port is registered at the pin with no logic in between, except
``out_ready``, which drives the load enable of the two-entry skid stage at
the output registers. ``out_valid`` never depends on ``out_ready`` in the
same cycle.

Start-bound flag
----------------

From release 1.4 the block reports a break of the bound. ``START_BOUND``
(bit 11 of ``STATUS``, address 0x10 of ring station 4) is set when the FFT
block has broken the start bound of the sample stream at least once since
the flag was last cleared, that is, when five subchannel starts of stream 0
fell within 12 consecutive ``clk_dsp`` cycles. Starts count whether or not a
frame plays. A set flag means that a leaf whose subchannels came near the
break may have lost its phase, rate and gain. The flag stays set until
software clears it or ``rst_dsp_n`` is pulsed.

Software should use it as follows:

#. Once the stream from the FFT block has settled, clear the flag by writing
   ``FLAG_CLEAR`` (address 0x02 of station 4) with bit 11 set, for example
   0x0800, which leaves the other flags as they are.
#. Poll ``STATUS`` and look at bit 11.
#. Treat a set flag as a fault of the FFT block's stream, then clear it
   again as in step 1.

The clear crosses to ``clk_dsp`` by a handshake and ``STATUS`` is read from
a snapshot, so a read soon after the clear can still show the flag as it
was before. While the ``clk_dsp`` copy of the configuration is incomplete
the flag reads 0. On release 1.3 bit 11 always reads 0, so a 0 there says
nothing about the stream.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own domain, two edges of that clock after the
pin rises. A reset therefore ends only while its clock runs. Each partition
synchronizes its ``rst_n`` once more. The two resets may be released in
either order. ``rst_dsp_n`` must be low while ``VDD_AON`` comes up, because
it is what turns the clamps on and holds the pair in reset.

====================  ==========================================================
reset                 what it does
====================  ==========================================================
``rst_dsp_n`` alone   Every ``clk_dsp`` register returns to its reset value,
                      and each branch sweeps its SRAMs (256 cycles).
                      ``pair_iso`` and ``pair_rst`` are set at once and
                      ``ring_pair_off`` rises. The ring keeps its registers
                      and reloads the ``clk_dsp`` copies. ``grant_ready`` and
                      ``out_valid`` stay low until the top's copy is complete.
``rst_ring_n`` alone  The ring registers return to their defaults, which ask
                      for the pair off, and ``ubc_pair_ctrl`` takes the pair
                      out as below. The datapath goes on with branches 0 and
                      1, and ``ring_out_valid`` is low during the reset.
both                  Both of the above. The block is ready for traffic once
                      the copies are complete and ``init_done`` of branches 0
                      and 1 has been seen.
====================  ==========================================================

The first grant word may be offered in the first cycle after ``rst_dsp_n``
ends, and a ring frame may start in the first ``clk_ring`` cycle after
``rst_ring_n`` ends. The registers are described in :doc:`interface`.

Switching the pair
------------------

The host asks for the pair with ``PAIR_ON`` (bit 0 of ``PAIR_CTRL``, address
0x00 of ring station 4), and ``ubc_pair_ctrl`` carries the request out on
``clk_dsp``, so the clamps never switch under a combining cycle. Because
``PAIR_CTRL`` resets to 0, the pair stays off after power-up, and ``VDD_SW``
may stay down until the host asks for it.

Off, after ``PAIR_ON`` is written 0:

#. Branches 2 and 3 leave the combiner mask at the next symbol boundary, or
   at once when no symbol is in progress.
#. ``pair_iso`` is set, the clamps hold the outputs at 0, and then
   ``pair_rst`` is set.
#. ``PAIR_OFF`` (``STATUS`` bit 5) and ``ring_pair_off`` rise. The board may
   now cut ``VDD_SW``.

On, after the board has restored ``VDD_SW`` and ``PAIR_ON`` is written 1:

#. ``ring_pair_off`` falls and ``pair_rst`` is released.
#. ``pair_iso`` is released once the pair's reset synchronizers have
   released (four cycles).
#. The ring stations reload the pair's configuration and the pair sweeps
   its SRAMs.
#. Once both ``init_done`` are high, branches 2 and 3 join the mask at the
   next symbol boundary.

The board must cut ``VDD_SW`` only while ``PAIR_ON`` is 0 and
``ring_pair_off`` is high. ``ring_pair_off`` also rises during a
``rst_dsp_n`` alone, and with ``PAIR_ON`` at 1 the pair then comes back
without any board action. ``ring_pair_off`` never asks for the supply back.
The block has no power-good input. The host restores ``VDD_SW``, waits until
it is stable and only then writes ``PAIR_ON`` = 1.

The 116 nets that leave the pair, 58 for each partition (``ret_i``,
``ret_q``, ``ret_power``, ``ret_valid``, ``init_done``, ``cfg_complete``,
``cfg_ack``, ``bist_done``, ``bist_fail`` and ``scan_out[3:0]``), each pass a
plain gate on ``VDD_AON`` in the strip under the partition's pins
(``sg13g2_nor2b_1`` in the netlist) that clamps them to 0 while ``pair_iso``
is set. The pair's inputs are not clamped, and ``test_mode`` turns the
clamps off. The four-state simulation of the final netlist cut ``VDD_SW``
four times and restored it three times, with 116 clamp probes, and found no
error (``make netlist-checks``, run ``pair``). In the UPF, ``PD_SW`` holds
``u_branch2`` and ``u_branch3``, and ``iso_pair`` describes these clamps (0,
on ``VDD_AON``, enabled by ``u_pair_ctrl/pair_iso``). It has no switch cell,
since the board switches ``VDD_SW``.

Scan
----

Scan shifts at 25 MHz on both clocks with ``test_mode`` and ``scan_en``
high. ``test_mode`` bypasses every reset synchronizer, turns the clamps off
and takes the pair's reset from ``rst_dsp_n`` alone, and the tester holds
both resets while it shifts. No chain crosses a level, a clock or a supply.

===========  ===========================  =======================  =====
chains       registers                    clock, supply            flops
===========  ===========================  =======================  =====
4b to 4b+3   partition ``u_branch<b>``    clk_dsp, its supply      754, 755
16, 17, 18   top                          clk_dsp, VDD_AON         1,022
19           ring stations and TAP        clk_ring, VDD_AON        577
===========  ===========================  =======================  =====

That makes 20 chains and 15,719 flops. The scan simulation of the final
netlists (``make netlist-checks``) shifted through every chain of the top and
of the partition alone, found each chain's length equal to the netlist's,
and compared every bit without an error. Chains 8 to 15 need ``VDD_SW`` on.

BIST and test access port
-------------------------

The TAP uses ``clk_ring`` as TCK and has no TRST pin. It is reset by
``rst_ring_n`` or by five cycles with ``tap_tms`` high, and its 4-bit
instruction register captures ``0101``. Because ``tap_tms`` and ``tap_tdi``
are registered at the pins, every response comes one ``clk_ring`` cycle
later than in a standard 1149.1 TAP, and ``tap_tdo`` changes on the rising
edge. It does not fit a standard 1149.1 chain as it is, and the chip should
give it a port of its own or allow for the extra cycle.

======  ===============  ======================================================
code    instruction      data register
======  ===============  ======================================================
0001    ``IDCODE``       32 bits, 0x10B0C001, selected after reset
0010    ``BIST_CTRL``    1 bit, written at Update-DR, 1 runs BIST and 0 ends it
0011    ``BIST_STATUS``  10 bits, done and fail of the top in bits 0 and 1,
                         then those of branches 0 to 3 in bits 3:2 to 9:8
others  ``BYPASS``       1 bit
======  ===============  ======================================================

Memory BIST runs March C- on all 14 SRAMs, each level with its own
controller:

#. Load ``BIST_CTRL`` and shift in 1. At Update-DR all controllers start.
#. Load ``BIST_STATUS`` and read it until all done bits (0, 2, 4, 6, 8) are
   set. A set fail bit marks a level with a failing SRAM.
#. Load ``BIST_CTRL`` and shift in 0, which ends BIST and clears the result.
#. Pulse ``rst_dsp_n`` before traffic, since the SRAM contents are lost.

The output is not specified while BIST runs. With the pair off its done and
fail bits read 0 behind the clamps, and its SRAMs are tested only with the
pair on. The specification allows fewer than 20,000 ``clk_dsp`` cycles. In
the BIST run on the final netlist all levels were done within 6,564 cycles
(47.7 us at 137.5 MHz), and the run passed (``make netlist-checks``, run
``bist``).

Open items
----------

- Neither level is signed off. Both sign-off runs are OPEN on the mutant
  bar alone (24 of 30 at the top and 23 of 30 in the partition, against
  26), and the top's ``levels`` check follows the partition's verdict
  (``signoff/pending``).
- The sample stream must keep to the start bound (see "Sample stream").
  Beyond it a leaf's state can be lost, and that case is not simulated.
  From release 1.4 ``START_BOUND`` shows that the bound was broken (see
  "Start-bound flag").
- Flat timing takes the port budgets from the hand-off SDC, whose budgets
  count from the top's mean arrival as in the table above, and passes with
  hold +0.078 ns at fast, inside the partition. Resolved again in the flat
  design, whose mean takes in every partition register, the budgets of
  release 1.1 missed ``scan_shift`` hold at fast by 12 ps on ``out_ready``
  (``runs/signoff-clean-2.rst``). The chip should clock the source of
  ``out_ready`` no earlier than the top's mean.
- The UPF names the RTL hierarchy. ``make handoff`` resolves each of its
  elements in the flat netlist (``scripts/check_upf.py``), where
  ``pair_iso`` is the output of ``u_pair_ctrl/rebuffer5742``.
- No test patterns have been generated, and capture (``test_mode`` high,
  ``scan_en`` low) is not timed as a mode of its own.
