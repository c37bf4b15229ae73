Scan shift check, first runs
============================

``make check-scan`` shifts a pattern through each of the eight chains of a
stitched netlist under the simulator, in four states with the kit's cell
models and no delays. The bench holds scan_en and test_mode at 1 and both
resets high, and runs core_clk and chan_clk at 40 ns. It drives 772 random
bits into every scan input and records every scan output. For each chain
it finds the shortest delay at which a 96-bit window of the pattern comes
out unchanged, and that delay must equal the chain's length in the stitch's
chain list (``scan_chains.txt``). The chains start at X, so no shorter
delay can match the window. A chain list that lacks a chain or has a line
that cannot be read fails before the simulation.

The netlist is the routed one of the revision when it exists, else the
base revision's stitched netlist.

Results
-------

The netlists came from a build of the flow under its own ``BUILD_ROOT``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain lengths found (0 to 7)
     - Verdict
   * - base, stitched after global placement
     - 668, 568, 567, 568, 567, 568, 567, 567
     - pass
   * - base, placed
     - the same
     - pass
   * - base, after the clock tree
     - the same
     - pass
   * - base, routed
     - the same
     - pass
   * - reduced, routed
     - the same
     - pass

Chain 0 is the chan_clk chain. Every found length equals the listed one.
No bit was lost behind the clock gates or the clock tree with zero cell
delays.

Failing inputs
--------------

A chain list with chain 3 one flop longer than stitched::

   ERROR: checks/scan_shift_tb.sv:104: chain 3: the pattern comes out after 568 shifts, the chain lists 569 flops
   BENCH FAIL 1 chains

A copy of the stitched netlist with the first flop of chain 4 cut from
scan_in[4]::

   ERROR: checks/scan_shift_tb.sv:101: chain 4: the pattern never comes out of scan_out[4]
   BENCH FAIL 1 chains

A chain list with a truncated line stops at ``checks/scan_lengths.py``
(``cannot read '3 core_clk 568'``), and a run cut by the time-out fails the
target. ``make checks-selftest`` repeats the first case.

Not checked
-----------

- Capture, and shift with cell delays.
- The netlists under ``build/base`` and ``build/reduced``, which did not
  exist yet.
