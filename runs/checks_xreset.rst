Four-state reset check, first runs
==================================

``make check-xreset`` runs ``checks/xreset_tb.sv`` on the RTL top under the
simulator in four states, so every register and memory starts at X. Both
resets fall together and are held for their minimum lengths from the
interface specification, section Resets: chan_rst_n for 41.7 ns and
core_rst_n for 83.3 ns. The inputs then stay idle for 300 core_clk cycles,
after which a 32-word burst, its descriptor and the decoder's LLR beats
against credits run until the three words of its estimate are taken.

The control outputs are sampled at every rising edge of their clock, from
the third edge after their reset port falls to the end of the run:

- desc_ready, sym_valid, sym_last, llr_credit and est_valid on core_clk
- smp_ready on chan_clk

Any X or Z fails the run, and so does a burst that does not reach its
estimate. ``make check-xreset-netlist`` runs the same bench on the
synthesized netlist with the kit's cell models.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - core_clk edges
     - chan_clk edges
     - Unknown samples
     - Symbols, estimate words
   * - RTL
     - 999
     - 799
     - 0
     - 192, 3
   * - Synthesized netlist
     - 1,005
     - 804
     - 0
     - 192, 3

The 192 symbols are the six passes of the burst at the default pass count.
Starting the check at the second edge instead gives one unknown sample on
core_clk, at that edge. That is the reset bridge's two stages, as the
interface specification states, so the third edge is the earliest that can
be checked.

Failing input
-------------

With ``APPLY_RESETS=0`` the resets are never asserted and checking starts
at once::

   ERROR: checks/xreset_tb.sv:85: core edge 3: desc_ready x sym_valid x sym_last x llr_credit x est_valid x
   checked 6318 core_clk and 5055 chan_clk edges, 11131 unknown samples
   BENCH FAIL

``make checks-selftest`` repeats this run.

Not checked
-----------

- Each reset alone, and a start from random two-state values.
- The routed netlists.
- Data outputs (sym_data, est_data), which are qualified by their valid.
