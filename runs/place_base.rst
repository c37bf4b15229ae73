Base revision, first placement
==============================

The base revision was run through detailed placement on the first full
netlist (FARROW_ORDER = 3, 33,754 cells with 4,611 flops, and 502,840 um2 of
standard cells after synthesis). The outline comes from the planning estimate
(CELL_AREA_UM2 = 740,000), so it is not yet sized from measured area. The
constraints are ``constraints/tsync.sdc`` as they stood at the time of the run.

.. image:: place_base.png

Floorplan
---------

The outline formula gives H = 1,268.90 um. After snapping to rows and sites
the die is 2,540.160 x 1,270.080 um and the core runs from (17.760, 18.900) to
(2,522.400, 1,251.180). The north strip is 128.520 um (34 rows), so the reduced
die will be 2,540.160 x 1,141.560 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
   * - u_sbuf0, u_sbuf1
     - (290.400, 18.900), (1,015.680, 18.900)
     - MX
   * - u_sbuf2, u_sbuf3
     - (290.400, 1,028.160), (1,015.680, 1,028.160)
     - R0
   * - u_softbuf0, u_softbuf1
     - (2,008.320, 1,058.400), (2,285.280, 1,058.400)
     - R0
   * - u_softbuf2, u_softbuf3
     - (2,008.320, 18.900), (2,285.280, 18.900)
     - MX

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After detailed placement
   * - core_clk setup WNS / TNS, slow corner
     - 
     - +0.197 ns / 0
   * - chan_clk setup WNS / TNS, slow corner
     - 
     - +0.651 ns / 0
   * - Worst hold slack, ideal clocks
     - 
     - -0.326 ns
   * - Utilization (cells and macros over core)
     - 
     - 45.1 %
   * - Overflow
     - 0.099
     - 
   * - Routing estimate, top 5 % of tiles (H / V)
     - 0.749 / 0.668 of target
     - 

Hold is not repaired before the clock tree, so the negative hold slack is
expected at this stage. The scan stitch built eight chains with lengths 668
(chan_clk) and 563 to 564 (core_clk). The placer buffered scan_en into a tree
with a fanout of at most eight. The whole placement took about 12 s on 8
threads.

Checks
------

The floorplan check passes on the placed DEF. The layout checks after global
placement fail on three unconstrained endpoints:

::

   FAIL constrained endpoints (4)
     Warning: There are 3 unconstrained endpoints.
     u_chan_rst.stage1$_DFF_P_/D
     u_core_rst.stage1$_DFF_P_/D
     u_own_rst.stage1$_DFF_P_/D

The reset ports reach only the first stages of the reset bridges, and the
SDC gives them no input delay and no bound. Because of that, CI fails until
the constraints cover core_rst_n and chan_rst_n. The macro and supply checks
pass.

Both checks were also run on bad inputs, and both failed as they should.
``make check-selftest`` moves smp_valid to y = 1,200 um, inside the north
strip, and the floorplan check then reports
``smp_valid at y 1200.00 is outside the band or in the north strip``. It also
adds a constraint on a port named ``smp_dat``, and the layout checks then fail
on the warning ``port 'smp_dat' not found``.

Not run
-------

- The clock tree, routing and everything after them were not run.
- eqcheck was not run on the placed netlist.
- ``make early`` ran ``signoff run signoff/tsync.toml --early`` on the
  global placement DEF and failed with ``there is no file design.json``. The
  sdc, constrained, exceptions and placement checks stopped there, and only
  lock passed.
- The reduced revision was only run on the stand-in netlist. That run passed
  the floorplan check, including the comparison of its pins with the base
  revision.
- The congestion map was not reviewed, so no blockage was added for
  congestion.
