Setup repair at placement and the SRAM read registers
======================================================

The flow repairs only the design rules (slew, capacitance, fanout) before the
clock tree, so the first placement of ``ubc_branch`` was judged on paths that
nothing had sized yet. Figures are at the slow corner with ideal clocks and
placement parasitics, against 7.27 ns, 0.22 ns of uncertainty and 5% derates.

First placement
---------------

WNS was -0.91 ns and TNS -21.9 ns, and every endpoint within 0.3 ns of
failing was in ``u_phase_loop`` (38) or ``u_equalizer`` (10). The worst path is the gain step of the phase loop, and
most of its excess is two minimum-size cells driving long wires:

.. code-block:: text

   Startpoint: u_phase_loop/upd_symbol[4][1]$_DFF_P_
   Endpoint: u_phase_loop/step_gain[3]$_DFF_P_
   Fanout      Cap     Slew    Delay     Time   Description
        6    0.132    0.825    0.625    0.935 ^ u_phase_loop/_2274_/Y (sg13g2_inv_1)
        2    0.116    1.525    1.569    2.504 ^ u_phase_loop/_2297_/X (sg13g2_xor2_1)
   ...      (33 more cells)
                                    -0.910   slack (VIOLATED)

The equalizer's weighting (``v_i`` to ``weighted_i``, a 15 by 16 bit product
and its saturation in one stage) was next at -0.215 ns, again behind three
undersized inverters on 0.10 pF each.

The SRAM read stage had a second fault. The SRAM Liberty gives every
``A_DOUT`` pin a ``max_capacitance`` of ``6.4e-14`` in a library whose unit
is the picofarad, so each output looks overloaded by any wire, and repair put
a buffer between the macro and its read register:

.. code-block:: text

   1    0.007    0.073    5.537    5.537 ^ u_coef_store/u_odd_sram.u_macro/A_DOUT[19]
   1    0.005    0.049    0.119    5.655 ^ u_coef_store/rebuffer2818/X (sg13g2_buf_1)
                                     1.063   slack (MET)

Fix
---

``resize.tcl`` runs one setup repair after the design-rule repair, before
detailed placement legalizes the result. ``macros.tcl`` places each read
register in the two rows under its SRAM pin before global placement and marks
the net from the pin to the register don't-touch, so no cell can come between
them. The 160 ``A_DOUT`` pins still fail the Liberty capacitance limit, and
the limit is not met by any wire.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst SRAM read stage (ns)
     - area (um2)
   * - first placement
     - -0.91
     - -21.9
     - +1.06, buffered
     - 493,916
   * - with the setup repair and don't-touch nets
     - +0.87
     - 0
     - +1.18
     - 492,403
   * - the same, read registers left to the placer
     - +0.95
     - 0
     - +0.95, buffered
     - 492,033

The first two rows share one netlist (251,385 um2 of cells) and the last
uses the next (251,525 um2). The last row was placed without the read register placement of
``macros.tcl`` (and without its don't-touch nets). The placer kept the
registers near their SRAMs on its own, but the worst read stage lost 0.23 ns
to the buffer and a longer wire, so the placement by pin stays.

Timing-driven placement
-----------------------

With the repair in place we compared timing-driven and plain global
placement on the same netlist (251,525 um2 of cells):

.. list-table::
   :header-rows: 1

   * - global placement
     - WNS at placement (ns)
     - WNS at global route (ns)
     - wire length (m)
     - overflowing gcells
   * - timing-driven
     - +0.79
     - +0.67
     - 1.310
     - 31
   * - plain
     - +0.60
     - +0.68
     - 1.207
     - 20

The two meet the same slack at global route, and the plain placement has 8%
less wire, so ``GPL_TIMING_DRIVEN`` is 0.

Not checked
-----------

Hold was not repaired or judged here, because the clock tree is not built.
With ideal clocks the worst hold is -0.54 ns at the state SRAM's data inputs,
which the hold cells in the band are planned for. The placer was run with one
seed.
