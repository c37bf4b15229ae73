Equivalence of the synthesized netlist
======================================

``make eqcheck`` proves ``build/synth/tsync.v`` equal to the RTL with
``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` left out of both
sides. Both clocks are listed, and the rule against pulses on clocks and
resets is off, since it cannot be kept with two clocks. Registers are matched
freely from any power-up state of the netlist. ``build/synth`` is built at
the RTL default order, which is now 2, and is the same netlist, byte for
byte, as the order 2 run of ``runs/synth_orders.rst``. The proof takes about
8 s. The verdict lines are in ``tools/logs/eqcheck_tsync.txt``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Job
     - Result
   * - build/synth/tsync.v, order 2 (RTL default)
     - final
     - as committed
     - equivalent, exit 0
   * - order 3
     - final
     - as committed
     - equivalent, exit 0
   * - order 3
     - final
     - x in the RTL taken as any value
     - equivalent, exit 0
   * - order 3
     - one revision earlier
     - as committed
     - no answer, exit 2, after 10 min
   * - order 3
     - one revision earlier
     - reset held 4 cycles, unreset registers free after it
     - no answer, exit 2, after 12 min
   * - order 3
     - two revisions earlier
     - as committed
     - equivalent, exit 0

Inconclusive proof on the earlier RTL
-------------------------------------

On the earlier RTL the check found no relation between the registers and
gave up. Its diagnosis named the next state of ``u_softmap.llr_done`` and
``u_em.llr_wait`` as points that differ, but a search from reset found no
run in which the two designs part, and 1,222 reference registers stayed
unknown. Holding both resets for four cycles did not help. Each unit
synthesized alone (``u_interp``, ``u_derot``, ``u_softmap``) was proved
equal to its RTL in under a second, which points away from a fault inside
those units but does not rule out one across them. After the next RTL
revision the whole netlist was proved again at once. We did not find which
edit made the difference.

A real fault planted in the full netlist ended the same way (see below), so
the earlier result may have been a real difference that the next revision
removed. The target fails on every exit code but 0, so a proof that runs out
of time stops CI. If it comes back, the first things to try are reading the
reference findings for x values and proving the units named in the
diagnosis alone.

Gate-level simulation
---------------------

As a cross-check we ran the top-level testbench on the netlist, with cell
models written from the slow Liberty and the testbench's own clock-gate
model, in the simulator that the sign-off bench uses.

The first attempt used the order 3 netlist and failed every test at the
first symbol of pass 1, with I and Q each 3 LSB above the model::

   ERROR at 5212.917 ns: record 0 (tag 40) pass 1 symbol 0: sym_data 4113b163, model 41138160

The cause was ours. The RTL default and the testbench's model had moved to
order 2 while the synthesis target still passed order 3. The target now
leaves the order at the RTL default unless ``FARROW_ORDER`` is given, and
rebuilds when the order changes.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL
     - Netlist, order 3
     - Netlist, order 2
   * - workload
     - pass
     - fail
     - pass
   * - llr_reset
     - pass
     - fail
     - pass
   * - stalls
     - pass
     - fail
     - pass
   * - reset_core
     - pass
     - fail
     - pass
   * - reset_chan
     - not run
     - not run
     - pass
   * - reset_both
     - not run
     - not run
     - pass
   * - errors
     - not run
     - not run
     - pass
   * - limits
     - not run
     - not run
     - pass
   * - slow_decoder
     - not run
     - not run
     - pass
   * - est_resync
     - not run
     - not run
     - pass

These runs started from zeros only. The random starts of the sign-off gate
simulation were not run.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Bad input
     - Outcome
   * - ``make synth``, names in the SDC
     - stand-in top
     - a line naming a missing port appended to the SDC
     - fails and removes the netlist
   * - ``make eqcheck``
     - stand-in top
     - one gate input moved to another net
     - not equivalent, exit 1, target fails
   * - ``make eqcheck``
     - order 3
     - a gate whose output pin does not exist
     - netlist refused, exit 3, target fails
   * - ``make eqcheck``
     - order 3
     - one XOR gate given the same net on both inputs
     - no answer, exit 2 after 7 min, target fails
   * - ``tools/eqcheck/drop_outputs.py``
     - order 3
     - a port or top module that is missing
     - exits 1 with a message
   * - SDC mode selection
     - order 3
     - ``SIGNOFF_MODE`` set to ``capture``
     - the SDC stops with an error

The stand-in top was a small design with the real ports, primitives and
SRAM wrappers, in a scratch build folder, used before the full RTL existed.
