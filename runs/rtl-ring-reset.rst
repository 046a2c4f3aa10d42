Ring stations through rst_ring_n, and the top laid out again
==========================================================

Two faults of the ring stations showed at the end of a ``rst_ring_n``.
A ring reset that fell while a configuration transfer's request was inside
the copy's request synchronizer made the copy load 0x0000 into slot 0
(``LOOP_GAIN`` of a branch copy, ``PAIR_CTRL`` of the top's), and the
branch's leaf states were then updated with the largest loop gains until
the stations reloaded. A read of ``STATUS``, ``DROP_COUNT`` or
``FRAME_COUNT`` that started in the first ``clk_ring`` cycle after the
reset returned 0.

Cause and fix
-------------

Both came from ``rst_ring_n`` clearing registers whose value the other side
or the host still used. The transfer hold register (``cfg_addr``,
``cfg_data``) was reset, and the copy loads from it in the cycle after its
synchronized request rises, with nothing to tell it of a ring reset. The
station's status snapshot was reset too, and the first snapshot handshake
after the reset had not delivered a word when the read mux showed it.

The hold register now has no reset, and its clock gate opens only when a
transfer starts. The snapshot has no reset either, and the status mirrors
of all five stations (the snapshot handshake and the copy-complete and
branch-status synchronizers) are reset by ``rst_dsp_n`` released on
``clk_ring`` by a new reset synchronizer, ``u_status_reset``. They go on
through a ring reset of any length, so the age of at most 16 ``clk_ring``
cycles holds from the first cycle after it. ``ring_pair_off`` keeps its
ring reset. The change is commit b393758, and the crossing reasons of both
sign-off configurations were corrected to say what holds now.

Bench
-----

``ring_reset_transfer`` and ``ring_reset_reads``, chained onto the
``resets`` run, are described in ``doc/verification.rst``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``resets +then=ring_reset_transfer,ring_reset_reads``
   * - before the fix (7b47953)
     - fails: 33 of 122 transfer steps (every 0.5 ns step inside the
       synchronizer window, the three long resets inside it and one 20 ns
       step) and 6 first-cycle reads that return 0000
   * - after the fix (b393758)
     - passes, 122 steps, 4.8 s
   * - four bad copies of the station (``make ring-reset-bad``)
     - each fails with its message, 14 s together

A failing step prints, for example::

   ERROR  286193.7 ns cycle 39366: rst_ring_n fell 3.57 ns after the request
   of station 0 for register 01 (0.25 ns after the first clk_dsp edge after
   it), held 8 clk_ring cycles (sweep across the request's synchronizer): 60
   checks failed, the first: value mismatch at symbol 86 subcarrier 52

Layout
------

Release 1.4 made the start-bound monitor as an ECO on the routed top of
1.3. The mend changes the reset of about 160 flip-flops in the five
stations (86 of the hold registers, 43 of the snapshot and those of the
status synchronizers) and adds a reset synchronizer, so the top is laid
out again from the RTL with the monitor and the fix, by the layout scripts
of release 1.3. The partition's
RTL text changed only by the status width parameter of ``ubc_cfg_sink``,
whose default keeps the partition as it was. Its synthesized netlist, DEF,
LEF and Liberty views came out with the same SHA-256 as before the change,
and its pictures byte for byte the same (in the clean run its GDS differed
only in the date fields of its records).

Figures of the development build of 3af6b8d, from the layout flow's
reports, a sign-off run without DRC and mutants, and the project's checks:

.. list-table::
   :header-rows: 1

   * - figure
     - top after the 1.4 ECO (``signoff-clean-6.rst``)
     - top laid out again
   * - setup, ``four_branch`` slow, sign-off
     - +0.527 ns
     - +0.736 ns
   * - hold, fast, sign-off, worst mode
     - +0.102 ns (``scan_shift``)
     - +0.072 ns (every mode, a scan input in the combiner)
   * - ``clk_dsp`` insertion and skew, flat, slow
     - 3.140 / 0.357 ns
     - 3.269 / 0.412 ns
   * - top cells after synthesis
     - 14,113 (1.3) and the ECO's 67
     - 14,152
   * - instances of the routed design
     - 119,757
     - 119,783

The flat timing, clock-tree, IR split, hand-off, pair-off power and
netlist checks (scan shift through every chain, the four-state pair and
BIST runs) passed on this build. The flat worst setup path is the
partition's (+0.658 ns) in the functional modes. DRC, LVS and the mutants
were left to the clean run.
