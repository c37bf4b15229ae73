Hand-off SDCs and timing views against flat timing
==================================================

The hand-off views of both revisions were written again from the final
databases of the RTL freeze, in a build folder of their own, with
``make handoff``, ``make views`` and ``make check-views``. The reduced
revision's views in the freeze copy came from an earlier layout of that
revision (their SPEF differs from the frozen one), so they were not used.
The base revision's timing views and abstract came out equal to the freeze
copy's after the first line, so writing the views from the hand-off SDC
in place of the flow's final SDC changed nothing in them.

Hand-off SDC
------------

The project SDC counts the port budgets from a reference register that a
procedure of the sign-off command picks. The hand-off SDCs hold the
resulting numbers, one file for each corner. The reference arrivals were
the same in the func and shift modes at every corner of both revisions.

.. list-table::
   :header-rows: 1

   * - Read without the sign-off procedures
     - Project SDC
     - Hand-off SDCs
   * - Result
     - stops at line 64
     - read at 3 corners in 2 modes, both revisions
   * - Errors and warnings
     - ``couldn't read file ".../no_signoff/sdc.tcl"``
     - none
   * - Data ports without a port delay
     - not reached
     - none (the two raw resets have none by design)

The same SDCs read in OpenSTA at every corner and mode gave no warning.
In flat timing of the final netlist and SPEF the input slacks equal those
of the project SDC to 0.1 ps. The output slacks are smaller by the clock
reconvergence credit that the sign-off takes between the reference register
and the launching one, which a number cannot carry:

.. list-table::
   :header-rows: 1

   * - Revision
     - Slow
     - Typical
     - Fast
   * - base
     - 30 to 86 ps
     - 21 to 52 ps
     - 16 to 30 ps
   * - reduced
     - 33 to 81 ps
     - 22 to 52 ps
     - 16 to 36 ps

``make handoff-selftest`` feeds the rewrite a budget line with ``-rise``
and arrivals that differ between the modes by 1 ps. Both fail::

   handoff_sdc: .../rise_budget.sdc: cannot rewrite line 151: set_input_delay {*}$core_outside -rise -max 3.3 [get_ports sym_ready]
   handoff_sdc: core_clk arrives at 0.8376 0.9258 ns in func and 0.8376 0.9268 ns in shift

Timing views
------------

