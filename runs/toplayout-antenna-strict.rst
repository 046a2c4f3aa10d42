Antennas of the merged top, diode counted from its joining metal
================================================================

The partition's abstract carries no antenna values, so the router cannot
judge a net that crosses the partition edge. ``antennas.tcl`` puts a diode
beside each partition input and each gate that a partition output drives,
and sign-off's antenna check and the kit's deck both passed the top. The
kit's deck gives a gate credit for a diode that any metal reaches, though,
so a net whose diode joins only through a higher metal passes although its
lower metals were etched before the diode was connected.

``scripts/check_antenna.py`` (``make check-antenna``) runs a copy of the
kit's antenna deck, written at run time, in which each metal's ratio is zero
only once a diode is joined through that metal or a lower one, and every net
is held to the limits without a diode (Ant.b 200, Ant.d 20). It fails on any
marker.

Bad case
--------

``tests/cases/antenna_late_diode.py`` draws an inverter whose input runs on
600 um of Metal2 and reaches an ``sg13g2_antennanp`` only through Metal3
(``make check-antenna-bad``):

.. code-block:: text

   FAIL Ant.b_Metal2: 2 markers
   ...
   FAIL 12 antenna markers in antenna_late_diode (build/checks/antenna_bad/late_diode.gds), 0.1 min

The kit's own deck found no marker in the same layout.

Result
------

On the top's GDS from the build of commit 3af246a (the layout has not
changed since), four threads:

.. code-block:: text

   PASS 0 antenna markers in ubc_top (build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.gds), 20.5 min

The run holds the four partitions in full, so their own nets were judged
the same way. No diode or wire was changed for this run.
