Faults that stop the partition flow
===================================

CI runs the partition's flow through placement, and it must stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply. ``flow/ubc_branch/place_checks.tcl`` looks for all
four after global placement and ends the step with ``FLW-0930``. We gave it
one fault of each kind on the partition's netlist and saw ``make`` exit with
status 2 each time.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - fault put in
     - what the check printed
   * - ``smp_*`` left out of the inputs that get an input delay, and a
       ``set_false_path -to [get_pins u_nowhere/D]``
     - ``SDC: [WARNING STA-0363] pin 'u_nowhere/D' not found.``,
       ``SDC: [WARNING STA-0473] set_false_path does nothing``, then
       ``timing: smp_i[0], one of the input ports missing set_input_delay``
       and ``timing: u_branch_in/in_i[0]$_DFF_P_/D, one of the unconstrained
       endpoints`` for each of the 26 sample inputs and their registers
       (54 findings)
   * - every SRAM placed ``MX``
     - ``macro u_state_engine/u_state_sram.u_macro is MX, so its pins do not
       face south``, and the same for both coefficient SRAMs
   * - no global connection for ``VDDARRAY!``
     - ``supply pin u_state_engine/u_state_sram.u_macro/VDDARRAY! is not
       connected``, and the same for both coefficient SRAMs

The unmodified flow passes the same check. The timer also lists the ring
inputs (``cfg_*``, ``bist_run``) and ``rst_n`` as inputs without an input
delay, and 31 registers behind them (the synchronizers' first stages and the
configuration copy) as unconstrained endpoints. The check lets these through
because each of their paths is bounded by a ``set_max_delay``. A path that a
written false path removes passes too, as the scan chain heads did under an
earlier SDC, and only a path with no bound at all is reported.

Floorplan check
---------------

``scripts/check_floorplan.py`` failed on two inputs. On the case kept in
``tests/cases/floorplan_bad.def``:

.. code-block:: text

   FAIL orientation  u_state.u_sram.u_macro is FS, so its pins do not face south
   FAIL pins         pin smp_valid is not on the south edge
   check_floorplan: FAIL, 2 findings

and on a real placement whose core had no margin east and west, where the
rails and the SRAM straps became supply pins at the partition edge (see
``layout-band-depth.rst``):

.. code-block:: text

   FAIL layers       supply pin VDD is on Metal1, Metal5, TopMetal1
   FAIL layers       supply pin VSS is on Metal1, Metal5, TopMetal1

The case is run with
``python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --record none``,
which must exit with status 1.

Not checked
-----------

The power grid part of the placement check was tested with one missing
connection only. A grid that is connected but too weak is left to sign-off's
grid and IR checks.