Each view was timed in a test top and compared with flat timing at its
corner, as the integration notes describe under Timing views against flat
timing. The tolerance is 5 ps plus 1% of the delay inside the block behind
the figure. Slacks are in ns, with the
view's difference from flat timing in ps.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Interface
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - base, slow
     - smp
     - 1.150 (-0.5)
     - 0.698 (+0.6)
     - 4.054 (-2.7)
     - 1.110 (-0.8)
   * -
     - desc
     - 2.230 (+5.8)
     - 0.528 (-0.3)
     - 1.745 (-0.4)
     - 0.732 (-1.3)
   * -
     - llr
     - 1.181 (-0.3)
     - 0.618 (+0.4)
     - 2.895 (-0.8)
     - 0.541 (-0.4)
   * -
     - sym
     - 1.225 (-0.3)
     - 0.610 (+0.4)
     - 3.671 (-0.4)
     - 0.417 (-1.7)
   * -
     - est
     - 1.209 (-0.3)
     - 0.668 (+0.4)
     - 2.030 (+0.1)
     - 0.562 (-1.4)
   * -
     - scan
     - 2.295 (-0.3)
     - 0.402 (+0.3)
     - 2.093 (+0.1)
     - 0.564 (-0.6)
   * - base, typical
     - smp
     - 2.901 (-0.5)
     - 0.431 (+0.5)
     - 4.739 (-1.8)
     - 0.675 (-1.1)
   * -
     - desc
     - 3.003 (+5.8)
     - 0.314 (+0.3)
     - 2.689 (-0.6)
     - 0.441 (-0.9)
   * -
     - llr
     - 2.194 (-0.3)
     - 0.363 (+0.4)
     - 3.249 (-0.7)
     - 0.325 (-0.4)
   * -
     - sym
     - 2.540 (-0.3)
     - 0.366 (+0.4)
     - 4.068 (-0.5)
     - 0.253 (-0.6)
   * -
     - est
     - 2.049 (-0.3)
     - 0.404 (+0.4)
     - 2.550 (-0.0)
     - 0.337 (-1.0)
   * -
     - scan
     - 2.890 (-0.3)
     - 0.227 (+0.3)
     - 2.725 (-0.1)
     - 0.356 (-0.6)
   * - base, fast
     - smp
     - 3.939 (-0.4)
     - 0.265 (+0.4)
     - 5.146 (-1.2)
     - 0.424 (-0.5)
   * -
     - desc
     - 3.426 (+5.7)
     - 0.182 (+0.3)
     - 3.238 (-0.6)
     - 0.278 (-0.9)
   * -
     - llr
     - 2.767 (-0.3)
     - 0.215 (+0.3)
     - 3.459 (-0.7)
     - 0.203 (-0.4)
   * -
     - sym
     - 3.297 (-0.2)
     - 0.220 (+0.3)
     - 4.304 (-0.5)
     - 0.157 (-0.4)
   * -
     - est
     - 2.533 (-0.3)
     - 0.250 (+0.4)
     - 2.868 (+0.1)
     - 0.212 (-0.8)
   * -
     - scan
     - 3.240 (-0.3)
     - 0.129 (+0.2)
     - 3.109 (-0.2)
     - 0.234 (-0.5)
   * - reduced, slow
     - smp
     - 0.699 (-0.9)
     - 0.586 (+0.4)
     - 3.660 (-1.3)
     - 0.574 (-0.7)
   * -
     - desc
     - 2.113 (+6.4)
     - 0.486 (+0.3)
     - 1.569 (-1.8)
     - 0.521 (-0.9)
   * -
     - llr
     - 0.711 (-0.3)
     - 0.613 (+0.3)
     - 2.966 (-1.4)
     - 0.498 (-0.7)
   * -
     - sym
     - 1.419 (-0.3)
     - 0.586 (+0.4)
     - 3.678 (-0.6)
     - 0.458 (-0.3)
   * -
     - est
     - 1.199 (-0.3)
     - 0.604 (+0.4)
     - 1.721 (-0.8)
     - 0.611 (-0.3)
   * -
     - scan
     - 2.460 (+0.8)
     - 0.296 (+0.3)
     - 2.229 (+0.7)
     - 0.743 (-1.1)
   * - reduced, typical
     - smp
     - 2.597 (-0.7)
     - 0.351 (+0.4)
     - 4.475 (-1.1)
     - 0.349 (-0.7)
   * -
     - desc
     - 2.909 (+6.4)
     - 0.282 (+0.3)
     - 2.548 (-1.2)
     - 0.316 (-1.0)
   * -
     - llr
     - 1.897 (-0.3)
     - 0.357 (+0.3)
     - 3.291 (-0.6)
     - 0.299 (-0.7)
   * -
     - sym
     - 2.654 (-0.3)
     - 0.352 (+0.4)
     - 4.071 (-0.7)
     - 0.276 (-0.5)
   * -
     - est
     - 2.049 (-0.3)
     - 0.368 (+0.4)
     - 2.367 (-0.8)
     - 0.369 (-0.3)
   * -
     - scan
     - 2.990 (+0.8)
     - 0.179 (+0.3)
     - 2.809 (+0.7)
     - 0.452 (-1.0)
   * - reduced, fast
     - smp
     - 3.740 (-1.2)
     - 0.211 (+0.3)
     - 4.963 (+0.3)
     - 0.224 (-0.7)
   * -
     - desc
     - 3.357 (+6.4)
     - 0.164 (+0.3)
     - 3.127 (-1.2)
     - 0.199 (-1.0)
   * -
     - llr
     - 2.577 (-0.3)
     - 0.208 (+0.3)
     - 3.483 (-0.6)
     - 0.187 (-0.7)
   * -
     - sym
     - 3.381 (-0.2)
     - 0.210 (+0.3)
     - 4.306 (-0.6)
     - 0.171 (-0.3)
   * -
     - est
     - 2.536 (-0.3)
     - 0.230 (+0.3)
     - 2.756 (-1.0)
     - 0.230 (-0.3)
   * -
     - scan
     - 3.310 (+0.8)
     - 0.104 (+0.3)
     - 3.161 (+0.3)
     - 0.292 (-0.9)

The slacks are those of the test conditions (a 0.12 ns transition on
every input, no driving cells), not the sign-off's. The clock latencies
without derates agreed within 0.6 ps, for example core_clk of the base
revision at the slow corner, 1.117 to 1.418 ns on both sides. The tightest
figure is the desc inputs' setup of the reduced revision at the fast
corner, 6.4 ps against a limit of 13.7 ps.

The first runs kept the SDC's driving cells on both sides. The figures then
differed by up to 15.4 ps (the scan inputs' setup, reduced revision, fast
corner), and three of the six corners failed on the clock latency or that
figure. The clock latencies of the test top came out 6 to 11 ps late
whatever the view held: the clock port's driver sees the view pin's lumped
capacitance, where flat timing has the resistive wire behind the pin. With
ideal clock edges the latencies agreed exactly. The check now gives every
input a fixed transition in place of the drivers, as when the views were
written.

A first test top also left out the derates. The clock-to-output delays of
the views then came out 5% short (up to 176 ps at the slow corner), because
those arcs are written without the derates and the setup and hold arcs
with them. The test top now takes the SDC's derates, as the top must.

``make check-views-selftest`` compares the fast view with the slow
corner's flat timing, and every figure fails::

   smp in setup                 1.1501     3.3795    2229.4      57.9  FAIL
   smp out hold                 1.1104    -0.1360   -1246.3      27.0  FAIL
   core_clk latency max         1.4182     0.6394    -778.8      19.2  FAIL
   VIEWS CHECK FAIL slow_1p08V_125C view tsync_fast_1p32V_m40C.lib, 28 of 28 figures outside the tolerance

Committed views
---------------

``make views`` copied the LEF, the three Liberty views, the three SDCs and
the pin list of each revision into ``views/base`` and ``views/reduced``.
The sign-off's ``rebuilt`` check, run alone with entries that pair each
committed file with its hand-off copy, passed 8 of 8 items for each
revision, and failed all 8 when the base revision's files were paired with
the reduced revision's.

Not checked
-----------

- The views at the sign-off's own slow and fast parasitics. The hand-off
  has one SPEF, which both sides of the check use.
- Shift-mode timing through the views, which describe the functional mode
  only.
- A top with other blocks, a real clock tree to the block's pins or the
  top's own extraction.
