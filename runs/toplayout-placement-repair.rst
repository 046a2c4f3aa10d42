Setup repair in the top's placement
===================================

The first placement of ``ubc_top`` with the flow's stock placement steps
(slew repair after global placement, no setup repair) missed ``clk_dsp`` at
the slow corner. It used an early synthesis of the top (14,241 cells) and a
placeholder abstract of the partition at the planned size (930.24 x 929.88 um,
clock to output 0.9 ns, setup 0.4 ns), written for these runs and not kept in the repository.

.. code-block:: text

   detailed place report_tns    tns max -8.35
   detailed place report_wns    wns max -1.22
   -1.216  u_pair_ctrl/iso_q$_DFFE_PN1P_/Q -> scan_out[15]
   -0.733  u_combiner/mask[0]$_DFFE_PN0P_/Q -> u_combiner/sum_q[16]$_DFF_P_/D

Two kinds of path failed. The clamp enable ``iso_q`` reaches branch 3's clamps
1.8 mm east and then the scan output pins 2.8 mm west through a chain of
``load_slew`` buffers of drive 2, and the SDC holds scan outputs to 40% of
the period outside shift. In the combiner, ``mask[0]`` drove 0.157 pF with a
slew of 0.99 ns, which alone took 0.95 ns of its path of 28 cells.

Slew repair only meets the slew and capacitance limits, so we added one round
of setup repair on the placement's wire estimate after it
(``flow/ubc_top/resize.tcl``). It took 3.5 s.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold, ideal clocks (ns)
     - cells
     - cell area (um2)
   * - slew repair alone
     - -1.22
     - -8.35
     - -0.34
     - 16,781
     - 349,922
   * - with setup repair
     - +0.92
     - 0
     - -0.39
     - 17,157
     - 353,944

In later runs the repair met the scan output paths by rebuilding the pair's
clamps and moving them 270 to 290 um towards the pins, which
``toplayout-clamps-and-scan-pins.rst`` undoes.
Hold is not repaired at placement; its misses are the grant SRAMs' data and
address pins, left to the repair after the clock tree.
