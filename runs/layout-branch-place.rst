Placement of the branch partition
=================================

``make place`` on the RTL and synthesis script of commit 5011f85, with the
settings and hooks of ``flow/ubc_branch`` as committed with this record: scan
flops and the RTL's clock gates in, four chains stitched, setup repaired once
at placement. It took 36 s on 8 threads. Timing is at the slow corner
(1.08 V, 125 C) with ideal clocks, 0.22 ns of setup uncertainty and 5%
derates on cells and nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 16,445 (2,301 registers), 246,357 um2 and 192,189 um2 of SRAM
   * - die and core
     - 928.32 x 926.10 um, core 918.72 x 918.54 um
   * - starting utilization
     - 52.0%
   * - after placement
     - 18,603 instances, 490,291 um2, 58.1% of the core
   * - WNS, TNS at placement
     - +0.78 ns, 0
   * - WNS, TNS at global route
     - +0.68 ns, 0
   * - hold with ideal clocks, before hold repair
     - -0.54 ns, TNS -40.9 ns, at the state SRAM's ``A_DIN`` pins
   * - global route
     - 19 overflowing gcells (Metal3 8, Metal2 5, Metal5 4, Metal4 2), tightest
       area 98%, 1.215 m of wire
   * - scan chains
     - 575, 575, 575 and 576 flops
   * - floorplan check
     - ``check_floorplan: PASS``
   * - ``signoff run --early`` on the placed DEF
     - lock, sdc, constrained and exceptions pass (``SIGNOFF PARTIAL``)

Paths
-----

The tightest paths after the repair are inside the equalizer and the phase
loop, the two units that held every failure of the first placement, before
the repair was added (``layout-place-repair.rst``). Their worst paths are
31 and 35 cells deep, so they are the first to watch once the clock tree adds
its skew and the router its detours:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ``u_equalizer/x_q[7]`` to ``u_equalizer/prod_qq[22]`` (the 12 by 12
       bit product of the one-tap equalizer)
     - +0.80
   * - ``u_phase_loop/update_out[5]`` to ``u_phase_loop/outgoing_phase[15]``
     - +0.90
   * - ``bc_leaf[1]`` to ``u_state_engine/bc_reg_leaf[1]``
     - +1.10
   * - ``u_coef_store/u_odd_sram.u_macro`` to its read register
       ``read_data[21]``
     - +1.18
   * - ``u_state_engine/u_state_sram.u_macro`` to its read register
     - +1.28
   * - ``u_branch_in/line_data[7][29]`` to ``u_pilot_est/raw_i[6]``
     - +1.57

The broadcast registers of the state engine are placed with their loads in
the band under the state SRAM, about 0.8 mm from the pins, behind a port
buffer of the smallest size. The input path takes 0.92 ns from the pin to the
register, against the 0.5 ns that the port budget assumed, and still meets.

The SRAM read stages are not limiting. The macro's clock to output takes
5.43 ns (64x64) and 5.54 ns (256x48) of the period, the registers sit under
the pins, and the stages after them have more than 4 ns to spare
(``u_coef_store/shadow_coef[18]`` at +4.02 ns is the closest). The inputs of
the SRAMs have at least 1.6 ns of setup slack (``A_WEN`` of the odd SRAM),
which is the room for the hold cells.

Design rules
------------

Repair leaves 160 capacitance violations, one on every ``A_DOUT`` pin:

.. code-block:: text

   u_coef_store/u_odd_sram.u_macro/A_DOUT[39]    0.00    0.01   -0.01 (VIOLATED)

The SRAM Liberty's limit is ``6.4e-14`` in a library whose capacitance unit
is the picofarad, which reads as a value in farads, and each pin drives 5 to
8 fF of wire and one register.
Sign-off's electrical check will report the same pins.

Abstract
--------

``abstract.tcl`` wrote ``ubc_branch.lef`` and ``ubc_branch_slow.lib``,
``_typ.lib`` and ``_fast.lib``, one corner to a session, from the placed
database. The LEF is 928.32 x 926.10 um with its 122 signal pins on Metal2
and Metal4 in the south zone and ``VDD`` and ``VSS`` on TopMetal1.

Not done
--------

The clock tree, hold repair, routing and every later stage were not run.
Hold at the SRAM inputs (-0.54 ns with ideal clocks, 1.25 ns planned at slow)
is left to the repair after the clock tree, with ``HOLD_SLACK_MARGIN`` 0.1.
The IR figure in the floorplan document is an estimate at 20% activity.
The timing views are from placement, with the unbuilt clock net on the clock
pin, and serve the top's floorplan only.
